#!/bin/sh
# check-layouts with the base's first released checksum changed, as if that layout moved
. tests/case.sh
list=flow/released_layouts.md5
copy=$case_dir/released_layouts.md5
need "$list"

awk '!/^#/ && !done { $1 = "0123456789abcdef0123456789abcdef"; done = 1; print $1 "  " $2; next } { print }' \
  "$list" > "$copy"
changed_lines "$list" "$copy" 1
describe "$list with the checksum of $(grep -v '^#' "$list" | head -n 1 | awk '{ print $2 }') changed"

expect_fail check-layouts '^check-layouts: FAIL, a released layout moved' \
  RELEASED_LAYOUTS="$copy"
