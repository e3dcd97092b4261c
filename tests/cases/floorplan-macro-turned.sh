#!/bin/sh
# check-floorplan with u_log0's macro turned from MY to R0
. tests/case.sh
: "${PLACE_DEF:?}"
copy=$case_dir/umq_filter.def
need "$PLACE_DEF"
describe "$PLACE_DEF with u_log0.u_macro placed N (R0) instead of FN (MY)"

sed -E '/^ *- u_log0\.u_macro [A-Za-z0-9_]+ \+ FIXED/ s/\) FN ;$/) N ;/' "$PLACE_DEF" > "$copy"
changed_lines "$PLACE_DEF" "$copy" 1

expect_fail check-floorplan '^macro-orientation +FAIL$' FLOW_CHECK_DEF="$copy"
