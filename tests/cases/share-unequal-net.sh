#!/bin/sh
# The cone sharing of revision B's change (eco/revb/share.py) offered a start
# net that differs from the cone's net: the solver must refute it, and the
# cone keeps its copy. The equal net beside it is proved, and a solver that
# cannot run stops the change.
. tests/case.sh
command -v z3 > /dev/null || give_up "z3 is not installed"
describe "a golden AND of two register outputs, offered an OR of the same two as its start net"
status=0
python3 - "$case_dir" <<'PYTHON' || status=$?
import sys
sys.path.insert(0, "eco/revb")
import share

directions = {
    "DFFHQNx1": {"D": "INPUT", "CLK": "INPUT", "QN": "OUTPUT"},
    "AND2x2": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"},
    "OR2x2": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"},
    "NAND2xp5": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"},
    "INVx1": {"A": "INPUT", "Y": "OUTPUT"},
}
trees = {cell: {"Y": share.parse_function(text)} for cell, text in
         {"AND2x2": "(A * B)", "OR2x2": "(A + B)", "NAND2xp5": "(!A) + (!B)", "INVx1": "(!A)"}.items()}
registers = {"ra": ("DFFHQNx1", {"QN": "a"}), "rb": ("DFFHQNx1", {"QN": "b"})}
golden = dict(registers, g_and=("AND2x2", {"A": "a", "B": "b", "Y": "g"}))
start = dict(registers, s_or=("OR2x2", {"A": "a", "B": "b", "Y": "s"}),
             s_nand=("NAND2xp5", {"A": "a", "B": "b", "Y": "n"}), s_inv=("INVx1", {"A": "n", "Y": "t"}))


def leaf(master):
    return master.startswith("DFF")


def sharer(solver):
    return share.Sharer(share.Netlist("golden", {}, golden, directions, trees, leaf),
                        share.Netlist("start", {}, start, directions, trees, leaf),
                        solver, lambda cell, net: False)


ok = True
unequal = sharer("z3")
verdict = unequal.prove("g", "s")
print(f"AND against OR: {verdict}")
ok &= verdict == "sat"
unequal.index = {unequal.golden_values["g"]: ["s"]}
joined = unequal.find("g")
print(f"offered the OR alone: joined {joined}, {unequal.refuted} refuted")
ok &= joined is None and unequal.refuted == 1
equal = sharer("z3")
verdict = equal.prove("g", "t")
print(f"AND against NAND and INV: {verdict}")
ok &= verdict == "unsat"
try:
    sharer(sys.argv[1] + "/no-solver")
    print("no solver: the sharing went on")
    ok = False
except share.ShareError as error:
    print(f"no solver: stopped, {error}")
sys.exit(0 if ok else 3)
PYTHON
case $status in
  0) echo "case $case_name: PASS, the unequal start net was refuted and not joined" ;;
  3) echo "case $case_name: FAIL, a verdict above is not the one expected"; exit 1 ;;
  *) give_up "the sharing script stopped (exit $status)" ;;
esac
