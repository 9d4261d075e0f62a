import json
import sys

# one transition of both copies from a shared state. the gate copy's logic
# reads the gold copy's registers, so that yosys can merge what the copies
# share, and "differs" is high when a next state or an output differs

gold_file, gate_file, target = sys.argv[1], sys.argv[2], sys.argv[3]

gold = json.load(open(gold_file))["modules"]["proc_path"]
gate = json.load(open(gate_file))["modules"]["proc_path"]

registers = ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe")


def net_ids(module):
    found = set()
    for port in module["ports"].values():
        found.update(b for b in port["bits"] if isinstance(b, int))
    for net in module["netnames"].values():
        found.update(b for b in net["bits"] if isinstance(b, int))
    for cell in module["cells"].values():
        for value in cell["connections"].values():
            found.update(b for b in value if isinstance(b, int))
    return found


offset = max(net_ids(gold)) + 1
shared = {}

for name, port in gate["ports"].items():
    if port["direction"] != "input":
        continue
    other = gold["ports"].get(name)
    if other is None or other["direction"] != "input" or len(other["bits"]) != len(port["bits"]):
        sys.exit("step_pair: input %s differs between the copies" % name)
    for mine, theirs in zip(port["bits"], other["bits"]):
        shared[mine] = theirs

gold_registers = {n: c for n, c in gold["cells"].items() if c["type"] in registers}
gate_registers = {n: c for n, c in gate["cells"].items() if c["type"] in registers}
if set(gold_registers) != set(gate_registers):
    missing = sorted(set(gold_registers) ^ set(gate_registers))
    sys.exit("step_pair: registers found in one copy only: %s" % " ".join(missing[:10]))

for name, cell in gate_registers.items():
    other = gold_registers[name]
    if cell["type"] != other["type"] or cell["parameters"] != other["parameters"]:
        sys.exit("step_pair: register %s differs in type or parameters" % name)
    for mine, theirs in zip(cell["connections"]["Q"], other["connections"]["Q"]):
        shared[mine] = theirs


def remap(value):
    result = []
    for bit in value:
        if isinstance(bit, int):
            result.append(shared.get(bit, bit + offset))
        else:
            result.append(bit)
    return result


cells = dict(gold["cells"])
netnames = dict(gold["netnames"])
for name, cell in gate["cells"].items():
    if cell["type"] in registers:
        continue
    copy = dict(cell)
    copy["connections"] = {p: remap(v) for p, v in cell["connections"].items()}
    cells["gate." + name] = copy
for name, net in gate["netnames"].items():
    copy = dict(net)
    copy["bits"] = remap(net["bits"])
    copy["hide_name"] = 1
    netnames["gate." + name] = copy

next_id = max(max(net_ids(gold)), max(net_ids(gate)) + offset) + 1


def fresh(width):
    global next_id
    bits = list(range(next_id, next_id + width))
    next_id += width
    return bits


def binary(value, width=32):
    return format(value, "0%db" % width)


def add_cell(name, kind, parameters, inputs, outputs):
    connections = dict(inputs)
    connections.update(outputs)
    directions = {p: "input" for p in inputs}
    directions.update({p: "output" for p in outputs})
    cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                   "port_directions": directions, "connections": connections}


def mux(name, select, low, high):
    width = len(low)
    out = fresh(width)
    add_cell(name, "$mux", {"WIDTH": binary(width)}, {"A": low, "B": high, "S": select}, {"Y": out})
    return out


def next_state(name, cell, connect):
    kind = cell["type"]
    parameters = cell["parameters"]
    pins = {p: connect(v) for p, v in cell["connections"].items()}
    value = pins["D"]
    if kind in ("$dffe", "$adffe", "$aldffe"):
        if parameters.get("EN_POLARITY", "1").lstrip("0") == "1":
            value = mux(name + ".en", pins["EN"], pins["Q"], value)
        else:
            value = mux(name + ".en", pins["EN"], value, pins["Q"])
    if kind in ("$aldff", "$aldffe"):
        if parameters.get("ALOAD_POLARITY", "1").lstrip("0") == "1":
            value = mux(name + ".load", pins["ALOAD"], value, pins["AD"])
        else:
            value = mux(name + ".load", pins["ALOAD"], pins["AD"], value)
    if kind in ("$adff", "$adffe"):
        reset = list(parameters["ARST_VALUE"])[::-1]
        if parameters.get("ARST_POLARITY", "1").lstrip("0") == "1":
            value = mux(name + ".reset", pins["ARST"], value, reset)
        else:
            value = mux(name + ".reset", pins["ARST"], reset, value)
    return value


flags = []


def compare(name, left, right):
    out = fresh(1)
    width = len(left)
    add_cell(name, "$ne", {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(width),
                           "B_WIDTH": binary(width), "Y_WIDTH": binary(1)}, {"A": left, "B": right}, {"Y": out})
    flags.extend(out)


for index, name in enumerate(sorted(gold_registers)):
    ours = next_state("step.gold.%d" % index, gold_registers[name], lambda v: v)
    theirs = next_state("step.gate.%d" % index, gate_registers[name], remap)
    compare("step.next.%d" % index, ours, theirs)

ports = {}
for name, port in gold["ports"].items():
    if port["direction"] == "input":
        ports[name] = port
    else:
        ports["gold_" + name] = port
        other = gate["ports"].get(name)
        if other is None or other["direction"] != "output" or len(other["bits"]) != len(port["bits"]):
            sys.exit("step_pair: output %s differs between the copies" % name)
        compare("step.output." + name, port["bits"], remap(other["bits"]))

differs = fresh(1)
add_cell("step.any", "$reduce_or", {"A_SIGNED": binary(0), "A_WIDTH": binary(len(flags)), "Y_WIDTH": binary(1)},
         {"A": flags}, {"Y": differs})
ports["differs"] = {"direction": "output", "bits": differs}
netnames["differs"] = {"hide_name": 0, "bits": differs, "attributes": {}}

module = {"attributes": {}, "ports": ports, "cells": cells, "netnames": netnames}
json.dump({"creator": "step_pair.py", "modules": {"step_pair": module}}, open(target, "w"))
print("step_pair: %d registers and %d outputs compared" % (len(gold_registers), len(flags) - len(gold_registers)))
