"""Start-layout nets that a cone of the change can join instead of copying.

A net of the new synthesis may compute the same function, of the same
registers, macro outputs and input ports, as a net of the start layout. Such
a net is found in two steps: both netlists are simulated on the same random
values of those leaves, which proposes the start nets of equal value, and a
solver then proves each proposal for every value of the leaves, or refutes
it. Only a proved net is joined, and the change stage's equivalence proof
checks the whole changed netlist again.
"""

import gzip
import random
import re
import subprocess
from pathlib import Path

WORDS = 16
WIDTH = 64 * WORDS
# start nets of equal value tried for one net, fewest loads first
TRIES = 4


class ShareError(Exception):
    """An input that cannot be read."""


def read_functions(liberty_files):
    """Output functions of every combinational cell, as Liberty writes them."""
    functions = {}
    for path in map(Path, liberty_files):
        if not path.is_file():
            raise ShareError(f"Liberty {path} not found")
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    if not functions:
        raise ShareError("no cell function in the Liberty files")
    return functions


def parse_function(text):
    """A Liberty function as a tree: ('var', pin), ('const', 0|1), ('not', a),
    ('and'|'or'|'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*+^&|]", text)
    if not tokens or "".join(tokens) != re.sub(r"\s+", "", text):
        raise ShareError(f"unread function {text}")
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        tree = exclusive()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, exclusive())
        return tree

    def exclusive():
        tree = both()
        while peek() == "^":
            take()
            tree = ("xor", tree, both())
        return tree

    def both():
        tree = unary()
        while peek() in ("*", "&"):
            take()
            tree = ("and", tree, unary())
        return tree

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            tree = either()
            if take() != ")":
                raise ShareError(f"unbalanced function {text}")
            return tree
        if token in ("0", "1"):
            return ("const", int(token))
        if token in (")", "*", "+", "^", "&", "|"):
            raise ShareError(f"unread function {text}")
        return ("var", token)

    tree = either()
    if position[0] != len(tokens):
        raise ShareError(f"unread function {text}")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return mask ^ evaluate(tree[1], values, mask)
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def smt(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], names)})"
    return f"({kind} {smt(tree[1], names)} {smt(tree[2], names)})"


class Netlist:
    """One flat netlist as cones.read_netlist gives it, with its leaves and
    the functions of its combinational cells."""

    def __init__(self, tag, ports, cells, directions, trees, is_leaf):
        self.tag = tag
        self.cells = cells
        self.directions = directions
        self.trees = trees
        self.is_leaf = is_leaf
        self.driver = {}
        self.loads = {}
        for name, kind in ports.items():
            if kind == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if directions[master][pin] == "OUTPUT":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net] = self.loads.get(net, 0) + 1

    def leaf_key(self, net):
        """The shared name of a leaf net, or None for a net of logic."""
        source = self.driver.get(net)
        if source is None:
            return ("open", self.tag, net)
        if source[0] == "port":
            return ("in", net)
        name, pin = source[1], source[2]
        master = self.cells[name][0]
        if self.is_leaf(master):
            return ("pin", name, pin)
        if master not in self.trees or pin not in self.trees[master]:
            return ("cell", self.tag, name, pin)
        return None

    def inputs(self, net):
        name, pin = self.driver[net][1], self.driver[net][2]
        master, pins = self.cells[name]
        tree = self.trees[master][pin]
        return tree, {input_pin: pins.get(input_pin) for input_pin in self.directions[master]
                      if self.directions[master][input_pin] != "OUTPUT"}


def simulate(netlist, leaf_values):
    """Values of every net on the shared random leaf values, by iteration so
    that deep logic needs no recursion."""
    mask = (1 << WIDTH) - 1
    values = {}
    order = []
    seen = set()
    for start in netlist.driver:
        if start in seen:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            if netlist.leaf_key(net) is None:
                _, pins = netlist.inputs(net)
                for input_net in pins.values():
                    if input_net is not None and input_net not in seen:
                        stack.append((input_net, False))
    for net in order:
        key = netlist.leaf_key(net)
        if key is not None:
            if key not in leaf_values:
                leaf_values[key] = leaf_draw(len(leaf_values))
            values[net] = leaf_values[key]
            continue
        tree, pins = netlist.inputs(net)
        inputs = {pin: (values[input_net] if input_net is not None else 0) for pin, input_net in pins.items()}
        values[net] = evaluate(tree, inputs, mask)
    return values


RANDOM = random.Random(20261225)


def leaf_draw(_index):
    """A random word for a leaf, each 64-bit slice with its own share of
    ones, from 1 in 16 to 15 in 16, so that rare conditions such as a wide
    compare meeting one value are drawn too."""
    value = 0
    for _ in range(WORDS):
        depth = RANDOM.randrange(4)
        word = RANDOM.getrandbits(64)
        if RANDOM.randrange(2):
            for _ in range(depth):
                word &= RANDOM.getrandbits(64)
        else:
            for _ in range(depth):
                word |= RANDOM.getrandbits(64)
        value = (value << 64) | word
    return value


class Sharer:
    """Finds, for a net of the new synthesis, a start net proved equal to it."""

    def __init__(self, golden, start, solver, excluded):
        self.golden = golden
        self.start = start
        self.solver = solver
        # A solver that cannot run stops the change, rather than leave every
        # net undecided and every cone copied.
        try:
            result = subprocess.run([solver, "--version"], capture_output=True, text=True, timeout=60, check=False)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise ShareError(f"solver {solver} cannot run: {error}") from error
        if result.returncode != 0:
            raise ShareError(f"solver {solver} cannot run: exit {result.returncode}")
        leaf_values = {}
        self.golden_values = simulate(golden, leaf_values)
        self.start_values = simulate(start, leaf_values)
        self.index = {}
        for net, value in self.start_values.items():
            source = start.driver.get(net)
            if source is None or source[0] != "cell" or start.leaf_key(net) is not None:
                continue
            if excluded(source[1], net):
                continue
            self.index.setdefault(value, []).append(net)
        self.proved = 0
        self.refuted = 0
        self.undecided = 0

    def find(self, net):
        """A start net proved equal to the golden net, as (cell, pin), or None."""
        if self.golden.leaf_key(net) is not None:
            return None
        candidates = self.index.get(self.golden_values.get(net))
        if not candidates:
            return None
        for candidate in sorted(candidates, key=lambda name: (self.start.loads.get(name, 0), name))[:TRIES]:
            verdict = self.prove(net, candidate)
            if verdict == "unsat":
                self.proved += 1
                source = self.start.driver[candidate]
                return source[1], source[2]
            if verdict == "sat":
                self.refuted += 1
            else:
                self.undecided += 1
        return None

    def prove(self, golden_net, start_net):
        lines = ["(set-logic QF_UF)"]
        declared = {}
        count = [0]

        def leaf_name(key):
            if key not in declared:
                declared[key] = f"l{len(declared)}"
                lines.append(f"(declare-const {declared[key]} Bool)")
            return declared[key]

        def define(netlist, prefix, top):
            names = {}
            stack = [(top, False)]
            while stack:
                net, expanded = stack.pop()
                if net in names and not expanded:
                    continue
                key = netlist.leaf_key(net)
                if key is not None:
                    names[net] = leaf_name(key)
                    continue
                tree, pins = netlist.inputs(net)
                if not expanded:
                    names[net] = None
                    stack.append((net, True))
                    for input_net in pins.values():
                        if input_net is not None and input_net not in names:
                            stack.append((input_net, False))
                    continue
                pin_names = {pin: (names[input_net] if input_net is not None else "false")
                             for pin, input_net in pins.items()}
                count[0] += 1
                name = f"{prefix}{count[0]}"
                lines.append(f"(define-fun {name} () Bool {smt(tree, pin_names)})")
                names[net] = name
            return names[top]

        golden_name = define(self.golden, "g", golden_net)
        start_name = define(self.start, "s", start_net)
        lines.append(f"(assert (not (= {golden_name} {start_name})))")
        lines.append("(check-sat)")
        try:
            result = subprocess.run([self.solver, "-smt2", "-T:60", "-in"], input="\n".join(lines) + "\n",
                                    capture_output=True, text=True, timeout=120, check=False)
        except (OSError, subprocess.TimeoutExpired):
            return "unknown"
        answer = result.stdout.strip().splitlines()
        if result.returncode != 0 or result.stderr.strip() or len(answer) != 1:
            return "unknown"
        return answer[0] if answer[0] in ("sat", "unsat") else "unknown"
