# Top with one more V5 cut, one M6 track south of the partition's V5 cut nearest the north edge of the first copy
# Expected: edge_cuts: V5 marker at

v5 = layout.find_layer(55, 0)
cuts = db.Region(db.RecursiveShapeIterator(layout, partition, v5))
cuts.flatten()
nearest = max(cuts.each(), key=lambda polygon: polygon.bbox().top).bbox()
copy = next(instance for instance in top.each_inst() if instance.cell_index == partition.cell_index())
step = int(round(0.064 / layout.dbu))
top.shapes(v5).insert(copy.cell_inst.trans * nearest.moved(0, -step))
print("edge_cuts: case cut at %s" % (copy.cell_inst.trans * nearest.moved(0, -step)).to_s())
