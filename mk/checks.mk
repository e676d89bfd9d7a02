# Unit benches, the mux simulation and what CI runs

# The routed layout that the post-layout checks read, and their SDF folder
LAYOUT_DIR ?= $(BUILD)/flow
TIMED_DIR ?= $(BUILD)/mux_timed

.PHONY: unit unit-front unit-back unit-gates unit-gates-bad mux mux-bad test ci ci-function ci-flow ci-eco early equivalence-placed

unit: unit-front unit-back unit-gates

unit-front:
	$(MAKE) -C tests/unit/front all BUILD_DIR=$(abspath $(BUILD))/unit_front THREADS=4

unit-back:
	BUILD_DIR=$(BUILD)/unit_back tests/unit/back/run.sh "1 2"

unit-gates:
	$(MAKE) -C tests/unit/gates run BUILD_DIR=$(abspath $(BUILD))/unit_gates THREADS=4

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
early: $(BUILD)/flow/8_resize.odb
	signoff run $(SIGNOFF_CONFIG) -j 4 --early $(BUILD)/flow/8_resize.def --out $(BUILD)/signoff/early

# Netlist of the placed and stitched layout
$(BUILD)/flow/8_resize.v: $(BUILD)/flow/8_resize.odb scripts/write_netlist.tcl
	LAYOUT_DEF=$(BUILD)/flow/8_resize.def LAYOUT_NETLIST=$@ \
	  openroad -threads 4 -no_init -exit scripts/write_netlist.tcl > $(BUILD)/flow/logs/write_netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/flow/logs/write_netlist.log; exit 1; }

# Equivalence of the placed netlist with the RTL, in two proofs: the synthesized netlist
# against the RTL, and the placed and stitched netlist against the synthesized one
equivalence-placed: $(BUILD)/flow/8_resize.v
	$(MAKE) equivalence
	$(MAKE) equivalence-layout LAYOUT_NETLIST=$(BUILD)/flow/8_resize.v

# The flow through global placement with its checks, the equivalence of its netlist and
# the early sign-off of its constraints
ci-flow:
	$(MAKE) synth
	$(MAKE) pnr-ci
	$(MAKE) place-report
	$(MAKE) equivalence-placed
	$(MAKE) early

test: sim sim64 xprop unit unit-gates-bad mux mux-bad

# ECO 1's function checks on the patched copy, and the early sign-off of its synthesis
ci-eco:
	$(MAKE) eco-src
	signoff run signoff/replay_engine_eco1.toml -j 4 --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/eco1_function
	$(MAKE) eco-synth
	signoff run signoff/replay_engine_eco1.toml -j 4 --early $(BUILD)/eco/synth/replay_engine.v --out $(BUILD)/signoff/eco1_early

# Everything CI runs. The function checks and the flow share the machine.
ci:
	$(MAKE) test
	$(MAKE) -j 3 ci-function ci-flow ci-eco

# The whole flow from a clean checkout to GDS, the project's own checks, then sign-off.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff:
	$(MAKE) signoff-flow
	$(MAKE) own-checks
	$(MAKE) mux
	$(MAKE) mux-timed
	$(MAKE) mux-timed-bad
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/full $(SIGNOFF_ARGS)
	$(MAKE) eco-signoff

# ECO 1 on the base layout: the patched copy and its synthesis, the layout, both proofs of
# equivalence, the masks that changed, our own checks on its layout, then its sign-off
ECO_LAYOUT := $(BUILD)/eco/flow
ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BUILD)/eco/src/design.json)
ECO_MASKS := V1,M2,V2,M3
.PHONY: eco-branch-verify eco-branch-bad eco-signoff eco-equivalence eco-masks eco-masks-bad eco-own-checks eco-rerouted eco-rerouted-bad eco-base-check eco-base-check-bad eco-base-digest

eco-equivalence: eco-src
	$(MAKE) eqcheck SYNTH_DIR=$(BUILD)/eco/synth SYNTH_RTL="$(ECO_RTL)" EQCHECK_DIR=$(BUILD)/eco/eqcheck
	$(MAKE) equivalence-layout SYNTH_DIR=$(BUILD)/eco/synth SYNTH_RTL="$(ECO_RTL)" \
	  LAYOUT_NETLIST=$(ECO_LAYOUT)/final.v LAYOUT_EQ_DIR=$(BUILD)/eco/eqcheck_layout

# Masks that ECO 1 changed, read from both GDS layer by layer; only V1 to M3 may change,
# and no cell
eco-masks: $(ECO_LAYOUT)/final.gds $(BUILD)/flow/final.gds
	@mkdir -p $(BUILD)/eco/masks
	$(or $(PYTHON_EXE),python3) scripts/gds_layer_diff.py --base $(BUILD)/flow/final.gds --eco $(ECO_LAYOUT)/final.gds \
	  --top replay_engine --may-change $(ECO_MASKS) --report $(BUILD)/eco/masks/masks.txt

eco-masks-bad: $(BUILD)/flow/final.gds
	tests/gds_diff/run_bad.sh $(BUILD)/flow/final.gds $(BUILD)/eco/masks/bad

# Only the nets that the ECO lists may differ from the base in wiring or pins, and the same
# check must fail once one of them is left off the list
eco-rerouted: $(ECO_LAYOUT)/16_final.odb
	python3 scripts/eco_rerouted.py --base $(BUILD)/flow/final.def --eco $(ECO_LAYOUT)/final.def \
	  --touched $(ECO_LAYOUT)/touched.txt

eco-rerouted-bad: $(ECO_LAYOUT)/16_final.odb
	@mkdir -p $(BUILD)/eco/bad
	tail -n +2 $(ECO_LAYOUT)/touched.txt > $(BUILD)/eco/bad/touched_short.txt
	@if python3 scripts/eco_rerouted.py --base $(BUILD)/flow/final.def --eco $(ECO_LAYOUT)/final.def \
	    --touched $(BUILD)/eco/bad/touched_short.txt > $(BUILD)/eco/bad/rerouted.log 2>&1; then \
	  echo "the rerouted check passed a list without $$(head -1 $(ECO_LAYOUT)/touched.txt)"; exit 1; fi
	@grep '^FAIL rerouted' $(BUILD)/eco/bad/rerouted.log

# The base that the ECO starts from must be the released one, and a base that differs in
# one cell's place must fail
BASE_DEF ?= $(BUILD)/flow/final.def
eco-base-check: $(BUILD)/flow/16_final.odb
	@mkdir -p $(BUILD)/eco
	@sha256sum $(BASE_DEF) | cut -d' ' -f1 > $(BUILD)/eco/base_def.sha256
	@cmp -s $(BUILD)/eco/base_def.sha256 runs/base_def.sha256 \
	  || { echo "FAIL base: $(BASE_DEF) is not the released base ($$(cat $(BUILD)/eco/base_def.sha256))"; exit 1; }
	@echo "PASS base: $(BASE_DEF) is the released base"

# Writes runs/base_def.sha256 from the base just built, for a release that changes the base
eco-base-digest: $(BUILD)/flow/16_final.odb
	sha256sum $(BUILD)/flow/final.def | cut -d' ' -f1 > runs/base_def.sha256

eco-base-check-bad: $(BUILD)/flow/16_final.odb
	@mkdir -p $(BUILD)/eco/bad
	sed '0,/^    - spare_0_inv0 \(.*\) ( \([0-9]*\) /s//    - spare_0_inv0 \1 ( 54\2 /' $(BUILD)/flow/final.def > $(BUILD)/eco/bad/base_moved.def
	@! cmp -s $(BUILD)/flow/final.def $(BUILD)/eco/bad/base_moved.def || { echo "no spare moved in the bad base"; exit 1; }
	@if $(MAKE) --no-print-directory eco-base-check BASE_DEF=$(BUILD)/eco/bad/base_moved.def > $(BUILD)/eco/bad/base.log 2>&1; then \
	  echo "the base check passed a moved cell"; exit 1; fi
	@grep '^FAIL base' $(BUILD)/eco/bad/base.log

eco-own-checks:
	$(MAKE) own-checks mux-timed mux-timed-bad LAYOUT_DIR=$(ECO_LAYOUT) TIMED_DIR=$(BUILD)/eco/mux_timed OWN_DIR=$(BUILD)/eco/own \
	  CAPTURE_DESIGN=$(BUILD)/eco/src/design.json

# Every touched net is its base wiring less the cuts plus its branch, and no other net changed
eco-branch-verify: $(ECO_LAYOUT)/16_final.odb
	python3 scripts/eco_branch.py verify --plan $(ECO_LAYOUT)/plan.json --routed $(ECO_LAYOUT)/3_route.def \
	  --base $(BUILD)/flow/final.def --final $(ECO_LAYOUT)/final.def
	python3 scripts/eco_branch.py report --plan $(ECO_LAYOUT)/plan.json --routed $(ECO_LAYOUT)/3_route.def \
	  > $(BUILD)/eco/branches.rst
	tail -1 $(BUILD)/eco/branches.rst

# The cut and branch steps refuse a marker between nets, an unrouted branch, a lost pin
# that no via reaches, branches on M1, wiring that is not the base's, a tie net laid again
# and a change to a net that is not touched
eco-branch-bad: $(ECO_LAYOUT)/16_final.odb
	tests/eco_branch/run_bad.sh $(ECO_LAYOUT) $(BUILD)/flow/final.def $(ECO_TECH_LEF) $(BUILD)/eco/bad/branch

eco-signoff:
	$(MAKE) eco-base-check eco-base-check-bad
	$(MAKE) eco-src
	$(MAKE) eco-synth
	$(MAKE) eco-layout
	$(MAKE) eco-branch-verify eco-branch-bad
	$(MAKE) eco-equivalence
	$(MAKE) eco-rerouted eco-rerouted-bad
	$(MAKE) eco-masks eco-masks-bad
	$(MAKE) eco-own-checks
	signoff run signoff/replay_engine_eco1.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eco1 $(SIGNOFF_ARGS)
