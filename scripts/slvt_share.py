#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^\\?(\w+?)_ASAP7_75t_(SL|L|R|SRAM)$")

# Taps, fill and decap carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def verilog_cells(text, top):
    """Kit cells under the top module, each submodule counted once for every instance of it."""
    text = re.sub(r"//.*?$|/\*.*?\*/", "", text, flags=re.S | re.M)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(#;].*?;(.*?)\bendmodule\b", text, re.S):
        statements = re.findall(r"^\s*(\\?[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$\[\]]+)\s*\(", body, re.M)
        modules[name] = [master for master, _ in statements if master not in ("module", "input", "output", "inout", "wire", "assign", "reg")]
    if not modules:
        raise ValueError("no module found")
    if top is None:
        used = {master for masters in modules.values() for master in masters}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise ValueError(f"name the top module with --top (candidates: {', '.join(sorted(roots))})")
        top = roots[0]
    if top not in modules:
        raise ValueError(f"module {top} not found")

    counts = collections.Counter()

    def walk(name, times):
        for master in modules[name]:
            if master in modules:
                walk(master, times)
            else:
                counts[master.lstrip("\\")] += times

    walk(top, 1)
    return top, counts


def def_cells(text):
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    counts = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))
    return design.group(1) if design else "?", counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of each level.")
    parser.add_argument("files", nargs="+", help="a netlist (.v) or a DEF (.def) for each level")
    parser.add_argument("--top", help="top module of a netlist, when it holds several roots")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            with open(path, errors="replace") as handle:
                text = handle.read()
            if path.endswith(".def"):
                level, counts = def_cells(text)
            else:
                level, counts = verilog_cells(text, args.top)
        except (OSError, ValueError) as error:
            print(f"FAIL  slvt_share/{path}: cannot count cells: {error}")
            failed = True
            continue

        flavours = collections.Counter()
        macros = collections.Counter()
        for master, number in counts.items():
            match = KIT_CELL.match(master)
            if match and not PHYSICAL.match(match.group(1)):
                flavours[FLAVOURS[match.group(2)]] += number
            elif not match:
                macros[master] += number
        total = sum(flavours.values())
        if total == 0:
            print(f"FAIL  slvt_share/{level}: no standard cells found in {path}")
            failed = True
            continue

        share = 100.0 * flavours["SLVT"] / total
        passed = share <= args.limit
        failed |= not passed
        detail = ", ".join(f"{name} {flavours[name]}" for name in ("SLVT", "LVT", "RVT", "SRAM"))
        print(f"{'PASS' if passed else 'FAIL'}  slvt_share/{level}: {share:.1f}% of {total} standard cells in {path} are SLVT"
              f" ({detail}), at most {args.limit:g}% specified")
        if macros:
            print(f"      left out as macros: {', '.join(f'{name} x{number}' for name, number in sorted(macros.items()))}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
