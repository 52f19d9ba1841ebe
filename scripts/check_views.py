#!/usr/bin/env python3
"""Read-back checks of the hand-off views."""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
PIN_SCRIPT = os.path.join(HERE, "..", "flow", "lib", "view_pins.tcl")
CONSTRAINT_SCRIPT = os.path.join(HERE, "..", "flow", "lib", "view_constraints.tcl")
PORT_SCRIPT = os.path.join(HERE, "..", "flow", "lib", "view_ports.tcl")
TOOL_TIMEOUT = 1800
LEF_TO_LIBERTY = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}


class Fault(Exception):
    pass


class CannotRun(Exception):
    pass


def need(*paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"{path} is missing")


def run_tool(command, env, cwd, log):
    if shutil.which(command[0]) is None:
        raise CannotRun(f"{command[0]} is not installed")
    try:
        result = subprocess.run(command, env={**os.environ, **env}, cwd=cwd, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=TOOL_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran over {TOOL_TIMEOUT} s")
    if log:
        with open(log, "w") as handle:
            handle.write(result.stdout)
    text = result.stdout
    if result.returncode < 0 or re.search(r"^Signal \d+ received", text, re.M):
        raise CannotRun(f"{command[0]} crashed")
    if result.returncode != 0:
        # a script that stopped on an error names the input it could not read
        errors = [line for line in text.splitlines() if re.match(r"\[ERROR |Error", line)]
        if errors:
            raise Fault("; ".join(errors[:3]))
        raise CannotRun(f"{command[0]} ended with {result.returncode} and no error message")
    return text


def lef_macro(path):
    text = open(path).read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise Fault(f"{path} holds {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", text, re.M)
    if size is None:
        raise Fault(f"{path} gives no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", text, re.M)
    x, y = (float(origin[1]), float(origin[2])) if origin else (0.0, 0.0)
    return macros[0], (0.0 - x, 0.0 - y, float(size[1]) - x, float(size[2]) - y)


def check_pins(args):
    need(args.tech_lef, args.lef, args.lib)
    cell, _ = lef_macro(args.lef)
    with tempfile.TemporaryDirectory() as work:
        env = {"VIEW_TECH_LEF": os.path.abspath(args.tech_lef), "VIEW_LEF": os.path.abspath(args.lef),
               "VIEW_LIB": os.path.abspath(args.lib), "VIEW_CELL": cell, "VIEW_WORK": work}
        text = run_tool(["openroad", "-no_splash", "-exit", PIN_SCRIPT], env, None, args.log)
    if "pins end" not in text.splitlines():
        raise CannotRun("the pin report stopped before its end")

    lef, lib, unlinked, lef_supplies = {}, {}, [], set()
    for words in (line.split() for line in text.splitlines()):
        if words[:1] == ["lef_pin"] and words[3] in ("POWER", "GROUND"):
            lef_supplies.add(words[1])
        elif words[:1] == ["lef_pin"]:
            lef[words[1]] = LEF_TO_LIBERTY.get(words[2], words[2])
        elif words[:1] == ["lib_pin"]:
            lib[words[1]] = words[2]
        elif words[:1] == ["link_pin"] and words[2] == "-":
            unlinked.append(words[1])
    if not lef or not lib:
        raise Fault(f"{cell}: {len(lef)} signal pins in the LEF, {len(lib)} in the Liberty")
    differences = sorted(set(lef) ^ set(lib))
    if differences:
        raise Fault(f"{cell}: {len(differences)} pins in one view only, such as {differences[:5]}")
    turned = sorted(name for name in lef if lef[name] != lib[name])
    if turned:
        raise Fault(f"{cell}: {len(turned)} pins differ in direction, such as {turned[:5]}")
    if unlinked:
        raise Fault(f"{cell}: {len(unlinked)} instance pins without a Liberty pin, such as {unlinked[:5]}")
    # the timer keeps no supply pins, so they are compared in the files
    lib_supplies = set(re.findall(r'^\s*pg_pin\s*\(\s*"?([^")\s]+)', open(args.lib).read(), re.M))
    if lef_supplies != lib_supplies:
        raise Fault(f"{cell}: supply pins {sorted(lef_supplies)} in the LEF, {sorted(lib_supplies)} in the Liberty")
    return (f"{cell}: {len(lef)} signal and {len(lef_supplies)} supply pins agree in {os.path.basename(args.lef)} "
            f"and {os.path.basename(args.lib)}")


def check_gds(args):
    need(args.gds, args.lef)
    try:
        import klayout.db as db
    except ImportError:
        raise CannotRun("this Python has no klayout module")
    name, box = lef_macro(args.lef)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise Fault(f"{args.gds} does not read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        raise Fault(f"{args.gds} has top cells {tops}, the LEF names {name}")
    bound = layout.top_cell().dbbox()
    found = (bound.left, bound.bottom, bound.right, bound.top)
    # a LEF gives its figures to the nanometre
    if any(abs(a - b) > 0.0011 for a, b in zip(found, box)):
        raise Fault(f"{name}: GDS bounding box {found} against the LEF's {box}")
    return f"{name}: top cell and bounding box {bound.width():.3f} x {bound.height():.3f} um agree"


def check_constraints(args):
    need(args.netlist, args.sdc, *args.lib)
    if not os.path.isdir(args.platform):
        raise CannotRun(f"no platform folder at '{args.platform}'")
    env = {"VIEW_NETLIST": os.path.abspath(args.netlist), "VIEW_TOP": args.top,
           "VIEW_SDC": os.path.abspath(args.sdc), "VIEW_LIBS": " ".join(os.path.abspath(lib) for lib in args.lib),
           "PLATFORM_DIR": args.platform}
    # the mode's file sources the shared one by a path from the level's folder
    text = run_tool(["sta", "-no_splash", "-exit", os.path.abspath(CONSTRAINT_SCRIPT)], env, args.root, args.log)
    lines = text.splitlines()
    if "constraints begin" not in lines or "constraints end" not in lines:
        raise CannotRun("the constraint report stopped before its end")
    inside = lines[lines.index("constraints begin") + 1:lines.index("constraints end")]
    messages = [line for line in inside if re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line)]
    if messages:
        raise Fault(f"{args.sdc}: {len(messages)} messages, first: {messages[0]}")
    clocks = re.search(r"^clocks (\d+)$", text, re.M)
    if clocks is None or int(clocks[1]) == 0:
        raise Fault(f"{args.sdc} defines no clock")
    return f"{os.path.basename(args.sdc)} on {args.top}: {clocks[1]} clocks, every object matched"


def signoff_port_slack(path, groups):
    """Worst slack of each port group and side in ns, from the slack rows of sign-off's timing facts."""
    worst = {}
    rows = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                raise CannotRun(f"{path}: slack row with {len(fields)} fields")
            rows += 1
            side, slack, end, start = fields[1], float(fields[4]), fields[5], fields[6]
            # a port's name has no hierarchy, unlike the pins of registers
            ports = [name for name in (start, end) if "/" not in name]
            for group, patterns in groups.items():
                if any(fnmatch.fnmatchcase(name, pattern) for name in ports for pattern in patterns):
                    worst[group, side] = min(worst.get((group, side), slack), slack)
    if not rows:
        raise CannotRun(f"{path} holds no slack rows")
    return worst


def check_ports(args):
    need(args.netlist, args.spef, args.sdc, args.signoff, *args.lib)
    groups = {}
    for item in args.group:
        name, _, patterns = item.partition("=")
        if not patterns:
            raise CannotRun(f"group '{item}' has no ports")
        groups[name] = patterns.split()
    env = {"VIEW_NETLIST": os.path.abspath(args.netlist), "VIEW_TOP": args.top,
           "VIEW_SPEF": os.path.abspath(args.spef), "VIEW_SDC": os.path.abspath(args.sdc),
           "VIEW_LIBS": " ".join(os.path.abspath(lib) for lib in args.lib),
           "VIEW_GROUPS": " ".join(f"{name} {{{' '.join(patterns)}}}" for name, patterns in groups.items())}
    # a fresh session in an empty folder, so that the constraints can reach nothing beside themselves
    with tempfile.TemporaryDirectory() as folder:
        text = run_tool(["sta", "-no_splash", "-exit", os.path.abspath(PORT_SCRIPT)], env, folder, args.log)
    lines = text.splitlines()
    if "constraints begin" not in lines or "constraints end" not in lines:
        raise CannotRun("the port report stopped before its end")
    inside = lines[lines.index("constraints begin") + 1:lines.index("constraints end")]
    messages = [line for line in inside if re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line)]
    if messages:
        raise Fault(f"{args.sdc}: {len(messages)} messages, first: {messages[0]}")
    found = {}
    for line in lines:
        match = re.match(r"slack (\S+) (max|min) (\S+) (\d+) (\d+)$", line)
        if match:
            found[match[1], match[2]] = None if match[3] == "none" else float(match[3])
    reference = signoff_port_slack(args.signoff, groups)
    report = []
    faults = []
    for group in groups:
        for side in ("max", "min"):
            if (group, side) not in found:
                raise CannotRun(f"no {side} slack of group {group} in the report")
            read = found[group, side]
            # sign-off's facts are in ns, the hand-off timer's in ps
            signed = reference.get((group, side))
            signed = None if signed is None else signed * 1000.0
            if read is None and signed is None:
                report.append(f"{group} {side}: no paths in either")
                continue
            if read is None or signed is None:
                faults.append(f"{group} {side}: {read} here, {signed} at sign-off")
                continue
            line = f"{group} {side}: {read:.3f} ps here, {signed:.3f} ps at sign-off"
            report.append(line)
            if abs(read - signed) > args.tolerance:
                faults.append(line)
    if args.log:
        with open(args.log, "a") as handle:
            handle.write("\n".join(["comparison"] + report) + "\n")
    if faults:
        raise Fault(f"{os.path.basename(args.sdc)}: " + "; ".join(faults))
    return f"{os.path.basename(args.sdc)}: {len(report)} group slacks within {args.tolerance} ps of sign-off's"


def check_names(args):
    need(args.netlist, args.spef)
    defined, used = [], set()
    with open(args.netlist) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["module"]:
                defined.append(re.match(r"[^\s(;]+", words[1])[0])
            elif len(words) >= 2 and re.match(r"[A-Za-z_]\w*$", words[0]) and words[1] != "=":
                used.add(words[0])
    tops = [name for name in defined if name not in used]
    design = None
    with open(args.spef) as handle:
        for _, line in zip(range(200), handle):
            match = re.match(r'\*DESIGN\s+"?([^"\s]+)', line)
            if match:
                design = match[1]
                break
    if design is None:
        raise Fault(f"{args.spef} has no *DESIGN line")
    if tops != [args.top] or design != args.top:
        raise Fault(f"netlist top {tops}, SPEF design {design}, expected {args.top}")
    return f"netlist and SPEF both name {args.top}"


def damage(args):
    need(args.source)
    if args.kind == "liberty":
        data = open(args.source, "rb").read()
        open(args.out, "wb").write(data[:len(data) // 2])
    elif args.kind == "lef":
        text = open(args.source).read()
        text, count = re.subn(r"(SIZE\s+)([\d.]+)", lambda match: match[1] + f"{float(match[2]) + 1.0:g}", text, 1)
        if count != 1:
            raise CannotRun(f"{args.source} has no SIZE to change")
        open(args.out, "w").write(text)
    elif args.kind == "gds":
        import klayout.db as db
        layout = db.Layout()
        layout.read(args.source)
        layout.top_cell().name += "_renamed"
        layout.write(args.out)
    elif args.kind == "sdc":
        shutil.copyfile(args.source, args.out)
        with open(args.out, "a") as handle:
            handle.write("set_load 4 [get_ports missing_port]\n")
    elif args.kind == "sdc-helper":
        text = open(args.source).read()
        open(args.out, "w").write("source /opt/signoff/sdc.tcl\n" + text)
    elif args.kind == "sdc-delay":
        text, count = re.subn(r"^(set_input_delay .* -max )([\d.]+)", lambda match: match[1] + f"{float(match[2]) - 5:g}",
                              open(args.source).read(), 1, re.M)
        if count != 1:
            raise CannotRun(f"{args.source} has no set_input_delay -max to change")
        open(args.out, "w").write(text)
    elif args.kind == "spef":
        with open(args.source) as source, open(args.out, "w") as out:
            for line in source:
                if line.startswith("*DESIGN "):
                    line = re.sub(r'"?([^"\s]+)"?\s*$', r'"\1_renamed"\n', line)
                out.write(line)
    return f"{args.kind} damaged into {args.out}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="LEF and Liberty read into the timer, with their pins compared")
    pins.add_argument("--tech-lef", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--lib", required=True)
    pins.add_argument("--log")
    pins.set_defaults(check=check_pins)

    gds = commands.add_parser("gds", help="GDS top cell and bounding box against the LEF")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--lef", required=True)
    gds.set_defaults(check=check_gds)

    constraints = commands.add_parser("constraints", help="one mode's SDC against the final netlist")
    constraints.add_argument("--netlist", required=True)
    constraints.add_argument("--top", required=True)
    constraints.add_argument("--sdc", required=True)
    constraints.add_argument("--root", required=True, help="folder that the SDC's own paths start from")
    constraints.add_argument("--lib", nargs="*", default=[], help="Liberty of the macros")
    constraints.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    constraints.add_argument("--log")
    constraints.set_defaults(check=check_constraints)

    names = commands.add_parser("names", help="top of the netlist against the SPEF's design")
    names.add_argument("--netlist", required=True)
    names.add_argument("--spef", required=True)
    names.add_argument("--top", required=True)
    names.set_defaults(check=check_names)

    ports = commands.add_parser("ports", help="worst slack of each port group against sign-off's, at one corner")
    ports.add_argument("--netlist", required=True)
    ports.add_argument("--spef", required=True)
    ports.add_argument("--top", required=True)
    ports.add_argument("--sdc", required=True)
    ports.add_argument("--lib", nargs="+", required=True, help="Liberty of the corner, cells and macros")
    ports.add_argument("--signoff", required=True, help="sign-off's timing facts (sta.tsv) of the mode and corner")
    ports.add_argument("--group", nargs="+", required=True, help="NAME='PATTERN ...'")
    ports.add_argument("--tolerance", type=float, default=0.5, help="ps")
    ports.add_argument("--log")
    ports.set_defaults(check=check_ports)

    broken = commands.add_parser("damage", help="a damaged copy of a view, for the checks to catch")
    broken.add_argument("kind", choices=["liberty", "lef", "gds", "sdc", "sdc-helper", "sdc-delay", "spef"])
    broken.add_argument("source")
    broken.add_argument("out")
    broken.set_defaults(check=damage)

    # exit 1 is a fault in the views and 2 a check that could not run, which a damaged view must never give
    args = parser.parse_args()
    try:
        message = args.check(args)
        print(message if args.command == "damage" else f"pass: {message}")
    except Fault as fault:
        print(f"FAULT: {fault}")
        sys.exit(1)
    except Exception as error:
        print(f"CANNOT RUN: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
