#!/usr/bin/env python3
# ===========================================================================
# make_platform.py : build-time copy of the ihp-sg13g2 platform
# ===========================================================================
"""Writes a run-time copy of the stock ihp-sg13g2 platform with the
project's cell lists and routing tracks.

Views (LEF, Liberty, GDS, CDL, Verilog) are linked from the stock platform,
so the place-and-route views are the same files that sign-off reads. The
generated lists only remove cells from use, so the kit's decks still apply.
"""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

CORNER_LIBS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
VIEW_FOLDERS = ("lef", "lib", "gds", "cdl", "verilog")

# ---------------------------------------------------------------------------
# Cell families barred from place and route
# ---------------------------------------------------------------------------
# Tri-state drivers and latches have no use in this design, and sighold is
# a bus keeper. Clock gates enter only through the lib_clock_gate wrapper.
# sg13g2_dfrbp_2 has poor pin access (barred in the stock platform too).
PNR_BARRED = (
    r"sg13g2_ebufn_\d+",
    r"sg13g2_einvn_\d+",
    r"sg13g2_dl[hl]\w*",
    r"sg13g2_sighold",
    r"sg13g2_s?lgcp_\d+",
    r"sg13g2_dfrbp_2",
    r"sg13g2_sdfbbp_\d+",
)

# Synthesis also keeps scan flops, delay cells and flops with an inverted
# output out of the netlist. Scan flops are swapped in after the floorplan,
# and the swap expects plain sg13g2_dfrbpq cells.
SYNTH_BARRED = PNR_BARRED + (
    r"sg13g2_sdf\w+",
    r"sg13g2_dlygate\w+",
    r"sg13g2_dfrbp_\d+",
)

HOLD_CELLS = r"sg13g2_dlygate4sd\d_1"


def liberty_cells(path):
    """{cell: barred by the library} for one Liberty file."""
    cells = {}
    current = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                current = found.group(1)
                cells[current] = False
            elif current and re.match(r"\s*dont_use\s*:\s*true", line):
                cells[current] = True
    return cells


def lef_macros(path):
    with open(path, encoding="utf-8", errors="replace") as handle:
        return set(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))


def lef_layers(path):
    """[(name, direction, pitch, offset)] of the routing layers, bottom up."""
    text = open(path, encoding="utf-8", errors="replace").read()
    layers = []
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        pitch = float(re.search(r"PITCH\s+([\d.]+)", body).group(1))
        offset = re.search(r"OFFSET\s+([\d.]+)", body)
        layers.append((name, direction, pitch, float(offset.group(1)) if offset else 0.0))
    return layers


def matching(cells, patterns):
    return sorted(cell for cell in cells if any(re.fullmatch(p, cell) for p in patterns))


def write(path, text):
    path.write_text(text)
    print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stock", required=True, help="stock platform folder")
    parser.add_argument("--kit", required=True, help="installed kit's standard-cell folder")
    parser.add_argument("--out", required=True, help="platform folder to write")
    parser.add_argument("--signal-top", default="Metal5")
    args = parser.parse_args()

    stock = Path(args.stock)
    kit = Path(args.kit)
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Scripts and set-up files
    for item in stock.iterdir():
        if item.is_file():
            shutil.copy2(item, out / item.name)
        elif item.name in VIEW_FOLDERS:
            (out / item.name).mkdir()
            for view in item.iterdir():
                os.symlink(view.resolve(), out / item.name / view.name)
        else:
            shutil.copytree(item, out / item.name)

    # Cells present everywhere
    kit_libs = [kit / "lib" / f"sg13g2_stdcell_{corner}.lib" for corner in CORNER_LIBS]
    flow_libs = [stock / "lib" / f"sg13g2_stdcell_{corner}.lib" for corner in CORNER_LIBS]
    tables = [liberty_cells(path) for path in kit_libs + flow_libs]
    every = set.union(*(set(table) for table in tables))
    laid = lef_macros(stock / "lef" / "sg13g2_stdcell.lef")
    missing = sorted(cell for cell in every if cell not in laid or any(cell not in table for table in tables))
    library_barred = sorted(cell for cell in every if any(table.get(cell) for table in tables))
    usable = sorted(every - set(missing))

    pnr = sorted(set(missing) | set(library_barred) | set(matching(usable, PNR_BARRED)))
    synth = sorted(set(pnr) | set(matching(usable, SYNTH_BARRED)))
    hold = matching(usable, [HOLD_CELLS])
    if not hold:
        sys.exit("no delay cells found for hold repair")
    for needed in ("sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_1", "sg13g2_slgcp_1"):
        if needed not in usable:
            sys.exit(f"{needed} is missing from the kit's views")

    # Fillers stay barred for logic but are placed by the fill step.
    write(out / "cell_lists.mk", "\n".join([
        "# " + "=" * 75,
        "# cell_lists.mk : generated cell lists for place and route",
        "# " + "=" * 75,
        "",
        "export DONT_USE_CELLS += " + " ".join(pnr),
        "export SYNTH_DONT_USE_CELLS = " + " ".join(synth),
        "export HOLD_BUFFER_CELLS = " + " ".join(hold),
        "export SCAN_FLOP_CELL = sg13g2_sdfrbpq_1",
        "export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8",
        "",
    ]))

    # Platform configuration without the stock bar list
    config = (stock / "config.mk").read_text()
    config, count = re.subn(r"export DONT_USE_CELLS \+= \\\n(?:\s*\S+\s*\\\n)*\s*\S+\s*\n", "", config)
    if count != 1:
        sys.exit("the stock platform's DONT_USE_CELLS block was not found")
    config = re.sub(r"^export FILL_CELLS \?=.*\n", "", config, flags=re.M)
    config += "\ninclude $(PLATFORM_DIR)/cell_lists.mk\n"
    write(out / "config.mk", config)

    # Routing tracks
    # Metal1 to the top signal layer share one grid (the site width across,
    # a ninth of the row height up), so that pins of every cell sit on track.
    layers = lef_layers(stock / "lef" / "sg13g2_tech.lef")
    names = [name for name, *_ in layers]
    signal = names[: names.index(args.signal_top) + 1]
    across = min(pitch for name, direction, pitch, _ in layers if name in signal and direction == "VERTICAL")
    upward = min(pitch for name, direction, pitch, _ in layers if name in signal and direction == "HORIZONTAL")
    lines = ["# " + "=" * 75, "# make_tracks.tcl : routing tracks from the technology LEF", "# " + "=" * 75, ""]
    for name, direction, pitch, offset in layers:
        if name in signal:
            lines.append(f"make_tracks {name:<9} -x_offset 0.0 -x_pitch {across} -y_offset 0.0 -y_pitch {upward}")
        else:
            lines.append(f"make_tracks {name:<9} -x_offset {offset} -x_pitch {pitch} -y_offset {offset} -y_pitch {pitch}")
    write(out / "make_tracks.tcl", "\n".join(lines) + "\n")

    print(f"cells: {len(usable)} usable, {len(pnr)} barred for place and route, {len(synth)} for synthesis, "
          f"{len(hold)} for hold repair")


if __name__ == "__main__":
    main()
