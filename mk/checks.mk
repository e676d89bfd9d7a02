# Unit benches, the mux simulation and what CI runs

# The routed layout that the post-layout checks read, and their SDF folder
LAYOUT_DIR ?= $(FLOW_DIR)
TIMED_DIR ?= $(BUILD)/mux_timed$(OUTLINE_SUFFIX)

.PHONY: unit unit-front unit-back unit-gates unit-gates-bad unit-ctrl mux mux-bad test ci ci-function ci-flow early equivalence-placed

unit: unit-front unit-back unit-gates unit-ctrl

unit-front:
	$(MAKE) -C tests/unit/front all BUILD_DIR=$(abspath $(BUILD))/unit_front THREADS=4

unit-back:
	BUILD_DIR=$(BUILD)/unit_back tests/unit/back/run.sh "1 2"

unit-gates:
	$(MAKE) -C tests/unit/gates run BUILD_DIR=$(abspath $(BUILD))/unit_gates THREADS=4

# Status snapshot across one-cycle hclk resets in every phase, at both replay clock periods
unit-ctrl:
	$(MAKE) -C tests/unit/ctrl run BUILD_DIR=$(abspath $(BUILD))/unit_ctrl THREADS=4

# The same bench must fail with the pacer's gates held open and with a gate that has no latch
unit-gates-bad:
	@for fault in 1 2; do \
	  log=$(abspath $(BUILD))/unit_gates/fault$$fault/seed1.log; \
	  if $(MAKE) -C tests/unit/gates run BUILD_DIR=$(abspath $(BUILD))/unit_gates FAULT=$$fault SEEDS=1 \
	      > $(abspath $(BUILD))/unit_gates_bad$$fault.log 2>&1; then \
	    echo "the gate testbench passed fault $$fault"; exit 1; fi; \
	  grep -q '^GATES FAIL: [0-9]* failures' $$log \
	    || { echo "fault $$fault did not reach the testbench's verdict"; tail -5 $$log; exit 1; }; \
	  grep -m 1 '^GATES FAIL: cycle' $$log | sed "s/^/fault $$fault: /"; \
	done

# Twenty switches each way and resets at random phases, over five seeds
mux:
	MUX_BUILD=$(BUILD)/mux tests/mux/run.sh 1 2 3 4 5

# The same bench must fail on each faulty mux, with its own verdict
mux-bad:
	@for fault in 1 2; do \
	  if MUX_BUILD=$(BUILD)/mux_bad$$fault MUX_FAULT=$$fault tests/mux/run.sh 1 > $(BUILD)/mux_bad$$fault.log 2>&1; then \
	    echo "the mux simulation passed faulty mux $$fault"; exit 1; fi; \
	  grep -q '^  MUX FAIL: [0-9]' $(BUILD)/mux_bad$$fault.log \
	    || { echo "faulty mux $$fault did not reach the bench's verdict"; tail -5 $(BUILD)/mux_bad$$fault.log; exit 1; }; \
	  grep '^  MUX FAIL' $(BUILD)/mux_bad$$fault.log | sed "s/^  /fault $$fault: /"; \
	done

# The routed clock path with its SDF, at both corners, and the same bench failing on the
# two faults planted in that path. The SDF rules are in tools/timed.mk.
MUX_TIMED_SEEDS ?= 1 2 3 4 5
MUX_TIMED_INPUTS := $(LAYOUT_DIR)/16_final.odb $(TIMED_DIR)/replay_engine_ss.sdf $(TIMED_DIR)/replay_engine_ff.sdf
mux-timed: $(MUX_TIMED_INPUTS)
	MUX_BUILD=$(TIMED_DIR)/good tests/mux/run_timed.sh $(LAYOUT_DIR)/final.v $(TIMED_DIR) $(MUX_TIMED_SEEDS)

mux-timed-bad: $(MUX_TIMED_INPUTS)
	@for fault in 1 2; do \
	  for corner in ss ff; do \
	    log=$(TIMED_DIR)/bad$$fault.$$corner.log; \
	    if MUX_BUILD=$(TIMED_DIR)/bad$$fault MUX_FAULT=$$fault MUX_CORNERS=$$corner \
	        tests/mux/run_timed.sh $(LAYOUT_DIR)/final.v $(TIMED_DIR) 1 > $$log 2>&1; then \
	      echo "the timed mux simulation passed fault $$fault at $$corner"; exit 1; fi; \
	    grep -q '^  MUX FAIL: [0-9]' $$log \
	      || { echo "fault $$fault at $$corner did not reach the bench's verdict"; tail -5 $$log; exit 1; }; \
	    grep '^  MUX FAIL' $$log | sed "s/^  /fault $$fault, $$corner: /"; \
	  done; \
	done

.PHONY: mux-timed mux-timed-bad

# Sign-off's function checks on the sources: lock, design, bench, mutants and coverage
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

# Early sign-off of the placed layout's constraints and taps
early: $(FLOW_DIR)/8_resize.odb
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(FLOW_DIR)/8_resize.def --out $(BUILD)/signoff/early$(OUTLINE_SUFFIX)

# Netlist of the placed and stitched layout
$(FLOW_DIR)/8_resize.v: $(FLOW_DIR)/8_resize.odb scripts/write_netlist.tcl
	LAYOUT_DEF=$(FLOW_DIR)/8_resize.def LAYOUT_NETLIST=$@ \
	  openroad -threads 4 -no_init -exit scripts/write_netlist.tcl > $(FLOW_DIR)/logs/write_netlist.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/write_netlist.log; exit 1; }

# Equivalence of the placed netlist with the RTL, in two proofs: the synthesized netlist
# against the RTL, and the placed and stitched netlist against the synthesized one
equivalence-placed: $(FLOW_DIR)/8_resize.v
	$(MAKE) equivalence
	$(MAKE) equivalence-layout LAYOUT_NETLIST=$(FLOW_DIR)/8_resize.v

# The flow through global placement with its checks, the equivalence of its netlist and
# the early sign-off of its constraints
# The synthesized netlist's proof against the RTL is shared by both outlines, so it runs
# once, before the two outlines' flows run side by side
ci-flow:
	$(MAKE) synth
	$(MAKE) equivalence
	$(MAKE) -j 2 $(addprefix ci-flow-,$(OUTLINES))

ci-flow-%:
	$(MAKE) OUTLINE=$* THREADS=$(CI_LAYOUT_THREADS) ci-flow-outline

ci-flow-outline:
	$(MAKE) pnr-ci
	$(MAKE) place-report
	$(MAKE) equivalence-layout LAYOUT_NETLIST=$(FLOW_DIR)/8_resize.v
	$(MAKE) early

test: sim sim64 xprop unit unit-gates-bad mux mux-bad pacer-proof pacer-proof-bad

# Everything CI runs. The function checks and the flow share the machine.
ci:
	$(MAKE) test
	$(MAKE) -j 2 ci-function ci-flow

# The whole flow from a clean checkout to GDS for both outlines, the project's own checks,
# then sign-off. The two layouts are built side by side, each with its own thread count,
# which the layout repeats exactly only at that count, then their checks run side by side,
# and last the two sign-off runs one after the other, since one run can take most of the
# machine's memory. SIGNOFF_ARGS=--record renews runs/signoff.csv from the runs.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
LAYOUT_THREADS_block := 8
LAYOUT_THREADS_portrait := 6
CI_LAYOUT_THREADS ?= 4
.PHONY: signoff signoff-checks signoff-run ci-flow-outline
signoff:
	$(MAKE) synth
	$(MAKE) mux
	$(MAKE) -j 2 $(addprefix signoff-layout-,$(OUTLINES))
	$(MAKE) -j 2 $(addprefix signoff-checks-,$(OUTLINES))
	for outline in $(OUTLINES); do $(MAKE) OUTLINE=$$outline signoff-run || exit 1; done

$(addprefix signoff-layout-,$(OUTLINES)): signoff-layout-%:
	$(MAKE) OUTLINE=$* THREADS=$(LAYOUT_THREADS_$*) signoff-flow

$(addprefix signoff-checks-,$(OUTLINES)): signoff-checks-%:
	$(MAKE) OUTLINE=$* THREADS=$(LAYOUT_THREADS_$*) signoff-checks

signoff-checks:
	$(MAKE) equivalence-layout LAYOUT_NETLIST=$(FLOW_DIR)/final.v LAYOUT_EQ_DIR=$(BUILD)/eqcheck_routed$(OUTLINE_SUFFIX)
	$(MAKE) own-checks
	$(MAKE) mux-timed
	$(MAKE) mux-timed-bad

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/full$(OUTLINE_SUFFIX) $(SIGNOFF_ARGS)
