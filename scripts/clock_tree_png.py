import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_summary import write_png  # noqa: E402

BACKGROUND = (20, 20, 28)
CORE = (44, 44, 56)
MACRO = (60, 70, 95)
OTHER_CELL = (60, 60, 70)
MASTER_COLORS = {
    "sg13g2_buf_2": (120, 200, 255),
    "sg13g2_buf_4": (80, 220, 120),
    "sg13g2_buf_8": (250, 210, 60),
    "sg13g2_buf_16": (255, 80, 80),
}
GATE = (230, 120, 255)
OTHER_CLOCK = (255, 255, 255)
CLOCK_PREFIXES = ("clkbuf_", "clkroot_", "clkload", "delaybuf_")


def paint(image, scale, box, color, height, least=1):
    x1, y1, x2, y2 = (int(value * scale) for value in box)
    x2 = max(x2, x1 + least)
    y2 = max(y2, y1 + least)
    image[max(0, height - y2):height - y1, x1:x2] = color


def main():
    parser = argparse.ArgumentParser(description="Clock tree cells coloured by master over the floorplan.")
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = arguments.width / die.xMax()
    width = arguments.width
    height = int(die.yMax() * scale) + 1
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND
    core = block.getCoreArea()
    paint(image, scale, (core.xMin(), core.yMin(), core.xMax(), core.yMax()), CORE, height)

    # FLOORPLAN
    clock_cells = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        master = inst.getMaster().getName()
        if inst.getMaster().isBlock():
            paint(image, scale, corners, MACRO, height)
        elif inst.getName().startswith(CLOCK_PREFIXES) or "lgcp" in master:
            clock_cells.append((corners, master))
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            paint(image, scale, corners, OTHER_CELL, height)

    # CLOCK CELLS
    # Drawn last and at least 3 pixels wide, larger masters on top. Clock gates go over all of
    # them as 7-pixel squares with a white rim, so that they stand out among the buffers.
    counts = {}
    order = list(MASTER_COLORS)
    clock_cells.sort(key=lambda cell: order.index(cell[1]) if cell[1] in order else -1)
    gates = []
    for corners, master in clock_cells:
        counts[master] = counts.get(master, 0) + 1
        if "lgcp" in master:
            gates.append(corners)
            continue
        paint(image, scale, corners, MASTER_COLORS.get(master, OTHER_CLOCK), height, least=3)
    for x1, y1, x2, y2 in gates:
        x = int((x1 + x2) / 2 * scale)
        y = height - int((y1 + y2) / 2 * scale)
        image[max(0, y - 4):y + 5, max(0, x - 4):x + 5] = OTHER_CLOCK
        image[max(0, y - 3):y + 4, max(0, x - 3):x + 4] = GATE

    write_png(arguments.png, image)
    print(f"wrote {arguments.png}: {width} x {height}")
    for master in sorted(counts):
        print(f"{master} {counts[master]}")


if __name__ == "__main__":
    if "odb" not in sys.modules and os.environ.get("CLOCK_TREE_PNG_INNER") != "1":
        os.environ["CLOCK_TREE_PNG_INNER"] = "1"
        os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])
    main()
