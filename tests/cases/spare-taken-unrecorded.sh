#!/bin/sh
# check-floorplan on the metal layout with one taken spare left out of its metal record
. tests/case.sh
: "${FINAL_DEF:?}"
real=$(dirname "$FINAL_DEF")/metal.txt
copy=$case_dir/metal.txt
need "$FINAL_DEF" "$real"

# The first taken gate, so that no clock or chain line is left behind
spare=$(awk '$1 == "taken" { names[++count] = $2 }
             $1 == "clock" { clocked[$2] = 1 }
             END { for (i = 1; i <= count; i++) if (!(names[i] in clocked)) { print names[i]; exit } }' "$real")
[ -n "$spare" ] || give_up "no taken gate in $real"

awk -v spare="$spare" '!(($1 == "taken" || $1 == "pin") && $2 == spare)' "$real" > "$copy"
pins=$(awk -v spare="$spare" '$1 == "pin" && $2 == spare' "$real" | wc -l)
dropped=$(diff "$real" "$copy" | grep -c '^<' || true)
[ "$pins" -gt 0 ] && [ "$dropped" -eq $((pins + 1)) ] \
  || give_up "$dropped lines dropped from $real, not the taken line and $pins pin lines of $spare"
describe "$real without the taken line and the $pins pin lines of $spare, on $FINAL_DEF"

expect_fail check-floorplan '^spare-unrecorded +FAIL$' FLOW_CHECK_DEF="$FINAL_DEF" FLOW_METAL_RECORD="$copy"
