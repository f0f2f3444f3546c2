# Picture of a metal-only fix: the region around the nets that a fix routed,
# with those nets' wires bright by layer over every other net's wires dimmed,
# the standard cells as outlines and the spare cells that drive those nets
# filled (openroad -python; ODB, NETS (one net name a line), PNG from the
# environment; MARGIN in um around the nets' cells, default 3; RESOLUTION in
# um per pixel, default 0.02)
import os
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

for name in ("ODB", "NETS", "PNG"):
    if not os.environ.get(name):
        sys.exit(f"fix_picture: {name} is not set")
margin_um = float(os.environ.get("MARGIN", "3"))
resolution = float(os.environ.get("RESOLUTION", "0.02"))

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
names = [line.strip() for line in open(os.environ["NETS"]) if line.strip()]
nets = []
for name in names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"fix_picture: no net {name}")
    if net.getWire() is None:
        sys.exit(f"fix_picture: net {name} has no wire")
    nets.append(net)

# the region: every spare cell (name beginning with spare) that drives a fix
# net, and the
# fix nets' wires within 20 um of those cells, with the margin around
spares = set()
for net in nets:
    for iterm in net.getITerms():
        if iterm.getInst().getName().startswith("spare") and iterm.getIoType() == "OUTPUT":
            spares.add(iterm.getInst())
if not spares:
    sys.exit("fix_picture: no spare cell on the nets")
boxes = [inst.getBBox() for inst in spares]
x0 = min(b.xMin() for b in boxes)
y0 = min(b.yMin() for b in boxes)
x1 = max(b.xMax() for b in boxes)
y1 = max(b.yMax() for b in boxes)
reach = int(20 * dbu)
cx0, cy0, cx1, cy1 = x0 - reach, y0 - reach, x1 + reach, y1 + reach


def wire_shapes(net):
    """The net's path segments as (layer, xmin, ymin, xmax, ymax), each
    widened by its layer's width; vias and patches are left out."""
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                  odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            x, y = point[0], point[1]
            if last is not None and layer is not None:
                half = layer.getWidth() // 2
                yield (layer.getName(), min(x, last[0]) - half, min(y, last[1]) - half,
                       max(x, last[0]) + half, max(y, last[1]) + half)
            last = (x, y)
        elif op == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer()
        elif op == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer()


for net in nets:
    for _, a, b, c, d in wire_shapes(net):
        if c >= cx0 and a <= cx1 and d >= cy0 and b <= cy1:
            x0, y0, x1, y1 = min(x0, a), min(y0, b), max(x1, c), max(y1, d)
m = int(margin_um * dbu)
x0, y0, x1, y1 = x0 - m, y0 - m, x1 + m, y1 + m
step = resolution * dbu
width = int((x1 - x0) / step) + 1
height = int((y1 - y0) / step) + 1

palette = [
    (10, 10, 10),     # 0 background
    (70, 70, 70),     # 1 cell outline
    (200, 200, 200),  # 2 spare cell used by the fix
]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
bright = [(230, 230, 230), (66, 135, 245), (240, 80, 80), (80, 200, 90), (245, 200, 50), (200, 90, 220), (60, 220, 220)]
for r, g, b in bright:
    palette.append((r // 4, g // 4, b // 4))
for colour in bright:
    palette.append(colour)
image = [bytearray(width) for _ in range(height)]


def fill(a, b, c, d, value, outline=False):
    ia = max(0, int((a - x0) / step))
    ic = min(width - 1, int((c - x0) / step))
    jb = max(0, int((b - y0) / step))
    jd = min(height - 1, int((d - y0) / step))
    if ia > ic or jb > jd:
        return
    for j in range(jb, jd + 1):
        row = image[height - 1 - j]
        if outline and j not in (jb, jd):
            row[ia] = value
            row[ic] = value
        else:
            for i in range(ia, ic + 1):
                row[i] = value


for inst in block.getInsts():
    box = inst.getBBox()
    if box.xMax() < x0 or box.xMin() > x1 or box.yMax() < y0 or box.yMin() > y1:
        continue
    if inst in spares:
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), 2)
    else:
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), 1, outline=True)
fix = {net.getName() for net in nets}
drawn = 0
for net in block.getNets():
    if net.getWire() is None or net.getName() in fix:
        continue
    for layer, a, b, c, d in wire_shapes(net):
        if layer in layers and c >= x0 and a <= x1 and d >= y0 and b <= y1:
            fill(a, b, c, d, 3 + layers.index(layer))
for net in nets:
    for layer, a, b, c, d in wire_shapes(net):
        if layer in layers:
            fill(a, b, c, d, 3 + len(layers) + layers.index(layer))
            drawn += 1


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(row) for row in image)
png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
png += chunk(b"PLTE", b"".join(bytes(c) for c in palette))
png += chunk(b"IDAT", zlib.compress(raw, 9))
png += chunk(b"IEND", b"")
with open(os.environ["PNG"], "wb") as out:
    out.write(png)
print(f"fix_picture: {len(nets)} nets, {drawn} wire shapes, {len(spares)} spare cells, "
      f"region ({x0 / dbu:.2f} {y0 / dbu:.2f}) to ({x1 / dbu:.2f} {y1 / dbu:.2f}) um, {width} x {height} pixels")
