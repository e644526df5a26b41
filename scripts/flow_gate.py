#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import sys


def pending_keys(path):
    keys = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatch(key, pattern) for pattern in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", action="append", help="stage to judge; may repeat (default: place)")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    failed = 0
    # A level may name its own stage as LEVEL:STAGE; plain levels take each --stage.
    pairs = []
    for item in args.levels:
        if ":" in item:
            level, stage = item.split(":", 1)
            pairs.append((stage, level))
        else:
            pairs.extend((stage, item) for stage in (args.stage or ["place"]))
    for stage, level in pairs:
        metrics = pathlib.Path(args.build, level, "reports", f"{stage}.metrics")
        if not metrics.exists():
            print(f"FAIL  flow/{level}: no metrics file {metrics}")
            failed += 1
            continue
        figures = {}
        for line in metrics.read_text().splitlines():
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
        names = ["setup_wns_slow_ns", "setup_wns_fast_ns"]
        if stage not in ("floorplan", "pdn", "place"):
            names += ["hold_wns_slow_ns", "hold_wns_fast_ns"]
        if stage in ("route", "final", "eco"):
            names += ["router_violations", "unrouted_nets"]
        for name in names:
            if name not in figures:
                print(f"FAIL  flow/{level}: {name} missing from {metrics}")
                failed += 1
                continue
            value = float(figures[name])
            key = f"flow_{level}_{stage}_{name}"
            counted = not name.endswith("_ns")
            if counted and value < 0:
                print(f"FAIL  flow/{level}: {key} was not counted (its report is missing)")
                failed += 1
                continue
            bad = value > 0 if counted else value < 0
            shown = f"{value:.0f}" if counted else f"{value:.3f} ns"
            if bad and not listed(key, keys):
                print(f"FAIL  flow/{level}: {key} {shown}, not in {args.pending}")
                failed += 1
            elif bad:
                print(f"OPEN  {key}: {shown} (listed)")
            else:
                print(f"PASS  {key}: {shown}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
