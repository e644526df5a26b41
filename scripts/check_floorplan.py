#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

# TARGETS
LEVELS = {
    "iwc_slice": {
        "utilization_pct": 63.0,
        "utilization_tolerance": 3.0,
        "pin_edges": {"S": ["*"]},
        "byte_buses": [("wr_data", "wr_be", "push_data", "push_be")],
        "top_layer": "M6",
        "far_edge": ["fakeram_256x128", "fakeram_256x64"],
        "pairs": {"fakeram_256x128": 2},
        "chains": {"clk": 4},
        "chain_end_um": 10.0,
        "synchronizers": [],
    },
    "iwc": {
        "aspect": 2.0,
        "pin_edges": {"S": ["iw_*", "wu_*", "cl_*"], "W": ["clk", "rst_n", "ring_*", "scan_*", "test_mode"]},
        "byte_buses": [("iw_data", "iw_be", "wu_data", "wu_be")],
        "top_layer": "M7",
        "slices": ("iwc_slice", 8, 4),
        "channel_max_um": 10.0,
        "chains": {"clk": 7, "ring_clk": 1},
        "slice_chains": 32,
        "chain_end_um": 50.0,
        "synchronizers": [r"sync[^./]*[./]stage\d", r"_reset[./]stage\d"],
    },
}

KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef", "fakeram_32x46.lef"]

FILL_CELL = re.compile(r"^(FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_GATE_CELL = re.compile(r"AND2x\d+_ASAP7")
GATE_CELL = re.compile(r"^ICG")

# Sides of a macro's own pin edge after each orientation that keeps it upright.
TURNED = {
    "N": {"W": "W", "E": "E", "S": "S", "N": "N"},
    "FN": {"W": "E", "E": "W", "S": "S", "N": "N"},
    "FS": {"W": "W", "E": "E", "S": "N", "N": "S"},
    "S": {"W": "E", "E": "W", "S": "N", "N": "S"},
}
OPPOSITE = {"W": "E", "E": "W", "S": "N", "N": "S"}

# A macro counts as standing along an edge within the core margin and a halo of it.
FAR_EDGE_UM = 5.0

# A pin edge closer than this to another macro's back has no room for its wires.
BLOCKED_UM = 10.0


def clean(name):
    return name.replace("\\", "")


# LEF
def read_lef(path, masters):
    with open(path, errors="replace") as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"\bCLASS\s+([A-Z ]+?)\s*;", body)
        pins = {}
        boxes = []
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
            direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
            use = re.search(r"\bUSE\s+(\w+)", pin_body)
            pins[clean(pin)] = direction.group(1) if direction else "INPUT"
            if not use or use.group(1) in ("SIGNAL", "CLOCK"):
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                    boxes.append(tuple(map(float, rect)))
        masters[name] = {
            "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
            "class": kind.group(1) if kind else "",
            "pins": pins,
            "pin_side": pin_side(boxes, size),
        }


def pin_side(boxes, size):
    if not boxes or not size:
        return None
    width, height = float(size.group(1)), float(size.group(2))
    x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
    y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
    gaps = {"W": x, "E": width - x, "S": y, "N": height - y}
    return min(gaps, key=gaps.get)


# DEF
def read_def(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    unit = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    points = [tuple(int(value) / unit for value in point)
              for point in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA(.*?);", text, re.M | re.S).group(1))]
    design = {
        "name": re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1),
        "die": (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points)),
        "row_boxes": [], "components": {}, "pins": {}, "nets": {},
    }
    for line in re.findall(r"^ROW\s+.*?;", text, re.M):
        step = re.search(r"DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", line)
        origin = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", line)
        if step and origin:
            count = int(step.group(1))
            design["row_boxes"].append(
                (int(origin.group(1)) / unit, int(origin.group(2)) / unit,
                 (int(origin.group(1)) + count * int(step.group(3))) / unit, int(origin.group(2)) / unit))

    section = section_of(text, "COMPONENTS")
    for statement in statements(section):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        design["components"][clean(match.group(1))] = {
            "master": match.group(2),
            "at": (int(placed.group(2)) / unit, int(placed.group(3)) / unit) if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    for statement in statements(section_of(text, "PINS")):
        name = clean(re.match(r"-\s+(\S+)", statement).group(1))
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        design["pins"][name] = {
            "at": (int(placed.group(2)) / unit, int(placed.group(3)) / unit) if placed else None,
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
        }

    for statement in statements(section_of(text, "NETS")):
        name = clean(re.match(r"-\s+(\S+)", statement).group(1))
        head = statement.split("+", 1)[0]
        design["nets"][name] = [(clean(inst), clean(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return design


def section_of(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(section):
    return [part.strip() for part in re.split(r";\s*\n", section) if part.strip().startswith("-")]


# FLOW SETTINGS
def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", text, re.M):
            settings[name] = value.strip("{}")
        for value in re.findall(r"^\s*set_routing_layers\b.*?-signal\s+(\S+)", text, re.M):
            settings["signal_layers"] = value
    return settings


# GEOMETRY
def box_of(component, masters):
    master = masters[component["master"]]
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def overlaps_in(axis, first, second):
    low, high = (1, 3) if axis == "y" else (0, 2)
    return min(first[high], second[high]) - max(first[low], second[low]) > 0


def side_of(point, die, limit=1.0):
    x, y = point
    gaps = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= limit else None


def layer_number(name):
    match = re.search(r"(\d+)$", name or "")
    return int(match.group(1)) if match else None


def bit_of(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
        if not ok:
            self.failed.append(name)


# CHECKS
def check_utilization(design, masters, settings, target, report):
    if not design.get("row_boxes"):
        return report.item("utilization", False, "the DEF has no rows, so the core is unknown")
    boxes = design["row_boxes"]
    row_height = min((masters[c["master"]]["size"][1] for c in design["components"].values()
                      if masters[c["master"]]["class"].startswith("CORE")), default=0.27)
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if not FILL_CELL.match(component["master"]):
            used += master["size"][0] * master["size"][1]
    measured = 100.0 * used / core_area
    if "utilization_pct" not in target:
        return report.item("utilization", True, f"{measured:.1f}% of a {core_area:.0f} um2 core (no target at this level)")
    goal, tolerance = target["utilization_pct"], target["utilization_tolerance"]
    setting = settings.get("target_utilization")
    if setting is None:
        report.item("utilization/setting", False, "the flow settings give no target_utilization")
    else:
        report.item("utilization/setting", abs(float(setting) * 100 - goal) < 0.05, f"target_utilization {setting}, specified {goal:g}%")
    report.item("utilization", abs(measured - goal) <= tolerance,
                f"{measured:.1f}% of a {core_area:.0f} um2 core, specified {goal:g}% within {tolerance:g} points")


def check_keepouts(design, masters, settings, report):
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    if not macros:
        return report.item("keepout", False, "no macro is placed")
    halo = float(settings.get("macro_halo", 0))
    if halo <= 0:
        return report.item("keepout", False, "the flow settings give no macro_halo")
    boxes = {name: box_of(c, masters) for name, c in macros.items()}
    inside = []
    for name, component in design["components"].items():
        if name in macros or component["at"] is None or FILL_CELL.match(component["master"]):
            continue
        box = box_of(component, masters)
        for macro, macro_box in boxes.items():
            if gap(box, macro_box) < halo - 1e-6:
                inside.append(f"{name} by {macro}")
    report.item("keepout", not inside, f"{len(inside)} cells within the {halo:g} um halo of a macro"
                + (f" ({', '.join(inside[:3])})" if inside else ""))


def check_pins(design, target, report):
    wrong, unplaced, unassigned = [], [], []
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            unplaced.append(name)
            continue
        edges = [edge for edge, patterns in target["pin_edges"].items()
                 if any(fnmatch.fnmatchcase(bit_of(name)[0], pattern) for pattern in patterns)]
        if not edges:
            unassigned.append(name)
            continue
        side = side_of(pin["at"], design["die"])
        if side not in edges:
            wrong.append(f"{name} on {side or 'no edge'}, wanted {'/'.join(edges)}")
    report.item("pins/placed", not unplaced, f"{len(unplaced)} signal pins unplaced" + (f" ({', '.join(unplaced[:3])})" if unplaced else ""))
    report.item("pins/assigned", not unassigned, f"{len(unassigned)} pins belong to no specified edge"
                + (f" ({', '.join(unassigned[:3])})" if unassigned else ""))
    report.item("pins/sides", not wrong, f"{len(wrong)} pins on the wrong edge" + (f" ({'; '.join(wrong[:3])})" if wrong else ""))


def check_pin_order(design, target, report):
    for data, enable, *more in target["byte_buses"]:
        buses = [(data, enable)] + [tuple(more[index:index + 2]) for index in range(0, len(more), 2)]
        groups, member = {}, {}
        for name, pin in design["pins"].items():
            bus, bit = bit_of(name)
            for data_bus, enable_bus in buses:
                if bit is None or pin["at"] is None:
                    continue
                if bus == data_bus:
                    groups.setdefault(bit // 8, []).append(name)
                    member[name] = (bit // 8, data_bus)
                elif bus == enable_bus:
                    groups.setdefault(bit, []).append(name)
                    member[name] = (bit, enable_bus)
        label = "/".join(f"{a}+{b}" for a, b in buses)
        if len(groups) != 64:
            report.item(f"pin_order/{data}", False, f"{len(groups)} byte groups of {label} found, 64 expected")
            continue
        order = sorted((p["at"][0], name) for name, p in design["pins"].items() if p["at"] and side_of(p["at"], design["die"]) == "S")
        position = {name: index for index, (_, name) in enumerate(order)}
        faults = []
        spans = []
        for byte in range(64):
            places = sorted(position[name] for name in groups[byte] if name in position)
            if len(places) != len(groups[byte]):
                faults.append(f"byte {byte} not all on the south edge")
                continue
            spans.append((places[0], places[-1], byte))
            strangers = [order[index][1] for index in range(places[0], places[-1] + 1) if member.get(order[index][1], (None,))[0] != byte]
            if strangers:
                faults.append(f"byte {byte} split by {strangers[0]}")
        for (_, last, byte), (first, _, following) in zip(spans, spans[1:]):
            if last >= first:
                faults.append(f"byte {following} not east of byte {byte}")
        for data_bus, enable_bus in buses:
            for byte in range(64):
                name = f"{enable_bus}[{byte}]"
                if name not in position:
                    continue
                index = position[name]
                neighbours = [order[i][1] for i in (index - 1, index + 1) if 0 <= i < len(order)]
                if not any(member.get(other) == (byte, data_bus) for other in neighbours):
                    faults.append(f"{name} not beside {data_bus} byte {byte}")
        report.item(f"pin_order/{data}", not faults, f"{label}: " + ("bytes west to east, each enable beside its byte"
                    if not faults else f"{len(faults)} faults ({'; '.join(faults[:3])})"))


def check_macros(design, masters, target, report):
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["class"].startswith("BLOCK")}
    turned = [f"{name} {c['orient']}" for name, c in macros.items() if c["orient"] not in TURNED]
    report.item("macros/orientation", not turned, f"{len(macros)} macros upright or flipped"
                if not turned else f"{len(turned)} macros turned ({', '.join(turned[:3])})")
    boxes = {name: box_of(c, masters) for name, c in macros.items()}
    sides = {name: TURNED.get(c["orient"], {}).get(masters[c["master"]]["pin_side"]) for name, c in macros.items()}

    # A pin edge may face open core or another macro's pin edge, never a macro's back.
    blocked = []
    for name, box in boxes.items():
        side = sides[name]
        if side is None:
            continue
        axis = "y" if side in "WE" else "x"
        facing = [(gap(box, other_box), other) for other, other_box in boxes.items()
                  if other != name and overlaps_in(axis, box, other_box) and in_direction(box, other_box, side)]
        if facing:
            distance, other = min(facing)
            if sides[other] != OPPOSITE[side] and distance < BLOCKED_UM:
                blocked.append(f"{name} faces the back of {other} at {distance:.1f} um")
    report.item("macros/pin_edges", not blocked, "every pin edge faces a channel" if not blocked
                else f"{len(blocked)} pin edges blocked ({'; '.join(blocked[:3])})")

    for master, wanted in target.get("pairs", {}).items():
        members = sorted((boxes[name][0], name) for name, c in macros.items() if c["master"] == master)
        pairs = 0
        for (_, west), (_, east) in zip(members, members[1:]):
            if sides[west] == "E" and sides[east] == "W" and overlaps_in("y", boxes[west], boxes[east]):
                pairs += 1
        report.item(f"macros/pairs/{master}", pairs >= wanted, f"{pairs} mirrored pairs facing across a pin channel, {wanted} specified")

    if target.get("far_edge"):
        die = design["die"]
        far = OPPOSITE[next(iter(target["pin_edges"]))]
        near = [name for name, c in macros.items() if c["master"] in target["far_edge"]]
        off = [name for name in near if edge_gap(boxes[name], die, far) > FAR_EDGE_UM]
        report.item("macros/far_edge", bool(near) and not off, f"{len(near) - len(off)} of {len(near)} data and parity SRAMs along the {far} edge"
                    + (f" ({', '.join(off[:3])} away from it)" if off else ""))


def in_direction(box, other, side):
    return {"W": other[2] <= box[0], "E": other[0] >= box[2], "S": other[3] <= box[1], "N": other[1] >= box[3]}[side]


def edge_gap(box, die, side):
    return {"W": box[0] - die[0], "E": die[2] - box[2], "S": box[1] - die[1], "N": die[3] - box[3]}[side]


def check_slices(design, masters, target, report):
    master, count, per_row = target["slices"]
    slices = {name: c for name, c in design["components"].items() if c["master"] == master}
    if len(slices) != count:
        return report.item("slices", False, f"{len(slices)} instances of {master}, {count} specified")
    die = design["die"]
    boxes = {name: box_of(c, masters) for name, c in slices.items()}
    middle = (die[1] + die[3]) / 2
    rows = {"north": [], "south": []}
    for name, box in boxes.items():
        rows["north" if (box[1] + box[3]) / 2 > middle else "south"].append(name)
    report.item("slices/rows", all(len(names) == per_row for names in rows.values()),
                f"{len(rows['north'])} slices in the north row and {len(rows['south'])} in the south row, {per_row} each specified")

    facing = []
    for row, names in rows.items():
        for name in names:
            side = TURNED.get(slices[name]["orient"], {}).get(masters[master]["pin_side"])
            if side != ("S" if row == "north" else "N"):
                facing.append(f"{name} ({slices[name]['orient']}) has its pins on {side}")
    report.item("slices/pin_edges", not facing, "every slice's pin edge faces the hub" if not facing else "; ".join(facing[:3]))

    widest = 0.0
    faults = []
    for row, names in rows.items():
        ordered = sorted(names, key=lambda name: boxes[name][0])
        for west, east in zip(ordered, ordered[1:]):
            channel = boxes[east][0] - boxes[west][2]
            widest = max(widest, channel)
            if channel < 0 or channel > target["channel_max_um"] + 1e-6:
                faults.append(f"{west} to {east} {channel:.2f} um")
    report.item("slices/channels", not faults, f"widest channel {widest:.2f} um, at most {target['channel_max_um']:g} um specified"
                + (f" ({'; '.join(faults[:3])})" if faults else ""))


def check_aspect(design, target, report):
    if "aspect" not in target:
        return
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    report.item("outline", abs(ratio - target["aspect"]) <= 0.02 * target["aspect"],
                f"die {width:.2f} x {height:.2f} um, width over height {ratio:.3f}, {target['aspect']:g} specified")


def check_layers(design, settings, target, report):
    top = layer_number(target["top_layer"])
    layers = settings.get("signal_layers")
    if layers is None:
        report.item("layers/setting", False, "the flow settings give no signal routing layers")
    else:
        highest = layer_number(layers.split("-")[-1])
        report.item("layers/setting", highest == top, f"signals routed on {layers}, up to {target['top_layer']} specified")
    high = [name for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and (layer_number(pin["layer"]) or 0) > top]
    report.item("layers/pins", not high, f"{len(high)} signal pins above {target['top_layer']}" + (f" ({', '.join(high[:3])})" if high else ""))


# SCAN CHAINS
class Netlist:
    def __init__(self, design, masters):
        self.design, self.masters = design, masters
        self.net_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        return self.masters[self.master(inst)]["pins"].get(pin, "INPUT")

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                if inst != "PIN" and inst in self.design["components"] and self.direction(inst, pin) == "INPUT"]

    def ports(self, net):
        return [pin for inst, pin in self.design["nets"].get(net, []) if inst == "PIN"]

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif inst in self.design["components"] and self.direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def output_net(self, inst):
        for pin, direction in self.masters[self.master(inst)]["pins"].items():
            if direction == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def through_buffers(self, net, seen=None):
        """The nets that net reaches through buffers and inverters, itself first."""
        seen = seen if seen is not None else set()
        found = [net]
        seen.add(net)
        for inst, pin in self.loads(net):
            if PASS_CELL.match(self.master(inst)) or self.scan_gate(inst, pin):
                after = self.output_net(inst)
                if after and after not in seen:
                    found += self.through_buffers(after, seen)
        return found

    def scan_gate(self, inst, pin):
        """An AND2 whose other input is scan_en passes the chain in shift."""
        if not SCAN_GATE_CELL.match(self.master(inst)) or pin not in ("A", "B"):
            return False
        other = self.net_of.get((inst, "B" if pin == "A" else "A"))
        root = other
        for _ in range(64):
            driver = self.driver(root) if root else None
            if driver is None:
                return False
            if driver[0] == "PIN":
                return driver[1] == "scan_en"
            if not PASS_CELL.match(self.master(driver[0])):
                return False
            root = self.net_of.get((driver[0], "A"))
        return False

    def clock_root(self, net, depth=0):
        driver = self.driver(net)
        if driver is None or depth > 64:
            return None
        inst, pin = driver
        if inst == "PIN":
            return pin
        master = self.master(inst)
        if PASS_CELL.match(master):
            return self.clock_root(self.net_of.get((inst, "A")), depth + 1)
        if GATE_CELL.match(master):
            return self.clock_root(self.net_of.get((inst, "CLK")), depth + 1)
        return f"{inst}/{pin}"


def check_scan(design, masters, settings, target, report):
    netlist = Netlist(design, masters)
    components = design["components"]
    scan_flops = {name for name, c in components.items() if SCAN_FLOP.match(c["master"])}
    plain = sorted(name for name, c in components.items() if PLAIN_FLOP.match(c["master"]))
    allowed = [name for name in plain if any(re.search(pattern, name) for pattern in target["synchronizers"])]
    others = [name for name in plain if name not in allowed]
    report.item("scan/flops", bool(scan_flops) and not others,
                f"{len(scan_flops)} scan flops, {len(allowed)} synchronizer flops left out"
                + (f", {len(others)} other flops not scan ({', '.join(others[:3])})" if others else ""))

    planned = settings.get("scan_chains")
    wanted = " ".join(f"{clock} {count}" for clock, count in target["chains"].items())
    report.item("scan/setting", planned is not None and planned.split() == wanted.split(),
                f"scan_chains {{{planned}}}, specified {{{wanted}}}" if planned is not None else "the flow settings give no scan_chains")

    chains, faults, on_chain = {}, [], {}
    slice_master = target.get("slices", (None,))[0]
    for port, pin in sorted(design["pins"].items(), key=lambda item: bit_of(item[0])[1] or 0):
        bus, index = bit_of(port)
        if bus != "scan_in":
            continue
        net = netlist.net_of.get(("PIN", port))
        walk, passed_slices, ended = [], [], None
        for _ in range(len(components) + 1):
            if net is None:
                break
            reached = netlist.through_buffers(net)
            outputs = [name for each in reached for name in netlist.ports(each) if bit_of(name)[0] == "scan_out"]
            steps = [(inst, pin) for each in reached for inst, pin in netlist.loads(each)
                     if (pin == "SI" and inst in scan_flops) or (components[inst]["master"] == slice_master and bit_of(pin)[0] == "scan_in")]
            if outputs and not steps:
                ended = outputs[0]
                break
            if len(steps) != 1:
                if len(steps) > 1:
                    faults.append(f"chain {index} branches at net {net}")
                break
            inst, pin = steps[0]
            if inst in on_chain or inst in walk:
                faults.append(f"chain {index} reaches {inst} twice")
                break
            if inst in scan_flops:
                walk.append(inst)
                net = netlist.net_of.get((inst, "QN")) or netlist.net_of.get((inst, "Q"))
            else:
                passed_slices.append((inst, bit_of(pin)[1]))
                net = netlist.net_of.get((inst, f"scan_out[{bit_of(pin)[1]}]"))
        if ended is None:
            if walk or passed_slices:
                faults.append(f"chain {index} does not reach a scan output")
            continue
        if ended != f"scan_out[{index}]":
            faults.append(f"scan_in[{index}] ends at {ended}")
        for inst in walk:
            on_chain[inst] = index
        roots = {netlist.clock_root(netlist.net_of.get((inst, "CLK"))) for inst in walk}
        chains[index] = {"flops": len(walk), "slices": passed_slices, "clocks": roots, "ends": (walk[:1], walk[-1:])}

    if not chains:
        return report.item("scan/chains", False, "no chain is stitched from a scan input to a scan output")

    expected_slices = target.get("slice_chains", 0)
    through = {index: chain for index, chain in chains.items() if chain["slices"]}
    own = {index: chain for index, chain in chains.items() if not chain["slices"]}
    for index, chain in through.items():
        if len(chain["slices"]) != 1 or chain["flops"]:
            faults.append(f"chain {index} crosses {len(chain['slices'])} slices and {chain['flops']} flops of this level")
    counted = {}
    for index, chain in own.items():
        if len(chain["clocks"]) != 1 or None in chain["clocks"]:
            faults.append(f"chain {index} has clocks {sorted(str(root) for root in chain['clocks'])}")
            continue
        root = next(iter(chain["clocks"]))
        counted[root] = counted.get(root, 0) + 1
    for clock, count in target["chains"].items():
        if counted.get(clock, 0) != count:
            faults.append(f"{counted.get(clock, 0)} chains on {clock}, {count} specified")
    if len(through) != expected_slices:
        faults.append(f"{len(through)} chains through slices, {expected_slices} specified")
    missing = sorted(scan_flops - on_chain.keys())
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain ({', '.join(missing[:3])})")
    lengths = [chain["flops"] for chain in own.values()]
    report.item("scan/chains", not faults, f"{len(chains)} chains, {len(through)} through slices and {len(own)} of this level with {min(lengths, default=0)} to {max(lengths, default=0)} flops"
                + (f"; {len(faults)} faults: {'; '.join(faults[:4])}" if faults else ""))
    check_chain_ends(design, masters, own, target, report)


# A chain's first flop must stand near its scan input and its last near its scan output, so
# that neither port wire needs a repeater. The distance is counted along x and y from the
# port to the middle of the flop. The slice's ports stand at the middle of its pin edge, where
# about 0.5 flops stand on a square micron, so its 8 ends fit within about 5 um; 10 are
# allowed. The top's ports stand on the west edge at the hub's middle, where no register
# stands, and its 16 ends lie about 33 um away at the west ends of the register bands. Repair
# after the tree moved one of them 7 um further, so 50 are allowed.
def check_chain_ends(design, masters, chains, target, report):
    limit = target["chain_end_um"]
    far, worst, measured = [], 0.0, 0
    for index, chain in sorted(chains.items()):
        for ends, port in zip(chain["ends"], (f"scan_in[{index}]", f"scan_out[{index}]")):
            if not ends or design["components"][ends[0]]["at"] is None or design["pins"][port]["at"] is None:
                continue
            box = box_of(design["components"][ends[0]], masters)
            x, y = design["pins"][port]["at"]
            distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
            worst = max(worst, distance)
            measured += 1
            if distance > limit:
                far.append(f"{port} {distance:.1f} um from {ends[0]}")
    report.item("scan/ends", measured > 0 and not far,
                f"{measured} chain ends at most {worst:.1f} um from their ports, {limit:g} um allowed"
                + (f"; {len(far)} too far: {'; '.join(far[:4])}" if far else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--settings", nargs="+", default=[], help="flow scripts whose 'set' lines and routing layers are read")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files beside the kit's, such as a hardened block's")
    parser.add_argument("--floorplan", action="store_true", help="a floorplan DEF, whose standard cells are not placed yet")
    args = parser.parse_args()
    target = LEVELS[args.level]

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    masters = {}
    try:
        for name in KIT_LEFS:
            read_lef(os.path.join(platform, name), masters)
        for pattern in args.lef:
            paths = glob.glob(pattern)
            if not paths:
                raise OSError(f"no LEF matches {pattern}")
            for path in paths:
                read_lef(path, masters)
        design = read_def(args.def_file)
        settings = read_settings(args.settings)
    except (OSError, AttributeError) as error:
        print(f"FAIL  inputs: {error}")
        return 1

    print(f"{design['name']} from {args.def_file}")
    report = Report()
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    if unknown:
        report.item("inputs", False, f"no LEF for {', '.join(unknown[:4])}")
        return 1
    unplaced = [name for name, c in design["components"].items() if c["at"] is None]
    macros_unplaced = [name for name in unplaced if masters[design["components"][name]["master"]]["class"].startswith("BLOCK")]
    if args.floorplan:
        report.item("placed", not macros_unplaced, f"{len(design['components'])} instances, {len(macros_unplaced)} macros unplaced"
                    f" and {len(unplaced) - len(macros_unplaced)} cells left to placement")
    else:
        report.item("placed", not unplaced, f"{len(design['components'])} instances, {len(unplaced)} unplaced")
    if report.failed:
        print(f"{args.level}: FAIL (placed)")
        return 1

    check_aspect(design, target, report)
    check_utilization(design, masters, settings, target, report)
    check_keepouts(design, masters, settings, report)
    check_pins(design, target, report)
    check_pin_order(design, target, report)
    check_macros(design, masters, target, report)
    if "slices" in target:
        check_slices(design, masters, target, report)
    check_layers(design, settings, target, report)
    check_scan(design, masters, settings, target, report)

    print(f"{args.level}: {'FAIL (' + ', '.join(report.failed) + ')' if report.failed else 'PASS'}")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
