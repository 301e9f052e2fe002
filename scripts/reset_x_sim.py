"""Four-state run of the RTL from power-up through both minimum resets and link initialization.

Every control output and phy_tx_data must be known from the end of each domain's reset on.
Usage: python3 scripts/reset_x_sim.py [--rtl-root DIR] [--out build/checks/reset_x]
"""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import REPOSITORY, fail, require_file, run, run_check  # noqa: E402

BENCH = "scripts/sim/reset_x_tb.sv"
KIT_CELLS = "scripts/sim/kit_cells.v"

# The link domain leaves reset on the third rising edge after link_rst_n rises.
LINK_RESET_EXIT_EDGES = 3
INIT_CMD = 0x04

LINK_LINE = re.compile(r"^LINK (\d+) ([01xz]) ([01xz]{4}) ([01xz]{4}) ([01xz]{4}) ([01xz]{16}) ([0-9a-fxz]{128}) (\d+) (\d+)$", re.IGNORECASE)
HCLK_LINE = re.compile(r"^HCLK (\d+) ([01xz]) ([01xz]) ([01xz]) (\d+)$")
LINK_NAMES = ("tl_tx_ready", "tl_rx_valid", "tl_rx_sop", "tl_rx_eop", "scan_out", "phy_tx_data")
HCLK_NAMES = ("ahb_hreadyout", "ahb_hresp", "ahb_irq")


def unknown(value):
    return any(character in "xz" for character in value.lower())


def read_run(text):
    link = []
    hclk = []
    marks = {}
    ended = False
    for line in text.splitlines():
        if not line.strip():
            continue
        match = LINK_LINE.match(line)
        if match:
            fields = match.groups()
            link.append({"edge": int(fields[0]), "values": dict(zip(LINK_NAMES, fields[1:7])),
                         "tl_rx_data_unknown": int(fields[7]), "phy_rx_data_unknown": int(fields[8])})
            continue
        match = HCLK_LINE.match(line)
        if match:
            fields = match.groups()
            hclk.append({"edge": int(fields[0]), "values": dict(zip(HCLK_NAMES, fields[1:4])),
                         "ahb_hrdata_unknown": int(fields[4])})
            continue
        match = re.match(r"^(LINK_RST_RISE|HRESETN_RISE) (\d+)$", line)
        if match:
            marks[match.group(1)] = int(match.group(2))
        elif line == "RESET_X END":
            ended = True
        elif not re.match(r"^\S+: \$finish called at \d+", line):
            fail(f"unparsed simulator line: {line[:160]}")
    if not ended:
        fail("the simulation stopped before its end")
    for mark in ("LINK_RST_RISE", "HRESETN_RISE"):
        if mark not in marks:
            fail(f"the simulation printed no {mark}")
    return link, hclk, marks


def flit0_command(phy_tx_data):
    flit0 = int(phy_tx_data[-32:], 16)
    return flit0 & 0x7F, (flit0 >> 16) & 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that the design's file names start from")
    parser.add_argument("--out", default="build/checks/reset_x")
    parser.add_argument("--link-cycles", type=int, default=700)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    os.chdir(REPOSITORY)
    os.makedirs(args.out, exist_ok=True)

    with open(require_file(args.design)) as handle:
        design = json.load(handle)
    sources = [require_file(os.path.join(args.rtl_root, path)) for path in design["files"]]
    macros = [require_file(f"tb/macros/{macro}.sv") for macro in design["macros"]]
    version = run(["iverilog", "-V"], os.path.join(args.out, "iverilog_version.log"), 60)
    match = re.match(r"^Icarus Verilog version (\d+)\.", version)
    if not match:
        fail(f"unparsed iverilog version: {version.splitlines()[0] if version else ''}")
    if int(match.group(1)) < 13:
        fail(f"iverilog {match.group(1)} found, the bench needs 13 or later")

    simulation = os.path.join(args.out, "reset_x.vvp")
    compile_log = run(["iverilog", "-g2012", "-o", simulation, "-s", "reset_x_tb", *sources, *macros,
                       require_file(KIT_CELLS), require_file(BENCH)], os.path.join(args.out, "iverilog.log"),
                      args.timeout)
    if re.search(r"\berror\b", compile_log, re.IGNORECASE):
        fail(f"iverilog reported an error (log {args.out}/iverilog.log)")
    text = run(["vvp", "-n", simulation, f"+link_cycles={args.link_cycles}"], os.path.join(args.out, "run.log"),
               args.timeout)
    link, hclk, marks = read_run(text)
    if len(link) != args.link_cycles:
        fail(f"{len(link)} link_clk samples of {args.link_cycles}")

    # unknown outputs from the end of each reset
    link_from = marks["LINK_RST_RISE"] + LINK_RESET_EXIT_EDGES
    hclk_from = marks["HRESETN_RISE"]
    misses = []
    for domain, samples, start in (("link_clk", link, link_from), ("hclk", hclk, hclk_from)):
        checked = [sample for sample in samples if sample["edge"] >= start]
        if len(checked) < 100:
            fail(f"only {len(checked)} {domain} samples after reset")
        for sample in checked:
            for name, value in sample["values"].items():
                if unknown(value):
                    misses.append(f"{domain} edge {sample['edge']}: {name} = {value[:40]}")
        known = next((sample["edge"] for sample in samples
                      if not any(unknown(value) for value in sample["values"].values())), None)
        print(f"RESET_X {domain}: {len(checked)} cycles checked from edge {start}, outputs first all known "
              f"at edge {known}")
    for miss in misses[:20]:
        print(f"RESET_X unknown: {miss}")

    # outputs held in link reset, and initialization in loopback
    in_reset = [sample for sample in link if 3 <= sample["edge"] <= link_from and not any(
        unknown(value) for value in sample["values"].values())]
    held = all(sample["values"]["tl_tx_ready"] == "0" and sample["values"]["tl_rx_valid"] == "0000"
               and int(sample["values"]["phy_tx_data"], 16) == 0 for sample in in_reset)
    up = next((sample["edge"] for sample in link if sample["edge"] >= link_from
               and sample["values"]["tl_tx_ready"] == "1"), None)
    commands = [flit0_command(sample["values"]["phy_tx_data"]) for sample in link
                if sample["edge"] >= link_from and not unknown(sample["values"]["phy_tx_data"])]
    init_sent = sorted({flag for command, flag in commands if command == INIT_CMD})
    data_unknown = max((sample["tl_rx_data_unknown"] for sample in link if sample["edge"] >= link_from), default=0)
    hrdata_unknown = max((sample["ahb_hrdata_unknown"] for sample in hclk if sample["edge"] >= hclk_from), default=0)
    print(f"RESET_X link up at edge {up}, INIT FLAG_A values sent {init_sent}, "
          f"outputs held in reset: {'yes' if held and in_reset else 'no'}")
    print(f"RESET_X unknown data bits after reset (not judged): tl_rx_data {data_unknown}, ahb_hrdata {hrdata_unknown}")

    if misses:
        fail(f"{len(misses)} unknown control outputs after reset")
    if not in_reset or not held:
        fail("tl_tx_ready, tl_rx_valid or phy_tx_data not held at zero during link reset")
    if up is None or init_sent != [0, 1]:
        fail("the link did not initialize in loopback")
    print(f"RESET_X link_cycles={len(link)} hclk_cycles={len(hclk)} unknown=0 link_up_edge={up} result=pass")


if __name__ == "__main__":
    run_check("RESET_X", main)
