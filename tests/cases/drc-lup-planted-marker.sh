#!/bin/sh
# drc-lup on one tile of the base's run whose deck ended, with an ACTIVE.LUP.1
# marker planted at the tile's centre
. tests/case.sh
folder=build/drc-lup/umq_filter
need "$folder/tiles.txt" "$folder/ran" "$folder/run.time"
label=
for status in "$folder"/reports/*.status; do
  if [ "$(cat "$status")" = 0 ]; then
    label=$(basename "$status" .status)
    break
  fi
done
[ -n "$label" ] || give_up "no tile of $folder ended"
tile=$(awk -v label="$label" '$1 == label' "$folder/tiles.txt")
[ -n "$tile" ] || give_up "$folder/tiles.txt has no tile $label"
report=$folder/reports/$label.lyrdb
need "$report" "$folder/reports/$label.time" "$folder/reports/$label.log"
grep -q '^ </items>$' "$report" || give_up "$report has no item list to add to"

mkdir -p "$case_dir/reports"
head -n 1 "$folder/tiles.txt" > "$case_dir/tiles.txt"
echo "$tile" >> "$case_dir/tiles.txt"
cp "$folder/run.time" "$case_dir/"
for suffix in status time log; do
  cp "$folder/reports/$label.$suffix" "$case_dir/reports/"
done

# A 1 um square at the centre of the tile
copy=$case_dir/reports/$label.lyrdb
cell=$(sed -n 's:^ <top-cell>\(.*\)</top-cell>$:\1:p' "$report")
marker=$(echo "$tile" | awk '{ x = ($4 + $6) / 2; y = ($5 + $7) / 2
  printf "polygon: (%.4f,%.4f;%.4f,%.4f;%.4f,%.4f;%.4f,%.4f)", x, y, x, y + 1, x + 1, y + 1, x + 1, y }')
awk -v cell="$cell" -v marker="$marker" '
  /^ <\/items>$/ {
    print "  <item>"
    print "   <tags/>"
    print "   <category>'"'"'ACTIVE.LUP.1'"'"'</category>"
    print "   <cell>" cell "</cell>"
    print "   <visited>false</visited>"
    print "   <multiplicity>1</multiplicity>"
    print "   <comment/>"
    print "   <image/>"
    print "   <values>"
    print "    <value>" marker "</value>"
    print "   </values>"
    print "  </item>"
  }
  { print }' "$report" > "$copy"
changed_lines "$report" "$copy" 12
describe "tile $label of $folder with an ACTIVE.LUP.1 marker at ${marker#polygon: }"

expect_fail drc-lup-umq_filter '^drc-lup-umq_filter: FAIL, 1 ACTIVE.LUP.1 markers in 1 of 1 tiles' \
  DRC_LUP_FOLDER="$case_dir"
