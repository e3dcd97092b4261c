#!/bin/sh
# check-outline on the tall derivative with the west pins hdr_data[3] and hdr_data[4] swapped
. tests/case.sh
real=${TALL_OUTLINE_DEF:-build/umq_filter_tall/eco/umq_filter_tall.def}
copy=$case_dir/umq_filter_tall.def
need "$real"
describe "$real with the places of its neighbouring west pins hdr_data[3] and hdr_data[4] swapped"

# swap the placement lines of the two pins, read on a first pass
awk '/^ *- / { bit = "" }
     /^ *- hdr_data\\?\[[34]\\?\] \+ NET/ { bit = $2; gsub(/[^0-9]/, "", bit) }
     bit != "" && /\+ (FIXED|PLACED) \(/ {
       if (FNR == NR) place[bit] = $0
       else $0 = place[bit == 3 ? 4 : 3]
       bit = ""
     }
     FNR != NR { print }
     END { exit !((3 in place) && (4 in place)) }' "$real" "$real" > "$copy" \
  || give_up "$real has no placed pins hdr_data[3] and hdr_data[4]"
changed_lines "$real" "$copy" 2

expect_fail check-outline '^pin-order +FAIL +west edge' TALL_OUTLINE_DEF="$copy"
