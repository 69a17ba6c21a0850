#!/usr/bin/env python3
# ===========================================================================
# content_dates.py : dates of committed files follow their content
# ===========================================================================
# A new checkout dates every file now, which would make every stage older
# than its inputs. Each tracked file's hash and date are kept in the build
# folder, and a file whose hash is unchanged gets its recorded date back.

import hashlib
import os
import subprocess
import sys


def tracked_files(root):
    try:
        listing = subprocess.run(["git", "-C", root, "ls-files", "-z"], capture_output=True)
    except FileNotFoundError:
        return []
    return [name for name in listing.stdout.decode().split("\0") if name] if listing.returncode == 0 else []


def main():
    root, table_path = sys.argv[1], sys.argv[2]

    # Table from earlier runs
    table = {}
    if os.path.exists(table_path):
        with open(table_path) as handle:
            for line in handle:
                digest, stamp, name = line.rstrip("\n").split(" ", 2)
                table[name] = (digest, int(stamp))

    # Restore or record each file's date. Outside a work tree nothing is
    # tracked, and every stage is judged by the dates as they stand.
    for name in tracked_files(root):
        path = os.path.join(root, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        with open(path, "rb") as handle:
            digest = hashlib.sha1(handle.read()).hexdigest()
        known = table.get(name)
        if known and known[0] == digest:
            os.utime(path, ns=(known[1], known[1]))
        else:
            table[name] = (digest, os.stat(path).st_mtime_ns)

    os.makedirs(os.path.dirname(table_path), exist_ok=True)
    with open(table_path + ".new", "w") as handle:
        for name in sorted(table):
            handle.write(f"{table[name][0]} {table[name][1]} {name}\n")
    os.replace(table_path + ".new", table_path)


if __name__ == "__main__":
    main()
