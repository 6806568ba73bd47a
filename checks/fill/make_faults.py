import argparse
import os

import klayout.db as db

MEMORY = "RM_IHPSG13_1P_256x48_c2_bm_bist"
STANDARD = "sg13g2_inv_1"
TOP = "fill_faults"

# stand-in abstract of the memory, and of one standard cell that the check must not take for a memory
LEF = f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO {STANDARD}
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN {STANDARD} 0 0 ;
  SIZE 1.44 BY 3.78 ;
  OBS
    LAYER Metal1 ;
      RECT 0 0 1.44 3.78 ;
  END
END {STANDARD}

MACRO {MEMORY}
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN {MEMORY} 0 0 ;
  SIZE 40 BY 20 ;
  SYMMETRY X Y R90 ;
  PIN A_CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 10 0 10.2 0.5 ;
    END
  END A_CLK
  OBS
    LAYER Metal1 ;
      RECT 0 0 40 20 ;
    LAYER Metal2 ;
      RECT 0 0 40 20 ;
    LAYER Metal3 ;
      RECT 0 0 40 20 ;
    LAYER Metal4 ;
      RECT 0 0 40 20 ;
  END
END {MEMORY}

END LIBRARY
"""

FILL_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}


def box(layout, left, bottom, right, top):
    return db.Box(*(int(round(value / layout.dbu)) for value in (left, bottom, right, top)))


def point(layout, x, y):
    return db.Point(int(round(x / layout.dbu)), int(round(y / layout.dbu)))


def good_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    top.shapes(layout.layer(189, 4)).insert(box(layout, 0, 0, 100, 60))

    memory = layout.create_cell(MEMORY)
    memory.shapes(layout.layer(189, 4)).insert(box(layout, 0, 0, 40, 20))
    for number in (8, 10, 30, 50):
        memory.shapes(layout.layer(number, 0)).insert(box(layout, 1, 1, 39, 19))
    memory.shapes(layout.layer(1, 0)).insert(box(layout, 2, 2, 38, 18))
    top.insert(db.CellInstArray(memory.cell_index(), db.Trans(point(layout, 10, 10))))

    standard = layout.create_cell(STANDARD)
    standard.shapes(layout.layer(189, 4)).insert(box(layout, 0, 0, 1.44, 3.78))
    standard.shapes(layout.layer(1, 0)).insert(box(layout, 0.3, 0.5, 1.1, 3.3))
    standard.shapes(layout.layer(5, 0)).insert(box(layout, 0.6, 0.3, 0.8, 3.5))
    standard.shapes(layout.layer(8, 0)).insert(box(layout, 0, 0, 1.44, 0.3))
    top.insert(db.CellInstArray(standard.cell_index(), db.Trans(point(layout, 60, 10))))

    # fill on every filled layer away from both cells, Metal5 and TopMetal1 fill over the memory,
    # which obstructs neither, and Metal1 fill over the standard cell
    for index, name in enumerate(FILL_LAYERS):
        x = 70 + 3 * index
        top.shapes(layout.layer(FILL_LAYERS[name], 22)).insert(box(layout, x, 40, x + 2, 45))
    top.shapes(layout.layer(67, 22)).insert(box(layout, 20, 15, 25, 17))
    top.shapes(layout.layer(126, 22)).insert(box(layout, 30, 15, 35, 25))
    top.shapes(layout.layer(8, 22)).insert(box(layout, 60.2, 11.5, 60.4, 12.5))
    return layout


def add_chip_layer(layout):
    memory = layout.cell(MEMORY)
    memory.shapes(layout.layer(134, 0)).insert(box(layout, 5, 5, 15, 15))


def add_memory_fill(layout):
    layout.cell(TOP).shapes(layout.layer(10, 22)).insert(box(layout, 40, 20, 45, 22))


def add_frame(layout):
    top = layout.cell(TOP)
    outer = box(layout, 0, 0, 100, 60)
    frame = db.Region(outer) - db.Region(outer.enlarged(-int(round(2 / layout.dbu))))
    top.shapes(layout.layer(39, 0)).insert(frame)


def add_nofill(layout):
    layout.cell(TOP).shapes(layout.layer(10, 23)).insert(box(layout, 10, 10, 50, 30))


def add_device_fill(layout):
    layout.cell(TOP).shapes(layout.layer(1, 22)).insert(box(layout, 60.5, 11, 61.5, 13))


def drop_fill(layout):
    layout.cell(TOP).shapes(layout.layer(30, 22)).clear()


def add_second_top(layout):
    layout.create_cell("stray").shapes(layout.layer(8, 0)).insert(box(layout, 0, 0, 1, 1))


FAULTS = {
    "topmetal2": (add_chip_layer, "a TopMetal2 shape inside the memory cell"),
    "memory-fill": (add_memory_fill, "Metal2 fill inside the memory"),
    "frame": (add_frame, "the 39/0 frame left over"),
    "no-fill": (add_nofill, "a Metal2 no-fill shape left over the memory"),
    "device-fill": (add_device_fill, "Activ fill over the standard cell"),
    "fill-present": (drop_fill, "no Metal3 fill"),
    "input": (add_second_top, "a second top cell"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("outdir")
    args = parser.parse_args()
    os.makedirs(args.outdir, exist_ok=True)

    lef = os.path.join(args.outdir, "memory.lef")
    with open(lef, "w") as stream:
        stream.write(LEF)
    with open(os.path.join(args.outdir, "stream.txt"), "w") as stream:
        stream.write(f"lef_files {os.path.abspath(lef)}\n")

    good_layout().write(os.path.join(args.outdir, "good.gds"))
    print(f"good.gds: {MEMORY} and {STANDARD} in {TOP}, fill on {' '.join(FILL_LAYERS)}")
    for item, (change, text) in FAULTS.items():
        layout = good_layout()
        change(layout)
        layout.write(os.path.join(args.outdir, f"{item}.gds"))
        print(f"{item}.gds: {text}")


if __name__ == "__main__":
    main()
