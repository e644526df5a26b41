#!/usr/bin/env python3
import re
import sys

# Follows one chain of a stitched netlist from its scan input, through buffers, to the flop
# at the given depth, and leaves that flop's scan input open.
source, target, chain, depth = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
with open(source) as handle:
    text = handle.read()

instances = re.finditer(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", text, re.S | re.M)
scan_input = {}
output = {}
passes = {}
for match in instances:
    master, name, body = match.groups()
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
    if master.startswith("SDF"):
        scan_input[pins.get("SI")] = (name, match.start(3), match.end(3))
        output[name] = pins.get("QN")
    elif re.match(r"(BUF|HB|INV)", master):
        passes.setdefault(pins.get("A"), []).append(pins.get("Y"))

net = f"scan_in[{chain}]"
for step in range(depth + 1):
    reached = [net]
    while not any(each in scan_input for each in reached):
        reached = [after for each in reached for after in passes.get(each, [])]
        if not reached:
            sys.exit(f"chain {chain} ends after {step} flops at {net}")
    net = next(each for each in reached if each in scan_input)
    name, start, end = scan_input[net]
    if step == depth:
        break
    net = output[name]

body = text[start:end]
broken = re.sub(r"\.SI\([^()]*\)", ".SI()", body)
with open(target, "w") as handle:
    handle.write(text[:start] + broken + text[end:])
print(f"chain {chain}: scan input of {name.strip()} (flop {depth + 1}) left open")
