# Picture of the core_clk trunk's wires, coloured by layer
#
# Run as: openroad -python -exit scripts/trunk_picture.py DB PNG
# Draws the routed wires, or the global route's guides where a net has no
# wire: M6 red, M7 blue, anything below M6 green, with macros outlined.

import struct
import sys
import zlib

import odb

db_path, png_path = sys.argv[1], sys.argv[2]
scale = 2.0  # pixels per um

# Load the database
db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / unit * scale) + 1
height = int(die.dy() / unit * scale) + 1
pixels = bytearray([255, 255, 255] * width * height)


def fill(x0, y0, x1, y1, colour):
    px0 = int((x0 - die.xMin()) / unit * scale)
    px1 = max(px0 + 1, int((x1 - die.xMin()) / unit * scale))
    py0 = int((y0 - die.yMin()) / unit * scale)
    py1 = max(py0 + 1, int((y1 - die.yMin()) / unit * scale))
    for y in range(max(0, py0), min(height, py1)):
        row = (height - 1 - y) * width
        for x in range(max(0, px0), min(width, px1)):
            index = 3 * (row + x)
            pixels[index:index + 3] = bytes(colour)


def outline(box, colour):
    edge = int(unit / scale)
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    for part in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
        fill(*part, colour)


def layer_colour(name):
    return {"M6": (220, 30, 30), "M7": (30, 60, 220)}.get(name, (0, 170, 0))


# Shade the notch and outline the macros
for blockage in block.getBlockages():
    box = blockage.getBBox()
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (230, 230, 230))
for inst in block.getInsts():
    if inst.getMaster().getType() == "BLOCK":
        outline(inst.getBBox(), (150, 150, 150))

# Find the trunk nets from the roots through the repeaters
port = block.findBTerm("core_clk")
queue = [iterm.getInst().getITerm(iterm.getInst().getMaster().findMTerm("Y")).getNet()
         for iterm in port.getNet().getITerms()
         if iterm.isInputSignal() and iterm.getInst().getName().startswith("core_clk_root")]
trunk = []
while queue:
    net = queue.pop(0)
    trunk.append(net)
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and "_repeater_" in inst.getName() and inst.getName().startswith("core_clk_hub_"):
            queue.append(inst.getITerm(inst.getMaster().findMTerm("Y")).getNet())
if not trunk:
    sys.exit("trunk_picture: no core_clk trunk found")

# Draw each net's wires, or its guides, with the wide lines first
half = int(0.6 * unit)
drawn = 0
for net in trunk:
    boxes = []
    wire = net.getWire()
    if wire is not None:
        # Each path's points run along one layer; paths, junctions and vias break it
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        previous = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op not in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                previous = None
                continue
            name = decoder.getLayer().getName()
            x, y = decoder.getPoint()[:2]
            if previous is not None and previous[0] == name:
                boxes.append((name, min(previous[1], x), min(previous[2], y), max(previous[1], x), max(previous[2], y)))
            previous = (name, x, y)
    else:
        for guide in net.getGuides():
            box = guide.getBox()
            boxes.append((guide.getLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for name, x0, y0, x1, y1 in boxes:
        if x1 - x0 > y1 - y0:
            y0, y1 = (y0 + y1) // 2 - half, (y0 + y1) // 2 + half
        else:
            x0, x1 = (x0 + x1) // 2 - half, (x0 + x1) // 2 + half
        fill(x0, y0, x1, y1, layer_colour(name))
        drawn += 1

# Mark the roots, repeaters and hubs
for inst in block.getInsts():
    if inst.getName().startswith(("core_clk_root", "core_clk_hub_")):
        box = inst.getBBox()
        cx, cy = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        size = int(1.5 * unit)
        fill(cx - size, cy - size, cx + size, cy + size, (0, 0, 0))

# Write the PNG
raw = b"".join(b"\x00" + bytes(pixels[3 * width * y:3 * width * (y + 1)]) for y in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(png_path, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"trunk_picture: wrote {png_path}, {len(trunk)} trunk nets, {drawn} shapes")
