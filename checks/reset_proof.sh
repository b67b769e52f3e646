#!/bin/bash
# ---------------------------------------------------------------------------
# reset_proof.sh    Proof of the reset stages of the top and the slice
# ---------------------------------------------------------------------------
set -euo pipefail

work=$1
broken=${RESET_PROOF_BREAK:-none}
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

# The command path's own proof reads the AHB side alone
command_sources=()
for name in swb_sync2.v swb_reset_sync.v swb_reset_control.v swb_ahb_slave.v swb_cmd_core.v; do
    command_sources+=("$(realpath "$work/rtl/$name")")
done
cp "$root/checks/command_reset.sv" "$work/rtl/"
command_sources+=("$(realpath "$work/rtl/command_reset.sv")")

# Copies with one fault each, for the runs that must fail: a slice reset
# stage taken out, the AHB reset's register bypassed, the core end of the
# handshake reset by the core reset directly, and the staging words cleared
# in reset while a request is open
break_file() {
    local file=$1 expression=$2 changed=$3
    sed -i "$expression" "$work/rtl/$file"
    grep -q "$changed" "$work/rtl/$file"
}
case $broken in
    none) ;;
    slice)
        break_file swb_slice.v 's/slice_reset_n <= reset_stage_n;/slice_reset_n <= rst_n;/' 'slice_reset_n <= rst_n;' ;;
    ahb_register)
        break_file swb_reset_control.v '/assertion at any point/,/endmodule/ s/always @(posedge hclk)/always @(*)/' 'always @(\*)' ;;
    command_core)
        break_file command_reset.sv 's/(command_rst_n)/(core_rst_n)/' '(core_rst_n)' ;;
    staging)
        break_file swb_ahb_slave.v 's/data_clear = (~ahb_rst_n | orphan) & ~cmd_req;/data_clear = ~ahb_rst_n;/' 'data_clear = ~ahb_rst_n;' ;;
    *)
        echo "reset proof: unknown fault $broken"
        exit 1 ;;
esac

# Every unit but the reset logic is cut loose, its outputs free, which can
# only add behaviour, so a pass holds for the whole design. The command
# path's proof starts from every register at 0, a state that both resets
# reach.
cat > "$work/reset_stages.sby" <<SBY
[tasks]
top
slice
command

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
top: prep
slice: prep
top: async2sync
slice: async2sync
command: read_slang --top swb_command_reset_check ${command_sources[*]}
command: prep -top swb_command_reset_check
command: async2sync
command: setundef -init -zero
SBY

cd "$work"
status=0
timeout 900 sby -f reset_stages.sby ${RESET_PROOF_TASKS:-} > sby.log 2>&1 || true
grep -E 'DONE' sby.log || true

# A copy with a fault must end in a failed assertion, not in an error
expect=${RESET_PROOF_EXPECT:-pass}
for task in ${RESET_PROOF_TASKS:-top slice command}; do
    if [[ $expect == pass ]]; then
        pattern="DONE (PASS, rc=0)"
    else
        pattern="DONE (FAIL, rc=2)"
    fi
    if ! grep -qF "[reset_stages_$task] $pattern" sby.log; then
        echo "reset proof: $task did not end with $pattern"
        status=1
    fi
done
exit $status
