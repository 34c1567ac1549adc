"""Renders the boxes written by layout_dump.tcl as a small PNG picture of the layout."""
import struct
import sys
import zlib

COLOURS = {
    "core": (255, 255, 255),
    "macro": (150, 150, 150),
    "flop": (40, 90, 220),
    "logic": (60, 170, 60),
    "buffer": (240, 150, 30),
    "tap": (200, 200, 200),
    "pin": (220, 30, 30),
}
BACKGROUND = (20, 20, 20)
DBU = 1000.0


def png_chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main(boxes_file, png_file, pixels_per_um):
    rows = [line.split() for line in open(boxes_file)]
    die = [int(value) for value in rows[0][1:]]
    width = int((die[2] - die[0]) / DBU * pixels_per_um) + 1
    height = int((die[3] - die[1]) / DBU * pixels_per_um) + 1
    image = [[BACKGROUND] * width for _ in range(height)]

    def fill(kind, x0, y0, x1, y1):
        left = int((x0 - die[0]) / DBU * pixels_per_um)
        right = max(left + 1, int((x1 - die[0]) / DBU * pixels_per_um))
        bottom = int((y0 - die[1]) / DBU * pixels_per_um)
        top = max(bottom + 1, int((y1 - die[1]) / DBU * pixels_per_um))
        for y in range(max(0, bottom), min(height, top)):
            line = image[height - 1 - y]
            for x in range(max(0, left), min(width, right)):
                line[x] = COLOURS[kind]

    # Pins are drawn as 1.2 um squares so that they show at this scale.
    for row in rows[1:]:
        kind = row[0]
        x0, y0, x1, y1 = (int(value) for value in row[1:])
        if kind == "pin":
            x_mid = (x0 + x1) // 2
            y_mid = (y0 + y1) // 2
            x0, x1, y0, y1 = x_mid - 600, x_mid + 600, y_mid - 600, y_mid + 600
        fill(kind, x0, y0, x1, y1)

    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in image)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(png_file, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(png_chunk(b"IHDR", header))
        out.write(png_chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(png_chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]) if len(sys.argv) > 3 else 3.0)
