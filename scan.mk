# ==============================================================================
# scan.mk : scan shift simulation and four-state check
# ==============================================================================

.PHONY: scan-check scan-check-bad scan-netlists xcheck xcheck-bad

SCAN_DIR    ?= $(BUILD_DIR)/scan
SCAN_KIT    ?= $(PLATFORM_DIR)/verilog/stdcell
SCAN_MODELS := $(wildcard rtl/models/*.sv)

# Each level is simulated from the database that its flow wrote last. A later
# stage left from an older run would not match the chains of a new placement.
SCAN_STAGES := 4_place 5_cts 6_groute 7_droute 7_eco 8_finish
scan_database = $(shell ls -t $(wildcard $(addprefix $(BUILD_DIR)/$(1)/,$(addsuffix .odb,$(SCAN_STAGES)))) 2>/dev/null | head -n 1)

SCAN_SHIFT = python3 scripts/scan_shift.py --kit $(SCAN_KIT) --models $(SCAN_MODELS) --sim "$(GATE_SIM)"
SCAN_SLICE = --level rae_slice --netlist $(SCAN_DIR)/rae_slice.v \
             --chains $(BUILD_DIR)/rae_slice/reports/scan_chains.rpt
SCAN_TOP   = --level rae --netlist $(SCAN_DIR)/rae.v --slice-netlist $(SCAN_DIR)/rae_slice.v \
             --chains $(BUILD_DIR)/rae/reports/scan_chains.rpt \
             --slice-chains $(BUILD_DIR)/rae_slice/reports/scan_chains.rpt

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# The databases are only read, so no flow stage runs from here.
define scan_netlist
	@database="$(call scan_database,$(1))"; \
	    test -n "$$database" || { echo "scan: no placed database of $(1)"; exit 1; }; \
	    echo "scan: $(1) netlist from $$database"; \
	    NETLIST_DB=$$database NETLIST_OUT=$(SCAN_DIR)/$(1).v $(PNR) scripts/write_netlist.tcl \
	        > $(SCAN_DIR)/netlist_$(1).log 2>&1 || { tail -n 20 $(SCAN_DIR)/netlist_$(1).log; exit 1; }
endef

scan-netlists:
	@mkdir -p $(SCAN_DIR)
	$(call scan_netlist,rae_slice)
	$(call scan_netlist,rae)

# ------------------------------------------------------------------------------
# Shift through every chain
# ------------------------------------------------------------------------------
scan-check: scan-netlists
	$(SCAN_SHIFT) $(SCAN_SLICE) --work $(SCAN_DIR)/rae_slice
	$(SCAN_SHIFT) $(SCAN_TOP) --work $(SCAN_DIR)/rae

# A copy of each netlist with one scan input tied low must fail on exactly
# one chain.
scan-check-bad: scan-netlists
	$(SCAN_SHIFT) $(SCAN_SLICE) --work $(SCAN_DIR)/rae_slice_broken --break-chain \
	    | tee $(SCAN_DIR)/rae_slice_broken.txt; test $${PIPESTATUS[0]} -eq 1
	grep -q "FAIL, rae_slice, chains passed 7 of 8" $(SCAN_DIR)/rae_slice_broken.txt
	$(SCAN_SHIFT) $(SCAN_TOP) --work $(SCAN_DIR)/rae_broken --break-chain \
	    | tee $(SCAN_DIR)/rae_broken.txt; test $${PIPESTATUS[0]} -eq 1
	grep -q "FAIL, rae, chains passed 7 of 8" $(SCAN_DIR)/rae_broken.txt

# ------------------------------------------------------------------------------
# Four-state run
# ------------------------------------------------------------------------------
XCHECK_SOURCE ?= .
XCHECK_WORK   ?= $(BUILD_DIR)/xcheck

xcheck:
	SIM="$(XSIM)" XCHECK_SOURCE=$(XCHECK_SOURCE) XCHECK_WORK=$(XCHECK_WORK) sh scripts/xcheck.sh latency

xcheck-bad:
	SIM="$(XSIM)" XCHECK_SOURCE=$(XCHECK_SOURCE) XCHECK_WORK=$(XCHECK_WORK) sh scripts/xcheck.sh --unreset latency | tee $(BUILD_DIR)/xcheck_unreset.txt; \
	    test $${PIPESTATUS[0]} -ne 0
	grep -q "control output unknown" $(BUILD_DIR)/xcheck_unreset/latency.log
