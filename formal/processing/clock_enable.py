import json
import sys

# every register on proc_clk moves to core_clk with proc_enable as its enable,
# which loads it on exactly the edges that the gate's latch lets through

source, target, top = sys.argv[1], sys.argv[2], sys.argv[3]

with open(source) as handle:
    design = json.load(handle)
module = design["modules"][top]
nets = module["netnames"]


def bits(name):
    if name not in nets:
        sys.exit("clock_enable: no net %s in %s" % (name, top))
    return nets[name]["bits"]


clock = bits("clk")
gated = bits("proc_clk")
enable = bits("proc_enable")
with_enable = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}
converted = 0

for name, cell in module["cells"].items():
    kind = cell["type"]
    if kind in ("$dlatch", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$dffsr", "$ff"):
        if kind != "$dlatch":
            sys.exit("clock_enable: unexpected register %s of type %s" % (name, kind))
        continue
    if kind not in with_enable:
        continue
    if cell["parameters"].get("CLK_POLARITY", "1").lstrip("0") != "1":
        sys.exit("clock_enable: %s is on a falling edge" % name)
    edge = cell["connections"]["CLK"]
    if edge == gated:
        cell["type"] = with_enable[kind]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["connections"]["EN"] = enable
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = clock
        converted += 1
    elif edge != clock:
        sys.exit("clock_enable: %s is on neither clk nor proc_clk" % name)

if converted == 0:
    sys.exit("clock_enable: no register on proc_clk")

with open(target, "w") as handle:
    json.dump(design, handle)
print("clock_enable: %d registers on proc_clk now load on proc_enable" % converted)
