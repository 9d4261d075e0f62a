#!/usr/bin/env python3
"""Cuts the wide arithmetic of the processing datapath out of one copy.

Usage: cut_arithmetic.py IN.il OUT.il

Every selected cell leaves, its operands become an output port cut_N_in and
its result an input port cut_N_out. N follows the cell's type, parameters
and source line, so both copies number the same cell alike, and cells of
one number always compute the same function.
"""

import re
import sys

TYPES = {"$add", "$sub", "$mul", "$neg", "$gt", "$ge", "$lt", "$le"}
UNITS = ("\\u_filter.", "\\u_detect.", "\\u_refine.")


def main():
    text = open(sys.argv[1]).read()
    blocks = re.split(r"(?m)^(?=module |end$)", text)
    modules = [b for b in blocks if b.startswith("module ")]
    if len(modules) != 1:
        sys.exit("cut_arithmetic.py: expected one module")
    module = modules[0]

    cell = re.compile(r"((?:  attribute [^\n]*\n)*)  cell (\S+) (\S+)\n(.*?)\n  end\n", re.S)
    found = []
    for match in cell.finditer(module):
        attributes, kind, name, body = match.groups()
        if kind not in TYPES or not any(unit in name for unit in UNITS):
            continue
        parameters = dict(re.findall(r"    parameter \\(\w+) (\S+)", body))
        connections = dict(re.findall(r"    connect \\(\w+) (.*)", body))
        width = int(parameters["Y_WIDTH"])
        operands = int(parameters["A_WIDTH"]) + int(parameters.get("B_WIDTH", 0))
        if kind != "$mul" and width < 20 and operands < 40:
            continue
        source = re.search(r'attribute \\src "([^"]*)"', attributes)
        place = re.sub(r".*/", "", source.group(1)) if source else ""
        # the taps repeat one source line, so equal keys are told apart by their
        # order. a pair matched wrongly still computes one function of its operands
        key = [kind, tuple(sorted(parameters.items())), place]
        key.append(sum(1 for other in found if list(other[0][:3]) == key))
        found.append((tuple(key), match.span(), parameters, connections))

    if not found:
        # speed grade 160 builds its wide sums from narrow blocks, and the copy stays whole
        open(sys.argv[2], "w").write(text)
        print("cut_arithmetic.py: no cell to cut, copy left whole")
        return
    order = sorted(range(len(found)), key=lambda index: found[index][0])

    port = max(int(p) for p in re.findall(r"(?m)^  wire .*?(?:input|output) (\d+) ", module))
    added = []
    remove = []
    for number, index in enumerate(order):
        _, span, parameters, connections = found[index]
        remove.append(span)
        operand = connections["A"]
        width = int(parameters["A_WIDTH"])
        if "B" in connections:
            operand = "{ " + connections["B"] + " " + connections["A"] + " }"
            width += int(parameters["B_WIDTH"])
        port += 1
        added.append(f"  wire width {width} output {port} \\cut_{number}_in\n")
        port += 1
        added.append(f"  wire width {parameters['Y_WIDTH']} input {port} \\cut_{number}_out\n")
        added.append(f"  connect \\cut_{number}_in {operand}\n")
        added.append(f"  connect {connections['Y']} \\cut_{number}_out\n")

    for start, stop in sorted(remove, reverse=True):
        module = module[:start] + module[stop:]
    module += "".join(added)
    text = text.replace(modules[0], module)
    open(sys.argv[2], "w").write(text)
    print(f"cut_arithmetic.py: {len(found)} cells cut")


if __name__ == "__main__":
    main()
