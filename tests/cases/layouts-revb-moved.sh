#!/bin/sh
# check-layouts with the tall derivative's revision-B netlist checksum changed, as if release 1.8's change moved
. tests/case.sh
list=flow/released_layouts.md5
copy=$case_dir/released_layouts.md5
netlist=build/revb/umq_filter_tall/change/umq_filter_tall.v
need "$list"
grep -q "  $netlist\$" "$list" || give_up "$list holds no checksum of $netlist"

awk -v file="$netlist" '!/^#/ && $2 == file { $1 = "0123456789abcdef0123456789abcdef"; print $1 "  " $2; next } { print }' \
  "$list" > "$copy"
changed_lines "$list" "$copy" 1
describe "$list with the checksum of $netlist changed"

expect_fail check-layouts '^check-layouts: FAIL, a released layout moved' \
  RELEASED_LAYOUTS="$copy"
