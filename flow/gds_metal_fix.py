# Metal patches on M2 and M3 that the detailed router leaves out, added to the streamed GDS.
#
# Run by KLayout (klayout -b -r flow/gds_metal_fix.py -rd in_gds=... -rd out_gds=... -rd def_file=...
# -rd lef_files="...") or by Python with the klayout module and the same names as key=value arguments.
#
# The router reads the technology LEF's M2 and M3 minimum size (0.037 x 0.018 um) and area
# (0.000666 um2), but leaves two kinds of short shapes that break the kit's layout rules:
#
# * Via-only pads. A VIA12 under a VIA23 with no M2 wire between them leaves an M2 of 28 x 18 nm,
#   the two vias' pads over each other, whose ends stand exactly 5 nm past the V1 cut. The V1
#   needs an M2 end cap of more than 5 nm on one side (the kit's rule V1.M2.EN.2; also the LEF's
#   minimum size and area, which the pad does not meet). Each such M2 is lengthened along its
#   track to the LEF's minimum size, 38 nm, by 5 nm at each end, or 10 nm at one end where the
#   other has no room.
# * Diagonal line ends. Two wire or pad ends on neighbouring tracks that end past each other by
#   less than 9 nm, or exactly meet, leave their corners under the kit's 20 nm corner-to-corner
#   spacing (M2.S.6, M3.S.6). One of the two ends is lengthened along its track until the two run side by side
#   for 2 nm, where they stand at the tracks' own 18 nm spacing, with the lengthened shape at
#   least 38 nm long.
#
# A lengthening is kept only if its shape stays 31 nm from every other shape on its own track
# (the end-to-end spacing of short ends), 20 nm corner to corner from shapes on other tracks, and
# 0.1 um from every macro's outline, and only shapes of the routing are lengthened, never one that
# touches a cell's own metal; otherwise the next choice is tried, and an end with no
# choice left is counted and left as it is. The patches join only the metal of their own shape,
# so connectivity is unchanged; they go into the design's top cell as plain rectangles.
#
# Prints one line of counts per layer and fails on a missing input.

import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

NM = 4  # GDS units per nm (database unit 0.25 nm)
TRACK_GAP = 18 * NM
END_TO_END = 31 * NM
CORNER = 20 * NM
MACRO_KEEP = 100 * NM
MIN_LENGTH = 38 * NM
CAP = 5 * NM


def arguments():
    names = ("in_gds", "out_gds", "def_file", "lef_files")
    values = {}
    for name in names:
        if name in globals():
            values[name] = globals()[name]
    for arg in sys.argv[1:]:
        if "=" in arg:
            key, value = arg.split("=", 1)
            values[key] = value
    missing = [n for n in names if n not in values]
    if missing:
        sys.exit("gds_metal_fix: missing " + ", ".join(missing))
    return values


def macro_boxes(def_file, lef_files, dbu):
    """Outlines of the placed blocks whose layout the GDS leaves empty, in GDS units."""
    sizes = {}
    for lef in lef_files.split():
        with open(lef) as f:
            text = f.read()
        for m in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            if re.search(r"^\s*CLASS BLOCK", m.group(2), re.M):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", m.group(2))
                sizes[m.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        sys.exit("gds_metal_fix: no block macro in the LEF files")
    boxes = []
    with open(def_file) as f:
        text = f.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    comps = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for m in re.finditer(r"- (\S+) (\S+)\s+(?:\+ \w+ \S+\s+)*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", comps):
        master = m.group(2)
        if master not in sizes:
            continue
        w, h = sizes[master]
        if m.group(5) in ("E", "W", "FE", "FW"):
            w, h = h, w
        x = int(m.group(3)) / units
        y = int(m.group(4)) / units
        boxes.append(db.Box(int(round(x / dbu)), int(round(y / dbu)),
                            int(round((x + w) / dbu)), int(round((y + h) / dbu))))
    return boxes


class Track:
    """The boxes of one metal layer in a coordinate frame where the layer's tracks run along u."""

    def __init__(self, region, horizontal, held):
        self.horizontal = horizontal
        self.boxes = []
        self.held = []  # shapes that touch a cell's own metal are never lengthened
        held_boxes = set((p.bbox().left, p.bbox().bottom, p.bbox().right, p.bbox().top) for p in held.each())
        for poly in region.each():
            b = poly.bbox()
            self.boxes.append(self.to_uv(b))
            self.held.append((b.left, b.bottom, b.right, b.top) in held_boxes)
        self.bucket = 400 * NM
        self.grid = {}
        for i, b in enumerate(self.boxes):
            self.index(i, b)

    def to_uv(self, b):
        # (u0, v0, u1, v1): u along the track, v across it
        if self.horizontal:
            return [b.left, b.bottom, b.right, b.top]
        return [b.bottom, b.left, b.top, b.right]

    def to_box(self, b):
        if self.horizontal:
            return db.Box(b[0], b[1], b[2], b[3])
        return db.Box(b[1], b[0], b[3], b[2])

    def keys(self, b, margin=0):
        for ku in range((b[0] - margin) // self.bucket, (b[2] + margin) // self.bucket + 1):
            for kv in range((b[1] - margin) // self.bucket, (b[3] + margin) // self.bucket + 1):
                yield (ku, kv)

    def index(self, i, b):
        for key in self.keys(b):
            self.grid.setdefault(key, set()).add(i)

    def near(self, b, margin):
        found = set()
        for key in self.keys(b, margin):
            found |= self.grid.get(key, set())
        return found

    def allowed(self, i, new, macros):
        """True if box i grown to `new` keeps every spacing that this script guards."""
        for j in self.near(new, END_TO_END + CORNER):
            if j == i:
                continue
            o = self.boxes[j]
            gap = max(o[0] - new[2], new[0] - o[2])
            dv = max(o[1] - new[3], new[1] - o[3], 0)
            if dv == 0 and gap < END_TO_END:
                return False  # on the same track, or touching
            if gap >= 0 and dv > 0 and gap * gap + dv * dv < CORNER * CORNER:
                return False  # diagonal corners, also where the two ends meet exactly
            if gap < 0 and dv < TRACK_GAP:
                return False
        grown = self.to_box(new)
        for m in macros:
            if grown.enlarged(MACRO_KEEP, MACRO_KEEP).overlaps(m) or grown.enlarged(MACRO_KEEP, MACRO_KEEP).inside(m):
                return False
        return True

    def grow(self, i, new):
        self.boxes[i] = new
        self.index(i, new)


def fix_end_caps(track, cuts, macros):
    """Lengthen M2 pads whose cut has no end cap of more than 5 nm."""
    fixed = left = 0
    for cut in cuts.each():
        c = track.to_uv(cut.bbox())
        owners = [i for i in track.near(c, 0)
                  if track.boxes[i][0] <= c[0] and track.boxes[i][2] >= c[2]
                  and track.boxes[i][1] <= c[1] and track.boxes[i][3] >= c[3]]
        if len(owners) != 1:
            continue
        i = owners[0]
        b = track.boxes[i]
        if track.held[i]:
            continue  # a cell's own via and metal
        if max(c[0] - b[0], b[2] - c[2]) > CAP:
            continue
        length = b[2] - b[0]
        cap_lo, cap_hi = c[0] - b[0], b[2] - c[2]
        both = max((MIN_LENGTH - length + 1) // 2, 2 * CAP - max(cap_lo, cap_hi), 0)
        high = max(MIN_LENGTH - length, 2 * CAP - cap_hi)
        low = max(MIN_LENGTH - length, 2 * CAP - cap_lo)
        choices = ([b[0] - both, b[1], b[2] + both, b[3]],
                   [b[0], b[1], b[2] + high, b[3]],
                   [b[0] - low, b[1], b[2], b[3]])
        for new in choices:
            if track.allowed(i, new, macros):
                track.grow(i, new)
                fixed += 1
                break
        else:
            left += 1
    return fixed, left


def fix_corners(track, macros):
    """Lengthen one of two diagonal ends whose corners stand under 20 nm apart."""
    fixed = left = 0
    for i in range(len(track.boxes)):
        a = track.boxes[i]
        for j in track.near(a, CORNER):
            if j <= i:
                continue
            b = track.boxes[j]
            gap = max(b[0] - a[2], a[0] - b[2])
            dv = max(b[1] - a[3], a[1] - b[3], 0)
            if not (gap >= 0 and dv > 0 and gap * gap + dv * dv < CORNER * CORNER):
                continue
            done = False
            for k, other in ((i, b), (j, a)):
                if track.held[k]:
                    continue
                s = track.boxes[k]
                if s[2] <= other[0]:
                    new = [s[0], s[1], max(other[0] + 2 * NM, s[0] + MIN_LENGTH), s[3]]
                else:
                    new = [min(other[2] - 2 * NM, s[2] - MIN_LENGTH), s[1], s[2], s[3]]
                new = [min(new[0], s[0]), s[1], max(new[2], s[2]), s[3]]
                if track.allowed(k, new, macros):
                    track.grow(k, new)
                    done = True
                    break
            if done:
                fixed += 1
            else:
                left += 1
            a = track.boxes[i]
    return fixed, left


def main():
    args = arguments()
    ly = db.Layout()
    ly.read(args["in_gds"])
    top = ly.top_cell()
    if abs(ly.dbu - 0.00025) > 1e-9:
        sys.exit("gds_metal_fix: expected a database unit of 0.25 nm, found %g um" % ly.dbu)
    macros = macro_boxes(args["def_file"], args["lef_files"], ly.dbu)
    report = []
    for metal, cut, horizontal, name in ((20, 21, True, "M2"), (30, None, False, "M3")):
        layer = ly.layer(metal, 0)
        region = db.Region(top.begin_shapes_rec(layer)).merged()
        if region.is_empty():
            sys.exit("gds_metal_fix: no %s in %s" % (name, args["in_gds"]))
        for poly in region.each():
            if not poly.is_box():
                sys.exit("gds_metal_fix: %s shape that is not a rectangle at %s" % (name, poly.bbox()))
        inside = top.begin_shapes_rec(layer)
        inside.min_depth = 1
        inside.unselect_cells("VIA_*")  # the vias' own cells belong to the routing
        held = region.interacting(db.Region(inside))
        track = Track(region, horizontal, held)
        before = [list(b) for b in track.boxes]
        caps = (0, 0)
        if cut is not None:
            cuts = db.Region(top.begin_shapes_rec(ly.layer(cut, 0)))
            caps = fix_end_caps(track, cuts, macros)
        corners = (0, 0)
        for _ in range(2):
            found = fix_corners(track, macros)
            corners = (corners[0] + found[0], found[1])
        patches = db.Region()
        for old, new in zip(before, track.boxes):
            if old != new:
                patches.insert(track.to_box(new))
        patches = (patches - region).merged()
        top.shapes(layer).insert(patches)
        report.append("%s: %d end caps lengthened, %d without room; %d corner pairs mended, %d without room; "
                      "%d patches; %d shapes touch cells' own metal and are left as they are"
                      % (name, caps[0], caps[1], corners[0], corners[1], patches.count(), sum(track.held)))
    ly.write(args["out_gds"])
    for line in report:
        print("gds_metal_fix: " + line)


main()
