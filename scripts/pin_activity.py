#!/usr/bin/env python3

import argparse
import fnmatch
import gzip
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


# LEAKAGE
# OpenSTA weighs each state of a cell's leakage table by the product of its pins' duties,
# as if the pins were independent, and adds nothing for the weight that is left over. The
# states name the output pins too, so a cell that toggles puts much of its weight on states
# that cannot occur: a NAND2 with both inputs at a duty of 0.5 gets 58% of its mean leakage,
# and an inverter half. A cell that holds still gets its exact state. Here each cell's sum
# is divided by the weight of its listed states, so that both runs are counted alike.
LITERAL = re.compile(r"^(!?)([A-Za-z_][A-Za-z0-9_]*)$")
POWER_UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}


def read_leakage(files):
    """Leakage states of every cell in watts: (value, product terms) for each state, and the value without one."""
    cells = {}
    for file in files:
        opener = gzip.open if file.endswith(".gz") else open
        cell = None
        group = None
        unit = None
        with opener(file, "rt") as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'^leakage_power_unit\s*:\s*"?(\d+)\s*(W|mW|uW|nW|pW|fW)"?\s*;$', text)
                if match:
                    unit = int(match.group(1)) * POWER_UNITS[match.group(2)]
                    continue
                match = re.match(r'^cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{$', text)
                if match:
                    if unit is None:
                        fail(f"{file}: no leakage_power_unit ahead of the first cell")
                    cell = cells.setdefault(match.group(1), {"states": {}, "default": 0.0})
                    continue
                if cell is None:
                    continue
                if re.match(r"^leakage_power\s*\(\s*\)\s*\{$", text):
                    group = {}
                elif group is not None and text == "}":
                    if "value" not in group:
                        fail(f"{file}: leakage group without a value in a cell")
                    if "when" in group:
                        states = cell["states"]
                        states[group["when"]] = states.get(group["when"], 0.0) + group["value"]
                    else:
                        cell["default"] += group["value"]
                    group = None
                elif group is not None:
                    match = re.match(r'^(value|when)\s*:\s*"?([^";]*)"?\s*;$', text)
                    if match:
                        group[match.group(1)] = float(match.group(2)) * unit if match.group(1) == "value" else match.group(2)
    tables = {}
    for name, cell in cells.items():
        states = []
        for when, value in cell["states"].items():
            terms = []
            for term in when.split("+"):
                literals = []
                for literal in term.strip().strip("()").split("*"):
                    match = LITERAL.match(literal.strip())
                    if not match:
                        fail(f"leakage state of {name} not understood: {when}")
                    literals.append((match.group(2), match.group(1) == "!"))
                terms.append(literals)
            states.append((value, terms))
        tables[name] = (states, cell["default"])
    return tables


def leakage(table, duties):
    """Leakage of one cell as OpenSTA weighs it, and divided by the weight of its states."""
    states, default = table
    weighed = 0.0
    weight = 0.0
    for value, terms in states:
        probability = 0.0
        for literals in terms:
            product = 1.0
            for pin, inverted in literals:
                duty = duties.get(pin, 0.5)
                product *= 1.0 - duty if inverted else duty
            probability += product
        weighed += value * probability
        weight += probability
    if not states:
        return default, default
    if weight <= 0.0:
        return weighed, default
    return weighed, weighed / weight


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
    parser.add_argument("--liberty", action="append", default=[], help="standard-cell Liberty for the leakage")
    parser.add_argument("--no-leakage", action="append", default=[], help="pattern of cells counted without leakage")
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
    tables = read_leakage(arguments.liberty)
    if arguments.liberty and not tables:
        fail("no cells in the Liberty files")
    totals = {"cells": 0, "weighed": 0.0, "leakage": 0.0, "tiles": 0.0}
    no_table = {}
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
            duties = {}
            for pin, net in pins.items():
                counts["pins"] += 1
                values = activity(scope, net)
                if values is None:
                    if len(missing) < 10:
                        missing.append(f"{prefix}{instance}/{pin} ({plain(net)})")
                    continue
                counts["annotated"] += 1
                write(f"{prefix}{instance}/{pin}", values)
                duties[pin] = values[1] / duration
            if not tables:
                continue
            if reference not in tables:
                no_table[reference] = no_table.get(reference, 0) + 1
                continue
            weighed, divided = leakage(tables[reference], duties)
            totals["cells"] += 1
            totals["weighed"] += weighed
            totals["leakage"] += divided
            if prefix.startswith("u_tile_"):
                totals["tiles"] += divided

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
    if tables:
        unknown = [name for name in no_table if not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.no_leakage)]
        if unknown:
            fail(f"no leakage table for {len(unknown)} cells of the netlist: {' '.join(sorted(unknown)[:10])}")
        print(f"LEAKAGE {totals['leakage']:.6g} {totals['tiles']:.6g} {totals['weighed']:.6g} {totals['cells']}")
    for text in missing:
        print(f"pin_activity: no activity for {text}")
    if counts["pins"] == 0:
        fail("no cell pins")


if __name__ == "__main__":
    main()
