#!/usr/bin/env bash
# =============================================================================
# equiv_job.sh : one equivalence check of a level
# =============================================================================
# Usage: tools/equiv_job.sh LEVEL NETLIST_KIND   (route, place or synth)
set -euo pipefail

level=$1
kind=${2:-place}
threads=${THREADS:-8}
budget=${EQUIV_BUDGET:-900}
tech_dir=${TECH_DIR:-build/tech}
repo=$PWD

# The checker refuses a path through a symbolic link, so build/ is resolved.
work=$(realpath -m "${BUILD_DIR:-build}/$level/equiv/$kind")
rm -rf "$work"
mkdir -p "$work/in"

libraries=("$tech_dir/asap7_SS.lib" "$tech_dir/fakeram_256x128_SS.lib" "$tech_dir/fakeram7_64x256_SS.lib")
sources=$(grep -v -e '^\s*$' -e '^\s*#' -e '^\s*//' "${RTL_DIR:-rtl}/$level.f")

# -----------------------------------------------------------------------------
# Candidate
# -----------------------------------------------------------------------------
case $kind in
    route|place)
        stage=$([[ $kind == route ]] && echo 7_droute || echo 4_place)
        EQUIV_ODB="${BUILD_DIR:-build}/$level/$stage.odb" EQUIV_OUT="$work/in" \
            laypnr -threads "$threads" -no_splash -no_init -exit tools/equiv.tcl > "$work/netlist.log" 2>&1 \
            || { tail -n 20 "$work/netlist.log"; exit 5; }
        candidate=in/place_compared.v
        remove_port=(--remove-port scan_out)
        ;;
    synth)
        cp "${BUILD_DIR:-build}/$level/synth/$level.v" "$work/in/synth.v"
        candidate=in/synth.v
        remove_port=()
        ;;
    *)
        echo "equiv_job.sh: unknown netlist $kind" >&2
        exit 4
        ;;
esac

cp -r "${BUILD_DIR:-build}/$level/synth/stages" "$work/in/stages"

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------
blackbox=()
if [[ $level == rae ]]; then
    blackbox=(--blackbox rae_slice)
fi

gatesyn ref --top "$level" --threads "$threads" \
    $(printf -- '--lib %s ' "${libraries[@]}") "${blackbox[@]}" \
    "${remove_port[@]}" --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 \
    || { tail -n 20 "$work/ref.log"; exit 4; }

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
for library in "${libraries[@]}"; do
    cp "$library" "$work/in/"
done
library_list=$(printf "'in/%s', " "${libraries[@]##*/}")

if [[ $level == rae ]]; then
    clocks="['clk', 'scan_clk']"
    constants="{scan_en: 0, scan_mode: 0}"
else
    clocks="['clk']"
    constants="{scan_en: 0}"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['$candidate', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
constants: $constants
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if [[ $level == rae ]]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
echo "$level $kind exit $status $seconds s" | tee result.txt

if (( status != 0 )); then
    grep -E 'Verdict|Found difference|diagnosis' run.log || tail -n 25 run.log
fi
cd "$repo"
exit $status
