#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# retime_walker.sh  Walker equivalence with release 1.2's walker
# ----------------------------------------------------------------------------

# Usage: tools/retime_walker.sh WORK_DIR [--bad], from the top folder. Exits
# with the checker's code, so only 0 is a pass. With --bad the candidate's
# end flag compares with > in place of >=, and the proof must fail.

set -euo pipefail

work=$1
bad=${2:-}
release=73d53fa
threads=${THREADS:-4}
budget=${EQUIV_BUDGET:-1800}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# ============================================================================
# Sources
# ============================================================================

rm -rf "$work"
mkdir -p "$work/src" "$work/in"
git show "$release:rtl/top/scrb_walker.sv" > "$work/src/golden.sv"
cp rtl/top/scrb_walker.sv "$work/src/candidate.sv"
echo 'create_clock -name clk -period 909 [get_ports clk]' > "$work/src/clk.sdc"

if [ "$bad" = "--bad" ]; then
  sed -i 's/return greater\[0\] | equal\[0\];/return greater[0];/' "$work/src/candidate.sv"
  if cmp -s "$work/src/candidate.sv" rtl/top/scrb_walker.sv; then
    echo "retime_walker: the bad candidate's edit found nothing to change" >&2
    exit 6
  fi
fi

# ============================================================================
# Module-level synthesis
# ============================================================================

libs=()
for vt in LVT RVT SLVT; do
  libs+=("$kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
done

dont_use=('*x1p*_ASAP7*' '*xp*_ASAP7*' 'SDF*' 'ICG*' 'DFFHQx4*' 'DFFHQNx2*'
          'DFFHQNx3*' 'DFFL*' 'DFFASR*' 'DHL*' 'DLL*' '*_ASAP7_75t_R')

options=(--top scrb_walker --same-polarity --sdc "$work/src/clk.sdc" --threads "$threads")
for lib in "${libs[@]}"; do options+=(--lib "$lib"); done
for cell in "${dont_use[@]}"; do options+=(--dont-use "$cell"); done

for design in golden candidate; do
  gatesyn "${options[@]}" -o "$work/in/$design.v" "$work/src/$design.sv" \
    rtl/common/scrb_clock_gate.sv > "$work/synth_$design.log" 2>&1 \
    || { tail -20 "$work/synth_$design.log"; exit 5; }
  grep 'FLOW-040' "$work/synth_$design.log" | sed "s/^/$design: /"
done

# ============================================================================
# Proof
# ============================================================================

quoted=$(printf '"%s", ' "${libs[@]}")
sed -e "s|@LIBS@|${quoted%, }|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
  tools/retime_walker.yaml > "$work/job.yaml"

# The checker refuses a symbolic link on its path, so it runs in the real folder.
cd "$(realpath "$work")"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
tail -5 equiv.log
echo "retime_walker exit $status"
exit $status
