# ==============================================================================
# handoff.mk : integration views of both levels and their checks
# ==============================================================================

.PHONY: handoff handoff-top-views check-model check-model-bad check-handoff-sdc check-handoff-sdc-bad

HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_WORK    ?= $(BUILD_DIR)/handoff-work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_SLICE   := $(BUILD_DIR)/rae_slice
HANDOFF_TOP     := $(BUILD_DIR)/rae

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# The hand-off takes each level's finished layout as it stands and never runs
# the flow. Its inputs are hashed in a recipe instead of being prerequisites,
# because the stage rules of the level in LEVEL would otherwise take them
# through the flow again.
HANDOFF_SLICE_IN := $(HANDOFF_SLICE)/8_finish.odb $(HANDOFF_SLICE)/final/rae_slice.gds \
                    $(addprefix $(HANDOFF_SLICE)/views/rae_slice,.lef .v .spef) \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/views/rae_slice_$(corner).lib) \
                    $(foreach mode,$(HANDOFF_MODES),$(SDC_DIR)/rae_slice_$(mode).sdc)

HANDOFF_TOP_IN   := $(HANDOFF_TOP)/8_finish.odb $(HANDOFF_TOP)/final/rae.gds \
                    $(HANDOFF_TOP)/reports/power_sources.tcl $(HANDOFF_SLICE)/views/rae_slice.lef \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/views/rae_slice_$(corner).lib) \
                    $(foreach mode,$(HANDOFF_MODES),$(SDC_DIR)/rae_$(mode).sdc) \
                    flow/views.tcl flow/common.tcl flow/settings_rae.tcl \
                    $(TECH_VIEW) $(TECH_LAYER_RC_rae) $(HANDOFF_TOP_SPEF)

# A stamp is rewritten only when the hash of its inputs changes
define handoff_stamp
$(HANDOFF_WORK)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum | cut -d' ' -f1 > $$@.new \
	    || { rm -f $$@.new; echo "handoff: $(1) lacks an input; build it with make gds views LEVEL=$(1)"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "handoff: $(1) inputs changed"; fi
endef

$(eval $(call handoff_stamp,rae_slice,$(HANDOFF_SLICE_IN)))
$(eval $(call handoff_stamp,rae,$(HANDOFF_TOP_IN)))

# The hand-off SDC files also read the layout that sign-off judged, and its
# extraction and timer set-up of each corner.
$(foreach level,rae_slice rae,$(eval $(call handoff_stamp,$(level)_sdc,$(BUILD_DIR)/$(level)/final/$(level).def \
    $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_RUN)/$(level)/parasitics/$(corner).spef \
        $(foreach mode,$(HANDOFF_MODES),$(addprefix $(SIGNOFF_RUN)/$(level)/timing/$(mode)/$(corner)/sta.,tcl tsv))))))

# ------------------------------------------------------------------------------
# Slice
# ------------------------------------------------------------------------------
# The slice's views are those that the top was built and judged on. The kit
# has one set of extraction rules, so one SPEF serves every corner.
$(HANDOFF_WORK)/rae_slice.done: $(HANDOFF_WORK)/rae_slice.sha
	rm -rf $(HANDOFF_DIR)/rae_slice
	mkdir -p $(HANDOFF_DIR)/rae_slice
	cp $(HANDOFF_SLICE)/final/rae_slice.gds $(HANDOFF_SLICE)/views/rae_slice.lef \
	    $(HANDOFF_SLICE)/views/rae_slice.v $(HANDOFF_DIR)/rae_slice/
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SLICE)/views/rae_slice_$$corner.lib $(HANDOFF_DIR)/rae_slice/ && \
	    cp $(HANDOFF_SLICE)/views/rae_slice.spef $(HANDOFF_DIR)/rae_slice/rae_slice_$$corner.spef || exit 1; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# The top's views are written from its finished database into a work folder,
# then copied. HANDOFF_TOP_SPEF names a SPEF file (a sign-off run's
# extraction) that replaces the flow's before the Liberty files are written. Each Liberty file is written in a session with one corner and
# the slices' view of that corner, since the flow's single-corner set-up
# reads the slow view of the slice.
HANDOFF_TOP_WORK := $(HANDOFF_WORK)/rae

$(HANDOFF_WORK)/rae.done: $(HANDOFF_WORK)/rae.sha
	$(MAKE) --no-print-directory handoff-top-views LEVEL=rae SLICE_VIEWS=views
	rm -rf $(HANDOFF_DIR)/rae
	mkdir -p $(HANDOFF_DIR)/rae
	cp $(HANDOFF_TOP)/final/rae.gds $(HANDOFF_TOP_WORK)/rae.lef $(HANDOFF_TOP_WORK)/rae.v $(HANDOFF_DIR)/rae/
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_TOP_WORK)/rae_$$corner.lib $(HANDOFF_TOP_WORK)/rae_shift_$$corner.lib $(HANDOFF_DIR)/rae/ && \
	    cp $(HANDOFF_TOP_WORK)/rae.spef $(HANDOFF_DIR)/rae/rae_$$corner.spef || exit 1; \
	done
	touch $@

handoff-top-views:
ifneq ($(LEVEL),rae)
	$(error handoff-top-views runs with LEVEL=rae)
endif
	@rm -rf $(HANDOFF_TOP_WORK)
	@mkdir -p $(HANDOFF_TOP_WORK) $(LOGS)
	@echo "rae: hand-off layout views"
	VIEW_SOURCE=8_finish VIEW_DIR=$(HANDOFF_TOP_WORK) $(PNR) flow/views.tcl \
	    > $(LOGS)/handoff_views.log 2>&1 || { tail -n 20 $(LOGS)/handoff_views.log; exit 1; }
	$(if $(HANDOFF_TOP_SPEF),cp $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_WORK)/rae.spef)
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        echo "rae: hand-off Liberty, $$mode $$corner"; \
	        VIEW_SOURCE=8_finish VIEW_DIR=$(HANDOFF_TOP_WORK) VIEW_PART=liberty VIEW_MODE=$$mode CORNER=$$corner \
	        SLICE_LIB=$(SLICE_ABSTRACT)/rae_slice_$$corner.lib $(PNR) flow/views.tcl \
	            > $(LOGS)/handoff_views_$${mode}_$$corner.log 2>&1 \
	            || { tail -n 20 $(LOGS)/handoff_views_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The project's SDC files take the port reference register from a helper of
# the sign-off command, which chip integration does not have. The hand-off
# file of each mode and corner names the register that the helper picks when
# sign-off times that corner alone, and is otherwise unchanged. The sessions
# run in OpenROAD, the timer of sign-off, on the sign-off run's extraction,
# because the layout tool and the flow's extraction each pick other registers.
HANDOFF_SDC_WORK      := $(HANDOFF_WORK)/sdc
HANDOFF_SDC_TOLERANCE ?= 0.1
HANDOFF_SDC_JOBS      ?= $(THREADS)
HANDOFF_STA           ?= openroad -threads 1 -no_splash -no_init -exit
HANDOFF_SDC_ITEMS     := $(foreach level,rae_slice rae,$(foreach mode,$(HANDOFF_MODES), \
                             $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))
HANDOFF_SDC_REPORTS   := $(foreach item,$(HANDOFF_SDC_ITEMS),$(HANDOFF_SDC_WORK)/$(item)_handoff.rpt)

# handoff_sdc: part, level, mode, corner, source SDC, report, log name, more settings
define handoff_sdc
	@mkdir -p $(HANDOFF_SDC_WORK)/bad
	HANDOFF_SDC_PART=$(1) LEVEL=$(2) CORNER=$(4) HANDOFF_SDC_SOURCE=$(strip $(5)) HANDOFF_SDC_REPORT=$(strip $(6)) $(8) \
	HANDOFF_SDC_LAYOUT=$(BUILD_DIR)/$(2)/final/$(2).def HANDOFF_SDC_SPEF=$(SIGNOFF_RUN)/$(2)/parasitics/$(4).spef \
	HANDOFF_SDC_FACTS=$(SIGNOFF_RUN)/$(2)/timing/$(3)/$(4) HANDOFF_SLICE_DIR=$(HANDOFF_DIR)/rae_slice HANDOFF_SDC_THREADS=1 \
	    $(HANDOFF_STA) scripts/handoff_sdc.tcl > $(HANDOFF_SDC_WORK)/$(strip $(7)).log 2>&1 \
	    || { rm -f $(strip $(6)); tail -n 20 $(HANDOFF_SDC_WORK)/$(strip $(7)).log; exit 1; }
endef

# handoff_sdc_compare: label, project report, hand-off report
define handoff_sdc_compare
	HANDOFF_SDC_PART=compare HANDOFF_SDC_LABEL="$(1)" HANDOFF_SDC_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
	PROJECT_REPORT=$(2) HANDOFF_REPORT=$(3) tclsh scripts/handoff_sdc.tcl
endef

# The writer's session also times the project's SDC, and a second session
# times the hand-off file.
define handoff_sdc_item
$(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3)_project.rpt: $(HANDOFF_WORK)/$(1).done $(HANDOFF_WORK)/$(1)_sdc.sha \
        scripts/handoff_sdc.tcl $(SDC_DIR)/$(1)_$(2).sdc
	@echo "$(1): hand-off SDC, $(2) $(3)"
	$(call handoff_sdc,write,$(1),$(2),$(3),$(SDC_DIR)/$(1)_$(2).sdc,$(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3)_project.rpt, \
	    write_$(1)_$(2)_$(3),HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc)

$(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3)_handoff.rpt: $(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3)_project.rpt
	@echo "check-handoff-sdc: $(1) $(2) $(3)"
	$(call handoff_sdc,time,$(1),$(2),$(3),$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc,$(HANDOFF_SDC_WORK)/$(1)_$(2)_$(3)_handoff.rpt, \
	    time_$(1)_$(2)_$(3))
endef

$(foreach level,rae_slice rae,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_sdc_item,$(level),$(mode),$(corner))))))

# Every worst slack and port slack of each file must agree with the project's
# SDC in the same corner.
check-handoff-sdc: $(HANDOFF_WORK)/rae_slice.done $(HANDOFF_WORK)/rae.done
	@$(MAKE) --no-print-directory -j $(HANDOFF_SDC_JOBS) $(HANDOFF_SDC_REPORTS)
	@rm -f $(HANDOFF_SDC_WORK)/summary.txt
	@status=0; \
	for item in $(HANDOFF_SDC_ITEMS); do \
	    $(call handoff_sdc_compare,$$item,$(HANDOFF_SDC_WORK)/$${item}_project.rpt,$(HANDOFF_SDC_WORK)/$${item}_handoff.rpt) \
	        > $(HANDOFF_SDC_WORK)/$$item.txt 2>&1 || status=1; \
	    tail -n 1 $(HANDOFF_SDC_WORK)/$$item.txt | tee -a $(HANDOFF_SDC_WORK)/summary.txt; \
	done; \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "check-handoff-sdc: $$verdict" | tee -a $(HANDOFF_SDC_WORK)/summary.txt; \
	exit $$status

# The slice's functional SDC with the reference pin of FF, timed at SS, a
# report cut before its end and a missing report must each fail.
HANDOFF_SDC_BAD = $(HANDOFF_SDC_WORK)/bad

check-handoff-sdc-bad:
	@test -f $(HANDOFF_SDC_WORK)/rae_slice_func_SS_project.rpt -a -f $(HANDOFF_SDC_WORK)/rae_slice_func_SS_handoff.rpt \
	    || { echo "check-handoff-sdc-bad: run check-handoff-sdc first"; exit 1; }
	@rm -rf $(HANDOFF_SDC_BAD)
	$(call handoff_sdc,time,rae_slice,func,SS,tests/cases/handoff_sdc_bad/rae_slice_func.sdc, \
	    $(HANDOFF_SDC_BAD)/wrong_pin.rpt,bad/time_wrong_pin)
	! $(call handoff_sdc_compare,wrong pin,$(HANDOFF_SDC_WORK)/rae_slice_func_SS_project.rpt,$(HANDOFF_SDC_BAD)/wrong_pin.rpt) \
	    > $(HANDOFF_SDC_BAD)/wrong_pin.txt
	grep -q "^FAIL wrong pin SS/setup/port/.* off by" $(HANDOFF_SDC_BAD)/wrong_pin.txt
	head -n 100 $(HANDOFF_SDC_WORK)/rae_slice_func_SS_handoff.rpt > $(HANDOFF_SDC_BAD)/cut.rpt
	! $(call handoff_sdc_compare,cut,$(HANDOFF_SDC_WORK)/rae_slice_func_SS_project.rpt,$(HANDOFF_SDC_BAD)/cut.rpt) \
	    > $(HANDOFF_SDC_BAD)/cut.txt 2>&1
	grep -q "stops before its end line" $(HANDOFF_SDC_BAD)/cut.txt
	! $(call handoff_sdc_compare,missing,$(HANDOFF_SDC_WORK)/rae_slice_func_SS_project.rpt,$(HANDOFF_SDC_BAD)/none.rpt) \
	    > $(HANDOFF_SDC_BAD)/missing.txt 2>&1
	grep -q "missing input .*none.rpt" $(HANDOFF_SDC_BAD)/missing.txt
	@echo "check-handoff-sdc-bad: PASS"

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------
# Rewritten on every call, because the commit and the state of the work tree
# are part of it.
handoff: $(HANDOFF_WORK)/rae_slice.done $(HANDOFF_WORK)/rae.done check-handoff-sdc
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --signoff-run $(SIGNOFF_RUN) \
	    --level rae_slice $(HANDOFF_SLICE) --level rae $(HANDOFF_TOP) --out $(HANDOFF_DIR)/manifest.txt \
	    $(if $(HANDOFF_SPEF_ORIGIN),--spef-origin "$(HANDOFF_SPEF_ORIGIN)")

# ------------------------------------------------------------------------------
# Model check
# ------------------------------------------------------------------------------
# The top's Liberty model of each mode is timed with that mode's constraints
# and compared at the ports with the full analysis of the top's layout, both
# from the hand-off files. The constraints are the project's, because the
# model has no register for the hand-off SDC's reference pin.
MODEL_DIR       ?= $(BUILD_DIR)/check_model
MODEL_MODES     ?= $(HANDOFF_MODES)
MODEL_CORNERS   := SS FF
MODEL_GROUPS    ?= req_* rsp_* inv_* axi_ar* axi_aw* axi_w* axi_r* axi_b* scan_*
# The model's arcs are tables that the model writer samples at its own slew
# and load points. 10 ps, about 1% of the period, covers their interpolation
# and stays well below the 50 ps shift that the bad case must show.
MODEL_TOLERANCE ?= 10
MODEL_HANDOFF    = $(HANDOFF_DIR)/rae
MODEL_LOGS       = $(MODEL_DIR)/logs

# model_lib: mode, corner
model_lib = $(MODEL_HANDOFF)/rae_$(if $(filter func,$(1)),,$(1)_)$(2).lib

# model_session: part, mode, corner, folder, model Liberty
define model_session
	CORNER=$(3) MODEL_MODE=$(2) MODEL_PART=$(1) MODEL_DIR=$(4) MODEL_GROUPS='$(MODEL_GROUPS)' \
	MODEL_SDC=$(SDC_DIR)/rae_$(2).sdc MODEL_LIB=$(5) MODEL_WRAPPER=$(MODEL_DIR)/rae_model.v \
	TOP_NETLIST=$(MODEL_HANDOFF)/rae.v TOP_SPEF=$(MODEL_HANDOFF)/rae_$(3).spef \
	SLICE_LIB=$(HANDOFF_DIR)/rae_slice/rae_slice_$(3).lib \
	    $(PNR) scripts/check_model.tcl > $(MODEL_LOGS)/$(notdir $(4))_$(1)_$(2)_$(3).log 2>&1
endef

check-model: $(HANDOFF_WORK)/rae_slice.done $(HANDOFF_WORK)/rae.done
	@rm -rf $(MODEL_DIR)
	@mkdir -p $(MODEL_LOGS)
	python3 scripts/check_model.py wrapper --netlist $(MODEL_HANDOFF)/rae.v --out $(MODEL_DIR)/rae_model.v
	@$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(foreach part,layout model, \
	    echo "check-model: $(part) $(mode) $(corner)"; \
	    $(call model_session,$(part),$(mode),$(corner),$(MODEL_DIR),$(call model_lib,$(mode),$(corner))) \
	        || { tail -n 20 $(MODEL_LOGS)/$(notdir $(MODEL_DIR))_$(part)_$(mode)_$(corner).log; exit 1; };)))
	python3 scripts/check_model.py compare --dir $(MODEL_DIR) --modes "$(MODEL_MODES)" \
	    --groups "$(MODEL_GROUPS)" --tolerance $(MODEL_TOLERANCE) --out $(MODEL_DIR)/summary.txt

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# A missing model, a model whose arcs are 50 ps slow, a group that loses its
# paths and a missing report must each fail.
MODEL_BAD = $(MODEL_DIR)/bad

check-model-bad:
	@test -f $(MODEL_DIR)/layout_func_SS.rpt -a -f $(MODEL_DIR)/layout_func_FF.rpt \
	    || { echo "check-model-bad: run check-model first"; exit 1; }
	@rm -rf $(MODEL_BAD)
	@mkdir -p $(MODEL_BAD)
	cp $(MODEL_DIR)/layout_func_SS.rpt $(MODEL_DIR)/layout_func_FF.rpt $(MODEL_BAD)/
	! $(call model_session,model,func,SS,$(MODEL_BAD),$(MODEL_BAD)/none.lib)
	grep -q "missing input .*none.lib" $(MODEL_LOGS)/bad_model_func_SS.log
	for corner in SS FF; do \
	    python3 scripts/check_model.py shift --lib $(MODEL_HANDOFF)/rae_$$corner.lib --ps 50 \
	        --out $(MODEL_BAD)/rae_$$corner.lib || exit 1; \
	done
	$(call model_session,model,func,SS,$(MODEL_BAD),$(MODEL_BAD)/rae_SS.lib)
	$(call model_session,model,func,FF,$(MODEL_BAD),$(MODEL_BAD)/rae_FF.lib)
	! python3 scripts/check_model.py compare --dir $(MODEL_BAD) --modes func --groups "$(MODEL_GROUPS)" \
	    --tolerance $(MODEL_TOLERANCE) > $(MODEL_BAD)/shifted.txt
	grep -q "func SS setup req_\* inputs: .* off by -50" $(MODEL_BAD)/shifted.txt
	cp $(MODEL_DIR)/model_func_SS.rpt $(MODEL_DIR)/model_func_FF.rpt $(MODEL_BAD)/
	sed -i -E 's/^(inv_\* +[a-z]+ +[a-z]+) .*/\1 none/' $(MODEL_BAD)/model_func_SS.rpt
	! python3 scripts/check_model.py compare --dir $(MODEL_BAD) --modes func --groups "$(MODEL_GROUPS)" \
	    --tolerance $(MODEL_TOLERANCE) > $(MODEL_BAD)/no_path.txt
	grep -q "func SS setup inv_\* inputs: no path in the model" $(MODEL_BAD)/no_path.txt
	rm $(MODEL_BAD)/model_func_FF.rpt
	! python3 scripts/check_model.py compare --dir $(MODEL_BAD) --modes func --groups "$(MODEL_GROUPS)" \
	    --tolerance $(MODEL_TOLERANCE) > $(MODEL_BAD)/missing.txt
	grep -q "missing report .*model_func_FF.rpt" $(MODEL_BAD)/missing.txt

# ------------------------------------------------------------------------------
# Slice model check
# ------------------------------------------------------------------------------
# The slice's Liberty model is compared in the same way with the slice's own
# layout, read from its views with the SRAM views of the technology set-up.
# The slice has one model, written with the functional constraints, and the
# top times the slices through it in both modes, so both modes are held to it.
.PHONY: check-model-slice check-model-slice-bad

MODEL_SLICE_VIEWS  ?= $(BUILD_DIR)/rae_slice/views
MODEL_SLICE_DIR    ?= $(BUILD_DIR)/check_model_slice
MODEL_SLICE_GROUPS ?= req_* rsp_* rd_* fill_* wr_* wrsp_* inv_* cfg_* scan_* rst_n idle
MODEL_SLICE_LOGS    = $(MODEL_SLICE_DIR)/logs

# model_slice_session: part, mode, corner, folder, model Liberty
define model_slice_session
	MODEL_LEVEL=rae_slice CORNER=$(3) MODEL_MODE=$(2) MODEL_PART=$(1) MODEL_DIR=$(4) \
	MODEL_GROUPS='$(MODEL_SLICE_GROUPS)' MODEL_SDC=$(SDC_DIR)/rae_slice_$(2).sdc MODEL_LIB=$(5) \
	MODEL_WRAPPER=$(MODEL_SLICE_DIR)/rae_slice_model.v SLICE_NETLIST=$(MODEL_SLICE_VIEWS)/rae_slice.v \
	SLICE_SPEF=$(MODEL_SLICE_VIEWS)/rae_slice.spef \
	    $(PNR) scripts/check_model.tcl > $(MODEL_SLICE_LOGS)/$(notdir $(4))_$(1)_$(2)_$(3).log 2>&1
endef

# model_slice_compare: folder, modes, groups
model_slice_compare = python3 scripts/check_model.py compare --level rae_slice --dir $(1) --modes "$(2)" \
                          --groups "$(3)" --tolerance $(MODEL_TOLERANCE)

# The wrapper step fails when a port other than the clock is in no group.
check-model-slice:
	@rm -rf $(MODEL_SLICE_DIR)
	@mkdir -p $(MODEL_SLICE_LOGS)
	python3 scripts/check_model.py wrapper --level rae_slice --netlist $(MODEL_SLICE_VIEWS)/rae_slice.v \
	    --groups "$(MODEL_SLICE_GROUPS)" --clocks clk --out $(MODEL_SLICE_DIR)/rae_slice_model.v
	@$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(foreach part,layout model, \
	    echo "check-model-slice: $(part) $(mode) $(corner)"; \
	    $(call model_slice_session,$(part),$(mode),$(corner),$(MODEL_SLICE_DIR),$(MODEL_SLICE_VIEWS)/rae_slice_$(corner).lib) \
	        || { tail -n 20 $(MODEL_SLICE_LOGS)/$(notdir $(MODEL_SLICE_DIR))_$(part)_$(mode)_$(corner).log; exit 1; };)))
	$(call model_slice_compare,$(MODEL_SLICE_DIR),$(MODEL_MODES),$(MODEL_SLICE_GROUPS)) \
	    --out $(MODEL_SLICE_DIR)/summary.txt

# A port left out of the groups, a missing model, a model whose arcs are
# 50 ps slow and a missing report must each fail.
MODEL_SLICE_BAD = $(MODEL_SLICE_DIR)/bad

check-model-slice-bad:
	@test -f $(MODEL_SLICE_DIR)/layout_func_SS.rpt -a -f $(MODEL_SLICE_DIR)/layout_func_FF.rpt \
	    || { echo "check-model-slice-bad: run check-model-slice first"; exit 1; }
	@rm -rf $(MODEL_SLICE_BAD)
	@mkdir -p $(MODEL_SLICE_BAD)
	! python3 scripts/check_model.py wrapper --level rae_slice --netlist $(MODEL_SLICE_VIEWS)/rae_slice.v \
	    --groups "$(filter-out idle,$(MODEL_SLICE_GROUPS))" --clocks clk \
	    --out $(MODEL_SLICE_BAD)/rae_slice_model.v > $(MODEL_SLICE_BAD)/loose.txt
	grep -q "ports in no group: idle$$" $(MODEL_SLICE_BAD)/loose.txt
	cp $(MODEL_SLICE_DIR)/layout_func_SS.rpt $(MODEL_SLICE_DIR)/layout_func_FF.rpt $(MODEL_SLICE_BAD)/
	! $(call model_slice_session,model,func,SS,$(MODEL_SLICE_BAD),$(MODEL_SLICE_BAD)/none.lib)
	grep -q "missing input .*none.lib" $(MODEL_SLICE_LOGS)/bad_model_func_SS.log
	for corner in SS FF; do \
	    python3 scripts/check_model.py shift --lib $(MODEL_SLICE_VIEWS)/rae_slice_$$corner.lib --ps 50 \
	        --out $(MODEL_SLICE_BAD)/rae_slice_$$corner.lib || exit 1; \
	done
	$(call model_slice_session,model,func,SS,$(MODEL_SLICE_BAD),$(MODEL_SLICE_BAD)/rae_slice_SS.lib)
	$(call model_slice_session,model,func,FF,$(MODEL_SLICE_BAD),$(MODEL_SLICE_BAD)/rae_slice_FF.lib)
	! $(call model_slice_compare,$(MODEL_SLICE_BAD),func,$(MODEL_SLICE_GROUPS)) > $(MODEL_SLICE_BAD)/shifted.txt
	grep -q "func SS setup req_\* inputs: .* off by -50" $(MODEL_SLICE_BAD)/shifted.txt
	rm $(MODEL_SLICE_BAD)/model_func_FF.rpt
	! $(call model_slice_compare,$(MODEL_SLICE_BAD),func,$(MODEL_SLICE_GROUPS)) > $(MODEL_SLICE_BAD)/missing.txt
	grep -q "missing report .*model_func_FF.rpt" $(MODEL_SLICE_BAD)/missing.txt
	@echo "check-model-slice-bad: PASS"
