"""Cell count, area and Vt mix of the synthesized netlist; fails when SLVT exceeds its share."""
import json
import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: synth_report.py STAT_JSON NETLIST")
    stat_path, netlist_path = sys.argv[1:]
    for path in (stat_path, netlist_path):
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")

    with open(stat_path) as handle:
        text = handle.read()
    stat = json.loads(text[text.index("{"):])
    design = stat.get("design") or next(iter(stat["modules"].values()))
    cells_by_type = design["num_cells_by_type"]
    area = float(design["area"])

    macros = os.environ.get("MACROS", "fakeregfile_64x64 fakeram_256x128").split()
    counts = {"cells": 0, "macros": 0, "flops": 0, "clock_gates": 0, "buffers": 0, "ties": 0}
    vt = {"L": 0, "R": 0, "SL": 0}
    macro_area = 0.0
    for cell, number in cells_by_type.items():
        if cell.startswith("$"):
            sys.exit(f"unmapped cell {cell} in the netlist")
        if cell in macros:
            counts["macros"] += number
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if not match:
            sys.exit(f"unknown cell {cell}")
        counts["cells"] += number
        vt[match.group(1)] += number
        if cell.startswith(("DFF", "SDF")):
            counts["flops"] += number
        elif cell.startswith("ICG"):
            counts["clock_gates"] += number
        elif cell.startswith(("BUF", "HB")):
            counts["buffers"] += number
        elif cell.startswith("TIE"):
            counts["ties"] += number

    lib_dir = os.environ.get("LIB_DIR", "")
    for cell, number in cells_by_type.items():
        if cell in macros:
            with open(os.path.join(lib_dir, cell + ".lib")) as handle:
                macro_area += number * float(re.search(r"\barea\s*:\s*([\d.]+)", handle.read()).group(1))

    with open(netlist_path) as handle:
        if not re.search(r"^module\s+\S+", handle.read(), re.M):
            sys.exit(f"{netlist_path} holds no module")

    slvt_pct = 100.0 * vt["SL"] / max(counts["cells"], 1)
    print(f"SYNTH CELLS {counts['cells']} (macros {counts['macros']})")
    print(f"SYNTH AREA {area - macro_area:.1f} um2 standard cells, {macro_area:.1f} um2 macros")
    print(f"flops {counts['flops']}, clock gates {counts['clock_gates']}, buffers {counts['buffers']}, ties {counts['ties']}")
    print("Vt mix: " + ", ".join(f"{name}VT {100.0 * number / max(counts['cells'], 1):.1f}%" for name, number in vt.items()))
    limit = float(os.environ.get("SYNTH_SLVT_MAX_PCT", "35"))
    if slvt_pct > limit:
        sys.exit(f"SLVT share {slvt_pct:.1f}% is over {limit}%")


if __name__ == "__main__":
    main()
