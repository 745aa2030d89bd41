#!/bin/sh
set -eu
[ $# -eq 3 ] || { echo "usage: tools/equiv_netlists.sh WORK GOLDEN_NETLIST NETLIST"; exit 1; }
for path in "$2" "$3" tools/equiv.yaml; do
    [ -e "$path" ] || { echo "equiv: missing $path"; exit 1; }
done

# a netlist against a netlist: both lose the scan outputs, which only the layout drives
golden=$(realpath "$2")
netlist=$(realpath "$3")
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
for macro in $MACROS; do
    liberty="$liberty $library/$macro.lib"
done
start=$(date +%s)
$PYTHON scripts/drop_outputs.py "$golden" "$work/in/ref.v" --port scan_out
$PYTHON scripts/drop_outputs.py "$netlist" "$work/in/net.v" --port scan_out
printf '/* no boxes */\n' > "$work/in/ref.v.boxes"

quoted=$(printf "'%s', " $liberty)
sed -e "s|@TOP@|$DESIGN|" -e "s|@LIBERTY@|${quoted%, }|" -e "s|@CLOCKS@|$(echo $EQUIV_CLOCKS | sed 's/ /, /g')|" \
    -e "/^hints:/d" -e "s|@BUDGET@|$EQUIV_BUDGET_S|" -e "s|@THREADS@|$THREADS|" tools/equiv.yaml > "$work/job.yaml"

# only exit 0 is a proof; 2 can hide a real difference
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' eqcheck.out | tail -1)
echo "equiv: $netlist against $golden: ${verdict:-no verdict} ($(( $(date +%s) - start )) s)"
[ "$status" -eq 0 ] && echo "$verdict" | grep -q '^Verdict: EQUIVALENT' || { tail -5 eqcheck.out; exit 1; }
