# ==============================================================================
# power.mk : power and flavour report of a signed-off layout
# ==============================================================================

.PHONY: power-report power-report-bad

POWER_RUN         ?= $(BUILD_DIR)/signoff
POWER_DIR          = $(BUILD_DIR)/power-report/$(LEVEL)
POWER_SDC         ?= $(SDC_DIR)/$(LEVEL)_func.sdc
POWER_SLICE_VIEWS ?= $(BUILD_DIR)/rae_slice/views
POWER_THREADS     := 4
POWER_STA         ?= openroad -threads $(POWER_THREADS) -no_splash -no_init -exit

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Sessions that compute power read the macros' views with their clock to
# output arcs taken as combinational. Otherwise the annotated activity of every
# pin behind a macro output is dropped when the activity is propagated, and
# those cells read 0 W. Sign-off's power check reads its macros the same way.
power_macro_libs = $(TECH_MACRO_LIBS_$(1)) $(if $(filter rae,$(LEVEL)),$(POWER_SLICE_VIEWS)/rae_slice_$(1).lib)
power_views      = $(addprefix $(POWER_DIR)/liberty/,$(notdir $(call power_macro_libs,$(1))))
power_libs       = $(TECH_LIB_$(2)) $(if $(filter power,$(1)),$(call power_views,$(2)),$(call power_macro_libs,$(2)))

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# One session for each corner and part: power at SS with the register clock
# pin split and the twins' leakage, leakage alone at TT and FF, setup at SS
# and hold at FF.
define power_session
	@echo "power-report: $(LEVEL) $(1) $(2)"
	@/usr/bin/time -f "$(LEVEL) $(1) $(2) %e s %M kB" -a -o $(POWER_DIR)/runtime.txt \
	    env POWER_PART=$(1) CORNER=$(2) POWER_LEVEL_DIR=$(POWER_RUN)/$(LEVEL) POWER_OUT=$(POWER_DIR) \
	    POWER_SDC=$(POWER_SDC) POWER_LIBS="$(call power_libs,$(1),$(2))" \
	    $(POWER_STA) scripts/power_report.tcl > $(POWER_DIR)/logs/$(1)_$(2).log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/logs/$(1)_$(2).log; exit 1; }
endef

POWER_SUMMARY = python3 scripts/power_report.py --level $(LEVEL) --run $(POWER_RUN) --work $(POWER_DIR) \
                --config signoff/$(LEVEL).toml --sdc $(POWER_SDC) --delay-cells $(TECH_DELAY_CELLS)

power-report: $(TECH_DIR)/.done
	@rm -rf $(POWER_DIR)
	@mkdir -p $(POWER_DIR)/liberty $(POWER_DIR)/logs
	@date +%s > $(POWER_DIR)/start
	@for lib in $(foreach corner,SS TT FF,$(call power_macro_libs,$(corner))); do \
	    test -f $$lib || { echo "power-report: missing input $$lib"; exit 1; }; \
	    sed -E 's/timing_type( *): *rising_edge/timing_type\1: combinational/' $$lib \
	        > $(POWER_DIR)/liberty/$$(basename $$lib); \
	done
	$(call power_session,power,SS)
	$(call power_session,power,TT)
	$(call power_session,power,FF)
	$(call power_session,timing,SS)
	$(call power_session,timing,FF)
	$(POWER_SUMMARY) --out $(POWER_DIR)
	@echo "$(LEVEL) all $$(( $$(date +%s) - $$(cat $(POWER_DIR)/start) )) s" | tee -a $(POWER_DIR)/runtime.txt

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# A sign-off table cut off inside a line, one that lacks most instances, a
# report without its figures and a run folder that does not exist must each
# fail with their cause.
POWER_BAD_CASES = tests/cases/power_report_bad
POWER_BAD       = $(POWER_DIR)/bad

power-report-bad:
	@test -f $(POWER_DIR)/power_report.txt || { echo "power-report-bad: run power-report first"; exit 1; }
	@rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	! $(POWER_SUMMARY) --out $(POWER_BAD) --instances $(POWER_BAD_CASES)/instances_cut.tsv > $(POWER_BAD)/cut.txt
	grep -q "unparsed line" $(POWER_BAD)/cut.txt
	! $(POWER_SUMMARY) --out $(POWER_BAD) --instances $(POWER_BAD_CASES)/instances_short.tsv > $(POWER_BAD)/short.txt
	grep -q "instances of the layout missing" $(POWER_BAD)/short.txt
	! $(POWER_SUMMARY) --out $(POWER_BAD) --report $(POWER_BAD_CASES)/report.json > $(POWER_BAD)/report.txt
	grep -q "no figures section" $(POWER_BAD)/report.txt
	! env POWER_PART=power CORNER=TT POWER_LEVEL_DIR=$(POWER_BAD_CASES)/no_run/$(LEVEL) POWER_OUT=$(POWER_BAD) \
	    POWER_LIBS="$(TECH_LIB_TT)" $(POWER_STA) scripts/power_report.tcl > $(POWER_BAD)/no_run.log 2>&1
	grep -q "missing input .*no_run/$(LEVEL)/layout/final.odb" $(POWER_BAD)/no_run.log
	@test ! -e $(POWER_BAD)/power_report.txt
	@echo "power-report-bad: every bad input failed"
