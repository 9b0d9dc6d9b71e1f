#!/usr/bin/env python3
"""Layout picture of a placed or routed DEF, as SVG"""

import argparse
import glob
import math
import os
import re
import sys
from xml.sax.saxutils import escape

UNITS = [
    ("input", "#e69f00", ("u_axis_input",)),
    ("anchor decoder", "#56b4e9", ("u_anchor_decoder",)),
    ("candidate router", "#0072b2", ("u_candidate_router",)),
    ("heaps", "#009e73", ("g_heap",)),
    ("suppressor", "#d55e00", ("u_suppressor",)),
    ("overlap engines", "#cc79a7", ("g_engine",)),
    ("box merger", "#f0e442", ("u_box_merger",)),
    ("control", "#7b5fa8", ("u_apb_regs", "u_config_sync", "u_frame_control")),
    ("clock and reset", "#000000", ("u_clock_reset",)),
    ("tree and repair buffers", "#d8c9a8", ()),
]
OTHER = len(UNITS) - 1
MACRO_FILL = "#a0a0a0"
MACRO_EDGE = "#505050"
KEEPOUT_EDGE = "#c00000"
SOFT_EDGE = "#404040"

MACRO_NAMES = [
    (r"u_anchor_decoder/u_table/", "anchor table"),
    (r"g_heap\[(\d+)\]\.u_topk_heap/u_heap_ram/", "heap {0}"),
    (r"g_heap\[(\d+)\]\.u_topk_heap/u_box_ram/", "box {0}"),
    (r"u_suppressor/u_kept(\d+)/", "kept {0}"),
]

FONT = 13
TITLE_FONT = 15
TICK = 8
SCRIPT = os.path.relpath(os.path.abspath(__file__), os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


class DefError(Exception):
    pass


def say(text):
    print(f"layout_svg: {text}", flush=True)


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def point(words, index, line):
    if words[index] != "(" or words[index + 3] != ")":
        raise DefError(f"line {line}: expected a point at '{' '.join(words[index:index + 4])}'")
    return int(words[index + 1]), int(words[index + 2])


def placement(words, line):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index > 0 and words[index - 1] == "+":
            x, y = point(words, index + 1, line)
            return x, y, words[index + 5]
    return None


# Read the die, components, pins and blockages
def read_def(path):
    design = None
    scale = None
    die = None
    declared = {}
    components = []
    pins = []
    blockages = []
    unplaced = []
    section = None
    statement = []
    start = 0
    parsed = ("COMPONENTS", "PINS", "BLOCKAGES")
    read = dict.fromkeys(parsed, 0)
    skipped = ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
               "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS", "BEGINEXT")

    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if section in skipped:
                if line.startswith("END"):
                    words = line.split()
                    if words[:2] == ["END", section]:
                        section = None
                continue

            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            if section is None:
                keyword = words[0]
                if keyword == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4:
                        raise DefError(f"line {number}: unreadable UNITS statement")
                    scale = float(words[3])
                elif keyword == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    if len(numbers) < 4 or len(numbers) % 2 or not line.rstrip().endswith(";"):
                        raise DefError(f"line {number}: unreadable DIEAREA statement")
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif keyword in parsed or keyword in skipped:
                    section = keyword
                    if len(words) >= 2 and words[1].isdigit():
                        declared[keyword] = int(words[1])
                continue

            if words[:2] == ["END", section]:
                if statement:
                    raise DefError(f"line {start}: statement in {section} not closed by ';'")
                section = None
                continue
            if not statement:
                start = number
                if words[0] != "-":
                    raise DefError(f"line {number}: unexpected '{words[0]}' in {section}")
            statement.extend(words)
            if words[-1] != ";":
                continue

            if section == "COMPONENTS":
                if len(statement) < 4:
                    raise DefError(f"line {start}: unreadable component")
                name, master = statement[1].replace("\\", ""), statement[2]
                place = placement(statement, start)
                if place is None:
                    unplaced.append(name)
                else:
                    components.append((name, master) + place)
            elif section == "PINS":
                name = statement[1].replace("\\", "")
                use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                place = placement(statement, start)
                if place is None:
                    raise DefError(f"line {start}: pin {name} has no placement")
                pins.append((name, use) + place)
            elif section == "BLOCKAGES":
                if "RECT" not in statement or "POLYGON" in statement:
                    raise DefError(f"line {start}: only RECT blockages are read")
                kind = statement[2] if statement[1] == "LAYER" else statement[1]
                # A soft or partial placement blockage keeps global placement
                # out of a channel; it is no keep-out and is drawn apart.
                if kind == "PLACEMENT" and ("SOFT" in statement or "PARTIAL" in statement):
                    kind = "SOFT"
                for index, word in enumerate(statement):
                    if word == "RECT":
                        blockages.append((kind, point(statement, index + 1, start) + point(statement, index + 5, start)))
            read[section] += 1
            statement = []

    if section is not None:
        raise DefError(f"section {section} is not closed (file cut short?)")
    if scale is None:
        raise DefError("no UNITS DISTANCE MICRONS statement")
    if die is None or die[2] <= die[0] or die[3] <= die[1]:
        raise DefError("no die area")
    for keyword in ("COMPONENTS", "PINS"):
        if keyword not in declared:
            raise DefError(f"no {keyword} section")
    for keyword in parsed:
        if keyword in declared and declared[keyword] != read[keyword]:
            raise DefError(f"{keyword} declares {declared[keyword]} entries, {read[keyword]} were read")
    if unplaced:
        raise DefError(f"{len(unplaced)} components are not placed (first {unplaced[0]}), so the DEF is not placed")
    return design, scale, die, components, pins, blockages


def unit_of(name):
    first = re.split(r"[/.\[]", name, maxsplit=1)[0]
    for index, (_, _, prefixes) in enumerate(UNITS):
        if first in prefixes:
            return index
    return OTHER


def macro_label(name):
    for pattern, label in MACRO_NAMES:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return re.sub(r"/u_macro$", "", name)


def port_prefix(name, names):
    base = re.sub(r"\[\d+\]$", "", name)
    parts = base.split("_")
    if len(parts) == 1:
        return base
    prefix = parts[0] + "_" + (parts[1] + "_" if len(parts[0]) == 1 and len(parts) > 2 else "")
    shared = sum(1 for other in names if other.startswith(prefix) and re.sub(r"\[\d+\]$", "", other) != base)
    return prefix if shared else base


def number(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF as an SVG picture: macros, keep-out, "
                                                 "standard cells by unit in tiles, and pins.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--svg", required=True, help="picture to write")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the ASAP7 cells and fakeram macros of $FLOW_HOME)")
    parser.add_argument("--tile", type=float, default=2.0, help="tile edge in um")
    parser.add_argument("--scale", type=float, default=3.5, help="pixels per um")
    args = parser.parse_args()

    # Find the LEFs
    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))
    missing = [path for path in lefs + [args.def_file] if not os.path.isfile(path)]
    if not lefs or missing:
        sys.exit(f"layout_svg: FAIL missing {', '.join(missing) or 'LEF files'}")
    masters = read_lefs(lefs)
    say(f"{len(masters)} masters from {len(lefs)} LEF files")

    # Read the DEF
    say(f"reading {args.def_file}")
    try:
        design, scale, die, components, pins, blockages = read_def(args.def_file)
    except DefError as error:
        sys.exit(f"layout_svg: FAIL {args.def_file}: {error}")
    except (ValueError, IndexError) as error:
        sys.exit(f"layout_svg: FAIL {args.def_file}: unparsed statement ({error})")
    left, bottom, right, top = (value / scale for value in die)
    width, height = right - left, top - bottom
    say(f"design {design}, die {number(width)} x {number(height)} um, {len(components)} components, "
        f"{len(pins)} pins, {len(blockages)} blockages")

    # Sort components into macros and standard cells
    unknown = sorted({master for _, master, *_ in components if master not in masters or not masters[master]["size"]})
    if unknown:
        sys.exit(f"layout_svg: FAIL no LEF size for {len(unknown)} masters: {', '.join(unknown[:5])}")
    macros = []
    cells = []
    for name, master, x, y, orient in components:
        kind = masters[master]["class"]
        w, h = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (x / scale, y / scale, x / scale + w, y / scale + h)
        if kind.startswith("BLOCK"):
            macros.append((name, box))
        elif kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP"):
            cells.append((unit_of(name), box))
    if not macros:
        sys.exit(f"layout_svg: FAIL {args.def_file}: no macros (no component of LEF class BLOCK)")
    if not cells:
        sys.exit(f"layout_svg: FAIL {args.def_file}: no standard cells")
    say(f"{len(macros)} macros, {len(cells)} standard cells without fill and taps")

    # Bin the cell area into tiles
    tile = args.tile
    columns, rows = math.ceil(width / tile), math.ceil(height / tile)
    area = {}
    for unit, (x0, y0, x1, y1) in cells:
        for column in range(max(0, int((x0 - left) / tile)), min(columns, math.ceil((x1 - left) / tile))):
            overlap_x = min(x1, left + (column + 1) * tile) - max(x0, left + column * tile)
            for row in range(max(0, int((y0 - bottom) / tile)), min(rows, math.ceil((y1 - bottom) / tile))):
                overlap_y = min(y1, bottom + (row + 1) * tile) - max(y0, bottom + row * tile)
                if overlap_x > 0 and overlap_y > 0:
                    shares = area.setdefault((column, row), [0.0] * len(UNITS))
                    shares[unit] += overlap_x * overlap_y
    colour_of = {key: max(range(len(UNITS)), key=shares.__getitem__) for key, shares in area.items()}
    counts = [0] * len(UNITS)
    for unit in colour_of.values():
        counts[unit] += 1
    say(f"{columns} x {rows} tiles of {number(tile)} um, {len(colour_of)} with cells")

    # Merge runs of equal tiles along each row, one path per unit
    paths = [[] for _ in UNITS]
    for row in range(rows):
        column = 0
        while column < columns:
            unit = colour_of.get((column, row))
            run = 1
            while column + run < columns and colour_of.get((column + run, row)) == unit:
                run += 1
            if unit is not None:
                paths[unit].append(f"M{column} {rows - 1 - row}h{run}v1h-{run}z")
            column += run

    # Group the signal pins by edge and by gaps along the edge
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, use, x, y, _ in pins:
        if use in ("POWER", "GROUND"):
            continue
        x, y = x / scale, y / scale
        distance = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        edge = min(distance, key=distance.get)
        edges[edge].append((x if edge in ("south", "north") else y, name))
    signal_pins = sum(len(found) for found in edges.values())
    if not signal_pins:
        sys.exit(f"layout_svg: FAIL {args.def_file}: no signal pins")
    groups = []
    for edge, found in edges.items():
        found.sort()
        cluster = []
        for position, name in found:
            if cluster and position - cluster[-1][0] > 20.0:
                groups.append((edge, cluster))
                cluster = []
            cluster.append((position, name))
        if cluster:
            groups.append((edge, cluster))
    say(f"{signal_pins} signal pins in {len(groups)} edge groups")

    # Lay out the page
    s = args.scale
    margin_left, margin_right = 90, 90
    margin_top, margin_bottom = 44, 56
    plot_width, plot_height = width * s, height * s
    legend_columns = 3
    legend_entries = [(label, colour, "tile") for label, colour, _ in UNITS]
    legend_entries.append(("SRAM macro", MACRO_FILL, "macro"))
    soft = [corners for kind, corners in blockages if kind == "SOFT"]
    blockages = [(kind, corners) for kind, corners in blockages if kind != "SOFT"]
    if blockages:
        kinds = sorted({kind for kind, _ in blockages})
        layers = [kind for kind in kinds if kind != "PLACEMENT"]
        blocked = ["placement"] if "PLACEMENT" in kinds else []
        blocked += [f"{layers[0]} to {layers[-1]}" if len(layers) > 1 else layers[0]] if layers else []
        legend_entries.append((f"keep-out ({', '.join(blocked)})", KEEPOUT_EDGE, "keepout"))
    if soft:
        legend_entries.append(("soft placement blockage", SOFT_EDGE, "soft"))
    legend_rows = math.ceil(len(legend_entries) / legend_columns)
    page_width = margin_left + plot_width + margin_right
    legend_top = margin_top + plot_height + margin_bottom
    page_height = legend_top + legend_rows * 22 + 16

    def px(x):
        return margin_left + (x - left) * s

    def py(y):
        return margin_top + (top - y) * s

    def text(x, y, content, size=FONT, anchor="middle", extra=""):
        return (f'<text x="{x:.1f}" y="{y:.1f}" font-size="{size}" text-anchor="{anchor}"{extra}>'
                f"{escape(content)}</text>")

    source = args.def_file.replace("--", "- -")
    svg = [
        f'<svg xmlns="http://www.w3.org/2000/svg" width="{page_width:.0f}" height="{page_height:.0f}" '
        f'viewBox="0 0 {page_width:.0f} {page_height:.0f}" font-family="DejaVu Sans, Arial, sans-serif">',
        f"<!-- Generated by {SCRIPT} from {escape(source)}. Run the script again instead of editing this file. -->",
        f'<rect width="{page_width:.0f}" height="{page_height:.0f}" fill="#ffffff"/>',
        text(page_width / 2, 24, f"{design}: die {number(width)} x {number(height)} um, {args.def_file}",
             TITLE_FONT, extra=' font-weight="bold"'),
    ]

    # Draw the cell tiles, clipped to the die
    cell = s * tile
    svg.append(f'<clipPath id="die"><rect x="{px(left):.1f}" y="{py(top):.1f}" width="{plot_width:.1f}" '
               f'height="{plot_height:.1f}"/></clipPath>')
    shift_y = py(top) + plot_height - rows * cell
    svg.append(f'<g clip-path="url(#die)"><g transform="translate({px(left):.2f} {shift_y:.2f}) scale({cell:g})" '
               f'shape-rendering="crispEdges">')
    for unit, runs in enumerate(paths):
        if runs:
            svg.append(f'<path fill="{UNITS[unit][1]}" d="{"".join(runs)}"/>')
    svg.append("</g></g>")

    # Draw the keep-out, one outline for the blockages that share a rectangle
    areas = {}
    for kind, corners in blockages:
        areas.setdefault(corners, []).append(kind)
    for corners, kinds in areas.items():
        x0, y0, x1, y1 = (value / scale for value in corners)
        svg.append(f'<rect x="{px(x0):.1f}" y="{py(y1):.1f}" width="{(x1 - x0) * s:.1f}" height="{(y1 - y0) * s:.1f}" '
                   f'fill="#fbe3e3" stroke="{KEEPOUT_EDGE}" stroke-width="1.5" stroke-dasharray="5 3"/>')
        centre_x, centre_y = px((x0 + x1) / 2), py((y0 + y1) / 2)
        svg.append(text(centre_x, centre_y - 2, "keep-out", extra=f' fill="{KEEPOUT_EDGE}"'))
        svg.append(text(centre_x, centre_y + FONT, f"{number(x1 - x0)} x {number(y1 - y0)} um", FONT - 2,
                        extra=f' fill="{KEEPOUT_EDGE}"'))

    # Draw the soft placement blockages as outlines without a label
    for corners in soft:
        x0, y0, x1, y1 = (value / scale for value in corners)
        svg.append(f'<rect x="{px(x0):.1f}" y="{py(y1):.1f}" width="{(x1 - x0) * s:.1f}" height="{(y1 - y0) * s:.1f}" '
                   f'fill="none" stroke="{SOFT_EDGE}" stroke-width="1.2" stroke-dasharray="2 2"/>')

    # Draw the macros with their short names
    for name, (x0, y0, x1, y1) in macros:
        label = macro_label(name)
        w, h = (x1 - x0) * s, (y1 - y0) * s
        svg.append(f'<rect x="{px(x0):.1f}" y="{py(y1):.1f}" width="{w:.1f}" height="{h:.1f}" '
                   f'fill="{MACRO_FILL}" stroke="{MACRO_EDGE}" stroke-width="1"/>')
        centre_x, centre_y = px((x0 + x1) / 2), py((y0 + y1) / 2)
        if len(label) * FONT * 0.62 + 6 <= w or h <= w:
            svg.append(text(centre_x, centre_y + FONT * 0.35, label))
        else:
            svg.append(text(centre_x + FONT * 0.35, centre_y, label,
                            extra=f' transform="rotate(-90 {centre_x + FONT * 0.35:.1f} {centre_y:.1f})"'))

    # Draw the die outline
    svg.append(f'<rect x="{px(left):.1f}" y="{py(top):.1f}" width="{plot_width:.1f}" height="{plot_height:.1f}" '
               f'fill="none" stroke="#000000" stroke-width="1.5"/>')

    # Draw a tick per signal pin and a label per edge group
    for edge, cluster in groups:
        names = [name for _, name in cluster]
        prefixes = sorted({port_prefix(name, names) for name in names})
        label = ", ".join(prefixes)
        middle = (cluster[0][0] + cluster[-1][0]) / 2
        ticks = []
        for position, _ in cluster:
            if edge == "west":
                ticks.append(f"M{px(left):.1f} {py(position):.1f}h-{TICK}")
            elif edge == "east":
                ticks.append(f"M{px(right):.1f} {py(position):.1f}h{TICK}")
            elif edge == "south":
                ticks.append(f"M{px(position):.1f} {py(bottom):.1f}v{TICK}")
            else:
                ticks.append(f"M{px(position):.1f} {py(top):.1f}v-{TICK}")
        svg.append(f'<path stroke="#000000" stroke-width="0.5" fill="none" d="{"".join(ticks)}"/>')
        if edge == "west":
            svg.append(text(px(left) - TICK - 4, py(middle) + FONT * 0.35, label, anchor="end"))
        elif edge == "east":
            svg.append(text(px(right) + TICK + 4, py(middle) + FONT * 0.35, label, anchor="start"))
        elif edge == "south":
            svg.append(text(px(middle), py(bottom) + TICK + FONT + 2, label))
        else:
            svg.append(text(px(middle), py(top) - TICK - 4, label))

    # Draw the scale bar
    bar = 50.0 if width >= 120 else 10.0
    bar_y = py(bottom) + TICK + 2 * FONT + 14
    svg.append(f'<path stroke="#000000" stroke-width="2" fill="none" d="M{px(left):.1f} {bar_y:.1f}h{bar * s:.1f}'
               f'M{px(left):.1f} {bar_y - 4:.1f}v8M{px(left) + bar * s:.1f} {bar_y - 4:.1f}v8"/>')
    svg.append(text(px(left) + bar * s + 6, bar_y + FONT * 0.35, f"{number(bar)} um", anchor="start"))
    svg.append(text(px(right), bar_y + FONT * 0.35,
                    f"standard cells in {number(tile)} um tiles, each in the colour of the unit with most cell area",
                    FONT - 2, anchor="end"))

    # Draw the legend
    column_width = plot_width / legend_columns
    for index, (label, colour, kind) in enumerate(legend_entries):
        x = px(left) + (index // legend_rows) * column_width
        y = legend_top + (index % legend_rows) * 22
        if kind == "keepout":
            style = f'fill="#fbe3e3" stroke="{colour}" stroke-width="1.5" stroke-dasharray="4 2"'
        elif kind == "soft":
            style = f'fill="none" stroke="{colour}" stroke-width="1.2" stroke-dasharray="2 2"'
        elif kind == "macro":
            style = f'fill="{colour}" stroke="{MACRO_EDGE}" stroke-width="1"'
        else:
            style = f'fill="{colour}" stroke="#606060" stroke-width="0.5"'
        svg.append(f'<rect x="{x:.1f}" y="{y:.1f}" width="16" height="14" {style}/>')
        svg.append(text(x + 24, y + 12, label, anchor="start"))
    svg.append("</svg>")

    # Write the picture
    content = "\n".join(svg) + "\n"
    with open(args.svg, "w") as handle:
        handle.write(content)
    tiles = ", ".join(f"{UNITS[unit][0]} {count}" for unit, count in enumerate(counts) if count)
    say(f"tiles by unit: {tiles}")
    say(f"wrote {args.svg} ({len(content.encode()) / 1024:.0f} KiB, {page_width:.0f} x {page_height:.0f} px)")


if __name__ == "__main__":
    main()
