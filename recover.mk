# ==============================================================================
# recover.mk : power recovery of the released layouts
# ==============================================================================

.PHONY: recover-base-check recover-timing recover-layout recover-gds recover-views recover-tree

# ------------------------------------------------------------------------------
# Folders
# ------------------------------------------------------------------------------
# The recovered levels live in a build tree of their own, with the released
# technology set-up, so that the flow's checks run on them unchanged. The
# released levels stay where make builds them.
REC_TREE   := $(BUILD_DIR)/recovered
REC_BASE   := $(BUILD_DIR)/signoff-released
REC_RUN    ?= $(BUILD_DIR)/signoff-recovered
REC_OUT     = $(REC_TREE)/$(LEVEL)
REC_SLICE_VIEWS := $(REC_TREE)/rae_slice/views

REC_START_rae_slice  := $(BUILD_DIR)/rae_slice/8_finish.odb
REC_START_rae        := $(BUILD_DIR)/rae_eco/1_eco.odb
REC_CONFIG_rae_slice := signoff/rae_slice.toml
REC_CONFIG_rae       := signoff/rae_recovered.toml -D top=$(BUILD_DIR)/rae_eco
REC_FINAL_rae_slice  := $(BUILD_DIR)/rae_slice/final/rae_slice.def
REC_FINAL_rae        := $(BUILD_DIR)/rae_eco/final/rae.def
REC_CHAINS_rae_slice := $(BUILD_DIR)/rae_slice/reports/scan_chains.rpt
REC_CHAINS_rae       := $(BUILD_DIR)/rae_eco/reports/scan_chains.rpt

# ------------------------------------------------------------------------------
# Released ECO layout
# ------------------------------------------------------------------------------
# The recovery starts from the ECO of release 1.2 as make rebuilds it, which
# must equal that release's final DEF byte for byte.
recover-base-check:
	@cd $(BUILD_DIR) && sha256sum --check $(CURDIR)/eco/eco_def.sha256

# ------------------------------------------------------------------------------
# Timing of the released level on sign-off's extraction
# ------------------------------------------------------------------------------
# The stage times on the parasitics that sign-off extracts from the released
# layout, and sets its floors from sign-off's own slack there. The top's
# released layout is timed with the recovered slice's views, as the stage
# times it.
# The released layouts are inputs here, never targets: a stamp sums them
# without asking make to bring them up to date, which for the ECO's top
# would depend on how the slice's views are chosen.
REC_BASE_IN = $(REC_FINAL_$(LEVEL)) $(firstword $(REC_CONFIG_$(LEVEL))) $(SDC_DIR)/$(LEVEL)_func.sdc \
              $(SDC_DIR)/$(LEVEL)_shift.sdc \
              $(if $(filter rae,$(LEVEL)),$(addprefix $(REC_SLICE_VIEWS)/rae_slice,.lef _SS.lib _TT.lib _FF.lib))

# rec_stamp: stamp, files
define rec_stamp
	@mkdir -p $(dir $(1))
	@for file in $(2); do \
	    test -f $$file || { echo "recover: missing $$file; build the released levels first"; exit 1; }; \
	done
	@sha256sum $(2) | sha256sum | cut -d' ' -f1 > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(LEVEL): $(notdir $(1)) inputs changed"; fi
endef

$(REC_BASE)/$(LEVEL).sha: $(if $(filter rae,$(LEVEL)),$(REC_SLICE_VIEWS)/.done) FORCE
	$(call rec_stamp,$@,$(REC_BASE_IN))

$(REC_BASE)/$(LEVEL)/report.json: $(REC_BASE)/$(LEVEL).sha
	signoff run $(REC_CONFIG_$(LEVEL)) -j $(SIGNOFF_THREADS) --only parasitics,slack --out $(REC_BASE)/$(LEVEL) \
	    > $(REC_BASE)/$(LEVEL).log 2>&1 || { tail -n 20 $(REC_BASE)/$(LEVEL).log; exit 1; }
	@test -f $(REC_BASE)/$(LEVEL)/parasitics/SS.spef -a -f $(REC_BASE)/$(LEVEL)/timing/func/SS/sta.tsv \
	    || { echo "recover: sign-off left no parasitics or timing in $(REC_BASE)/$(LEVEL)"; exit 1; }

recover-timing: $(REC_BASE)/$(LEVEL)/report.json

# ------------------------------------------------------------------------------
# Recovery stage
# ------------------------------------------------------------------------------
# The top is recovered on the recovered slice's views.
REC_ENV = LEVEL=$(LEVEL) RECOVER_DIR=$(REC_OUT) RECOVER_START=$(REC_START_$(LEVEL)) \
          RECOVER_SPEF_DIR=$(REC_BASE)/$(LEVEL)/parasitics RECOVER_SIGNOFF_DIR=$(REC_BASE)/$(LEVEL) \
          $(if $(filter rae,$(LEVEL)),SLICE_LEF=$(REC_SLICE_VIEWS)/rae_slice.lef SLICE_LIB=$(REC_SLICE_VIEWS)/rae_slice_SS.lib)

REC_STAGE_IN = $(REC_START_$(LEVEL)) $(REC_BASE)/$(LEVEL)/report.json flow/common.tcl flow/settings_$(LEVEL).tcl \
               flow/settings_recover.tcl flow/recover.tcl flow/recover_check.tcl \
               $(SDC_DIR)/$(LEVEL)_func.sdc $(SDC_DIR)/$(LEVEL)_shift.sdc $(TECH_SS) $(TECH_LIB_FF) $(TECH_MACRO_LIBS_FF) \
               $(if $(filter rae,$(LEVEL)),$(addprefix $(REC_SLICE_VIEWS)/rae_slice,.lef _SS.lib _FF.lib))

$(REC_OUT)/stamps/recover.sha: $(if $(filter rae,$(LEVEL)),$(REC_SLICE_VIEWS)/.done) $(REC_BASE)/$(LEVEL)/report.json FORCE
	$(call rec_stamp,$@,$(REC_STAGE_IN))

$(REC_OUT)/1_recover.odb: $(REC_OUT)/stamps/recover.sha
	@mkdir -p $(REC_OUT)/logs
	@echo "$(LEVEL): power recovery"
	@/usr/bin/time -f "$(LEVEL) 1_recover %e s %M kB" -a -o $(REC_OUT)/runtime.txt \
	    env $(REC_ENV) $(PNR) flow/recover.tcl > $(REC_OUT)/logs/1_recover.log 2>&1 \
	    || { rm -f $@; tail -n 30 $(REC_OUT)/logs/1_recover.log; exit 1; }
	@for mode in func shift; do \
	    env $(REC_ENV) RECOVER_MODE=$$mode $(PNR) flow/recover_check.tcl > $(REC_OUT)/logs/1_recover_$$mode.log 2>&1 \
	        || { rm -f $@; tail -n 30 $(REC_OUT)/logs/1_recover_$$mode.log; exit 1; }; \
	done
	@head -n 6 $(REC_OUT)/reports/recover_changes.rpt

# The recovered level in the tree, where the checks look for a finished
# database and the top's supply sources
$(REC_OUT)/final/$(LEVEL).gds: $(REC_OUT)/1_recover.odb flow/merge_gds.py
	@ln -sfn ../tech $(REC_TREE)/tech
	@ln -sfn 1_recover.odb $(REC_OUT)/8_finish.odb
	@ln -sfn 1_recover.def $(REC_OUT)/8_finish.def
	@mkdir -p $(REC_OUT)/reports
	@cp $(REC_CHAINS_$(LEVEL)) $(REC_OUT)/reports/scan_chains.rpt
	@if [ $(LEVEL) = rae ]; then cp $(BUILD_DIR)/rae/reports/power_sources.tcl $(REC_OUT)/reports/power_sources.tcl; fi
	klayout -zz -r flow/merge_gds.py \
	    -rd def=$(REC_OUT)/final/$(LEVEL).def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -rd lef_files="$(abspath $(TECH_TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) \
	                   $(if $(filter rae,$(LEVEL)),$(REC_SLICE_VIEWS)/rae_slice.lef))" \
	    -rd gds_files="$(abspath $(TECH_CELL_GDS) $(wildcard $(PLATFORM_DIR)/gds/fakeram*.gds) \
	                   $(if $(filter rae,$(LEVEL)),$(REC_TREE)/rae_slice/final/rae_slice.gds))" \
	    > $(REC_OUT)/logs/gds.log 2>&1 || { tail -n 20 $(REC_OUT)/logs/gds.log; exit 1; }

recover-layout: $(REC_OUT)/1_recover.odb
recover-gds: $(REC_OUT)/final/$(LEVEL).gds

# ------------------------------------------------------------------------------
# Views of the recovered slice
# ------------------------------------------------------------------------------
# Written as the released views are, one session per corner, from the
# recovered database, but timed on sign-off's extraction of the released
# wires, which the recovery leaves as they are. The flow's own extraction
# reads the slice's SRAM inputs and long wires up to 41 ps slower than
# sign-off's, and would give the model a minimum period above the clock's.
REC_VIEW_ENV = LEVEL=rae_slice BUILD_DIR=$(REC_TREE) VIEW_SOURCE=8_finish VIEW_DIR=$(REC_SLICE_VIEWS)

$(REC_SLICE_VIEWS)/.done: $(REC_TREE)/rae_slice/final/rae_slice.gds flow/views.tcl $(TECH_VIEW)
	@rm -rf $(REC_SLICE_VIEWS)
	@mkdir -p $(REC_SLICE_VIEWS)
	env $(REC_VIEW_ENV) $(PNR) flow/views.tcl > $(REC_TREE)/rae_slice/logs/views.log 2>&1 \
	    || { tail -n 20 $(REC_TREE)/rae_slice/logs/views.log; exit 1; }
	cp $(REC_BASE)/rae_slice/parasitics/SS.spef $(REC_SLICE_VIEWS)/rae_slice.spef
	for corner in SS TT FF; do \
	    env $(REC_VIEW_ENV) CORNER=$$corner VIEW_PART=liberty $(PNR) flow/views.tcl \
	        > $(REC_TREE)/rae_slice/logs/views_$$corner.log 2>&1 \
	        || { tail -n 20 $(REC_TREE)/rae_slice/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(SDC_DIR)/rae_slice_func.sdc $(SDC_DIR)/rae_slice_shift.sdc $(REC_SLICE_VIEWS)/
	@touch $@

ifeq ($(LEVEL),rae)
$(REC_TREE)/rae_slice/final/rae_slice.gds: FORCE
	$(MAKE) --no-print-directory recover-gds LEVEL=rae_slice
endif

recover-views: $(REC_SLICE_VIEWS)/.done

# Both levels, the slice first
recover-tree:
	$(MAKE) --no-print-directory recover-views LEVEL=rae_slice
	$(MAKE) --no-print-directory recover-gds LEVEL=rae

# ------------------------------------------------------------------------------
# Stage against sign-off
# ------------------------------------------------------------------------------
# The stage's setup slack on sign-off's parasitics, held against the recovered
# level's sign-off at its worst endpoints, with the stage's margin of zero
recover-margin:
	python3 scripts/check_margins.py --level $(LEVEL) --signoff $(REC_RUN)/$(LEVEL)/timing/func/$(SIGNOFF_SLOW)/sta.tsv \
	    --settings flow/settings_recover.tcl --stage recover $(REC_OUT)/reports/1_recover_slacks.tsv

.PHONY: recover-margin

# ------------------------------------------------------------------------------
# Release 1.3 from a clean checkout
# ------------------------------------------------------------------------------
# One call builds both released levels and the ECO, checks them against the
# releases' final DEFs, recovers the slice and writes its views, recovers the
# top on them, signs off both recovered levels and runs the own checks. The
# slice's sign-off starts once every layout is built, and the checks wait for
# it, so that its CPU-limited proofs run alone. The stage margin check judges
# the stages before routing, which the recovery does not run again, so it is
# left out; the stage is held to sign-off by recover-margin instead.
REC_FLAGS      ?= --record
REC_CHECK_MAKE  = $(MAKE) --no-print-directory SLICE_VIEWS=views BUILD_DIR=$(REC_TREE) TECH_DIR=$(TECH_DIR) \
                  SIGNOFF_RUN=$(REC_RUN)
REC_HANDOFF    ?= $(BUILD_DIR)/handoff-recovered
REC_HANDOFF_VARS = HANDOFF_DIR=$(REC_HANDOFF) HANDOFF_WORK=$(REC_HANDOFF)-work \
                   HANDOFF_TOP_SPEF=$(REC_RUN)/rae/parasitics/SS.spef \
                   HANDOFF_SPEF_ORIGIN="sign-off's extraction, one rule set, equal for every corner; the recovery leaves the wires as released"
REC_STEPS := build-rae_slice build-rae base-check eco-layout eco-check released-rae_slice released-rae \
             recover-rae_slice recover-rae signoff-rae_slice signoff-rae \
             check-slvt scan-check xcheck check-model-slice check-model flat-timing \
             check-rc-rae_slice check-rc-rae check-ir recover-margin-rae_slice recover-margin-rae \
             power-report-rae_slice power-report-rae

.PHONY: recover-release recover-release-run recover-steps $(addprefix rec-step-,$(REC_STEPS))

recover-release:
	@mkdir -p $(REC_RUN)
	@: > $(REC_RUN)/summary.txt
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) recover-steps SIGNOFF_RUN=$(REC_RUN)
	@! grep -q -E '^\S+ +(FAIL|STALE|ERROR) ' $(REC_RUN)/summary.txt || \
	    { echo "make recover-release: failed, see $(REC_RUN)/summary.txt"; exit 1; }

recover-release-run:
	signoff run signoff/rae_slice_recovered.toml -j $(SIGNOFF_THREADS) --release --out $(REC_RUN)/release-rae_slice
	signoff run signoff/rae_recovered.toml -j $(SIGNOFF_THREADS) --release --out $(REC_RUN)/release-rae

recover-steps: $(addprefix rec-step-,$(REC_STEPS))

rec-step-build-rae_slice:
	$(call signoff_step,build-rae_slice,-,$(SIGNOFF_MAKE) gds views LEVEL=rae_slice)
rec-step-build-rae: rec-step-build-rae_slice
	$(call signoff_step,build-rae,-,$(SIGNOFF_MAKE) gds LEVEL=rae)
rec-step-base-check: rec-step-build-rae
	$(call signoff_step,base-check,-,$(MAKE) --no-print-directory eco-base-check)
rec-step-eco-layout: rec-step-base-check
	$(call signoff_step,eco-layout,-,$(SIGNOFF_MAKE) eco-tree LEVEL=rae)
rec-step-eco-check: rec-step-eco-layout
	$(call signoff_step,eco-check,-,$(MAKE) --no-print-directory recover-base-check)
rec-step-released-rae_slice: rec-step-build-rae_slice
	$(call signoff_step,released-rae_slice,-,$(SIGNOFF_MAKE) recover-timing LEVEL=rae_slice)
rec-step-released-rae: rec-step-eco-check rec-step-recover-rae_slice
	$(call signoff_step,released-rae,-,$(SIGNOFF_MAKE) recover-timing LEVEL=rae)
rec-step-recover-rae_slice: rec-step-released-rae_slice
	$(call signoff_step,recover-rae_slice,-,$(SIGNOFF_MAKE) recover-views LEVEL=rae_slice)
rec-step-recover-rae: rec-step-recover-rae_slice rec-step-released-rae
	$(call signoff_step,recover-rae,-,$(SIGNOFF_MAKE) recover-gds LEVEL=rae)
rec-step-signoff-rae_slice: rec-step-recover-rae
	$(call signoff_step,signoff-rae_slice,-,signoff run signoff/rae_slice_recovered.toml -j $(SIGNOFF_THREADS) $(REC_FLAGS) --out $(REC_RUN)/rae_slice)
rec-step-signoff-rae: rec-step-signoff-rae_slice
	$(call signoff_step,signoff-rae,-,signoff run signoff/rae_recovered.toml -j $(SIGNOFF_THREADS) $(REC_FLAGS) --out $(REC_RUN)/rae)

rec-step-check-slvt rec-step-scan-check: rec-step-signoff-rae_slice
	$(call signoff_step,$(subst rec-step-,,$@),$(subst rec-step-,,$@),$(REC_CHECK_MAKE) $(subst rec-step-,,$@))
rec-step-xcheck: rec-step-signoff-rae_slice
	$(call signoff_step,xcheck,xcheck,$(REC_CHECK_MAKE) xcheck XCHECK_SOURCE=$(ECO_SRC) XCHECK_WORK=$(REC_RUN)/xcheck)
rec-step-check-model-slice: rec-step-signoff-rae_slice
	$(call signoff_step,check-model-slice,check-model-slice,$(REC_CHECK_MAKE) check-model-slice)
rec-step-check-model: rec-step-signoff-rae
	$(call signoff_step,check-model,check-model,$(REC_CHECK_MAKE) check-model $(REC_HANDOFF_VARS))
rec-step-flat-timing: rec-step-signoff-rae
	$(call signoff_step,flat-timing,flat-timing,$(REC_CHECK_MAKE) flat-timing FLAT_SPEF_DIR_rae=$(REC_RUN)/rae/parasitics)
rec-step-check-rc-rae_slice: rec-step-signoff-rae_slice
	$(call signoff_step,check-rc-rae_slice,check-rc,$(REC_CHECK_MAKE) check-rc LEVEL=rae_slice)
rec-step-check-rc-rae: rec-step-signoff-rae
	$(call signoff_step,check-rc-rae,check-rc,$(REC_CHECK_MAKE) check-rc LEVEL=rae)
rec-step-check-ir: rec-step-signoff-rae
	$(call signoff_step,check-ir,check-ir,$(REC_CHECK_MAKE) check-ir)
rec-step-recover-margin-rae_slice: rec-step-signoff-rae_slice
	$(call signoff_step,recover-margin-rae_slice,recover-margin,$(MAKE) --no-print-directory recover-margin LEVEL=rae_slice)
rec-step-recover-margin-rae: rec-step-signoff-rae
	$(call signoff_step,recover-margin-rae,recover-margin,$(MAKE) --no-print-directory recover-margin LEVEL=rae)
rec-step-power-report-rae_slice: rec-step-signoff-rae_slice
	$(call signoff_step,power-report-rae_slice,power-report,$(REC_CHECK_MAKE) power-report LEVEL=rae_slice POWER_RUN=$(REC_RUN))
rec-step-power-report-rae: rec-step-signoff-rae
	$(call signoff_step,power-report-rae,power-report,$(REC_CHECK_MAKE) power-report LEVEL=rae POWER_RUN=$(REC_RUN))

# ------------------------------------------------------------------------------
# Hand-off of release 1.3
# ------------------------------------------------------------------------------
# The recovered levels from their tree and sign-off run. Both levels' SPEF
# files are sign-off's extraction, on which the recovery closed timing.
handoff-recovered:
	$(REC_CHECK_MAKE) handoff $(REC_HANDOFF_VARS)

.PHONY: handoff-recovered

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------
# Every cell of the slice's worst setup path (run 025, 95.3 ps) swapped to
# RVT at once must fail the floor check.
REC_BAD := $(REC_TREE)/recover_check_bad

recover-check-bad:
	@rm -rf $(REC_BAD) && mkdir -p $(REC_BAD)/reports
	cp tests/cases/recover_check_bad/recover_changes.rpt $(REC_BAD)/reports/
	! env $(REC_ENV) RECOVER_DIR=$(REC_BAD) RECOVER_MODE=func $(PNR) flow/recover_check.tcl > $(REC_BAD)/check.log 2>&1
	grep -q "^MISS setup u_pipe.w_new\[62\]" $(REC_BAD)/reports/recover_check_func.rpt
	@echo "recover-check-bad: PASS"

.PHONY: recover-check-bad

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
# Swapped cells by their new flavour on the recovered layout; the top's
# picture shows the spine below the slices.
REC_PICTURE_ROWS_rae := 70

recover-picture:
	@test -f $(REC_OUT)/reports/recover_changes.rpt || { echo "recover-picture: recover $(LEVEL) first"; exit 1; }
	klayout -zz -r flow/recover_picture.py -rd deffile=$(REC_OUT)/final/$(LEVEL).def \
	    -rd changes=$(REC_OUT)/reports/recover_changes.rpt \
	    -rd lefs="$(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) $(if $(filter rae,$(LEVEL)),$(REC_SLICE_VIEWS)/rae_slice.lef)" \
	    -rd rows=$(REC_PICTURE_ROWS_$(LEVEL)) -rd out=doc/pictures/$(LEVEL)_recovered.png \
	    > $(REC_OUT)/logs/picture.log 2>&1 || { tail -n 20 $(REC_OUT)/logs/picture.log; exit 1; }
	@tail -n 1 $(REC_OUT)/logs/picture.log

.PHONY: recover-picture
