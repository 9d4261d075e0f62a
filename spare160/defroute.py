"""Reads the regular wiring of nets from a DEF's NETS section.

Each net's wiring becomes a list of paths; a path is its layer and a list
of items: ("point", x, y, ext or None), ("via", name) or ("rect", dx1, dy1,
dx2, dy2), in the DEF's order, with '*' replaced by the point before.
"""

import re


class DefError(Exception):
    pass


def net_entries(path, wanted):
    """Text of each NETS entry whose name WANTED accepts, by name."""
    entries = {}
    inside = False
    current = None
    with open(path) as lines:
        for line in lines:
            if not inside:
                if re.match(r"^NETS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if current is None:
                match = re.match(r"^- (\S+)", stripped)
                if not match:
                    raise DefError(f"unread line in NETS: {stripped[:60]}")
                name = match.group(1)
                current = [name, [line]] if wanted(name) else [name, None]
            elif current[1] is not None:
                current[1].append(line)
            if stripped.endswith(";"):
                if current[1] is not None:
                    entries[current[0]] = "".join(current[1])
                current = None
    if not inside:
        raise DefError(f"no NETS section in {path}")
    return entries


def paths(entry):
    """The paths of one NETS entry's routing."""
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    result = []
    i = 0
    routing = False
    last = None
    while i < len(tokens):
        token = tokens[i]
        if token == "+":
            routing = tokens[i + 1] in ("ROUTED", "FIXED", "COVER")
            if routing:
                result.append([tokens[i + 2], []])
                i += 3
                continue
            i += 2
            continue
        if not routing:
            i += 1
            continue
        if token == "NEW":
            result.append([tokens[i + 1], []])
            i += 2
        elif token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"point with {len(values)} values")
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else None
            result[-1][1].append(("point", x, y, ext))
            last = (x, y)
            i = close + 1
        elif token == "RECT":
            if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                raise DefError("unread RECT")
            result[-1][1].append(("rect",) + tuple(int(v) for v in tokens[i + 2:i + 6]))
            i += 7
        elif token == ";":
            i += 1
        elif token == "TAPER":
            # back to the layer's own width; the items are unchanged
            result[-1][1].append(("taper",))
            i += 1
        elif token in ("VIRTUAL", "MASK", "STYLE", "TAPERRULE", "SHAPE"):
            raise DefError(f"{token} is not read")
        else:
            result[-1][1].append(("via", token))
            i += 1
    return result


def wire_shapes(odb, wire):
    """Segments and vias of a database wire, as odb's path iterator gives
    them (patches are left out); each a dbShape."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            yield piece.shape
