#!/bin/sh
# check-slvt with every RVT cell of the netlist swapped to its SLVT twin
. tests/case.sh
: "${SLVT_NETLIST:?}"
copy=$case_dir/umq_filter.v
need "$SLVT_NETLIST"
describe "$SLVT_NETLIST with every *_ASAP7_75t_R cell instance made *_ASAP7_75t_SL"

sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' "$SLVT_NETLIST" > "$copy"
[ "$(diff "$SLVT_NETLIST" "$copy" | grep -c '^>')" -gt 0 ] || give_up "no RVT cell found"

expect_fail check-slvt '^check-slvt: FAIL, [0-9.]+% SLVT' SLVT_NETLIST="$copy"
