#!/usr/bin/env python3
# ===========================================================================
# equivalence_refuted.py : eqcheck's failing registers against a list
# ===========================================================================

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--expected", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing")
    if report.get("exit_code") == 0 or not isinstance(failing, list):
        sys.exit(f"equivalence_refuted.py: {args.report} gives no failing registers "
                 f"(verdict {report.get('verdict')})")
    if len(failing) != diagnosis.get("failing_found"):
        sys.exit(f"equivalence_refuted.py: the report lists {len(failing)} of "
                 f"{diagnosis.get('failing_found')} failing points")

    # Register inputs of the netlist, in the form REGISTER/D
    named = set()
    for point in failing:
        candidate = point.get("candidate", "")
        if not candidate.endswith(":data"):
            sys.exit(f"equivalence_refuted.py: failing point {candidate} is not a register's data input")
        named.add(candidate[: -len(":data")] + "/D")

    patterns = [line.strip() for line in open(args.expected)
                if line.strip() and not line.startswith("#")]
    unexpected = sorted(name for name in named if not any(re.fullmatch(p, name) for p in patterns))
    unmatched = [p for p in patterns if not any(re.fullmatch(p, name) for name in named)]
    print(f"verdict {report.get('verdict')} (exit {report.get('exit_code')}), "
          f"{len(named)} registers named as failing")
    for name in sorted(named):
        print(f"  {name}")
    if unexpected or unmatched:
        sys.exit(f"equivalence_refuted.py: named registers differ from {args.expected}: "
                 f"unexpected {unexpected[:10]}, none for {unmatched}")
    print(f"equivalence_refuted.py: the failing registers are exactly those of {args.expected}")


if __name__ == "__main__":
    main()
