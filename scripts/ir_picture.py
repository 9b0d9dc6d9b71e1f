#!/usr/bin/env python3
"""Picture of the static IR drop"""

import argparse
import os
import re
import struct
import sys
import zlib

import numpy as np

PIXELS_PER_UM = 2.0
MARGIN = 16
SCALE = 1.25
SUPPLY = 0.70
LEVELS = 40

# Glyphs of 5 x 7 pixels for the labels
FONT = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "-": ["00000", "00000", "00000", "01110", "00000", "00000", "00000"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
}

# Colour ramp from no drop to the largest drop
RAMP = np.array([[48, 18, 59], [70, 107, 227], [40, 187, 236], [50, 241, 152],
                 [164, 252, 60], [237, 208, 58], [251, 128, 34], [210, 49, 5], [122, 4, 3]], dtype=float)


# Read the die, the macros and the keep-out from the DEF, up to its special nets
def read_def(path, lef_dir):
    die = None
    units = None
    macros = []
    keepouts = []
    sizes = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif words[0] == "SPECIALNETS":
                break
            elif section == "COMPONENTS" and words[0] == "-" and words[2].startswith("fakeram"):
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if not match:
                    raise ValueError(f"unparsed macro line: {line.strip()}")
                master = words[2]
                if master not in sizes:
                    sizes[master] = read_macro_size(os.path.join(lef_dir, master + ".lef"), master)
                width, height = sizes[master]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                macros.append((x, y, x + width, y + height))
            elif section == "BLOCKAGES" and "PLACEMENT" in words and "SOFT" not in words and "PARTIAL" not in words:
                # A soft or partial blockage only steers placement; it is no keep-out
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                keepouts.append(tuple(value / units for value in numbers[:4]))
    if die is None or units is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return tuple(value / units for value in die), macros, keepouts


def read_macro_size(path, master):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"MACRO\s+" + re.escape(master) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        raise ValueError(f"{path}: no SIZE for {master}")
    return float(match.group(1)), float(match.group(2))


# Read a voltage map into x, y and drop in volts
def read_map(path, net):
    xs, ys, drops = [], [], []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header[-3:] != ["X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                raise ValueError(f"{path} line {number}: unparsed: {line.strip()}")
            xs.append(x)
            ys.append(y)
            drops.append(SUPPLY - voltage if net == "VDD" else voltage)
    if not drops:
        raise ValueError(f"{path}: no points")
    return np.array(xs), np.array(ys), np.array(drops)


# Rasterize the largest drop in each pixel, then grow it into empty pixels nearby
def raster(die, xs, ys, drops, width, height):
    image = np.full((height, width), np.nan)
    columns = np.clip(((xs - die[0]) * PIXELS_PER_UM).astype(int), 0, width - 1)
    rows = np.clip(((die[3] - ys) * PIXELS_PER_UM).astype(int), 0, height - 1)
    flat = np.full(width * height, -1.0)
    np.maximum.at(flat, rows * width + columns, drops)
    image = np.where(flat.reshape(height, width) >= 0, flat.reshape(height, width), np.nan)
    for _ in range(3):
        padded = np.pad(image, 1, constant_values=np.nan)
        neighbours = np.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                               for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        grown = np.where(np.all(np.isnan(neighbours), axis=0), np.nan,
                         np.nanmax(np.where(np.isnan(neighbours), -np.inf, neighbours), axis=0))
        image = np.where(np.isnan(image), grown, image)
    return image


def colours(values, top):
    position = np.round(np.clip(values / top, 0, 1) * LEVELS) / LEVELS * (len(RAMP) - 1)
    low = np.floor(position).astype(int)
    high = np.minimum(low + 1, len(RAMP) - 1)
    part = (position - low)[..., None]
    return (RAMP[low] * (1 - part) + RAMP[high] * part).astype(np.uint8)


def draw_box(canvas, left, top, right, bottom, colour, dashed=False):
    for x in range(left, right + 1):
        for y in (top, bottom):
            if not dashed or (x // 4) % 2 == 0:
                canvas[y, x] = colour
    for y in range(top, bottom + 1):
        for x in (left, right):
            if not dashed or (y // 4) % 2 == 0:
                canvas[y, x] = colour


def draw_text(canvas, text, x, y, colour, size=2):
    for character in text:
        glyph = FONT[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    canvas[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = colour
        x += 6 * size


def write_png(path, canvas, text):
    height, width, _ = canvas.shape
    rows = b"".join(b"\x00" + canvas[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    body = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    for key, value in text.items():
        body += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
    body += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(body)


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of VDD and VSS over the die")
    parser.add_argument("vdd_map", help="voltage map of VDD (analyze_power_grid -voltage_file)")
    parser.add_argument("vss_map", help="voltage map of VSS")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die, macros and keep-out")
    parser.add_argument("--summary", required=True, help="summary of the IR run, named in the picture's text")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"), help="macro LEF folder")
    args = parser.parse_args()

    try:
        print(f"ir_picture: reading {args.def_file}", flush=True)
        die, macros, keepouts = read_def(args.def_file, args.lef_dir)
        if not macros or not keepouts:
            raise ValueError(f"{args.def_file}: {len(macros)} macros and {len(keepouts)} placement blockages")
        maps = {}
        for net, path in (("VDD", args.vdd_map), ("VSS", args.vss_map)):
            print(f"ir_picture: reading {path}", flush=True)
            maps[net] = read_map(path, net)
        with open(args.summary) as handle:
            summary = handle.read()
    except (OSError, ValueError) as error:
        print(f"ir_picture: FAIL ({error})")
        return 1

    # Lay out one panel a rail and the colour bar
    width = int(round((die[2] - die[0]) * PIXELS_PER_UM))
    height = int(round((die[3] - die[1]) * PIXELS_PER_UM))
    bar_width = 18
    canvas_width = MARGIN * 4 + 2 * width + bar_width + 90
    canvas_height = MARGIN * 2 + 24 + height
    canvas = np.full((canvas_height, canvas_width, 3), 255, dtype=np.uint8)
    top = max(drops.max() for _, _, drops in maps.values()) * SCALE * 1e3
    top = max(0.5, float(np.ceil(top * 2) / 2))

    # Draw each rail's drop at 1.25 times the power, in mV
    for index, net in enumerate(("VDD", "VSS")):
        xs, ys, drops = maps[net]
        image = raster(die, xs, ys, drops * SCALE * 1e3, width, height)
        left = MARGIN + index * (width + MARGIN * 2)
        upper = MARGIN + 24
        panel = colours(np.nan_to_num(image), top)
        panel[np.isnan(image)] = (225, 225, 225)
        canvas[upper:upper + height, left:left + width] = panel
        for x1, y1, x2, y2 in macros:
            draw_box(canvas, left + int((x1 - die[0]) * PIXELS_PER_UM), upper + int((die[3] - y2) * PIXELS_PER_UM),
                     left + min(width - 1, int((x2 - die[0]) * PIXELS_PER_UM)),
                     upper + min(height - 1, int((die[3] - y1) * PIXELS_PER_UM)), (255, 255, 255))
        for x1, y1, x2, y2 in keepouts:
            draw_box(canvas, left + int((x1 - die[0]) * PIXELS_PER_UM), upper + int((die[3] - y2) * PIXELS_PER_UM),
                     left + int((x2 - die[0]) * PIXELS_PER_UM), upper + int((die[3] - y1) * PIXELS_PER_UM),
                     (0, 0, 0), dashed=True)
        draw_box(canvas, left - 1, upper - 1, left + width, upper + height, (0, 0, 0))

        # Mark the worst point
        worst = int(np.argmax(drops))
        column = left + int((xs[worst] - die[0]) * PIXELS_PER_UM)
        row = upper + int((die[3] - ys[worst]) * PIXELS_PER_UM)
        for offset in range(-6, 7):
            for dx, dy in ((offset, offset), (offset, -offset)):
                if 0 <= row + dy < canvas_height and 0 <= column + dx < canvas_width:
                    canvas[row + dy, column + dx] = (255, 255, 255)
        label = f"{net} {drops[worst] * SCALE * 1e3:.2f} mV"
        draw_text(canvas, label, left, MARGIN, (0, 0, 0))
        print(f"ir_picture: {net} worst drop {drops[worst] * SCALE * 1e3:.2f} mV at 1.25x, "
              f"at {xs[worst]:.2f} {ys[worst]:.2f} um", flush=True)

    # Draw the colour bar from 0 to the top of the scale
    bar_left = MARGIN * 3 + 2 * width + MARGIN
    upper = MARGIN + 24
    for row in range(height):
        canvas[upper + row, bar_left:bar_left + bar_width] = colours(np.array(top * (1 - row / (height - 1))), top)
    draw_box(canvas, bar_left - 1, upper - 1, bar_left + bar_width, upper + height, (0, 0, 0))
    for fraction in (0.0, 0.5, 1.0):
        row = upper + int((1 - fraction) * (height - 1))
        draw_text(canvas, f"{top * fraction:.2f}", bar_left + bar_width + 6, min(row - 7, canvas_height - 16), (0, 0, 0))
    draw_text(canvas, "mV", bar_left, MARGIN, (0, 0, 0))

    # Write the picture with its source named in its text
    first_line = summary.splitlines()[0] if summary else ""
    text = {
        "Software": "scripts/ir_picture.py",
        "Description": f"Generated by scripts/ir_picture.py from {os.path.basename(args.vdd_map)} and "
                       f"{os.path.basename(args.vss_map)}: static IR drop "
                       f"at {SCALE} times the power ({first_line}), macros outlined in white, keep-out dashed, "
                       "worst point crossed",
    }
    try:
        write_png(args.output, canvas, text)
    except OSError as error:
        print(f"ir_picture: FAIL ({error})")
        return 1
    print(f"ir_picture: wrote {args.output}, {canvas_width} x {canvas_height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
