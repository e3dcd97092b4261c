#!/bin/sh
# check-floorplan with u_log0's macro turned from MY to R0
. tests/case.sh
: "${SPARE_DEF:?}"
copy=$case_dir/umq_filter.def
need "$SPARE_DEF"
describe "$SPARE_DEF with u_log0.u_macro placed N (R0) instead of FN (MY)"

sed -E '/^ *- u_log0\.u_macro [A-Za-z0-9_]+ \+ FIXED/ s/\) FN ;$/) N ;/' "$SPARE_DEF" > "$copy"
changed_lines "$SPARE_DEF" "$copy" 1

expect_fail check-floorplan '^macro-orientation +FAIL$' FLOW_CHECK_DEF="$copy" FLOW_METAL_RECORD=
