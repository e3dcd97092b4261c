#!/bin/sh
# check-netlist-modules on the base's final netlist cut off inside its module
. tests/case.sh
: "${SCAN_NETLIST:?}"
cut=$case_dir/cut.v
need "$SCAN_NETLIST"

head -n 40000 "$SCAN_NETLIST" > "$cut"
grep -q '^endmodule' "$cut" && give_up "$cut still holds an endmodule"
describe "the first 40000 lines of $SCAN_NETLIST, so its module has no end"

expect_fail check-netlist-modules '^check-netlist-modules: FAIL, 1 of 2 netlists cannot be read' \
  NETLIST_MODULE_FILES="$SCAN_NETLIST $cut"
