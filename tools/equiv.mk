# =============================================================================
# equiv.mk : equivalence of the layout netlist and the RTL
# =============================================================================

BUILD_DIR    ?= build
EQUIV_BUDGET ?= 900
EQUIV_JOB    := THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) BUILD_DIR=$(BUILD_DIR) RTL_DIR=$(RTL_DIR) \
                TECH_DIR=$(TECH_DIR) tools/equiv_job.sh

.PHONY: equiv equiv-synth

EQUIV_KIND  ?= route
EQUIV_STAGE := $(if $(filter route,$(EQUIV_KIND)),7_droute,4_place)

# The last netlist of the flow is checked, the routed one by default. An
# undecided proof is followed by one of the synthesized netlist, for the
# record only. The target still fails.
equiv: $(BUILD_DIR)/$(LEVEL)/$(EQUIV_STAGE).odb tools/equiv_job.sh tools/equiv.tcl
	@status=0; $(EQUIV_JOB) $(LEVEL) $(EQUIV_KIND) || status=$$?; \
	if [ $$status -eq 2 ]; then \
	    echo "$(LEVEL): $(EQUIV_KIND) netlist undecided, checking the synthesized netlist"; \
	    $(EQUIV_JOB) $(LEVEL) synth || true; \
	fi; \
	if [ $$status -ne 0 ]; then echo "$(LEVEL): equivalence failed with exit $$status" >&2; fi; \
	exit $$status

equiv-synth: $(BUILD_DIR)/$(LEVEL)/synth/$(LEVEL).v tools/equiv_job.sh
	@$(EQUIV_JOB) $(LEVEL) synth
