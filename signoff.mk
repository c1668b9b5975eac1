# ==============================================================================
# signoff.mk : full rebuild, sign-off runs and the project's own checks
# ==============================================================================

.PHONY: signoff own-checks stage-slacks rc-estimates rc-segments fit-rc correlation ir-spread \
        check-slvt check-ir check-rc check-margins \
        own-checks-bad check-slvt-bad check-ir-bad check-rc-bad check-margins-bad

SIGNOFF_RUN   ?= $(BUILD_DIR)/signoff-run
SIGNOFF_SLOW  ?= SS
PENDING       ?= signoff/pending
CHECK_DIR      = $(OUT)/checks
FINAL_STAGE   ?= 8_finish
MARGIN_STAGES := place:4_place cts:5_cts groute:6_groute
FINAL_DEF      = $(BUILD_DIR)/$(1)/final/$(1).def

# Sign-off configurations and the top's supply sources of the build
SIGNOFF_CONFIG_rae_slice ?= signoff/rae_slice.toml
SIGNOFF_CONFIG_rae       ?= signoff/rae.toml
POWER_SOURCES            ?= signoff/rae_power.toml

# The top is built and judged on the slice's final views
SIGNOFF_MAKE   = $(MAKE) --no-print-directory SLICE_VIEWS=views

# ------------------------------------------------------------------------------
# Sign-off from a clean checkout
# ------------------------------------------------------------------------------
# Every step runs even when an earlier one failed, so that one run lists all
# failures. A failing own check is open while its make target stands as a key
# in signoff/pending, and a key whose check passes must be removed.
define signoff_step
	@mkdir -p $(SIGNOFF_RUN)/logs
	@start=$$(date +%s); \
	( $(3) ) > $(SIGNOFF_RUN)/logs/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	listed=$$(grep -c "^$(2)[[:space:]]" $(PENDING)); \
	verdict=$$(grep -o "^SIGNOFF [A-Z]*" $(SIGNOFF_RUN)/logs/$(1).log | tail -n 1 | cut -d' ' -f2); \
	if [ $$status -ne 0 ]; then verdict=FAIL; [ "$(2)" != - ] && [ $$listed -gt 0 ] && verdict=OPEN; \
	elif [ -z "$$verdict" ]; then verdict=PASS; [ "$(2)" != - ] && [ $$listed -gt 0 ] && verdict=STALE; \
	fi; \
	printf '%-26s %-8s %6d s  %s\n' $(1) $$verdict $$seconds $(SIGNOFF_RUN)/logs/$(1).log \
	    | tee -a $(SIGNOFF_RUN)/summary.txt
endef

# The steps run side by side where their inputs allow: the layout checks
# while the slice is judged, and the top's judgement once the slice's report
# is there, because the top's run reads it. SIGNOFF_FLAGS=--release judges
# both levels against the release bars, and SIGNOFF_THREADS sets the
# sign-off runs' jobs apart from the layout's thread count.
SIGNOFF_JOBS    ?= 3
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_FLAGS   ?=

signoff:
	@mkdir -p $(SIGNOFF_RUN)
	@: > $(SIGNOFF_RUN)/summary.txt
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-steps
	@! grep -q -E '^\S+ +(FAIL|STALE|ERROR) ' $(SIGNOFF_RUN)/summary.txt || \
	    { echo "make signoff: failed, see $(SIGNOFF_RUN)/summary.txt"; exit 1; }

SIGNOFF_STEPS := build-rae_slice build-rae signoff-rae_slice signoff-rae \
                 check-floorplan check-slvt scan-check xcheck flat-timing check-model \
                 check-rc-rae_slice check-margins-rae_slice check-rc-rae check-margins-rae check-ir

.PHONY: signoff-steps $(addprefix step-,$(SIGNOFF_STEPS))
signoff-steps: $(addprefix step-,$(SIGNOFF_STEPS))

step-build-rae_slice:
	$(call signoff_step,build-rae_slice,-,$(SIGNOFF_MAKE) gds views LEVEL=rae_slice)
step-build-rae: step-build-rae_slice
	$(call signoff_step,build-rae,-,$(SIGNOFF_MAKE) gds LEVEL=rae)
step-signoff-rae_slice: step-build-rae_slice
	$(call signoff_step,signoff-rae_slice,-,signoff run $(SIGNOFF_CONFIG_rae_slice) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUN)/rae_slice)
step-signoff-rae: step-build-rae step-signoff-rae_slice
	$(call signoff_step,signoff-rae,-,signoff run $(SIGNOFF_CONFIG_rae) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUN)/rae)

step-check-floorplan step-check-slvt step-scan-check step-xcheck step-flat-timing step-check-model: step-build-rae
	$(call signoff_step,$(subst step-,,$@),$(subst step-,,$@),$(SIGNOFF_MAKE) $(subst step-,,$@))

step-check-rc-rae_slice step-check-margins-rae_slice: step-signoff-rae_slice
	$(call signoff_step,$(subst step-,,$@),$(subst -rae_slice,,$(subst step-,,$@)),$(SIGNOFF_MAKE) $(subst -rae_slice,,$(subst step-,,$@)) LEVEL=rae_slice)
step-check-rc-rae step-check-margins-rae: step-signoff-rae
	$(call signoff_step,$(subst step-,,$@),$(subst -rae,,$(subst step-,,$@)),$(SIGNOFF_MAKE) $(subst -rae,,$(subst step-,,$@)) LEVEL=rae)
step-check-ir: step-signoff-rae
	$(call signoff_step,check-ir,check-ir,$(SIGNOFF_MAKE) check-ir)

# ------------------------------------------------------------------------------
# Dumps from the layout, for the level in LEVEL
# ------------------------------------------------------------------------------
# They always run, so that no stale dump of an older database is judged.
stage-slacks:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/*_slacks.tsv
	@for entry in $(MARGIN_STAGES); do \
	    stage=$${entry#*:}; \
	    test -f $(OUT)/$$stage.odb || { echo "stage-slacks: missing $(OUT)/$$stage.odb"; exit 1; }; \
	    STAGE=$$stage CHECK_DIR=$(CHECK_DIR) $(PNR) scripts/stage_slacks.tcl > $(CHECK_DIR)/$${stage}_slacks.log 2>&1 \
	        || { tail -n 20 $(CHECK_DIR)/$${stage}_slacks.log; exit 1; }; \
	done

rc-estimates:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/placement.spef $(CHECK_DIR)/global_route.spef
	@test -f $(OUT)/$(FINAL_STAGE).odb || { echo "rc-estimates: missing $(OUT)/$(FINAL_STAGE).odb"; exit 1; }
	STAGE=$(FINAL_STAGE) CHECK_DIR=$(CHECK_DIR) $(PNR) scripts/rc_estimates.tcl > $(CHECK_DIR)/rc_estimates.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/rc_estimates.log; exit 1; }

# Extraction with the sign-off rules, summed per net and layer
RC_LEFS = $(TECH_TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) $(if $(filter rae,$(LEVEL)),$(SLICE_LEF))

rc-segments:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/segments.tsv
	openroad -python -exit scripts/rc_segments.py --def $(call FINAL_DEF,$(LEVEL)) --lef $(RC_LEFS) \
	    --kit $(or $(TECH_KIT),$(PLATFORM_DIR)) --out $(CHECK_DIR)/segments.tsv > $(CHECK_DIR)/rc_segments.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/rc_segments.log; exit 1; }

# Fits the level's layer table to its final routed layout and sign-off
# extraction. The table is committed, and the next layout is judged by it.
fit-rc: rc-segments
	python3 tech/make_tech.py --out $(TECH_DIR) --level $(LEVEL) \
	    --fit $(call FINAL_DEF,$(LEVEL)) $(SIGNOFF_RUN)/$(LEVEL)/parasitics/$(SIGNOFF_SLOW).spef \
	    --segments $(CHECK_DIR)/segments.tsv

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
check-slvt:
	python3 scripts/check_slvt.py --def rae_slice $(call FINAL_DEF,rae_slice) --def rae $(call FINAL_DEF,rae)

# The sign-off loads each slice's whole current at its centre. This analysis
# runs the same engine with each slice replaced by tiles on its M6 supply
# straps, each with the power of the slice's cells under it.
IR_SPREAD_DIR := $(BUILD_DIR)/rae/checks/ir_spread
IR_ANALYSIS   ?= openroad -threads 1 -no_splash -no_init -exit

ir-spread:
	@rm -rf $(IR_SPREAD_DIR)
	python3 scripts/ir_tiles.py --slice-def $(call FINAL_DEF,rae_slice) --slice-lef $(SLICE_LEF) \
	    --cell-lefs $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) \
	    --slice-power $(SIGNOFF_RUN)/rae_slice/power/instances.tsv \
	    --slice-report $(SIGNOFF_RUN)/rae_slice/report.json --slice-limits signoff/rae_slice.limits.toml \
	    --top-power $(SIGNOFF_RUN)/rae/power/instances.tsv --sources $(POWER_SOURCES) \
	    --liberty $(TECH_LIB_SS) --out $(IR_SPREAD_DIR)
	@status=0; pids=; \
	for net in VDD VSS; do \
	    NET=$$net IR_SPREAD_DIR=$(IR_SPREAD_DIR) TOP_DEF=$(call FINAL_DEF,rae) \
	        $(IR_ANALYSIS) scripts/ir_spread.tcl > $(IR_SPREAD_DIR)/$$net.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { tail -n 20 $(IR_SPREAD_DIR)/*.log; exit 1; }

check-ir: ir-spread
	python3 scripts/check_ir.py --slice $(SIGNOFF_RUN)/rae_slice/report.json --top $(SIGNOFF_RUN)/rae/report.json \
	    --spread $(IR_SPREAD_DIR)

check-rc: rc-estimates rc-segments
	python3 scripts/check_rc.py --level $(LEVEL) --def $(call FINAL_DEF,$(LEVEL)) \
	    --extracted $(SIGNOFF_RUN)/$(LEVEL)/parasitics/$(SIGNOFF_SLOW).spef \
	    --segments $(CHECK_DIR)/segments.tsv \
	    --estimate placement $(CHECK_DIR)/placement.spef \
	    --estimate global_route $(CHECK_DIR)/global_route.spef \
	    --layer-rc $(TECH_LAYER_RC) --kit $(or $(TECH_KIT),$(PLATFORM_DIR)) --json $(CHECK_DIR)/rc.json

# Tables of doc/correlation.rst from the RC and margin checks of both levels.
# A failing check still leaves its figures, so only a missing figure stops
# the tables. RUN names the run record of the layouts.
COMMIT ?= $(shell git rev-parse --short HEAD)

correlation:
	@test -n "$(RUN)" || { echo "correlation: give RUN, the run record of these layouts"; exit 1; }
	@for level in $(LEVELS); do \
	    rm -f $(BUILD_DIR)/$$level/checks/rc.json $(BUILD_DIR)/$$level/checks/margins.txt; \
	    $(SIGNOFF_MAKE) check-rc LEVEL=$$level; \
	    $(SIGNOFF_MAKE) check-margins LEVEL=$$level | tee $(BUILD_DIR)/$$level/checks/margins.txt; \
	done; true
	python3 scripts/correlation_tables.py --build $(BUILD_DIR) --run $(RUN) --commit $(COMMIT) \
	    --out doc/correlation_tables.rst

check-margins: stage-slacks
	python3 scripts/check_margins.py --level $(LEVEL) \
	    --signoff $(SIGNOFF_RUN)/$(LEVEL)/timing/func/$(SIGNOFF_SLOW)/sta.tsv \
	    --settings flow/settings_$(LEVEL).tcl \
	    $(foreach entry,$(MARGIN_STAGES),--stage $(word 1,$(subst :, ,$(entry))) \
	        $(CHECK_DIR)/$(word 2,$(subst :, ,$(entry)))_slacks.tsv)

own-checks: check-floorplan check-slvt check-ir
	$(SIGNOFF_MAKE) check-rc LEVEL=rae_slice
	$(SIGNOFF_MAKE) check-rc LEVEL=rae
	$(SIGNOFF_MAKE) check-margins LEVEL=rae_slice
	$(SIGNOFF_MAKE) check-margins LEVEL=rae

# ------------------------------------------------------------------------------
# Each own check fails on a bad input
# ------------------------------------------------------------------------------
BAD := tests/cases

# expect_failure: command, output file, pattern that the output must hold
define expect_failure
	$(1) | tee $(2); test $${PIPESTATUS[0]} -ne 0
	grep -q -E "$(3)" $(2)
endef

own-checks-bad: check-slvt-bad check-ir-bad check-rc-bad check-margins-bad

# Nine logic cells, four of them SLVT; then a DEF that is not there
check-slvt-bad:
	@mkdir -p $(BUILD_DIR)/checks_bad
	$(call expect_failure,python3 scripts/check_slvt.py --def rae_slice $(BAD)/check_slvt_bad/rae_slice.def, \
	    $(BUILD_DIR)/checks_bad/slvt.txt,slvt share +FAIL +44.44 %)
	$(call expect_failure,python3 scripts/check_slvt.py --def rae $(BAD)/check_slvt_bad/rae.def, \
	    $(BUILD_DIR)/checks_bad/slvt_missing.txt,FAIL +missing input)

# VDD drops 1.25 % in the slice and 2.381 % at the top with the slices
# spread; then a spread analysis that is not there
check-ir-bad:
	@mkdir -p $(BUILD_DIR)/checks_bad
	$(call expect_failure,python3 scripts/check_ir.py --slice $(BAD)/check_ir_bad/rae_slice.json \
	    --top $(BAD)/check_ir_bad/rae.json --spread $(BAD)/check_ir_bad/spread, \
	    $(BUILD_DIR)/checks_bad/ir.txt,rae +VDD +FAIL +2.381 %)
	grep -q -E "both +VDD +FAIL +3.631 %" $(BUILD_DIR)/checks_bad/ir.txt
	grep -q -E "rae +VSS +PASS" $(BUILD_DIR)/checks_bad/ir.txt
	$(call expect_failure,python3 scripts/check_ir.py --slice $(BAD)/check_ir_bad/rae_slice.json \
	    --top $(BAD)/check_ir_bad/rae.json --spread $(BAD)/check_ir_bad/spread_missing, \
	    $(BUILD_DIR)/checks_bad/ir_missing.txt,FAIL +missing input)

# M2 capacitance 7.7 % low in the table, two of four nets 30 % off; then
# segments that leave out one of the four extracted nets
check-rc-bad:
	@mkdir -p $(BUILD_DIR)/checks_bad
	$(call expect_failure,python3 scripts/check_rc.py --level rae_slice --def $(BAD)/check_rc_bad/rae_slice.def \
	    --extracted $(BAD)/check_rc_bad/extracted.spef --segments $(BAD)/check_rc_bad/segments.tsv \
	    --estimate placement $(BAD)/check_rc_bad/placement.spef \
	    --layer-rc $(BAD)/check_rc_bad/layer_rc.tcl --kit $(or $(TECH_KIT),$(PLATFORM_DIR)),$(BUILD_DIR)/checks_bad/rc.txt,M2 C +FAIL)
	grep -q -E "placement C +FAIL +50.0 %" $(BUILD_DIR)/checks_bad/rc.txt
	grep -q -E "M3 C +PASS" $(BUILD_DIR)/checks_bad/rc.txt
	$(call expect_failure,python3 scripts/check_rc.py --level rae_slice --def $(BAD)/check_rc_bad/rae_slice.def \
	    --extracted $(BAD)/check_rc_bad/extracted.spef --segments $(BAD)/check_rc_bad/segments_short.tsv \
	    --estimate placement $(BAD)/check_rc_bad/extracted.spef \
	    --layer-rc $(BAD)/check_rc_bad/layer_rc.tcl --kit $(or $(TECH_KIT),$(PLATFORM_DIR)),$(BUILD_DIR)/checks_bad/rc_segments.txt,segments +FAIL +75.00 %)

# Stage slacks 30 to 46 ps optimistic at three of five endpoints, and a
# stage without a margin
check-margins-bad:
	@mkdir -p $(BUILD_DIR)/checks_bad
	$(call expect_failure,python3 scripts/check_margins.py --level rae_slice --signoff $(BAD)/check_margins_bad/sta.tsv \
	    --settings $(BAD)/check_margins_bad/flow/settings_rae_slice.tcl \
	    --stage place $(BAD)/check_margins_bad/4_place_slacks.tsv \
	    --stage cts $(BAD)/check_margins_bad/5_cts_slacks.tsv,$(BUILD_DIR)/checks_bad/margins.txt,place margin +FAIL +40.0 %)
	grep -q -E "cts margin +FAIL .* sets no cts_margin_ps" $(BUILD_DIR)/checks_bad/margins.txt
