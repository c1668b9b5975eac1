# ==============================================================================
# r14.mk : release 1.4, built from a patched copy
# ==============================================================================

.PHONY: r14-source r14-build r14-signoff r14-release-run r14-handoff r14-pictures r14

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------
# Release 1.4 is release 1.2's function with the mends of r14/, so its copy
# takes the patches of eco/ and then those of r14/, in name order. The
# released sources stay as they are, and make still rebuilds releases 1.1
# to 1.3 from them.
R14_SRC     ?= $(BUILD_DIR)/r14-source
R14_TREE    ?= $(BUILD_DIR)/r14
R14_RUN     ?= $(R14_TREE)/signoff-run
R14_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard r14/*.patch))
R14_COPIED  := $(sort $(wildcard rtl/*.sv rtl/*.f rtl/models/*.sv tb/*.sv tb/*/*.sv tb/*/*.sh \
                      model/*.py constraints/*.sdc))
export R14_SRC R14_TREE

$(R14_SRC).sha: $(R14_PATCHES) $(R14_COPIED) FORCE
	@mkdir -p $(@D)
	@sha256sum r14.mk $(R14_PATCHES) $(R14_COPIED) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R14_SRC)/.done: $(R14_SRC).sha
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)
	cp -r rtl tb model constraints $(R14_SRC)/
	for patch in $(R14_PATCHES); do \
	    patch --batch --quiet -p1 -d $(R14_SRC) < $$patch || { echo "r14: $$patch does not apply"; exit 1; }; \
	done
	sed -i 's|^rtl/|$(R14_SRC)/rtl/|' $(R14_SRC)/rtl/rae_slice.f $(R14_SRC)/rtl/rae.f
	@touch $@

r14-source: $(R14_SRC)/.done

# ------------------------------------------------------------------------------
# Build and sign-off
# ------------------------------------------------------------------------------
# The flow, the own checks and the sign-off steps of signoff.mk run unchanged
# on the copy, in a build tree of their own with the shared technology set-up.
R14_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(R14_TREE) RTL_DIR=$(R14_SRC)/rtl \
           SDC_DIR=$(R14_SRC)/constraints TECH_DIR=$(TECH_DIR) SIGNOFF_RUN=$(R14_RUN) \
           RELEASE_SETTINGS=flow/settings_r14.tcl \
           SIGNOFF_CONFIG_rae_slice=signoff/rae_slice_r14.toml SIGNOFF_CONFIG_rae=signoff/rae_r14.toml \
           XCHECK_SOURCE=$(R14_SRC)

$(R14_TREE)/tech:
	@mkdir -p $(R14_TREE)
	ln -sfn $(abspath $(TECH_DIR)) $@

r14-build: r14-source $(TECH_DIR)/.done | $(R14_TREE)/tech
	$(R14_MAKE) gds views LEVEL=rae_slice SLICE_VIEWS=views
	$(R14_MAKE) gds LEVEL=rae SLICE_VIEWS=views

r14-signoff: r14-source $(TECH_DIR)/.done | $(R14_TREE)/tech
	$(R14_MAKE) signoff

r14-release-run: r14-source
	signoff run signoff/rae_slice_r14.toml -j $(SIGNOFF_THREADS) --release --out $(R14_RUN)/release-rae_slice
	signoff run signoff/rae_r14.toml -j $(SIGNOFF_THREADS) --release --out $(R14_RUN)/release-rae

r14-handoff: r14-source
	$(R14_MAKE) handoff HANDOFF_DIR=$(R14_TREE)/handoff HANDOFF_WORK=$(R14_TREE)/handoff-work

# Pictures of the finished layouts for the documents
r14-pictures: r14-source
	$(R14_MAKE) picture LEVEL=rae_slice PICTURE_NAME=rae_slice_r14
	$(R14_MAKE) picture LEVEL=rae SLICE_VIEWS=views PICTURE_NAME=rae_r14

# Every target of make, on release 1.4: make r14 TARGET=flat-timing
r14: r14-source $(TECH_DIR)/.done | $(R14_TREE)/tech
	$(R14_MAKE) $(TARGET)
