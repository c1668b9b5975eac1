# ==============================================================================
# Makefile : Putney-RAE build, one level at a time
# ==============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tools/equiv.mk
-include model/murphi/model.mk

# ------------------------------------------------------------------------------
# Level and folders
# ------------------------------------------------------------------------------
LEVEL        ?= rae_slice
LEVELS       := rae_slice rae
BUILD_DIR    ?= build
TECH_DIR     ?= $(BUILD_DIR)/tech
SDC_DIR      ?= constraints
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ABSTRACT_FROM ?= 5_cts
# The top reads the slice's early abstract, or with SLICE_VIEWS=views the
# views of its finished layout.
SLICE_VIEWS   ?= abstract

OUT     := $(BUILD_DIR)/$(LEVEL)
STAMPS  := $(OUT)/stamps
LOGS    := $(OUT)/logs
NETLIST := $(OUT)/synth/$(LEVEL).v

SLICE_ABSTRACT := $(BUILD_DIR)/rae_slice/$(SLICE_VIEWS)
SLICE_LEF      := $(SLICE_ABSTRACT)/rae_slice.lef
SLICE_LIB      := $(SLICE_ABSTRACT)/rae_slice_SS.lib
SLICE_FILES    := $(SLICE_LEF) $(foreach corner,SS TT FF,$(SLICE_ABSTRACT)/rae_slice_$(corner).lib)

# A release built from a patched copy may add settings of its own
RELEASE_SETTINGS ?=

export LEVEL BUILD_DIR TECH_DIR SDC_DIR PLATFORM_DIR NETLIST THREADS SLICE_LEF SLICE_LIB RELEASE_SETTINGS

# The technology set-up names its files in a make fragment of its own
-include $(TECH_DIR)/tech.mk
$(TECH_DIR)/tech.mk: $(TECH_DIR)/.done ;
# Each level's estimates use the layer table fitted to its own routed wires
TECH_LAYER_RC := $(or $(TECH_LAYER_RC_$(LEVEL)),$(TECH_LAYER_RC))
export $(filter TECH_%,$(.VARIABLES))

TECH_SS   := $(TECH_DIR)/tech.mk $(TECH_LIB_SS) $(TECH_MACRO_LIBS_SS) $(TECH_DONT_USE) \
             $(TECH_CLOCK_CELLS) $(TECH_HOLD_CELLS) $(TECH_DELAY_CELLS) $(TECH_LAYER_RC)
TECH_VIEW := $(TECH_SS) $(TECH_LIB_TT) $(TECH_MACRO_LIBS_TT) $(TECH_LIB_FF) $(TECH_MACRO_LIBS_FF)

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------
COMMON := flow/common.tcl flow/settings_$(LEVEL).tcl $(SDC_DIR)/$(LEVEL)_flow.sdc \
          $(SDC_DIR)/$(LEVEL)_func.sdc $(TECH_SS) $(RELEASE_SETTINGS)
# Every stage of the top reads the slice's abstract and timing views, so a
# new view reruns the stages whose databases it can change.
ifeq ($(LEVEL),rae)
COMMON += $(SLICE_FILES)
endif

FLOORPLAN_IN := $(NETLIST) $(COMMON) \
                flow/floorplan.tcl flow/floorplan_$(LEVEL).tcl flow/pins.tcl
ifeq ($(LEVEL),rae)
FLOORPLAN_IN += flow/pins_rae.tcl
endif

PDN_IN       := $(OUT)/1_floorplan.odb $(COMMON) flow/pdn.tcl flow/pdn_$(LEVEL).tcl $(if $(filter rae,$(LEVEL)),flow/bumps.tcl)
SCAN_SWAP_IN := $(OUT)/2_pdn.odb $(COMMON) flow/scan_swap.tcl
PLACE_IN     := $(OUT)/3_scan_swap.odb $(COMMON) flow/place.tcl flow/scan_stitch.tcl
CTS_IN       := $(OUT)/4_place.odb $(COMMON) flow/cts.tcl flow/scan_order.tcl
GROUTE_IN    := $(OUT)/5_cts.odb $(COMMON) flow/groute.tcl $(filter %/net_lengths.tcl %/groute_estimates.tcl,$(FLOW_HOOK_FILES))
DROUTE_IN    := $(OUT)/6_groute.odb $(COMMON) flow/droute.tcl $(filter %/net_lengths.tcl,$(FLOW_HOOK_FILES))
ECO_IN       := $(OUT)/7_droute.odb $(COMMON) flow/eco.tcl $(FLOW_HOOK_FILES)
FINISH_IN    := $(OUT)/7_eco.odb $(COMMON) flow/finish.tcl
VIEWS_IN     := $(OUT)/8_finish.odb $(COMMON) $(TECH_VIEW) flow/views.tcl
ABSTRACT_IN  := $(OUT)/$(ABSTRACT_FROM).odb $(COMMON) $(TECH_VIEW) flow/views.tcl

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and never on a new date alone.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum | cut -d' ' -f1 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(LEVEL): $(1) inputs changed"; fi
endef

$(eval $(call stamp,floorplan,$(FLOORPLAN_IN)))
$(eval $(call stamp,pdn,$(PDN_IN)))
$(eval $(call stamp,scan_swap,$(SCAN_SWAP_IN)))
$(eval $(call stamp,place,$(PLACE_IN)))
$(eval $(call stamp,cts,$(CTS_IN)))
$(eval $(call stamp,groute,$(GROUTE_IN)))
$(eval $(call stamp,droute,$(DROUTE_IN)))
$(eval $(call stamp,eco,$(ECO_IN)))
$(eval $(call stamp,finish,$(FINISH_IN)))
$(eval $(call stamp,views,$(VIEWS_IN)))
$(eval $(call stamp,abstract,$(ABSTRACT_IN)))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
define run_stage
	@mkdir -p $(LOGS)
	@echo "$(LEVEL): $(1)"
	@/usr/bin/time -f "$(LEVEL) $(1) %e s %M kB" -a -o $(OUT)/runtime.txt \
	    $(PNR) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 \
	    || { tail -n 30 $(LOGS)/$(2).log; exit 1; }
endef

$(OUT)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan,1_floorplan)

$(OUT)/2_pdn.odb: $(STAMPS)/pdn.sha
	$(call run_stage,pdn,2_pdn)

$(OUT)/3_scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call run_stage,scan_swap,3_scan_swap)

$(OUT)/4_place.odb: $(STAMPS)/place.sha
	$(call run_stage,place,4_place)
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(LOGS)/4_picture.log 2>&1

$(OUT)/5_cts.odb: $(STAMPS)/cts.sha
	$(call run_stage,cts,5_cts)

$(OUT)/6_groute.odb: $(STAMPS)/groute.sha
	$(call run_stage,groute,6_groute)

$(OUT)/7_droute.odb: $(STAMPS)/droute.sha
	$(call run_stage,droute,7_droute)

$(OUT)/7_eco.odb: $(STAMPS)/eco.sha
	$(call run_stage,eco,7_eco)

$(OUT)/8_finish.odb: $(STAMPS)/finish.sha
	$(call run_stage,finish,8_finish)

# The kit ships no layout of the SRAMs, which stay empty cells (black boxes).
GDS_ALLOW_EMPTY ?= fakeram.*

$(OUT)/final/$(LEVEL).gds: $(OUT)/8_finish.odb flow/merge_gds.py
	@mkdir -p $(@D) $(LOGS)
	klayout -zz -r flow/merge_gds.py \
	    -rd def=$(OUT)/final/$(LEVEL).def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -rd lef_files="$(abspath $(TECH_TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) $(if $(filter rae,$(LEVEL)),$(SLICE_LEF)))" \
	    -rd gds_files="$(abspath $(TECH_CELL_GDS) $(wildcard $(PLATFORM_DIR)/gds/fakeram*.gds) \
	                   $(if $(filter rae,$(LEVEL)),$(BUILD_DIR)/rae_slice/final/rae_slice.gds))" \
	    > $(LOGS)/8_gds.log 2>&1 || { tail -n 20 $(LOGS)/8_gds.log; exit 1; }

# Picture of the finished layout for the documents
PICTURE_NAME ?= $(LEVEL)_final

doc/pictures/$(PICTURE_NAME).png: $(OUT)/8_finish.odb flow/picture.tcl
	@mkdir -p $(@D) $(LOGS)
	PICTURE_STAGE=8_finish QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	    > $(LOGS)/8_picture.log 2>&1
	cp $(OUT)/pictures/$(LEVEL)_finish.png $@

# Skew and insertion delay of the finished tree at the slow and fast corners,
# against the flow's bound unless CLOCK_MAX_SKEW gives another
.PHONY: clock-tree clock-tree-bad
clock-tree: $(OUT)/8_finish.odb
	@mkdir -p $(LOGS)
	for corner in SS FF; do \
	    CORNER=$$corner CLOCK_STAGE=8_finish $(PNR) scripts/clock_tree.tcl \
	        > $(LOGS)/clock_tree_$$corner.log 2>&1 || { tail -n 5 $(LOGS)/clock_tree_$$corner.log; exit 1; }; \
	done
	@cat $(OUT)/reports/clock_tree_8_finish_SS.rpt | head -12

# A bound of 1 ps that the tree must fail
clock-tree-bad: $(OUT)/8_finish.odb
	! CLOCK_MAX_SKEW=1 CLOCK_STAGE=8_finish $(PNR) scripts/clock_tree.tcl > $(LOGS)/clock_tree_bad.log 2>&1
	grep -q "^FAIL  skew" $(LOGS)/clock_tree_bad.log

$(OUT)/views/.done: $(STAMPS)/views.sha
	@rm -rf $(OUT)/views
	VIEW_SOURCE=8_finish VIEW_DIR=$(OUT)/views $(MAKE) --no-print-directory views-run
	cp $(SDC_DIR)/$(LEVEL)_func.sdc $(SDC_DIR)/$(LEVEL)_shift.sdc $(OUT)/views/
	@touch $@

$(OUT)/abstract/.done: $(STAMPS)/abstract.sha
	@rm -rf $(OUT)/abstract
	VIEW_SOURCE=$(ABSTRACT_FROM) VIEW_DIR=$(OUT)/abstract $(MAKE) --no-print-directory views-run
	@touch $@

# Each corner's Liberty is written in a session of its own, because a session
# with several corners gives every view the slow clock-to-output. The layout
# part runs first, since the routed timing views read its parasitics.
.PHONY: views-run
views-run:
	@mkdir -p $(VIEW_DIR) $(LOGS)
	$(PNR) flow/views.tcl > $(LOGS)/views_$(notdir $(VIEW_DIR)).log 2>&1
	for corner in SS TT FF; do \
	    CORNER=$$corner VIEW_PART=liberty $(PNR) flow/views.tcl \
	        > $(LOGS)/views_$(notdir $(VIEW_DIR))_$$corner.log 2>&1 || exit 1; \
	done

ifeq ($(LEVEL),rae)
$(SLICE_FILES) &: FORCE
	$(MAKE) --no-print-directory $(SLICE_VIEWS) LEVEL=rae_slice
endif

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: floorplan pdn scan-swap place cts groute route eco finish gds picture views abstract \
        ci-flow check-floorplan check-floorplan-bad power-sources clean-level FORCE

floorplan: $(OUT)/1_floorplan.odb
pdn:       $(OUT)/2_pdn.odb
scan-swap: $(OUT)/3_scan_swap.odb
place:     $(OUT)/4_place.odb
cts:       $(OUT)/5_cts.odb
groute:    $(OUT)/6_groute.odb
route:     $(OUT)/7_droute.odb
eco:       $(OUT)/7_eco.odb
finish:    $(OUT)/8_finish.odb
gds:       $(OUT)/final/$(LEVEL).gds
picture:   doc/pictures/$(PICTURE_NAME).png
views:     $(OUT)/views/.done
abstract:  $(OUT)/abstract/.done

# Both levels have routed, so CI takes both through detailed routing.
ci-flow:
	$(MAKE) --no-print-directory route LEVEL=rae_slice
	$(MAKE) --no-print-directory route LEVEL=rae
	$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	python3 scripts/check_floorplan.py --build $(BUILD_DIR) --flow flow --slice-lef $(SLICE_LEF) \
	    --pending $(PENDING) rae_slice rae

# Settings with a low utilization and M7 signals against the placed slice
check-floorplan-bad: place
	python3 scripts/check_floorplan.py --build $(BUILD_DIR) --flow tests/cases/check_floorplan_bad/flow rae_slice \
	    | tee $(BUILD_DIR)/check_floorplan_bad.txt; test $${PIPESTATUS[0]} -ne 0
	grep -q "start utilization.*FAIL" $(BUILD_DIR)/check_floorplan_bad.txt
	grep -q "routing layers.*FAIL" $(BUILD_DIR)/check_floorplan_bad.txt
	python3 scripts/check_floorplan.py --build $(BUILD_DIR) --flow tests/cases/check_floorplan_bad/flow \
	    --pending tests/cases/check_floorplan_bad/pending rae_slice | tee $(BUILD_DIR)/check_floorplan_pending.txt; \
	    test $${PIPESTATUS[0]} -ne 0
	grep -q "start utilization.*OPEN" $(BUILD_DIR)/check_floorplan_pending.txt
	grep -q "pin side.*STALE" $(BUILD_DIR)/check_floorplan_pending.txt

# The top's supply sources come from its power grid stage and are kept in
# signoff/ for the drop analysis of sign-off
power-sources:
	$(MAKE) --no-print-directory pdn LEVEL=rae
	cp $(BUILD_DIR)/rae/reports/power_sources.toml $(POWER_SOURCES)

clean-level:
	rm -rf $(OUT)/[0-9]_* $(STAMPS) $(OUT)/reports $(OUT)/pictures $(OUT)/views $(OUT)/abstract

FORCE:

include r14.mk
include ci.mk
include scan.mk
include signoff.mk
include flat.mk
include handoff.mk
include eco.mk
include recover.mk
include tests.mk
include power.mk
