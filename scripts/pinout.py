"""Usage: python3 scripts/pinout.py PADS.txt RUN OUTPUT.rst"""

import itertools
import re
import sys
import textwrap

SIDES = ("north", "east", "south", "west")
START = {
    "north": "from the north-west corner eastwards",
    "east": "from the south-east corner northwards",
    "south": "from the south-west corner eastwards",
    "west": "from the south-west corner northwards",
}
NUMBERS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6,
           "seven": 7, "eight": 8, "nine": 9, "ten": 10, "eleven": 11, "twelve": 12}
SUPPLY_PINS = "vdd=VDD,vss=VSS,iovdd=IOVDD,iovss=IOVSS"
RING = {"VDD": "core", "VSS": "core", "IOVDD": "pad ring", "IOVSS": "pad ring"}

failures = []


def fail(message):
    failures.append(message)
    print("pinout: " + message)


def stop(message):
    print("pinout: " + message)
    sys.exit(1)


def section(path, title, underline):
    """Text of a section, up to the next heading of its level."""
    lines = open(path).read().split("\n")

    def heading(index):
        return bool(index + 1 < len(lines) and lines[index].strip()
                    and re.fullmatch(re.escape(underline) + "{3,}", lines[index + 1]))

    starts = [index for index in range(len(lines)) if lines[index] == title and heading(index)]
    if not starts:
        stop("%s has no section %s" % (path, title))
    end = next((index for index in range(starts[0] + 2, len(lines)) if heading(index)), len(lines))
    return "\n".join(lines[starts[0] + 2:end])


def bits(name):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    high, low = int(match.group(2)), int(match.group(3))
    return ["%s[%d]" % (match.group(1), bit) for bit in range(low, high + 1)]


def interface_pins(path):
    """Port: (direction, side) from the pin table of the interface specification."""
    tables = section(path, "Pins", "-").split(".. list-table::")
    rows = []
    for line in (tables[1] if len(tables) > 1 else "").split("\n"):
        match = re.match(r"\s*(\*)? +- (.*)$", line)
        if match and match.group(1):
            rows.append([match.group(2).strip()])
        elif match and rows:
            rows[-1].append(match.group(2).strip())
    if not rows or rows[0][:3] != ["Port", "Direction", "Side"]:
        stop("the interface specification, section Pins, has no table of Port, Direction and Side")
    pins = {}
    for row in rows[1:]:
        if len(row) != len(rows[0]) or row[1] not in ("in", "out") or row[2] not in SIDES:
            stop("cannot read the pin table row %s" % row)
        for name in row[0].split(","):
            for bit in bits(name.strip()):
                pins[bit] = (row[1], row[2])
    return pins


def floorplan_rules(path):
    """Rows stated in the specification, section Floorplan."""
    text = " ".join(section(path, "Floorplan", "-").split())
    match = re.search(r"(\w+) and (\w+) sides, with (\d+) pads each at an? ([\d.]+) um pitch, "
                      r"are the longest rows", text)
    if not match or match.group(1).lower() not in SIDES or match.group(2) not in SIDES:
        stop("the specification, section Floorplan, gives no pad count and pitch of its longest rows")
    longest = (match.group(1).lower(), match.group(2))
    count, pitch = int(match.group(3)), float(match.group(4))
    match = re.search(r"Core VDD and VSS enter through (\w+) pairs of pads", text)
    if not match or match.group(1) not in NUMBERS:
        stop("the specification, section Floorplan, gives no number of core supply pads")
    return longest, count, pitch, NUMBERS[match.group(1)]


def main():
    if len(sys.argv) != 4:
        stop("usage: pinout.py PADS.txt RUN OUTPUT.rst")
    pads_path, run, output = sys.argv[1:]

    pads = []
    planned = {side: [] for side in SIDES}
    die = None
    bond_count = 0
    for line in open(pads_path):
        fields = line.rstrip("\n").split("\t")
        if fields[0].startswith("die "):
            die = [float(value) for value in fields[0].split()[1:]]
        elif fields[0].startswith("bonds "):
            bond_count = int(fields[0].split()[1])
        elif fields[0] == "pad" and len(fields) == 15:
            keys = ("side", "location", "name", "cell", "signal", "direction", "bonded", "bond",
                    "bond_side", "bond_net", "x", "y", "distance", "supplies")
            pad = dict(zip(keys, fields[1:]))
            for key in ("location", "x", "y", "distance"):
                pad[key] = float(pad[key])
            pad["direction"] = {"input": "in", "output": "out"}.get(pad["direction"], pad["direction"])
            pads.append(pad)
        elif fields[0] == "planned" and len(fields) == 4 and fields[1] in planned:
            planned[fields[1]].append((fields[3], float(fields[2])))
        else:
            stop("cannot read the line %r of %s" % (line, pads_path))
    if not pads or die is None:
        stop("%s lists no pads" % pads_path)

    pins = interface_pins("doc/interface.rst")
    longest, longest_count, pitch, core_pairs = floorplan_rules("doc/specification.rst")

    # bond pads
    if bond_count != len(pads):
        fail("%d bond pads for %d pads" % (bond_count, len(pads)))
    bonds = {}
    for pad in pads:
        if pad["bond"] in bonds:
            fail("%s and %s share the bond pad %s" % (bonds[pad["bond"]], pad["name"], pad["bond"]))
        bonds[pad["bond"]] = pad["name"]
        if pad["bond_side"] != pad["side"] or pad["distance"] > 150.0:
            fail("%s has no bond pad of its own outside it, the nearest is %s %.1f um away"
                 % (pad["name"], pad["bond"], pad["distance"]))
        if pad["bond_net"] != pad["bonded"] or pad["bonded"] == "-":
            fail("%s bonds %s, while its bond pad %s is on %s"
                 % (pad["name"], pad["bonded"], pad["bond"], pad["bond_net"]))
        if pad["supplies"] != SUPPLY_PINS:
            fail("%s has the supplies %s" % (pad["name"], pad["supplies"]))

    # signals against the interface specification
    seen = set()
    for pad in pads:
        if pad["direction"] == "supply":
            if pad["bonded"] not in RING:
                fail("supply pad %s carries %s" % (pad["name"], pad["bonded"]))
            continue
        name = pad["signal"]
        if name in seen:
            fail("%s has more than one pad" % name)
        seen.add(name)
        if name not in pins:
            fail("%s (%s) is not in the interface specification, section Pins" % (name, pad["name"]))
            continue
        direction, side = pins[name]
        if pad["direction"] != direction:
            fail("%s is %s in the database and %s in the interface specification" % (name, pad["direction"], direction))
        if pad["side"] != side:
            fail("%s is on the %s side, the interface specification puts it %s" % (name, pad["side"], side))
    for name in sorted(set(pins) - seen):
        fail("%s of the interface specification has no pad" % name)

    # rows against the specification
    rows = {side: sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["location"])
            for side in SIDES}
    for side in longest:
        if len(rows[side]) != longest_count:
            fail("the %s side has %d pads, the specification gives %d" % (side, len(rows[side]), longest_count))
        steps = {round(b["location"] - a["location"], 3) for a, b in zip(rows[side], rows[side][1:])}
        if steps != {pitch}:
            fail("the %s side has pad steps of %s um, the specification gives %g"
                 % (side, ", ".join("%g" % step for step in sorted(steps)), pitch))
    for side in SIDES:
        if side not in longest and len(rows[side]) > longest_count:
            fail("the %s side has %d pads, more than the longest rows" % (side, len(rows[side])))
    for net in ("VDD", "VSS"):
        count = sum(1 for pad in pads if pad["direction"] == "supply" and pad["bonded"] == net)
        if count != core_pairs:
            fail("%d %s pads, the specification gives %d pairs" % (count, net, core_pairs))

    # order against the flow's pad script
    for side in SIDES:
        found = [(pad["name"], pad["location"]) for pad in rows[side]]
        if [name for name, _ in found] != [name for name, _ in planned[side]]:
            for index, (have, want) in enumerate(itertools.zip_longest(found, planned[side], fillvalue=("none", 0))):
                if have[0] != want[0]:
                    fail("%s side, place %d: %s in the database, %s in the pad script"
                         % (side, index + 1, have[0], want[0]))
                    break
        else:
            for (name, have), (_, want) in zip(found, planned[side]):
                if abs(have - want) > 0.001:
                    fail("%s is at %.3f um along the %s side, the pad script gives %.3f" % (name, have, side, want))

    if failures:
        print("pinout: FAIL, %d %s, %s not written"
              % (len(failures), "difference" if len(failures) == 1 else "differences", output))
        sys.exit(1)

    write(output, run, pads, rows, die)
    print("pinout: pass, %d pads, %s written" % (len(pads), output))


def table(header, body):
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write(output, run, pads, rows, die):
    signals = sum(1 for pad in pads if pad["direction"] != "supply")
    outputs = sorted({pad["cell"] for pad in pads if pad["direction"] == "out"})
    paragraph = (
        "The die of ``sopron_fwp`` is %s x %s um and carries %d pads, %d for signals and %d for "
        "supplies, each with a 70 x 70 um bond pad on its outer edge. Every pad takes the core supply "
        "(VDD, VSS) and the pad ring supply (IOVDD, IOVSS) from the ring by abutment. Inputs use "
        "sg13g2_IOPadIn and outputs %s. The tables give the bond pad centres in um from the lower left "
        "corner of the die."
        % (format(die[0], ",.0f"), format(die[1], ",.0f"), len(pads), signals, len(pads) - signals,
           " and ".join(outputs)))
    lines = [".. Generated by scripts/pinout from the final database of run %s." % run, "",
             "Sopron-FWP pinout", "=================", ""]
    lines += textwrap.wrap(paragraph, 78) + [""]
    for side in SIDES:
        title = "%s side" % side.capitalize()
        steps = sorted({round(b["location"] - a["location"], 3) for a, b in zip(rows[side], rows[side][1:])})
        pitch = " and ".join("%g" % step for step in steps)
        lines += [title, "-" * len(title), "",
                  "%d pads at a pitch of %s um, %s." % (len(rows[side]), pitch, START[side]), ""]
        body = []
        for index, pad in enumerate(rows[side], 1):
            if pad["direction"] == "supply":
                signal, supply = pad["bonded"], RING[pad["bonded"]]
            else:
                signal, supply = pad["signal"], "VDD/VSS, IOVDD/IOVSS"
            body.append([str(index), signal, pad["direction"], pad["cell"], "%.1f" % pad["x"], "%.1f" % pad["y"],
                         supply, pad["name"]])
        lines += table(["Order", "Signal", "Direction", "Cell", "x (um)", "y (um)", "Supply", "Instance"], body)
        lines.append("")
    with open(output, "w") as out:
        out.write("\n".join(lines))


main()
