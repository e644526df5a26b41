#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--inputs", default="in")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--hold", action="append", default=[])
parser.add_argument("--stages")
parser.add_argument("--golden-x", default="free")
parser.add_argument("--wall", type=int, default=3600)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--out", default="job.yaml")
args = parser.parse_args()

reference = os.path.join(args.inputs, "ref.v")
boxes = reference + ".boxes"
netlist = os.path.join(args.inputs, "net.v")


def input_ports(text, top):
    body = re.search(rf"^module {re.escape(top)}\b.*?^endmodule", text, re.S | re.M)
    if not body:
        sys.exit(f"no module {top}")
    return set(re.findall(r"^\s*input\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?(\w+)\s*;", body.group(0), re.M))


# NETLIST COPY
# Outputs that the reference leaves out become plain wires of the copy.
with open(args.netlist) as handle:
    text = handle.read()
header = re.search(rf"^module {re.escape(args.top)}\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"no module {args.top} in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port not in args.remove_port]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
for port in args.remove_port:
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if not count:
        print(f"equiv: {args.netlist} has no output {port}")
with open(netlist, "w") as handle:
    handle.write(text)

# HELD INPUTS
# An input that one side lacks is held where it exists, so a port dropped from the RTL but
# still on an older netlist is reported as a difference of ports, not of logic.
with open(reference) as handle:
    reference_inputs = input_ports(handle.read(), args.top)
netlist_inputs = input_ports(text, args.top)
held = [name for name in args.hold if name in reference_inputs | netlist_inputs]
for name in sorted(reference_inputs ^ netlist_inputs):
    side = "RTL" if name in reference_inputs else "netlist"
    print(f"equiv: input {name} is on the {side} only")

# HINTS
# Stage files name the block's boxes without defining them, and the ladder is dropped
# unless each file carries their ports.
hints = []
if args.stages and os.path.isdir(args.stages):
    with open(boxes) as handle:
        box_text = handle.read()
    copy = os.path.join(args.inputs, "stages")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(args.stages, copy)
    if "module" in box_text:
        for name in os.listdir(copy):
            if name.endswith(".v"):
                with open(os.path.join(copy, name), "a") as handle:
                    handle.write("\n" + box_text)
    hints.append(copy)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# JOB
lines = [
    "input_paths:",
    f"  - {quoted([reference, boxes])}",
    f"  - {quoted([netlist, boxes])}",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    f"liberty_files: {quoted(args.lib)}",
    "mode: replace",
    f"golden_x: {args.golden_x}",
    "coarse_cells: true",
    f"clock: {quoted(args.clock)}",
]
if len(args.clock) > 1:
    lines.append("control_rule: off")
if held:
    lines.append("constants: {" + ", ".join(f"{name}: 0" for name in held) + "}")
if hints:
    lines.append(f"hints: {quoted(hints)}")
lines += [
    f"budget_wall_s: {args.wall}",
    f"threads: {args.threads}",
    "report_json: report.json",
    "log_file: eqcheck.log",
]
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
