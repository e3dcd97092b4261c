#!/bin/sh
# drc-windows on a copy of the base's first sweep draw with one window's clip gone
. tests/case.sh
seed=$(sed -n 's/^DRC_SEEDS_$(TOP) := \([0-9]*\).*/\1/p' flow/drc.mk)
[ -n "$seed" ] || give_up "no sweep seed of umq_filter in flow/drc.mk"
draw=build/drc-sweep/umq_filter-seed$seed
need "$draw/report.json" "$draw/drc/window0.gds"

copy=$case_dir/umq_filter-seed$seed
mkdir -p "$copy/drc"
cp "$draw/report.json" "$copy/"
for clip in "$draw"/drc/window*.gds; do
  [ "$(basename "$clip")" = window0.gds ] || ln -s "$(cd "$(dirname "$clip")" && pwd)/$(basename "$clip")" "$copy/drc/"
done
[ "$(ls "$copy"/drc | wc -l)" -eq "$(($(ls "$draw"/drc/window*.gds | wc -l) - 1))" ] \
  || give_up "the copy does not hold one clip fewer than $draw"
describe "$draw without drc/window0.gds"

expect_fail drc-windows '^drc-windows: FAIL, umq_filter: .* clips, the report says' \
  DRC_SWEEP_DIR="$case_dir" DRC_CONFIGS=umq_filter DRC_SEEDS_umq_filter="$seed" DRC_NAME_umq_filter=none
