#!/usr/bin/env python3
# ===========================================================================
# selftest.py : planted faults for the cell count and skew checks
# ===========================================================================

import argparse
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True, help="table of cases: name, command arguments, expected text")
    parser.add_argument("--out", required=True)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    case_dir = os.path.dirname(os.path.abspath(args.cases))
    failures = 0
    ran = 0
    for line in open(args.cases):
        if not line.strip() or line.startswith("#"):
            continue
        name, rest = line.split(None, 1)
        arguments, expected = rest.split("|", 1)
        expected = expected.strip()
        command = [part.replace("{cases}", case_dir).replace("{out}", args.out).replace("{name}", name)
                   for part in args.command + arguments.split()]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        with open(os.path.join(args.out, name + ".log"), "w") as handle:
            handle.write(output)
        should_pass = expected == "PASS"
        passed = result.returncode == 0
        good = expected in output and passed == should_pass
        print(f"{'ok:  ' if good else 'FAIL:'} {name:20} exit {result.returncode}, expects {expected!r}")
        failures += not good
        ran += 1
    if not ran:
        print("FAIL: no cases read")
        return 1
    print("PASS" if not failures else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
