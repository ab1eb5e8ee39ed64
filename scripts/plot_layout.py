import argparse
import struct
import zlib

import odb

# unit colours, first match wins
UNITS = [
    ("spare_", (255, 255, 0)),
    ("u_frontend.u_cache.", (70, 150, 230)),
    ("u_frontend.u_stager", (90, 200, 120)),
    ("u_frontend.u_staging.", (40, 170, 160)),
    ("u_frontend.", (150, 210, 90)),
    ("u_backend.u_warp_table.", (230, 120, 60)),
    ("u_backend.u_wakeup.", (240, 170, 60)),
    ("u_backend.u_select.", (230, 70, 70)),
    ("u_backend.u_issue", (200, 90, 200)),
    ("u_backend.", (200, 150, 120)),
    ("u_config.", (160, 160, 220)),
    ("u_ring_node.", (120, 120, 240)),
]
OTHER = (110, 110, 110)
MACRO = (235, 235, 235)
KEEPOUT = (120, 40, 40)
BACKGROUND = (16, 16, 24)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--keepout", type=float, default=20.0)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = arguments.width / die.dx()
    width = arguments.width
    height = int(die.dy() * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = max(0, int((box[0] - die.xMin()) * scale))
        x1 = min(width, max(x0 + 1, int((box[2] - die.xMin()) * scale)))
        y0 = max(0, int((die.yMax() - box[3]) * scale))
        y1 = min(height, max(y0 + 1, int((die.yMax() - box[1]) * scale)))
        row = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = (y * width + x0) * 3
            pixels[start:start + len(row)] = row

    # keep-out square
    side = int(arguments.keepout * block.getDbUnitsPerMicron())
    fill((die.xMax() - side, die.yMax() - side, die.xMax(), die.yMax()), KEEPOUT)

    # standard cells, then macros on top
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if master.getName().startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        box = inst.getBBox()
        fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), colour_of(inst.getName()))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            fill((box.xMin(), box.yMin(), box.xMax(), box.yMax()), MACRO)

    write_png(arguments.png, width, height, pixels)
    print(f"wrote {arguments.png}, {width} x {height}")


main()
