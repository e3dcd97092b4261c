#!/usr/bin/env python3
"""Netlists read into one chip library: a module that two of them define must be the same."""

import argparse
import re
import sys
from array import array
from pathlib import Path

CHECK = "check-netlist-modules"

# Comments and white space drop out, so modules are compared token by token.
# An escaped identifier runs to the next white space and may hold // or /*,
# so it is matched before the comments.
TOKEN = re.compile(
    r"""(?P<space>\s+)
      | (?P<escaped>\\\S+)
      | (?P<line_comment>//[^\n]*)
      | (?P<block_comment>/\*.*?\*/)
      | (?P<open_comment>/\*)
      | (?P<string>"(?:\\.|[^"\\\n])*")
      | (?P<open_string>")
      | (?P<attribute_open>\(\*(?!\)))
      | (?P<attribute_close>\*\))
      | (?P<directive>`[A-Za-z_]\w*)
      | (?P<word>[\w$']+)
      | (?P<symbol>.)""",
    re.VERBOSE | re.DOTALL,
)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
NAMES = ("word", "escaped")
OPENERS = {"module", "macromodule", "primitive"}
CLOSERS = {"endmodule", "endprimitive"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, keyword, line):
        self.name = None
        self.line = line
        self.tokens = [keyword]
        self.lines = array("I", [line])


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "open_comment":
            raise NetlistError(f"line {line}: a block comment has no end")
        if kind == "open_string":
            raise NetlistError(f"line {line}: a string has no end")
        if kind not in ("space", "line_comment", "block_comment"):
            # \abc and abc are the same name
            if kind == "escaped" and SIMPLE_NAME.fullmatch(value[1:]):
                value = value[1:]
            yield line, kind, value
        line += value.count("\n")


def read_modules(path):
    modules = []
    module = None
    outside = None
    directive_line = None
    for line, kind, value in tokens(path.read_text(errors="replace")):
        if module is not None:
            if module.name is None:
                if kind not in NAMES:
                    raise NetlistError(f"line {line}: {module.tokens[0]} without a name")
                module.name = value
            elif kind == "word" and value in OPENERS:
                raise NetlistError(f"line {line}: {value} inside {module.name}, "
                                   f"which starts at line {module.line} and has no end")
            module.tokens.append(value)
            module.lines.append(line)
            if kind == "word" and value in CLOSERS:
                modules.append(module)
                module = None
                outside = "closed"
            continue

        # Between modules only directives, attributes and end labels may stand.
        if line == directive_line:
            continue
        if outside == "attribute":
            outside = None if kind == "attribute_close" else outside
            continue
        if outside == "label":
            if kind not in NAMES:
                raise NetlistError(f"line {line}: {value} after the end label's colon")
            outside = None
            continue
        if outside == "closed" and value == ":":
            outside = "label"
            continue
        outside = None
        if kind == "directive":
            directive_line = line
        elif kind == "attribute_open":
            outside = "attribute"
        elif kind == "word" and value in OPENERS:
            module = Module(value, line)
        else:
            raise NetlistError(f"line {line}: {value} outside a module")
    if module is not None:
        raise NetlistError(f"{module.name or 'a module'} at line {module.line} has no end")
    if outside == "attribute":
        raise NetlistError("an attribute at the end has no end")
    if not modules:
        raise NetlistError("no module")
    return modules


def first_difference(first, second):
    count = min(len(first.tokens), len(second.tokens))
    index = next((index for index in range(count) if first.tokens[index] != second.tokens[index]), count)

    def at(module):
        if index < len(module.tokens):
            return f"line {module.lines[index]} '{module.tokens[index]}'"
        return f"line {module.lines[-1]} (end)"
    return at(first), at(second)


def listing(names):
    shown = ", ".join(names[:6])
    return shown + (f", ... {len(names)} in all" if len(names) > 6 else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path)
    args = parser.parse_args()
    if len(args.netlists) < 2:
        print(f"{CHECK}: ERROR, two netlists or more are needed, {len(args.netlists)} given")
        return 1
    missing = [str(path) for path in args.netlists if not path.is_file()]
    if missing:
        print(f"{CHECK}: ERROR, {', '.join(missing)} not found")
        return 1

    definitions = {}
    broken = []
    for path in args.netlists:
        try:
            modules = read_modules(path)
        except (NetlistError, OSError) as error:
            print(f"{path}: cannot be read, {error}")
            broken.append(str(path))
            continue
        names = [module.name for module in modules]
        print(f"{path}: {len(names)} module{'' if len(names) == 1 else 's'} ({listing(names)})")
        for module in modules:
            definitions.setdefault(module.name, []).append((path, module))

    shared = sorted(name for name, places in definitions.items() if len(places) > 1)
    clashes = []
    for name in shared:
        path, module = definitions[name][0]
        for other_path, other in definitions[name][1:]:
            if other.tokens == module.tokens:
                continue
            here, there = first_difference(module, other)
            print(f"    {name} differs: {path} {here}, {other_path} {there}")
            if name not in clashes:
                clashes.append(name)

    faults = []
    if broken:
        faults.append(f"{len(broken)} of {len(args.netlists)} netlists cannot be read ({', '.join(broken)})")
    if clashes:
        faults.append(f"{len(clashes)} of {len(shared)} shared modules differ ({', '.join(clashes)})")
    if faults:
        print(f"{CHECK}: FAIL, {', '.join(faults)}")
        return 1
    sharing = f"{len(shared)} shared, all equal" if shared else "none shared"
    print(f"{CHECK}: PASS, {len(args.netlists)} netlists, {len(definitions)} modules, {sharing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
