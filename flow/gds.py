#!/usr/bin/env python3
"""Stream the final DEF to GDS, with the standard cells' layouts merged in."""

import argparse
import sys
from pathlib import Path

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="platform technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="standard cell layouts")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros with no layout")
    parser.add_argument("--routing-layers", nargs="+", required=True,
                        help="metal and cut layers that must carry wires and vias")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def read_layout(args):
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The .lyt names its LEF relative to the DEF's folder, and a DEF read from
    # anywhere else then loses its vias with only a warning. Absolute paths are
    # given here instead.
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    # Cells take no geometry from LEF: those in the cell GDS files get their
    # layout from there, and the macros stay empty.
    config.macro_resolution_mode = 2
    config.macro_layout_files = [str(Path(gds).resolve()) for gds in args.gds]
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    # The reader leaves macros that no file supplies as ghost cells, which the
    # GDS writer references but does not define. Made real, they stream as
    # empty cells.
    for name in args.black_box:
        cell = layout.cell(name)
        if cell is not None:
            cell.ghost_cell = False
    return layout


def routing_cells(layout, top, library_cells):
    cells = {top.cell_index()}
    for index in top.each_child_cell():
        if layout.cell(index).name not in library_cells:
            cells.add(index)
    return cells


def def_masters(path):
    masters = set()
    with open(path) as text:
        inside = False
        for line in text:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    return masters


def check(layout, layer_numbers, args):
    lines = []
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    lines.append(f"top cells: {' '.join(tops)}")
    if tops != [args.top]:
        failures.append(f"top cell is not {args.top} alone")
    top = layout.cell(args.top)
    masters = def_masters(args.def_file)

    instances = 0
    used = set()
    for instance in top.each_inst():
        name = instance.cell.name
        if name in masters:
            instances += 1
            used.add(name)
    lines.append(f"cells: {layout.cells()} in the GDS, {len(used)} masters, {instances} instances")
    missing = sorted(masters - used)
    if missing:
        failures.append(f"masters with no instance: {' '.join(missing)}")

    empty = []
    for name in sorted(used):
        cell = layout.cell(name)
        if name in args.black_box:
            if cell.is_ghost_cell() or not cell.bbox().empty():
                failures.append(f"black box {name} is not an empty cell")
            continue
        if cell.is_ghost_cell() or cell.bbox().empty():
            empty.append(name)
    lines.append(f"standard cells without a layout: {len(empty)}")
    if empty:
        failures.append(f"cells without a layout: {' '.join(empty)}")
    lines.append(f"black boxes: {' '.join(name for name in args.black_box if name in used)}")

    # Wires and vias
    cells = routing_cells(layout, top, masters)
    for name in args.routing_layers:
        count = 0
        if name in layer_numbers:
            index = layout.find_layer(layer_numbers[name])
            if index is not None:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    if shapes.cell_index() in cells:
                        count += 1
                    shapes.next()
        lines.append(f"{name}: {count} shapes")
        if count == 0:
            failures.append(f"no wires or vias on {name}")

    lines.append("result: " + ("fail" if failures else "pass"))
    lines += failures
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return not failures


def main():
    args = arguments()
    layout = read_layout(args)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.output)
    layer_numbers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer_numbers[info.name] = db.LayerInfo(info.layer, info.datatype)
    written = db.Layout()
    written.read(args.output)
    if not check(written, layer_numbers, args):
        sys.exit(1)


if __name__ == "__main__":
    main()
