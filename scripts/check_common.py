"""Shared steps of the project's own checks: tools, commands with a time limit, netlists and settings."""
import os
import re
import shutil
import signal
import subprocess
import sys
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run_check(name, main):
    try:
        main()
    except CheckError as error:
        print(f"{name} FAIL: {error}", flush=True)
        sys.exit(1)


def require_tool(tool):
    path = shutil.which(tool)
    if not path:
        fail(f"missing tool: {tool}")
    return path


def require_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty file: {path}")
    return path


def run(command, log, timeout, cwd=None, env=None):
    """Runs a command with its output in a log, failing on a non-zero exit or the time limit."""
    require_tool(command[0])
    start = time.time()
    with open(log, "w") as handle:
        # own process group, so that a time-out also stops the tool's children
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env,
                                   start_new_session=True)
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{os.path.basename(command[0])} ran past {timeout} s (log {log})")
    if returncode != 0:
        fail(f"{os.path.basename(command[0])} exited with {returncode} (log {log})")
    print(f"{os.path.basename(command[0])} took {time.time() - start:.0f} s (log {log})", flush=True)
    with open(log, errors="replace") as handle:
        return handle.read()


def read_settings(path):
    """Plain NAME = VALUE lines of a make settings file, with $(NAME) references expanded."""
    settings = {}
    with open(require_file(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            match = re.match(r"^([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
            if not match:
                fail(f"{path}:{number}: unparsed line: {line}")
            value = re.sub(r"\$\((\w+)\)", lambda reference: settings.get(reference.group(1), ""), match.group(2))
            settings[match.group(1)] = value.strip()
    return settings


def openroad_script(script, log, timeout, threads):
    """Runs a Tcl script in a fresh OpenROAD session and fails unless it printed its end mark."""
    text = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script], log, timeout)
    if "CHECK SCRIPT END" not in text:
        fail(f"OpenROAD stopped before the end of {script} (log {log})")
    return text


def write_netlist(database, netlist, work, timeout=600, threads=4):
    require_file(database)
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(database)}\n")
        handle.write(f"write_verilog {os.path.abspath(netlist)}\n")
        handle.write('puts "CHECK SCRIPT END"\n')
    openroad_script(script, os.path.join(work, "write_netlist.log"), timeout, threads)
    return require_file(netlist)


def netlist_cells(netlist):
    """Cell names instantiated in a flat netlist, with the instance count of each."""
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open(require_file(netlist)) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def top_ports(netlist, top):
    """Ports of the top module as (direction, width, name), in declaration order."""
    ports = []
    inside = False
    with open(require_file(netlist)) as handle:
        for line in handle:
            if re.match(rf"^\s*module\s+{top}\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"^\s*endmodule", line):
                break
            match = re.match(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;", line)
            if match:
                width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                ports.append((match.group(1), width, match.group(4)))
    if not ports:
        fail(f"no ports of {top} in {netlist}")
    return ports


def kit_liberty_files(platform, vts, corner="TT"):
    lib_dir = os.path.join(platform, "lib", "NLDM")
    files = []
    for vt in vts:
        for group, date in (("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"), ("INVBUF", "220122")):
            files.append(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib.gz"))
        files.append(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"))
    for path in files:
        require_file(path)
    return files
