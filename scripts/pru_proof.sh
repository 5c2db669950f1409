#!/bin/bash
# PRU proof against release 1.2's PRU

set -u

pru=${PROOF_PRU:-rtl/hib_pru.sv}
work=${PROOF_WORK:-build/pru-proof}
release=${PROOF_RELEASE:-d1823a9}
threads=${PROOF_THREADS:-4}
timeout=${PROOF_TIMEOUT:-600}
fault=${PROOF_FAULT:-}
build_model=${PROOF_BUILD_MODEL:?the command that compiles a sweep is not set}

# Faults of the present PRU, each with the part that must fail on it
declare -A fault_edit fault_part
fault_edit[round]='s/x_i <= 32.((upper_i + lower_i + 39.d64) >> 7);/x_i <= 32'"'"'((upper_i + lower_i + 39'"'"'d65) >> 7);/'
fault_part[round]="stages 2 to 3, pass 0, x_i against the reference, present"
fault_edit[low-row]='s/logic \[21:0\] t_low7;/logic [19:0] t_low7;/'
fault_part[low-row]="stages 7 to 8"
fault_edit[borrow]='s/32.d98304 - 32.(q8) \* 32.(t8\[21:14\])/32'"'"'d98305 - 32'"'"'(q8) * 32'"'"'(t8[21:14])/'
fault_part[borrow]="stages 9 to 10, k10"
fault_edit[round-up]='s/(t8\[13:0\] != 14.d0 ? 32.(q8) : 32.d0)/(t8[12:0] != 13'"'"'d0 ? 32'"'"'(q8) : 32'"'"'d0)/'
fault_part[round-up]="stage 9, t8[13:0] only through its OR, present"
fault_edit[map-sign]='s/a_sign ? -(/a_sign ? (/'
fault_part[map-sign]="chunk map against whole products, 2-bit chunks"
fault_edit[gate]='s/\.enable      ((valid\[3\] \&\& tag\[3\]\.slot == 2.(s)/.enable      ((valid[4] \&\& tag[3].slot == 2'"'"'(s)/'
fault_part[gate]="control"

# Write release 1.2's PRU from git under its own module names
rm -rf "$work"
mkdir -p "$work/rtl"
echo "pru_proof: release PRU from commit $release, present PRU $pru"
git show "$release:rtl/hib_pru.sv" | sed -E 's/\bhib_pru\b/hib_pru_release/; s/\bhib_pru_seed\b/hib_pru_seed_release/' \
  > "$work/rtl/release_hib_pru.sv"
git show "$release:rtl/hib_pru_seed.sv" | sed -E 's/\bhib_pru_seed\b/hib_pru_seed_release/' > "$work/rtl/release_hib_pru_seed.sv"
if ! grep -q '^module hib_pru_release (' "$work/rtl/release_hib_pru.sv"; then
  echo "pru_proof: FAIL, no hib_pru at $release"
  exit 1
fi
cp "$pru" "$work/rtl/hib_pru.sv" || { echo "pru_proof: FAIL, no PRU $pru"; exit 1; }
cp rtl/hib_pru_seed.sv rtl/hib_clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.v tests/pru_control_proof.sv \
  tests/pru_control_proof.sby "$work/rtl/" || { echo "pru_proof: FAIL, proof files missing"; exit 1; }
mkdir -p "$work/maps"
cp tests/pru_byte_products.v tests/pru_chunk_products.v tests/pru_cut_products.v tests/pru_product_maps.sv \
  tests/pru_x_reference.sv tests/pru_k_sweep.cpp "$work/maps/" || { echo "pru_proof: FAIL, proof files missing"; exit 1; }

# Put the fault into the copy and run only the part that must fail
only=()
if [ -n "$fault" ]; then
  if [ -z "${fault_edit[$fault]:-}" ]; then
    echo "pru_proof: FAIL, no fault $fault"
    exit 1
  fi
  # A map fault goes into the proof's copy of the chunk map
  target=$work/rtl/hib_pru.sv
  original=$pru
  case $fault in
    map-*) target=$work/maps/pru_chunk_products.v; original=tests/pru_chunk_products.v ;;
  esac
  sed -i "${fault_edit[$fault]}" "$target"
  if cmp -s "$original" "$target"; then
    echo "pru_proof: FAIL, the fault $fault changed no line"
    exit 1
  fi
  diff "$original" "$target" | sed -n 's/^> *\(.*\)/pru_proof: fault line: \1/p'
  only=(--only "${fault_part[$fault]}")
fi

# Control: valids, tags, clock gate enables and outputs, by induction
control=PASS
if [ -z "$fault" ] || [ "${fault_part[$fault]}" = control ]; then
  echo "pru_proof: control by k-induction"
  start=$(date +%s)
  (cd "$work/rtl" && timeout "$timeout" sby -f pru_control_proof.sby prove > control.log 2>&1)
  code=$?
  status=$(cut -d' ' -f1 "$work/rtl/pru_control_proof_prove/status" 2>/dev/null)
  grep -E "summary: +(failed assertion|engine_[0-9]+ .* returned|successful proof)" "$work/rtl/control.log" \
    | sed "s/^SBY *[0-9:]* \[[a-z_]*\] summary: */pru_proof: control: /"
  if [ "$code" -eq 0 ] && [ "$status" = PASS ] && grep -q "summary: successful proof by k-induction" "$work/rtl/control.log"; then
    echo "pru_proof: control: PROVED in $(( $(date +%s) - start )) s"
  else
    control=${status:-ERROR}
    echo "pru_proof: control: $control after $(( $(date +%s) - start )) s (exit $code), see $work/rtl/control.log"
  fi
fi

# Data: stage by stage
data=PASS
if [ -z "$fault" ] || [ "${fault_part[$fault]}" != control ]; then
  python3 scripts/pru_proof.py --work "$work/data" --threads "$threads" --sweep-threads "$threads" --timeout "$timeout" \
    --build-model "$build_model" --maps "$work/maps" "${only[@]}" \
    --release "$work/rtl/release_hib_pru.sv" "$work/rtl/release_hib_pru_seed.sv" "$work/rtl/hib_clock_gate.sv" \
      "$work/rtl/ICGx1_ASAP7_75t_L.v" \
    --present "$work/rtl/hib_pru.sv" "$work/rtl/hib_pru_seed.sv" "$work/rtl/hib_clock_gate.sv" "$work/rtl/ICGx1_ASAP7_75t_L.v" \
    | tee "$work/data.log"
  [ "${PIPESTATUS[0]}" -eq 0 ] || data=FAIL
fi

# The fault must fail its own part, with a difference rather than no answer
if [ -n "$fault" ]; then
  part=${fault_part[$fault]}
  if [ "$part" = control ]; then
    if [ "$control" = FAIL ]; then
      echo "pru_proof: PASS, the control proof fails on the fault $fault"
      exit 0
    fi
  elif grep -qF "pru_proof: $part: FAIL in" "$work/data.log"; then
    echo "pru_proof: PASS, $part fails on the fault $fault"
    exit 0
  fi
  echo "pru_proof: FAIL, the proof did not fail on the fault $fault"
  exit 1
fi

if [ "$control" = PASS ] && [ "$data" = PASS ]; then
  echo "pru_proof: PASS, $pru equals release $release's PRU in control and in every part of the data"
  exit 0
fi
echo "pru_proof: FAIL, control $control, data $data"
exit 1
