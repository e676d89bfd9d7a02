# Snapshot crossing testbench in Verilator, at both replay clock periods

REPO := $(abspath ../../..)
BUILD_DIR ?= $(REPO)/build/unit_ctrl
THREADS ?= 4
PERIODS ?= 1.6 0.8

# The platform's flop models come first, as in the top-level simulation
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

SOURCES := \
  $(KIT_CELLS)/dff.v \
  $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(REPO)/rtl/sync_cell.sv \
  $(REPO)/rtl/ctrl_fsm.sv \
  $(REPO)/rtl/replay_ctrl.sv \
  tb_ctrl.sv

.PHONY: all build run

all: run

build: $(BUILD_DIR)/Vtb_ctrl

# A port that the testbench does not connect stops the build, so a changed crossing is
# never simulated with a floating input
$(BUILD_DIR)/Vtb_ctrl: $(SOURCES) Makefile
	mkdir -p $(BUILD_DIR)
	verilator --binary --timing --x-assign unique --x-initial unique -j $(THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Werror-PINMISSING \
	  --top-module tb_ctrl -Mdir $(BUILD_DIR) -o Vtb_ctrl $(SOURCES) > $(BUILD_DIR)/build.log 2>&1 \
	  || { tail -30 $(BUILD_DIR)/build.log; exit 1; }

# Each period passes when its last line is CTRL PASS
run: $(BUILD_DIR)/Vtb_ctrl
	@status=0; \
	for period in $(PERIODS); do \
	  log=$(BUILD_DIR)/replay_$$period.log; \
	  $< +replay_ns=$$period +verilator+seed+1 +verilator+rand+reset+2 > $$log 2>&1 || true; \
	  grep '^CTRL TRIALS\|^CTRL SERIES\|^CTRL LOADS' $$log | sed "s/^/$$period ns: /"; \
	  if grep -v '^- ' $$log | tail -1 | grep -qx 'CTRL PASS' && ! grep -q '%Error' $$log; then \
	    echo "pass $$period ns"; \
	  else \
	    grep -m 3 'CTRL FAIL\|%Error' $$log | sed "s/^/$$period ns: /"; \
	    echo "FAIL $$period ns ($$log)"; status=1; \
	  fi; \
	done; \
	exit $$status
