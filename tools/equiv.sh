#!/bin/bash
# Equivalence of a layout netlist with the RTL
#
# Usage: tools/equiv.sh [--certificate FILE] [--expect-difference NAME]...
#                       [--rename SPARES | --cut SPARES] WORK_DIR NETLIST FLOW_NETLIST SDC THREADS RTL...
set -euo pipefail

# Take the certificate of step 2 and, for a failing case, the name that
# must differ
certificate=$(dirname "$0")/equiv_synth.cert.tar.xz
expected=()
rename=""
cut=""
while [ $# -gt 0 ]; do
    case $1 in
        --certificate) certificate=$2; shift 2 ;;
        --expect-difference) expected+=("$2"); shift 2 ;;
        --rename) rename=$(realpath "$2"); shift 2 ;;
        --cut) cut=$(realpath "$2"); shift 2 ;;
        *) break ;;
    esac
done
[ $# -ge 6 ] || { echo "equiv: FAIL, usage: $0 [--certificate FILE] [--expect-difference NAME]... [--rename SPARES | --cut SPARES] WORK_DIR NETLIST FLOW_NETLIST SDC THREADS RTL..."; exit 1; }

work_arg=$1
netlist=$(realpath "$2")
flow_netlist=$(realpath "$3")
sdc=$4
threads=$5
shift 5
sources=("$@")

top=hibiscus_prc
wall_s=${EQUIV_WALL_S:-900}
search_wall_s=${EQUIV_SEARCH_WALL_S:-900}
certificate_name=$certificate
certificate=$(realpath "$certificate")
lib_dir=$PLATFORM_DIR/lib/NLDM
start=$(date +%s)

# Resolve the work folder, because eqcheck refuses a path through a symbolic
# link and any input in its own folder
mkdir -p "$work_arg"
work=$(realpath "$work_arg")
rm -rf "$work/layout" "$work/synth"
mkdir -p "$work/layout/in" "$work/synth/in"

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
lib_list=$(printf "'%s', " "${libs[@]}" | sed 's/, $//')

# Copy a netlist without fill, tap and decap cells, and with scan_out as an
# internal wire, because synthesis ties it to 0 and the layout drives the chains
strip_netlist() {
    sed -E -e '/^module /,/\);/ s/([ (])scan_out, */\1/' \
        -e 's/^( *)output +(\[7:0\] +)?scan_out;/\1wire \2scan_out;/' \
        -e '/^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$/d' "$1" > "$2"
    grep -qE '^ *wire +\[7:0\] +scan_out;' "$2" || { echo "equiv: FAIL, no scan_out port in $1"; exit 1; }
}

# Take the free spare cells out of a routed copy, and hold each free spare
# flop's QN net at 1, the value that its tied D gives it. They are not in
# the netlist of synthesis, and with scan_en at 0 a spare flop reaches only
# the next flop's scan input, which eqcheck would still count as resting on
# a register without a partner. A spare gate with its output on a net, or a
# spare flop with D off its tie net, is in use and stays.
strip_spares() {
    python3 - "$1" <<'EOF_PY' || { echo "equiv: FAIL, spare cells of $1 not taken out"; exit 1; }
import re
import sys

path = sys.argv[1]
text = open(path).read()
cell = re.compile(r"^ *[A-Za-z0-9_]+ (spare_(\d+)_(\d+)_([a-z0-9]+)) \((.*?)\);\n", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
spares = {}
for match in cell.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(5)) if net.strip()}
    spares[match.group(1)] = (match.group(4), f"spare_{match.group(2)}_{match.group(3)}_low", pins)

# Find the free ones, then the tie cells that no kept cell reads
free = set()
for name, (kind, low, pins) in spares.items():
    if kind == "flop" and pins.get("D") == low:
        free.add(name)
    elif kind not in ("flop", "tie") and "Y" not in pins:
        free.add(name)
kept_reads = set()
for name, (kind, low, pins) in spares.items():
    if name not in free and kind != "tie":
        kept_reads.update(net for net in pins.values() if net == low)
for match in re.finditer(r"^ *[A-Za-z0-9_]+ ((?!spare_)\S+) \((.*?)\);\n", text, re.M | re.S):
    kept_reads.update(net for _, net in pin.findall(match.group(2)) if re.fullmatch(r"spare_\d+_\d+_low", net.strip()))
for name, (kind, low, pins) in spares.items():
    if kind == "tie" and low not in kept_reads:
        free.add(name)

held = [spares[name][2]["QN"] for name in sorted(free) if spares[name][0] == "flop" and "QN" in spares[name][2]]
text = cell.sub(lambda match: "" if match.group(1) in free else match.group(0), text)
end = text.rindex("endmodule")
text = text[:end] + "".join(f" assign {net} = 1'b1;\n" for net in held) + text[end:]
open(path, "w").write(text)
print(f"equiv: {len(free)} free spare cells of {len(spares)} taken out of the routed copy, "
      f"{len(held)} spare flop outputs held at 1")
EOF_PY
}

# Give each spare flop in use the name of its RTL register in the synthesized
# netlist, in the proof's copy only, from the list of spares that the
# metal-only change stage writes (spare, register, pins)
rename_spares() {
    python3 - "$1" "$2" "$3" <<'EOF_PY' || { echo "equiv: FAIL, spare flops of $1 not renamed from $2"; exit 1; }
import re
import sys

path, spares, flow = sys.argv[1:4]
text = open(path).read()
flow_text = open(flow).read()
count = 0
for line in open(spares):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 3:
        sys.exit(f"equiv: unparsed line in {spares}: {line.strip()}")
    spare, register = fields[0], fields[1]
    if register == "-":
        continue
    names = set(re.findall(r"\\" + re.escape(register) + r"\$\S+", flow_text))
    if len(names) != 1:
        sys.exit(f"equiv: register {register} is {len(names)} cells of {flow}")
    text, hits = re.subn(r"(?m)^( *[A-Za-z0-9_]+ )" + re.escape(spare) + r" \(", lambda m: m.group(1) + names.pop() + " (", text)
    if hits != 1:
        sys.exit(f"equiv: spare {spare} is {hits} cells of {path}")
    count += 1
if not count:
    sys.exit(f"equiv: {spares} lists no spare flop")
open(path, "w").write(text)
print(f"equiv: {count} spare flops in use renamed after their registers in the routed copy")
EOF_PY
}

# Take each spare flop in use out of the routed copy and give its output to a
# new input port, which the synthesized copy gains unread. Against an RTL
# without the flops' registers, this lets the other registers pair, so that
# the proof can end in a difference where the flops' outputs are read.
cut_spares() {
    python3 - "$1" "$2" "$3" <<'EOF_PY' || { echo "equiv: FAIL, spare flops of $1 not cut from $3"; exit 1; }
import re
import sys

routed, synth, spares = sys.argv[1:4]
cell = re.compile(r"^ *[A-Za-z0-9_]+ (\S+) \((.*?)\);\n", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
text = open(routed).read()
ports = []
for line in open(spares):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 3:
        sys.exit(f"equiv: unparsed line in {spares}: {line.strip()}")
    spare, register = fields[0], fields[1]
    if register == "-":
        continue
    found = [m for m in cell.finditer(text) if m.group(1) == spare]
    if len(found) != 1:
        sys.exit(f"equiv: spare {spare} is {len(found)} cells of {routed}")
    pins = dict((name, net.strip()) for name, net in pin.findall(found[0].group(2)))
    port = "cut_" + re.sub(r"\W+", "_", register).strip("_")
    text = text[:found[0].start()] + f" assign {pins['QN']} = {port};\n" + text[found[0].end():]
    ports.append(port)
if not ports:
    sys.exit(f"equiv: {spares} lists no spare flop")

def add_ports(path, body):
    module = re.compile(r"^module hibiscus_prc ?\(", re.M)
    if len(module.findall(body)) != 1:
        sys.exit(f"equiv: no single module hibiscus_prc in {path}")
    body = module.sub("module hibiscus_prc (" + ", ".join(ports) + ", ", body)
    header = body.index(");", body.index("module hibiscus_prc (")) + 2
    body = body[:header] + "".join(f"\n input {port};" for port in ports) + body[header:]
    open(path, "w").write(body)

add_ports(routed, text)
add_ports(synth, open(synth).read())
print(f"equiv: {len(ports)} spare flops in use cut out of the routed copy, their outputs on new inputs of both copies")
EOF_PY
}

# List every compare point of a failed paired job in FOLDER/points.txt, by
# one sweep of the same job. The failed proof names only the points that its
# witnesses reached.
sweep_points() {
    local folder=$1 status=0
    { grep -vE '^(report_json|log_file):' "$folder/job.yaml"; echo "search: points"
      echo "report_json: points.json"; echo "log_file: points.log"; } > "$folder/points.yaml"
    (cd "$folder" && eqcheck --config points.yaml > points.out 2>&1) || status=$?
    python3 - "$folder/points.json" > "$folder/points.txt" <<'EOF_PY' || { echo "equiv: FAIL, no list of points in $folder/points.json (eqcheck exit $status)"; exit 1; }
import json
import sys

report = json.load(open(sys.argv[1]))
points = [item.split(" ", 1)[1] for reason in report["reasons"] for item in reason.get("objects", [])
          if item.startswith("differs ")]
if not points:
    sys.exit(1)
print("\n".join(points))
EOF_PY
    sed -n 's/.*\] Verdict: [A-Z-]* (exit [0-9]*): points-left /equiv: sweep: /p' "$folder/points.out" | cut -c1-200
    echo "equiv: differs at $(paste -sd ' ' "$folder/points.txt" | sed 's/ /, /g')"
}

# Report the verdict of one job and stop unless it passed. A failing case
# passes only where the proof ends in a difference that names the expected
# signal.
verdict() {
    local step=$1 status=$2 folder=$3 points
    tail -3 "$folder/eqcheck.out" | sed -n 's/.*\] Verdict: /equiv: eqcheck: /p' | cut -c1-400
    points=$(sed -n 's/.*\] Found difference for PO: \(.*\) (index [0-9]*)$/\1/p' "$folder/eqcheck.out")
    if [ $status -eq 1 ] && grep -q '^registers: paired' "$folder/job.yaml" 2>/dev/null; then
        sweep_points "$folder"
        points+=$'\n'$(cat "$folder/points.txt")
    elif [ -n "$points" ]; then
        echo "equiv: differs at $(echo $points | sed 's/ /, /g')"
    fi
    if [ ${#expected[@]} -gt 0 ] && [ $status -eq 1 ]; then
        for name in "${expected[@]}"; do
            grep -qF "$name" <<< "$points" || { echo "equiv: FAIL, $step: not equivalent, but not at $name"; exit 1; }
        done
        echo "equiv: PASS, $step differs at ${expected[*]} as expected ($(( $(date +%s) - start )) s)"
        exit 0
    fi
    case $status in
        0) echo "equiv: $step: PASS ($(( $(date +%s) - start )) s)" ;;
        1) echo "equiv: FAIL, $step: not equivalent ($(( $(date +%s) - start )) s)"; exit 1 ;;
        2) echo "equiv: FAIL, $step: no answer within the budget ($(( $(date +%s) - start )) s)"; exit 2 ;;
        *) echo "equiv: FAIL, $step: eqcheck exit $status ($(( $(date +%s) - start )) s)"; exit "$status" ;;
    esac
}

# Step 1: routed netlist against the synthesized netlist, gate to gate. The
# layout keeps every register name, so registers are paired. scan_en is held
# at 0. The control rule is off, because it counts each scan input pin as a
# reader that synthesis lacks.
echo "equiv: routed netlist $netlist against $flow_netlist"
layout=$work/layout
strip_netlist "$flow_netlist" "$layout/in/synth.v"
strip_netlist "$netlist" "$layout/in/routed.v"
[ -z "$rename" ] || rename_spares "$layout/in/routed.v" "$rename" "$flow_netlist"
[ -z "$cut" ] || cut_spares "$layout/in/routed.v" "$layout/in/synth.v" "$cut"
strip_spares "$layout/in/routed.v"
echo "equiv: $(grep -cE '^ *([A-Za-z0-9]+_ASAP7_75t_[A-Z]+|fake[a-z0-9_]+) ' "$layout/in/routed.v") cells in the routed copy"
{
    echo "input_paths: ['in/synth.v', 'in/routed.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$lib_list]"
    echo "registers: paired"
    echo "mode: strict"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "budget_wall_s: $wall_s"
    echo "threads: $threads"
} > "$layout/job.yaml"
status=0
(cd "$layout" && eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
verdict "routed against synthesized" $status "$layout"

# Step 2: synthesized netlist against the RTL, scan_out included
echo "equiv: synthesized netlist $flow_netlist against the RTL"
synth=$work/synth
ref_libs=()
for lib in "${libs[@]}"; do
    ref_libs+=(--lib "$lib")
done
gatesyn ref --top $top "${ref_libs[@]}" -o "$synth/in/ref.v" --findings "$synth/in/ref.findings" \
    --threads "$threads" "${sources[@]}" > "$synth/ref.log" 2>&1 \
    || { tail -20 "$synth/ref.log"; echo "equiv: FAIL, reference"; exit 1; }
cp "$flow_netlist" "$synth/in/net.v"

# Write the job with the reset held through the three stages of the reset
# pipeline and the first edge behind them. The reference reads past the end
# of a payload array (SV-276), which it gives as x, so an x of the reference
# may take any value.
write_job() {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$lib_list]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 4"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "threads: $threads"
}

# Check the kept certificate of this proof first. The search takes about
# 13 minutes on 8 threads, because the PRU gain products (u_pru.low_i and
# low_q) stay open on the stages and fall to a search of the whole design.
status=1
if [ -f "$certificate" ]; then
    echo "equiv: checking the kept certificate $certificate"
    { write_job; echo "budget_wall_s: $wall_s"; } > "$synth/check.yaml"
    mkdir -p "$synth/certificate"
    tar -xJf "$certificate" -C "$synth/certificate" --strip-components=1
    status=0
    (cd "$synth" && eqcheck --config check.yaml --check "$synth/certificate" > eqcheck.out 2>&1) || status=$?
    [ $status -eq 0 ] || echo "equiv: the certificate does not serve (eqcheck exit $status), so the proof is searched"
fi

# Search the proof with the inner synthesis stages as hints, and keep its
# certificate
if [ $status -ne 0 ]; then
    echo "equiv: synthesis with stages into $synth/in/synth"
    gatesyn "$(dirname "$0")/equiv_synth.tcl" "$synth/in/synth" "$threads" "$sdc" "${sources[@]}" > "$synth/synth.log" 2>&1 \
        || { tail -20 "$synth/synth.log"; echo "equiv: FAIL, synthesis with stages"; exit 1; }
    if cmp -s "$synth/in/synth/$top.v" "$flow_netlist"; then
        echo "equiv: the stages come from a netlist equal to the flow's"
    else
        echo "equiv: warning, the netlist of the stages differs from $flow_netlist, so the hints fit less"
    fi
    { write_job; echo "hints: ['in/synth/stages']"; echo "budget_wall_s: $search_wall_s"; } > "$synth/job.yaml"
    rm -rf "$synth/certificate"
    echo "equiv: eqcheck --config $synth/job.yaml, up to $search_wall_s s"
    status=0
    (cd "$synth" && eqcheck --config job.yaml --keep "$synth/certificate" > eqcheck.out 2>&1) || status=$?
    if [ $status -eq 0 ]; then
        tar -cJf "$work/$(basename "$certificate")" -C "$synth" certificate
        echo "equiv: a new certificate stands in $work/$(basename "$certificate"); commit it as $certificate_name"
    fi
fi
verdict "synthesized against the RTL" $status "$synth"

[ ${#expected[@]} -eq 0 ] || { echo "equiv: FAIL, the proof passed, where ${expected[*]} must differ"; exit 1; }
echo "equiv: PASS, $netlist equals the RTL ($(( $(date +%s) - start )) s)"
