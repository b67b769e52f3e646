# ---------------------------------------------------------------------------
# ir_map.py    Static IR drop map of one rail as PNG
# ---------------------------------------------------------------------------

import argparse
import csv
import re
import struct
import sys
import zlib

# Drop from 0 (blue) through green and yellow to the limit (red); above the
# limit is drawn white, so that a miss stands out
STOPS = ((0.0, (40, 40, 160)), (0.35, (30, 150, 200)), (0.6, (60, 190, 80)),
         (0.8, (240, 220, 40)), (1.0, (220, 40, 30)))
EMPTY = (24, 24, 24)
OVER = (255, 255, 255)

# Capitals, digits and a few signs, 5 by 7
GLYPHS = {
    "A": ("01110", "10001", "10001", "11111", "10001", "10001", "10001"),
    "B": ("11110", "10001", "10001", "11110", "10001", "10001", "11110"),
    "C": ("01110", "10001", "10000", "10000", "10000", "10001", "01110"),
    "D": ("11110", "10001", "10001", "10001", "10001", "10001", "11110"),
    "E": ("11111", "10000", "10000", "11110", "10000", "10000", "11111"),
    "F": ("11111", "10000", "10000", "11110", "10000", "10000", "10000"),
    "G": ("01110", "10001", "10000", "10111", "10001", "10001", "01111"),
    "H": ("10001", "10001", "10001", "11111", "10001", "10001", "10001"),
    "I": ("01110", "00100", "00100", "00100", "00100", "00100", "01110"),
    "J": ("00111", "00010", "00010", "00010", "00010", "10010", "01100"),
    "K": ("10001", "10010", "10100", "11000", "10100", "10010", "10001"),
    "L": ("10000", "10000", "10000", "10000", "10000", "10000", "11111"),
    "M": ("10001", "11011", "10101", "10101", "10001", "10001", "10001"),
    "N": ("10001", "10001", "11001", "10101", "10011", "10001", "10001"),
    "O": ("01110", "10001", "10001", "10001", "10001", "10001", "01110"),
    "P": ("11110", "10001", "10001", "11110", "10000", "10000", "10000"),
    "Q": ("01110", "10001", "10001", "10001", "10101", "10010", "01101"),
    "R": ("11110", "10001", "10001", "11110", "10100", "10010", "10001"),
    "S": ("01111", "10000", "10000", "01110", "00001", "00001", "11110"),
    "T": ("11111", "00100", "00100", "00100", "00100", "00100", "00100"),
    "U": ("10001", "10001", "10001", "10001", "10001", "10001", "01110"),
    "V": ("10001", "10001", "10001", "10001", "10001", "01010", "00100"),
    "W": ("10001", "10001", "10001", "10101", "10101", "10101", "01010"),
    "X": ("10001", "10001", "01010", "00100", "01010", "10001", "10001"),
    "Y": ("10001", "10001", "01010", "00100", "00100", "00100", "00100"),
    "Z": ("11111", "00001", "00010", "00100", "01000", "10000", "11111"),
    "0": ("01110", "10001", "10011", "10101", "11001", "10001", "01110"),
    "1": ("00100", "01100", "00100", "00100", "00100", "00100", "01110"),
    "2": ("01110", "10001", "00001", "00010", "00100", "01000", "11111"),
    "3": ("11111", "00010", "00100", "00010", "00001", "10001", "01110"),
    "4": ("00010", "00110", "01010", "10010", "11111", "00010", "00010"),
    "5": ("11111", "10000", "11110", "00001", "00001", "10001", "01110"),
    "6": ("00110", "01000", "10000", "11110", "10001", "10001", "01110"),
    "7": ("11111", "00001", "00010", "00100", "01000", "01000", "01000"),
    "8": ("01110", "10001", "10001", "01110", "10001", "10001", "01110"),
    "9": ("01110", "10001", "10001", "01111", "00001", "00010", "01100"),
    ".": ("00000", "00000", "00000", "00000", "00000", "01100", "01100"),
    ",": ("00000", "00000", "00000", "00000", "01100", "00100", "01000"),
    "%": ("11000", "11001", "00010", "00100", "01000", "10011", "00011"),
    "(": ("00010", "00100", "01000", "01000", "01000", "00100", "00010"),
    ")": ("01000", "00100", "00010", "00010", "00010", "00100", "01000"),
    "_": ("00000", "00000", "00000", "00000", "00000", "00000", "11111"),
    "-": ("00000", "00000", "00000", "11111", "00000", "00000", "00000"),
    ":": ("00000", "01100", "01100", "00000", "01100", "01100", "00000"),
    "/": ("00000", "00001", "00010", "00100", "01000", "10000", "00000"),
    " ": ("00000",) * 7,
}
TEXT = (230, 230, 230)
BACKGROUND = (0, 0, 0)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def draw_text(rows, x, y, text, size):
    """Writes text into a pixel grid of RGB triples, top left at x, y."""
    for character in text.upper():
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for line, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            if 0 <= y + line * size + dy < len(rows) and 0 <= x + column * size + dx < len(rows[0]):
                                rows[y + line * size + dy][x + column * size + dx] = TEXT
        x += 6 * size


def legend(width, title, note, limit_mv, limit_pct):
    """Rows under the map: title, colour bar from 0 to the limit, labels."""
    size = 2 if 12 * max(len(title), len(note)) + 8 <= width else 1
    line = 8 * size
    rows = [[BACKGROUND] * width for _ in range(4 * line + 24)]
    draw_text(rows, 4, 4, title, size)
    draw_text(rows, 4, 4 + line, note, size)
    bar_top = 8 + 2 * line
    bar_width = max(width - 120, 60)
    for x in range(bar_width):
        rgb = colour(x / (bar_width - 1))
        for y in range(bar_top, bar_top + 12):
            rows[y][4 + x] = rgb
    for x in range(4 + bar_width + 8, min(4 + bar_width + 32, width)):
        for y in range(bar_top, bar_top + 12):
            rows[y][x] = OVER
    draw_text(rows, 4, bar_top + 16, "0", size)
    label = f"{limit_mv:.2f} MV ({limit_pct}%)"
    draw_text(rows, max(4 + bar_width - 12 * len(label), 40), bar_top + 16, label, size)
    draw_text(rows, 4 + bar_width + 8, bar_top + 16, "OVER", 1)
    return rows


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def read_blocks(def_file, master):
    """Instance names and origins in um of every placed block of a master."""
    with open(def_file) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    blocks = {}
    pattern = rf"^\s*- (\S+) {re.escape(master)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;"
    for name, x, y, orientation in re.findall(pattern, text, re.M):
        if orientation != "N":
            sys.exit(f"IR FLAT FAIL {name} is placed {orientation}, only N is handled")
        blocks[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return blocks


def read_drops(path, supply):
    with open(path) as handle:
        for record in csv.DictReader(handle, skipinitialspace=True):
            yield (record["Instance"].replace("\\", ""), float(record["X location"]),
                   float(record["Y location"]), abs(supply - float(record["Voltage"])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="voltage file of analyze_power_grid")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage, 0 for ground")
    parser.add_argument("--nominal", type=float, required=True, help="supply voltage of the corner")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--width-um", type=float, required=True)
    parser.add_argument("--height-um", type=float, required=True)
    parser.add_argument("--bin-um", type=float, default=1.0)
    parser.add_argument("--scale", type=int, default=2, help="pixels per bin")
    parser.add_argument("--title", default="")
    parser.add_argument("--note", default="1.25 x full load, SRAM 2.5 mW each (estimate)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--block-voltages", help="voltage file of a block's own analysis, for a flat map")
    parser.add_argument("--block-def", help="layout that places the block")
    parser.add_argument("--block-master", default="swb_slice")
    parser.add_argument("--fail-over", action="store_true", help="exit 1 when the worst drop is over the limit")
    arguments = parser.parse_args()

    columns = int(arguments.width_um / arguments.bin_um) + 1
    lines = int(arguments.height_um / arguments.bin_um) + 1
    worst = [[None] * columns for _ in range(lines)]
    limit_v = arguments.limit_pct / 100.0 * arguments.nominal
    points = list(read_drops(arguments.voltages, arguments.supply))

    # Flat map: each block's cells take the level's drop at the block's node
    # on top of their own, so that the figure runs from bump to cell
    if arguments.block_voltages:
        blocks = read_blocks(arguments.block_def, arguments.block_master)
        node = {name: drop for name, _, _, drop in points if name in blocks}
        missing = sorted(set(blocks) - set(node))
        if missing:
            sys.exit(f"IR FLAT FAIL no drop at {', '.join(missing)}")
        own = list(read_drops(arguments.block_voltages, arguments.supply))
        points = [point for point in points if point[0] not in blocks]
        for name, (x0, y0) in blocks.items():
            points += [(f"{name}/{cell}", x0 + x, y0 + y, node[name] + drop) for cell, x, y, drop in own]

    for name, x, y, drop in points:
        column = min(columns - 1, max(0, int(x / arguments.bin_um)))
        line = min(lines - 1, max(0, int(y / arguments.bin_um)))
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop

    # North up: the first PNG row is the top of the die
    scale = arguments.scale
    pixels = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            value = worst[line][column]
            row.extend([EMPTY if value is None else colour(value / limit_v)] * scale)
        pixels.extend([row] * scale)
    width = max(columns * scale, 420)
    pixels = [row + [BACKGROUND] * (width - len(row)) for row in pixels]
    worst_mv = max((value for row in worst for value in row if value is not None), default=0.0) * 1000.0
    title = f"{arguments.title}, worst {worst_mv:.2f} mV" if arguments.title else f"worst {worst_mv:.2f} mV"
    pixels += legend(width, title, arguments.note, limit_v * 1000.0, arguments.limit_pct)
    rows = [[value for rgb in row for value in rgb] for row in pixels]
    write_png(arguments.out, width, len(rows), rows)
    print(f"IR map {arguments.out}: {width} x {len(rows)} pixels, "
          f"red at {arguments.limit_pct}% ({limit_v * 1000.0:.2f} mV)")
    name, x, y, drop = max(points, key=lambda point: point[3])
    share = 100.0 * drop / arguments.nominal
    verdict = "FAIL" if share > arguments.limit_pct else "PASS"
    print(f"IR {verdict} worst {drop * 1000.0:.2f} mV ({share:.2f}%, limit {arguments.limit_pct}%) "
          f"at {name} ({x:.1f}, {y:.1f})")
    return 1 if arguments.fail_over and verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
