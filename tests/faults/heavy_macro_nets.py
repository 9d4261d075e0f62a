"""deliberate test bug: every net that reaches an SRAM input gets twenty times
its capacitance in the flow's extraction of the final layout"""

import os

SPEF = "build/flow/results/ihp-sg13g2/sopron_fwp/eco/6_final.spef"
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
FACTOR = 20.0


def scaled(net):
    heavy = any(line.startswith("*I ") and line.split()[2] == "I" and line.split()[-1] == MACRO
                for line in net)
    if not heavy:
        return net, 0
    lines = []
    section = None
    for line in net:
        fields = line.split()
        if line.startswith("*D_NET "):
            line = "*D_NET %s %g\n" % (fields[1], FACTOR * float(fields[2]))
        elif line.startswith("*"):
            section = fields[0]
        elif section == "*CAP" and len(fields) in (3, 4):
            line = " ".join(fields[:-1] + ["%g" % (FACTOR * float(fields[-1]))]) + "\n"
        lines.append(line)
    return lines, 1


text = open(SPEF).readlines()
output = []
net = None
count = 0
for line in text:
    if line.startswith("*D_NET "):
        net = [line]
    elif net is not None:
        net.append(line)
        if line.startswith("*END"):
            lines, heavy = scaled(net)
            output += lines
            count += heavy
            net = None
    else:
        output.append(line)
if count == 0:
    raise SystemExit("heavy_macro_nets: no net reaches an SRAM input")

# a new file, so that a linked extraction is never written through
os.remove(SPEF)
with open(SPEF, "w") as out:
    out.writelines(output)
print("heavy_macro_nets: %d nets scaled by %g" % (count, FACTOR))
