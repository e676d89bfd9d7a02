# Bench runs in Verilator

SIM_DIR := $(BUILD)/sim
SIM_JOBS ?= 4
CLK400_NS := 0.8

BENCH_FILES := \
  model/replay_model_pkg.sv \
  tb/tb_env_pkg.sv \
  tb/tb_stream_pkg.sv \
  tb/tb_host_if.sv \
  tb/tb_ahb_pkg.sv \
  tb/tb_tests_pkg.sv \
  tb/tb_axi_slave.sv \
  tb/tb_mac_sink.sv \
  tb/tb_clock_monitor.sv \
  tb/tb_top.sv

# Behavioural macros for our own runs, and the kit's models of the cells behind the clock wrappers
SIM_MODELS := model/fakeram_256x128.v model/fakeram_256x64.v
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := \
  $(KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
  $(KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(KIT_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The runs of the sign-off bench, words of one run joined by commas; design.json lists the same
BENCH_RUNS := \
  +test=workload \
  +test=latency \
  +test=reorder,+seed=1 \
  +test=reorder,+seed=2 \
  +test=pacing,+seed=3 \
  +test=errors,+seed=4 \
  +test=rates,+seed=5 \
  +test=resets,+seed=6 \
  +test=random_start,+seed=7,+verilator+rand+reset+2,+verilator+seed+7 \
  +test=registers,+seed=8

# Reorder and latency runs repeated at 32 slots
BENCH_RUNS_32 := \
  +test=latency \
  +test=reorder,+seed=1 \
  +test=reorder,+seed=2 \
  +test=reorder,+seed=9

VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
  --build-jobs $(SIM_JOBS)

.PHONY: sim sim32

$(SIM_DIR)/v64/Vtb_top: $(BENCH_FILES) $(SIM_MODELS) design.json $(RTL_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -Mdir $(@D) $(BENCH_FILES) $(RTL_FILES) $(SIM_MODELS) $(SIM_CELLS) \
	  > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

$(SIM_DIR)/v32/Vtb_top: $(BENCH_FILES) $(SIM_MODELS) design.json $(RTL_FILES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -DREPLAY_RING_SLOTS=32 -Mdir $(@D) $(BENCH_FILES) $(RTL_FILES) \
	  $(SIM_MODELS) $(SIM_CELLS) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; exit 1)

# Each run passes when its last line is BENCH PASS and it printed no failure
sim: $(SIM_DIR)/v64/Vtb_top
	printf '%s\n' $(BENCH_RUNS) | xargs -P $(SIM_JOBS) -I{} sh -c \
	  'log=$(SIM_DIR)/v64/$$(echo {} | tr "+=," "_-_").log; \
	   $< $$(echo {} | tr "," " ") +period_ns=$(CLK400_NS) > $$log 2>&1; \
	   if grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL\|%Error" $$log; \
	   then echo "pass {}"; else echo "FAIL {} ($$log)"; fi' | tee $(SIM_DIR)/v64/summary.txt
	grep -h "^FIGURE" $(SIM_DIR)/v64/*.log || true
	! grep -q "^FAIL" $(SIM_DIR)/v64/summary.txt

sim32: $(SIM_DIR)/v32/Vtb_top
	printf '%s\n' $(BENCH_RUNS_32) | xargs -P $(SIM_JOBS) -I{} sh -c \
	  'log=$(SIM_DIR)/v32/$$(echo {} | tr "+=," "_-_").log; \
	   $< $$(echo {} | tr "," " ") +period_ns=$(CLK400_NS) > $$log 2>&1; \
	   if grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL\|%Error" $$log; \
	   then echo "pass {}"; else echo "FAIL {} ($$log)"; fi' | tee $(SIM_DIR)/v32/summary.txt
	grep -h "^FIGURE" $(SIM_DIR)/v32/*.log || true
	! grep -q "^FAIL" $(SIM_DIR)/v32/summary.txt
