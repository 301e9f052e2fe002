"""Idle to full-load standard-cell power of a netlist, from the bench's idle and workload runs.

Power is reported at the typical corner with the SPEF, or with placement estimates when no SPEF
is given, and macros are left out.
Usage: python3 scripts/power_ratio.py --db build/flow/place/placed.odb [--spef FILE] [--out build/checks/power]
"""
import argparse
import hashlib
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import write_cell_models  # noqa: E402
from saif_window import write_window  # noqa: E402
from check_common import (REPOSITORY, fail, kit_liberty_files, netlist_cells, openroad_script, read_settings,  # noqa: E402
                          require_file, run, run_check, write_netlist)

TOP = "phobos_ll"
WRAPPER = "scripts/sim/power_window.sv"
SCOPE = "power_window/bench/dut"
SDC = "constraints/phobos_ll.func.sdc"

POWER_SCRIPT = """read_db {database}
{liberty}
read_sdc {sdc}
{parasitics}
read_saif -scope {scope} {activity}
report_activity_annotation
report_power -digits 6
puts "CHECK SCRIPT END"
"""


def bench_files(design):
    """The bench's files, with the other bench sources it imports placed ahead of it, packages first."""
    listed = [require_file(path) for path in design["bench"]["files"]]
    folder = os.path.dirname(listed[-1])
    extra = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".sv"))
    extra = [path for path in extra if path not in listed]
    packages = {}
    modules = []
    for path in extra:
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"^\s*package\s+(\w+)\s*;", text, re.MULTILINE)
        if match:
            packages[match.group(1)] = (path, set(re.findall(r"\bimport\s+(\w+)::", text)))
        else:
            modules.append(path)
    ordered = []
    while packages:
        ready = [name for name, (_, imports) in packages.items() if not (imports & set(packages) - {name})]
        if not ready:
            fail(f"bench packages import each other in a loop: {' '.join(packages)}")
        for name in sorted(ready):
            ordered.append(packages.pop(name)[0])
    return ordered + modules + listed


def read_figures(text):
    return {match.group(1): float(match.group(2))
            for match in re.finditer(r"^FIGURE (\w+) ([-0-9.eE+]+)\s*$", text, re.MULTILINE)}


def bench_verdict(text):
    """A run passes when its last line, Verilator's own report aside, is BENCH PASS, with no failure before it."""
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    failure = next((line for line in lines if "BENCH FAIL" in line or line.startswith("%Error")
                    or "Assertion failed" in line or "$error" in line), None)
    if failure:
        return False, failure
    if not lines or lines[-1] != "BENCH PASS":
        return False, "no BENCH PASS at the end"
    return True, "BENCH PASS"


def read_power(text, log):
    groups = {}
    for line in text.splitlines():
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+"
                         r"([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+", line)
        if match:
            groups[match.group(1)] = float(match.group(5))
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if group not in groups:
            fail(f"report_power printed no {group} row (log {log})")
    annotated = re.search(r"^saif\s+(\d+)\s*$", text, re.MULTILINE)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.MULTILINE)
    if not annotated or not unannotated:
        fail(f"report_activity_annotation printed no saif and unannotated counts (log {log})")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    return groups, 100.0 * int(annotated.group(1)) / max(1, pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", default="build/flow/place/placed.odb")
    parser.add_argument("--netlist", help="a netlist to simulate in place of one written from --db")
    parser.add_argument("--spef", help="parasitics; without it, placement estimates")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--out", default="build/checks/power")
    parser.add_argument("--idle", default="+test=idle", help="plusargs of the idle run")
    parser.add_argument("--workload", default="+test=workload", help="plusargs of the workload run")
    parser.add_argument("--max-ratio-pct", type=float, default=15.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--allow-bench-fail", action="store_true",
                        help="report a ratio even when a run ends without BENCH PASS, and fail all the same")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    os.chdir(REPOSITORY)
    os.makedirs(args.out, exist_ok=True)

    settings = read_settings(args.settings)
    with open(require_file(args.design)) as handle:
        design = json.load(handle)
    period_ns = design["clocks"][0]["period_ns"]
    if args.spef:
        require_file(args.spef)
    database = require_file(args.db)

    # netlist, cell models and the bench build
    if args.netlist:
        netlist = require_file(args.netlist)
    else:
        netlist = write_netlist(database, os.path.join(args.out, f"{TOP}.v"), args.out, threads=args.threads)
    cells = netlist_cells(netlist)
    macro_models = {macro: f"tb/macros/{macro}.sv" for macro in design["macros"]}
    models = write_cell_models(cells, os.path.join(args.out, "cells.v"), args.out, settings["PLATFORM_DIR"],
                               settings["SYNTH_VT"].split(), others=macro_models)
    sources = [require_file(path) for path in macro_models.values()] + [models, netlist]
    build = os.path.join(args.out, "obj")
    bench = bench_files(design)
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--trace-saif", "--trace-underscore", "--top-module", "power_window", "-Mdir", build, "-o", "bench",
               *bench[:-1], *sources, bench[-1], require_file(WRAPPER)]

    # The build takes minutes, so an unchanged one is kept: same command, same file contents.
    stamp = os.path.join(args.out, "verilator.stamp")
    digest = hashlib.sha256(json.dumps(command).encode())
    for path in command:
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                digest.update(handle.read())
    kept = os.path.isfile(stamp) and os.path.isfile(os.path.join(build, "bench"))
    if kept:
        with open(stamp) as handle:
            kept = handle.read().strip() == digest.hexdigest()
    if kept:
        print(f"verilator build unchanged, kept ({build})")
    else:
        if os.path.exists(stamp):
            os.remove(stamp)
        run(command, os.path.join(args.out, "verilator.log"), args.timeout)
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest() + "\n")
    binary = require_file(os.path.join(build, "bench"))

    # each run as the bench runs it, then up to its window's start and end with the activity written
    results = {}
    for name, plusargs in (("idle", args.idle), ("workload", args.workload)):
        test = re.search(r"\+test=(\w+)", plusargs)
        window = test.group(1) if test else name
        log = os.path.join(args.out, f"{name}_run.log")
        text = run([binary, *plusargs.split(), f"+period_ns={period_ns}"], log, args.timeout)
        passed, reason = bench_verdict(text)
        figures = read_figures(text)
        start, end = figures.get(f"{window}_start_ns"), figures.get(f"{window}_end_ns")
        if start is None or end is None or end <= start:
            fail(f"the {name} run printed no FIGURE {window}_start_ns and {window}_end_ns (log {log})")
        print(f"POWER {name} run: {'BENCH PASS' if passed else reason}, window {start:.0f} to {end:.0f} ns")
        if not passed and not args.allow_bench_fail:
            fail(f"the {name} run did not pass: {reason}")
        # Verilator's SAIF starts at time zero, so the window is the difference of two records.
        records = []
        for label, stop in (("start", start), ("end", end)):
            record = os.path.abspath(os.path.join(args.out, f"{name}_to_{label}.saif"))
            if os.path.exists(record):
                os.remove(record)
            text = run([binary, *plusargs.split(), f"+period_ns={period_ns}", f"+activity_end_ns={stop}",
                        f"+activity_file={record}"], os.path.join(args.out, f"{name}_to_{label}.log"), args.timeout)
            if "POWER ACTIVITY END" not in text:
                fail(f"the {name} run ended before {stop} ns")
            records.append(require_file(record))
        activity = os.path.abspath(os.path.join(args.out, f"{name}.saif"))
        duration, timescale = write_window(records[0], records[1], SCOPE, activity)
        if timescale != ("1", "ps") or abs(duration / 1000.0 - (end - start)) > 1.0:
            fail(f"the {name} activity spans {duration} x {''.join(timescale)}, the window {end - start:.0f} ns")
        for record in records:
            os.remove(record)
        results[name] = {"passed": passed, "activity": activity, "window_ns": end - start}

    # power at the typical corner
    liberty = "\n".join(f"read_liberty {path}" for path in kit_liberty_files(settings["PLATFORM_DIR"],
                                                                             settings["SYNTH_VT"].split()))
    liberty += "\n" + "\n".join(f"read_liberty {settings['PLATFORM_DIR']}/lib/NLDM/{macro}.lib"
                                for macro in design["macros"])
    if args.spef:
        parasitics = f"read_spef {os.path.abspath(args.spef)}"
    else:
        parasitics = (f"source {settings['PLATFORM_DIR']}/setRC.tcl\n"
                      "set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1\n"
                      "set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1\n"
                      "estimate_parasitics -placement")

    def power(name):
        script = os.path.join(args.out, f"{name}_power.tcl")
        with open(script, "w") as handle:
            handle.write(POWER_SCRIPT.format(database=os.path.abspath(database), liberty=liberty,
                                             sdc=os.path.abspath(require_file(SDC)), parasitics=parasitics,
                                             scope=SCOPE, activity=results[name]["activity"]))
        log = os.path.join(args.out, f"{name}_power.log")
        return read_power(openroad_script(script, log, args.timeout, max(1, args.threads // 2)), log)

    with ThreadPoolExecutor(max_workers=2) as pool:
        reports = dict(zip(("idle", "workload"), pool.map(power, ("idle", "workload"))))

    cell_power = {}
    for name, (groups, annotated) in reports.items():
        cell_power[name] = groups["Total"] - groups["Macro"] - groups["Pad"]
        print(f"POWER_RUN run={name} standard_cell_mw={1e3 * cell_power[name]:.4f} "
              f"macro_mw={1e3 * groups['Macro']:.4f} clock_mw={1e3 * groups['Clock']:.4f} "
              f"annotated_pct={annotated:.1f} window_ns={results[name]['window_ns']:.0f}")
        if annotated < args.min_annotated_pct:
            fail(f"the {name} activity covers {annotated:.1f}% of the pins, under {args.min_annotated_pct:g}%")
    if cell_power["workload"] <= 0:
        fail("no standard-cell power at full load")
    ratio = 100.0 * cell_power["idle"] / cell_power["workload"]
    parasitics_source = "spef" if args.spef else "estimated"
    provisional = not all(result["passed"] for result in results.values())
    print(f"POWER_RATIO pct={ratio:.2f} limit_pct={args.max_ratio_pct:g} parasitics={parasitics_source} "
          f"database={args.db} result={'pass' if ratio <= args.max_ratio_pct and not provisional else 'fail'}")
    if ratio > args.max_ratio_pct:
        fail(f"idle draws {ratio:.2f}% of full load, over {args.max_ratio_pct:g}%")
    if provisional:
        fail("a bench run did not pass, so the ratio stands only as an estimate")


if __name__ == "__main__":
    run_check("POWER", main)
