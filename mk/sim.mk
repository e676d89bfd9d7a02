# Bench runs in Verilator

SIM_DIR ?= $(BUILD)/sim
DESIGN_JSON ?= design.json
SIM_JOBS ?= 4
CLK400_NS := 0.8

BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

# Behavioural macros for our own runs, and the kit's models of the cells behind the clock wrappers.
# The platform's dff.v comes first and wins over the kit's flop models, whose zero-delay
# primitives let Verilator pass data through both stages of a synchronizer on one edge.
SIM_MODELS := model/fakeram_256x128.v model/fakeram_256x64.v
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := \
  $(KIT_CELLS)/dff.v \
  $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# The runs of the sign-off bench, from design.json, with the words of one run joined by commas
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(",".join(run.split()) for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

# Runs outside the sign-off list: close pacing, groups of four paced packets, line rate over
# packet sizes, a packet that runs into a late block, requests that cross at the end of a
# replay, the status snapshot across a one-cycle ahb_hreset_n and short packets behind
# zero-length records
BENCH_RUNS_EXTRA := \
  +test=close_pacing,+seed=21 \
  +test=pacing_groups,+seed=24 \
  +test=line_rate,+seed=31,+sizes=64-127 \
  +test=line_rate,+seed=32,+sizes=128-191 \
  +test=line_rate,+seed=33,+sizes=192-255 \
  +test=line_rate,+seed=34,+sizes=256-320 \
  +test=line_rate,+seed=35,+sizes=large \
  +test=late_block,+seed=22 \
  +test=push_at_stop,+seed=21 \
  +test=apply_at_stop,+seed=22 \
  +test=snapshot_reset,+seed=23,+verilator+seed+23 \
  +test=zero_records,+seed=41

# Workload, latency, reorder, slot and zero-length record runs repeated at 64 slots
BENCH_RUNS_64 := \
  +test=workload \
  +test=latency \
  +test=reorder,+seed=1 \
  +test=reorder,+seed=2 \
  +test=reorder,+seed=9 \
  +test=slots,+seed=9 \
  +test=zero_records,+seed=42

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --top-module tb_top \
  --x-initial unique --x-assign unique \
  --build-jobs $(SIM_JOBS)

.PHONY: sim sim64

# Test tasks included into the test package, and the folders searched for them
BENCH_INCLUDES = $(wildcard tb/*.svh)
BENCH_INC_FLAGS = $(shell python3 -c 'import json; print(" ".join("-I" + folder for folder in json.load(open("$(DESIGN_JSON)"))["bench"]["inc"]))')

$(SIM_DIR)/vdefault/Vtb_top: $(BENCH_FILES) $(BENCH_INCLUDES) $(SIM_MODELS) $(DESIGN_JSON) $(RTL_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) $(BENCH_INC_FLAGS) -Mdir $(@D) $(BENCH_FILES) $(RTL_FILES) $(SIM_MODELS) $(SIM_CELLS) \
	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

$(SIM_DIR)/v64/Vtb_top: $(BENCH_FILES) $(BENCH_INCLUDES) $(SIM_MODELS) $(DESIGN_JSON) $(RTL_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) $(BENCH_INC_FLAGS) -DREPLAY_RING_SLOTS=64 -Mdir $(@D) $(BENCH_FILES) $(RTL_FILES) \
	  $(SIM_MODELS) $(SIM_CELLS) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

# Each run passes when its last line is BENCH PASS and it printed no failure
sim: $(SIM_DIR)/vdefault/Vtb_top
	printf '%s\n' $(BENCH_RUNS) $(BENCH_RUNS_EXTRA) | xargs -P $(SIM_JOBS) -I{} sh -c \
	  'log=$(SIM_DIR)/vdefault/$$(echo {} | tr "+=," "_-_").log; \
	   $< $$(echo {} | tr "," " ") +period_ns=$(CLK400_NS) > $$log 2>&1; \
	   if grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL\|%Error" $$log; \
	   then echo "pass {}"; else echo "FAIL {} ($$log)"; fi' | tee $(SIM_DIR)/vdefault/summary.txt
	grep -h "^FIGURE" $(SIM_DIR)/vdefault/*.log || true
	! grep -q "^FAIL" $(SIM_DIR)/vdefault/summary.txt

sim64: $(SIM_DIR)/v64/Vtb_top
	printf '%s\n' $(BENCH_RUNS_64) | xargs -P $(SIM_JOBS) -I{} sh -c \
	  'log=$(SIM_DIR)/v64/$$(echo {} | tr "+=," "_-_").log; \
	   $< $$(echo {} | tr "," " ") +period_ns=$(CLK400_NS) > $$log 2>&1; \
	   if grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL\|%Error" $$log; \
	   then echo "pass {}"; else echo "FAIL {} ($$log)"; fi' | tee $(SIM_DIR)/v64/summary.txt
	grep -h "^FIGURE" $(SIM_DIR)/v64/*.log || true
	! grep -q "^FAIL" $(SIM_DIR)/v64/summary.txt
