# Formal proofs

FORMAL_DIR ?= $(BUILD)/formal

.PHONY: pacer-proof pacer-proof-bad

# The pacer never holds more than three waiting packets
pacer-proof:
	tests/formal/pacer/run.sh proof $(abspath $(FORMAL_DIR))/pacer

# The same proof must fail on a MAC stage that leaves the gate open while the skid is full
pacer-proof-bad:
	tests/formal/pacer/run.sh bad $(abspath $(FORMAL_DIR))/pacer_bad
