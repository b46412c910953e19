#!/usr/bin/env bash
# Digest of the kit as the layout flow reads it: one line for each file of
# the flow's IHP SG13G2 platform and of the kit's standard-cell and SRAM
# libraries, its SHA-256 and its path below $FLOW_HOME or $PDK_ROOT, sorted.
# Written to standard output with a header; it fails when a folder is
# missing or holds no file.
set -euo pipefail
: "${FLOW_HOME:?FLOW_HOME is not set}" "${PDK_ROOT:?PDK_ROOT is not set}"
echo "# kit digest, written by scripts/kit_digest.sh"
list() {
    local root=$1 dir=$2 prefix=$3
    [[ -d $root/$dir ]] || { echo "kit_digest: no folder $root/$dir" >&2; exit 1; }
    local files
    files=$(cd "$root" && find "$dir" -type f | LC_ALL=C sort)
    [[ -n $files ]] || { echo "kit_digest: no file in $root/$dir" >&2; exit 1; }
    (cd "$root" && sha256sum $files) | sed "s|  |  $prefix/|"
}
list "$FLOW_HOME" platforms/ihp-sg13g2 '$FLOW_HOME'
list "$PDK_ROOT" ihp-sg13g2/libs.ref/sg13g2_stdcell '$PDK_ROOT'
list "$PDK_ROOT" ihp-sg13g2/libs.ref/sg13g2_sram '$PDK_ROOT'
