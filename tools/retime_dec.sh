#!/bin/bash
# ----------------------------------------------------------------------------
# retime_dec.sh  Decoder equivalence with release 1.2's decoder
# ----------------------------------------------------------------------------

# Usage: tools/retime_dec.sh WORK_DIR [--bad], from the top folder. Exits
# with the checker's code, so only 0 is a pass. With --bad the candidate
# repairs the device after the one named, and the proof must fail.

set -euo pipefail

work=$1
bad=${2:-}
release=73d53fa
threads=${THREADS:-4}
budget=${EQUIV_BUDGET:-1800}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

units="rtl/subch/scrb_rs_pkg.sv rtl/subch/scrb_rs_syndrome.sv rtl/subch/scrb_rs_locate.sv
       rtl/subch/scrb_rs_correct.sv rtl/subch/scrb_rs_merge.sv rtl/common/scrb_clock_gate.sv
       rtl/subch/scrb_dec.sv"

# ============================================================================
# Sources
# ============================================================================

rm -rf "$work"
mkdir -p "$work/golden_rtl" "$work/candidate_rtl" "$work/in"
for file in $units; do
  git show "$release:$file" > "$work/golden_rtl/$(basename "$file")"
  cp "$file" "$work/candidate_rtl/"
done

if [ "$bad" = "--bad" ]; then
  sed -i "s/(repair_device == RS_DEVICE_BITS'(device))/(repair_device == RS_DEVICE_BITS'(device + 1))/" \
    "$work/candidate_rtl/scrb_rs_correct.sv"
  if cmp -s "$work/candidate_rtl/scrb_rs_correct.sv" rtl/subch/scrb_rs_correct.sv; then
    echo "retime_dec: the bad candidate's edit found nothing to change" >&2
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

options=(--top scrb_dec --same-polarity --period 909 --threads "$threads")
for lib in "${libs[@]}"; do options+=(--lib "$lib"); done
for cell in "${dont_use[@]}"; do options+=(--dont-use "$cell"); done

for design in golden candidate; do
  sources=("$work/${design}_rtl/scrb_rs_pkg.sv")
  for file in $units; do
    name=$(basename "$file")
    [ "$name" = scrb_rs_pkg.sv ] || sources+=("$work/${design}_rtl/$name")
  done
  gatesyn "${options[@]}" -o "$work/in/$design.v" "${sources[@]}" \
    > "$work/synth_$design.log" 2>&1 || { tail -20 "$work/synth_$design.log"; exit 5; }
  grep 'FLOW-040' "$work/synth_$design.log" | sed "s/^/$design: /"
done

# ============================================================================
# Proof
# ============================================================================

quoted=$(printf '"%s", ' "${libs[@]}")
sed -e "s|@LIBS@|${quoted%, }|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
  tools/retime_dec.yaml > "$work/job.yaml"

# The checker refuses a symbolic link on its path, so it runs in the real folder.
cd "$(realpath "$work")"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
tail -5 equiv.log
echo "retime_dec exit $status"
exit $status
