#!/usr/bin/env python3
"""SLVT share of the standard cells in a pce DEF or netlist."""
import argparse
import gzip
import re
import sys
from collections import Counter

LIMIT_PERCENT = 25.0
CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\w*)_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram\w*$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg|supply0|supply1|tri)\b")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*\)\s*$", re.S)


class ParseError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def masters_of_def(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise ParseError("no COMPONENTS section")
    declared = int(match[1])
    masters = Counter()
    for number, entry in enumerate(match[2].split(";")[:-1], 1):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise ParseError(f"component entry {number} cannot be read: {' '.join(words[:4])}")
        masters[words[2]] += 1
    if sum(masters.values()) != declared:
        raise ParseError(f"COMPONENTS declares {declared} entries, {sum(masters.values())} read")
    return masters


def masters_of_verilog(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\w+)\s*(?:\(.*?\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S)
    if len(modules) != 1:
        raise ParseError(f"{len(modules)} modules found, one flat module expected")
    masters = Counter()
    for statement in modules[0][1].split(";"):
        if not statement.strip():
            continue
        if DECLARATION.match(statement) or statement.lstrip().startswith("assign "):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ParseError(f"statement cannot be read: {statement.strip()[:80]}")
        masters[match[1]] += 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="DEF (.def) or flat Verilog netlist (.v)")
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        text = read_text(args.layout)
        is_def = args.layout.endswith((".def", ".def.gz"))
        masters = masters_of_def(text) if is_def else masters_of_verilog(text)
    except (OSError, ParseError, UnicodeDecodeError) as error:
        print(f"slvt_share: FAIL {args.layout}: {error}")
        return 1

    # Sort instances by flavour; fill, tap and decap cells are left out of the share
    flavours = Counter()
    physical = macros = 0
    unknown = Counter()
    for master, count in masters.items():
        if PHYSICAL.match(master):
            physical += count
        elif MACRO.match(master):
            macros += count
        elif CELL.match(master):
            flavours[CELL.match(master)[2]] += count
        else:
            unknown[master] += count
    if unknown:
        names = ", ".join(f"{name} ({count})" for name, count in unknown.most_common(5))
        print(f"slvt_share: FAIL {sum(unknown.values())} instances of masters that are neither kit cells nor macros: {names}")
        return 1
    logic = sum(flavours.values())
    if logic == 0:
        print(f"slvt_share: FAIL no standard-cell instances in {args.layout}")
        return 1

    share = 100.0 * flavours["SL"] / logic
    print(f"slvt_share: {args.layout}")
    print(f"slvt_share: {logic} standard cells counted: {flavours['SL']} SLVT, {flavours['R']} RVT, {flavours['L']} LVT")
    print(f"slvt_share: not counted: {physical} tap, fill and decap cells, {macros} macros")
    print(f"slvt_share: SLVT share {share:.2f}% (limit {args.limit:.0f}%)")
    if share > args.limit:
        print("slvt_share: FAIL SLVT share above the limit")
        return 1
    print("slvt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
