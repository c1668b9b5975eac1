# ==============================================================================
# flat.mk : flat timing of the top with the slices expanded
# ==============================================================================

.PHONY: flat-timing flat-parasitics flat-timing-bad

FLAT_DIR     ?= $(BUILD_DIR)/flat
FLAT_CORNERS ?= SS FF
FLAT_MODES   ?= func shift
FLAT_LOGS     = $(FLAT_DIR)/logs

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------
# A level's netlist and SPEF come from the flow's views or final folder where
# both files are there. Otherwise they are extracted from the level's last
# routed database into FLAT_DIR, or, for a level that is only placed, estimated
# from its last DEF in the open layout tool. FLAT_BUILD_<level> names another
# build folder for one level.
FLAT_BUILD_rae_slice ?= $(BUILD_DIR)
FLAT_BUILD_rae       ?= $(BUILD_DIR)
FLAT_ESTIMATE        ?= openroad -no_init -no_splash -threads $(THREADS) -exit

flat_level    = $(FLAT_BUILD_$(1))/$(1)
flat_flow_dir = $(firstword $(foreach dir,views final,$(if $(and \
    $(wildcard $(call flat_level,$(1))/$(dir)/$(1).v),$(wildcard $(call flat_level,$(1))/$(dir)/$(1).spef)),$(call flat_level,$(1))/$(dir))))
flat_database = $(firstword $(wildcard $(addprefix $(call flat_level,$(1))/,8_finish.odb 7_eco.odb 7_droute.odb)))
flat_layout   = $(firstword $(wildcard $(addprefix $(call flat_level,$(1))/,6_groute.def 5_cts.def 4_place.def)))
flat_dir      = $(or $(call flat_flow_dir,$(1)),$(FLAT_DIR)/$(1))

FLAT_SLICE_VIEW ?= $(SLICE_ABSTRACT)/rae_slice
FLAT_SLICE_LIB  ?= $(firstword $(wildcard $(call flat_level,rae_slice)/views/rae_slice_SS.lib) $(SLICE_LIB))

define flat_parasitics
	@mkdir -p $(FLAT_DIR)/$(1) $(FLAT_LOGS)
	@rm -f $(FLAT_DIR)/$(1)/$(1).*
	@if [ -n "$(call flat_flow_dir,$(1))" ]; then \
	    echo "flat-timing: $(1) netlist and SPEF from $(call flat_flow_dir,$(1))"; \
	elif [ -n "$(call flat_database,$(1))" ]; then \
	    echo "flat-timing: $(1) extracted from $(call flat_database,$(1))"; \
	    FLAT_PART=parasitics FLAT_DIR=$(FLAT_DIR) FLAT_DB=$(call flat_database,$(1)) \
	    FLAT_NETLIST=$(FLAT_DIR)/$(1)/$(1).v FLAT_SPEF=$(FLAT_DIR)/$(1)/$(1).spef $(PNR) scripts/flat_timing.tcl \
	        > $(FLAT_LOGS)/parasitics_$(1).log 2>&1 || { tail -n 20 $(FLAT_LOGS)/parasitics_$(1).log; exit 1; }; \
	elif [ -n "$(call flat_layout,$(1))" ]; then \
	    echo "flat-timing: $(1) estimated from $(call flat_layout,$(1))"; \
	    FLAT_PART=estimate FLAT_DIR=$(FLAT_DIR) FLAT_DEF=$(call flat_layout,$(1)) \
	    $(if $(filter rae,$(1)),FLAT_SLICE_VIEW=$(FLAT_SLICE_VIEW)) \
	    FLAT_NETLIST=$(FLAT_DIR)/$(1)/$(1).v FLAT_SPEF=$(FLAT_DIR)/$(1)/$(1).spef $(FLAT_ESTIMATE) scripts/flat_timing.tcl \
	        > $(FLAT_LOGS)/parasitics_$(1).log 2>&1 || { tail -n 20 $(FLAT_LOGS)/parasitics_$(1).log; exit 1; }; \
	else \
	    echo "flat-timing: $(1) has no routed database and no placed layout"; exit 1; \
	fi
endef

flat-parasitics:
	$(call flat_parasitics,rae_slice)
	$(call flat_parasitics,rae)

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# Each corner and mode is timed flat and with the slice's timing view, one
# session each, and the summary compares the two. FLAT_SPEF_DIR_<level> names
# a folder of SPEF files per corner (CORNER.spef), such as a sign-off run's
# parasitics, in place of the level's own.
FLAT_ENV = TOP_NETLIST=$(call flat_dir,rae)/rae.v TOP_SPEF=$(call flat_dir,rae)/rae.spef \
           SLICE_NETLIST=$(call flat_dir,rae_slice)/rae_slice.v \
           SLICE_SPEF=$(call flat_dir,rae_slice)/rae_slice.spef SLICE_LIB=$(FLAT_SLICE_LIB)
flat_corner_spef = $(if $(FLAT_SPEF_DIR_rae),TOP_SPEF=$(FLAT_SPEF_DIR_rae)/$(1).spef) \
                   $(if $(FLAT_SPEF_DIR_rae_slice),SLICE_SPEF=$(FLAT_SPEF_DIR_rae_slice)/$(1).spef)

flat-timing: flat-parasitics
	@rm -f $(FLAT_DIR)/flat_*.rpt $(FLAT_DIR)/block_*.rpt $(FLAT_DIR)/summary.txt
	@for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        for part in flat block; do \
	            echo "flat-timing: $$part $$mode $$corner"; \
	            CORNER=$$corner FLAT_MODE=$$mode FLAT_PART=$$part FLAT_DIR=$(FLAT_DIR) $(FLAT_ENV) \
	                $(call flat_corner_spef,$$corner) $(PNR) scripts/flat_timing.tcl > $(FLAT_LOGS)/$${part}_$${mode}_$$corner.log 2>&1 \
	                || { tail -n 20 $(FLAT_LOGS)/$${part}_$${mode}_$$corner.log; exit 1; }; \
	        done; \
	    done; \
	done
	python3 scripts/flat_summary.py --dir $(FLAT_DIR) --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
	    --out $(FLAT_DIR)/summary.txt

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------
# A missing slice SPEF, a report cut short and a negative slack must each fail.
FLAT_BAD = $(FLAT_DIR)/bad

flat-timing-bad:
	@test -f $(FLAT_DIR)/flat_func_SS.rpt || { echo "flat-timing-bad: run flat-timing first"; exit 1; }
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	! CORNER=SS FLAT_MODE=func FLAT_PART=flat FLAT_DIR=$(FLAT_BAD) $(FLAT_ENV) SLICE_SPEF=$(FLAT_BAD)/none.spef \
	    $(PNR) scripts/flat_timing.tcl > $(FLAT_BAD)/missing.log 2>&1
	grep -q "missing input .*none.spef" $(FLAT_BAD)/missing.log
	cp $(FLAT_DIR)/block_func_SS.rpt $(FLAT_BAD)/
	sed '/^==== hold/,$$d' $(FLAT_DIR)/flat_func_SS.rpt > $(FLAT_BAD)/flat_func_SS.rpt
	! python3 scripts/flat_summary.py --dir $(FLAT_BAD) --modes func --corners SS > $(FLAT_BAD)/cut.txt
	grep -q "no section 'hold'" $(FLAT_BAD)/cut.txt
	sed -E 's/^(group clk +max wns )\S+/\1-1.0/' $(FLAT_DIR)/flat_func_SS.rpt > $(FLAT_BAD)/flat_func_SS.rpt
	! python3 scripts/flat_summary.py --dir $(FLAT_BAD) --modes func --corners SS > $(FLAT_BAD)/negative.txt
	grep -q "flat setup slack between registers -1.0 ps" $(FLAT_BAD)/negative.txt
