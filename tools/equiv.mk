# =============================================================================
# equiv.mk : equivalence of the placed netlist and the RTL
# =============================================================================

BUILD_DIR    ?= build
EQUIV_BUDGET ?= 900
EQUIV_JOB    := THREADS=$(THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) BUILD_DIR=$(BUILD_DIR) tools/equiv_job.sh

.PHONY: equiv equiv-synth

# An undecided proof of the placed netlist is followed by one of the
# synthesized netlist, for the record only. The target still fails.
equiv: $(BUILD_DIR)/$(LEVEL)/4_place.odb tools/equiv_job.sh tools/equiv.tcl
	@status=0; $(EQUIV_JOB) $(LEVEL) place || status=$$?; \
	if [ $$status -eq 2 ]; then \
	    echo "$(LEVEL): placed netlist undecided, checking the synthesized netlist"; \
	    $(EQUIV_JOB) $(LEVEL) synth || true; \
	fi; \
	if [ $$status -ne 0 ]; then echo "$(LEVEL): equivalence failed with exit $$status" >&2; fi; \
	exit $$status

equiv-synth: $(BUILD_DIR)/$(LEVEL)/synth/$(LEVEL).v tools/equiv_job.sh
	@$(EQUIV_JOB) $(LEVEL) synth
