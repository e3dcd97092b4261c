#!/bin/sh
# check-floorplan with one well tap taken out of a row, leaving a logic cell over 30 um from any tap
. tests/case.sh
: "${SPARE_DEF:?}"
copy=$case_dir/umq_filter.def
need "$SPARE_DEF"

# The first pass finds, in COMPONENTS order, the first logic cell that lies
# 33 um or more from the taps of its row once its nearest tap is gone, and
# the second pass leaves that tap out, with its supply pins. The margin
# covers the cell's width, since only origins are read here.
awk -v far=33000 '
  FNR == 1 { pass++; section = 0 }
  /^COMPONENTS [0-9]+ ;/ {
    section = 1
    if (pass == 2) { $2 -= 1 }
  }
  /^END COMPONENTS/ { section = 0 }
  pass == 1 && section && $1 == "-" && match($0, /\( -?[0-9]+ -?[0-9]+ \)/) {
    split(substr($0, RSTART + 2, RLENGTH - 4), at, " ")
    if ($3 ~ /^TAPCELL/) {
      taps[at[2]] = taps[at[2]] " " at[1]
      tap_name[at[2], at[1]] = $2
    } else if ($3 ~ /_ASAP7_/ && $3 !~ /^(FILLER|DECAP)/) {
      cells++
      cell_name[cells] = $2
      cell_x[cells] = at[1]
      cell_y[cells] = at[2]
    }
  }
  pass == 2 && FNR == 1 {
    for (number = 1; number <= cells && drop == ""; number++) {
      x = cell_x[number] + 0
      count = split(taps[cell_y[number]], row, " ")
      west = ""; farther_west = ""; east = ""; farther_east = ""
      for (tap = 1; tap <= count; tap++) {
        t = row[tap] + 0
        if (t < x && (west == "" || t > west)) { farther_west = west; west = t }
        else if (t < x && (farther_west == "" || t > farther_west)) { farther_west = t }
        else if (t > x && (east == "" || t < east)) { farther_east = east; east = t }
        else if (t > x && (farther_east == "" || t < farther_east)) { farther_east = t }
      }
      if (west != "" && (east == "" || x - west <= east - x)) {
        gone = west
        reach_west = farther_west == "" ? far : x - farther_west
        reach_east = east == "" ? far : east - x
      } else {
        gone = east
        reach_west = west == "" ? far : x - west
        reach_east = farther_east == "" ? far : farther_east - x
      }
      if (gone != "" && reach_west >= far && reach_east >= far) {
        drop = tap_name[cell_y[number], gone]
        print cell_name[number], drop, (reach_west < reach_east ? reach_west : reach_east) / 1000 > "/dev/stderr"
      }
    }
  }
  pass == 2 && section && $1 == "-" && $2 == drop { next }
  pass == 2 && drop != "" && index($0, "( " drop " ") { gsub("[(] " drop " [A-Z]+ [)] ?", "") }
  pass == 2 { print }' \
  "$SPARE_DEF" "$SPARE_DEF" > "$copy" 2> "$case_dir/dropped.txt"
read cell tap reach < "$case_dir/dropped.txt" || give_up "no cell in $SPARE_DEF is that far from a tap but one"
[ -n "$tap" ] && ! grep -q -- "- $tap " "$copy" || give_up "$tap is still in $copy"
changed_lines "$SPARE_DEF" "$copy" 3
describe "$SPARE_DEF without the tap $tap, leaving $cell about $reach um from a tap of its row"

expect_fail check-floorplan '^tap-reach +FAIL$' FLOW_CHECK_DEF="$copy" FLOW_METAL_RECORD=
