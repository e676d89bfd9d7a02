# ECO 1 with laypnr, on the base's routed layout: the spares wired, the touched nets cut at
# the pins they leave, branches and new nets routed in a scratch layout that holds all other
# wiring, spliced back, then the base's final stage

ECO_FLOW := $(BUILD)/eco/flow
ECO_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO_RUN = FLOW_NETLIST=$(abspath $(PNR_NETLIST)) FLOW_RESULTS=$(abspath $(ECO_FLOW)) FLOW_BASE=$(abspath $(PNR_DIR)) \
	$(PNR) -threads $(PNR_THREADS) -no_init -exit

define ECO_SESSION
@mkdir -p $(ECO_FLOW)/logs
@echo "ECO stage $(2)"
@$(ECO_RUN) $(1) > $(ECO_FLOW)/logs/$(2).log 2>&1 || \
  { grep -E 'FLOW-|Error|ERROR' $(ECO_FLOW)/logs/$(2).log | tail -30; rm -f $@; exit 1; }
@grep -E 'FLOW-' $(ECO_FLOW)/logs/$(2).log
endef

$(ECO_FLOW)/1_connect.def: $(PNR_DIR)/16_final.odb flow/eco1.tcl flow/eco1_settings.tcl $(PNR_COMMON)
	$(call ECO_SESSION,flow/eco1.tcl,connect)

$(ECO_FLOW)/2_held.def: $(ECO_FLOW)/1_connect.def $(PNR_DIR)/final.def scripts/eco_branch.py scripts/eco_route_split.py
	python3 scripts/eco_branch.py hold --base $(PNR_DIR)/final.def --def-in $< \
	  --touched $(ECO_FLOW)/touched.txt --pins $(ECO_FLOW)/touched_pins.txt --layers $(ECO_FLOW)/eco1_layers.txt \
	  --lef $(ECO_TECH_LEF) --def-out $@.new --plan $(ECO_FLOW)/plan.json | tee $(ECO_FLOW)/logs/hold.log
	mv $@.new $@

$(ECO_FLOW)/3_route.def: $(ECO_FLOW)/2_held.def flow/eco1_route.tcl flow/eco1_settings.tcl
	$(call ECO_SESSION,flow/eco1_route.tcl,route)

$(ECO_FLOW)/4_splice.def: $(ECO_FLOW)/3_route.def scripts/eco_branch.py
	python3 scripts/eco_branch.py splice --def-in $(ECO_FLOW)/1_connect.def --routed $< \
	  --plan $(ECO_FLOW)/plan.json --report $(ECO_FLOW)/3_route.drc.rpt --def-out $@.new
	mv $@.new $@

$(ECO_FLOW)/15_fill.odb: $(ECO_FLOW)/4_splice.def flow/eco1_load.tcl
	$(call ECO_SESSION,flow/eco1_load.tcl,load)

$(ECO_FLOW)/16_final.odb: $(ECO_FLOW)/15_fill.odb flow/final.tcl flow/extract.tcl flow/scenes.tcl $(PNR_SDC)
	$(call ECO_SESSION,flow/final.tcl,final)

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/16_final.odb flow/stream_gds.py
	$(PNR_PYTHON) flow/stream_gds.py --def $(ECO_FLOW)/final.def --streams $(ECO_FLOW)/final.streams \
	  --top replay_engine --out $@.new > $(ECO_FLOW)/logs/stream_gds.log 2>&1 || { cat $(ECO_FLOW)/logs/stream_gds.log; exit 1; }
	mv $@.new $@
	tail -1 $(ECO_FLOW)/logs/stream_gds.log

eco-layout: $(ECO_FLOW)/final.gds
.PHONY: eco-layout
