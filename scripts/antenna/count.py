# ===========================================================================
# count.py : antenna findings of one report
# ===========================================================================

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--level", required=True)
args = parser.parse_args()

try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"FAIL antenna-strict: {args.level}: no readable report ({error})")
    sys.exit(1)

if root.tag != "report-database" or root.find("categories") is None:
    print(f"FAIL antenna-strict: {args.level}: {args.report} is not a finished report")
    sys.exit(1)

findings = collections.Counter()
for item in root.iter("item"):
    findings[item.findtext("category", "?").strip("'")] += 1

for rule, count in sorted(findings.items()):
    print(f"FAIL antenna-strict: {args.level}: {rule}: {count}")

total = sum(findings.values())
print(f"antenna-strict {args.level}: {'FAIL' if total else 'PASS'} ({total} findings)")
sys.exit(1 if total else 0)
