#!/usr/bin/env python3

import argparse
import re
import sys


def fail(text):
    print(f"pin_activity: {text}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """A name as written in the netlist or the SAIF file, without escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# NETLIST
# Structural Verilog as OpenROAD writes it: one module after another, each cell
# with named connections to single bits or constants.
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
CELL = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*([^()]*?)\s*\)")


def read_netlist(files):
    modules = {}
    ports = {}
    for file in files:
        text = open(file).read()
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1), match.group(3)
            ports[name] = {plain(port) for port in match.group(2).split(",")}
            cells = []
            for statement in body.split(";"):
                statement = statement.strip()
                if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
                    continue
                cell = CELL.match(statement + ";")
                if not cell:
                    fail(f"{file}: statement not understood in module {name}: {statement[:120]}")
                reference, instance, connections = cell.groups()
                pins = {}
                for pin, net in CONNECTION.findall(connections):
                    if net.startswith("{"):
                        # A bus pin, most significant bit first, of a port declared [n-1:0]
                        bits = [bit.strip() for bit in net.strip("{} \n").split(",")]
                        for index, bit in enumerate(bits):
                            pins[f"{plain(pin)}[{len(bits) - 1 - index}]"] = bit
                    elif net:
                        pins[plain(pin)] = net
                cells.append((plain(instance), reference, pins))
            modules[name] = cells
    return modules, ports


# SAIF
NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


def read_saif(file):
    """Header lines, and the activity of every net by scope path."""
    header = []
    scopes = {}
    path = []
    kinds = []
    for number, line in enumerate(open(file), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if not kinds:
            if text.startswith("(INSTANCE "):
                pass
            elif text == "(SAIFILE" or re.match(r"^\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION) .*\)$", text):
                header.append(text)
                continue
            elif text == ")":
                continue
            else:
                fail(f"{file}:{number}: line not understood: {text}")
        if text.startswith("(INSTANCE "):
            path.append(plain(text[len("(INSTANCE "):]))
            kinds.append("instance")
            scopes.setdefault("/".join(path), {})
        elif text == "(NET":
            kinds.append("net")
        elif text == ")":
            if kinds.pop() == "instance":
                path.pop()
        elif kinds and kinds[-1] == "net":
            match = NET.match(text)
            if not match:
                fail(f"{file}:{number}: net not understood: {text}")
            name = plain(match.group(1))
            t0, t1, tz, tx, tb, tc = (int(value) for value in match.groups()[1:])
            if tz or tx or tb:
                fail(f"{file}:{number}: {name} has unknown or floating time")
            scopes["/".join(path)][name] = (t0, t1, tc)
        else:
            fail(f"{file}:{number}: line not understood: {text}")
    if kinds:
        fail(f"{file}: ends inside a scope")
    duration = [line for line in header if line.startswith("(DURATION ")]
    if len(duration) != 1:
        fail(f"{file}: no DURATION")
    return header, scopes, int(duration[0].split()[1].rstrip(")"))


# The simulator traces the nets of the netlist's modules and not the inside of the
# cell models, while OpenSTA takes activity per cell pin. Each pin gets the activity
# of its net, written as one line of path, transitions per second and duty. The
# flattened names of the top contain the hierarchy divider, which a SAIF name cannot
# hold, so the pins are named by path for OpenSTA's own lookup instead.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True, help="module of the netlist at the scope")
    parser.add_argument("--scope", required=True, help="instance path of the netlist's top in the SAIF file")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    modules, ports = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in the netlists")
    header, scopes, duration = read_saif(arguments.input)
    timescale = [line for line in header if line.startswith("(TIMESCALE ")]
    units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    match = re.match(r"^\(TIMESCALE\s+(\d+)\s*(s|ms|us|ns|ps|fs)\)$", timescale[0]) if len(timescale) == 1 else None
    if not match or duration <= 0:
        fail(f"{arguments.input}: TIMESCALE or DURATION not understood")
    seconds = duration * int(match.group(1)) * units[match.group(2)]

    counts = {"pins": 0, "annotated": 0}
    missing = []
    lines = []

    def write(path, values):
        t0, t1, tc = values
        if t0 + t1 != duration:
            fail(f"{path}: T0 and T1 do not add up to the duration")
        lines.append(f"{path}\t{tc / seconds:.6g}\t{t1 / duration:.6f}\n")

    def activity(scope, net):
        if net in ("1'b0", "1'h0"):
            return (duration, 0, 0)
        if net in ("1'b1", "1'h1"):
            return (0, duration, 0)
        return scopes[scope].get(plain(net))

    def expand(module, scope, prefix):
        if scope not in scopes:
            fail(f"no scope {scope} in {arguments.input}")
        for instance, reference, pins in modules[module]:
            if reference in modules:
                expand(reference, f"{scope}/{instance}", f"{prefix}{instance}/")
                continue
            for pin, net in pins.items():
                counts["pins"] += 1
                values = activity(scope, net)
                if values is None:
                    if len(missing) < 10:
                        missing.append(f"{prefix}{instance}/{pin} ({plain(net)})")
                    continue
                counts["annotated"] += 1
                write(f"{prefix}{instance}/{pin}", values)

    top_scope = arguments.scope
    if top_scope not in scopes:
        fail(f"no scope {top_scope} in {arguments.input}")
    for name, values in scopes[top_scope].items():
        if name.split("[")[0] in ports[arguments.top]:
            write(name, values)
    expand(arguments.top, top_scope, "")
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)

    print(f"pin_activity: {counts['annotated']} of {counts['pins']} cell pins have activity over {seconds * 1e9:.1f} ns")
    for text in missing:
        print(f"pin_activity: no activity for {text}")
    if counts["pins"] == 0:
        fail("no cell pins")


if __name__ == "__main__":
    main()
