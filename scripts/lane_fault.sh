#!/bin/bash
# Faulty copy of the lane

set -u

fault=${1:-}
out=${2:-}
lane=${FAULT_LANE:-rtl/hib_lane.sv}

case "$fault" in
  offset)
    # Leave row 0's offset out of the constant row (2^16 on every real part)
    edit="s/^    total = 32'd0;\$/    total = 32'h1_0000;/"
    ;;
  constant_one)
    # Add 1 to the constant row, so that the lemma fails on every product
    edit="s/^    total = 32'd0;\$/    total = 32'd1;/"
    ;;
  minus_row)
    # Leave minus_b out of the +1 of row 9, which follows the negative row 8
    edit="s/^    \/\/ Add the +1 of both top rows/    rows[9][4] = digits_b[6];\n&/"
    ;;
  or_bit)
    # Form bit 10 of the constant row as an OR
    edit="s/rows\[12\]\[10\] = digits_a\[12\] ^ digits_b\[12\] ^ minus_b;/rows[12][10] = digits_a[12] | (digits_b[12] ^ minus_b);/"
    ;;
  coupling)
    # Flip a bit of product a's row 2 where sample bit 4 of both products is 1
    edit="s/^    return rows;\$/    rows[2][12] = rows[2][12] ^ (digits_a[5] \& digits_b[5]);\n&/"
    ;;
  adder)
    # Give sum bit 20 of every full adder as 0 for three ones
    edit="s/^    return a ^ b ^ c;\$/    return (a ^ b ^ c) ^ (a \& b \& c \& 32'h0010_0000);/"
    ;;
  tree)
    # Give one sum bit of the third level's first group as an OR
    edit="s/^          next\[2 \* g + 1\] = carry3(rows\[3 \* g\], rows\[3 \* g + 1\], rows\[3 \* g + 2\]);\$/&\n          if (level == 2 \&\& g == 0) next[0][15] = rows[0][15] | rows[1][15] | rows[2][15];/"
    ;;
  wiring)
    # Form tree_i with minus_b at 0
    edit="s/^  assign rows_i = product_rows(coef_i, sample_i, coef_q, sample_q, 1'b1);\$/  assign rows_i = product_rows(coef_i, sample_i, coef_q, sample_q, 1'b0);/"
    ;;
  *)
    echo "lane_fault: FAIL, no fault '$fault' (offset, constant_one, minus_row, or_bit, coupling, adder, tree or wiring)"
    exit 1
    ;;
esac

if [ -z "$out" ]; then
  echo "lane_fault: FAIL, no output file for $fault"
  exit 1
fi
mkdir -p "$(dirname "$out")"
sed "$edit" "$lane" > "$out" || { echo "lane_fault: FAIL, $fault not written"; exit 1; }

# Refuse a copy that the edit left unchanged or changed in more than one place
changed=$(diff "$lane" "$out" | grep -c '^>')
if [ "$changed" -ne 1 ]; then
  echo "lane_fault: FAIL, $fault changed $changed lines of $lane, not 1"
  exit 1
fi
diff "$lane" "$out" | sed -n "s/^> *\(.*\)/lane_fault: $fault: \1/p"
