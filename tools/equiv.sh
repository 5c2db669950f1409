#!/bin/bash
# Equivalence of a layout netlist with the RTL
#
# Usage: tools/equiv.sh WORK_DIR NETLIST FLOW_NETLIST SDC THREADS RTL...
set -euo pipefail

work_arg=$1
netlist=$(realpath "$2")
flow_netlist=$3
sdc=$4
threads=$5
shift 5
sources=("$@")

top=hibiscus_prc
wall_s=${EQUIV_WALL_S:-900}
lib_dir=$PLATFORM_DIR/lib/NLDM

# Resolve the work folder, because eqcheck refuses a path through a symbolic
# link and any input in its own folder
mkdir -p "$work_arg/in"
work=$(realpath "$work_arg")
inputs=$work/in

# Gather the libraries that synthesis reads, SRAMs last
libs=()
for vt in LVT SLVT; do
    for group in INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
        OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        libs+=("$lib_dir/asap7sc7p5t_$group")
    done
done
for macro in fakeregfile_128x64 fakeram7_128x64 fakeram_256x64; do
    libs+=("$lib_dir/$macro.lib")
done

# Synthesize again with the inner stages as hints
echo "equiv: synthesis with stages into $inputs/synth"
start=$(date +%s)
gatesyn tools/equiv_synth.tcl "$inputs/synth" "$threads" "$sdc" "${sources[@]}" > "$work/synth.log" 2>&1 \
    || { tail -20 "$work/synth.log"; echo "equiv: FAIL, synthesis with stages"; exit 1; }
if cmp -s "$inputs/synth/$top.v" "$flow_netlist"; then
    echo "equiv: the stages come from a netlist equal to the flow's"
else
    echo "equiv: warning, the netlist of the stages differs from $flow_netlist, so the hints fit less"
fi

# Write the reference without the scan outputs, which the RTL ties to 0
echo "equiv: reference $inputs/ref.v"
ref_libs=()
for lib in "${libs[@]}"; do
    ref_libs+=(--lib "$lib")
done
gatesyn ref --top $top "${ref_libs[@]}" -o "$inputs/ref.v" --findings "$inputs/ref.findings" \
    --remove-port scan_out --threads "$threads" "${sources[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; echo "equiv: FAIL, reference"; exit 1; }

# Copy the netlist without fill, tap and decap cells, and with scan_out as
# an internal wire
echo "equiv: netlist copy $inputs/net.v"
awk '
    /^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$/ { next }
    header && /^ *scan_out,$/ { next }
    header && /\);$/ { header = 0 }
    /^module / { header = 1 }
    /^ *output +\[7:0\] +scan_out;$/ { sub(/output/, "wire"); found = 1 }
    { print }
    END { if (!found) exit 1 }
' "$netlist" > "$inputs/net.v" || { echo "equiv: FAIL, no scan_out port in $netlist"; exit 1; }
echo "equiv: $(grep -cE '^ *([A-Za-z0-9]+_ASAP7_75t_[A-Z]+|fake[a-z0-9_]+) ' "$inputs/net.v") cells in the copy"

# Write the job with the reset held through the three stages of the reset
# pipeline and the first edge behind them. The reference reads past the end of a payload array
# (SV-276), which it gives as x, so an x of the reference may take any value.
job=$work/job.yaml
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 4"
    echo "hints: ['in/synth/stages']"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "budget_wall_s: $wall_s"
    echo "threads: $threads"
} > "$job"

# Prove the netlist; only exit 0 passes
echo "equiv: eqcheck --config $job"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -15 eqcheck.out
elapsed=$(( $(date +%s) - start ))
case $status in
    0) echo "equiv: PASS, $netlist equals the RTL ($elapsed s)" ;;
    1) echo "equiv: FAIL, not equivalent ($elapsed s)" ;;
    2) echo "equiv: FAIL, no answer within the budget ($elapsed s)" ;;
    *) echo "equiv: FAIL, eqcheck exit $status ($elapsed s)" ;;
esac
exit $status
