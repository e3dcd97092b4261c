#!/bin/sh
# check-floorplan with the last spare cluster of the record taken out
. tests/case.sh
: "${SPARE_DEF:?}"
copy=$case_dir/umq_filter.def
record=$(dirname "$SPARE_DEF")/spares.txt
need "$SPARE_DEF" "$record"

tag=$(awk '$1 == "cluster" { tag = $2 } END { print tag }' "$record")
[ -n "$tag" ] || give_up "no cluster in $record"

# The cluster's cells leave COMPONENTS and its tie nets leave NETS, and both
# counts drop to match. The first pass counts what the second leaves out.
awk -v prefix="spare_${tag}_" '
  FNR == 1 { pass++; section = ""; skip = 0 }
  /^(COMPONENTS|NETS) [0-9]+ ;/ {
    section = $1
    if (pass == 2) { $2 -= removed[section] }
  }
  /^END (COMPONENTS|NETS)/ { section = "" }
  section != "" && $1 == "-" {
    skip = index($2, prefix) == 1
    if (skip && pass == 1) { removed[section]++ }
  }
  skip { if (/;$/) { skip = 0 } next }
  pass == 2 { print }
  END { print removed["COMPONENTS"] + 0, removed["NETS"] + 0 > "/dev/stderr" }' \
  "$SPARE_DEF" "$SPARE_DEF" > "$copy" 2> "$case_dir/removed.txt"
read cells nets < "$case_dir/removed.txt"
[ "$cells" -gt 0 ] && [ "$nets" -gt 0 ] || give_up "cluster $tag has no cells or tie nets in $SPARE_DEF"
! grep -q "spare_${tag}_" "$copy" || give_up "cluster $tag is still in $copy"
changed_lines "$SPARE_DEF" "$copy" 2
describe "$SPARE_DEF without cluster $tag ($cells cells, $nets tie nets)"

expect_fail check-floorplan '^spare-record +FAIL$' FLOW_CHECK_DEF="$copy" FLOW_SPARE_RECORD="$record" \
  FLOW_METAL_RECORD=
