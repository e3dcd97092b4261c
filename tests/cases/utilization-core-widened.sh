#!/bin/sh
# check-utilization with the core widened east by a tenth
. tests/case.sh
: "${UTILIZATION_DEF:?}"
copy=$case_dir/umq_filter.def
need "$UTILIZATION_DEF"

# Every row that reaches the east edge of the core, and the die, grow by a
# tenth of the core width.
awk 'NR == FNR {
       if ($1 == "ROW") {
         end = $4 + $8 * $12
         if (west == "" || $4 < west) west = $4
         if (end > east) east = end
         step = $12
       }
       next
     }
     FNR == 1 { added = int((east - west) / step / 10) }
     $1 == "ROW" && $4 + $8 * $12 == east { $8 = $8 + added }
     $1 == "DIEAREA" { $7 = $7 + added * step }
     { print }
     END { print added * step / 1000 > "/dev/stderr" }' "$UTILIZATION_DEF" "$UTILIZATION_DEF" \
  > "$copy" 2> "$case_dir/added.txt"
[ "$(diff "$UTILIZATION_DEF" "$copy" | grep -c '^>')" -gt 1 ] || give_up "no row was widened"
describe "$UTILIZATION_DEF with the die and every row at the east edge of the core $(cat "$case_dir/added.txt") um longer"

expect_fail check-utilization '^check-utilization: FAIL, [0-9.]+% against 50%' UTILIZATION_DEF="$copy"
