#!/usr/bin/env python3
"""DEF steps of the ECO route.

hold TECH_LEF IN_DEF OUT_DEF CELLS FREED
    Every routed net of IN_DEF becomes a special net whose wiring is its own shapes: each path
    segment, patch and via. The detailed router then holds them as they are and routes only the
    nets that have no wiring. A net with M1 or M2 wiring, or a V1 or V2 via, over a cell of CELLS
    (new, resized or moved cells, one "name x1 y1 x2 y2" line each) is not held: its wiring is
    dropped and its name written to FREED, so that the router can reach the cell's pins.
splice IN_DEF ROUTED_DEF OUT_DEF FREED SPLICED
    The nets that are routed in ROUTED_DEF and either have no wiring in IN_DEF or are named in
    FREED take ROUTED_DEF's wiring, and their names are written to SPLICED.
mend TECH_LEF IN_DEF OUT_DEF SPLICED MACRO_LEF...
    Convex corners of the new wiring that stand diagonally closer than the technology LEF's corner
    spacing to another net's shape are mended by lengthening one of the two ends along its track,
    written as a RECT patch on its net. The new wiring is that of the nets named in SPLICED.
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


def splice(in_def, routed_def, out_def, freed_path, spliced_path):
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
    taken = []
    for entry in net_entries(lines, first_net, last_net):
        name = entry_name(entry)
        if name in routed and (name in freed or not any("+ ROUTED" in line for line in entry)):
            out += routed[name]
            taken.append(name)
        else:
            out += entry
    out += lines[last_net:]
    if len(taken) != len(routed):
        raise SystemExit("eco_def splice: %d routed nets, %d of them without wiring in %s" % (len(routed), len(taken), in_def))
    open(out_def, "w").write("\n".join(out))
    open(spliced_path, "w").write("".join(name + "\n" for name in taken))
    print("eco_def splice: %d nets take the new wiring" % len(taken))


# corner spacing, end-to-end spacing and track spacing of the technology LEF (nm)
MEND_LAYERS = {
    "M2": {"corner": 20, "end_to_end": 31, "spacing": 18},
    "M3": {"corner": 20, "end_to_end": 31, "spacing": 18},
    "M4": {"corner": 40, "end_to_end": 40, "spacing": 24},
}
OVERLAP = 2
MACRO_KEEP = 100
GRID = 2000


def lef_vias(lef_path):
    """Metal rectangles of each via of a LEF, in nm about the via's origin."""
    vias = {}
    name = layer = None
    for line in open(lef_path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = []
        elif name and words[0] == "END" and words[1:] == [name]:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            values = [round(float(value) * 1000) for value in words[1:5]]
            vias[name].append((layer, min(values[0], values[2]), min(values[1], values[3]),
                               max(values[0], values[2]), max(values[1], values[3])))
    return vias


def def_vias(lines):
    """Metal rectangles of the DEF's own vias, by RECT or by via rule."""
    vias = {}
    marks = {}
    for number, line in enumerate(lines):
        if line.startswith("VIAS "):
            marks["first"] = number
        elif line.startswith("END VIAS"):
            marks["last"] = number
    if not marks:
        return vias
    text = " ".join(lines[marks["first"] + 1:marks["last"]])
    for entry in text.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        rects = []
        for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            values = [int(match.group(k)) for k in range(2, 6)]
            rects.append((match.group(1), min(values[0], values[2]), min(values[1], values[3]),
                          max(values[0], values[2]), max(values[1], values[3])))
        if "+ VIARULE" in entry:
            def numbers(key, count):
                match = re.search(r"\+ %s((?: -?\d+){%d})" % (key, count), entry)
                return [int(value) for value in match.group(1).split()] if match else None
            cut = numbers("CUTSIZE", 2)
            spacing = numbers("CUTSPACING", 2)
            enclosure = numbers("ENCLOSURE", 4)
            rowcol = numbers("ROWCOL", 2) or [1, 1]
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            if not (cut and spacing and enclosure and layers) or "+ ORIGIN" in entry or "+ OFFSET" in entry:
                raise SystemExit("eco_def: unread via rule " + name)
            width = rowcol[1] * cut[0] + (rowcol[1] - 1) * spacing[0]
            height = rowcol[0] * cut[1] + (rowcol[0] - 1) * spacing[1]
            half_w, half_h = width // 2, height // 2
            rects.append((layers.group(1), -half_w - enclosure[0], -half_h - enclosure[1],
                          half_w + enclosure[0], half_h + enclosure[1]))
            rects.append((layers.group(3), -half_w - enclosure[2], -half_h - enclosure[3],
                          half_w + enclosure[2], half_h + enclosure[3]))
        vias[name] = rects
    return vias


def shape_boxes(shapes, vias, layers):
    """Boxes of special path statements (held_shapes) on the given layers."""
    boxes = []
    for shape in shapes:
        match = SHAPE.match(shape)
        if not match:
            raise SystemExit("eco_def: unread shape: " + shape)
        layer, width, xa, ya, xb, yb, via = match.groups()
        xa, ya = int(xa), int(ya)
        if via:
            if via not in vias:
                raise SystemExit("eco_def: unknown via " + via)
            for via_layer, x1, y1, x2, y2 in vias[via]:
                if via_layer in layers:
                    boxes.append((via_layer, xa + x1, ya + y1, xa + x2, ya + y2))
            continue
        if layer not in layers:
            continue
        half = int(width) // 2
        xb, yb = int(xb), int(yb)
        if ya == yb:
            boxes.append((layer, min(xa, xb), ya - half, max(xa, xb), ya + half))
        else:
            boxes.append((layer, xa - half, min(ya, yb), xa + half, max(ya, yb)))
    return boxes


SPECIAL_PIECE = re.compile(r"^(\S+)(?: (\d+))?(?: \+ SHAPE \S+)?((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)(?: (\S+))?$")


def special_boxes(entry, vias, layers):
    """Boxes of a special net's wiring on the given layers (ends flush, as the DEF reader draws them)."""
    text = " ".join(line.strip() for line in entry).rstrip(" ;")
    boxes = []
    pieces = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\b|\bNEW\b", text)[1:]
    for piece in pieces:
        piece = re.split(r" \+ (?:USE|SOURCE|WEIGHT|PROPERTY)\b", piece)[0].strip()
        if not piece:
            continue
        match = SPECIAL_PIECE.match(piece)
        if not match:
            raise SystemExit("eco_def: unread special wiring: " + piece)
        layer, width, points, via = match.groups()
        coordinates = []
        x = y = None
        for point in POINT.finditer(points):
            x = x if point.group(1) == "*" else int(point.group(1))
            y = y if point.group(2) == "*" else int(point.group(2))
            coordinates.append((x, y))
        if via:
            x, y = coordinates[-1]
            for via_layer, x1, y1, x2, y2 in vias[via]:
                if via_layer in layers:
                    boxes.append((via_layer, x + x1, y + y1, x + x2, y + y2))
        if layer not in layers or not width or int(width) == 0:
            continue
        half = int(width) // 2
        for (xa, ya), (xb, yb) in zip(coordinates, coordinates[1:]):
            if ya == yb:
                boxes.append((layer, min(xa, xb), ya - half, max(xa, xb), ya + half))
            else:
                boxes.append((layer, xa - half, min(ya, yb), xa + half, max(ya, yb)))
    return boxes


def macro_outlines(lines, macro_lefs):
    sizes = {}
    for lef in macro_lefs:
        text = open(lef).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            if re.search(r"^\s*CLASS BLOCK", match.group(2), re.M):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
                sizes[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    outlines = []
    text = "\n".join(lines)
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)\s+(?:\+ \w+ \S+\s+)*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        if match.group(2) not in sizes:
            continue
        width, height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)), int(match.group(4))
        outlines.append((x, y, x + width, y + height))
    if not outlines:
        raise SystemExit("eco_def: no block macro placed")
    return outlines


class Layer:
    """The boxes of one layer, in a frame where u runs along the layer's tracks."""

    def __init__(self, horizontal, rule):
        self.horizontal = horizontal
        self.rule = rule
        self.boxes = []
        self.nets = []
        self.grid = {}

    def uv(self, box):
        x1, y1, x2, y2 = box
        return [x1, y1, x2, y2] if self.horizontal else [y1, x1, y2, x2]

    def xy(self, box):
        u1, v1, u2, v2 = box
        return (u1, v1, u2, v2) if self.horizontal else (v1, u1, v2, u2)

    def keys(self, box, margin=0):
        for ku in range((box[0] - margin) // GRID, (box[2] + margin) // GRID + 1):
            for kv in range((box[1] - margin) // GRID, (box[3] + margin) // GRID + 1):
                yield ku, kv

    def add(self, net, box):
        index = len(self.boxes)
        self.boxes.append(self.uv(box))
        self.nets.append(net)
        for key in self.keys(self.boxes[index]):
            self.grid.setdefault(key, []).append(index)
        return index

    def near(self, box, margin):
        found = set()
        for key in self.keys(box, margin):
            found.update(self.grid.get(key, ()))
        return found

    def covered(self, net, u2, v2):
        """True if a box of net covers the point (u2 / 2, v2 / 2), given in half units."""
        point = (u2 // 2, v2 // 2, u2 // 2 + 1, v2 // 2 + 1)
        for index in self.near(point, 1):
            if self.nets[index] != net:
                continue
            box = self.boxes[index]
            if 2 * box[0] < u2 < 2 * box[2] and 2 * box[1] < v2 < 2 * box[3]:
                return True
        return False

    def convex(self, net, u, v, su, sv):
        """True if (u, v) is a convex corner of net's metal that faces the quadrant (su, sv)."""
        inside = self.covered(net, 2 * u - su, 2 * v - sv)
        return inside and not (self.covered(net, 2 * u + su, 2 * v + sv)
                               or self.covered(net, 2 * u + su, 2 * v - sv)
                               or self.covered(net, 2 * u - su, 2 * v + sv))

    def corner_pairs(self, index):
        """Boxes of other nets that face a convex corner of box index diagonally, too close."""
        box = self.boxes[index]
        net = self.nets[index]
        spacing = self.rule["corner"]
        pairs = []
        for other in self.near(box, spacing):
            if self.nets[other] == net:
                continue
            facing = self.boxes[other]
            if facing[0] >= box[2]:
                su, gap_u = 1, facing[0] - box[2]
            elif facing[2] <= box[0]:
                su, gap_u = -1, box[0] - facing[2]
            else:
                continue
            if facing[1] >= box[3]:
                sv, gap_v = 1, facing[1] - box[3]
            elif facing[3] <= box[1]:
                sv, gap_v = -1, box[1] - facing[3]
            else:
                continue
            if max(gap_u, gap_v) >= spacing:
                continue
            corner = (box[2] if su > 0 else box[0], box[3] if sv > 0 else box[1])
            facing_corner = (facing[0] if su > 0 else facing[2], facing[1] if sv > 0 else facing[3])
            if not self.convex(net, corner[0], corner[1], su, sv):
                continue
            if not self.convex(self.nets[other], facing_corner[0], facing_corner[1], -su, -sv):
                continue
            pairs.append((other, su))
        return pairs

    def allowed(self, index, new, macros):
        net = self.nets[index]
        rule = self.rule
        for other in self.near(new, rule["end_to_end"] + rule["corner"]):
            if other == index:
                continue
            box = self.boxes[other]
            gap_u = max(box[0] - new[2], new[0] - box[2])
            gap_v = max(box[1] - new[3], new[1] - box[3])
            if self.nets[other] == net:
                if gap_v < 0 and 0 < gap_u < rule["end_to_end"] and not self.bridged(net, new, box):
                    return False  # a notch along the track
                if gap_u < 0 and 0 < gap_v < rule["spacing"] and not self.bridged(net, new, box):
                    return False  # a notch across it
                continue
            if gap_u < 0 and gap_v < rule["spacing"]:
                return False  # alongside, closer than the spacing, or touching
            if gap_v < 0 and gap_u < rule["end_to_end"]:
                return False  # on the same track
            if gap_u >= 0 and gap_v >= 0 and max(gap_u, gap_v) < rule["corner"]:
                # diagonal, where the other box's facing corner is a corner of its net's metal
                su = 1 if box[0] >= new[2] else -1
                sv = 1 if box[1] >= new[3] else -1
                facing = (box[0] if su > 0 else box[2], box[1] if sv > 0 else box[3])
                if self.convex(self.nets[other], facing[0], facing[1], -su, -sv):
                    return False
        x1, y1, x2, y2 = self.xy(new)
        for mx1, my1, mx2, my2 in macros:
            if x1 < mx2 + MACRO_KEEP and x2 > mx1 - MACRO_KEEP and y1 < my2 + MACRO_KEEP and y2 > my1 - MACRO_KEEP:
                return False
        return True

    def bridged(self, net, first, second):
        """True if the net's own metal fills the middle of the gap between two of its boxes."""
        u2 = (max(first[0], second[0]) + min(first[2], second[2]))
        v2 = (max(first[1], second[1]) + min(first[3], second[3]))
        return self.covered(net, u2, v2)

    def close_gap(self, index, new, sign):
        """Lengthen new further to meet the net's own metal that ends just ahead of it on its track."""
        net = self.nets[index]
        moved = True
        while moved:
            moved = False
            for other in self.near(new, self.rule["end_to_end"]):
                box = self.boxes[other]
                if other == index or self.nets[other] != net or max(box[1] - new[3], new[1] - box[3]) >= 0:
                    continue
                if self.bridged(net, new, box):
                    continue
                if sign > 0 and 0 < box[0] - new[2] < self.rule["end_to_end"]:
                    new[2] = box[0]
                    moved = True
                elif sign < 0 and 0 < new[0] - box[2] < self.rule["end_to_end"]:
                    new[0] = box[2]
                    moved = True
        return new

    def grow(self, index, new):
        self.boxes[index] = new
        for key in self.keys(new):
            bucket = self.grid.setdefault(key, [])
            if index not in bucket:
                bucket.append(index)


def mend(lef_path, in_def, out_def, spliced_path, *macro_lefs):
    spliced = set(open(spliced_path).read().split())
    widths, directions = routing_widths(lef_path)
    vias = lef_vias(lef_path)
    lines = open(in_def).read().split("\n")
    vias.update(def_vias(lines))
    marks = split_sections(lines)
    rules = ndr_widths(lines, marks)
    macros = macro_outlines(lines, macro_lefs)
    layers = {name: Layer(directions[name] == "HORIZONTAL", rule) for name, rule in MEND_LAYERS.items()}

    first_special, last_special = marks["SPECIALNETS"]
    for entry in net_entries(lines, first_special, last_special):
        for layer, x1, y1, x2, y2 in special_boxes(entry, vias, layers):
            layers[layer].add(entry_name(entry), (x1, y1, x2, y2))

    entries = net_entries(lines, *marks["NETS"])
    new_boxes = {name: [] for name in layers}
    for entry in entries:
        text = " ".join(line.strip() for line in entry)
        if "+ ROUTED" not in text:
            continue
        name = entry_name(entry)
        new = name in spliced
        for layer, x1, y1, x2, y2 in shape_boxes(held_shapes(entry, widths, directions, rules), vias, layers):
            index = layers[layer].add(name, (x1, y1, x2, y2))
            if new:
                new_boxes[layer].append(index)

    patches = {}
    report = []
    for name, layer in layers.items():
        found = mended = left = 0
        for index in new_boxes[name]:
            for other, su in layer.corner_pairs(index):
                found += 1
                done = False
                # lengthen the new end first, then the held one
                for grown, towards, sign in ((index, other, su), (other, index, -su)):
                    box = layer.boxes[grown]
                    target = layer.boxes[towards]
                    if sign > 0:
                        new = [box[0], box[1], max(box[2], target[0] + OVERLAP), box[3]]
                    else:
                        new = [min(box[0], target[2] - OVERLAP), box[1], box[2], box[3]]
                    closed = layer.close_gap(grown, list(new), sign)
                    if not layer.allowed(grown, new, macros):
                        new = closed
                    if layer.allowed(grown, new, macros):
                        old = layer.boxes[grown]
                        patch = [new[0], new[1], old[0], new[3]] if sign < 0 else [old[2], new[1], new[2], new[3]]
                        layer.grow(grown, new)
                        patches.setdefault(layer.nets[grown], []).append((name, layer.xy(patch)))
                        done = True
                        break
                if done:
                    mended += 1
                else:
                    left += 1
        report.append("%s %d pairs, %d mended, %d without room" % (name, found, mended, left))

    first_net, last_net = marks["NETS"]
    out = lines[:first_net + 1]
    for entry in entries:
        name = entry_name(entry)
        if name in patches:
            entry = list(entry)
            last = entry[-1].rstrip()
            if not last.endswith(";"):
                raise SystemExit("eco_def: unterminated net " + name)
            entry[-1] = last[:-1].rstrip()
            for layer, (x1, y1, x2, y2) in patches[name]:
                x, y = (x1 + x2) // 2, (y1 + y2) // 2
                entry.append("      NEW %s ( %d %d ) RECT ( %d %d %d %d )" % (layer, x, y, x1 - x, y1 - y, x2 - x, y2 - y))
            entry[-1] += " ;"
        out += entry
    out += lines[last_net:]
    open(out_def, "w").write("\n".join(out))
    print("eco_def mend: " + "; ".join(report))


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    elif len(sys.argv) >= 7 and sys.argv[1] == "mend":
        mend(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
