#!/usr/bin/env bash
# Gate on the latest layout stage
#
# bash scripts/flow_gate.sh
#
# FLOW_BUILD names the flow's folder (build/flow), GATE_OUT this gate's own (CHECK_BUILD/flow_gate),
# GATE_PENDING the list of open items (signoff/pending) and GATE_EDIT an edit for the failing case.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${FLOW_BUILD:-build/flow}
out=${GATE_OUT:-${CHECK_BUILD:-build/checks}/flow_gate}
pending=${GATE_PENDING:-signoff/pending}
mkdir -p "$out"
start=$SECONDS

# Find the latest stage and its log
if ! stage=$(bash scripts/latest_stage.sh "$build" def); then
    echo "flow_gate: FAIL no placed DEF in $build"
    exit 1
fi
log=$build/$stage.log
[ -f "$log" ] || log=$build/${stage#*_}.log
if [ ! -f "$log" ]; then
    echo "flow_gate: FAIL no log of $stage in $build"
    exit 1
fi
case $stage in
    3_place) clocks=ideal; routed=0 ;;
    4_cts | 5_grt) clocks=propagated; routed=0 ;;
    *) clocks=propagated; routed=1 ;;
esac
echo "flow_gate: stage $stage, $build/$stage.def and $log, clocks $clocks"

# Run the timing and database report
report=$out/report.log
echo "flow_gate: reading the layout into OpenROAD (log in $report)"
GATE_DEF=$build/$stage.def GATE_CLOCKS=$clocks GATE_ROUTED=$routed \
    openroad -exit -no_splash -threads 4 scripts/flow_gate.tcl 2>&1 | tee "$report" \
    | grep --line-buffered -E '^(flow_gate: .* \([0-9]+ s\)|fault: .*)$'
status=${PIPESTATUS[0]}
if [ $status -ne 0 ] || ! grep -q '^flow_gate: report done' "$report"; then
    tail -n 20 "$report"
    echo "flow_gate: FAIL the report did not run to its end (exit $status)"
    exit 1
fi
echo "flow_gate: report done after $((SECONDS - start)) s"
grep '^flow_gate:   ' "$report"

figure() {
    sed -n "s/^flow_gate: figure $1 \(.*\)$/\1/p" "$report" | tail -n 1
}

# Constraints that match nothing: warnings while the SDC was read, and in the stage's log
sdc_warnings=$(sed -n '/^flow_gate: sdc begin$/,/^flow_gate: sdc end$/p' "$report" | grep -Ei '^\[?warning' || true)
log_warnings=$(grep -Ei 'warning.*\.sdc' "$log" | grep -Ei 'not found|no match|matches nothing|matched nothing|not a valid|no objects' || true)
sdc_count=$(printf '%s\n%s\n' "$sdc_warnings" "$log_warnings" | grep -c . || true)
printf '%s\n%s\n' "$sdc_warnings" "$log_warnings" | grep . | sort | uniq -c | head -n 8 | sed 's/^/flow_gate:   sdc: /'

# Unconstrained endpoints
unconstrained=$(sed -n '/^flow_gate: unconstrained begin$/,/^flow_gate: unconstrained end$/p' "$report" \
    | sed -n 's/.*There \(are\|is\) \([0-9]*\) unconstrained endpoints\?.*/\2/p' | head -n 1)
unconstrained=${unconstrained:-0}
sed -n '/^flow_gate: unconstrained begin$/,/^flow_gate: unconstrained end$/p' "$report" \
    | grep -v '^flow_gate' | head -n 6 | sed 's/^/flow_gate:   unconstrained: /'

# Router DRC from the route stage's report, which the router writes before the stage saves its
# database, so it must only be newer than the stage's input
drc=""
if [ $routed -eq 1 ]; then
    drc_report=$build/5_route_drc.rpt
    if [ -f "$drc_report" ] && [ ! "$drc_report" -ot "$build/5_grt.def" ]; then
        drc=$(grep -c '^violation type' "$drc_report" || true)
    else
        drc=unread
    fi
fi

# Judge each item, unless signoff/pending lists its key
failed=0
listed=0
judge() {
    local key=$1 value=$2 bad=$3 text=$4
    local row=""
    [ -f "$pending" ] && row=$(grep -E "^$key([[:space:]]|$)" "$pending" | head -n 1 | sed -E "s/^$key[[:space:]]*//; s/^$/(no reason)/")
    if [ "$bad" -eq 0 ]; then
        if [ -n "$row" ]; then
            echo "flow_gate: FAIL $key: $text is $value and passes, so its pending row must go"
            failed=$((failed + 1))
        else
            echo "flow_gate: PASS $key: $text is $value"
        fi
    elif [ -n "$row" ]; then
        echo "flow_gate: OPEN $key: $text is $value, pending: $row"
        listed=$((listed + 1))
    else
        echo "flow_gate: FAIL $key: $text is $value"
        failed=$((failed + 1))
    fi
}
negative() {
    awk -v value="$1" 'BEGIN { exit !(value == "unknown" || value + 0 < 0) }'
}

judge flow:unconstrained "$unconstrained" $((unconstrained > 0)) "unconstrained endpoints"
judge flow:sdc "$sdc_count" $((sdc_count > 0)) "SDC warnings of constraints that match nothing"
illegal=$(figure macros_illegal)
judge flow:macros "${illegal:-unknown} of $(figure macros)" $((${illegal:-1} > 0)) "illegal or unplaced macros"
supply=$(figure supply_unconnected)
judge flow:supply "${supply:-unknown}" $((${supply:-1} > 0)) "unconnected supply pins"
if [ $routed -eq 1 ]; then
    unrouted=$(figure unrouted)
    judge flow:unrouted "${unrouted:-unknown}" $((${unrouted:-1} > 0)) "unrouted nets"
    bad=1
    [ "$drc" != unread ] && [ "$drc" -eq 0 ] && bad=0
    judge flow:drc "$drc" $bad "router DRC violations"
else
    echo "flow_gate: not checked: unrouted nets and router DRC, since $stage is not routed"
fi
setup=$(figure setup_wns)
hold=$(figure hold_wns)
bad=0
negative "$setup" && bad=1
judge flow:setup_wns "$setup ps (TNS $(figure setup_tns) ps)" $bad "worst setup slack"
bad=0
negative "$hold" && bad=1
judge flow:hold_wns "$hold ps (TNS $(figure hold_tns) ps)" $bad "worst hold slack"

echo "flow_gate: $stage took $((SECONDS - start)) s, $failed failed, $listed pending"
if [ $failed -ne 0 ]; then
    echo "flow_gate: FAIL"
    exit 1
fi
echo "flow_gate: PASS"
