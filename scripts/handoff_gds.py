import argparse
import shutil
import sys

import klayout.db as db

DIFFERENCES = [
    "on_cell_in_a_only", "on_cell_in_b_only", "on_bbox_differs", "on_per_layer_bbox_differs",
    "on_instance_in_a_only", "on_instance_in_b_only", "on_polygon_in_a_only", "on_polygon_in_b_only",
    "on_box_in_a_only", "on_box_in_b_only", "on_path_in_a_only", "on_path_in_b_only", "on_edge_in_a_only",
    "on_edge_in_b_only", "on_text_in_a_only", "on_text_in_b_only", "on_dbu_differs", "on_layer_name_differs",
]


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def find_cell(layout, name, path):
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"handoff: {path} has no cell {name}")
    return cell


def differences(block, own):
    # cells are paired by their contents, since a merged tree renames the cells whose names the top already uses,
    # and a layer that only one layout has makes no difference where the cell leaves it empty
    diff = db.LayoutDiff()
    found = []
    for event in DIFFERENCES:
        setattr(diff, event, lambda *args, event=event: found.append(event))

    def layer_only(cell, info):
        index = cell.layout().find_layer(info)
        if index is not None and not cell.bbox(index).empty():
            found.append(f"shapes on {info} in one {cell.name} alone")

    diff.on_layer_in_a_only = lambda info: layer_only(block, info)
    diff.on_layer_in_b_only = lambda info: layer_only(own, info)
    diff.compare(block, own, db.LayoutDiff.SmartCellMapping)
    return found


def placements(top, block):
    return sorted(str(instance.trans) for instance in top.each_inst() if instance.cell_index == block.cell_index()
                  for _ in range(instance.size()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--places", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = read_layout(args.top_gds)
    top = find_cell(layout, args.top, args.top_gds)
    block = find_cell(layout, args.block, args.top_gds)
    own_layout = read_layout(args.block_gds)
    own = find_cell(own_layout, args.block, args.block_gds)

    # the block in every place, each at a position of its own
    places = placements(top, block)
    faults = []
    if len(places) != args.places or len(set(places)) != len(places):
        faults.append(f"{args.block} is placed {len(places)} times at {len(set(places))} positions in {args.top}, "
                      f"not {args.places}")
    if [cell.name for cell in layout.top_cells()] != [args.top]:
        faults.append(f"top cells are {[cell.name for cell in layout.top_cells()]}")
    if faults:
        raise SystemExit("handoff: " + "; ".join(faults))

    # the block's layout as its own GDS holds it, or that layout merged in its place
    found = differences(block, own)
    lines = [f"{args.block}: placed {len(places)} times in {args.top}"]
    if not found:
        shutil.copyfile(args.top_gds, args.out)
        lines.append(f"{args.block} in {args.top_gds} is the same as {args.block_gds}, copied")
    else:
        lines.append(f"{args.block} in {args.top_gds} differs from {args.block_gds} ({len(found)} differences, "
                     f"first {found[0]}), merged")
        block.clear()
        block.copy_tree(own)
        for cell in layout.top_cells():
            if cell.cell_index() != top.cell_index():
                layout.prune_cell(cell.cell_index(), -1)
        found = differences(block, own)
        if found or len(placements(top, block)) != args.places:
            raise SystemExit(f"handoff: the merged {args.block} still differs ({found[:3]})")
        layout.write(args.out)

    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
