#!/usr/bin/env python3
"""Writes the clock offset document (doc/clock_offsets.rst) from the offset table, the routed arrivals and the offset paths."""
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_clocks import InputError, assign_groups, read_arrivals, read_offsets  # noqa: E402

PATH_COLUMNS = ["group", "start", "end", "slack_ps"]


def read_paths(path):
    paths = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != PATH_COLUMNS:
            raise InputError(f"{path}: header {header} is not {PATH_COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(PATH_COLUMNS):
                raise InputError(f"{path}: line {number} does not parse: {row}")
            try:
                slack = float(row[3])
            except ValueError:
                raise InputError(f"{path}: line {number} has a slack that is not a number")
            paths[row[0]] = {"start": row[1], "end": row[2], "slack": slack}
    return paths


def clock_of(pin, sinks):
    # The path's start or end pin, or else the link_clk clock pins of its instance. A
    # two-port macro has two, which share a group, and it takes their mean arrival.
    if pin in sinks:
        return sinks[pin]["arrival"], sinks[pin]["group"]
    instance = pin.rsplit("/", 1)[0]
    found = [sink for name, sink in sinks.items() if name.rsplit("/", 1)[0] == instance]
    if not found or len({sink["group"] for sink in found}) != 1:
        raise InputError(f"{pin}: {len(found)} link_clk clock pins on its instance, in more than one group or none")
    return sum(sink["arrival"] for sink in found) / len(found), found[0]["group"]


def routed(sinks, groups):
    unscheduled = [sink["arrival"] for sink in sinks.values() if sink["group"] is None and sink["kind"] == "register"]
    mean = sum(unscheduled) / len(unscheduled)
    figures = {}
    for group in groups:
        offsets = [sink["arrival"] - mean for sink in sinks.values() if sink["group"] == group["group"]]
        figures[group["group"]] = {"count": len(offsets), "mean": sum(offsets) / len(offsets),
                                   "low": min(offsets), "high": max(offsets)}
    return mean, figures


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--offsets", required=True, help="constraints/clock_offsets.csv")
    parser.add_argument("--ss", required=True, help="routed arrivals at SS (scripts/clock_arrivals.tcl)")
    parser.add_argument("--ff", required=True, help="routed arrivals at FF")
    parser.add_argument("--paths", required=True, help="offset paths at SS (scripts/offset_paths.tcl)")
    parser.add_argument("--run", required=True, help="the run that made the arrivals and paths, as the document names it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        groups = read_offsets(arguments.offsets)
        paths = read_paths(arguments.paths)
        corners = {}
        for corner, path in (("ss", arguments.ss), ("ff", arguments.ff)):
            sinks = read_arrivals(path)
            assign_groups(sinks, groups, corner)
            corners[corner] = (sinks,) + routed(sinks, groups)
        for group in groups:
            if group["group"] not in paths:
                raise InputError(f"{arguments.paths}: no path for offset group {group['group']}")
    except (OSError, InputError) as error:
        print(f"OFFSET TABLE ERROR: {error}", file=sys.stderr)
        return 2

    # Slack without an offset moves the group's routed offset off the path: a launch in
    # the group starts that much later, a capture in it ends that much earlier.
    sinks_ss, mean_ss, figures_ss = corners["ss"]
    _, mean_ff, figures_ff = corners["ff"]
    with open(arguments.offsets, newline="") as handle:
        patterns = {row["group"]: row for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    path_rows = []
    arrival_rows = []
    for group in groups:
        name = group["group"]
        path = paths[name]
        try:
            launch = clock_of(path["start"], sinks_ss)
            capture = clock_of(path["end"], sinks_ss)
        except InputError as error:
            print(f"OFFSET TABLE ERROR: group {name}: {error}", file=sys.stderr)
            return 2
        shift = 0.0
        if launch[1] is not None:
            shift += launch[0] - mean_ss
        if capture[1] is not None:
            shift -= capture[0] - mean_ss
        path_rows.append([name, f"``{patterns[name]['sinks']}``", f"``{path['start']}``", f"``{path['end']}``",
                          f"{path['slack'] + shift:.1f}", f"{path['slack']:.1f}"])
        cells = [name, f"{group['offsets']['ss']:+.0f} / {group['offsets']['ff']:+.0f}"]
        for corner, figures in (("ss", figures_ss), ("ff", figures_ff)):
            figure = figures[name]
            cells += [f"{figure['mean']:+.1f} ({figure['low']:+.1f} to {figure['high']:+.1f})",
                      f"{figure['mean'] - group['offsets'][corner]:+.1f}"]
        arrival_rows.append(cells)

    lines = [
        ".. Generated by scripts/offset_table.py; do not edit.",
        "",
        "Clock offsets",
        "=============",
        "",
        "Phobos-LL clocks a few groups of link_clk sinks early or late on purpose. An",
        "offset is the planned arrival of a group minus the mean arrival of the",
        "unscheduled link_clk registers, and port registers carry none. The planned values",
        "are those of the offset table (constraints/clock_offsets.csv). The routed figures",
        f"come from {arguments.run}.",
        "",
        "Paths",
        "-----",
        "",
        "Each offset is there for the worst setup path from its start to its end at SS.",
        "The slack without the offset takes the group's routed offset off that path: a",
        "launch in the group starts that much later and a capture in it ends that much",
        "earlier.",
        "",
    ]
    lines += table(["group", "sinks", "start", "end", "slack without (ps)", "slack with (ps)"], path_rows)
    lines += [
        "Arrivals",
        "--------",
        "",
        f"Routed offsets are the group's arrivals minus the mean arrival of the unscheduled",
        f"registers, {mean_ss:.1f} ps at SS and {mean_ff:.1f} ps at FF. The difference is",
        "the group's mean routed offset minus the planned one. The specification allows",
        "15 ps for every sink, and the clock check (scripts/check_clocks.py) holds them",
        "to 10 ps.",
        "",
    ]
    lines += table(["group", "planned SS / FF (ps)", "routed SS, mean (range) (ps)", "difference SS (ps)",
                    "routed FF, mean (range) (ps)", "difference FF (ps)"], arrival_rows)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"OFFSET TABLE: {len(groups)} groups in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
