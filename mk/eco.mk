# The patched copy of the design for ECO 1, with its bench runs, synthesis and function sign-off

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/eco1
ECO_CONFIG := signoff/replay_engine_eco1.toml
ECO_CORES ?= 4

.PHONY: eco-src eco-sim eco-synth eco-function eco-inputs eco-design-bad

# The copy is remade when the checksum of anything it is made from changes. The checksum
# file is written only then, so a fresh date alone on a source remakes nothing.
eco-inputs:

$(ECO_DIR)/inputs.sha256: eco-inputs
	@mkdir -p $(@D)
	@find rtl model tb $(ECO_PATCHES) design.json scripts/eco_design.py -type f | LC_ALL=C sort \
	  | xargs sha256sum > $@.new
	@[ -f $(ECO_DIR)/src.applied ] && [ -f $(ECO_SRC)/design.json ] || rm -f $@
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patches go on in the order rtl, model, tb. The testbench patch may not exist yet, but
# the other two must, and a patch that changes nothing or leaves a reject stops the build.
$(ECO_DIR)/src.applied: $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_SRC)/
	@unordered=$$(ls $(ECO_PATCHES)/*.patch | grep -vxE '$(ECO_PATCHES)/(rtl|model|tb)\.patch' || true); \
	  [ -z "$$unordered" ] || { echo "eco-src: no place in the order for $$unordered"; exit 1; }
	@: > $@.new
	@for part in rtl model tb; do \
	  patch_file=$(ECO_PATCHES)/$$part.patch; \
	  if [ ! -f $$patch_file ]; then \
	    [ $$part = tb ] || { echo "eco-src: $$patch_file is missing"; exit 1; }; \
	    echo "eco-src: $$patch_file not present, not applied"; \
	    continue; \
	  fi; \
	  echo "patch -p1 --fuzz=0 --no-backup-if-mismatch --force -d $(ECO_SRC) < $$patch_file"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch --force -d $(ECO_SRC) < $$patch_file \
	    | tee $(ECO_DIR)/$$part.patch.log; \
	  grep -q '^patching file ' $(ECO_DIR)/$$part.patch.log \
	    || { echo "eco-src: $$patch_file changes no file"; exit 1; }; \
	  echo $$patch_file >> $@.new; \
	done
	python3 scripts/eco_design.py $(ECO_SRC)
	@mv $@.new $@

eco-src: $(ECO_DIR)/src.applied
	@echo "eco-src: $(ECO_SRC) with $$(tr '\n' ' ' < $<)applied"

# The bench runs of make sim on the copy
eco-sim: eco-src
	$(MAKE) sim DESIGN_JSON=$(ECO_SRC)/design.json SIM_DIR=$(ECO_DIR)/sim

eco-synth: eco-src
	$(MAKE) synth SYNTH_DIR=$(ECO_DIR)/synth \
	  SYNTH_RTL="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)"

eco-function: eco-src
	signoff run $(ECO_CONFIG) -j $(ECO_CORES) --only lock,design,bench --out $(ECO_DIR)/signoff/function

# The path rewrite must refuse a model file that no rule places, and a missing source
eco-design-bad: eco-src
	@rm -rf $(ECO_DIR)/bad
	@for case in unplaced missing; do \
	  mkdir -p $(ECO_DIR)/bad/$$case; \
	  cp -r $(ECO_SRC)/. $(ECO_DIR)/bad/$$case/; \
	  cp design.json $(ECO_DIR)/bad/$$case/design.json; \
	done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["files"].insert(0, "model/replay_model_extra.sv"); json.dump(d, open(sys.argv[1], "w"), indent=2)' \
	  $(ECO_DIR)/bad/unplaced/design.json
	@rm $(ECO_DIR)/bad/missing/rtl/regs.sv
	@for case in unplaced missing; do \
	  if python3 scripts/eco_design.py $(ECO_DIR)/bad/$$case; then \
	    echo "eco_design.py accepted the $$case case"; exit 1; fi; \
	done
	@echo "eco-design-bad: both cases refused"
