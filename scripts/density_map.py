"""Placement density of a final layout in square bins, as a PNG, with the profile of the strip
south of the line bank array.

usage: density_map.py FINAL_DEF PNG [BIN_UM]
"""
import collections
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_netlist  # noqa: E402

PIXELS = 20
BLOCKED = 0.8
# dark blue through green to yellow, then red above full
SCALE = ((0.0, (32, 24, 96)), (0.25, (40, 100, 160)), (0.5, (40, 170, 120)), (0.75, (200, 210, 60)),
         (1.0, (250, 240, 180)))


def colour(value):
    if value > 1.0:
        return (220, 40, 40)
    for (low, first), (high, second) in zip(SCALE, SCALE[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(first, second))
    return SCALE[-1][1]


def write_png(path, rows):
    height, width = len(rows), len(rows[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def overlap(a0, a1, b0, b1):
    return max(0.0, min(a1, b1) - max(a0, b0))


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    if not os.path.exists(sys.argv[1]):
        sys.exit(f"missing input {sys.argv[1]}")
    step = float(sys.argv[3]) if len(sys.argv) == 4 else 10.0
    layout = layout_netlist.Layout(sys.argv[1], layout_netlist.lefs_from_environment())
    x0, y0, x1, y1 = layout.die
    columns, rows = int((x1 - x0) / step + 0.999), int((y1 - y0) / step + 0.999)
    cell_area = [[0.0] * columns for _ in range(rows)]
    macro_area = [[0.0] * columns for _ in range(rows)]
    unit_area = collections.defaultdict(collections.Counter)
    macros = []
    units = layout_netlist.attribute_units(layout)

    for name, cell in layout.cells.items():
        master = layout.master_of(cell)
        if layout_netlist.is_filler(master):
            continue
        if master.kind.startswith("BLOCK"):
            macros.append((cell.x, cell.y, cell.x + master.width, cell.y + master.height))
            continue
        column = min(columns - 1, int((cell.x + master.width / 2 - x0) / step))
        row = min(rows - 1, int((cell.y + master.height / 2 - y0) / step))
        cell_area[row][column] += master.area
        unit_area[(row, column)][units.get(name, ("no unit", ""))[0]] += master.area
    for mx0, my0, mx1, my1 in macros:
        for row in range(rows):
            for column in range(columns):
                macro_area[row][column] += (overlap(mx0, mx1, x0 + column * step, x0 + (column + 1) * step)
                                            * overlap(my0, my1, y0 + row * step, y0 + (row + 1) * step))

    density = [[None] * columns for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            bin_area = (overlap(x0, x1, x0 + column * step, x0 + (column + 1) * step)
                        * overlap(y0, y1, y0 + row * step, y0 + (row + 1) * step))
            free = bin_area - macro_area[row][column]
            if free > (1.0 - BLOCKED) * bin_area:
                density[row][column] = cell_area[row][column] / free

    # the picture, north up, with a scale bar below
    picture = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            value = density[row][column]
            line += [(128, 128, 128) if value is None else colour(value)] * PIXELS
        picture += [line] * PIXELS
    width = columns * PIXELS
    picture += [[(255, 255, 255)] * width] * 6
    picture += [[colour(1.2 * index / (width - 1)) for index in range(width)]] * 16
    write_png(sys.argv[2], picture)
    print(f"density: {columns} x {rows} bins of {step:g} um, picture {sys.argv[2]} "
          f"({width} x {len(picture)} px, scale bar 0 to 1.2, red above 1, grey blocked by macros)")

    # the strip south of the line bank array, by column
    bank_bottom = min(my0 for mx0, my0, mx1, my1 in macros if my1 - my0 > 100.0)
    strip_rows = [row for row in range(rows) if y0 + (row + 1) * step <= bank_bottom + 1e-6]
    print(f"\nstrip south of the bank array: y {y0:.1f} to {y0 + len(strip_rows) * step:.1f} um "
          f"(bank array from y {bank_bottom:.2f} um)")
    print("x from um\tcell area um2\tdensity\tlargest unit there")
    for column in range(columns):
        area = sum(cell_area[row][column] for row in strip_rows)
        free = sum(step * overlap(x0, x1, x0 + column * step, x0 + (column + 1) * step) - macro_area[row][column]
                   / step for row in strip_rows)
        owners = collections.Counter()
        for row in strip_rows:
            owners.update(unit_area[(row, column)])
        largest = owners.most_common(1)[0][0] if owners else "-"
        print(f"{x0 + column * step:.0f}\t{area:.1f}\t{area / free if free > 0 else 0:.3f}\t{largest}")

    full = [value for line in density for value in line if value is not None]
    print(f"\nbins not blocked {len(full)}, mean density {sum(full) / len(full):.3f}, "
          f"highest {max(full):.3f}, under 0.05 {sum(1 for value in full if value < 0.05)}")


if __name__ == "__main__":
    main()
