#!/usr/bin/env bash
# Latest layout stage of a flow build
#
# bash scripts/latest_stage.sh FLOW_BUILD [odb|def]
#
# Prints the name of the last stage from placement on whose database is no older than the
# stage before it, so that a database left from an earlier run is never taken.
set -euo pipefail

build=$1
suffix=${2:-odb}
latest=""
for stage in 3_place 4_cts 5_grt 5_route 6_final; do
    file=$build/$stage.$suffix
    [ -f "$file" ] || break
    if [ -n "$latest" ] && [ "$file" -ot "$build/$latest.$suffix" ]; then
        echo "latest_stage: $file is older than $latest.$suffix and is left out" >&2
        break
    fi
    latest=$stage
done

if [ -z "$latest" ]; then
    echo "latest_stage: no placed database in $build" >&2
    exit 1
fi
echo "$latest"
