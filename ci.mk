# ==============================================================================
# ci.mk : checks run at every landing
# ==============================================================================

.PHONY: ci ci-steps ci-bench ci-early ci-checks check-flow check-flow-bad arbiter-order arbiter-order-bad

# CI builds and checks release 1.4, from its patched copy and in its own
# build tree. The ECO of release 1.2 and the power recovery of release 1.3
# are left to their release runs.
ci: r14-source $(TECH_DIR)/.done | $(R14_TREE)/tech
	$(R14_MAKE) ci-steps

ci-steps: ci-bench ci-flow check-flow ci-early ci-equiv ci-checks

# The top is built on the views of the slice's finished layout, as in sign-off,
# so that CI routes the same top that is signed off.
ci-steps: export SLICE_VIEWS := views

ci-bench:
	signoff run $(SIGNOFF_CONFIG_rae_slice) --only lock,design,bench,mutants,coverage \
	    --out $(BUILD_DIR)/signoff-ci-rae_slice
	signoff run $(SIGNOFF_CONFIG_rae) --only lock,design,bench,mutants,coverage --out $(BUILD_DIR)/signoff-ci-rae

# Constraints and taps on the placed layouts
ci-early:
	signoff run $(SIGNOFF_CONFIG_rae_slice) --early $(BUILD_DIR)/rae_slice/4_place.def \
	    --out $(BUILD_DIR)/signoff-ci-early-rae_slice
	signoff run $(SIGNOFF_CONFIG_rae) --early $(BUILD_DIR)/rae/4_place.def --out $(BUILD_DIR)/signoff-ci-early-rae

# Routed netlists against the RTL
ci-equiv:
	$(MAKE) --no-print-directory equiv LEVEL=rae_slice
	$(MAKE) --no-print-directory equiv LEVEL=rae

# Placed slack against the open items
check-flow:
	python3 scripts/check_flow.py --build $(BUILD_DIR) rae_slice rae
	python3 scripts/check_flow.py --build $(BUILD_DIR) --stage 6_groute rae_slice rae
	cmp $(BUILD_DIR)/rae/reports/power_sources.toml $(POWER_SOURCES) || \
	    { echo "$(POWER_SOURCES) differs from the power grid stage: make power-sources"; exit 1; }
	for level in rae_slice rae; do \
	    test -f $(BUILD_DIR)/$$level/reports/7_droute_drc.rpt || { echo "$$level: no router DRC report"; exit 1; }; \
	    test ! -s $(BUILD_DIR)/$$level/reports/7_droute_drc.rpt || \
	        { echo "$$level: router DRC markers"; head $(BUILD_DIR)/$$level/reports/7_droute_drc.rpt; exit 1; }; \
	done

check-flow-bad:
	python3 scripts/check_flow.py --build tests/cases/check_flow_bad \
	    --pending tests/cases/check_flow_bad/pending rae_slice | tee $(BUILD_DIR)/check_flow_bad.txt; \
	    test $${PIPESTATUS[0]} -ne 0
	grep -q "^FAIL.*rae_slice.place_setup" $(BUILD_DIR)/check_flow_bad.txt

# Grant order of every arbiter
# The testbench never looks inside the design, so the round-robin order of the
# arbiters is checked here by a checker bound into them, beside the bench.
ARBITER_ORDER_RUNS ?= chains backpressure

arbiter-order:
	SIM="$(ORDER_SIM)" BUILD_DIR=$(BUILD_DIR) sh tb/checks/arbiter_order.sh $(ARBITER_ORDER_RUNS)

arbiter-order-bad:
	SIM="$(ORDER_SIM)" BUILD_DIR=$(BUILD_DIR) sh tb/checks/arbiter_order.sh --mutant $(ARBITER_ORDER_RUNS) \
	    | tee $(BUILD_DIR)/arbiter_order_mutant.txt; test $${PIPESTATUS[0]} -ne 0
	grep -q "^arbiter-order: FAIL chains (exit 1, [1-9]" $(BUILD_DIR)/arbiter_order_mutant.txt
	grep -q "u_exec_arbiter.u_order: last grant" $(BUILD_DIR)/arbiter_order/mutant/chains.log
	! grep "_arbiter.u_order: last grant" $(BUILD_DIR)/arbiter_order/mutant/chains.log | grep -v u_exec_arbiter

# The project's own checks fail on a bad input
ci-checks: check-floorplan-bad check-flow-bad own-checks-bad scan-check-bad xcheck-bad \
           arbiter-order arbiter-order-bad
