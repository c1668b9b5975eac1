# =============================================================================
# tools.mk : the synthesis, layout, simulation and equivalence tools
# =============================================================================

THREADS   := 8

# Hooks of the layout tool, sourced by the flow where a stage names them
export FLOW_HOOKS := $(CURDIR)/tools/hooks
FLOW_HOOK_FILES   := $(wildcard tools/hooks/*.tcl)

# Hooks of the functional ECO, kept apart so that the released stages'
# inputs stay as they were
ECO_HOOKS         := $(CURDIR)/tools/eco_hooks
ECO_HOOK_FILES    := $(wildcard tools/eco_hooks/*.tcl)

SYNTH_RUN := gatesyn tools/synth.tcl
PNR       := laypnr -threads $(THREADS) -no_splash -no_init -exit
SIM       := poppy
XSIM      := poppy sim -nospecify --seed 1
ORDER_SIM := poppy sim -nospecify --seed 1 --threads $(THREADS)
GATE_SIM  := poppy sim -nospecify --seed 1 --threads $(THREADS)
EQCHECK   := eqcheck

# -----------------------------------------------------------------------------
# Technology set-up
# -----------------------------------------------------------------------------
TECH_DIR ?= build/tech

$(TECH_DIR)/.done: tech/make_tech.py $(wildcard tech/layer_rc_fitted_*.csv)
	python3 tech/make_tech.py --out $(TECH_DIR)
	touch $@

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Each level is synthesized again only when the content of its inputs changes.
# The stamp inputs.sha is rewritten only when the sums differ, so a touched
# file or a rerun of the technology set-up leaves the netlist alone.
# RTL_DIR and SDC_DIR name a patched copy of the sources in place of rtl/ and
# constraints/, and BUILD_DIR its build tree.
BUILD_DIR ?= build
RTL_DIR   ?= rtl
SDC_DIR   ?= constraints

SYNTH_INPUTS = tools/synth.tcl $(SDC_DIR)/$(1)_func.sdc $(RTL_DIR)/$(1).f $(wildcard $(RTL_DIR)/*.sv) \
               $(TECH_DIR)/asap7_SS.lib $(TECH_DIR)/fakeram_256x128_SS.lib \
               $(TECH_DIR)/fakeram7_64x256_SS.lib $(TECH_DIR)/dont_use_synth.txt

define synth_level
$(BUILD_DIR)/$(1)/synth/inputs.sha: $(TECH_DIR)/.done FORCE
	@test -f $(RTL_DIR)/$(1).f || { echo "tools.mk: $(RTL_DIR)/$(1).f is missing" >&2; exit 1; }
	@mkdir -p $$(@D)
	@sha256sum $(call SYNTH_INPUTS,$(1)) $$$$(grep -v -e '^\s*$$$$' -e '^\s*#' -e '^\s*//' $(RTL_DIR)/$(1).f) \
	    | sort -k 2 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD_DIR)/$(1)/synth/$(1).v: $(BUILD_DIR)/$(1)/synth/inputs.sha
	rm -f $$@
	SYNTH_SDC=$(SDC_DIR)/$(1)_func.sdc $(SYNTH_RUN) $(1) $(RTL_DIR)/$(1).f $$(@D) > $$(@D)/synth.log 2>&1 \
	    || { tail -20 $$(@D)/synth.log; exit 1; }
	@cat $$(@D)/counts.txt
endef

$(foreach level,rae_slice rae,$(eval $(call synth_level,$(level))))

.PHONY: FORCE
FORCE:
