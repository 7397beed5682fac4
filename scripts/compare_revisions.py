#!/usr/bin/env python3
# usage: scripts/compare_revisions.py A0.gds B0.gds
# Layer by layer XOR of two GDS files of one level, flattened from the top cell, and each leaf
# cell's own layout. Metal and vias from M1 up may differ; a difference on any other layer, or
# in a leaf cell, fails.

import re
import sys
import time

import klayout.db as db

LAYER_NAMES = "/opt/orfs/flow/platforms/asap7/KLayout/asap7.lyp"
METAL = re.compile(r"^(M[1-9]|V[1-9]) ")


def layer_names():
    with open(LAYER_NAMES) as source:
        text = source.read()
    names = {}
    for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
        names[(int(layer), int(datatype))] = name
    return names


def shapes(layout, cell, index):
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def main():
    if len(sys.argv) != 3:
        print("FAIL compare_revisions: usage: compare_revisions.py A0.gds B0.gds")
        return 1
    start = time.time()
    base = db.Layout()
    base.read(sys.argv[1])
    revision = db.Layout()
    revision.read(sys.argv[2])
    names = layer_names()
    failures = []

    layers = {}
    for layout, side in ((base, 0), (revision, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index

    # leaf cells: the library's layouts, which the change may not touch
    changed_cells = []
    for cell in base.each_cell():
        if cell.child_cells() or cell.is_top():
            continue
        other = revision.cell(cell.name)
        if other is None:
            changed_cells.append(f"{cell.name} missing in B0")
            continue
        for key, (index, other_index) in sorted(layers.items()):
            if (shapes(base, cell, index) ^ shapes(revision, other, other_index)).count():
                changed_cells.append(f"{cell.name} on {key[0]}/{key[1]}")
    for cell in revision.each_cell():
        if base.cell(cell.name) is None:
            changed_cells.append(f"{cell.name} only in B0")
    print(f"cells: {sum(1 for _ in base.each_cell())} in A0, {sum(1 for _ in revision.each_cell())} in B0, "
          f"{len(changed_cells)} leaf cell layouts differ")
    for line in changed_cells:
        print(f"  {line}")
    if changed_cells:
        failures.append(f"{len(changed_cells)} leaf cell layouts differ")

    # the top cell, flattened in deep mode so that equal cells cancel
    store = db.DeepShapeStore()
    base_top = base.top_cell()
    revision_top = revision.top_cell()
    if base_top.name != revision_top.name:
        failures.append(f"top cells {base_top.name} and {revision_top.name}")
    print(f"layers of {base_top.name}: shapes in A0, in B0, and in their XOR")
    differ = []
    for key in sorted(layers):
        index, other_index = layers[key]
        before = db.Region(base_top.begin_shapes_rec(index), store) if index is not None else db.Region()
        after = db.Region(revision_top.begin_shapes_rec(other_index), store) if other_index is not None else db.Region()
        xor = (before ^ after).count()
        name = names.get(key, "unnamed")
        print(f"  {key[0]:>3}/{key[1]:<3} {name:<20} {before.count():>9} {after.count():>9} {xor:>7}")
        if xor:
            differ.append(name)
            if not METAL.match(name):
                failures.append(f"layer {key[0]}/{key[1]} ({name}) differs, below M1 or not metal")
    print(f"layers that differ: {', '.join(differ) if differ else 'none'}")
    print(f"layer comparison took {time.time() - start:.0f} s")

    for failure in failures:
        print(f"FAIL compare_revisions: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
