#!/usr/bin/env python3
"""Rewrite the routed DEF's short zero-extension wire ends so that the GDS recipe draws the
database's metal.

The detailed router ends some wires with a step shorter than half the wire width whose last
point has an explicit extension of 0, for example

    VIA23 ( 118560 * ) ( 118557 * 0 )

In the database the two segments are separate shapes: the long one keeps its default extension
of half a width past 118560, so the metal reaches 118551, and the 3 nm step adds nothing to it.
The GDS recipe's DEF reader joins the short step onto the long segment and ends the joined path at
118557 with no extension, so the GDS lacks the last 6 nm that the database holds. Dropping the
last point gives exactly the database's metal: the long segment with its default extension
covers the short step wherever the step is at most half a width.

The router's patches (RECT after a point) pass through as they are.

Usage: def_wire_ends.py IN.def OUT.def TECH.lef
Prints the number of ends rewritten; fails on a route token it does not know.
"""
import re
import sys


def layer_half_widths(lef_path):
    """Half the default width of each routing layer, in microns."""
    with open(lef_path) as lef:
        text = lef.read()
    widths = {}
    for block in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.M | re.S):
        body = block.group(2)
        if re.search(r"^\s*TYPE ROUTING\b", body, re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            if width:
                widths[block.group(1)] = float(width.group(1))
    return widths


def via_layers(def_text, lef_path):
    """The two metals of each via of the technology LEF and of the DEF's VIAS section."""
    metals = set(layer_half_widths(lef_path))
    vias = {}
    with open(lef_path) as lef:
        lef_text = lef.read()
    blocks = [(m.group(1), m.group(2)) for m in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1\b", lef_text, re.M | re.S)]
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        blocks += [(m.group(1), m.group(2)) for m in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S)]
    for name, body in blocks:
        found = []
        for layer in re.findall(r"\b(M\d|Pad)\b", body):
            if layer in metals and layer not in found:
                found.append(layer)
        if len(found) == 2:
            vias[name] = found
    return vias


TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|[^\s()]+")


def main():
    src, dst, lef = sys.argv[1:4]
    half = {}
    units = None
    with open(src) as f:
        text = f.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit("def_wire_ends: no UNITS in " + src)
    units = int(match.group(1))
    for name, width in layer_half_widths(lef).items():
        half[name] = int(round(width * units / 2))
    vias = via_layers(text, lef)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit("def_wire_ends: no NETS section in " + src)
    nets = text[start:end]
    out = []
    rewritten = 0
    # one net statement at a time, from its '-' to its ';'
    pos = 0
    for stmt in re.finditer(r"(\n\s*- [^;]*;)", nets):
        out.append(nets[pos:stmt.start()])
        body = stmt.group(1)
        routed = re.search(r"\+ ROUTED ", body)
        if not routed:
            out.append(body)
            pos = stmt.end()
            continue
        head, wiring = body[:routed.start()], body[routed.start():]
        tokens = [(m.group(0), m) for m in TOKEN.finditer(wiring)]
        keep = [True] * len(tokens)
        replace = {}        # token index: the point's new text
        layer = None
        points = []         # (x, y, token index, extension) of this path's points so far, '*' resolved
        rect = 0            # numbers of a patch (RECT ( dx1 dy1 dx2 dy2 )) still to pass over
        for i, (tok, m) in enumerate(tokens):
            if rect:
                if not re.fullmatch(r"-?\d+", tok):
                    sys.exit(f"def_wire_ends: patch with {tok!r} among its numbers in {body[:80]!r}")
                rect -= 1
                continue
            if tok == "RECT":
                # a patch of the layer's metal at the last point; it ends no wire and moves no point
                rect = 4
                continue
            if m.group(1) is not None:
                x = points[-1][0] if m.group(1) == "*" else int(m.group(1))
                y = points[-1][1] if m.group(2) == "*" else int(m.group(2))
                ext = m.group(3)
                nxt = tokens[i + 1][0] if i + 1 < len(tokens) else ";"
                short = False
                if ext is not None and int(ext) == 0 and points and points[-1][2] == i - 1 and layer in half:
                    step = abs(x - points[-1][0]) + abs(y - points[-1][1])
                    short = 0 < step <= half[layer]
                if short and nxt in ("NEW", ";", "+") and points[-1][3] is None and len(points) == 1:
                    # The step is the whole path: its metal runs from half a width before its first
                    # point to its end. Dropping the end would leave a lone point, which the reader
                    # draws as nothing, so the path is written from that start with no extensions.
                    x0, y0 = points[0][0], points[0][1]
                    sx = (x > x0) - (x < x0)
                    sy = (y > y0) - (y < y0)
                    replace[points[0][2]] = "( %d %d 0 )" % (x0 - sx * half[layer], y0 - sy * half[layer])
                    rewritten += 1
                    points.append((x, y, i, ext))
                    continue
                if short and nxt in ("NEW", ";", "+") and points[-1][3] is None:
                    # the wire ends here: the previous point's default extension covers the step
                    keep[i] = False
                    rewritten += 1
                    continue
                if short and len(points) >= 2 and (nxt in vias or nxt in ("NEW", ";", "+")):
                    r, q = points[-2], points[-1]
                    if (r[0] == q[0] == x) or (r[1] == q[1] == y):
                        # The wire runs straight on through the previous point, which goes. At a
                        # via the via's pad, longer than half a width, covers the extension past
                        # the dropped point; at an end whose previous point had no extension of
                        # its own, the joined wire ends where the step did.
                        keep[q[2]] = False
                        points.pop()
                        rewritten += 1
                points.append((x, y, i, ext))
            elif tok in ("+", "ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", ";"):
                points = []
                layer = None
            elif layer is None and tok in half:
                layer = tok
            elif tok in vias:
                # the wire goes on from the via's other metal
                if layer not in vias[tok]:
                    sys.exit(f"def_wire_ends: via {tok} does not touch {layer} in {body[:80]!r}")
                layer = [m for m in vias[tok] if m != layer][0]
            elif tok == "TAPER" or (tok == "TAPERRULE") or (i > 0 and tokens[i - 1][0] == "TAPERRULE"):
                pass  # width changes keep the layer; a rule's width is never below the default
            elif tok in ("USE", "SIGNAL", "CLOCK", "POWER", "GROUND", "SOURCE", "TIMING", "NETLIST", "DIST", "WEIGHT") or tok.isdigit():
                pass
            else:
                sys.exit(f"def_wire_ends: unknown route token {tok!r} in {body[:80]!r}")
        rebuilt = []
        last_end = 0
        for j, ((tok, m), k) in enumerate(zip(tokens, keep)):
            if not k:
                rebuilt.append(wiring[last_end:m.start()].rstrip(" "))
                last_end = m.end()
            elif j in replace:
                rebuilt.append(wiring[last_end:m.start()] + replace[j])
                last_end = m.end()
        rebuilt.append(wiring[last_end:])
        out.append(head + "".join(rebuilt))
        pos = stmt.end()
    out.append(nets[pos:])
    with open(dst, "w") as f:
        f.write(text[:start] + "".join(out) + text[end:])
    print(f"def_wire_ends: {rewritten} short zero-extension wire ends rewritten")


if __name__ == "__main__":
    main()
