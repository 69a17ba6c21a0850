#!/usr/bin/env python3
# ===========================================================================
# compare.py : verdict and level comparison of the flat sessions
# ===========================================================================

import argparse
import csv
import json
import re
import sys
from pathlib import Path

VIEWS = ("flat", "top", "channel")
# Faults that stop a hierarchical view from standing for its level
BLOCKING = ("input missing", "parse", "link", "parasitics: ", "constraints: ")


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split(None, 1)
        if len(parts) == 2:
            figures[parts[0]] = parts[1].strip()
    return figures


def read_verdict(path):
    lines = path.read_text().splitlines()
    faults = [line[len("FAIL: "):] for line in lines if line.startswith("FAIL: ")]
    return (lines[-1] if lines else ""), faults


def read_table(path):
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text):
    return None if text in ("", "-", None) else float(text)


def least(*values):
    known = [value for value in values if value is not None]
    return min(known) if known else None


def show(value):
    return "-" if value is None else f"{value:+.3f}"


# ===========================================================================
# Self-test
# ===========================================================================
def selftest(expected, out, base):
    missed = []
    cases = 0
    base_faults = read_verdict(base / "verdict.txt")[1] if base else []
    for line in expected.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        case, wanted = line.split(None, 1)
        cases += 1
        verdict = out / case / "verdict.txt"
        if not verdict.exists():
            missed.append(f"{case}: the session left no verdict")
            continue
        result, faults = read_verdict(verdict)
        if result != "FAIL":
            missed.append(f"{case}: passed")
        elif not any(fault.startswith(wanted) for fault in faults):
            missed.append(f"{case}: failed without '{wanted}' ({'; '.join(faults)})")
        elif any(fault.startswith(wanted) for fault in base_faults):
            missed.append(f"{case}: the unchanged inputs fail with '{wanted}' too")
        else:
            print(f"ok:   {case} failed with '{wanted}'")
    for text in missed:
        print(f"FAIL: {text}")
    if missed or not cases:
        print(f"flat timing self-test: {len(missed)} of {cases} bad cases not caught")
        return 1
    print(f"flat timing self-test: all {cases} bad cases failed as expected")
    return 0


# ===========================================================================
# Check
# ===========================================================================
def boundary(out, mode, corner):
    """Merge the three views' port slacks into one row a copy and port."""
    tables = {}
    for view in VIEWS:
        path = out / view / f"{mode}.{corner}" / "boundary.tsv"
        tables[view] = read_table(path) if path.exists() else []
    top = {(row["copy"], row["port"]): row for row in tables["top"]}
    channel = {row["port"]: row for row in tables["channel"]}
    rows = []
    for row in tables["flat"]:
        key = (row["copy"], row["port"])
        merged = {"copy": row["copy"], "port": row["port"], "direction": row["direction"]}
        for side in ("setup", "hold"):
            flat = number(row[f"{side}_ns"])
            upper = number(top.get(key, {}).get(f"{side}_ns"))
            lower = number(channel.get(row["port"], {}).get(f"{side}_ns"))
            merged[f"flat_{side}"] = flat
            merged[f"top_{side}"] = upper
            merged[f"channel_{side}"] = lower
            levels = least(upper, lower)
            merged[f"levels_{side}"] = levels
            merged[f"gap_{side}"] = None if flat is None or levels is None else flat - levels
        rows.append(merged)
    return rows


def write_boundary(path, rows):
    columns = ["copy", "port", "direction"]
    for side in ("setup", "hold"):
        columns += [f"flat_{side}", f"top_{side}", f"channel_{side}", f"levels_{side}", f"gap_{side}"]
    with path.open("w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            cells = [row[name] if isinstance(row[name], str) else show(row[name]) for name in columns]
            handle.write("\t".join(cells) + "\n")


def check(args):
    out = args.out
    faults = []
    notes = []
    report = []
    sessions = {}

    # Sessions
    for view in VIEWS:
        for mode in args.modes:
            for corner in args.corners:
                folder = out / view / f"{mode}.{corner}"
                name = f"{view} {mode} {corner}"
                if not (folder / "verdict.txt").exists() or not (folder / "summary.txt").exists():
                    faults.append(f"{name}: the session did not finish (see {folder}/session.log)")
                    continue
                result, session_faults = read_verdict(folder / "verdict.txt")
                figures = read_figures(folder / "summary.txt")
                sessions[(view, mode, corner)] = figures
                if view == "flat":
                    faults += [f"{name}: {text}" for text in session_faults]
                    if result != "PASS" and not session_faults:
                        faults.append(f"{name}: no verdict")
                else:
                    for text in session_faults:
                        (faults if text.startswith(BLOCKING) else notes).append(f"{name}: {text}")
                expected = {"flat": args.copies, "top": args.copies, "channel": 0}[view]
                if figures.get("block_copies") not in (None, str(expected)):
                    faults.append(f"{name}: {figures.get('block_copies')} copies of the block, not {expected}")
                if view == "flat" and figures.get("parasitics") != ("extracted" if args.stage == "final" else "estimated"):
                    faults.append(f"{name}: parasitics are {figures.get('parasitics')}")

    # Slack by view
    report.append(f"Flat timing, {args.stage} layouts")
    report.append("")
    header = f"{'view':8} {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} {'unannot.':>9} {'unconstr.':>9}"
    report.append(header)
    report.append("-" * len(header))
    for view in VIEWS:
        for mode in args.modes:
            for corner in args.corners:
                figures = sessions.get((view, mode, corner))
                if figures is None:
                    report.append(f"{view:8} {mode:6} {corner:6} {'did not finish':>10}")
                    continue
                report.append(f"{view:8} {mode:6} {corner:6} {figures.get('setup_wns_ns', '-'):>10} "
                              f"{figures.get('setup_tns_ns', '-'):>10} {figures.get('hold_wns_ns', '-'):>10} "
                              f"{figures.get('hold_tns_ns', '-'):>10} {figures.get('unannotated_drivers', '-'):>9} "
                              f"{figures.get('unconstrained_endpoints', '-'):>9}")
    report.append("")

    # Targets on the flat view's worst slack
    for side, bound in (("setup", args.least_setup), ("hold", args.least_hold)):
        if bound is None:
            continue
        worst = None
        for mode in args.modes:
            for corner in args.corners:
                figures = sessions.get(("flat", mode, corner))
                if figures is None:
                    continue
                try:
                    value = float(figures.get(f"{side}_wns_ns", ""))
                except ValueError:
                    faults.append(f"flat {mode} {corner}: {side} slack not readable "
                                  f"({figures.get(f'{side}_wns_ns')!r})")
                    continue
                worst = value if worst is None else min(worst, value)
        if worst is None:
            faults.append(f"flat view: no {side} slack to hold against {bound:+.3f} ns")
            continue
        report.append(f"Flat view's worst {side} slack {worst:+.3f} ns, target at least {bound:+.3f} ns")
        if worst < bound:
            faults.append(f"flat view: worst {side} slack {worst:+.3f} ns is below the target {bound:+.3f} ns")
    if args.least_setup is not None or args.least_hold is not None:
        report.append("")

    # Boundary
    report.append("Channel boundary: worst slack of the paths through the channel's ports")
    report.append("")
    header = (f"{'mode':6} {'corner':6} {'check':5} {'dir':6} {'flat':>8} {'top':>8} {'channel':>8} "
              f"{'worse':>6} {'worst gap':>9}  port")
    report.append(header)
    report.append("-" * len(header))
    for mode in args.modes:
        for corner in args.corners:
            rows = boundary(out, mode, corner)
            write_boundary(out / f"boundary.{mode}.{corner}.tsv", rows)
            for side in ("setup", "hold"):
                for direction in ("input", "output"):
                    chosen = [row for row in rows if row["direction"] == direction]
                    flat = least(*(row[f"flat_{side}"] for row in chosen))
                    upper = least(*(row[f"top_{side}"] for row in chosen))
                    lower = least(*(row[f"channel_{side}"] for row in chosen))
                    # Ports where the flat slack is below both levels' own
                    worse = [row for row in chosen if row[f"gap_{side}"] is not None and row[f"gap_{side}"] < 0]
                    gap = min(worse, key=lambda row: row[f"gap_{side}"]) if worse else None
                    report.append(f"{mode:6} {corner:6} {side:5} {direction:6} {show(flat):>8} {show(upper):>8} "
                                  f"{show(lower):>8} {len(worse):>6} "
                                  f"{show(gap[f'gap_{side}']) if gap else '-':>9}  "
                                  f"{gap['copy'] + '/' + gap['port'] if gap else ''}")
    report.append("")

    # Clock arrival
    report.append("Clock clk: mean arrival at the registers of each level (flat view)")
    report.append("")
    for mode in args.modes:
        for corner in args.corners:
            path = out / "flat" / f"{mode}.{corner}" / "clocks.tsv"
            rows = [row for row in read_table(path) if row["clock"] == "clk"] if path.exists() else []
            if not rows:
                report.append(f"{mode:6} {corner:6} no propagated clock")
                continue
            top_mean = next((float(row["mean_ns"]) for row in rows if row["group"] == "bb_top"), None)
            for row in rows:
                offset = "" if top_mean is None else f"{float(row['mean_ns']) - top_mean:+.3f}"
                report.append(f"{mode:6} {corner:6} {row['group']:12} {row['registers']:>6} regs  "
                              f"min {row['min_ns']:>7}  mean {row['mean_ns']:>7}  max {row['max_ns']:>7}  "
                              f"from top {offset:>7}")
            # The port budgets count from the mean over every flop of the
            # flat view, and over the top's own flops at the top's sign-off.
            flops = [row for row in rows if not row["group"].endswith(" sram")]
            count = sum(int(row["registers"]) for row in flops)
            if count and top_mean is not None:
                whole = sum(int(row["registers"]) * float(row["mean_ns"]) for row in flops) / count
                report.append(f"{mode:6} {corner:6} mean over all {count} flops {whole:.3f}, "
                              f"{whole - top_mean:+.3f} from the top's own")
    report.append("")

    # Each level's own sign-off figures, where a run has left them
    report.append("Each level's sign-off figures against the same level timed here")
    report.append("")
    report.append("The flat column takes the endpoints inside the channel copies for bb_channel")
    report.append("and the others for bb_top.")
    report.append("")
    header = f"{'level':10} {'mode':6} {'corner':6} {'check':5} {'sign-off':>9} {'level':>9} {'flat':>9}"
    report.append(header)
    report.append("-" * len(header))
    for entry in args.level_report or []:
        level, _, path = entry.partition("=")
        view = "channel" if level == "bb_channel" else "top"
        path = Path(path)
        if not path.exists():
            report.append(f"{level:10} no sign-off report at {path}")
            continue
        figures = json.loads(path.read_text()).get("figures", {})
        for mode in args.modes:
            for corner in args.corners:
                for side in ("setup", "hold"):
                    pattern = re.compile(rf"^{side}_slack_{mode}_{corner}\w*_ns$")
                    found = [value for name, value in figures.items() if pattern.match(name)]
                    part = "inside" if view == "channel" else "outside"
                    own = number(sessions.get((view, mode, corner), {}).get(f"{side}_wns_ns"))
                    flat = number(sessions.get(("flat", mode, corner), {}).get(f"{part}_{side}_ns"))
                    theirs = float(found[0]) if found else None
                    report.append(f"{level:10} {mode:6} {corner:6} {side:5} {show(theirs):>9} {show(own):>9} {show(flat):>9}")
    report.append("")

    for text in notes:
        report.append(f"note: {text}")
    for text in faults:
        report.append(f"FAIL: {text}")
    verdict = "FAIL" if faults else "PASS"
    report.append(f"flat timing ({args.stage}): {verdict}")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--stage", choices=("final", "placed"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--level-report", action="append", help="LEVEL=report.json of its sign-off run")
    parser.add_argument("--least-setup", type=float, help="least worst setup slack of the flat view (ns)")
    parser.add_argument("--least-hold", type=float, help="least worst hold slack of the flat view (ns)")
    parser.add_argument("--selftest", type=Path)
    parser.add_argument("--base", type=Path, help="session of the unchanged inputs")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest, args.out, args.base)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
