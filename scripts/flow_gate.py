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
    parser.add_argument("--stage", default="place")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    failed = 0
    for level in args.levels:
        metrics = pathlib.Path(args.build, level, "reports", f"{args.stage}.metrics")
        if not metrics.exists():
            print(f"FAIL  flow/{level}: no metrics file {metrics}")
            failed += 1
            continue
        figures = {}
        for line in metrics.read_text().splitlines():
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
        for name in ("setup_wns_slow_ns", "setup_wns_fast_ns"):
            if name not in figures:
                print(f"FAIL  flow/{level}: {name} missing from {metrics}")
                failed += 1
                continue
            value = float(figures[name])
            key = f"flow_{level}_{args.stage}_{name}"
            if value < 0 and not listed(key, keys):
                print(f"FAIL  flow/{level}: {key} {value:.3f} ns, not in {args.pending}")
                failed += 1
            elif value < 0:
                print(f"OPEN  {key}: {value:.3f} ns (listed)")
            else:
                print(f"PASS  {key}: {value:.3f} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
