#!/usr/bin/env bash
# The G7 ECO's patches and hand mutants of its gating, each on a copy of the RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${BUILD:-build}/eco/g7_mutants
rm -rf "$work"
mkdir -p "$work"
failed=0

# A copy of rtl/ with one patch applied, as the ECO's make will apply it
copy() {
  local name=$1
  local patch=$2

  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/"
  (cd "$work/$name" && patch -s -p1) < "$patch"
}

# Change one file of a copy with sed; a change that matches nothing fails
mutate() {
  local name=$1
  local file=$2
  local expression=$3
  local path=$work/$name/rtl/$file

  cp "$path" "$path.before"
  sed -i "$expression" "$path"
  if cmp -s "$path" "$path.before"; then
    echo "FAIL  $name: the mutation did not change $file"
    failed=1
  fi
  rm "$path.before"
}

# Run the bench on a copy and compare the outcome with the one required. A required
# failure may also have to show a given text in the run's log.
bench() {
  local name=$1
  local required=$2
  local text=$3
  shift 3
  local outcome=pass

  RTL_FILES="$(ls "$work/$name"/rtl/*.sv)" BENCH_OUT=$work/$name/bench \
    tests/bench/run "$@" > "$work/$name.txt" 2>&1 || outcome=fail
  local first
  first=$(grep -hE 'Assertion failed|BENCH FAIL|%Error|build failed' "$work/$name/bench/verilator"/*.log \
          "$work/$name.txt" 2>/dev/null | head -1 || true)

  if [ "$outcome" != "$required" ]; then
    echo "FAIL  $name: $outcome where $required is required, see $work/$name.txt"
    failed=1
  elif [ -n "$text" ] && ! grep -qF "$text" "$work/$name/bench/verilator"/*.log; then
    echo "FAIL  $name: failed, but without '$text', see $work/$name.txt"
    failed=1
  else
    echo "PASS  $name: $outcome as required${first:+ ($first)}"
  fi
}

# The check alone, on the released logic
copy check_alone eco/g7/assertion.patch
bench check_alone fail "Assertion failed in tb_elko_orf.dut.u_part0.g_sram_check[" test=power

# The whole patch, every run
copy patched eco/g7/rtl.patch
bench patched pass ""

# Mutants of the new gating
copy and_to_or eco/g7/rtl.patch
mutate and_to_or orf_part.sv 's/= bank_enable\[b\] && rst_n;/= bank_enable[b] || rst_n;/'
bench and_to_or fail "" test=power

copy stuck_at_one eco/g7/rtl.patch
mutate stuck_at_one orf_part.sv "s/= bank_enable\\[b\\] && rst_n;/= 1'b1;/"
bench stuck_at_one fail "" test=power

copy reset_inverted eco/g7/rtl.patch
mutate reset_inverted orf_part.sv 's/= bank_enable\[b\] && rst_n;/= bank_enable[b] \&\& !rst_n;/'
bench reset_inverted fail "" test=power

# The chip enable keeps the arbiter's enable and only the gate's enable is gated
copy chip_enable_ungated eco/g7/rtl.patch
mutate chip_enable_ungated orf_bank_sram.sv 's/^  input  logic        enable,$/&\n  input  logic        chip_enable,/; s/\.ce_in   (enable)/.ce_in   (chip_enable)/'
mutate chip_enable_ungated orf_part.sv 's/^        \.enable     (sram_enable\[b\]),$/&\n        .chip_enable(bank_enable[b]),/'
bench chip_enable_ungated fail "" test=power

# The gate keeps the arbiter's enable and only the chip enable is gated
copy gate_ungated eco/g7/rtl.patch
mutate gate_ungated orf_bank_sram.sv 's/^  input  logic        enable,$/&\n  input  logic        gate_enable,/; s/\.enable     (enable)/.enable     (gate_enable)/'
mutate gate_ungated orf_part.sv 's/^        \.enable     (sram_enable\[b\]),$/&\n        .gate_enable(bank_enable[b]),/'
bench gate_ungated fail "" test=power

exit $failed
