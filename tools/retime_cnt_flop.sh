#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# retime_cnt_flop.sh  Proof of the rank-device counter flags
# ----------------------------------------------------------------------------

# Usage: tools/retime_cnt_flop.sh [CANDIDATE_DIR] [WORK_DIR], from the top
# folder. Exits with the first checker code that is not 0, so only 0 is a
# pass.
#
# The unit is scrb_mgmt, which holds the threshold register and the
# registered tick that the flags look ahead to. Its files are taken from
# CANDIDATE_DIR, but for the SRAM counter, which retime_cnt_sram.sh proves
# alone. Here it is a black box in every design, compared at its pins, so
# that its unreset registers do not hide the flags' relation.
#
# The flags are proved in two steps through a middle design, in which each
# flag is the same test made on the present count and threshold, without a
# register. Release 1.2 against the middle design is a change of logic alone.
# The middle design's reference, which keeps each test as a word, against the
# candidate is the move of the tests behind the count and threshold
# registers, so that the checker can pair each flag with its test.

set -euo pipefail

candidate_dir=${1:-rtl/subch}
work=${2:-build/retime_cnt_flop}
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

unit=(scrb_mgmt scrb_cnt_flop scrb_csr_slave scrb_evt_fifo scrb_stats)
common=(rtl/common/scrb_clock_gate.sv rtl/common/scrb_sram_64x21.sv rtl/common/scrb_sram_256x32.sv)

rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate" "$work/middle"
for name in "${unit[@]}" scrb_cnt_sram; do
  git show "$golden_commit:rtl/subch/$name.sv" > "$work/golden/$name.sv"
done
for name in "${unit[@]}"; do
  cp "$candidate_dir/$name.sv" "$work/candidate/$name.sv"
done
cp "$work/golden/scrb_cnt_sram.sv" "$work/candidate/"
cp "$work/candidate"/*.sv "$work/middle/"
echo 'create_clock -name clk -period 909 [get_ports clk]' > "$work/clk.sdc"

# Middle design: the flags tested on the present count and threshold
python3 - "$work/middle" <<'PY'
import re, sys
folder = sys.argv[1]

def rewrite(name, pattern, replacement):
    path = f"{folder}/{name}"
    text = open(path).read()
    text, count = re.subn(pattern, replacement, text, flags=re.S)
    if count != 1:
        sys.exit(f"middle design: {name} does not hold the expected text")
    open(path, "w").write(text)

rewrite("scrb_mgmt.sv", r"\.next_threshold\s*\(rd_threshold_next\)", ".next_threshold  (rd_threshold)")
rewrite("scrb_cnt_flop.sv",
        r"always_ff @\(posedge clk\) begin\s*if \(rst\) begin\s*primed_steady\[i\] <= 1'b0;\s*"
        r"primed_decay\[i\]\s*<= 1'b0;\s*end else begin\s*"
        r"primed_steady\[i\] <= (.*?)next_count\[i\](.*?);\s*"
        r"primed_decay\[i\]\s*<= (.*?)next_count\[i\](.*?);\s*end\s*end",
        r"assign primed_steady[i] = \1value\2;\n    assign primed_decay[i]  = \3value\4;")
PY

# ============================================================================
# Synthesis
# ============================================================================

options=(--top scrb_mgmt --same-polarity --registers keep --threads "$threads" --sdc "$work/clk.sdc"
         --blackbox scrb_cnt_sram --blackbox scrb_evt_fifo --blackbox scrb_stats --boxes-by-parameters)
libs=(--blackbox scrb_cnt_sram --blackbox scrb_evt_fifo --blackbox scrb_stats --boxes-by-parameters)
for lib in "${cell_libs[@]}" "${macro_libs[@]}"; do options+=(--lib "$lib"); libs+=(--lib "$lib"); done
for cell in "${dont_use[@]}"; do options+=(--dont-use "$cell"); done

for design in golden middle candidate; do
  mkdir -p "$work/$design/in"
  gatesyn "${options[@]}" -o "$work/$design/in/net.v" "${common[@]}" "$work/$design"/*.sv \
    > "$work/$design/synth.log" 2>&1 || { tail -20 "$work/$design/synth.log"; exit 5; }
  grep -o 'FLOW-040.*registers' "$work/$design/synth.log" | sed "s/^/$design: /"
done

gatesyn ref --top scrb_mgmt "${libs[@]}" -o "$work/middle/in/ref.v" "${common[@]}" "$work/middle"/*.sv \
  > "$work/middle/ref.log" 2>&1 || { tail -20 "$work/middle/ref.log"; exit 5; }

# ============================================================================
# Equivalence, one job a step
# ============================================================================

lib_list=$(printf '"%s", ' "${cell_libs[@]}" "${macro_libs[@]}")

# $1 step name, $2 golden inputs, $3 candidate inputs, $4 coarse_cells
prove() {
  local run=$work/$1
  mkdir -p "$run/in"
  cp -r "$work/golden/in/net.v" "$run/in/golden.v"
  cp "$work/candidate/in/net.v" "$run/in/candidate.v"
  cp "$work/middle/in/net.v" "$run/in/middle.v"
  cp "$work/middle/in/ref.v" "$work/middle/in/ref.v.boxes" "$run/in/"
  sed -e "s|@GOLDEN@|$2|" -e "s|@CANDIDATE@|$3|" -e "s|@COARSE@|$4|" \
      -e "s|@LIBS@|${lib_list%, }|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
      tools/retime_cnt_flop.yaml > "$run/job.yaml"
  local status=0
  # The checker refuses a path through a symbolic link
  (cd "$(realpath "$run")" && eqcheck --config job.yaml > equiv.log 2>&1) || status=$?
  grep 'Verdict' "$run/equiv.log" | sed 's/.*Verdict/Verdict/' | cut -c1-160
  echo "$1: equivalence exit $status"
  return $status
}

result=0
prove logic "'in/golden.v', 'in/ref.v.boxes'" "'in/middle.v', 'in/ref.v.boxes'" false || result=$?
if [ "$result" -eq 0 ]; then
  prove moved "'in/ref.v', 'in/ref.v.boxes'" "'in/candidate.v', 'in/ref.v.boxes'" true || result=$?
fi
exit $result
