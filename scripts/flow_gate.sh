#!/usr/bin/env bash
# Gate on the latest layout stage
#
# bash scripts/flow_gate.sh
#
# FLOW_BUILD names the flow's folder (build/flow), GATE_OUT this gate's own (CHECK_BUILD/flow_gate),
# GATE_PENDING the list of open items (signoff/pending), GATE_EDIT an edit for the failing case and
# GATE_REPORT an earlier run's report to judge again instead of timing the layout.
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
if [ -n "${GATE_REPORT:-}" ]; then
    echo "flow_gate: judging the report $GATE_REPORT again"
    cp "$GATE_REPORT" "$report"
    status=$?
else
    echo "flow_gate: reading the layout into OpenROAD (log in $report)"
    GATE_DEF=$build/$stage.def GATE_CLOCKS=$clocks GATE_ROUTED=$routed \
        openroad -exit -no_splash -threads 4 scripts/flow_gate.tcl 2>&1 | tee "$report" \
        | grep --line-buffered -E '^(flow_gate: .* \([0-9]+ s\)|fault: .*)$'
    status=${PIPESTATUS[0]}
fi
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

# Judge each item against its pending row. A row states a figure, the first number after its
# key. A count must equal it, and a slack may be at most slack_margin ps worse than it, so a
# layout that got worse fails even where the item is listed.
slack_margin=5.0
failed=0
listed=0
judge() {
    local key=$1 value=$2 bad=$3 text=$4 measured=$5 kind=$6
    local row="" listed_figure=""
    [ -f "$pending" ] && row=$(grep -E "^$key([[:space:]]|$)" "$pending" | head -n 1 | sed -E "s/^$key[[:space:]]*//; s/^$/(no reason)/")
    [ -n "$row" ] && listed_figure=$(printf '%s\n' "$row" | grep -oE '^[^0-9+-]*[+-]?[0-9][0-9,]*(\.[0-9]+)?' | grep -oE '[+-]?[0-9][0-9,]*(\.[0-9]+)?$' | tr -d ,)
    if [ "$bad" -eq 0 ]; then
        if [ -n "$row" ]; then
            echo "flow_gate: FAIL $key: $text is $value and passes, so its pending row must go"
            failed=$((failed + 1))
        else
            echo "flow_gate: PASS $key: $text is $value"
        fi
    elif [ -z "$row" ]; then
        echo "flow_gate: FAIL $key: $text is $value"
        failed=$((failed + 1))
    elif [ -z "$listed_figure" ] || [ "$measured" = unknown ]; then
        echo "flow_gate: FAIL $key: $text is $value, and its pending row gives no figure to compare: $row"
        failed=$((failed + 1))
    elif [ "$kind" = count ] && ! awk -v a="$measured" -v b="$listed_figure" 'BEGIN { exit !(a + 0 == b + 0) }'; then
        echo "flow_gate: FAIL $key: $text is $value, where its pending row lists $listed_figure"
        failed=$((failed + 1))
    elif [ "$kind" = slack ] && ! awk -v a="$measured" -v b="$listed_figure" -v m="$slack_margin" 'BEGIN { exit !(a + 0 >= b - m) }'; then
        echo "flow_gate: FAIL $key: $text is $value, more than $slack_margin ps worse than the $listed_figure ps of its pending row"
        failed=$((failed + 1))
    else
        echo "flow_gate: OPEN $key: $text is $value, pending: $row"
        listed=$((listed + 1))
    fi
}
negative() {
    awk -v value="$1" 'BEGIN { exit !(value == "unknown" || value + 0 < 0) }'
}

judge flow:unconstrained "$unconstrained" $((unconstrained > 0)) "unconstrained endpoints" "$unconstrained" count
judge flow:sdc "$sdc_count" $((sdc_count > 0)) "SDC warnings of constraints that match nothing" "$sdc_count" count
illegal=$(figure macros_illegal)
judge flow:macros "${illegal:-unknown} of $(figure macros)" $((${illegal:-1} > 0)) "illegal or unplaced macros" "${illegal:-unknown}" count
supply=$(figure supply_unconnected)
judge flow:supply "${supply:-unknown}" $((${supply:-1} > 0)) "unconnected supply pins" "${supply:-unknown}" count
if [ $routed -eq 1 ]; then
    unrouted=$(figure unrouted)
    judge flow:unrouted "${unrouted:-unknown}" $((${unrouted:-1} > 0)) "unrouted nets" "${unrouted:-unknown}" count
    bad=1
    [ "$drc" != unread ] && [ "$drc" -eq 0 ] && bad=0
    judge flow:drc "$drc" $bad "router DRC violations" "${drc/unread/unknown}" count
else
    echo "flow_gate: not checked: unrouted nets and router DRC, since $stage is not routed"
fi
setup=$(figure setup_wns)
hold=$(figure hold_wns)
bad=0
negative "$setup" && bad=1
judge flow:setup_wns "$setup ps (TNS $(figure setup_tns) ps)" $bad "worst setup slack" "${setup:-unknown}" slack
bad=0
negative "$hold" && bad=1
judge flow:hold_wns "$hold ps (TNS $(figure hold_tns) ps)" $bad "worst hold slack" "${hold:-unknown}" slack

echo "flow_gate: $stage took $((SECONDS - start)) s, $failed failed, $listed pending"
if [ $failed -ne 0 ]; then
    echo "flow_gate: FAIL"
    exit 1
fi
echo "flow_gate: PASS"
