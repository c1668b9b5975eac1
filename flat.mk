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
# both files are there. Otherwise they are written from the level's last
# routed database into FLAT_DIR.
flat_flow_dir = $(firstword $(foreach dir,views final,$(if $(and \
    $(wildcard $(BUILD_DIR)/$(1)/$(dir)/$(1).v),$(wildcard $(BUILD_DIR)/$(1)/$(dir)/$(1).spef)),$(BUILD_DIR)/$(1)/$(dir))))
flat_database = $(firstword $(wildcard $(addprefix $(BUILD_DIR)/$(1)/,8_finish.odb 7_eco.odb 7_droute.odb)))
flat_dir      = $(or $(call flat_flow_dir,$(1)),$(FLAT_DIR)/$(1))

FLAT_SLICE_LIB ?= $(firstword $(wildcard $(BUILD_DIR)/rae_slice/views/rae_slice_SS.lib) $(SLICE_LIB))

define flat_parasitics
	@if [ "$(call flat_dir,$(1))" = "$(FLAT_DIR)/$(1)" ]; then \
	    mkdir -p $(FLAT_DIR)/$(1) $(FLAT_LOGS); \
	    echo "flat-timing: $(1) netlist and SPEF from $(or $(call flat_database,$(1)),no routed database)"; \
	    FLAT_PART=parasitics FLAT_DIR=$(FLAT_DIR) FLAT_DB=$(call flat_database,$(1)) FLAT_NETLIST=$(FLAT_DIR)/$(1)/$(1).v \
	    FLAT_SPEF=$(FLAT_DIR)/$(1)/$(1).spef $(PNR) scripts/flat_timing.tcl \
	        > $(FLAT_LOGS)/parasitics_$(1).log 2>&1 || { tail -n 20 $(FLAT_LOGS)/parasitics_$(1).log; exit 1; }; \
	else \
	    echo "flat-timing: $(1) netlist and SPEF from $(call flat_dir,$(1))"; \
	fi
endef

flat-parasitics:
	$(call flat_parasitics,rae_slice)
	$(call flat_parasitics,rae)

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# Each corner and mode is timed flat and with the slice's timing view, one
# session each, and the summary compares the two.
FLAT_ENV = TOP_NETLIST=$(call flat_dir,rae)/rae.v TOP_SPEF=$(call flat_dir,rae)/rae.spef \
           SLICE_NETLIST=$(call flat_dir,rae_slice)/rae_slice.v \
           SLICE_SPEF=$(call flat_dir,rae_slice)/rae_slice.spef SLICE_LIB=$(FLAT_SLICE_LIB)

flat-timing: flat-parasitics
	@rm -f $(FLAT_DIR)/flat_*.rpt $(FLAT_DIR)/block_*.rpt $(FLAT_DIR)/summary.txt
	@for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        for part in flat block; do \
	            echo "flat-timing: $$part $$mode $$corner"; \
	            CORNER=$$corner FLAT_MODE=$$mode FLAT_PART=$$part FLAT_DIR=$(FLAT_DIR) $(FLAT_ENV) \
	                $(PNR) scripts/flat_timing.tcl > $(FLAT_LOGS)/$${part}_$${mode}_$$corner.log 2>&1 \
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
	grep -q "missing input" $(FLAT_BAD)/missing.log
	cp $(FLAT_DIR)/block_func_SS.rpt $(FLAT_BAD)/
	sed '/^==== hold/,$$d' $(FLAT_DIR)/flat_func_SS.rpt > $(FLAT_BAD)/flat_func_SS.rpt
	! python3 scripts/flat_summary.py --dir $(FLAT_BAD) --modes func --corners SS > $(FLAT_BAD)/cut.txt
	grep -q "no section 'hold'" $(FLAT_BAD)/cut.txt
	sed 's/^worst slack max .*/worst slack max -1.0/' $(FLAT_DIR)/flat_func_SS.rpt > $(FLAT_BAD)/flat_func_SS.rpt
	! python3 scripts/flat_summary.py --dir $(FLAT_BAD) --modes func --corners SS > $(FLAT_BAD)/negative.txt
	grep -q "flat setup slack -1.0 ps" $(FLAT_BAD)/negative.txt
