#!/usr/bin/env python3
"""Compare two GDS files by content: cells, layers and shapes, not the library header's write time."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL gds: cannot read {path} ({error})")
            sys.exit(1)
        if layout.top_cell() is None:
            print(f"FAIL gds: {path} has no single top cell")
            sys.exit(1)
        layouts.append(layout)

    first, second = layouts
    differences = []
    diff = db.LayoutDiff()
    diff.on_cell_in_a_only = lambda cell: differences.append(f"cell {cell.name} only in the first")
    diff.on_cell_in_b_only = lambda cell: differences.append(f"cell {cell.name} only in the second")
    diff.on_polygon_in_a_only = lambda polygon, prop: differences.append(f"polygon {polygon} only in the first")
    diff.on_polygon_in_b_only = lambda polygon, prop: differences.append(f"polygon {polygon} only in the second")
    diff.on_box_in_a_only = lambda box, prop: differences.append(f"box {box} only in the first")
    diff.on_box_in_b_only = lambda box, prop: differences.append(f"box {box} only in the second")
    diff.on_path_in_a_only = lambda path, prop: differences.append(f"path {path} only in the first")
    diff.on_path_in_b_only = lambda path, prop: differences.append(f"path {path} only in the second")
    diff.on_text_in_a_only = lambda text, prop: differences.append(f"text {text} only in the first")
    diff.on_text_in_b_only = lambda text, prop: differences.append(f"text {text} only in the second")
    diff.on_instance_in_a_only = lambda instance, prop: differences.append(f"instance {instance} only in the first")
    diff.on_instance_in_b_only = lambda instance, prop: differences.append(f"instance {instance} only in the second")
    equal = diff.compare(first, second, db.LayoutDiff.Verbose)

    cells = sum(1 for _ in first.each_cell())
    shapes = sum(first.cell(index).shapes(layer).size() for index in range(first.cells())
                 for layer in first.layer_indexes())
    if equal and not differences:
        print(f"PASS gds: equal content, top cell {first.top_cell().name}, {cells} cells, {shapes} shapes, "
              f"{len(first.layer_indexes())} layers")
        sys.exit(0)
    first_difference = differences[0] if differences else "in the layer table or the cell names"
    print(f"FAIL gds: {len(differences) or 'some'} differences, first: {first_difference}")
    sys.exit(1)


if __name__ == "__main__":
    main()
