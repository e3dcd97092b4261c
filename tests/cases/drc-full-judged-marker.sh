#!/bin/sh
# check-drc-full on one window of the base's whole-die run, with the first
# marker inside the window moved to M2.A.1, a rule that sign-off judges
. tests/case.sh
folder=build/drc-full/umq_filter
need "$folder/windows.txt" "$folder/checked"
window=$(grep -v '^#' "$folder/windows.txt" | awk '$2 == 7 && $3 == 7')
[ -n "$window" ] || give_up "$folder/windows.txt has no window 7,7"
report=$folder/reports/$(echo "$window" | awk '{ print $1 }').lyrdb
need "$report"
grep -q '<name>M2.A.1</name>' "$report" || give_up "$report has no rule M2.A.1"

# The first marker whose first point lies inside the window moves.
mkdir -p "$case_dir/reports"
grep '^#' "$folder/windows.txt" > "$case_dir/windows.txt"
echo "$window" >> "$case_dir/windows.txt"
copy=$case_dir/reports/$(basename "$report")
echo "$window" | awk '{ print $4, $5, $6, $7 }' | {
  read west south east north
  awk -v west="$west" -v south="$south" -v east="$east" -v north="$north" '
    /<items>/ { items = 1 }
    items && /<category>/ { line = NR; held = $0; next_line = 1 }
    items && line && !done && /<value>/ {
      if (match($0, /\(([-0-9.]+),([-0-9.]+)/)) {
        split(substr($0, RSTART + 1, RLENGTH - 1), point, ",")
        if (point[1] + 0 >= west && point[1] + 0 <= east && point[2] + 0 >= south && point[2] + 0 <= north)
          moved = line
      }
    }
    { lines[NR] = $0 }
    moved && !done { sub(/<category>.*<\/category>/, "<category>'"'"'M2.A.1'"'"'</category>", lines[moved]); done = 1 }
    END { for (n = 1; n <= NR; n++) print lines[n] }' "$report" > "$copy"
}
changed_lines "$report" "$copy" 1
describe "window $(echo "$window" | awk '{ print $2 "," $3 }') of $folder with a marker in M2.A.1"

expect_fail check-drc-full-umq_filter '^check-drc-full-umq_filter: FAIL, 1 markers in rules that sign-off judges \(M2.A.1 1\)' \
  DRC_FULL_FOLDER="$case_dir"
