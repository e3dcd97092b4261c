#!/bin/sh
# check-netlist-modules on two small netlists of the base's cells, where one of the two shared modules differs
. tests/case.sh
: "${SCAN_NETLIST:?}"
first=$case_dir/first.v
same=$case_dir/same.v
second=$case_dir/second.v
need "$SCAN_NETLIST"

# The first twelve cells of the final netlist make the modules umq_part_a and
# umq_part_b, once as written there and once laid out again with comments.
awk -v first="$first" -v same="$same" '
  /^ [A-Za-z0-9]+_ASAP7_75t_[A-Z]+ / && cells < 12 { cells++; open_cell = 1 }
  open_cell {
    text[cells] = text[cells] $0 "\n"
    line = $0
    gsub(/^ +| +$/, "", line)
    flat[cells] = flat[cells] (flat[cells] == "" ? "" : " ") line
    if (/;$/) { open_cell = 0 }
  }
  cells == 12 && !open_cell { exit }
  END {
    if (cells < 12) { exit 1 }
    print "/* module umq_part_a ... endmodule, laid out again */" > same
    for (part = 0; part < 2; part++) {
      name = part ? "umq_part_b" : "umq_part_a"
      print "module " name ";" > first
      print "module " name " ; // cells " part * 6 + 1 " to " part * 6 + 6 > same
      for (cell = part * 6 + 1; cell <= part * 6 + 6; cell++) {
        printf "%s", text[cell] > first
        print "\t" flat[cell] > same
      }
      print "endmodule" > first
      print "endmodule // " name > same
    }
  }' "$SCAN_NETLIST" || give_up "no twelve cells in $SCAN_NETLIST"

# The first cell of umq_part_b changes its threshold flavor in the second copy.
awk '/^module umq_part_b/ { part_b = 1 }
     part_b && /^\t/ && !done {
       flavor = match($1, /_R$/) ? "_L" : "_R"
       sub(/_[A-Z]+$/, flavor, $1)
       $0 = "\t" $0
       done = 1
     }
     { print }' "$same" > "$second"
changed_lines "$same" "$second" 1
describe "$(grep -c '' "$first") lines of $SCAN_NETLIST as umq_part_a and umq_part_b, and a copy laid out" \
  "again with $(awk '/^\t/ && ++count == 7 { print $1 }' "$second") as the first cell of umq_part_b"

# The copy laid out again must read as equal, so that the failure below comes
# from the one cell alone.
$check_make check-netlist-modules NETLIST_MODULE_FILES="$first $same" > "$case_dir/same.log" 2>&1 \
  && grep -q '^check-netlist-modules: PASS' "$case_dir/same.log" \
  || give_up "the two copies before the change do not pass, log in $case_dir/same.log"

expect_fail check-netlist-modules '^check-netlist-modules: FAIL, 1 of 2 shared modules differ \(umq_part_b\)$' \
  NETLIST_MODULE_FILES="$first $second"
