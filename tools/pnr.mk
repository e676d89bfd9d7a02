# Layout stages with laypnr, from the synthesized netlist to the clock tree trial.
# A stage runs again when the content of its inputs changes: each stage has a key, the
# sha256 of its script, the shared settings, its own inputs and the key of the stage
# before it, and the database is rebuilt only when that key changes.

PNR := laypnr
PNR_THREADS ?= $(THREADS)
PNR_DIR := $(BUILD)/flow
PNR_NETLIST ?= $(BUILD)/synth/replay_engine.v
PNR_SDC := $(wildcard constraints/*.sdc)
PNR_COMMON := flow/settings.tcl flow/common.tcl
PNR_RUN = FLOW_NETLIST=$(abspath $(PNR_NETLIST)) FLOW_RESULTS=$(abspath $(PNR_DIR)) \
	$(PNR) -threads $(PNR_THREADS) -no_init -exit

# Inputs of a stage beyond its script and the shared files
PNR_INPUTS_floorplan := $(PNR_NETLIST)
PNR_INPUTS_place := $(PNR_SDC)
PNR_INPUTS_resize := $(PNR_SDC)
PNR_INPUTS_cts := $(PNR_SDC)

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
$(eval $(call PNR_STAGE,floorplan,1,))
$(eval $(call PNR_STAGE,macros,2,floorplan))
$(eval $(call PNR_STAGE,pins,3,macros))
$(eval $(call PNR_STAGE,pdn,4,pins))
$(eval $(call PNR_STAGE,scan_swap,5,pdn))
$(eval $(call PNR_STAGE,place,6,scan_swap))
$(eval $(call PNR_STAGE,scan_stitch,7,place))
$(eval $(call PNR_STAGE,resize,8,scan_stitch))
$(eval $(call PNR_STAGE,cts,9,resize))

# Timing, area and clock figures of a stage in each timed mode
PNR_MODES := func400 func200
define PNR_REPORT
$(PNR_DIR)/reports/$(1).$(2).summary: $(PNR_DIR)/$(1).odb flow/report.tcl $(PNR_COMMON) $(PNR_SDC)
	@mkdir -p $$(@D)
	@FLOW_STAGE=$(1) FLOW_MODE=$(2) $(PNR_RUN) flow/report.tcl > $(PNR_DIR)/logs/report.$(1).$(2).log 2>&1 || \
	  { grep -E 'FLOW-|Error' $(PNR_DIR)/logs/report.$(1).$(2).log; exit 1; }
	@grep -E 'FLOW-(RESULT|TREE|BUDGET)' $(PNR_DIR)/logs/report.$(1).$(2).log
endef
$(foreach mode,$(PNR_MODES),$(eval $(call PNR_REPORT,8_resize,$(mode)))$(eval $(call PNR_REPORT,9_cts,$(mode))))

place-report: $(foreach mode,$(PNR_MODES),$(PNR_DIR)/reports/8_resize.$(mode).summary)
cts-report: $(foreach mode,$(PNR_MODES),$(PNR_DIR)/reports/9_cts.$(mode).summary)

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

# What CI runs: the flow through global placement, the stitch and the legal placement,
# with the checks
pnr-ci: resize floorplan-check floorplan-check-bad

.PHONY: place-report cts-report floorplan-check floorplan-check-bad layout-image pnr-ci FORCE
FORCE:
