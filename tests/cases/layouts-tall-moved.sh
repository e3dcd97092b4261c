#!/bin/sh
# check-layouts with the tall derivative's final netlist checksum changed, as if release 1.7's layout moved
. tests/case.sh
list=flow/released_layouts.md5
copy=$case_dir/released_layouts.md5
tall_netlist=build/umq_filter_tall/eco/umq_filter_tall.v
need "$list"
grep -q "  $tall_netlist\$" "$list" || give_up "$list holds no checksum of $tall_netlist"

awk -v file="$tall_netlist" '!/^#/ && $2 == file { $1 = "0123456789abcdef0123456789abcdef"; print $1 "  " $2; next } { print }' \
  "$list" > "$copy"
changed_lines "$list" "$copy" 1
describe "$list with the checksum of $tall_netlist changed"

expect_fail check-layouts '^check-layouts: FAIL, a released layout moved' \
  RELEASED_LAYOUTS="$copy"
