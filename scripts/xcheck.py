#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="run name, such as rtl or netlist")
    parser.add_argument("--simulator", required=True, help="simulator command, given the sources and plusargs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    missing = [path for path in args.sources if not path.startswith("+") and not os.path.isfile(path)]
    if missing:
        print(f"FAIL  xcheck/{args.name}: no file {', '.join(missing)}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    log_path = os.path.join(os.path.abspath(args.out), "sim.log")
    files = [item if item.startswith("+") else os.path.abspath(item) for item in args.sources]
    command = shlex.split(args.simulator) + files
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=args.out, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = f"not started ({error.strerror})"
    seconds = time.time() - start
    with open(log_path, errors="replace") as handle:
        text = handle.read()

    # One line a signal, from its first unknown sample.
    failed = []
    first = {}
    for name, rest in re.findall(r"^XCHECK unknown (\S+) = (.*)$", text, re.M):
        first.setdefault(name, rest)
    for name, rest in first.items():
        print(f"FAIL  unknown/{name}: {rest}")
        failed.append(f"unknown/{name}")

    traffic = re.search(r"^XCHECK traffic: (.*)$", text, re.M)
    if traffic:
        print(f"INFO  {traffic.group(1)}")
    passed = status == 0 and re.search(r"^XCHECK PASS$", text, re.M) is not None and not failed
    verdict = re.search(r"XCHECK FAIL.*", text)
    detail = verdict.group(0) if verdict else ("" if passed else f"no verdict; see {log_path}")
    print(f"{'PASS' if passed else 'FAIL'}  xcheck/{args.name}: exit {status} after {seconds:.1f} s"
          + (f", {detail}" if detail else ""))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
