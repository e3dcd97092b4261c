#!/bin/sh
# check-snapshot on the base's release layout, which has no snapshot bits 17 to 32
. tests/case.sh
start=build/umq_filter/metal/6_metal.odb
need "$start" build/umq_filter/metal/umq_filter.spef
describe "$start, the layout before revision B"

expect_fail check-snapshot '^check-snapshot: FAIL, snapshot bit 17 has 0 launch' REVB_SNAPSHOT_DB="$start"
