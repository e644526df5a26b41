#!/usr/bin/env python3
import re
import sys

# Leaves out of a SPEF the first net inside the block that has a driver and a load, and
# prints the driver's pin, which the flat check must then name.
source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS", 1)[0], re.M))
for match in re.finditer(r"^\*D_NET .*?^\*END\n\n?", text, re.S | re.M):
    pins = re.findall(r"^\*I (\S+) ([IOB])", match.group(0), re.M)
    drivers = [pin for pin, direction in pins if direction == "O"]
    if "\n*P " not in match.group(0) and len(drivers) == 1 and len(pins) > 1:
        break
else:
    sys.exit(f"no net with a driver and a load in {source}")

instance, pin = drivers[0].rsplit(":", 1)
with open(target, "w") as handle:
    handle.write(text[:match.start()] + text[match.end():])
print(names.get(instance, instance).replace("\\", "") + "/" + pin)
