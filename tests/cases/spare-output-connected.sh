#!/bin/sh
# check-floorplan with the output of a spare inverter joined to a logic net
. tests/case.sh
: "${SPARE_DEF:?}"
copy=$case_dir/umq_filter.def
record=$(dirname "$SPARE_DEF")/spares.txt
need "$SPARE_DEF" "$record"

spare=$(awk '$1 == "-" && $2 ~ /^spare_[0-9][0-9]_invx1_0$/ { print $2; exit }' "$SPARE_DEF")
[ -n "$spare" ] || give_up "no spare inverter in $SPARE_DEF"

# The first one-line net that is no spare, clock or scan net gains the pin.
awk -v pin="( $spare Y )" '
  /^NETS / { nets = 1 }
  /^END NETS/ { nets = 0 }
  nets && !done && $1 == "-" && $3 == "(" && /;$/ && $2 !~ /^spare_|clk|scan/ && !/ S[IE] \)/ {
    sub(/ \( /, " " pin " ( ")
    print $2 > "/dev/stderr"
    done = 1
  }
  { print }' "$SPARE_DEF" > "$copy" 2> "$case_dir/net.txt"
changed_lines "$SPARE_DEF" "$copy" 1
describe "$SPARE_DEF with Y of $spare joined to the net $(cat "$case_dir/net.txt")"

expect_fail check-floorplan '^spare-outputs +FAIL$' FLOW_CHECK_DEF="$copy" FLOW_SPARE_RECORD="$record" \
  FLOW_METAL_RECORD=
