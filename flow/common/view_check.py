#!/usr/bin/env python3
import re
import sys

# A timing model is held to figures measured on the routed block in the same
# corner: the clock tree paths, clock-to-output at the measured load and the
# setup and hold of a few inputs. Each must lie within 2 ps or 2%.
library_file, figures_file = sys.argv[1], sys.argv[2]
text = open(library_file).read()


def pin_body(name):
    match = re.search(r'pin\("%s"\)\s*\{' % re.escape(name), text)
    if not match:
        sys.exit(f"VIEW CHECK FAIL: no pin {name} in {library_file}")
    depth, index = 1, match.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[match.end():index]


def arcs(name):
    body = pin_body(name)
    for arc in re.finditer(r"timing\(\)\s*\{(.*?)\n\s{6}\}", body, re.S):
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc.group(1)).group(1)
        yield kind, arc.group(1)


def table(arc, group):
    match = re.search(group + r'\(\w+\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)', arc)
    if not match:
        return None
    values = [float(v) for v in match.group(2).split(",")]
    index = [float(v) for v in match.group(1).split(",")] if match.group(1) else None
    return index, values


def lookup(arc, group, load):
    found = table(arc, group)
    if found is None:
        return None
    index, values = found
    if index is None:
        return values[0]
    for k in range(len(index) - 1):
        if load <= index[k + 1] or k == len(index) - 2:
            share = (load - index[k]) / (index[k + 1] - index[k])
            return values[k] + share * (values[k + 1] - values[k])


groups = {"rising_edge": "cell_%s", "min_clock_tree_path": "cell_%s", "max_clock_tree_path": "cell_%s",
          "setup_rising": "%s_constraint", "hold_rising": "%s_constraint"}
load = 0.0
failures = 0
checked = 0
for line in open(figures_file):
    words = line.split()
    if words[0] == "load":
        load = float(words[1])
        continue
    if words[0] in ("min_clock_tree_path", "max_clock_tree_path"):
        port, kind, edge, measured = "clk", words[0], words[1], float(words[2])
    else:
        port, kind, edge, measured = words[0], words[1], words[2], float(words[3])
    model = None
    for arc_kind, arc in arcs(port):
        if arc_kind == kind:
            model = lookup(arc, groups[kind] % edge, load)
    if model is None:
        status = "MISSING"
    elif abs(model - measured) <= max(2.0, 0.02 * abs(measured)):
        status = "ok"
    else:
        status = "DIFFERS"
    failures += status != "ok"
    checked += 1
    shown = "none" if model is None else f"{model:9.1f}"
    print(f"{port:14} {kind:20} {edge:4} model {shown:>9} routed {measured:9.1f} {status}")
print(f"VIEW CHECK {'FAIL' if failures or not checked else 'PASS'}: {checked - failures} of {checked} arcs agree")
sys.exit(1 if failures or not checked else 0)
