#!/bin/sh
# check-layouts with the grade's final DEF checksum changed, as if release 1.4's layout moved
. tests/case.sh
list=flow/released_layouts.md5
copy=$case_dir/released_layouts.md5
grade_def=build/umq_filter_fast/eco/umq_filter.def
need "$list"
grep -q "  $grade_def\$" "$list" || give_up "$list holds no checksum of $grade_def"

awk -v file="$grade_def" '!/^#/ && $2 == file { $1 = "0123456789abcdef0123456789abcdef"; print $1 "  " $2; next } { print }' \
  "$list" > "$copy"
changed_lines "$list" "$copy" 1
describe "$list with the checksum of $grade_def changed"

expect_fail check-layouts '^check-layouts: FAIL, a released layout moved' \
  RELEASED_LAYOUTS="$copy"
