#!/usr/bin/env bash
set -euo pipefail

report=${1:?usage: check_slack.sh SETUP_REPORT PENDING}
pending=${2:?usage: check_slack.sh SETUP_REPORT PENDING}
key=place_setup_slack

[ -f "$report" ] || { echo "FAIL slack: no report $report"; exit 1; }
line=$(grep -m1 '^worst slack max ' "$report" || true)
[ -n "$line" ] || { echo "FAIL slack: no 'worst slack max' line in $report"; exit 1; }
slack=${line#worst slack max }
[[ $slack =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || { echo "FAIL slack: cannot read '$slack' in $report"; exit 1; }

if awk -v s="$slack" 'BEGIN { exit !(s >= 0) }'; then
    echo "PASS slack: setup WNS $slack ns after placement"
    exit 0
fi

# negative slack passes only while signoff/pending lists it
if [ -f "$pending" ] && grep -q "^$key[[:space:]]" "$pending"; then
    echo "PASS slack: setup WNS $slack ns after placement, listed in $pending"
    exit 0
fi
echo "FAIL slack: setup WNS $slack ns after placement, and $pending does not list $key"
exit 1
