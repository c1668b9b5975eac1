# ==============================================================================
# handoff.mk : integration views of both levels
# ==============================================================================

.PHONY: handoff handoff-top-views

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
HANDOFF_SLICE_IN := $(HANDOFF_SLICE)/final/rae_slice.gds \
                    $(addprefix $(HANDOFF_SLICE)/views/rae_slice,.lef .v .spef) \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/views/rae_slice_$(corner).lib) \
                    $(foreach mode,$(HANDOFF_MODES),$(SDC_DIR)/rae_slice_$(mode).sdc)

HANDOFF_TOP_IN   := $(HANDOFF_TOP)/8_finish.odb $(HANDOFF_TOP)/final/rae.gds \
                    $(HANDOFF_TOP)/reports/power_sources.tcl $(HANDOFF_SLICE)/views/rae_slice.lef \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/views/rae_slice_$(corner).lib) \
                    $(foreach mode,$(HANDOFF_MODES),$(SDC_DIR)/rae_$(mode).sdc) \
                    flow/views.tcl flow/common.tcl flow/settings_rae.tcl \
                    $(TECH_VIEW) $(TECH_LAYER_RC_rae)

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
	cp $(foreach mode,$(HANDOFF_MODES),$(SDC_DIR)/rae_slice_$(mode).sdc) $(HANDOFF_DIR)/rae_slice/
	touch $@

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
# The top's views are written from its finished database into a work folder,
# then copied. Each Liberty file is written in a session with one corner and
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
	cp $(foreach mode,$(HANDOFF_MODES),$(SDC_DIR)/rae_$(mode).sdc) $(HANDOFF_DIR)/rae/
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
# Manifest
# ------------------------------------------------------------------------------
# Rewritten on every call, because the commit and the state of the work tree
# are part of it.
handoff: $(HANDOFF_WORK)/rae_slice.done $(HANDOFF_WORK)/rae.done
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --signoff-run $(SIGNOFF_RUN) \
	    --level rae_slice $(HANDOFF_SLICE) --level rae $(HANDOFF_TOP) --out $(HANDOFF_DIR)/manifest.txt

