#!/bin/sh
# check-scan with one scan flop held out of shift, its chain intact
. tests/case.sh
: "${SCAN_NETLIST:?}"
copy=$case_dir/umq_filter.v
need "$SCAN_NETLIST"

awk '/\.SE\(/ { count++; if (count == 1000) { flop = previous; sub(/\.SE\([^)]*\)/, ".SE(1\047b0)") } }
     /ASAP7_75t/ { previous = $2 }
     { print }
     END { print flop > "/dev/stderr" }' "$SCAN_NETLIST" > "$copy" 2> "$case_dir/flop.txt"
changed_lines "$SCAN_NETLIST" "$copy" 1
describe "$SCAN_NETLIST with SE of the 1000th scan flop ($(cat "$case_dir/flop.txt")) tied to 1'b0"

expect_fail check-scan '^check-scan: FAIL, 8 chains of [0-9]+ flops, [0-9]+ bits compared, [1-9][0-9]* failing' \
  SCAN_NETLIST="$copy"
