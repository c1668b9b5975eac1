#!/bin/sh
# =============================================================================
# xcheck.sh : four-state run, no unknown control output after reset
# =============================================================================

set -eu

SOURCE=${XCHECK_SOURCE:-.}
WORK=${XCHECK_WORK:-build/xcheck}
UNRESET=0
if [ "${1:-}" = "--unreset" ]; then
    UNRESET=1
    WORK=${XCHECK_WORK:-build/xcheck}_unreset
    shift
fi
TEST=${1:-latency}
KIT_VERILOG=${KIT_VERILOG:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog}

# Simulator command up to its file list
if [ -z "${SIM:-}" ] && [ -f tools/tools.mk ]; then
    SIM=$(printf 'print-xsim:\n\t@echo $(XSIM)\n' | make -s --no-print-directory -f tools/tools.mk -f - print-xsim)
fi
if [ -z "${SIM:-}" ]; then
    echo "xcheck: FAIL, no simulator (set SIM, or XSIM in tools/tools.mk)"
    exit 1
fi

mkdir -p "$WORK"

# Macro and cell models
# The kit's data SRAM model ORs each write into the old row; the copy used
# here writes the row, as the macro does.
RAM_MODEL="$KIT_VERILOG/fakeram_256x128.v"
CELL_MODEL=$(ls "$KIT_VERILOG"/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v 2>/dev/null | head -n 1)
for file in "$RAM_MODEL" "$CELL_MODEL"; do
    if [ ! -f "$file" ]; then
        echo "xcheck: FAIL, model $file not found"
        exit 1
    fi
done
sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$RAM_MODEL" > "$WORK/fakeram_256x128.v"
if ! grep -q 'mem\[addr_in\] <= (wd_in);' "$WORK/fakeram_256x128.v"; then
    echo "xcheck: FAIL, could not correct the write of $RAM_MODEL"
    exit 1
fi

# Design files; a copy's list may already name them from the repository root
DESIGN_FILES=$(grep -v -e '^\s*$' -e '^\s*#' -e '^\s*//' "$SOURCE/rtl/rae.f" | sed "\\|^$SOURCE/|!s|^|$SOURCE/|")

# Dispatcher without the settle counter's reset
# This bad input must leave req_ready unknown after reset.
if [ $UNRESET -eq 1 ]; then
    sed "/if (!rst_n) begin/{n;/settle_q <= 2'd0;/d}" "$SOURCE/rtl/rae_dispatch.sv" > "$WORK/rae_dispatch.sv"
    if cmp -s "$SOURCE/rtl/rae_dispatch.sv" "$WORK/rae_dispatch.sv"; then
        echo "xcheck: FAIL, could not take the settle counter's reset out of the dispatcher"
        exit 1
    fi
    DESIGN_FILES=$(echo "$DESIGN_FILES" | sed "s|^$SOURCE/rtl/rae_dispatch.sv$|$WORK/rae_dispatch.sv|")
fi

# File list
{
    echo "$SOURCE/tb/rae_tb_pkg.sv"
    echo "$SOURCE/tb/rae_tb_memory.sv"
    [ -f "$SOURCE/rtl/models/fakeram_256x128.sv" ] || echo "$WORK/fakeram_256x128.v"
    echo "$CELL_MODEL"
    ls "$SOURCE"/rtl/models/*.sv
    echo "$DESIGN_FILES"
    echo "$SOURCE/tb/rae_tb.sv"
} > "$WORK/files.f"

# Four-state run from unknown registers
LOG="$WORK/$TEST.log"
START=$(date +%s)
set +e
$SIM -f "$WORK/files.f" --top rae_tb "+test=$TEST" +period_ns=0.909 > "$LOG" 2>&1
STATUS=$?
set -e
SECONDS_TAKEN=$(( $(date +%s) - START ))

if [ $STATUS -ne 0 ] || [ "$(tail -n 1 "$LOG")" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$LOG"; then
    grep -m 10 -i "error" "$LOG" || true
    tail -n 3 "$LOG"
    echo "xcheck: FAIL (exit $STATUS, log $LOG, $SECONDS_TAKEN s)"
    exit 1
fi
echo "xcheck: PASS ($TEST, log $LOG, $SECONDS_TAKEN s)"
