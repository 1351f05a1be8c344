import os
import re
import struct
import sys
import zlib

import odb

WIDTH = int(os.environ.get("WIDTH", "1000"))
COLORS = [(230, 85, 13), (49, 130, 189), (49, 163, 84), (117, 107, 177), (222, 45, 38),
          (253, 174, 107), (158, 202, 225), (161, 217, 155), (188, 189, 220), (140, 86, 75),
          (231, 41, 138), (102, 166, 30), (230, 171, 2), (166, 118, 29)]
MACRO = (90, 90, 90)
BLOCK = (215, 215, 215)
PIN = (0, 0, 0)
STRAP = (235, 235, 200)
# Cells whose names match HIGHLIGHT are drawn as large marks, and their nets' wires as lines.
HIGHLIGHT = os.environ.get("HIGHLIGHT", "")
MARK = (200, 0, 0)


def group_of(name):
    top = name.replace("\\", "").split(".")[0].split("/")[0]
    return top if top.startswith(("u_", "g_")) else "glue"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main(odb_path, png_path):
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = WIDTH / die.dx()
    height = int(die.dy() * scale) + 1
    pixels = bytearray([255] * (WIDTH * height * 3))

    def fill(box, color):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(WIDTH - 1, int((box.xMax() - die.xMin()) * scale))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
        line = bytes(color) * (x1 - x0 + 1)
        for y in range(y0, y1 + 1):
            start = (y * WIDTH + x0) * 3
            pixels[start:start + len(line)] = line

    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "TopMetal1":
                    fill(box, STRAP)
    groups = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO if master.getName().startswith("RM_") else BLOCK)
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
            continue
        group = group_of(inst.getName())
        color = COLORS[groups.setdefault(group, len(groups)) % len(COLORS)]
        fill(inst.getBBox(), color)
    if HIGHLIGHT:
        marked = [inst for inst in block.getInsts() if re.search(HIGHLIGHT, inst.getName())]
        nets = {iterm.getNet().getName(): iterm.getNet() for inst in marked for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"}
        for net in nets.values():
            wire = net.getWire()
            if wire is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    box = shape.shape.getBox()
                    fill(odb.Rect(box.xMin() - 1500, box.yMin() - 1500, box.xMax() + 1500, box.yMax() + 1500), MARK)
        for inst in marked:
            box = inst.getBBox()
            fill(odb.Rect(box.xMin() - 6000, box.yMin() - 6000, box.xMax() + 6000, box.yMax() + 6000), MARK)
        print(f"IMAGE {len(marked)} cells match {HIGHLIGHT}, on {len(nets)} nets")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                grown = odb.Rect(box.xMin() - 2000, box.yMin() - 2000, box.xMax() + 2000, box.yMax() + 2000)
                fill(grown, PIN)
    write_png(png_path, WIDTH, height, pixels)
    legend = ", ".join(f"{name}: rgb{COLORS[index % len(COLORS)]}" for name, index in groups.items())
    print(f"IMAGE {png_path} {WIDTH}x{height}; {legend}")


main(os.environ["ODB"], os.environ["PNG"])
