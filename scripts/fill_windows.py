"""Density windows and density map of the block's metal layers"""
# A report for the run records, not a check: the kit's density deck, run by the fill stage, judges the rules.
# Computes, for Metal1 to Metal5 and TopMetal1 (drawing and filler, less slits), the density of every
# 800 x 800 um window that the deck places (lower-left grid at a 400 um step, with a last column and row set
# against the right and top edges of the density area that the deck's log names), and writes a density map
# in 20 um tiles of Metal2 and Metal3 as a PNG picture.
# Run as: python fill_windows.py GDS DECK_LOG OUT_PREFIX [LABEL]
import re
import struct
import sys
import zlib

import klayout.db as kdb
import numpy

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
DRAWING, FILLER, SLIT = 0, 22, 24
WINDOW, STEP, TILE = 800.0, 400.0, 20.0
MAP_LAYERS = ["Metal2", "Metal3"]
THREADS = 8


class Areas(kdb.TileOutputReceiver):
    def __init__(self, nx, ny):
        self.areas = numpy.zeros((ny, nx))

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[iy, ix] = obj


def tile_areas(layout, top, number, origin, counts):
    """Metal area (um2) of each TILE x TILE tile of a grid."""
    processor = kdb.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = THREADS
    processor.tile_size(TILE, TILE)
    processor.tile_origin(*origin)
    processor.tiles(*counts)
    for name, datatype in (("d", DRAWING), ("f", FILLER), ("s", SLIT)):
        index = layout.find_layer(number, datatype)
        if index is None:
            index = layout.layer(number, datatype)
        processor.input(name, layout, top.cell_index(), index)
    receiver = Areas(*counts)
    processor.output("o", receiver)
    processor.queue("_output(o, to_f(((d + f) - s).area(_tile.bbox)) * _dbu * _dbu)")
    processor.execute("density tiles")
    return receiver.areas


def write_png(path, rows):
    """Write an RGB picture from rows of (r, g, b) byte triples."""
    height, width = len(rows), len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(density):
    """Below 25%: red to orange; 25 to 35%: yellow; 35 to 60%: green shades; above 60%: blue."""
    if density < 0.15:
        return (160, 0, 0)
    if density < 0.25:
        return (230, 90, 40)
    if density < 0.35:
        return (240, 210, 60)
    if density <= 0.60:
        return (60, 170, 80)
    return (60, 90, 200)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: fill_windows.py GDS DECK_LOG OUT_PREFIX [LABEL]")
    gds, deck_log, prefix = sys.argv[1:4]
    label = sys.argv[4] if len(sys.argv) == 5 else gds
    text = open(deck_log).read()
    found = re.search(r"Using bbox \(([-0-9.]+),([-0-9.]+);([-0-9.]+),([-0-9.]+)\) for density window origin", text)
    if not found:
        sys.exit(f"fill-windows: FAIL, no density area in {deck_log}")
    x1, y1, x2, y2 = (float(value) for value in found.groups())
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell("vauxite")
    if top is None:
        sys.exit(f"fill-windows: FAIL, no cell vauxite in {gds}")

    # Window corners as the deck places them
    def starts(low, high):
        count = max(1 + int((high - low - WINDOW) // STEP), 1)
        values = [low + i * STEP for i in range(count)]
        if high > values[-1] + WINDOW:
            values.append(high - WINDOW)
        return values

    xs, ys = starts(x1, x2), starts(y1, y2)
    # Tile grids: one from the lower-left corner, one ending at the upper-right corner, so that every
    # window edge falls on a tile edge of one of them
    nx, ny = int((x2 - x1) // TILE), int((y2 - y1) // TILE)
    grids = {"low": (x1, nx), "high": (x2 - nx * TILE, nx)}
    grids_y = {"low": (y1, ny), "high": (y2 - ny * TILE, ny)}
    lines = [f"Density windows of {label}: {len(xs) * len(ys)} windows of {WINDOW:.0f} x {WINDOW:.0f} um, "
             f"density area ({x1:.1f},{y1:.1f})-({x2:.1f},{y2:.1f}) from the deck's log",
             f"{'layer':<10} {'global':>7} {'lowest window':>14} {'at (um)':>18} {'highest window':>15} {'below 25%':>10}"]
    maps = {}
    for name, number in LAYERS.items():
        cache = {}

        def grid(kx, ky):
            if (kx, ky) not in cache:
                ox, cx = grids[kx]
                oy, cy = grids_y[ky]
                cache[(kx, ky)] = (ox, oy, tile_areas(layout, top, number, (ox, oy), (cx, cy)))
            return cache[(kx, ky)]

        results = []
        for wx in xs:
            for wy in ys:
                kx = "low" if abs(((wx - x1) / TILE) - round((wx - x1) / TILE)) < 1e-6 else "high"
                ky = "low" if abs(((wy - y1) / TILE) - round((wy - y1) / TILE)) < 1e-6 else "high"
                ox, oy, areas = grid(kx, ky)
                i0, j0 = int(round((wx - ox) / TILE)), int(round((wy - oy) / TILE))
                n = int(round(WINDOW / TILE))
                area = areas[j0:j0 + n, i0:i0 + n].sum()
                results.append((area / (WINDOW * WINDOW), wx, wy))
        ox, oy, areas = grid("low", "low")
        total = areas.sum() / (nx * ny * TILE * TILE)
        low = min(results)
        high = max(results)
        below = sum(1 for result in results if result[0] < 0.25)
        lines.append(f"{name:<10} {100 * total:6.2f}% {100 * low[0]:13.2f}% {f'({low[1]:.0f}, {low[2]:.0f})':>18} "
                     f"{100 * high[0]:14.2f}% {below:10d}")
        if name in MAP_LAYERS:
            maps[name] = areas / (TILE * TILE)
    lines.append(f"global: over the {nx * TILE:.0f} x {ny * TILE:.0f} um tiled from the lower-left corner, "
                 "so it may differ from the deck's global figure by the strip at the right and top edges")
    report = "\n".join(lines) + "\n"
    open(prefix + ".txt", "w").write(report)
    print(report, end="")

    # Density map: one 4 x 4 pixel square for each 20 um tile, Metal2 above Metal3, north up
    scale, gap = 4, 8
    rows = []
    for name in MAP_LAYERS:
        density = maps[name]
        for j in range(density.shape[0] - 1, -1, -1):
            row = []
            for i in range(density.shape[1]):
                row += list(colour(density[j, i])) * scale
            rows += [row] * scale
        rows += [[255] * (density.shape[1] * scale * 3)] * gap
    write_png(prefix + ".png", rows[:-gap])


main()
