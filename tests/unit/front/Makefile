# Front-half unit testbench in Verilator, at both ring sizes

REPO := $(abspath ../../..)
BUILD_DIR ?= $(REPO)/build/unit_front
SEEDS ?= 1 2 3
BLOCKS ?= 600
THREADS ?= 4

# The platform's flop models come first, as in the top-level simulation
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SOURCES := \
  $(KIT_CELLS)/dff.v \
  $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(REPO)/model/fakeram_256x128.v \
  $(REPO)/model/fakeram_256x64.v \
  $(REPO)/rtl/clock_gate.sv \
  $(REPO)/rtl/ring_ram.sv \
  $(REPO)/rtl/ring_lane.sv \
  $(REPO)/rtl/ring.sv \
  $(REPO)/rtl/extent_ram.sv \
  $(REPO)/rtl/extent_queue.sv \
  $(REPO)/rtl/issuer.sv \
  $(REPO)/rtl/ingest.sv \
  $(REPO)/rtl/slot_tracker.sv \
  tb_front.sv

.PHONY: all run64 run32

all: run64 run32

run64: $(BUILD_DIR)/slots64/Vtb_front
run32: $(BUILD_DIR)/slots32/Vtb_front

$(BUILD_DIR)/slots%/Vtb_front: $(SOURCES)
	mkdir -p $(BUILD_DIR)/slots$*
	verilator --binary --timing --assert --x-assign unique --x-initial unique -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	  --top-module tb_front -GRING_SLOTS=$* -Mdir $(BUILD_DIR)/slots$* -o Vtb_front \
	  $(SOURCES) > $(BUILD_DIR)/slots$*/build.log

run64 run32:
	set -e; for seed in $(SEEDS); do \
	  $< +seed=$$seed +blocks=$(BLOCKS) +verilator+rand+reset+2 +verilator+seed+$$seed | tee $(dir $<)seed$$seed.log; \
	  grep -q '^PASS' $(dir $<)seed$$seed.log; \
	done
