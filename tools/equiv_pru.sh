#!/bin/bash
# Equivalence of the PRU with its release 1.2 RTL
#
# Usage: tools/equiv_pru.sh WORK_DIR THREADS RELEASE RTL...
set -euo pipefail

[ $# -ge 4 ] || { echo "equiv-pru: FAIL, usage: $0 WORK_DIR THREADS RELEASE RTL..."; exit 1; }
work_arg=$1
threads=$2
release=$3
shift 3
sources=()
for source in "$@"; do
    sources+=("$(realpath "$source")")
done
wall_s=${EQUIV_WALL_S:-1800}
lib_dir=$PLATFORM_DIR/lib/NLDM
start=$(date +%s)

# Resolve the work folder, because eqcheck refuses a path through a symbolic
# link and any input in its own folder
mkdir -p "$work_arg"
work=$(realpath "$work_arg")
rm -rf "$work/netlist" "$work/release"
mkdir -p "$work/netlist/in" "$work/release/in"

libs=()
for group in INVBUF_LVT_SS_nldm_220122.lib.gz AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz \
    SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib; do
    libs+=("$lib_dir/asap7sc7p5t_$group")
done
lib_list=$(printf "'%s', " "${libs[@]}" | sed 's/, $//')
ref_libs=()
for lib in "${libs[@]}"; do
    ref_libs+=(--lib "$lib")
done

# Take the release RTL from git, its modules renamed so that both designs
# can be read side by side
echo "equiv-pru: release $release RTL of hib_pru into $work/release/in"
clock_gate=""
for source in "${sources[@]}"; do
    case $(basename "$source") in
        hib_clock_gate.sv) clock_gate=$source ;;
    esac
done
[ -n "$clock_gate" ] || { echo "equiv-pru: FAIL, no hib_clock_gate.sv among the sources"; exit 1; }
git show "$release:rtl/hib_pru.sv" | sed -E 's/\bhib_pru\b/hib_pru_release/; s/\bhib_pru_seed\b/hib_pru_seed_release/' \
    > "$work/release/in/hib_pru_release.sv"
git show "$release:rtl/hib_pru_seed.sv" | sed -E 's/\bhib_pru_seed\b/hib_pru_seed_release/' \
    > "$work/release/in/hib_pru_seed_release.sv"
gatesyn ref --top hib_pru_release "${ref_libs[@]}" -o "$work/release/in/ref.v" --findings "$work/release/in/ref.findings" \
    "$work/release/in/hib_pru_release.sv" "$work/release/in/hib_pru_seed_release.sv" "$clock_gate" > "$work/release/ref.log" 2>&1 \
    || { tail -20 "$work/release/ref.log"; echo "equiv-pru: FAIL, release reference"; exit 1; }

# Build a netlist of the present RTL and its reference
echo "equiv-pru: netlist of the present hib_pru"
gatesyn "$(dirname "$0")/equiv_pru_synth.tcl" "$work/netlist/in/net.v" "$threads" "${sources[@]}" > "$work/netlist/synth.log" 2>&1 \
    || { tail -20 "$work/netlist/synth.log"; echo "equiv-pru: FAIL, netlist"; exit 1; }
gatesyn ref --top hib_pru "${ref_libs[@]}" -o "$work/netlist/in/ref.v" --findings "$work/netlist/in/ref.findings" \
    "${sources[@]}" > "$work/netlist/ref.log" 2>&1 \
    || { tail -20 "$work/netlist/ref.log"; echo "equiv-pru: FAIL, present reference"; exit 1; }
cp "$work/netlist/in/net.v" "$work/release/in/net.v"

# Write a job: folder, golden top, then the keys of its claim
write_job() {
    local folder=$1 top=$2
    shift 2
    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/net.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: 'hib_pru'"
        echo "liberty_files: [$lib_list]"
        echo "coarse_cells: true"
        echo "clock: ['clk']"
        echo "constants: {scan_en: 0}"
        printf '%s\n' "$@"
        echo "report_json: report.json"
        echo "log_file: eqcheck.log"
        echo "budget_wall_s: $wall_s"
        echo "threads: $threads"
    } > "$folder/job.yaml"
}

# Report the verdict of one job and stop unless it passed
verdict() {
    local step=$1 status=$2 folder=$3
    tail -3 "$folder/eqcheck.out" | sed -n 's/.*\] Verdict: /equiv-pru: eqcheck: /p' | cut -c1-400
    case $status in
        0) echo "equiv-pru: $step: PASS ($(( $(date +%s) - start )) s)" ;;
        1) echo "equiv-pru: FAIL, $step: not equivalent ($(( $(date +%s) - start )) s)"; exit 1 ;;
        2) echo "equiv-pru: FAIL, $step: no answer within the budget ($(( $(date +%s) - start )) s)"; exit 2 ;;
        *) echo "equiv-pru: FAIL, $step: eqcheck exit $status ($(( $(date +%s) - start )) s)"; exit "$status" ;;
    esac
}

# Step 1: the netlist against the present RTL, register by register
echo "equiv-pru: netlist against the present RTL"
write_job "$work/netlist" hib_pru "mode: replace"
status=0
(cd "$work/netlist" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
verdict "netlist against the present RTL" $status "$work/netlist"

# Step 2: the netlist against the release RTL from reset, with registers
# free to move. The stage registers have no reset, so each may take any
# value once the reset ends, in either design.
echo "equiv-pru: netlist against the release $release RTL from reset"
write_job "$work/release" hib_pru_release "mode: reset" "reset: {rst: 1}" "reset_cycles: 2" \
    "unset_registers: chosen_after_reset"
status=0
(cd "$work/release" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
verdict "netlist against the release RTL" $status "$work/release"

echo "equiv-pru: PASS, hib_pru equals its release $release RTL from reset ($(( $(date +%s) - start )) s)"
