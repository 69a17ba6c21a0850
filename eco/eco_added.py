#!/usr/bin/env python3
# ===========================================================================
# eco_added.py : cells of a layout that an earlier one lacks
# ===========================================================================

import argparse
import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    return {name.replace("\\", ""): master for name, master in COMPONENT.findall(section)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    before = components(args.before)
    after = components(args.after)
    added = sorted(name for name, master in after.items()
                   if name not in before and "_fill_" not in master)
    if not added:
        raise SystemExit("eco_added.py: no cell was added")
    print("\n".join(added))


if __name__ == "__main__":
    main()
