#!/usr/bin/env python3
"""Draws the urgent-port revision around its new cells as an SVG, with no text: base cells
grey, the change's logic red, its flops blue, the slices' outlines as boxes. Reads the revision's DEF
and the LEFs that give the cells' sizes.

usage: picture_eco.py DEF OUT.svg LEF...
"""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def sizes(lefs):
    found = {}
    macro = None
    for path in lefs:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    found[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return found


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, out_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    size_of = sizes(lefs)
    units = None
    cells = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, _ = match.groups()
                    cells.append((name, master, int(x) / units, int(y) / units))
    if units is None or not cells:
        sys.exit(f"picture_eco: no units or no placed components in {def_path}")
    missing = sorted({master for _, master, _, _ in cells if master not in size_of})
    if missing:
        sys.exit(f"picture_eco: no LEF size for {', '.join(missing[:5])}")

    def new(name):
        return name.startswith("eco_") or name.startswith("u_config.urgent")

    changed = [cell for cell in cells if new(cell[0])]
    if not changed:
        sys.exit("picture_eco: no cell of the change in the DEF")
    # the window holds the cluster beside the arbiters; the URGENT flops and their keeper
    # sit beside the configuration bus and are counted, not drawn
    xs = sorted(x for _, _, x, _ in changed)
    ys = sorted(y for _, _, _, y in changed)
    mx, my = xs[len(xs) // 2], ys[len(ys) // 2]
    cluster = [cell for cell in changed if abs(cell[2] - mx) < 40 and abs(cell[3] - my) < 40]
    x0 = min(x for _, _, x, _ in cluster) - 5
    y0 = min(y for _, _, _, y in cluster) - 5
    x1 = max(x + size_of[m][0] for _, m, x, _ in cluster) + 5
    y1 = max(y + size_of[m][1] for _, m, _, y in cluster) + 5
    outside = len(changed) - len(cluster)
    scale = 20.0
    width, height = (x1 - x0) * scale, (y1 - y0) * scale
    shapes = []
    for name, master, x, y in cells:
        w, h = size_of[master]
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        if master.startswith("port_slice"):
            style = 'fill="none" stroke="black" stroke-width="2"'
        elif new(name):
            style = 'fill="#1f4fd1"' if master.startswith("SDF") else 'fill="#d1261f"'
        else:
            style = 'fill="#c8c8c8" stroke="#8c8c8c" stroke-width="0.3"'
        shapes.append(f'<rect x="{(x - x0) * scale:.1f}" y="{(y1 - y - h) * scale:.1f}" '
                      f'width="{w * scale:.1f}" height="{h * scale:.1f}" {style}/>')
    with open(out_path, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}" '
                  f'viewBox="0 0 {width:.0f} {height:.0f}">\n')
        out.write('<rect width="100%" height="100%" fill="white"/>\n')
        out.write("\n".join(shapes) + "\n")
        out.write("</svg>\n")
    print(f"picture_eco: {len(cluster)} of {len(changed)} new cells in {x1 - x0:.0f} x {y1 - y0:.0f} um, "
          f"{outside} outside, {len(shapes)} cells drawn")


if __name__ == "__main__":
    main()
