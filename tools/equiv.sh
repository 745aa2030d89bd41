#!/bin/sh
set -eu
[ $# -eq 3 ] || { echo "usage: tools/equiv.sh WORK NETLIST STAGES"; exit 1; }
for path in "$2" "$3" tools/equiv.yaml; do
    [ -e "$path" ] || { echo "equiv: missing $path"; exit 1; }
done

# eqcheck refuses paths through a symbolic link, and inputs in its own folder
netlist=$(realpath "$2")
stages=$(realpath "$3")
rm -rf "$1"
mkdir -p "$1/in"
work=$(realpath "$1")

library=$(realpath "$PLATFORM_DIR/lib/NLDM")
liberty=""
for vt in L R SL; do
    for file in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz \
        SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
        liberty="$liberty $library/asap7sc7p5t_$file"
    done
done
boxes=""
for macro in $MACROS; do
    liberty="$liberty $library/$macro.lib"
    boxes="$boxes --blackbox $macro"
done
for file in $liberty; do
    [ -f "$file" ] || { echo "equiv: missing $file"; exit 1; }
done

# reference without the scan outputs, which only the layout drives
start=$(date +%s)
gatesyn ref --top "$DESIGN" -G CANDIDATES="$CANDIDATES" $(printf -- '--lib %s ' $liberty) $boxes \
    --remove-port scan_out --threads "$THREADS" -o "$work/in/ref.v" --findings "$work/in/findings.txt" \
    $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
if grep -q '^stop' "$work/in/findings.txt"; then
    grep '^stop' "$work/in/findings.txt"
    exit 1
fi
$PYTHON scripts/drop_outputs.py "$netlist" "$work/in/net.v" --port scan_out

quoted=$(printf "'%s', " $liberty)
sed -e "s|@TOP@|$DESIGN|" -e "s|@LIBERTY@|${quoted%, }|" -e "s|@CLOCKS@|$(echo $EQUIV_CLOCKS | sed 's/ /, /g')|" \
    -e "s|@HINTS@|$stages|" -e "s|@BUDGET@|$EQUIV_BUDGET_S|" -e "s|@THREADS@|$THREADS|" tools/equiv.yaml > "$work/job.yaml"

# only exit 0 is a proof; 2 can hide a real difference
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' eqcheck.out | tail -1)
echo "equiv: $netlist: ${verdict:-no verdict} ($(( $(date +%s) - start )) s)"
[ "$status" -eq 0 ] && echo "$verdict" | grep -q '^Verdict: EQUIVALENT' || { tail -5 eqcheck.out; exit 1; }
