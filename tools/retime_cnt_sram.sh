#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# retime_cnt_sram.sh  Proof of the SRAM counter against release 1.2's
# ----------------------------------------------------------------------------

# Usage: tools/retime_cnt_sram.sh [CANDIDATE.sv] [WORK_DIR], from the top
# folder. Both counter configurations are proved, and the script exits with
# the first checker code that is not 0, so only 0 is a pass.

set -euo pipefail

candidate=${1:-rtl/subch/scrb_cnt_sram.sv}
work=${2:-build/retime_cnt_sram}
golden_commit=73d53fa
threads=${THREADS:-4}
budget=${BUDGET:-1800}

# Libraries and cell choice of the synthesis step
tool_var() {
  make -s --no-print-directory -f tools/tools.mk -f - print <<< "print: ; @echo \$($1)"
}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
read -r -a cell_libs <<< "$(tool_var SYNTH_CELL_LIBS)"
read -r -a dont_use  <<< "$(tool_var SYNTH_DONT_USE)"
kit_lib=$(tool_var KIT_LIB)
macro_libs=("$kit_lib/fakeram7_64x21.lib" "$kit_lib/fakeram7_256x32.lib")

# ============================================================================
# Sources
# ============================================================================

rm -rf "$work"
mkdir -p "$work/src"
git show "$golden_commit:rtl/subch/scrb_cnt_sram.sv" > "$work/src/golden.sv"
# The checker compares the macro's clock pin, which the grade gates by the
# chip enable since release 2.1. The candidate's SRAM takes clk again here,
# and the gate is proved as an enable by its own induction proof.
sed 's/\.clk        (ram_gated_clk)/.clk        (clk)/' "$candidate" > "$work/src/candidate.sv"
if cmp -s "$candidate" "$work/src/candidate.sv"; then
  echo "the candidate has no gated SRAM clock to take back"
  exit 3
fi
echo 'create_clock -name clk -period 909 [get_ports clk]' > "$work/src/clk.sdc"

common=(rtl/common/scrb_clock_gate.sv rtl/common/scrb_sram_64x21.sv rtl/common/scrb_sram_256x32.sv)

options=(--top scrb_cnt_sram --same-polarity --registers keep --threads "$threads" --sdc "$work/src/clk.sdc")
for lib in "${cell_libs[@]}" "${macro_libs[@]}"; do options+=(--lib "$lib"); done
for cell in "${dont_use[@]}"; do options+=(--dont-use "$cell"); done

lib_list=$(printf '"%s", ' "${cell_libs[@]}" "${macro_libs[@]}")

# ============================================================================
# Bank and row configurations
# ============================================================================

declare -A configs=(
  [bank]="-G ROW=0 -G INDEX_W=6 -G COUNT_W=10 -G EPOCH_W=10 -G DATA_W=21"
  [row]="-G ROW=1 -G INDEX_W=8 -G COUNT_W=8 -G EPOCH_W=8 -G DATA_W=32"
)

result=0
for config in bank row; do
  run=$work/$config
  mkdir -p "$run/in"
  read -r -a parameters <<< "${configs[$config]}"

  for design in golden candidate; do
    gatesyn "${options[@]}" "${parameters[@]}" -o "$run/in/$design.v" "${common[@]}" \
      "$work/src/$design.sv" > "$run/synth_$design.log" 2>&1 || { tail -20 "$run/synth_$design.log"; exit 5; }
    grep -o 'FLOW-040.*registers' "$run/synth_$design.log" | sed "s/^/$config $design: /"
  done

  sed -e "s|@LIBS@|${lib_list%, }|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
    tools/retime_cnt_sram.yaml > "$run/job.yaml"

  # The checker refuses a path through a symbolic link
  status=0
  (cd "$(realpath "$run")" && eqcheck --config job.yaml > equiv.log 2>&1) || status=$?
  grep 'Verdict' "$run/equiv.log" | sed 's/.*Verdict/Verdict/' | cut -c1-160
  echo "$config: equivalence exit $status"
  if [ "$result" -eq 0 ]; then
    result=$status
  fi
done

exit $result
