# Clock tree picture
# Run as: python3 scripts/clock_tree_picture.py DUMP OUT.png (DUMP from scripts/clock_tree_dump.tcl)

import struct
import sys
import zlib

WIDTH = 1000
COLOURS = {
    "sg13g2_buf_16": (200, 30, 30),
    "sg13g2_buf_8": (235, 140, 20),
    "sg13g2_buf_4": (40, 90, 200),
    "sg13g2_buf_2": (60, 170, 220),
    "sg13g2_slgcp_1": (30, 150, 60),
}
OTHER = (120, 40, 160)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    dump, out = sys.argv[1], sys.argv[2]
    lines = [line.split() for line in open(dump)]
    die = [float(v) for v in next(line for line in lines if line[0] == "die")[1:]]
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255]) * (WIDTH * height * 3)

    def point(x, y):
        return int((x - die[0]) * scale), height - 1 - int((y - die[1]) * scale)

    def put(px, py, colour):
        if 0 <= px < WIDTH and 0 <= py < height:
            index = (py * WIDTH + px) * 3
            pixels[index:index + 3] = bytes(colour)

    # Shade placed cells by count per pixel
    counts = {}
    for line in lines:
        if line[0] == "cell":
            key = point(float(line[1]), float(line[2]))
            counts[key] = counts.get(key, 0) + 1
    for (px, py), number in counts.items():
        shade = max(120, 220 - 20 * number)
        put(px, py, (shade, shade, shade))

    # Macros as outlines
    for line in lines:
        if line[0] == "macro":
            x0, y0 = point(float(line[1]), float(line[2]))
            x1, y1 = point(float(line[3]), float(line[4]))
            for px in range(x0, x1 + 1):
                put(px, y0, (90, 90, 90))
                put(px, y1, (90, 90, 90))
            for py in range(y1, y0 + 1):
                put(x0, py, (90, 90, 90))
                put(x1, py, (90, 90, 90))

    # Tree connections between drivers, then the drivers by size
    for line in lines:
        if line[0] == "edge":
            x0, y0 = point(float(line[1]), float(line[2]))
            x1, y1 = point(float(line[3]), float(line[4]))
            steps = max(abs(x1 - x0), abs(y1 - y0), 1)
            for step in range(steps + 1):
                put(x0 + (x1 - x0) * step // steps, y0 + (y1 - y0) * step // steps, (170, 170, 200))
    drawn = {}
    for line in lines:
        if line[0] == "driver":
            colour = COLOURS.get(line[1], OTHER)
            drawn[line[1]] = drawn.get(line[1], 0) + 1
            px, py = point(float(line[2]), float(line[3]))
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    put(px + dx, py + dy, colour)

    write_png(out, pixels, WIDTH, height)
    for name, number in sorted(drawn.items()):
        print(f"clock tree picture: {number} {name}, colour {COLOURS.get(name, OTHER)}")
    print(f"clock tree picture: wrote {out}, {WIDTH} x {height}")


if __name__ == "__main__":
    main()
