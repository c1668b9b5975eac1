# ==============================================================================
# tests.mk : technology set-up stops on bad inputs
# ==============================================================================

.PHONY: tech-stops-bad

STOPS_CASES := tests/cases/tech_setup_bad
STOPS_RUN   := $(BUILD_DIR)/tech_stops

# tech_stop: case folder, set-up options, pattern of the expected message
# A case with a kit.txt runs on a linked copy of the installed kit. A case
# passes only on exit status 1 with the message, and a miss is listed so that
# every case still runs. The merged libraries are deleted after each case to
# keep the build folder small.
define tech_stop
	@run=$(STOPS_RUN)/$(1); rm -rf $$run; mkdir -p $$run; options=""; status=-; \
	if [ -f $(STOPS_CASES)/$(1)/kit.txt ]; then \
	    python3 $(STOPS_CASES)/make_kit.py --kit $(PLATFORM_DIR) --out $$run/kit $(STOPS_CASES)/$(1)/kit.txt \
	        > $$run/setup.log 2>&1 && options="--kit $$run/kit"; \
	fi; \
	if [ ! -f $(STOPS_CASES)/$(1)/kit.txt ] || [ -n "$$options" ]; then \
	    python3 tech/make_tech.py --jobs 3 --out $$run/tech $$options $(2) >> $$run/setup.log 2>&1; status=$$?; \
	fi; \
	message=$$(grep -E "^make_tech.py: .*$(3)" $$run/setup.log | head -n 1); \
	if [ $$status = 1 ] && [ -n "$$message" ] && ! grep -q Traceback $$run/setup.log; then \
	    printf '%-20s stops   %s\n' $(1) "$${message#make_tech.py: }" | sed -E 's|[^ ]*/||g'; \
	else \
	    printf '%-20s MISSED  exit %s, expected "%s" in %s\n' $(1) $$status '$(3)' $$run/setup.log; \
	    echo $(1) >> $(STOPS_RUN)/missed.txt; \
	fi; \
	rm -rf $$run/tech
endef

fit_case = --fit $(STOPS_CASES)/$(1)/rae_slice.def $(STOPS_CASES)/$(1)/extracted.spef \
           --segments $(STOPS_CASES)/$(1)/segments.tsv --table $(STOPS_RUN)/$(1)/layer_rc_fitted.csv

tech-stops-bad:
	@rm -rf $(STOPS_RUN) && mkdir -p $(STOPS_RUN) && touch $(STOPS_RUN)/missed.txt
	$(call tech_stop,kit_file_missing,,missing kit file .*asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz$$)
	$(call tech_stop,library_open,,INVBUF_RVT_SS_nldm_220122.lib.gz: library group is not closed)
	$(call tech_stop,unit_differs,,INVBUF_RVT_SS_nldm_220122.lib.gz: time_unit differs from)
	$(call tech_stop,group_differs,,group input_voltage .default_VDD_VSS_input. differs between files)
	$(call tech_stop,cell_twice,,cell A2O1A1Ixp33_ASAP7_75t_R defined twice)
	$(call tech_stop,corner_cells,,the corners do not hold the same cells)
	$(call tech_stop,corner_barred,,the corners do not hold the same cells)
	$(call tech_stop,clock_cell_missing,,BUFx12f_ASAP7_75t_L is missing or barred)
	$(call tech_stop,fit_non_positive,$(call fit_case,fit_non_positive),fit gave a non-positive value on M3)
	$(call tech_stop,fit_unextracted,$(call fit_case,fit_unextracted),1 routed nets of .*rae_slice.def are not extracted)
	@missed=$$(wc -l < $(STOPS_RUN)/missed.txt); \
	if [ $$missed -ne 0 ]; then echo "tech-stops-bad: $$missed of 10 cases missed"; exit 1; fi; \
	echo "tech-stops-bad: all 10 cases stopped as expected"

# Every landing runs the stops
ci-checks: tech-stops-bad
