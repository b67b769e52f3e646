#!/bin/bash
# ---------------------------------------------------------------------------
# reset_proof.sh    Proof of the reset stages of the top and the slice
# ---------------------------------------------------------------------------
set -euo pipefail

work=$1
broken=${RESET_PROOF_BREAK:-0}
root=$(pwd)

rm -rf "$work"
mkdir -p "$work/rtl"

# RTL and macro models of the top, the slice's with one reset stage taken out
# for the run that must fail
mapfile -t files < <(python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"]))')
files+=(tb/models/ICGx1_ASAP7_75t_R.v tb/models/ICGx4_ASAP7_75t_R.v tb/models/fakeram7_128x64.v
        tb/models/fakeregfile_64x64.v checks/reset_stages.sv)
sources=()
for file in "${files[@]}"; do
    copy="$work/rtl/$(basename "$file")"
    cp "$root/$file" "$copy"
    sources+=("$(realpath "$copy")")
done
if [[ $broken == 1 ]]; then
    sed -i 's/slice_reset_n <= reset_stage_n;/slice_reset_n <= rst_n;/' "$work/rtl/swb_slice.v"
    grep -q 'slice_reset_n <= rst_n;' "$work/rtl/swb_slice.v"
fi

# Every unit but the reset logic is cut loose, its outputs free, which can
# only add behaviour, so a pass holds for the whole design
cat > "$work/reset_stages.sby" <<SBY
[tasks]
top
slice

[options]
mode prove

[engines]
abc pdr

[script]
top: read_slang --keep-hierarchy --top swb_top ${sources[*]}
slice: read_slang --keep-hierarchy --top swb_slice ${sources[*]}
top: cutpoint swb_top/t:*\$swb_top.* swb_top/t:swb_reset_* swb_top/t:swb_sync2* %u %d
slice: cutpoint swb_slice/t:*\$swb_slice.* swb_slice/t:swb_reset_* %d
top: hierarchy -top swb_top
slice: hierarchy -top swb_slice
prep
async2sync
SBY

cd "$work"
status=0
timeout 600 sby -f reset_stages.sby > sby.log 2>&1 || status=$?
grep -E 'DONE' sby.log || true
for task in top slice; do
    if ! grep -q "^SBY .*\[reset_stages_$task\] DONE (PASS, rc=0)" sby.log; then
        echo "reset proof: $task not proved"
        status=1
    fi
done
exit $status
