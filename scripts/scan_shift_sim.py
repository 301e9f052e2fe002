"""Shifts a pattern through every scan chain of a netlist and checks each chain's length and inversion.

Usage: python3 scripts/scan_shift_sim.py --db build/flow/place/placed.odb --chains build/flow/stitch/chains.txt
       [--netlist NETLIST.v] [--out build/checks/scan]
"""
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import write_cell_models  # noqa: E402
from check_common import (REPOSITORY, fail, netlist_cells, read_settings, require_file, run, run_check,  # noqa: E402
                          top_ports, write_netlist)

TOP = "phobos_ll"
MACRO_MODELS = {"fakeram_256x128": "tb/macros/fakeram_256x128.sv", "fakeregfile_64x64": "tb/macros/fakeregfile_64x64.sv"}
SCAN_PERIOD_NS = 10
FUNCTIONAL_HALF_PERIODS_NS = {"link_clk": 0.4444, "hclk": 1.0}
SHIFT_HOLDS = {"test_mode": 1, "scan_en": 1, "link_rst_n": 1, "hresetn": 1}


def read_chains(path):
    chains = {}
    current = None
    with open(require_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            header = re.match(r"^chain (\d+) (\w+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]\s*$", line)
            if header:
                index = int(header.group(1))
                if index in chains or int(header.group(4)) != index or int(header.group(5)) != index:
                    fail(f"{path}:{number}: chain {index} repeated or on other ports")
                current = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
                chains[index] = current
            elif line.startswith("  ") and current is not None and line.strip():
                current["flops"].append(line.strip())
            else:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not chains:
        fail(f"no chains in {path}")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return chains


def write_bench(path, ports, chain_count, cycles, pattern_file):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    names = {name for _, _, name in ports}
    for required in list(SHIFT_HOLDS) + ["scan_clk", "scan_in", "scan_out"] + list(FUNCTIONAL_HALF_PERIODS_NS):
        if required not in names:
            fail(f"the netlist has no port {required}")
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  reg {vector}{name} = {width}'d{SHIFT_HOLDS.get(name, 0)};")
        else:
            lines.append(f"  wire {vector}{name};")
    lines.append(f"  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {TOP} dut (\n{connections}\n  );")
    for clock, half in FUNCTIONAL_HALF_PERIODS_NS.items():
        lines.append(f"  always #{half} {clock} = ~{clock};")
    half = SCAN_PERIOD_NS / 2
    lines += [
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    #{SCAN_PERIOD_NS * 2};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        f"      #{half - 1};",
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        "      #1 scan_clk = 1;",
        f"      #{half} scan_clk = 0;",
        "    end",
        "    $display(\"SHIFT END\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_shift_output(text, cycles, width):
    outputs = {}
    ended = False
    for line in text.splitlines():
        if not line.strip():
            continue
        match = re.match(rf"^SHIFT (\d+) ([01xzXZ]{{{width}}})$", line)
        if match:
            outputs[int(match.group(1))] = match.group(2).lower()
        elif line == "SHIFT END":
            ended = True
        elif re.match(r"^\S+: \$finish called at \d+", line):
            continue
        else:
            fail(f"unparsed simulator line: {line}")
    if not ended or sorted(outputs) != list(range(cycles)):
        fail(f"the simulation printed {len(outputs)} of {cycles} shift cycles")
    return [outputs[cycle] for cycle in range(cycles)]


def lag_matches(observed, sent, lag, inverted):
    for cycle in range(lag, len(observed)):
        expected = sent[cycle - lag] ^ inverted
        if observed[cycle] != str(expected):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", default="build/flow/place/placed.odb")
    parser.add_argument("--netlist", help="a netlist to simulate in place of one written from --db")
    parser.add_argument("--chains", default="build/flow/stitch/chains.txt")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--window", type=int, default=128, help="shift cycles checked after the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    os.chdir(REPOSITORY)
    os.makedirs(args.out, exist_ok=True)

    settings = read_settings(args.settings)
    chains = read_chains(args.chains)
    expected_count = int(settings["SCAN_CHAINS"])
    if len(chains) != expected_count:
        fail(f"{args.chains} has {len(chains)} chains, the flow sets {expected_count}")

    # netlist and cell models
    if args.netlist:
        netlist = require_file(args.netlist)
    else:
        netlist = write_netlist(args.db, os.path.join(args.out, f"{TOP}.v"), args.out, threads=args.threads)
    cells = netlist_cells(netlist)
    models = write_cell_models(cells, os.path.join(args.out, "cells.v"), args.out, settings["PLATFORM_DIR"],
                               settings["SYNTH_VT"].split(), others=MACRO_MODELS)
    macro_files = [require_file(MACRO_MODELS[cell]) for cell in sorted(cells) if cell in MACRO_MODELS]

    # pattern and bench
    ports = top_ports(netlist, TOP)
    widths = {name: width for _, width, name in ports}
    if widths["scan_in"] != len(chains) or widths["scan_out"] != len(chains):
        fail(f"the netlist has {widths['scan_in']} scan inputs for {len(chains)} chains")
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + args.window
    generator = random.Random(args.seed)
    sent = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    pattern_file = os.path.abspath(os.path.join(args.out, "pattern.txt"))
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sent[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")
    bench = os.path.join(args.out, "scan_shift_tb.v")
    write_bench(bench, ports, len(chains), cycles, pattern_file)

    # simulation
    simulation = os.path.join(args.out, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb", bench, netlist, models] + macro_files,
        os.path.join(args.out, "iverilog.log"), args.timeout)
    text = run(["vvp", "-n", simulation], os.path.join(args.out, "shift.log"), args.timeout)
    observed = read_shift_output(text, cycles, len(chains))

    # each chain against its listed length, then the lag it really has
    failures = 0
    shortest_checked = args.window // 4
    for index, chain in sorted(chains.items()):
        bits = [row[len(chains) - 1 - index] for row in observed]
        length = chain["length"]
        if lag_matches(bits, sent[index], length, length % 2):
            print(f"SCAN chain {index} {chain['clock']} length {length} shifts through, "
                  f"{'inverted' if length % 2 else 'not inverted'}: pass")
            continue
        failures += 1
        found = [(lag, inverted) for lag in range(1, cycles - shortest_checked)
                 for inverted in (0, 1) if lag_matches(bits, sent[index], lag, inverted)]
        unknown = sum(bit in "xz" for bit in bits[length:])
        if found:
            lag, inverted = found[0]
            print(f"SCAN chain {index} {chain['clock']} length {length}: pattern arrives after {lag} cycles "
                  f"{'inverted' if inverted else 'not inverted'}: FAIL")
        else:
            print(f"SCAN chain {index} {chain['clock']} length {length}: pattern never arrives "
                  f"({unknown} unknown bits at scan_out[{index}]): FAIL")
    if failures:
        fail(f"{failures} of {len(chains)} chains fail")
    total = sum(chain["length"] for chain in chains.values())
    print(f"SCAN_SHIFT chains={len(chains)} flops={total} cycles={cycles} result=pass")


if __name__ == "__main__":
    run_check("SCAN_SHIFT", main)
