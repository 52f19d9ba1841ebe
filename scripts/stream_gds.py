#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the layouts of its cells and hardened blocks merged in."""

import argparse
import os
import re
import sys
from collections import Counter

try:
    import klayout.db as db
except ImportError:
    import pya as db


class StreamError(Exception):
    pass


def read_def_summary(path):
    design = None
    masters = Counter()
    vias = set()
    section = None
    expect = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and design is None:
                    design = words[1]
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS":
                for word in words:
                    if expect == 2:
                        expect = 1
                    elif expect == 1:
                        masters[word] += 1
                        expect = 0
                    elif word == "-":
                        expect = 2
            else:
                # a via is the name that follows a routing point
                for name in re.findall(r"\)\s+([A-Za-z_][^\s()+;]*)", line):
                    if name not in ("NEW", "MASK", "RECT", "VIRTUAL"):
                        vias.add(name)
    if design is None:
        raise StreamError(f"{path} has no DESIGN statement")
    return design, masters, vias


def read_design(def_path, tech, lefs):
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    # the .lyt names its LEF files relative to the DEF's folder, and a LEF that is not found only costs a
    # warning and the vias, so the list is replaced by absolute paths
    lefdef.lef_files = [os.path.abspath(path) for path in lefs]
    # KLayout would also read every LEF in the DEF's folder, and a block's folder holds its own abstract
    lefdef.read_lef_with_def = False
    # every macro becomes a ghost cell, to be filled from GDS
    lefdef.macro_resolution_mode = 2
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def pin_layer_pairs(tech):
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    numbers = {}
    for entry in lefdef.layer_map.to_string().splitlines():
        match = re.match(r"\s*'?([^\s:']+)\s*:\s*(\d+)/(\d+)", entry)
        if match:
            numbers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    suffix = lefdef.pins_suffix
    return [(numbers[name], numbers[name[:-len(suffix)]]) for name in numbers
            if name.endswith(suffix) and name[:-len(suffix)] in numbers]


def same_geometry(first, second):
    first_layout = first.layout()
    second_layout = second.layout()
    layers = {}
    for index in first_layout.layer_indexes():
        info = first_layout.get_info(index)
        layers[(info.layer, info.datatype)] = [index, None]
    for index in second_layout.layer_indexes():
        info = second_layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), [None, None])[1] = index
    for first_index, second_index in layers.values():
        first_region = db.Region() if first_index is None else db.Region(first.begin_shapes_rec(first_index))
        second_region = db.Region() if second_index is None else db.Region(second.begin_shapes_rec(second_index))
        if not (first_region ^ second_region).is_empty():
            return False
    return True


def merge_gds(layout, gds_path, scratch_folder):
    source = db.Layout()
    source.read(gds_path)
    source_top = source.top_cell().name if len(source.top_cells()) == 1 else os.path.basename(gds_path)

    # same name, other layout: a via of the block's own, for example
    renamed = []
    for cell in source.each_cell():
        existing = layout.cell(cell.name)
        if existing is None or existing.is_ghost_cell() or existing.is_empty():
            continue
        if not same_geometry(existing, cell):
            renamed.append(cell.name)
            cell.name = f"{cell.name}_{source_top}"

    options = db.LoadLayoutOptions()
    # cells that already hold a layout keep it, and ghost cells take the new one
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    if renamed:
        print(f"renamed in {gds_path}, as they differ from cells of the same name: {' '.join(renamed)}")
        copy_path = os.path.join(scratch_folder, f"{source_top}.renamed.gds")
        source.write(copy_path)
        layout.read(copy_path, options)
        os.remove(copy_path)
    else:
        layout.read(gds_path, options)


def copy_pins(top, pairs):
    layout = top.layout()
    copied = 0
    for (pin_number, drawing_number) in pairs:
        pin_index = layout.find_layer(*pin_number)
        if pin_index is None:
            continue
        region = db.Region(top.shapes(pin_index))
        if region.is_empty():
            continue
        top.shapes(layout.layer(*drawing_number)).insert(region)
        copied += region.count()
    return copied


def drop_unnumbered_layers(layout):
    # the GDS writer gives a layer without a number the first free one, which can be a real mask layer
    dropped = []
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer < 0:
            dropped.append(info.name)
            layout.delete_layer(index)
    return dropped


def check_cells(layout, top_name, masters, allow_empty):
    errors = []
    top = layout.cell(top_name)
    if top is None:
        raise StreamError(f"no cell {top_name} after reading the DEF")
    names = {layout.cell(index).name: layout.cell(index) for index in top.called_cells()}
    allowed = []
    for name in sorted(set(masters) | set(names)):
        cell = names.get(name)
        if cell is not None and not cell.is_empty():
            continue
        if allow_empty and allow_empty.fullmatch(name):
            allowed.append(name)
            if cell is not None:
                cell.ghost_cell = False
            continue
        where = f"{masters[name]} in the DEF" if name in masters else "inside a merged layout"
        errors.append(f"cell {name} ({where}) has no layout in any GDS given")
    return errors, allowed


def check_vias(layout, via_names):
    errors = []
    for name in sorted(via_names):
        cell = layout.cell(f"VIA_{name}")
        if cell is None:
            cell = layout.cell(name)
        if cell is None or cell.is_empty():
            errors.append(f"via {name} of the DEF has no layout (is its LEF among the inputs?)")
    return errors


def check_written(path, top_name, allowed, pairs):
    layout = db.Layout()
    layout.read(path)
    errors = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        errors.append(f"{path} has top cells {tops}, expected {top_name} alone")
        return errors
    top = layout.top_cell()
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in allowed:
            errors.append(f"{path}: cell {cell.name} is empty")
    for (pin_number, drawing_number) in pairs:
        pin_index = layout.find_layer(*pin_number)
        if pin_index is None:
            continue
        pins = db.Region(top.shapes(pin_index))
        drawn = layout.find_layer(*drawing_number)
        bare = pins if drawn is None else pins - db.Region(top.shapes(drawn))
        if not bare.is_empty():
            errors.append(f"{path}: {bare.count()} pin shapes on {pin_number[0]}/{pin_number[1]} lack metal "
                          f"on {drawing_number[0]}/{drawing_number[1]}")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--top", help="expected name of the top cell (default: the DEF's design)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    missing = [path for path in [args.def_path, args.lyt] + args.lef + args.gds if not os.path.isfile(path)]
    if missing:
        raise StreamError("missing input: " + " ".join(missing))

    design, masters, via_names = read_def_summary(args.def_path)
    top_name = args.top or design
    if design != top_name:
        raise StreamError(f"{args.def_path} holds design {design}, not {top_name}")
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None

    tech = db.Technology()
    tech.load(os.path.abspath(args.lyt))
    pairs = pin_layer_pairs(tech)
    layout = read_design(args.def_path, tech, args.lef)
    errors = check_vias(layout, via_names)

    out_folder = os.path.dirname(os.path.abspath(args.out))
    for path in args.gds:
        merge_gds(layout, path, out_folder)

    for cell in [cell for cell in layout.top_cells() if cell.name != top_name]:
        layout.prune_cell(cell.cell_index(), -1)

    cell_errors, allowed = check_cells(layout, top_name, masters, allow_empty)
    errors += cell_errors
    if errors:
        raise StreamError("\n".join(errors))

    top = layout.cell(top_name)
    # the pins of the DEF come on the pin purpose alone, while KLayout's DRC and the top's wires need the
    # metal, so each pin shape is copied to its drawing layer
    copied = copy_pins(top, pairs)
    dropped = drop_unnumbered_layers(layout)

    options = tech.save_layout_options
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    partial = args.out + ".partial"
    try:
        layout.write(partial, options)
        errors = check_written(partial, top_name, allowed, pairs)
        if errors:
            raise StreamError("\n".join(errors))
        os.replace(partial, args.out)
    finally:
        if os.path.exists(partial):
            os.remove(partial)

    print(f"{args.out}: top cell {top_name}, {len(top.called_cells())} cells below it, {len(masters)} masters in the DEF "
          f"({sum(masters.values())} instances), {len(via_names)} vias, {copied} pin shapes copied to metal")
    if allowed:
        print("left empty as allowed: " + " ".join(allowed))
    if dropped:
        print("layers without a GDS number, left out: " + " ".join(dropped))


if __name__ == "__main__":
    try:
        main()
    except StreamError as error:
        for line in str(error).splitlines():
            print(f"stream_gds: {line}", file=sys.stderr)
        sys.exit(1)
