# Cut spacing between the levels
# Run as: python3 edge_cuts.py GDS PARTITION_CELL [GDS PARTITION_CELL ...]

import os
import sys

import klayout.db as db

# Cut layers of the kit's GDS map, with the spacing that its rules ask of two cuts of one layer, in nm.
# V1 to V3 take their corner-to-corner figure, the largest of their spacing rules.
CUTS = [
    ("V1", 21, 30),
    ("V2", 25, 30),
    ("V3", 35, 30),
    ("V4", 45, 33),
    ("V5", 55, 33),
    ("V6", 65, 45),
]


def fail(message):
    print("edge_cuts: FAIL, %s" % message)
    sys.exit(1)


def check(path, partition_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("%s could not be read: %s" % (path, error))
    top = layout.top_cell()
    partition = layout.cell(partition_name)
    if partition is None:
        fail("%s holds no cell %s" % (path, partition_name))

    # A bad input of the checks' own cases edits the layout as read
    case = os.environ.get("CASE")
    if case:
        print("edge_cuts: case %s" % case)
        exec(open(case).read(), {"db": db, "layout": layout, "top": top, "partition": partition})

    # Outlines of the partition's copies on the die
    copies = []
    for instance in top.each_inst():
        if instance.cell_index == partition.cell_index():
            box = instance.bbox()
            label = "the copy at (%.3f, %.3f)" % (box.left * layout.dbu, box.bottom * layout.dbu)
            copies.append((label, box, instance.cell_inst.trans))
    if not copies:
        fail("%s places no %s" % (path, partition_name))
    print("edge_cuts: %s, %d copies of %s" % (path, len(copies), partition_name))
    outline_region = db.Region()
    for _, box, _ in copies:
        outline_region.insert(box)

    markers = 0
    for name, number, spacing in CUTS:
        index = layout.find_layer(number, 0)
        if index is None:
            fail("%s has no layer %s (%d/0)" % (path, name, number))
        limit = int(round(spacing / (layout.dbu * 1000)))
        reach = limit + int(round(0.1 / layout.dbu))

        # Cuts of the top's own routing and cells, over a partition or beside it
        shapes = db.RecursiveShapeIterator(layout, top, index)
        shapes.unselect_cells([partition.cell_index()])
        top_cuts = db.Region()
        top_cuts.insert(shapes)
        near = top_cuts.interacting(outline_region.sized(reach))
        over = top_cuts.interacting(outline_region)

        # Each copy: the partition's cuts within reach of the top's, in the partition's own coordinates
        checked = 0
        found = 0
        for label, outline, transform in copies:
            local = near.interacting(db.Region(outline.enlarged(reach, reach))).transformed(transform.inverted())
            if local.is_empty():
                continue
            shapes = db.RecursiveShapeIterator(layout, partition, index, local.sized(reach), True)
            partition_cuts = db.Region()
            partition_cuts.insert(shapes)
            checked += partition_cuts.count()
            pairs = local.separation_check(partition_cuts, limit, False, db.Metrics.Euclidian)
            overlaps = local & partition_cuts

            # Each marker by place on the die and copy
            for pair in pairs.each():
                centre = transform * pair.bbox().center()
                print("edge_cuts: %s marker at (%.3f, %.3f) in %s, %.1f nm" % (
                    name, centre.x * layout.dbu, centre.y * layout.dbu, label, pair.distance() * layout.dbu * 1000))
            for polygon in overlaps.each():
                centre = transform * polygon.bbox().center()
                print("edge_cuts: %s overlap at (%.3f, %.3f) in %s" % (
                    name, centre.x * layout.dbu, centre.y * layout.dbu, label))
            found += pairs.count() + overlaps.count()
        print("edge_cuts: %s, %d top cuts, %d over a partition, %d within %.3f um of one, "
              "%d partition cuts beside them, %d pairs closer than %d nm" % (
                  name, top_cuts.count(), over.count(), near.count(), reach * layout.dbu, checked, found, spacing))
        markers += found
    return markers


if len(sys.argv) < 3 or len(sys.argv) % 2 != 1:
    fail("usage: edge_cuts.py GDS PARTITION_CELL [GDS PARTITION_CELL ...]")
total = 0
for position in range(1, len(sys.argv), 2):
    total += check(sys.argv[position], sys.argv[position + 1])
if total:
    fail("%d cut pairs of the two levels closer than their spacing" % total)
print("edge_cuts: PASS, no cut of the top within spacing of a partition's cut")
