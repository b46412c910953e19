#!/usr/bin/env bash
set -euo pipefail

reports=${1:?usage: check_route.sh ROUTE_REPORTS PENDING}
pending=${2:?usage: check_route.sh ROUTE_REPORTS PENDING}
failed=0

listed() {
    [ -f "$pending" ] && grep -q "^$1[[:space:]]" "$pending"
}

judge() {
    local key=$1 figure=$2 text=$3
    if awk -v s="$figure" 'BEGIN { exit !(s >= 0) }'; then
        echo "PASS $key: $text"
    elif listed "$key"; then
        echo "PASS $key: $text, listed in $pending"
    else
        echo "FAIL $key: $text, and $pending does not list $key"
        failed=1
    fi
}

# slack after routing, each corner on extracted wires
for corner in slow fast; do
    for check in setup:max hold:min; do
        name=${check%%:*}
        kind=${check##*:}
        file=$reports/$corner/$name.rpt
        line=$(grep -m1 "^worst slack $kind " "$file" 2>/dev/null || true)
        slack=${line#worst slack $kind }
        if [ -z "$line" ] || ! [[ $slack =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
            echo "FAIL route_${name}_slack: no readable 'worst slack $kind' line in $file"
            failed=1
            continue
        fi
        judge "route_${name}_slack" "$slack" "$name WNS $slack ns at $corner after routing"
    done
done

exit $failed
