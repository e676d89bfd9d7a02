# Slot protocol models in Murphi, run outside CI

BUILD ?= build
MODEL_DIR := $(BUILD)/model
MODEL_SRC := model/murphi
MODEL_CHECK := bash $(MODEL_SRC)/check.sh
MODEL_TIME_LIMIT ?= 300
MODEL_THREADS ?= 4
export MODEL_TIME_LIMIT MODEL_THREADS

# Sizes stand for RING_SLOTS 64 (one block a slot) and RING_SLOTS 32 (two blocks a slot)
MESSAGES_64 := SLOTS=4 BLOCKS_PER_SLOT=1 BEATS_PER_BLOCK=2
MESSAGES_32 := SLOTS=3 BLOCKS_PER_SLOT=2 BEATS_PER_BLOCK=2
PIPELINE_64 := SLOTS=4 BLOCKS_PER_SLOT=1 BEATS_PER_BLOCK=4 QUEUE_DEPTH=4
PIPELINE_32 := SLOTS=2 BLOCKS_PER_SLOT=2 BEATS_PER_BLOCK=4 QUEUE_DEPTH=4

# The bank write queues at the ring's depth, with beats for either bank in any cycle
QUEUE := QUEUE_DEPTH=4 BLOCK_BEATS=8

.PHONY: model model-check model-faults model-tool

model: model-check model-faults
	@echo "model: every run passed, logs in $(MODEL_DIR)"

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }

model-check: model-tool
	$(MODEL_CHECK) messages_64 $(MODEL_SRC)/slot_messages.m $(MODEL_DIR) pass - $(MESSAGES_64)
	$(MODEL_CHECK) messages_32 $(MODEL_SRC)/slot_messages.m $(MODEL_DIR) pass - $(MESSAGES_32)
	$(MODEL_CHECK) pipeline_64 $(MODEL_SRC)/release_pipeline.m $(MODEL_DIR) pass - $(PIPELINE_64)
	$(MODEL_CHECK) pipeline_32 $(MODEL_SRC)/release_pipeline.m $(MODEL_DIR) pass - $(PIPELINE_32)
	$(MODEL_CHECK) write_queue $(MODEL_SRC)/write_queue.m $(MODEL_DIR) pass - $(QUEUE)

# Each patch under faults/ is a deliberate bug that the models must catch
model-faults: model-tool
	$(MODEL_CHECK) r1_messages_32 $(MODEL_SRC)/slot_messages.m $(MODEL_DIR) fail \
	  $(MODEL_SRC)/faults/r1_slot_messages.patch $(MESSAGES_32)
	$(MODEL_CHECK) r1_pipeline_32 $(MODEL_SRC)/release_pipeline.m $(MODEL_DIR) fail \
	  $(MODEL_SRC)/faults/r1_release_pipeline.patch $(PIPELINE_32)
	$(MODEL_CHECK) queue_order $(MODEL_SRC)/write_queue.m $(MODEL_DIR) fail \
	  $(MODEL_SRC)/faults/queue_order.patch $(QUEUE)
	$(MODEL_CHECK) rready_no_free $(MODEL_SRC)/write_queue.m $(MODEL_DIR) fail \
	  $(MODEL_SRC)/faults/rready_no_free.patch $(QUEUE)
