#!/bin/sh
# check-scan with one scan flop's scan input tied low, which cuts its chain
. tests/case.sh
: "${SCAN_NETLIST:?}"
copy=$case_dir/umq_filter.v
need "$SCAN_NETLIST"

awk '/\.SI\(/ { count++; if (count == 1000) { flop = previous; sub(/\.SI\([^)]*\)/, ".SI(1\047b0)") } }
     /ASAP7_75t/ { previous = $2 }
     { print }
     END { print flop > "/dev/stderr" }' "$SCAN_NETLIST" > "$copy" 2> "$case_dir/flop.txt"
changed_lines "$SCAN_NETLIST" "$copy" 1
describe "$SCAN_NETLIST with SI of the 1000th scan flop ($(cat "$case_dir/flop.txt")) tied to 1'b0"

expect_fail check-scan '^check-scan: FAIL, chain [0-9]+ breaks after [0-9]+ flops' SCAN_NETLIST="$copy"
