# ==============================================================================
# eco.mk : functional ECO of the released top
# ==============================================================================

.PHONY: eco-source eco-synth

ECO_DIR     := $(BUILD_DIR)/eco
ECO_SRC     := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(sort $(wildcard rtl/*.sv rtl/*.f rtl/models/*.sv tb/*.sv tb/*/*.sv tb/*/*.sh \
                      model/*.py))

# ------------------------------------------------------------------------------
# Patched copy of the RTL, testbench and model
# ------------------------------------------------------------------------------
# The released sources stay as they are, and make rebuilds the frozen design
# from them. The ECO's sources are a copy with the patches of eco/ applied in
# name order.
$(ECO_DIR)/source.sha: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ECO_COPIED) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/.done: $(ECO_DIR)/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch --batch --quiet -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' rtl/rae.f > $(ECO_SRC)/rtl/rae_eco.f
	@touch $@

eco-source: $(ECO_SRC)/.done

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------
# The release's synthesis script and constraints, on the patched copy
ECO_SYNTH := $(ECO_DIR)/synth

$(ECO_SYNTH)/inputs.sha: $(ECO_SRC)/.done $(TECH_DIR)/.done FORCE
	@mkdir -p $(@D)
	@sha256sum $(call SYNTH_INPUTS,rae) $$(grep -v -e '^\s*$$' $(ECO_SRC)/rtl/rae_eco.f) | sed 's|$(ECO_SRC)/||' \
	    | sort -k 2 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH)/rae.v: $(ECO_SYNTH)/inputs.sha
	rm -f $@
	$(SYNTH_RUN) rae $(ECO_SRC)/rtl/rae_eco.f $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.txt

eco-synth: $(ECO_SYNTH)/rae.v
