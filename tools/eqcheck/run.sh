#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

if [ $# -ne 5 ]; then
    echo "usage: run.sh synth|place LEVEL NETLIST STAGES FOLDER" >&2
    exit 2
fi

job=$1
top=$2
netlist=$(realpath "$3")
stages=$(realpath "$4")
root=$(cd "$(dirname "$0")/../.." && pwd)
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${EQUIV_THREADS:-2}

# Work in the real folder, with every input one folder below, since the checker refuses links
mkdir -p "$5"
folder=$(realpath "$5")
rm -rf "$folder/in" "$folder/report.json" "$folder/eqcheck.log"
mkdir -p "$folder/in"
echo "eqcheck: $job netlist of $top in $folder"

# Gather the slow-corner libraries that synthesis read
liberty=()
for vt in R L SL; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        liberty+=("$(ls "$libs"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*)")
    done
done
case $top in
    ldpc_core)
        liberty+=("$libs/fakeram_256x64.lib")
        sources=("$root"/rtl/common/*.v "$root"/rtl/core/*.v)
        boxes=()
        clocks="'clk_dec'"
        control_rule=on
        ;;
    ldpc_top)
        liberty+=("$libs/fakeram_256x64.lib" "$libs/fakeram_256x128.lib")
        sources=("$root"/rtl/common/*.v "$root"/rtl/core/*.v "$root"/rtl/top/*.v)
        boxes=(--blackbox ldpc_core)
        clocks="'clk_dec', 'clk_tx', 'clk_reg'"
        # Several clocks leave glitches and crossings to the crossing check of sign-off
        control_rule=off
        ;;
    *)
        echo "eqcheck: unknown level $top" >&2
        exit 2
        ;;
esac

# Write the reference; the placed netlist has no scan outputs to compare
removed=()
if [ "$job" = place ]; then
    removed=(--remove-port scan_out)
fi
lib_flags=()
for file in "${liberty[@]}"; do
    lib_flags+=(--lib "$file")
done
gatesyn ref --top "$top" "${lib_flags[@]}" "${boxes[@]}" "${removed[@]}" \
    -o "$folder/in/ref.v" --findings "$folder/in/findings.txt" "${sources[@]}" 2>&1 | grep -v '^Note: \[BASE-00' || true
test -s "$folder/in/ref.v"

# Copy the netlist and the synthesis stages
if [ "$job" = place ]; then
    python3 "$root/tools/eqcheck/drop_port.py" "$netlist" "$top" "$folder/in/netlist.v" scan_out
else
    cp "$netlist" "$folder/in/netlist.v"
fi
cp -r "$stages" "$folder/in/stages"

# Let an x of the RTL match either value where the RTL leaves values open
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt"; then
    golden_x=dont_care
    echo "eqcheck: the RTL leaves values open, so its x matches either value:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt" | head -20
fi

# Fill in the job
list=$(printf "'%s', " "${liberty[@]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|${list%, }|" -e "s|@CLOCKS@|$clocks|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@THREADS@|$threads|" "$root/tools/eqcheck/$job.yaml" > "$folder/job.yaml"

# Prove; only exit 0 passes
cd "$folder"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|Found difference|diagnosis' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] /eqcheck: /' || true
if [ $status -ne 0 ]; then
    echo "eqcheck: FAIL, exit $status (1 differs, 2 no answer, 3 and up refused or not run); see $folder/run.log" >&2
    exit 1
fi
echo "eqcheck: $top $job netlist is equivalent"
