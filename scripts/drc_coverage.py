"""Which of the die's windows the sampled DRC runs checked, together.

Each drc folder holds one windowN.gds a window, with whole shapes that reach
into it. The die is split evenly into windows of about 10 um, and a file is
given the window that most of its layers cover by at least 30%."""
import argparse
import glob
import math
import os
import sys

import klayout.db as db


def window_cell(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty() and box.width() < 0.9 * width:
            boxes.append(box)
    step_x, step_y = width / columns, height / rows
    scores = []
    for column in range(columns):
        for row in range(rows):
            cell = db.DBox(column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y)
            covered = sum(1 for box in boxes if (box & cell).area() > 0.3 * cell.area())
            scores.append((covered, column, row))
    scores.sort(reverse=True)
    if scores[0][0] < 3 or scores[0][0] == scores[1][0]:
        return None
    return scores[0][1], scores[0][2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("folders", nargs="+", help="drc folders of signoff runs")
    args = parser.parse_args()
    columns, rows = math.ceil(args.width / 10), math.ceil(args.height / 10)
    total = columns * rows
    checked = set()
    print(f"{'drc folder':58} {'windows':>7} {'new':>5} {'checked in all':>15}")
    for folder in args.folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            sys.exit(f"DRC coverage: FAIL, no window in {folder}")
        cells = set()
        for path in paths:
            cell = window_cell(path, columns, rows, args.width, args.height)
            if cell is None:
                sys.exit(f"DRC coverage: FAIL, {path} lies on no window of the grid")
            cells.add(cell)
        if len(cells) != len(paths):
            sys.exit(f"DRC coverage: FAIL, {len(paths)} files but {len(cells)} windows in {folder}")
        new = cells - checked
        checked |= cells
        print(f"{folder:58} {len(cells):>7} {len(new):>5} {len(checked):>6} ({100 * len(checked) / total:.1f}%)")
    print(f"DRC coverage: {len(checked)} of {total} windows ({100 * len(checked) / total:.1f}%)")


if __name__ == "__main__":
    main()
