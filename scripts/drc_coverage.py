"""Which of the die's windows the sampled DRC runs checked, together.

Each drc folder holds one windowN.gds a window, with whole shapes that reach
into it. The die is split evenly into windows of about 10 um, and a file is
given the window that most of its layers cover by at least 30%."""
import argparse
import glob
import math
import os
import re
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


def macro_boxes(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    text = open(def_path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    boxes = []
    for entry in components.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in sizes:
            continue
        match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not match or match.group(4) not in ("N", "S", "FN", "FS"):
            sys.exit(f"DRC coverage: FAIL, unread placement of {words[1]}")
        width, height = sizes[words[2]]
        x, y = int(match.group(2)) / unit, int(match.group(3)) / unit
        boxes.append(db.DBox(x, y, x + width, y + height))
    if not boxes:
        sys.exit(f"DRC coverage: FAIL, no macro of {', '.join(sorted(sizes))} in {def_path}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--def", dest="def_path", help="placed design, to count unchecked windows over macros")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro without layout")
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
    if args.def_path:
        boxes = macro_boxes(args.def_path, args.macro_lef)
        step_x, step_y = args.width / columns, args.height / rows
        shares = []
        for column in range(columns):
            for row in range(rows):
                if (column, row) in checked:
                    continue
                window = db.DBox(column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y)
                shares.append(sum((window & box).area() for box in boxes) / window.area())
        whole = sum(1 for share in shares if share > 0.99)
        most = sum(1 for share in shares if 0.5 < share <= 0.99)
        print(f"Unchecked: {len(shares)} windows, {whole} wholly and {most} mostly over "
              f"{len(boxes)} macros without layout, {len(shares) - whole - most} elsewhere")


if __name__ == "__main__":
    main()
