#!/bin/sh
# check-floorplan on the narrow placement with its spares and scan_out[7] moved 5 um east
. tests/case.sh
: "${NARROW_BUILD:?}"
real=$NARROW_BUILD/spares/umq_filter.def
copy=$case_dir/umq_filter.def
need "$real" "$NARROW_BUILD/floorplan/base_pins.txt"
describe "$real with the pin scan_out[7] moved 5 um east, beyond 60% of the base die"

awk '/^ *- scan_out\[7\] \+ NET/ { pin = 1 }
     pin && /\+ (FIXED|PLACED) \(/ { $4 = $4 + 5000; pin = 0; $0 = "        " $0 }
     { print }' "$real" > "$copy"
changed_lines "$real" "$copy" 1

expect_fail check-floorplan '^pin-sides +FAIL$' FLOW_CHECK_DEF="$copy" FLOW_METAL_RECORD= \
  FLOW_BUILD="$NARROW_BUILD" FLOW_SETTINGS=eco/narrow/setup.tcl -o "$NARROW_BUILD/place/2_place.odb" \
  -o "$NARROW_BUILD/spares/2_spares.odb" -o "$NARROW_BUILD/metal_placed/2_metal.odb"
