#!/usr/bin/env python3
"""DEF steps of the ECO route.

hold TECH_LEF IN_DEF OUT_DEF CELLS FREED
    Every routed net of IN_DEF becomes a special net whose wiring is its own shapes: each path
    segment, patch and via. The detailed router then holds them as they are and routes only the
    nets that have no wiring. A net with M1 or M2 wiring, or a V1 or V2 via, over a cell of CELLS
    (new, resized or moved cells, one "name x1 y1 x2 y2" line each) is not held: its wiring is
    dropped and its name written to FREED, so that the router can reach the cell's pins.
splice IN_DEF ROUTED_DEF OUT_DEF FREED
    The nets that are routed in ROUTED_DEF and either have no wiring in IN_DEF or are named in
    FREED take ROUTED_DEF's wiring.
"""

import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(-?\d+))?\s*\)")


def routing_widths(lef_path):
    widths = {}
    directions = {}
    layer = None
    routing = False
    for line in open(lef_path):
        line = line.split("#", 1)[0].strip()
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            routing = False
        elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and words[0] == "DIRECTION":
            directions[layer] = words[1]
        elif layer and routing and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
    return widths, directions


def split_sections(lines):
    """Index of the first and last line of the NETS and SPECIALNETS sections."""
    marks = {}
    for number, line in enumerate(lines):
        for name in ("NETS", "SPECIALNETS", "NONDEFAULTRULES"):
            if line.startswith(name + " "):
                marks[name] = [number, None]
            elif line.startswith("END " + name) and name in marks:
                marks[name][1] = number
    return marks


def net_entries(lines, first, last):
    """Entries of a NETS section as lists of lines."""
    entries = []
    entry = None
    for line in lines[first + 1:last]:
        if line.lstrip().startswith("- ") and entry is None:
            entry = [line]
        elif entry is not None:
            entry.append(line)
        else:
            raise SystemExit("eco_def: line outside a net: " + line)
        if line.rstrip().endswith(";"):
            entries.append(entry)
            entry = None
    if entry is not None:
        raise SystemExit("eco_def: unterminated net " + entry[0])
    return entries


def entry_name(entry):
    return entry[0].split()[1]


def ndr_widths(lines, marks):
    rules = {}
    if "NONDEFAULTRULES" not in marks:
        return rules
    first, last = marks["NONDEFAULTRULES"]
    rule = None
    for line in lines[first + 1:last]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[rule][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def box_path(layer, x1, y1, x2, y2):
    """Special path statements that draw the box exactly: flush ends, an even width."""
    width_x = x2 - x1
    width_y = y2 - y1
    if width_y % 2 == 0 and (width_y <= width_x or width_x % 2):
        middle = (y1 + y2) // 2
        return ["%s %d ( %d %d ) ( %d %d )" % (layer, width_y, x1, middle, x2, middle)]
    if width_x % 2 == 0:
        middle = (x1 + x2) // 2
        return ["%s %d ( %d %d ) ( %d %d )" % (layer, width_x, middle, y1, middle, y2)]
    # both sides odd: two overlapping boxes of even width
    return box_path(layer, x1, y1, x2, y2 - 1) + box_path(layer, x1, y2 - 2, x2, y2)


def held_shapes(entry, widths, directions, rules):
    """The wiring of a routed net as special path statements."""
    text = " ".join(line.strip() for line in entry)
    rule = None
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    if match:
        rule = rules[match.group(1)]
    routing = text[text.index("+ ROUTED") + len("+ ROUTED"):].rstrip(" ;")
    shapes = []
    for piece in re.split(r"\bNEW\b", routing):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        rest = piece.split(None, 1)[1]
        taper = rest.lstrip().startswith("TAPER")
        if taper:
            rest = rest.lstrip()[len("TAPER"):]
        width = widths[layer]
        if rule and not taper and layer in rule:
            width = rule[layer]
        half = width // 2
        points = []
        x = y = None
        for point in POINT.finditer(rest.split("RECT")[0]):
            x = x if point.group(1) == "*" else int(point.group(1))
            y = y if point.group(2) == "*" else int(point.group(2))
            extension = half if point.group(3) is None else int(point.group(3))
            points.append((x, y, extension))
        tail = POINT.sub("", rest.split("RECT")[0]).split()
        if "RECT" in rest:
            offsets = [int(value) for value in re.findall(r"-?\d+", rest.split("RECT")[1])]
            if len(points) != 1 or len(offsets) != 4:
                raise SystemExit("eco_def: unread patch in " + entry_name(entry) + ": " + piece)
            x, y, _ = points[0]
            shapes += box_path(layer, x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
            continue
        if tail:
            # a via at the path's last point
            if len(tail) != 1 or len(points) != 1:
                raise SystemExit("eco_def: unread via in " + entry_name(entry) + ": " + piece)
            shapes.append("%s 0 ( %d %d ) %s" % (layer, points[0][0], points[0][1], tail[0]))
            continue
        if len(points) == 1:
            # a lone point draws a square of the width, extended along the layer's direction
            x, y, extension = points[0]
            points = [(x, y, extension), (x, y, extension)]
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            horizontal = ya == yb and (xa != xb or directions.get(layer) == "HORIZONTAL")
            if horizontal:
                if xa > xb:
                    xa, xb, ea, eb = xb, xa, eb, ea
                shapes += box_path(layer, xa - ea, ya - half, xb + eb, ya + half)
            elif xa == xb:
                if ya > yb:
                    ya, yb, ea, eb = yb, ya, eb, ea
                shapes += box_path(layer, xa - half, ya - ea, xa + half, yb + eb)
            else:
                raise SystemExit("eco_def: diagonal segment in " + entry_name(entry) + ": " + piece)
    return shapes


# Held wiring this close to a changed cell in x (DEF units) is freed as well, so that a held line
# end just beside a pin cannot block the pin's access either.
CELL_MARGIN = 300
BIN = 5000


def cell_boxes(cells_path):
    boxes = {}
    for line in open(cells_path):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            raise SystemExit("eco_def: unread cell line: " + line)
        x1, y1, x2, y2 = (int(value) for value in words[1:])
        box = (x1 - CELL_MARGIN, y1, x2 + CELL_MARGIN, y2)
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                boxes.setdefault((bx, by), []).append(box)
    return boxes


SHAPE = re.compile(r"^(\S+) (\d+) \( (-?\d+) (-?\d+) \)(?: \( (-?\d+) (-?\d+) \))?(?: (\S+))?$")


def over_cells(shapes, boxes):
    """True if a shape on M1 or M2, or a via that lands on M2, touches a box."""
    for shape in shapes:
        match = SHAPE.match(shape)
        if not match:
            raise SystemExit("eco_def: unread held shape: " + shape)
        layer, width, xa, ya, xb, yb, via = match.groups()
        xa, ya = int(xa), int(ya)
        if via:
            if not (via.startswith("VIA12") or via.startswith("VIA23")):
                continue
            area = (xa, ya, xa, ya)
        else:
            if layer not in ("M1", "M2"):
                continue
            half = int(width) // 2
            xb, yb = int(xb), int(yb)
            if ya == yb:
                area = (min(xa, xb), ya - half, max(xa, xb), ya + half)
            else:
                area = (xa - half, min(ya, yb), xa + half, max(ya, yb))
        for bx in range(area[0] // BIN, area[2] // BIN + 1):
            for by in range(area[1] // BIN, area[3] // BIN + 1):
                for box in boxes.get((bx, by), ()):
                    if area[0] < box[2] and area[2] > box[0] and area[1] < box[3] and area[3] > box[1]:
                        return True
    return False


def unrouted(entry):
    """A NETS entry without its wiring."""
    text = " ".join(line.strip() for line in entry)
    return ["    " + text[:text.index("+ ROUTED")].rstrip() + " ;"]


def hold(lef_path, in_def, out_def, cells_path, freed_path):
    boxes = cell_boxes(cells_path)
    widths, directions = routing_widths(lef_path)
    lines = open(in_def).read().split("\n")
    marks = split_sections(lines)
    rules = ndr_widths(lines, marks)
    entries = net_entries(lines, *marks["NETS"])
    kept = []
    special = []
    freed = []
    for entry in entries:
        text = " ".join(line.strip() for line in entry)
        if "+ ROUTED" not in text:
            kept.append(entry)
            continue
        head = text[:text.index("+ ROUTED")]
        head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
        shapes = held_shapes(entry, widths, directions, rules)
        if over_cells(shapes, boxes):
            kept.append(unrouted(entry))
            freed.append(entry_name(entry))
            continue
        statements = ["    " + head, "      + ROUTED " + shapes[0]]
        statements += ["      NEW " + shape for shape in shapes[1:]]
        statements[-1] += " ;"
        special.append(statements)
    first_net, last_net = marks["NETS"]
    first_special, last_special = marks["SPECIALNETS"]
    count = int(lines[first_special].split()[1]) + len(special)
    out = lines[:first_special] + ["SPECIALNETS %d ;" % count] + lines[first_special + 1:last_special]
    for statements in special:
        out += statements
    out += lines[last_special:first_net]
    out += ["NETS %d ;" % len(kept)]
    for entry in kept:
        out += entry
    out += lines[last_net:]
    open(out_def, "w").write("\n".join(out))
    open(freed_path, "w").write("".join(name + "\n" for name in freed))
    print("eco_def hold: %d nets held as special wiring, %d left to route, %d of them freed over changed cells"
          % (len(special), len(kept), len(freed)))


def splice(in_def, routed_def, out_def, freed_path):
    freed = set(open(freed_path).read().split())
    lines = open(in_def).read().split("\n")
    marks = split_sections(lines)
    routed_lines = open(routed_def).read().split("\n")
    routed_marks = split_sections(routed_lines)
    routed = {}
    for entry in net_entries(routed_lines, *routed_marks["NETS"]):
        if any("+ ROUTED" in line for line in entry):
            routed[entry_name(entry)] = entry
    first_net, last_net = marks["NETS"]
    out = lines[:first_net + 1]
    taken = 0
    for entry in net_entries(lines, first_net, last_net):
        name = entry_name(entry)
        if name in routed and (name in freed or not any("+ ROUTED" in line for line in entry)):
            out += routed[name]
            taken += 1
        else:
            out += entry
    out += lines[last_net:]
    if taken != len(routed):
        raise SystemExit("eco_def splice: %d routed nets, %d of them without wiring in %s" % (len(routed), taken, in_def))
    open(out_def, "w").write("\n".join(out))
    print("eco_def splice: %d nets take the new wiring" % taken)


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
