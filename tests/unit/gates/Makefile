# Clock gate testbench in Verilator

REPO := $(abspath ../../..)
BUILD_DIR ?= $(REPO)/build/unit_gates
SEEDS ?= 1 2 3
CYCLES ?= 4000
THREADS ?= 4
FAULT ?= 0

# The platform's flop models come first, as in the top-level simulation
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

CELLS := \
  $(KIT_CELLS)/dff.v \
  $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL := \
  $(REPO)/model/fakeram_256x128.v \
  $(REPO)/rtl/ring_ram.sv \
  $(REPO)/rtl/ring_lane.sv \
  $(REPO)/rtl/ring.sv \
  $(REPO)/rtl/walker_read.sv \
  $(REPO)/rtl/pacer.sv \
  $(REPO)/rtl/mac_out.sv

# Fault 1 ties the pacer's test_enable high in the functional run. Fault 2 replaces the
# gate wrapper with an AND gate that has no latch.
ifeq ($(FAULT),0)
  GATE := $(REPO)/rtl/clock_gate.sv
  DEFINES :=
else ifeq ($(FAULT),1)
  GATE := $(REPO)/rtl/clock_gate.sv
  DEFINES := -DGATES_FAULT_PACER_OPEN
else ifeq ($(FAULT),2)
  GATE := $(CURDIR)/clock_gate_no_latch.sv
  DEFINES :=
else
  $(error FAULT must be 0, 1 or 2)
endif

SOURCES := $(CELLS) $(RTL) $(GATE) tb_gates.sv
OUT := $(BUILD_DIR)/fault$(FAULT)

.PHONY: all build run

all: run

build: $(OUT)/Vtb_gates

$(OUT)/Vtb_gates: $(SOURCES) Makefile
	mkdir -p $(OUT)
	verilator --binary --timing --assert --x-assign unique --x-initial unique -j $(THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP $(DEFINES) \
	  --top-module tb_gates -Mdir $(OUT) -o Vtb_gates $(SOURCES) > $(OUT)/build.log 2>&1 \
	  || { tail -30 $(OUT)/build.log; exit 1; }

# Functional runs over the seeds, then one run with test_enable high. Each run passes when
# its last line is GATES PASS.
run: $(OUT)/Vtb_gates
	@set -e; status=0; \
	for run in $(addprefix seed,$(SEEDS)) scan; do \
	  case $$run in \
	    scan) args="+seed=1 +scan=1" ;; \
	    *) args="+seed=$${run#seed} +scan=0" ;; \
	  esac; \
	  seed=$$(echo "$$args" | sed 's/.*seed=\([0-9]*\).*/\1/'); \
	  $< $$args +cycles=$(CYCLES) +verilator+seed+$$seed +verilator+rand+reset+2 > $(OUT)/$$run.log 2>&1 || true; \
	  grep '^GATES EDGES' $(OUT)/$$run.log | sed "s/^/$$run: /"; \
	  if grep -v '^- ' $(OUT)/$$run.log | tail -1 | grep -qx 'GATES PASS' && ! grep -q '%Error' $(OUT)/$$run.log; then \
	    echo "pass $$run"; \
	  else \
	    grep -m 5 'GATES FAIL\|%Error' $(OUT)/$$run.log | sed "s/^/$$run: /"; \
	    echo "FAIL $$run ($(OUT)/$$run.log)"; status=1; \
	  fi; \
	done; \
	exit $$status
