# ==============================================================================
# eco.mk : functional ECO of the released top
# ==============================================================================

.PHONY: eco-source eco-synth

ECO_DIR     := $(BUILD_DIR)/eco
ECO_SRC     := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(sort $(wildcard rtl/*.sv rtl/*.f rtl/models/*.sv tb/*.sv tb/*/*.sv tb/*/*.sh \
                      model/*.py))

# ------------------------------------------------------------------------------
# Patched copy of the RTL, testbench and model
# ------------------------------------------------------------------------------
# The released sources stay as they are, and make rebuilds the frozen design
# from them. The ECO's sources are a copy with the patches of eco/ applied in
# name order.
$(ECO_DIR)/source.sha: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	@mkdir -p $(@D)
	@sha256sum eco.mk $(ECO_PATCHES) $(ECO_COPIED) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/.done: $(ECO_DIR)/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch --batch --quiet -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/rae.f > $(ECO_SRC)/rtl/rae_eco.f
	@touch $@

eco-source: $(ECO_SRC)/.done

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------
# The release's synthesis script and constraints, on the patched copy
ECO_SYNTH := $(ECO_DIR)/synth

$(ECO_SYNTH)/inputs.sha: $(ECO_SRC)/.done $(TECH_DIR)/.done FORCE
	@mkdir -p $(@D)
	@sha256sum $(call SYNTH_INPUTS,rae) $$(grep -v -e '^\s*$$' $(ECO_SRC)/rtl/rae_eco.f) | sed 's|$(ECO_SRC)/||' \
	    | sort -k 2 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH)/rae.v: $(ECO_SYNTH)/inputs.sha
	rm -f $@
	$(SYNTH_RUN) rae $(ECO_SRC)/rtl/rae_eco.f $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.txt

eco-synth: $(ECO_SYNTH)/rae.v

# ------------------------------------------------------------------------------
# Released layouts
# ------------------------------------------------------------------------------
# The ECO starts from the top that make rebuilds from the frozen scripts,
# which must equal the final DEFs of the release byte for byte.
eco-base-check:
	@cd $(BUILD_DIR) && sha256sum --check $(CURDIR)/eco/released_def.sha256

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------
ECO_LAYOUT := $(BUILD_DIR)/rae_eco
ECO_CHAIN  := 0
ECO_ENV     = LEVEL=rae ECO_LAYOUT_DIR=$(ECO_LAYOUT) ECO_NETLIST=$(ECO_LAYOUT)/eco.v FLOW_HOOKS=$(ECO_HOOKS)
RELEASED    = $(BUILD_DIR)/rae/8_finish.odb

$(ECO_LAYOUT)/released.v: $(RELEASED) scripts/released_netlist.tcl
	@mkdir -p $(@D)/logs
	$(ECO_ENV) $(PNR) scripts/released_netlist.tcl > $(@D)/logs/released.log 2>&1 \
	    || { tail -n 20 $(@D)/logs/released.log; exit 1; }

$(ECO_LAYOUT)/eco.v: $(ECO_LAYOUT)/released.v $(ECO_SYNTH)/rae.v scripts/eco_netlist.py
	@mkdir -p $(ECO_LAYOUT)/reports
	python3 scripts/eco_netlist.py --released $(ECO_LAYOUT)/released.v --patched $(ECO_SYNTH)/rae.v \
	    --liberty $(TECH_LIB_SS) --block-lef $(SLICE_LEF) --chain $(ECO_CHAIN) \
	    --scan-map "$$(sed -n 's/^set scan_flop_map *{\(.*\)}/\1/p' flow/settings_rae.tcl)" \
	    --chains $(BUILD_DIR)/rae/reports/scan_chains.rpt --chains-out $(ECO_LAYOUT)/reports/scan_chains.rpt \
	    --out $@ --report $(ECO_LAYOUT)/eco_netlist.rpt
	@cat $(ECO_LAYOUT)/eco_netlist.rpt | head -5

ECO_STAGE_IN := $(ECO_LAYOUT)/eco.v $(RELEASED) $(COMMON) flow/eco_functional.tcl $(ECO_HOOK_FILES)

$(ECO_LAYOUT)/stamps/eco.sha: $(ECO_STAGE_IN) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_STAGE_IN) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs changed"; fi

$(ECO_LAYOUT)/1_eco.odb: $(ECO_LAYOUT)/stamps/eco.sha
	@mkdir -p $(ECO_LAYOUT)/logs
	@echo "eco: functional ECO"
	@/usr/bin/time -f "eco 1_eco %e s %M kB" -a -o $(ECO_LAYOUT)/runtime.txt \
	    env $(ECO_ENV) $(PNR) flow/eco_functional.tcl > $(ECO_LAYOUT)/logs/1_eco.log 2>&1 \
	    || { tail -n 30 $(ECO_LAYOUT)/logs/1_eco.log; exit 1; }

$(ECO_LAYOUT)/final/rae.gds: $(ECO_LAYOUT)/1_eco.odb flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py \
	    -rd def=$(ECO_LAYOUT)/final/rae.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	    -rd lef_files="$(abspath $(TECH_TECH_LEF) $(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) $(SLICE_LEF))" \
	    -rd gds_files="$(abspath $(TECH_CELL_GDS) $(wildcard $(PLATFORM_DIR)/gds/fakeram*.gds) \
	                   $(BUILD_DIR)/rae_slice/final/rae_slice.gds)" \
	    > $(ECO_LAYOUT)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/logs/gds.log; exit 1; }

.PHONY: eco-base-check eco-layout eco-gds
eco-layout: $(ECO_LAYOUT)/1_eco.odb
eco-gds: $(ECO_LAYOUT)/final/rae.gds

# ------------------------------------------------------------------------------
# Build tree of the ECO
# ------------------------------------------------------------------------------
# The own checks find each level's layout under BUILD_DIR. In this tree the
# top's folder is the ECO layout, and the slice and technology are the
# released ones, so the checks run on the ECO unchanged.
ECO_TREE := $(BUILD_DIR)/eco-tree
ECO_RUN  ?= $(BUILD_DIR)/signoff-eco

eco-tree: $(ECO_LAYOUT)/final/rae.gds
	@mkdir -p $(ECO_TREE)
	@ln -sfn ../tech $(ECO_TREE)/tech
	@ln -sfn ../rae_slice $(ECO_TREE)/rae_slice
	@ln -sfn ../rae_eco $(ECO_TREE)/rae
	@ln -sfn 1_eco.odb $(ECO_LAYOUT)/8_finish.odb
	@ln -sfn 1_eco.def $(ECO_LAYOUT)/8_finish.def
	@ln -sfn ../../rae/reports/power_sources.tcl $(ECO_LAYOUT)/reports/power_sources.tcl

ECO_CHECK_MAKE = $(MAKE) --no-print-directory SLICE_VIEWS=views BUILD_DIR=$(ECO_TREE) SIGNOFF_RUN=$(ECO_RUN)

# The ECO stage's slack on the sign-off's parasitics, held against the
# sign-off's slack at its worst endpoints
eco-timing:
	@mkdir -p $(ECO_LAYOUT)/logs
	env $(ECO_ENV) ECO_SPEF_DIR=$(ECO_RUN)/rae/parasitics $(PNR) flow/eco_timing.tcl \
	    > $(ECO_LAYOUT)/logs/eco_timing.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/logs/eco_timing.log; exit 1; }
	@cat $(ECO_LAYOUT)/reports/1_eco_timing.rpt
	python3 scripts/check_margins.py --level rae --signoff $(ECO_RUN)/rae/timing/func/$(SIGNOFF_SLOW)/sta.tsv \
	    --settings flow/settings_eco.tcl --stage eco $(ECO_LAYOUT)/reports/1_eco_slacks.tsv

# ------------------------------------------------------------------------------
# Release 1.2 from a clean checkout
# ------------------------------------------------------------------------------
# One call builds the base, checks it against release 1.1, applies the ECO,
# and signs off the slice and the ECO top with the own checks, recording the
# figures. The release run of the ECO's configuration follows once the record
# is committed (eco-release-run). The slice's sign-off starts only once the
# layouts are built, and the own checks wait for it, so that its CPU-limited
# proofs run with no other job on the machine. The stage margin check judges
# the stages before routing, which the ECO does not run again, so it is left
# out.
ECO_FLAGS ?= --record
ECO_STEPS := build-rae_slice build-rae base-check eco-layout signoff-rae_slice signoff-rae_eco \
             check-slvt scan-check xcheck flat-timing check-rc-rae_slice check-rc-rae check-ir eco-timing

.PHONY: eco-tree eco-timing eco-release eco-release-run eco-steps $(addprefix eco-step-,$(ECO_STEPS))

eco-release:
	@mkdir -p $(ECO_RUN)
	@: > $(ECO_RUN)/summary.txt
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) eco-steps SIGNOFF_RUN=$(ECO_RUN)
	@! grep -q -E '^\S+ +(FAIL|STALE|ERROR) ' $(ECO_RUN)/summary.txt || \
	    { echo "make eco-release: failed, see $(ECO_RUN)/summary.txt"; exit 1; }

eco-release-run:
	signoff run signoff/rae_eco.toml -j $(SIGNOFF_THREADS) --release --out $(ECO_RUN)/release

eco-steps: $(addprefix eco-step-,$(ECO_STEPS))

eco-step-build-rae_slice:
	$(call signoff_step,build-rae_slice,-,$(SIGNOFF_MAKE) gds views LEVEL=rae_slice)
eco-step-build-rae: eco-step-build-rae_slice
	$(call signoff_step,build-rae,-,$(SIGNOFF_MAKE) gds LEVEL=rae)
eco-step-base-check: eco-step-build-rae
	$(call signoff_step,base-check,-,$(MAKE) --no-print-directory eco-base-check)
eco-step-eco-layout: eco-step-base-check
	$(call signoff_step,eco-layout,-,$(SIGNOFF_MAKE) eco-tree LEVEL=rae)
eco-step-signoff-rae_slice: eco-step-eco-layout
	$(call signoff_step,signoff-rae_slice,-,signoff run signoff/rae_slice.toml -j $(SIGNOFF_THREADS) $(ECO_FLAGS) --out $(ECO_RUN)/rae_slice)
eco-step-signoff-rae_eco: eco-step-signoff-rae_slice
	$(call signoff_step,signoff-rae_eco,-,signoff run signoff/rae_eco.toml -j $(SIGNOFF_THREADS) $(ECO_FLAGS) --out $(ECO_RUN)/rae)

eco-step-check-slvt eco-step-scan-check eco-step-flat-timing: eco-step-signoff-rae_slice
	$(call signoff_step,$(subst eco-step-,,$@),$(subst eco-step-,,$@),$(ECO_CHECK_MAKE) $(subst eco-step-,,$@))
eco-step-xcheck: eco-step-signoff-rae_slice
	$(call signoff_step,xcheck,xcheck,$(ECO_CHECK_MAKE) xcheck XCHECK_SOURCE=$(ECO_SRC) XCHECK_WORK=$(ECO_RUN)/xcheck)
eco-step-check-rc-rae_slice: eco-step-signoff-rae_slice
	$(call signoff_step,check-rc-rae_slice,check-rc,$(ECO_CHECK_MAKE) check-rc LEVEL=rae_slice)
eco-step-check-rc-rae: eco-step-signoff-rae_eco
	$(call signoff_step,check-rc-rae,check-rc,$(ECO_CHECK_MAKE) check-rc LEVEL=rae)
eco-step-check-ir: eco-step-signoff-rae_eco
	$(call signoff_step,check-ir,check-ir,$(ECO_CHECK_MAKE) check-ir)
eco-step-eco-timing: eco-step-signoff-rae_eco
	$(call signoff_step,eco-timing,eco-timing,$(SIGNOFF_MAKE) eco-timing LEVEL=rae SIGNOFF_RUN=$(ECO_RUN))

# ------------------------------------------------------------------------------
# Hand-off of release 1.2
# ------------------------------------------------------------------------------
# The released slice and the ECO top, from the ECO's tree and sign-off run
# The tree is made in a call with the slice's final views, since the ECO
# stage's inputs hold them.
handoff-eco:
	$(SIGNOFF_MAKE) eco-tree LEVEL=rae
	$(ECO_CHECK_MAKE) handoff HANDOFF_DIR=$(BUILD_DIR)/handoff-eco HANDOFF_WORK=$(BUILD_DIR)/handoff-eco-work

.PHONY: handoff-eco

# ------------------------------------------------------------------------------
# Pictures of the ECO
# ------------------------------------------------------------------------------
eco-picture: $(ECO_LAYOUT)/1_eco.odb flow/eco_picture.py
	klayout -zz -r flow/eco_picture.py -rd deffile=$(ECO_LAYOUT)/final/rae.def \
	    -rd changes=$(ECO_LAYOUT)/reports/eco_changes.rpt \
	    -rd lefs="$(TECH_CELL_LEFS) $(TECH_MACRO_LEFS) $(SLICE_LEF)" \
	    -rd out=doc/pictures/rae_eco_cells.png > $(ECO_LAYOUT)/logs/picture.log 2>&1 \
	    || { tail -n 20 $(ECO_LAYOUT)/logs/picture.log; exit 1; }
	@tail -n 1 $(ECO_LAYOUT)/logs/picture.log

.PHONY: eco-picture
