import json
import re
import sys

# both copies as one machine. a register that both copies must agree on at
# all times is kept once and read by the gate copy's logic, and
# "shared_differs" is high when the copies would load different values into
# it. registers that the gate copy may change on its extra edges stay apart,
# and "mismatch_LABEL" is high when one of group LABEL differs

gold_file, gate_file, target = sys.argv[1], sys.argv[2], sys.argv[3]

gold = json.load(open(gold_file))["modules"]["proc_path"]
gate = json.load(open(gate_file))["modules"]["proc_path"]

registers = ("$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe")

# Speed grade 160 adds a stage to the filter (partial_valid) and one ahead of
# the divider (entry_valid), and every group behind each comes a cycle later.
names = [n.replace("$driver$", "") for n, c in gold["cells"].items() if c["type"] in registers]
late = 1 if "u_filter.partial_valid" in names else 0
refinement = 1 if "u_refine.entry_valid" in names else 0
detection = 15 + late

# group of each register that may differ, by the cycle of a frame from which
# the two copies agree on it
groups = [
    (r"u_filter\.g_tap\[\d+\]\.(tap_bin|tap_triple)$", 1),
    (r"u_filter\.g_tap\[\d+\]\.(pair_sum|high_term)$", 2),
    (r"u_filter\.(total_low|total_high_sum|total_high_carry)$", 14),
    (r"u_filter\.total$", 15),
    (r"u_detect\.stage1_data$", detection),
    (r"u_detect\.(stage2_data|stage1_step)$", detection + 1),
    (r"u_detect\.stage3_data$", detection + 2),
    (r"u_detect\.(stage4_data|stage4_above|stage4_least)$", detection + 3),
    (r"u_detect\.(stage5_data|stage4_rise|stage4_level)$", detection + 4),
    (r"u_refine\.(entry_left_rise|entry_right_fall|entry_numerator|entry_info)$", 1),
    (r"u_refine\.(first_divisor|first_remainder|first_info)$", 1 + refinement),
    (r"u_refine\.class_read$", 5 + refinement),
    (r"u_refine\.(class_last|walk)$", 6 + refinement),
    (r"u_refine\.record$", 7 + refinement),
]
last_group = detection + 4


def group_of(name):
    name = name.replace("$driver$", "")
    if name == "u_refine.cycle_count":
        return "cycle"
    found = re.match(r"u_filter\.g_tap\[(\d+)\]\.partial$", name)
    if found:
        return str(14 - int(found.group(1)))
    found = re.match(r"u_filter\.g_tap\[(\d+)\]\.(partial_sum|partial_carry)$", name)
    if found:
        return str(13 - int(found.group(1)))
    found = re.match(r"u_refine\.g_divide\[(\d+)\]\.(divisor|remainder|quotient|info)$", name)
    if found:
        return str(1 + refinement + int(found.group(1)))
    for pattern, label in groups:
        if re.match(pattern, name):
            return str(label)
    return None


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
        sys.exit("merge_pair: input %s differs between the copies" % name)
    for mine, theirs in zip(port["bits"], other["bits"]):
        shared[mine] = theirs

gold_registers = {n: c for n, c in gold["cells"].items() if c["type"] in registers}
gate_registers = {n: c for n, c in gate["cells"].items() if c["type"] in registers}
common = sorted(set(gold_registers) & set(gate_registers))
kept = [n for n in common if group_of(n) is None]
apart = [n for n in common if group_of(n) is not None]

for name in kept:
    cell, other = gate_registers[name], gold_registers[name]
    if cell["type"] != other["type"] or cell["parameters"] != other["parameters"]:
        sys.exit("merge_pair: register %s differs in type or parameters" % name)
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
    if name in kept:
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


def differ(name, left, right):
    out = fresh(1)
    width = len(left)
    add_cell(name, "$ne", {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(width),
                           "B_WIDTH": binary(width), "Y_WIDTH": binary(1)}, {"A": left, "B": right}, {"Y": out})
    return out[0]


def any_of(name, flags):
    out = fresh(1)
    add_cell(name, "$reduce_or", {"A_SIGNED": binary(0), "A_WIDTH": binary(len(flags)), "Y_WIDTH": binary(1)},
             {"A": flags}, {"Y": out})
    return out


ports = {}
for name, port in gold["ports"].items():
    if port["direction"] == "input":
        ports[name] = port
        continue
    other = gate["ports"].get(name)
    if other is None or other["direction"] != "output" or len(other["bits"]) != len(port["bits"]):
        sys.exit("merge_pair: output %s differs between the copies" % name)
    ports["gold_" + name] = {"direction": "output", "bits": port["bits"]}
    ports["gate_" + name] = {"direction": "output", "bits": remap(other["bits"])}

flags = []
for index, name in enumerate(kept):
    ours = next_state("merge.gold.%d" % index, gold_registers[name], lambda v: v)
    theirs = next_state("merge.gate.%d" % index, gate_registers[name], remap)
    flags.append(differ("merge.next.%d" % index, ours, theirs))
    netnames["differs." + name.replace("$driver$", "")] = {"hide_name": 0, "bits": [flags[-1]], "attributes": {}}
ports["shared_differs"] = {"direction": "output", "bits": any_of("merge.shared", flags)}

labels = {}
for name in apart:
    ours = gold_registers[name]["connections"]["Q"]
    theirs = remap(gate_registers[name]["connections"]["Q"])
    labels.setdefault(group_of(name), []).append(differ("merge.apart." + name, ours, theirs))
for label, group in labels.items():
    ports["mismatch_" + label] = {"direction": "output", "bits": any_of("merge.group." + label, group)}

# every group port that merge_check reads, empty ones tied low
for number in range(1, 21):
    ports.setdefault("mismatch_%d" % number, {"direction": "output", "bits": ["0"]})
if last_group > 20:
    sys.exit("merge_pair: group %d lies beyond the 20 that merge_check reads" % last_group)

for name, port in ports.items():
    netnames.setdefault(name, {"hide_name": 0, "bits": port["bits"], "attributes": {}})

module = {"attributes": {}, "ports": ports, "cells": cells, "netnames": netnames}
json.dump({"creator": "merge_pair.py", "modules": {"merge_pair": module}}, open(target, "w"))
print("merge_pair: %d registers kept once, %d apart in %d groups (%s), gold only: %s, gate only: %s" % (
    len(kept), len(apart), len(labels), " ".join(sorted(labels, key=lambda l: (len(l), l))),
    " ".join(sorted(set(gold_registers) - set(gate_registers))) or "none",
    " ".join(sorted(set(gate_registers) - set(gold_registers))) or "none"))
