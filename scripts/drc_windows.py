"""Windows that the sign-off DRC draws covered, alone and together."""
import argparse
import json
import pathlib
import re
import sys

import klayout.db as db

BOUNDARY = (235, 0)


def grid(count, width, height):
    # the die splits into count windows of near-square shape
    pairs = [(nx, count // nx) for nx in range(1, count + 1) if count % nx == 0]
    return min(pairs, key=lambda pair: abs(width / pair[0] - height / pair[1]))


def window_index(path, columns, rows):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = None
    shapes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        if (info.layer, info.datatype) == BOUNDARY:
            die = region.bbox()
        else:
            shapes.append(region)
    if die is None or not shapes:
        sys.exit(f"drc windows: {path} has no outline or no shapes to place it by")

    # shapes that cross the window (straps, cells on its edge) are kept whole, so the window is the grid place,
    # among those around the median of the layers' centres, that holds the most drawn area on all layers together
    xs = sorted(region.bbox().center().x for region in shapes)
    ys = sorted(region.bbox().center().y for region in shapes)
    guess_column = int((xs[len(xs) // 2] - die.left) * columns / die.width())
    guess_row = int((ys[len(ys) // 2] - die.bottom) * rows / die.height())

    def area_in(column, row):
        box = db.Box(die.left + die.width() * column // columns, die.bottom + die.height() * row // rows,
                     die.left + die.width() * (column + 1) // columns, die.bottom + die.height() * (row + 1) // rows)
        return sum((region & db.Region(box)).area() for region in shapes)

    places = [(column, row) for column in range(guess_column - 2, guess_column + 3) if 0 <= column < columns
              for row in range(guess_row - 2, guess_row + 3) if 0 <= row < rows]
    best = max(places, key=lambda place: area_in(*place))
    return best[0], best[1], die

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    union = set()
    total = None
    print(f"{'run':24} {'windows':>8} {'new':>6} {'judged markers':>15} {'stock markers':>14}")
    for folder in args.folders:
        report = json.loads((folder / "report.json").read_text())
        check = report["checks"].get("drc")
        if check is None or check["status"] not in ("pass", "fail"):
            sys.exit(f"drc windows: {folder} has no finished drc check")
        counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in check["notes"]]
        counts = [match for match in counts if match]
        if len(counts) != 1:
            sys.exit(f"drc windows: {folder} gives no window count")
        drawn, windows = int(counts[0][1]), int(counts[0][2])
        if total not in (None, windows):
            sys.exit(f"drc windows: {folder} has {windows} windows, the others {total}")
        total = windows
        paths = sorted((folder / "drc").glob("window*.gds"))
        if len(paths) != drawn:
            sys.exit(f"drc windows: {folder} holds {len(paths)} window layouts for {drawn} drawn")
        indexes = set()
        for path in paths:
            probe = db.Layout()
            probe.read(str(path))
            outline = db.Region(probe.top_cell().begin_shapes_rec(probe.layer(*BOUNDARY))).bbox()
            columns, rows = grid(windows, outline.width(), outline.height())
            column, row, die = window_index(path, columns, rows)
            indexes.add((column, row))
        if len(indexes) != drawn:
            sys.exit(f"drc windows: {folder} maps {drawn} windows onto {len(indexes)} places")
        new = len(indexes - union)
        union |= indexes
        figures = check["figures"]
        print(f"{folder.name:24} {drawn:8d} {new:6d} {figures['drc_violations']['value']:15d} "
              f"{figures['drc_stock_markers']['value']:14d}")
    print(f"{'together':24} {len(union):8d} of {total} ({100.0 * len(union) / total:.1f}%)")


if __name__ == "__main__":
    main()
