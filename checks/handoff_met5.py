# Hand-off met5 shapes against the release before a metal ECO

import re
import sys

USAGE = "usage: handoff_met5.py BASE_LEF ECO_LEF EDITS REPORT"

# A changed shape must overlap the box of a net's edited wires grown by this much (um)
# The abstract merges shapes closer than their spacing, so a changed rectangle can run on along a strap.
REACH = 5.0


def met5_rects(path):
    """Every met5 rectangle of the macro's pins and obstructions, as a sorted list."""
    rects = []
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("END", "PORT", "OBS", "PIN", "MACRO"):
                layer = None if words[0] in ("END", "PORT", "OBS") else layer
            elif layer == "met5" and words[0] == "RECT":
                values = re.findall(r"-?\d+(?:\.\d+)?", line)
                if len(values) != 4:
                    raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
                rects.append(tuple(round(float(value), 3) for value in values))
            elif layer == "met5" and words[0] not in ("WIDTH", "SPACING", "EXCEPTPGNET", "DESIGNRULEWIDTH"):
                raise ValueError(f"{path}:{number}: met5 shape that is not a rectangle: '{line.strip()}'")
    if not rects:
        raise ValueError(f"{path} has no met5 rectangle")
    return sorted(rects)


def edit_sites(path):
    """The box of each net's edited wires, in um, from the ECO's edit list."""
    sites = {}
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "net":
                net = words[1]
                continue
            points = re.findall(r"\( (\S+) (\S+) \)", line)
            last_x = last_y = None
            for x_text, y_text in points:
                x = float(x_text) / 1000 if x_text != "*" else last_x
                y = float(y_text) / 1000 if y_text != "*" else last_y
                box = sites.get(net, (x, y, x, y))
                sites[net] = (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
                last_x, last_y = x, y
    if not sites:
        raise ValueError(f"{path} names no edited wire")
    return sites


def site_of(rect, sites):
    for net, (x0, y0, x1, y1) in sites.items():
        if rect[0] <= x1 + REACH and rect[2] >= x0 - REACH and rect[1] <= y1 + REACH and rect[3] >= y0 - REACH:
            return net
    return None


def main(argv):
    if len(argv) != 5:
        sys.exit(USAGE)
    base_lef, eco_lef, edits, report = argv[1:]
    try:
        base = met5_rects(base_lef)
        eco = met5_rects(eco_lef)
        sites = edit_sites(edits)
    except (OSError, ValueError) as error:
        print(f"[handoff_met5] {error}")
        print("FAIL: met5 shapes not compared")
        return 1
    print(f"[handoff_met5] {len(base)} met5 rectangles in {base_lef}, {len(eco)} in {eco_lef}")

    # List each rectangle that only one of the two abstracts has
    removed = sorted(set(base) - set(eco))
    added = sorted(set(eco) - set(base))
    outside = 0
    with open(report, "w") as handle:
        handle.write(f"# met5 rectangles of {eco_lef} against {base_lef} (um)\n")
        handle.write(f"# {'change':8s} {'x1':>9s} {'y1':>9s} {'x2':>9s} {'y2':>9s}  site\n")
        for change, rects in (("removed", removed), ("added", added)):
            for rect in rects:
                net = site_of(rect, sites)
                if net is None:
                    outside += 1
                handle.write(f"{change:10s} {rect[0]:9.3f} {rect[1]:9.3f} {rect[2]:9.3f} {rect[3]:9.3f}  "
                             f"{net or 'OUTSIDE every edited net'}\n")
    print(f"[handoff_met5] {len(removed)} rectangles removed, {len(added)} added, {outside} outside the edited nets "
          f"(list in {report})")
    if outside:
        print(f"FAIL: {outside} met5 rectangles changed away from the edited nets")
        return 1
    print("PASS: every changed met5 rectangle lies at a net that the ECO edits")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
