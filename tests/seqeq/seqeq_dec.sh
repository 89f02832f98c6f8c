#!/bin/bash
# ----------------------------------------------------------------------------
# seqeq_dec.sh  Decoder against release 1.2's, by sequential equivalence
# ----------------------------------------------------------------------------

# Usage: tests/seqeq/seqeq_dec.sh WORK_DIR [--bad], from the top folder.
# Exits 0 when the two decoders are proved equal, 1 when a difference is
# found, and 2 with no answer. With --bad the candidate repairs the device
# after the one named, and the proof must find the difference.

set -euo pipefail

work=$1
bad=${2:-}
release=73d53fa
seconds=${SEQEQ_TIMEOUT:-900}

units="rtl/subch/scrb_rs_pkg.sv rtl/subch/scrb_rs_syndrome.sv rtl/subch/scrb_rs_locate.sv
       rtl/subch/scrb_rs_correct.sv rtl/subch/scrb_rs_merge.sv rtl/common/scrb_clock_gate.sv
       rtl/subch/scrb_dec.sv"

# ============================================================================
# Sources
# ============================================================================

rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate"
for file in $units; do
  git show "$release:$file" > "$work/golden/$(basename "$file")"
  cp "$file" "$work/candidate/"
done

if [ "$bad" = "--bad" ]; then
  sed -i "s/(repair_device == RS_DEVICE_BITS'(device))/(repair_device == RS_DEVICE_BITS'(device + 1))/" \
    "$work/candidate/scrb_rs_correct.sv"
  if cmp -s "$work/candidate/scrb_rs_correct.sv" rtl/subch/scrb_rs_correct.sv; then
    echo "seqeq_dec: the bad candidate's edit found nothing to change" >&2
    exit 6
  fi
fi

# scan_en reaches only the clock gates' test enable, and is held low in both
# copies as in the layout's equivalence job
for design in golden candidate; do
  sed -i "s/\.test_enable (scan_en)/.test_enable (1'b0)/" "$work/$design/scrb_dec.sv"
  if [ "$(grep -c "\.test_enable (1'b0)" "$work/$design/scrb_dec.sv")" -ne 6 ]; then
    echo "seqeq_dec: the $design decoder does not have six clock gates on scan_en" >&2
    exit 6
  fi
done

# ============================================================================
# Single-clock models
# ============================================================================

# Every register and the clock gates' latches become logic of one global
# clock, with clk as an input that may toggle in any step. Both copies start
# with every register at zero.
for design in golden candidate; do
  dir=$work/$design
  cat > "$work/$design.ys" <<SCRIPT
read_slang --timescale 1ns/1ps --top scrb_dec $dir/scrb_rs_pkg.sv $dir/scrb_rs_syndrome.sv $dir/scrb_rs_locate.sv $dir/scrb_rs_correct.sv $dir/scrb_rs_merge.sv $dir/scrb_clock_gate.sv $dir/scrb_dec.sv tests/lockstep/lockstep_cells.sv
hierarchy -top scrb_dec
proc
flatten
opt_clean
clk2fflogic
setundef -zero -init
opt -fast
techmap
opt -fast
abc -g AND
aigmap
opt_clean
write_aiger -zinit $work/$design.aig
SCRIPT
  yosys -q -l "$work/$design.log" "$work/$design.ys" > /dev/null || { tail -20 "$work/$design.log"; exit 5; }
done

# ============================================================================
# Proof
# ============================================================================

# The inputs and outputs of both models pair by position, since both come
# from the same port list.
status=0
timeout "$seconds" yosys-abc -c "read_aiger $work/golden.aig; print_stats; read_aiger $work/candidate.aig; print_stats; dsec -v $work/golden.aig $work/candidate.aig" \
  > "$work/dsec.log" 2>&1 || status=$?
grep -E 'i/o =|Networks are|Property' "$work/dsec.log" | sed 's/\x1b\[[0-9;]*m//g'
if [ $status -ne 0 ]; then
  echo "seqeq_dec: the solver ended with exit $status (124 is the time limit of $seconds s)"
  exit 2
fi
if grep -q 'Networks are equivalent' "$work/dsec.log"; then
  exit 0
elif grep -q 'Networks are NOT EQUIVALENT' "$work/dsec.log"; then
  exit 1
fi
exit 2
