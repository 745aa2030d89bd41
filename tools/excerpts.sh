#!/bin/sh
logs=$1/logs
excerpt() {
    stage=$1
    shift
    [ -f "$logs/$stage.log" ] || { echo "== $stage: no log"; return; }
    echo "== $stage"
    grep -E "$@" "$logs/$stage.log" | cut -c1-220
}
excerpt 1_synth 'FLOW-04[0-6]|OUT-012'
excerpt 4_place '^scan:|^spares:|^scan_en tree|RSZ-00(27|28|38|39)|GPL-1019'
excerpt 5_cts 'CTS-09(01|11|12|28)|mean register clock|RSZ-00(32|46|62|64)|LPN-0116|worst slack'
excerpt 6_route 'GRT-9010|setup slack on global routes|DRT-0199|DRT-9916|DPL-0001|worst slack|Percentage drop|Worstcase IR'
excerpt 8_report_func 'worst slack|VIOLATED'
excerpt 8_report_shift 'worst slack|VIOLATED'
