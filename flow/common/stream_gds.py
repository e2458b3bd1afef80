"""Streams a routed DEF to GDS, with every cell's layout taken from its own GDS."""

import argparse
import re
import sys

import klayout.db as db


def read_def(def_file, technology, lefs):
    tech = db.Technology()
    tech.load(technology)
    options = tech.load_layout_options
    # the technology file names its LEFs relative to the DEF's folder, so
    # they are given in full here
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def is_via(cell):
    return cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL")


def shapes_of(cell):
    layout = cell.layout()
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            # in nanometres, whatever the file's unit
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = region.transformed(db.ICplxTrans(layout.dbu / 0.001))
    return shapes


def same_shapes(first, second):
    ours, theirs = shapes_of(first), shapes_of(second)
    return ours.keys() == theirs.keys() and all((ours[key] ^ theirs[key]).is_empty() for key in ours)


def fill_cells(layout, gds_file, waiting):
    """Copies the layouts of the waiting cells from one GDS.  Their subcells
    join cells of the same name that the layout has already, and come in
    under their own names otherwise; a via of another shape gets a prefix."""
    source = db.Layout()
    source.read(gds_file)
    wanted = [cell for cell in source.each_cell() if cell.name in waiting]
    if not wanted:
        return []
    mapping = db.CellMapping()
    below = set()
    for cell in wanted:
        below.update(cell.called_cells())
    created = []
    for index in below:
        cell = source.cell(index)
        target = layout.cell(cell.name)
        if target is None:
            target = layout.create_cell(cell.name)
            created.append(cell)
        elif cell.name in waiting:
            waiting.discard(cell.name)
            created.append(cell)
        elif is_via(target) and not same_shapes(target, cell):
            target = layout.create_cell(f"{source.top_cell().name}_{cell.name}")
            created.append(cell)
        else:
            cell.clear()
        mapping.map(index, target.cell_index())
    for cell in wanted:
        mapping.map(cell.cell_index(), layout.cell(cell.name).cell_index())
        waiting.discard(cell.name)
    layout.copy_tree_shapes(source, mapping)

    # the shapes are copied above, the instances of subcells here
    scale = db.ICplxTrans(source.dbu / layout.dbu)
    for cell in wanted + created:
        target = layout.cell(mapping.cell_mapping(cell.cell_index()))
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapping.cell_mapping(array.cell_index)
            if source.dbu != layout.dbu:
                array.transform(scale)
            target.insert(array)
    return [cell.name for cell in wanted]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--empty", default="", help="cells that may stay without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.technology, args.lef)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # the DEF reader drew each cell from its LEF; those shapes go, vias stay
    waiting = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not is_via(cell):
            cell.clear()
            waiting.add(cell.name)

    for gds in args.gds:
        filled = fill_cells(layout, gds, waiting)
        print(f"{gds}: {len(filled)} cells")

    allowed = re.compile(args.empty) if args.empty else None
    missing = sorted(name for name in waiting if not (allowed and allowed.fullmatch(name)))
    for name in sorted(waiting):
        print(f"{'error' if name in missing else 'note'}: {name} has no layout")

    # only the design's own tree is written
    out = db.Layout()
    out.dbu = layout.dbu
    out.create_cell(args.top).copy_tree(top)
    orphans = [cell.name for cell in out.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    for name in orphans:
        print(f"error: {name} is placed nowhere")
    out.write(args.out)
    print(f"wrote {args.out}: {out.cells()} cells")
    sys.exit(1 if missing or orphans else 0)


if __name__ == "__main__":
    main()
