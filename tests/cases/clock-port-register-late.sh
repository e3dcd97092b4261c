#!/bin/sh
# check-clock with a result port register's clock buffer swapped for a slow one
. tests/case.sh
: "${CLOCK_DB:?}" "${CLOCK_SPEF:?}" "${PNR:?}"
copy=$case_dir/5_finish.odb
need "$CLOCK_DB" "$CLOCK_SPEF"

CASE_REAL_DB=$CLOCK_DB CASE_DB=$copy $PNR tests/cases/clock-port-register-late.tcl \
  > "$case_dir/swap.log" 2>&1 || give_up "the swap failed, log in $case_dir/swap.log"
swap=$(sed -n 's/^case: //p' "$case_dir/swap.log")
[ -n "$swap" ] && [ -s "$copy" ] || give_up "no buffer swapped, log in $case_dir/swap.log"
describe "$CLOCK_DB with its own parasitics, where $swap"

expect_fail check-clock '^port registers +FAIL' CLOCK_DB="$copy"
