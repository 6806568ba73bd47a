import sys
import klayout.db as db

gds_file, output, overlap, name = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]

layout = db.Layout()
layout.read(gds_file)
top = layout.create_cell(name)
decap = layout.cell("sg13g2_decap_4")
neighbour = layout.cell("sg13g2_and2_1")
top.insert(db.CellInstArray(decap.cell_index(), db.Trans(0, 0)))
top.insert(db.CellInstArray(neighbour.cell_index(), db.Trans(round((1.92 - overlap) / layout.dbu), 0)))
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(output)
