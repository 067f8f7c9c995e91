#!/usr/bin/env python3
"""Compare the routing of two GDS files of the block layer by layer, supply nets apart."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

SUPPLY_NETS = {"VDD", "VSS"}
# The DEF reader stores each wire's net name under this GDS property
NET_PROPERTY = 1
VIA_PREFIX = "VIA_"


def routing_layers(lyt):
    """Metal and via layers with their GDS numbers, from the .lyt's DEF layer map."""
    text = Path(lyt).read_text()
    layers = {}
    for name, layer, datatype in re.findall(r"'(M\d|V\d) : (\d+)/(\d+)'", text):
        if name != "V0":
            layers[name] = (int(layer), int(datatype))
    if not layers:
        sys.exit(f"no metal or via layers in the layer map of {lyt}")
    return layers


def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        sys.exit(f"{path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        sys.exit(f"{path}: top cells {' '.join(tops) or 'none'}, not {top_name} alone")
    return layout


def raw_region(shapes=None):
    # Shapes are compared one by one as drawn, never merged with their neighbours
    region = db.Region() if shapes is None else db.Region(shapes)
    region.merged_semantics = False
    return region


def layer_index(layout, numbers):
    index = layout.find_layer(db.LayerInfo(*numbers))
    return layout.insert_layer(db.LayerInfo(*numbers)) if index is None else index


def routing(layout, top_name, layers):
    """Shapes of the top cell and its vias per layer, as supply, signal and unnamed regions."""
    top = layout.cell(top_name)
    indexes = {name: layer_index(layout, numbers) for name, numbers in layers.items()}
    regions = {}
    for name, index in indexes.items():
        parts = {"supply": raw_region(), "signal": raw_region(), "unnamed": raw_region()}
        for shape in top.shapes(index).each():
            if not (shape.is_box() or shape.is_polygon() or shape.is_path()):
                continue
            net = shape.property(NET_PROPERTY)
            kind = "unnamed" if net is None else "supply" if str(net) in SUPPLY_NETS else "signal"
            parts[kind].insert(shape.polygon)
        regions[name] = parts

    # A via is taken as one shape per layer, the outline of its cuts or of its
    # pads, so that a via array counts once. Vias carry no net name, and each
    # goes with the supply if it overlaps supply metal. A signal via on a
    # supply wire would be a short, which the router's DRC reports.
    outlines = {}
    for cell in layout.each_cell():
        if cell.name.startswith(VIA_PREFIX):
            outlines[cell.cell_index()] = [(name, cell.bbox_per_layer(index))
                                           for name, index in indexes.items() if not cell.bbox_per_layer(index).empty()]
    via_shapes = {name: raw_region() for name in indexes}
    for instance in top.each_inst():
        for name, box in outlines.get(instance.cell_index, ()):
            via_shapes[name].insert(box.transformed(instance.cplx_trans))
    for name, shapes in via_shapes.items():
        if name.startswith("M"):
            metals = [name]
        else:
            level = int(name[1:])
            metals = [metal for metal in (f"M{level}", f"M{level + 1}") if metal in indexes]
        supply_metal = raw_region()
        for metal in metals:
            supply_metal += regions[metal]["supply"]
        on_supply = shapes.overlapping(supply_metal)
        on_supply.merged_semantics = False
        regions[name]["supply"] += on_supply
        regions[name]["signal"] += shapes.not_in(on_supply)
    return regions


def damage(arguments):
    """A copy of a GDS with known faults, for the comparison to reject."""
    layers = routing_layers(arguments.lyt)
    layout = read_gds(arguments.gds, arguments.top)
    top = layout.cell(arguments.top)
    faults = []

    def first_shape(layer, supply):
        for shape in top.shapes(layer_index(layout, layers[layer])).each():
            net = shape.property(NET_PROPERTY)
            if net is not None and (str(net) in SUPPLY_NETS) == supply:
                return shape
        sys.exit(f"{arguments.gds}: no {'supply' if supply else 'signal'} shape on {layer} to damage")

    # A grid stripe moved on M8, a supply wire taken out on M2, and a signal
    # wire on M5 widened, which alone is allowed
    shape = first_shape("M8", True)
    shape.transform(db.Trans(0, 400))
    faults.append("M8: supply")
    first_shape("M2", True).delete()
    faults.append("M2: supply")
    shape = first_shape("M5", False)
    shape.box = shape.bbox().enlarged(0, 4)
    layout.write(arguments.output)
    print("\n".join(faults))


def compare(arguments):
    layers = routing_layers(arguments.lyt)
    frozen = set(arguments.frozen)
    unknown = frozen - set(layers)
    if unknown:
        sys.exit(f"frozen layers not in the layer map: {' '.join(sorted(unknown))}")
    base = routing(read_gds(arguments.base, arguments.top), arguments.top, layers)
    eco = routing(read_gds(arguments.eco, arguments.top), arguments.top, layers)

    lines = [f"base {arguments.base}", f"eco  {arguments.eco}", "",
             f"{'layer':6} {'base supply':>12} {'added':>7} {'removed':>8} {'base signal':>12} {'added':>7} {'removed':>8}"]
    misses = []
    totals = Counter()
    for name in sorted(layers, key=lambda layer: (int(layer[1:]), layer[0] == "V")):
        row = [f"{name:6}"]
        for kind in ("supply", "signal"):
            before, after = base[name][kind], eco[name][kind]
            added = after.not_in(before).count()
            removed = before.not_in(after).count()
            totals[kind] += before.count()
            row += [f"{before.count():12d}", f"{added:7d}", f"{removed:8d}"]
            if (added or removed) and (kind == "supply" or name in frozen):
                misses.append(f"{name}: {kind} shapes changed, {added} added and {removed} removed")
        lines.append(" ".join(row))
        for side, regions in (("base", base), ("eco", eco)):
            count = regions[name]["unnamed"].count()
            if count:
                misses.append(f"{name}: {count} shapes in the {side} GDS carry no net name")

    # An empty layer map or a GDS without net names would compare nothing
    for kind in ("supply", "signal"):
        if totals[kind] == 0:
            misses.append(f"no {kind} shapes in the base GDS")
    for name in sorted(frozen):
        if base[name]["supply"].count() + base[name]["signal"].count() == 0:
            misses.append(f"{name}: no shapes in the base GDS")

    lines.append("")
    lines += [f"miss: {miss}" for miss in misses]
    lines.append("LAYERS FAIL" if misses else "LAYERS PASS")
    print("\n".join(lines))
    return 1 if misses else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lyt", required=True, help="platform technology file with the DEF layer map")
    parser.add_argument("--top", required=True)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare")
    command.add_argument("base")
    command.add_argument("eco")
    command.add_argument("--frozen", nargs="+", required=True, help="layers that may not change at all")
    command = commands.add_parser("damage")
    command.add_argument("gds")
    command.add_argument("output")
    arguments = parser.parse_args()
    if arguments.command == "damage":
        damage(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
