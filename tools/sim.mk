# Bench runs in the Poppy simulator, four-state

POPPY_DIR := $(BUILD)/sim/poppy

# Poppy keeps the kit's own flop models, which it simulates edge by edge, so dff.v stays out
POPPY_CELLS := $(filter-out %/dff.v,$(SIM_CELLS))

.PHONY: sim-four-state xprop

$(POPPY_DIR)/files.f: $(BENCH_FILES) $(SIM_MODELS) design.json
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_FILES) $(RTL_FILES) $(SIM_MODELS) $(POPPY_CELLS) > $@

$(POPPY_DIR)/xprop.f: tb/tb_xprop.sv $(SIM_MODELS) design.json
	mkdir -p $(@D)
	printf '%s\n' tb/tb_xprop.sv $(RTL_FILES) $(SIM_MODELS) $(POPPY_CELLS) > $@

# The same runs as make sim, one thread each
sim-four-state: $(POPPY_DIR)/files.f
	printf '%s\n' $(BENCH_RUNS) | xargs -P $(SIM_JOBS) -I{} sh -c \
	  'log=$(POPPY_DIR)/$$(echo {} | tr "+=," "_-_").log; \
	   poppy sim -f $< --top tb_top --seed 1 --threads 1 $$(echo {} | tr "," " ") \
	     +period_ns=$(CLK400_NS) > $$log 2>&1; status=$$?; \
	   if [ $$status -eq 0 ] && tail -1 $$log | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; \
	   then echo "pass {}"; else echo "FAIL {} ($$log)"; fi' | tee $(POPPY_DIR)/summary.txt
	! grep -q "^FAIL" $(POPPY_DIR)/summary.txt

xprop: $(POPPY_DIR)/xprop.f
	poppy sim -f $< --top tb_xprop --seed 1 --threads 1 > $(POPPY_DIR)/xprop.log 2>&1 \
	  || (tail -20 $(POPPY_DIR)/xprop.log; exit 1)
	tail -1 $(POPPY_DIR)/xprop.log | grep -qx "BENCH PASS"
