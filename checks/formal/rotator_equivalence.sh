#!/usr/bin/env bash
# cid_rotator of the tree given (default: the working tree) against the reference commit's
# usage: rotator_equivalence.sh BUILD_FOLDER [TREE]
set -u -o pipefail

build=$1
tree=${2:-.}
commit=${ROTATOR_COMMIT:-36599cf}
time_limit=${ROTATOR_TIME_LIMIT:-600}

fail() {
  echo "FAIL: $*"
  exit 1
}

rm -rf "$build"
mkdir -p "$build/before" "$build/after" "$build/products"

git rev-parse -q --verify "$commit^{commit}" > /dev/null || fail "commit $commit is not in this repository's history"
for file in cid_rotator.sv cid_sine_table.sv; do
  git show "$commit:rtl/$file" > "$build/before/$file" 2> "$build/git.log" \
    || fail "cannot read rtl/$file at $commit: $(head -n 1 "$build/git.log")"
done
cp "$tree/rtl/cid_sine_table.sv" "$build/after/" || fail "no rtl/cid_sine_table.sv in $tree"
[ -s "$tree/rtl/cid_rotator.sv" ] || fail "no rtl/cid_rotator.sv in $tree"

# Booth products, every input pair of every shape in use
# SAT did not decide a single 17 x 12 product against a * b within 600 s, so the products are checked
# exhaustively and the block proof below takes a * b in their place. Each shape is simulated as Yosys elaborates
# it for synthesis, not as Verilator reads the RTL.
shapes=$(grep -oE "cid_rotator_product #\(\.A_WIDTH\([0-9]+\), \.B_WIDTH\([0-9]+\)\)" "$tree/rtl/cid_rotator.sv" \
  | grep -oE "[0-9]+" | paste - - | sort -u)
instances=$(grep -cE "^\s*cid_rotator_product\b" "$tree/rtl/cid_rotator.sv")
[ "$(grep -cE "cid_rotator_product #\(\.A_WIDTH" "$tree/rtl/cid_rotator.sv")" -eq "$instances" ] \
  || fail "a cid_rotator_product instance without both widths given in one line"
while read -r a_width b_width; do
  [ -n "$a_width" ] || continue
  shape=$build/products/${a_width}x$b_width
  yosys -q -l "$shape.yosys.log" -p "read_slang -G A_WIDTH=$a_width -G B_WIDTH=$b_width --top cid_rotator_product \
    $tree/rtl/cid_sine_table.sv $tree/rtl/cid_rotator.sv; hierarchy -check -top cid_rotator_product; proc; \
    opt_clean; check -assert; write_verilog -noattr $shape.v" > /dev/null 2>&1 \
    || fail "the $a_width x $b_width product did not elaborate, see $shape.yosys.log"
  verilator --cc --exe --build -O3 -j 1 --top-module cid_rotator_product \
    -CFLAGS "-O2 -DA_WIDTH=$a_width -DB_WIDTH=$b_width" -Wno-fatal -Wno-lint -Wno-style --Mdir "$shape" \
    "$shape.v" checks/formal/rotator_product.cpp \
    > "$shape.build.log" 2>&1 || fail "the $a_width x $b_width product did not build, see $shape.build.log"
  timeout "$time_limit" "$shape/Vcid_rotator_product" > "$shape.log" 2>&1
  status=$?
  cat "$shape.log"
  [ $status -eq 124 ] && fail "the $a_width x $b_width check did not finish within $time_limit s"
  [ $status -eq 0 ] && grep -q "^PASS: " "$shape.log" || fail "the $a_width x $b_width product is not a * b"
done <<< "$shapes"

# The products as a * b for the block proof
checks/formal/rotator_reference.py "$tree/rtl/cid_rotator.sv" "$build/after/cid_rotator.sv" \
  || fail "cannot write the reference rotator"

export EQUIV_DIR=$build
timeout "$time_limit" yosys -q -c checks/formal/rotator_equivalence.tcl -l "$build/yosys.log" > /dev/null 2>&1
status=$?
if [ ! -s "$build/verdict.txt" ]; then
  [ $status -eq 124 ] && fail "yosys did not finish within $time_limit s, see $build/yosys.log"
  grep -m1 "ERROR" "$build/yosys.log"
  fail "yosys stopped (status $status) without a verdict, see $build/yosys.log"
fi
cat "$build/verdict.txt"
grep -q "^PASS: " "$build/verdict.txt"
