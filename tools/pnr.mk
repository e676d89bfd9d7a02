# Layout stages with laypnr, from the synthesized netlist to the final layout.
# A stage runs again when the content of its inputs changes: each stage has a key, the
# sha256 of its script, the shared settings, its own inputs and the key of the stage
# before it, and the database is rebuilt only when that key changes.

PNR := laypnr
PNR_THREADS ?= $(THREADS)
PNR_DIR := $(BUILD)/flow
PNR_NETLIST ?= $(BUILD)/synth/replay_engine.v
PNR_SDC := $(wildcard constraints/*.sdc)
PNR_COMMON := flow/settings.tcl flow/common.tcl tools/pnr_hooks.tcl
PNR_RUN = FLOW_NETLIST=$(abspath $(PNR_NETLIST)) FLOW_RESULTS=$(abspath $(PNR_DIR)) \
	$(PNR) -threads $(PNR_THREADS) -no_init -exit

# Inputs of a stage beyond its script and the shared files
PNR_INPUTS_floorplan := $(PNR_NETLIST)
PNR_INPUTS_place := $(PNR_SDC)
PNR_INPUTS_resize := $(PNR_SDC)
PNR_INPUTS_cts := $(PNR_SDC)
PNR_INPUTS_repair := $(PNR_SDC) flow/scenes.tcl
PNR_INPUTS_groute := $(PNR_SDC) flow/scenes.tcl
PNR_INPUTS_route := $(PNR_SDC) flow/scenes.tcl
PNR_INPUTS_eco := $(PNR_SDC) flow/scenes.tcl
PNR_INPUTS_final := $(PNR_SDC) flow/scenes.tcl

# stage name, its number, the stage before it
define PNR_STAGE
$(PNR_DIR)/$(1).key: $(PNR_COMMON) flow/$(1).tcl $(PNR_INPUTS_$(1)) $(if $(3),$(PNR_DIR)/$(3).key) FORCE
	@mkdir -p $$(@D)/logs
	@sha256sum $$(filter-out FORCE,$$^) | cut -d' ' -f1 | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(PNR_DIR)/$(2)_$(1).odb: $(PNR_DIR)/$(1).key | $(if $(3),$(PNR_DIR)/$(PNR_NUMBER_$(3))_$(3).odb)
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); \
	if ! $(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/logs/$(1).log 2>&1; then \
	  grep -E 'FLOW-|Error|ERROR' $(PNR_DIR)/logs/$(1).log | tail -40; rm -f $$@; exit 1; fi; \
	grep -E 'FLOW-' $(PNR_DIR)/logs/$(1).log; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s at $(PNR_THREADS) threads"

$(1): $(PNR_DIR)/$(2)_$(1).odb
.PHONY: $(1)
endef

PNR_NUMBER_floorplan := 1
PNR_NUMBER_macros := 2
PNR_NUMBER_pins := 3
PNR_NUMBER_pdn := 4
PNR_NUMBER_scan_swap := 5
PNR_NUMBER_place := 6
PNR_NUMBER_scan_stitch := 7
PNR_NUMBER_resize := 8
PNR_NUMBER_cts := 9
PNR_NUMBER_repair := 10
PNR_NUMBER_groute := 11
PNR_NUMBER_route := 12
PNR_NUMBER_antenna := 13
PNR_NUMBER_eco := 14
PNR_NUMBER_fill := 15
PNR_NUMBER_final := 16
$(eval $(call PNR_STAGE,floorplan,1,))
$(eval $(call PNR_STAGE,macros,2,floorplan))
$(eval $(call PNR_STAGE,pins,3,macros))
$(eval $(call PNR_STAGE,pdn,4,pins))
$(eval $(call PNR_STAGE,scan_swap,5,pdn))
$(eval $(call PNR_STAGE,place,6,scan_swap))
$(eval $(call PNR_STAGE,scan_stitch,7,place))
$(eval $(call PNR_STAGE,resize,8,scan_stitch))
$(eval $(call PNR_STAGE,cts,9,resize))
$(eval $(call PNR_STAGE,repair,10,cts))
$(eval $(call PNR_STAGE,groute,11,repair))
$(eval $(call PNR_STAGE,route,12,groute))
$(eval $(call PNR_STAGE,antenna,13,route))
$(eval $(call PNR_STAGE,eco,14,antenna))
$(eval $(call PNR_STAGE,fill,15,eco))
$(eval $(call PNR_STAGE,final,16,fill))

# Timing, area and clock figures of a stage in each timed mode
PNR_MODES := func400 func200
define PNR_REPORT
$(PNR_DIR)/reports/$(1).$(2).summary: $(PNR_DIR)/$(1).odb flow/report.tcl flow/scenes.tcl $(PNR_COMMON) $(PNR_SDC)
	@mkdir -p $$(@D)
	@FLOW_STAGE=$(1) FLOW_MODE=$(2) $(PNR_RUN) flow/report.tcl > $(PNR_DIR)/logs/report.$(1).$(2).log 2>&1 || \
	  { grep -E 'FLOW-|Error' $(PNR_DIR)/logs/report.$(1).$(2).log; exit 1; }
	@grep -E 'FLOW-(RESULT|TREE|BUDGET)' $(PNR_DIR)/logs/report.$(1).$(2).log
endef
$(foreach mode,$(PNR_MODES),$(foreach stage,8_resize 9_cts 16_final,$(eval $(call PNR_REPORT,$(stage),$(mode)))))

place-report: $(foreach mode,$(PNR_MODES),$(PNR_DIR)/reports/8_resize.$(mode).summary)
cts-report: $(foreach mode,$(PNR_MODES),$(PNR_DIR)/reports/9_cts.$(mode).summary)
final-report: $(foreach mode,$(PNR_MODES),$(PNR_DIR)/reports/16_final.$(mode).summary)

# GDS of the final layout, merged by KLayout from the DEF and the kit's cell layouts
PNR_PYTHON ?= $(or $(PYTHON_EXE),python3)
gds: $(PNR_DIR)/final.gds
$(PNR_DIR)/final.gds: $(PNR_DIR)/16_final.odb flow/stream_gds.py
	$(PNR_PYTHON) flow/stream_gds.py --def $(PNR_DIR)/final.def --streams $(PNR_DIR)/final.streams \
	  --top replay_engine --out $@.new > $(PNR_DIR)/logs/stream_gds.log 2>&1 || { cat $(PNR_DIR)/logs/stream_gds.log; exit 1; }
	mv $@.new $@
	tail -1 $(PNR_DIR)/logs/stream_gds.log

# Everything that sign-off reads, from a clean checkout: synthesis through the GDS
signoff-flow: $(PNR_DIR)/final.gds

# Hand-off views of the final layout. Each timing view is written in a session of its
# own with one corner loaded, from constraints without the driving cells, which would
# otherwise count in every arc of the view.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := ss ff
HANDOFF_VIEWS := $(HANDOFF_DIR)/replay_engine.gds $(HANDOFF_DIR)/replay_engine.lef $(HANDOFF_DIR)/replay_engine.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/replay_engine_$(corner).spef \
	  $(foreach mode,$(PNR_MODES),$(HANDOFF_DIR)/replay_engine_$(mode)_$(corner).lib)) \
	$(foreach sdc,$(PNR_SDC),$(HANDOFF_DIR)/sdc/$(notdir $(sdc)))
handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/replay_engine.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/replay_engine.v: $(PNR_DIR)/16_final.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/final.v $@
$(HANDOFF_DIR)/replay_engine_%.spef: $(PNR_DIR)/16_final.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/final.spef $@
$(HANDOFF_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/unloaded/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/replay_engine.lef: $(PNR_DIR)/16_final.odb flow/views.tcl
	@mkdir -p $(@D)
	FLOW_VIEW=lef FLOW_VIEW_FILE=$(abspath $@) $(PNR_RUN) flow/views.tcl > $(PNR_DIR)/logs/view.lef.log 2>&1 \
	  || { grep -E 'FLOW-|Error' $(PNR_DIR)/logs/view.lef.log; exit 1; }

define HANDOFF_LIB
$(HANDOFF_DIR)/replay_engine_$(1)_$(2).lib: $(PNR_DIR)/16_final.odb flow/views.tcl $(foreach sdc,$(PNR_SDC),$(HANDOFF_DIR)/unloaded/$(notdir $(sdc)))
	FLOW_VIEW=liberty FLOW_MODE=$(1) FLOW_CORNER=$(2) FLOW_VIEW_FILE=$$(abspath $$@) FLOW_SDC_DIR=$$(abspath $(HANDOFF_DIR)/unloaded) \
	  $(PNR_RUN) flow/views.tcl > $(PNR_DIR)/logs/view.$(1).$(2).log 2>&1 || { grep -E 'FLOW-|Error' $(PNR_DIR)/logs/view.$(1).$(2).log; exit 1; }
endef
$(foreach mode,$(PNR_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_LIB,$(mode),$(corner)))))

# Floorplan and scan check on the placed layout, and the same check seen to fail on a
# layout with known misses
floorplan-check: $(PNR_DIR)/8_resize.odb
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/8_resize.def --settings flow/settings.tcl

floorplan-check-bad:
	@mkdir -p $(PNR_DIR)
	@if python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.tcl \
	    > $(PNR_DIR)/floorplan_bad.log 2>&1; then \
	  echo "the check passed a layout with known misses"; exit 1; fi
	@for miss in orientation pin-side keep-out utilization aspect chains routing-layer; do \
	  grep -q "FAIL $$miss" $(PNR_DIR)/floorplan_bad.log || { echo "the check missed: $$miss"; exit 1; }; done
	@echo "the floorplan check fails the bad layout on each planted miss"

# Picture of the placed layout, drawn by openroad from the DEF
layout-image: $(PNR_DIR)/layout.png
$(PNR_DIR)/layout.png: $(PNR_DIR)/8_resize.odb scripts/layout_image.tcl
	LAYOUT_DEF=$(PNR_DIR)/8_resize.def LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(PNR_THREADS) -no_init -exit scripts/layout_image.tcl > $(PNR_DIR)/logs/layout_image.log 2>&1

# Picture of the routed layout, for the README
final-image: $(PNR_DIR)/final.png
$(PNR_DIR)/final.png: $(PNR_DIR)/16_final.odb scripts/layout_image.tcl
	LAYOUT_DEF=$(PNR_DIR)/final.def LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(PNR_THREADS) -no_init -exit scripts/layout_image.tcl > $(PNR_DIR)/logs/final_image.log 2>&1

# What CI runs: the flow through global placement, the stitch and the legal placement,
# with the checks
pnr-ci: resize floorplan-check floorplan-check-bad

.PHONY: place-report cts-report final-report gds signoff-flow handoff final-image floorplan-check floorplan-check-bad layout-image pnr-ci FORCE
FORCE:
