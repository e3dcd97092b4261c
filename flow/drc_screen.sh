#!/bin/sh
# Windows of one sign-off DRC draw, without running the deck: starts
# `signoff run CONFIG --only drc --seed SEED`, waits until its clips are cut,
# stops it and places each clip. Writes OUT/NAME-seedSEED.windows, which
# flow/drc_seeds.py reads. SEED 'default' is the sign-off run's own draw.
# Usage: drc_screen.sh CONFIG NAME SEED OUT
set -eu
config=$1
name=$2
seed=$3
out=$4
run=$out/$name-seed$seed
mkdir -p "$out"
rm -rf "$run"
if [ "$seed" = default ]; then draw=; else draw="--seed $seed"; fi

# The first deck log appears once every clip is written.
setsid signoff run "$config" --only drc $draw -j 1 --out "$run" > "$run.log" 2>&1 &
runner=$!
waited=0
until ls "$run"/drc/window*.log > /dev/null 2>&1; do
  if ! kill -0 $runner 2> /dev/null; then
    echo "drc_screen: $name seed $seed ended before its deck ran (see $run.log)"
    exit 1
  fi
  if [ $waited -ge 900 ]; then
    kill -TERM -- -$runner 2> /dev/null || true
    echo "drc_screen: $name seed $seed cut no clips in 900 s"
    exit 1
  fi
  sleep 3
  waited=$((waited + 3))
done
kill -TERM -- -$runner 2> /dev/null || true
sleep 2
kill -KILL -- -$runner 2> /dev/null || true

${LAYOUT_PYTHON:-python3} - "$run/drc" > "$run.windows" <<'PLACE'
import sys
from pathlib import Path
sys.path.insert(0, "flow")
import drc_windows
for clip in sorted(Path(sys.argv[1]).glob("window*.gds")):
    (column, row), _ = drc_windows.clip_window(clip)
    print(clip.name, column, row)
PLACE
echo "drc_screen: $name seed $seed, $(wc -l < "$run.windows") windows"
rm -rf "$run"
