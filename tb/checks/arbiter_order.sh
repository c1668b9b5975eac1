#!/bin/sh
# =============================================================================
# arbiter_order.sh : testbench runs with the grant order checker bound
# =============================================================================

set -eu

WORK=${BUILD_DIR:-build}/arbiter_order
MUTANT=0
if [ "${1:-}" = "--mutant" ]; then
    MUTANT=1
    WORK=$WORK/mutant
    shift
fi
RUNS=${*:-chains}
KIT_VERILOG=${KIT_VERILOG:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog}

# Six slices with three arbiters each
CHECKERS=18

if [ -z "${SIM:-}" ]; then
    echo "arbiter-order: FAIL, no simulator (set SIM)"
    exit 1
fi
rm -rf "$WORK"
mkdir -p "$WORK"

# Clock gate cell model
CELL_MODEL=$(ls "$KIT_VERILOG"/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -n 1)
if [ ! -f "$CELL_MODEL" ]; then
    echo "arbiter-order: FAIL, no sequential cell model in $KIT_VERILOG/stdcell"
    exit 1
fi

DESIGN_FILES=$(grep -v -e '^\s*$' -e '^\s*#' -e '^\s*//' rtl/rae.f)
BIND_FILES=tb/checks/rae_arbiter_bind.sv

# Mutant of the execute slot arbiter
# Bit 2 of the pointer keeps its value at every grant, in the execute slot
# arbiter of every slice. The tag and read arbiters keep the RTL.
if [ $MUTANT -eq 1 ]; then
    sed -e 's/^module rae_arbiter /module rae_arbiter_mutant /' \
        -e "s/above_last <= ~(grant | (grant - 1'b1));/above_last <= (~(grant | (grant - 1'b1)) \& ~(N'(4))) | (above_last \& N'(4));/" \
        rtl/rae_arbiter.sv > "$WORK/rae_arbiter_mutant.sv"
    perl -0pe 's/rae_arbiter(\s*#\(\s*\.N \(IOT_DEPTH\)\s*\)\s*u_exec_arbiter\b)/rae_arbiter_mutant$1/' \
        rtl/rae_iot.sv > "$WORK/rae_iot.sv"
    if [ "$(grep -c 'rae_arbiter_mutant\|N.(4)' "$WORK/rae_arbiter_mutant.sv")" -ne 2 ] \
        || [ "$(grep -c 'rae_arbiter_mutant' "$WORK/rae_iot.sv")" -ne 1 ]; then
        echo "arbiter-order: FAIL, could not write the mutant of the execute slot arbiter"
        exit 1
    fi
    echo "bind rae_arbiter_mutant rae_arbiter_order #(.N(N)) u_order (.*);" > "$WORK/rae_arbiter_mutant_bind.sv"
    DESIGN_FILES=$(echo "$DESIGN_FILES" | sed "s|^rtl/rae_iot.sv$|$WORK/rae_arbiter_mutant.sv\n$WORK/rae_iot.sv|")
    BIND_FILES="$BIND_FILES $WORK/rae_arbiter_mutant_bind.sv"
fi

# File list
{
    echo tb/rae_tb_pkg.sv
    echo tb/rae_tb_memory.sv
    echo "$CELL_MODEL"
    ls rtl/models/*.sv
    echo "$DESIGN_FILES"
    echo tb/rae_tb.sv
    echo tb/checks/rae_arbiter_order.sv
    for file in $BIND_FILES; do echo "$file"; done
} > "$WORK/files.f"

# Runs
FAILED=0
for TEST in $RUNS; do
    LOG="$WORK/$TEST.log"
    START=$(date +%s)
    set +e
    $SIM -f "$WORK/files.f" --top rae_tb "+test=$TEST" +period_ns=0.909 > "$LOG" 2>&1
    STATUS=$?
    set -e
    TAKEN=$(( $(date +%s) - START ))
    FOUND=$(grep -c '^ARBITER ORDER .*grants checked$' "$LOG" || true)
    GRANTS=$(sed -n 's/^ARBITER ORDER .*: \([0-9]*\) grants checked$/\1/p' "$LOG" | awk '{ sum += $1 } END { print sum + 0 }')
    WRONG=$(grep -c 'ARBITER ORDER .*expected entry' "$LOG" || true)
    if [ $STATUS -ne 0 ] || [ "$WRONG" -ne 0 ] || ! grep -q '^BENCH PASS$' "$LOG" || grep -q 'BENCH FAIL' "$LOG"; then
        grep -m 3 'ARBITER ORDER .*expected entry' "$LOG" || grep -m 5 -i 'error\|BENCH FAIL' "$LOG" || tail -n 3 "$LOG"
        echo "arbiter-order: FAIL $TEST (exit $STATUS, $WRONG grants out of order, log $LOG, $TAKEN s)"
        FAILED=1
    elif [ "$FOUND" -ne $CHECKERS ] || [ "$GRANTS" -eq 0 ]; then
        echo "arbiter-order: FAIL $TEST, $FOUND of $CHECKERS checkers reported, $GRANTS grants checked (log $LOG)"
        FAILED=1
    else
        echo "arbiter-order: PASS $TEST ($GRANTS grants in $FOUND arbiters, $TAKEN s)"
    fi
done
exit $FAILED
