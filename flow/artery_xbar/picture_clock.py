#!/usr/bin/env python3
"""Draws the top's clock trunk as a PNG, with no text: the die and the slices' outlines in
black, the fences (regions) as grey boxes, and for every clock net that the clk port or a clock
buffer outside the groups drives, a straight line from the driver to each sink. Buffers that
drive other clock buffers and their lines are red, the other buffers and lines orange, sinks in
a group blue. Reads a DEF of the top and the LEFs that give the cells' sizes, and renders with
KLayout's Python module (run it with $PYTHON_EXE). The later layers are drawn over the earlier: buffers over lines,
lines over the outlines and fences.

usage: picture_clock.py DEF OUT.png LEF...
"""
import re
import sys

NAME_MASTER = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SCALE = 3.0  # pixels an um


def sizes(lefs):
    """Each macro's size, and the centre of the first shape of each of its pins, in um."""
    found = {}
    pins = {}
    macro = pin = None
    for path in lefs:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    found[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 5 and words[0] == "RECT" and (macro, pin) not in pins:
                    x_low, y_low, x_high, y_high = (float(word) for word in words[1:5])
                    pins[macro, pin] = ((x_low + x_high) / 2, (y_low + y_high) / 2)
                elif macro and words[:1] == ["END"] and words[1:2] == [pin]:
                    pin = None
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return found, pins


def statements(handle, end):
    """The section's statements up to END name, each as one string from '-' to ';'."""
    text = []
    for line in handle:
        if line.startswith(end):
            break
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"units": None, "die": None, "regions": {}, "cells": {}, "pins": {}, "clock_nets": {},
              "grouped": set()}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif line.startswith("REGIONS"):
                for statement in statements(handle, "END REGIONS"):
                    numbers = [int(value) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                               for value in pair]
                    name = statement.split()[1]
                    design["regions"].setdefault(name, []).append(numbers[:4])
            elif line.startswith("COMPONENTS"):
                for statement in statements(handle, "END COMPONENTS"):
                    match, place = NAME_MASTER.match(statement), PLACE.search(statement)
                    if match and place:
                        design["cells"][match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)),
                                                           place.group(3) or "N")
            elif line.startswith("PINS"):
                for statement in statements(handle, "END PINS"):
                    place = PLACE.search(statement)
                    if place:
                        design["pins"][statement.split()[1]] = (int(place.group(1)), int(place.group(2)))
            elif line.startswith("NETS"):
                for statement in statements(handle, "END NETS"):
                    if "+ USE CLOCK" not in statement:
                        continue
                    design["clock_nets"][statement.split()[1]] = CONNECTION.findall(statement.split("+")[0])
            elif line.startswith("GROUPS"):
                for statement in statements(handle, "END GROUPS"):
                    design["grouped"].update(word for word in statement.split("+")[0].split()[2:])
    return design


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, out_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    size_of, pin_of = sizes(lefs)
    design = read_def(def_path)
    units, die = design["units"], design["die"]
    if units is None or die is None or not design["cells"] or not design["clock_nets"]:
        sys.exit(f"picture_clock: no units, die area, placed components or clock nets in {def_path}")
    cells = design["cells"]

    def centre(instance, pin):
        if instance == "PIN":
            if pin not in design["pins"]:
                sys.exit(f"picture_clock: no placed pin {pin}")
            x, y = design["pins"][pin]
            return x / units, y / units
        master, x, y, orientation = cells[instance]
        if master not in size_of:
            sys.exit(f"picture_clock: no LEF size for {master}")
        width, height = size_of[master]
        if not master.startswith("port_slice"):
            return x / units + width / 2, y / units + height / 2
        # a slice's pin where its LEF puts it, in the slice's orientation
        if (master, pin) not in pin_of:
            sys.exit(f"picture_clock: no LEF shape for {master} pin {pin}")
        px, py = pin_of[master, pin]
        px, py = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py),
                  "FS": (px, height - py)}.get(orientation, (None, None))
        if px is None:
            sys.exit(f"picture_clock: orientation {orientation} of {instance} is not drawn")
        return x / units + px, y / units + py

    # driver of each clock net: the clk port or an output pin of a buffer or clock gate
    drawn = []
    trunk = set()
    for net, connections in design["clock_nets"].items():
        drivers = [(instance, pin) for instance, pin in connections
                   if (instance == "PIN") or pin in ("Y", "GCLK")]
        if len(drivers) != 1:
            sys.exit(f"picture_clock: clock net {net} has {len(drivers)} drivers")
        driver = drivers[0]
        if driver[0] != "PIN" and driver[0] in design["grouped"]:
            continue
        sinks = [connection for connection in connections if connection != driver]
        drawn.append((driver, sinks))
        if any(pin == "A" for _, pin in sinks):
            trunk.add(driver[0])
    if not drawn:
        sys.exit("picture_clock: no clock net driven from outside the groups")

    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("clock_trunk")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(
        ["fence", "outline", "slice", "branch", "trunk", "sink", "branch_cell", "trunk_cell"], 1)}

    def box(x_low, y_low, x_high, y_high):
        return kdb.DBox(x_low, y_low, x_high, y_high)

    def frame(layer, x_low, y_low, x_high, y_high, width):
        for shape in (box(x_low, y_low, x_high, y_low + width), box(x_low, y_high - width, x_high, y_high),
                      box(x_low, y_low, x_low + width, y_high), box(x_high - width, y_low, x_high, y_high)):
            top.shapes(layers[layer]).insert(shape)

    x0, y0, x1, y1 = (value / units for value in die)
    frame("outline", x0, y0, x1, y1, 1.0)
    for boxes in design["regions"].values():
        for corners in boxes:
            top.shapes(layers["fence"]).insert(box(*(value / units for value in corners)))
    for name, (master, x, y, _) in cells.items():
        if master.startswith("port_slice"):
            w, h = size_of[master]
            frame("slice", x / units, y / units, x / units + w, y / units + h, 0.6)
    for driver, sinks in drawn:
        kind = "trunk" if driver[0] in trunk or driver[0] == "PIN" else "branch"
        start = centre(*driver)
        for sink in sinks:
            end = centre(*sink)
            top.shapes(layers[kind]).insert(kdb.DPath([kdb.DPoint(*start), kdb.DPoint(*end)], 0.8))
            if sink[0] in design["grouped"]:
                top.shapes(layers["sink"]).insert(box(end[0] - 1.2, end[1] - 1.2, end[0] + 1.2, end[1] + 1.2))
        if driver[0] != "PIN":
            half = 4.0 if kind == "trunk" else 2.5
            top.shapes(layers[kind + "_cell"]).insert(box(start[0] - half, start[1] - half, start[0] + half, start[1] + half))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    colours = {"outline": 0x000000, "fence": 0xdddddd, "slice": 0x000000, "trunk": 0xd1261f,
               "branch": 0xe08a1e, "trunk_cell": 0xd1261f, "branch_cell": 0xe08a1e, "sink": 0x1f4fd1}
    for name, layer in layers.items():
        properties = klay.LayerProperties()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(x0 - 2, y0 - 2, x1 + 2, y1 + 2))
    view.save_image(out_path, round((x1 - x0) * SCALE), round((y1 - y0) * SCALE))
    print(f"picture_clock: {len(drawn)} clock nets drawn, {len(trunk)} trunk buffers outside the groups")


if __name__ == "__main__":
    main()
