#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# equivalence.sh    Placed netlist of one level against its RTL
# ---------------------------------------------------------------------------

# Usage: equivalence.sh LEVEL DESCRIPTION BUILD_DIR WORK_DIR [BLOCK_LIB..]
# With EQUIVALENCE_BREAK=1 one gate of the netlist is changed, and only a
# difference found (exit 1) passes.
set -euo pipefail

level=$1
description=$2
source_dir=$(realpath "$3")
block_libs=("${@:5}")

eqcheck=${EQCHECK:-eqcheck}
gatesyn=${GATESYN:-gatesyn}
laypnr=${LAYPNR:-laypnr}
threads=${EQUIVALENCE_THREADS:-4}
wall=${EQUIVALENCE_WALL:-600}
golden_x=${EQUIVALENCE_GOLDEN_X:-free}
broken=${EQUIVALENCE_BREAK:-0}

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real work folder with the inputs in in/.
rm -rf "$4"
mkdir -p "$4/in"
work=$(realpath "$4")

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeregfile_64x64.lib" "$lib_dir/fakeram7_128x64.lib")

# Hardened blocks are compared at their pins. Their Liberty view also
# defines them for the synthesis stages among the hints.
boxes=()
for block_lib in "${block_libs[@]}"; do
    cp "$block_lib" "$work/in/"
    libs+=("in/$(basename "$block_lib")")
    boxes+=(--blackbox "$(basename "$block_lib" | sed 's/_[A-Z]*\.lib$//')")
done

# ---------------------------------------------------------------------------
# Reference and netlist
# ---------------------------------------------------------------------------

lib_options=()
for lib in "${libs[@]}"; do
    [[ $lib == in/* ]] || lib_options+=(--lib "$lib")
done
mapfile -t rtl < "$source_dir/files.f"
"$gatesyn" ref --top "$level" "${lib_options[@]}" "${boxes[@]}" --remove-port scan_out \
    --threads "$threads" --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl[@]}" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

EQUIVALENCE_DB="$source_dir/${EQUIVALENCE_STAGE:-final}.odb" EQUIVALENCE_NETLIST="$work/in/placed.v" \
    "$laypnr" -exit "$(dirname "$0")/placed_netlist.tcl" > "$work/placed_netlist.log" 2>&1 \
    || { tail -20 "$work/placed_netlist.log"; exit 1; }
test -s "$work/in/placed.v"

cp -r "$source_dir/hints" "$work/in/hints"

# One gate changed for the failing run
if [[ $broken == 1 ]]; then
    line=$(grep -n -m1 '^ *AND2x2_ASAP7_75t_R ' "$work/in/placed.v" | cut -d: -f1)
    sed -i "${line}s/AND2x2_ASAP7_75t_R/OR2x2_ASAP7_75t_R/" "$work/in/placed.v"
    echo "$level: line $line of the netlist changed from AND2x2 to OR2x2"
fi

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

quote() { printf "'%s', " "$@" | sed 's/, $//'; }
clocks=$(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$description")
read -r -a clocks <<< "$clocks"

sed -e "s|@GOLDEN@|'in/ref.v'|" \
    -e "s|@CANDIDATE@|'in/placed.v'|" \
    -e "s|@TOP@|$level|" \
    -e "s|@LIBERTY@|$(quote "${libs[@]}")|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CLOCKS@|$(quote "${clocks[@]}")|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@WALL@|$wall|" \
    "$(dirname "$0")/equivalence.yaml" > "$work/job.yaml"

# Glitches and crossings between clocks are left to the timing checks
if (( ${#clocks[@]} > 1 )); then
    echo "control_rule: off" >> "$work/job.yaml"
fi

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

start=$SECONDS
status=0
(cd "$work" && "$eqcheck" --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' "$work/eqcheck.out" | cut -c1-400 || true)
echo "$level: exit $status after $((SECONDS - start)) s, ${verdict:-no verdict}"

if [[ $broken == 1 ]]; then
    (( status == 1 ))
else
    (( status == 0 ))
fi
