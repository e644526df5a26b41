#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
KIT_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def sections(path):
    """Macro placements and a digest of the special wiring of one DEF."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS\s+\d+\s*;.*?^END SPECIALNETS", text, re.S | re.M)
    if not components or not special:
        raise ValueError("no COMPONENTS or SPECIALNETS section")
    macros = {}
    for name, master, rest in COMPONENT.findall(components.group(1)):
        if not KIT_CELL.search(master):
            macros[name] = (master, " ".join(rest.split()))
    wiring = special.group(0).splitlines()
    return macros, hashlib.sha256("\n".join(wiring).encode()).hexdigest(), len(wiring)


def main():
    parser = argparse.ArgumentParser(description="Macro placement and power grid of a revision against its base.")
    parser.add_argument("base", help="the base's DEF")
    parser.add_argument("revision", help="the revision's DEF")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    try:
        base_macros, base_grid, base_lines = sections(args.base)
        macros, grid, lines = sections(args.revision)
    except (OSError, ValueError) as error:
        print(f"FAIL  frozen/{args.level}: cannot read the layouts: {error}")
        return 1

    failed = False
    changed = sorted(name for name in base_macros.keys() | macros.keys() if base_macros.get(name) != macros.get(name))
    if not base_macros:
        print(f"FAIL  frozen/{args.level}/macros: the base has no macro")
        failed = True
    elif changed:
        print(f"FAIL  frozen/{args.level}/macros: {len(changed)} of {len(base_macros)} macros differ: {', '.join(changed[:10])}")
        failed = True
    else:
        print(f"PASS  frozen/{args.level}/macros: {len(base_macros)} macros in their base places")

    if grid != base_grid:
        print(f"FAIL  frozen/{args.level}/grid: the special wiring differs ({lines} lines against the base's {base_lines})")
        failed = True
    else:
        print(f"PASS  frozen/{args.level}/grid: the special wiring equals the base's ({lines} lines)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
