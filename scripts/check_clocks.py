#!/usr/bin/env python3
"""Checks link_clk arrivals against the specification's clock limits and the offset table."""
import argparse
import csv
import re
import sys

INSERTION_MAX_PS = 350.0
SKEW_MAX_PS = 80.0
PORT_WINDOW_PS = 35.0
OFFSET_TOLERANCE_PS = 10.0
OFFSET_MAX_PS = 120.0
CHECKS = ("insertion", "skew", "ports", "offsets")
ARRIVAL_COLUMNS = ["pin", "kind", "port", "early_ps", "late_ps"]
OFFSET_COLUMNS = ["group", "sinks", "offset_ss_ps", "offset_ff_ps", "path"]


class InputError(Exception):
    pass


def pattern_regex(pattern):
    # Only * is a wildcard: flat names carry literal brackets.
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_offsets(path):
    groups = []
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header != OFFSET_COLUMNS:
        raise InputError(f"{path}: header {header} is not {OFFSET_COLUMNS}")
    for number, row in enumerate(reader, start=2):
        if len(row) != len(OFFSET_COLUMNS):
            raise InputError(f"{path}: row {number} has {len(row)} fields")
        group, sinks, offset_ss, offset_ff, start_end = row
        try:
            offsets = {"ss": float(offset_ss), "ff": float(offset_ff)}
        except ValueError:
            raise InputError(f"{path}: row {number} has an offset that is not a number")
        if not group or not sinks or not start_end:
            raise InputError(f"{path}: row {number} has an empty field")
        for corner, offset in offsets.items():
            if abs(offset) > OFFSET_MAX_PS:
                raise InputError(f"{path}: group {group} has {offset} ps at {corner}, beyond {OFFSET_MAX_PS}")
        groups.append({"group": group, "regex": pattern_regex(sinks), "offsets": offsets})
    if not groups:
        raise InputError(f"{path}: no offset group")
    return groups


def read_arrivals(path):
    sinks = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ARRIVAL_COLUMNS:
            raise InputError(f"{path}: header {header} is not {ARRIVAL_COLUMNS}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(ARRIVAL_COLUMNS) or row[1] not in ("register", "macro") or row[2] not in ("0", "1"):
                raise InputError(f"{path}: line {number} does not parse: {row}")
            try:
                early, late = float(row[3]), float(row[4])
            except ValueError:
                raise InputError(f"{path}: line {number} has an arrival that is not a number")
            if row[0] in sinks:
                raise InputError(f"{path}: line {number} repeats {row[0]}")
            sinks[row[0]] = {"kind": row[1], "port": row[2] == "1", "arrival": (early + late) / 2}
    if not sinks:
        raise InputError(f"{path}: no sinks")
    if not any(sink["kind"] == "macro" for sink in sinks.values()):
        raise InputError(f"{path}: no macro clock pin")
    if not any(sink["port"] for sink in sinks.values()):
        raise InputError(f"{path}: no port register")
    return sinks


def assign_groups(sinks, groups, corner):
    used = {group["group"]: 0 for group in groups}
    for name, sink in sinks.items():
        matches = [group for group in groups if group["regex"].match(name)]
        if len(matches) > 1:
            raise InputError(f"{name} is in groups {[group['group'] for group in matches]}")
        sink["group"] = matches[0]["group"] if matches else None
        sink["offset"] = matches[0]["offsets"][corner] if matches else 0.0
        if matches:
            used[matches[0]["group"]] += 1
    for group, count in used.items():
        if not count:
            raise InputError(f"offset group {group} matches no link_clk sink")


def check_corner(corner, sinks, checks, failures):
    unscheduled = [sink["arrival"] for sink in sinks.values() if sink["group"] is None and sink["kind"] == "register"]
    registers = [sink["arrival"] for sink in sinks.values() if sink["kind"] == "register"]
    if not unscheduled:
        raise InputError(f"{corner}: no unscheduled register")
    mean_unscheduled = sum(unscheduled) / len(unscheduled)
    mean_registers = sum(registers) / len(registers)
    print(f"{corner}: {len(sinks)} sinks, mean arrival {mean_registers:.1f} ps over registers, "
          f"{mean_unscheduled:.1f} ps over unscheduled registers")

    if "insertion" in checks and corner == "ss":
        latest = max(sink["arrival"] for sink in sinks.values() if sink["group"] is None)
        verdict = "ok" if latest <= INSERTION_MAX_PS else "FAIL"
        print(f"  insertion {latest:.1f} ps (limit {INSERTION_MAX_PS:.0f}) {verdict}")
        if verdict != "ok":
            failures.append(f"{corner} insertion")

    if "skew" in checks:
        shifted = sorted((sink["arrival"] - sink["offset"], name) for name, sink in sinks.items())
        spread = shifted[-1][0] - shifted[0][0]
        verdict = "ok" if spread <= SKEW_MAX_PS else "FAIL"
        print(f"  skew {spread:.1f} ps (limit {SKEW_MAX_PS:.0f}) from {shifted[0][1]} to {shifted[-1][1]} {verdict}")
        if verdict != "ok":
            failures.append(f"{corner} skew")

    if "ports" in checks:
        ports = [(sink["arrival"] - mean_registers, name) for name, sink in sinks.items() if sink["port"]]
        scheduled = [name for name, sink in sinks.items() if sink["port"] and sink["group"] is not None]
        worst = max(ports, key=lambda item: abs(item[0]))
        verdict = "ok" if abs(worst[0]) <= PORT_WINDOW_PS and not scheduled else "FAIL"
        print(f"  port registers: {len(ports)}, worst {worst[0]:+.1f} ps at {worst[1]} (limit {PORT_WINDOW_PS:.0f}), "
              f"{len(scheduled)} scheduled {verdict}")
        if verdict != "ok":
            failures.append(f"{corner} ports")

    if "offsets" in checks:
        by_group = {}
        for name, sink in sinks.items():
            if sink["group"] is not None:
                by_group.setdefault(sink["group"], []).append((sink["arrival"] - mean_unscheduled - sink["offset"], name))
        for group, errors in by_group.items():
            worst = max(errors, key=lambda item: abs(item[0]))
            mean_error = sum(error for error, _ in errors) / len(errors)
            verdict = "ok" if abs(worst[0]) <= OFFSET_TOLERANCE_PS else "FAIL"
            print(f"  offset {group}: {len(errors)} sinks, mean error {mean_error:+.1f} ps, "
                  f"worst {worst[0]:+.1f} ps at {worst[1]} (limit {OFFSET_TOLERANCE_PS:.0f}) {verdict}")
            if verdict != "ok":
                failures.append(f"{corner} offset {group}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True, help="arrivals at the slow corner (clock_arrivals.tcl)")
    parser.add_argument("--ff", required=True, help="arrivals at the fast corner")
    parser.add_argument("--offsets", required=True, help="offset table")
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma-separated subset of " + ", ".join(CHECKS))
    arguments = parser.parse_args()

    checks = arguments.checks.split(",")
    unknown = [check for check in checks if check not in CHECKS]
    if unknown:
        print(f"unknown checks {unknown}", file=sys.stderr)
        return 2

    failures = []
    try:
        groups = read_offsets(arguments.offsets)
        for corner, path in (("ss", arguments.ss), ("ff", arguments.ff)):
            sinks = read_arrivals(path)
            assign_groups(sinks, groups, corner)
            check_corner(corner, sinks, checks, failures)
    except (OSError, InputError) as error:
        print(f"CLOCKS ERROR: {error}", file=sys.stderr)
        return 2

    if failures:
        print(f"CLOCKS FAIL: {', '.join(failures)}")
        return 1
    print(f"CLOCKS PASS: {', '.join(checks)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
