#!/usr/bin/env python3
import re
import sys

# Turns the first two-input AND that drives a flop's data pin into an OR of the same size, so
# the flop loads a wrong value whenever the two inputs differ.
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

instances = list(re.finditer(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", text, re.S | re.M))
flop_data = {}
for match in instances:
    master, name, body = match.groups()
    if master.startswith(("SDF", "DFF")):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
        flop_data[pins.get("D")] = name.strip()

for match in instances:
    master, name, body = match.groups()
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))
    if master.startswith("AND2x") and pins.get("Y") in flop_data:
        break
else:
    sys.exit(f"no AND2 drives a flop's data pin in {source}")

swapped = "OR2x" + master[len("AND2x"):]
with open(target, "w") as handle:
    handle.write(text[:match.start(1)] + swapped + text[match.end(1):])
print(f"{name.strip()}: {master} -> {swapped}, data of {flop_data[pins['Y']]}")
