"""Activity of one window as the difference of two SAIF files that both start at time zero."""
import re

from check_common import fail

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")
TIMESCALE = re.compile(r"^\s*\(TIMESCALE (\d+)(\w+)\)\s*$")


def scope_lines(path, scope):
    """Lines of the instance at scope (a/b/c), with the duration and time scale of the file."""
    wanted = scope.split("/")
    blocks = []
    capture_depth = None
    duration = None
    timescale = None
    lines = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = INSTANCE.match(line)
            if match or stripped in ("(NET", "(SAIFILE"):
                blocks.append(match.group(1) if match else stripped)
                names = [block for block in blocks if not block.startswith("(")]
                if capture_depth is None and match and names == wanted:
                    capture_depth = len(blocks)
            elif stripped == ")":
                if not blocks:
                    fail(f"{path}: unbalanced SAIF")
                if capture_depth is not None:
                    lines.append(line)
                    if len(blocks) == capture_depth:
                        capture_depth = None
                blocks.pop()
                continue
            elif DURATION.match(line):
                duration = int(DURATION.match(line).group(1))
            elif TIMESCALE.match(line):
                timescale = TIMESCALE.match(line).groups()
            elif capture_depth is None and not (NET.match(line) or stripped.startswith("(") or stripped.startswith("//")):
                fail(f"{path}: unparsed SAIF line: {stripped[:120]}")
            if capture_depth is not None:
                lines.append(line)
    if blocks:
        fail(f"{path}: unbalanced SAIF")
    if not lines:
        fail(f"{path} has no instance {scope}")
    if duration is None or timescale is None:
        fail(f"{path} has no DURATION or TIMESCALE")
    return lines, duration, timescale


def write_window(before, after, scope, path):
    """Writes after minus before as one SAIF with the scope's hierarchy and returns the window length."""
    early, early_duration, early_scale = scope_lines(before, scope)
    late, late_duration, late_scale = scope_lines(after, scope)
    if early_scale != late_scale or len(early) != len(late) or late_duration <= early_duration:
        fail(f"{before} and {after} do not describe the same design over growing times")
    window = late_duration - early_duration
    body = []
    for first, second in zip(early, late):
        match_first = NET.match(first)
        match_second = NET.match(second)
        if bool(match_first) != bool(match_second) or (not match_first and first != second):
            fail(f"{before} and {after} differ in structure at: {second.strip()[:120]}")
        if not match_first:
            body.append(second)
            continue
        if match_first.group(2) != match_second.group(2):
            fail(f"{before} and {after} differ in net order at {match_second.group(2)}")
        counts = [int(b) - int(a) for a, b in zip(match_first.groups()[2:], match_second.groups()[2:])]
        if min(counts) < 0:
            fail(f"activity falls between {before} and {after} at {match_second.group(2)}")
        body.append(f"{match_second.group(1)}({match_second.group(2)} (T0 {counts[0]}) (T1 {counts[1]}) (TZ {counts[2]}) "
                    f"(TX {counts[3]}) (TB {counts[4]}) (TC {counts[5]}))\n")
    levels = scope.split("/")
    with open(path, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n")
        handle.write(f"(TIMESCALE {early_scale[0]}{early_scale[1]})\n(DURATION {window})\n")
        for level in levels[:-1]:
            handle.write(f"(INSTANCE {level}\n")
        handle.writelines(body)
        handle.write(")\n" * (len(levels) - 1))
        handle.write(")\n")
    return window, early_scale
