#!/usr/bin/env python3
"""IR maps of both rails as PNG, from the voltage files of a sign-off run."""

import argparse
import csv
import math
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

BIN_UM = 2.0
SCALE = 4.0
MARGIN = 60
COLOUR_STEPS = 10


class CheckError(Exception):
    pass


def read_settings(path):
    settings = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(\S+)", Path(path).read_text(), re.M):
        settings[name] = value
    return settings


def read_die(def_file):
    units = die = None
    with open(def_file) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = numbers[:4]
            if units and die:
                return [value / units for value in die], units
            if line.startswith("COMPONENTS"):
                break
    raise CheckError(f"{def_file}: no UNITS or DIEAREA")


def column(header, *names):
    """Index of the first header cell that equals or starts with one of the names, in their order."""
    for name in names:
        for index, cell in enumerate(header):
            if cell == name or cell.startswith(name + " ") or cell.startswith(name + "_") or cell.startswith(name + "("):
                return index
    return None


def read_voltages(path, die, units):
    """Points (x, y, volts) from a CSV with a header row naming x, y and voltage columns."""
    if not Path(path).is_file():
        raise CheckError(f"no voltage file: {path} is missing")
    with open(path, newline="") as table:
        rows = [row for row in csv.reader(table) if row and any(cell.strip() for cell in row)]
    if len(rows) < 2:
        raise CheckError(f"{path} holds no points")
    header = [cell.strip().lower() for cell in rows[0]]
    x_column = column(header, "x location", "x")
    y_column = column(header, "y location", "y")
    volt_column = column(header, "voltage", "volts", "v")
    name_column = column(header, "instance")
    if None in (x_column, y_column, volt_column) or len({x_column, y_column, volt_column}) < 3:
        raise CheckError(f"{path}: no x, y and voltage columns in header {rows[0]}")
    points = []
    for number, row in enumerate(rows[1:], 2):
        try:
            name = row[name_column].replace("\\", "") if name_column is not None else ""
            points.append((float(row[x_column]), float(row[y_column]), float(row[volt_column]), name))
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unreadable row {row}")
    # Coordinates in database units are brought to um.
    width, height = die[2] - die[0], die[3] - die[1]
    largest_x = max(abs(point[0]) for point in points)
    largest_y = max(abs(point[1]) for point in points)
    if largest_x > width * 1.01 or largest_y > height * 1.01:
        if largest_x <= width * units * 1.01 and largest_y <= height * units * 1.01:
            points = [(x / units, y / units, volts, name) for x, y, volts, name in points]
        else:
            raise CheckError(f"{path}: points lie outside the die in um and in database units")
    return points


def bumps(die, settings, rail):
    pitch = float(settings.get("bump_pitch", 50.0))
    offset = float(settings.get("bump_offset", 25.0))
    centres = []
    for i in range(int((die[2] - offset) // pitch) + 1):
        for j in range(int((die[3] - offset) // pitch) + 1):
            x, y = offset + pitch * i, offset + pitch * j
            if x <= die[2] and y <= die[3] and ((i + j) % 2 == 0) == (rail == "VDD"):
                centres.append((x, y))
    return centres


def colour(fraction):
    """Blue through green and yellow to red for 0 to 1 of the limit; magenta above it."""
    if fraction > 1.0:
        return "#d000d0"
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.7, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            rgb = [round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb)]
            return "#%02x%02x%02x" % tuple(rgb)
    return "#dc281e"


def draw(rail, points, supply, limit_pct, die, settings, sources, svg_path):
    drops = [(x, y, (supply - volts) if rail == "VDD" else volts) for x, y, volts, _ in points]
    limit_volts = supply * limit_pct / 100.0
    worst = max(drops, key=lambda point: point[2])

    width, height = die[2] - die[0], die[3] - die[1]
    plot_w, plot_h = width * SCALE, height * SCALE
    bar_x = MARGIN + plot_w + 40
    canvas_w, canvas_h = bar_x + 220, MARGIN * 2 + plot_h + 20

    def sx(x):
        return MARGIN + (x - die[0]) * SCALE

    def sy(y):
        return MARGIN + plot_h - (y - die[1]) * SCALE

    # Each bin shows its worst point.
    bins = {}
    for x, y, drop in drops:
        key = (int((x - die[0]) // BIN_UM), int((y - die[1]) // BIN_UM))
        bins[key] = max(bins.get(key, drop), drop)

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{canvas_w:.0f}" height="{canvas_h:.0f}" '
           f'font-family="DejaVu Sans" font-size="14">',
           f'<rect width="{canvas_w:.0f}" height="{canvas_h:.0f}" fill="white"/>',
           f'<rect x="{sx(die[0]):.1f}" y="{sy(die[3]):.1f}" width="{plot_w:.1f}" height="{plot_h:.1f}" fill="#e8e8e8"/>']
    cell = BIN_UM * SCALE
    for (i, j), drop in bins.items():
        x, y = die[0] + i * BIN_UM, die[1] + (j + 1) * BIN_UM
        out.append(f'<rect x="{sx(x):.1f}" y="{sy(y):.1f}" width="{cell:.1f}" height="{cell:.1f}" '
                   f'fill="{colour(drop / limit_volts)}"/>')

    # Bump patches, clipped at the die, and the feed points within them. Outlines are drawn as
    # filled bars because some SVG renderers leave strokes out.
    def outline(left, bottom, right, top, thickness=2.0):
        x0, y0, x1, y1 = sx(left), sy(top), sx(right), sy(bottom)
        return [f'<rect x="{x0:.1f}" y="{y0:.1f}" width="{x1 - x0:.1f}" height="{thickness}" fill="black"/>',
                f'<rect x="{x0:.1f}" y="{y1 - thickness:.1f}" width="{x1 - x0:.1f}" height="{thickness}" fill="black"/>',
                f'<rect x="{x0:.1f}" y="{y0:.1f}" width="{thickness}" height="{y1 - y0:.1f}" fill="black"/>',
                f'<rect x="{x1 - thickness:.1f}" y="{y0:.1f}" width="{thickness}" height="{y1 - y0:.1f}" fill="black"/>']

    patch = float(settings.get("bump_patch", 20.0))
    for x, y in bumps(die, settings, rail):
        out.extend(outline(max(die[0], x - patch / 2), max(die[1], y - patch / 2),
                           min(die[2], x + patch / 2), min(die[3], y + patch / 2)))
        out.append(f'<circle cx="{sx(x):.1f}" cy="{sy(y):.1f}" r="6" fill="black"/>')
        out.append(f'<circle cx="{sx(x):.1f}" cy="{sy(y):.1f}" r="4" fill="white"/>')
    for x, y in sources:
        out.append(f'<circle cx="{sx(x):.1f}" cy="{sy(y):.1f}" r="2.5" fill="black"/>')
    out.append(f'<rect x="{sx(worst[0]) - 14:.1f}" y="{sy(worst[1]) - 1.5:.1f}" width="28" height="3" fill="black"/>')
    out.append(f'<rect x="{sx(worst[0]) - 1.5:.1f}" y="{sy(worst[1]) - 14:.1f}" width="3" height="28" fill="black"/>')
    out.extend(outline(die[0], die[1], die[2], die[3]))

    # Title and axes
    out.append(f'<text x="{MARGIN}" y="{MARGIN - 30}" font-size="18">{rail} static drop: worst {worst[2] * 1e3:.2f} mV '
               f'({100 * worst[2] / supply:.2f}% of {supply:g} V) at ({worst[0]:.1f}, {worst[1]:.1f}) um</text>')
    out.append(f'<text x="{MARGIN}" y="{MARGIN - 10}">squares: {rail} bumps and their {patch:g} um patches; '
               f'dots: feed points; cross: worst point</text>')
    out.append(f'<text x="{sx(die[0]):.1f}" y="{sy(die[1]) + 20:.1f}">0</text>')
    out.append(f'<text x="{sx(die[2]) - 60:.1f}" y="{sy(die[1]) + 20:.1f}">{width:.1f} um</text>')
    out.append(f'<text x="{sx(die[0]) - 50:.1f}" y="{sy(die[3]) + 5:.1f}">{height:.0f} um</text>')

    # Colour scale from 0 to the limit, with the band above it
    bar_h = plot_h * 0.8
    step_h = bar_h / COLOUR_STEPS
    top = MARGIN + 50
    out.append(f'<rect x="{bar_x}" y="{top - 44}" width="24" height="20" fill="{colour(2.0)}"/>')
    out.append(f'<text x="{bar_x + 32}" y="{top - 29}">over the limit</text>')
    for step in range(COLOUR_STEPS):
        fraction = 1.0 - (step + 0.5) / COLOUR_STEPS
        out.append(f'<rect x="{bar_x}" y="{top + step * step_h:.1f}" width="24" height="{step_h + 0.5:.1f}" '
                   f'fill="{colour(fraction)}"/>')
    out.append(f'<rect x="{bar_x - 6}" y="{top - 1.5}" width="36" height="3" fill="black"/>')
    out.append(f'<text x="{bar_x + 32}" y="{top + 5}">limit {limit_pct:g}%, {limit_volts * 1e3:.1f} mV</text>')
    for fraction in (0.75, 0.5, 0.25, 0.0):
        y = top + (1.0 - fraction) * bar_h
        out.append(f'<rect x="{bar_x + 24}" y="{y - 0.5:.1f}" width="6" height="1" fill="black"/>')
        out.append(f'<text x="{bar_x + 32}" y="{y + 5:.1f}">{fraction * limit_volts * 1e3:.1f} mV</text>')
    out.append("</svg>")
    Path(svg_path).write_text("\n".join(out) + "\n")
    return worst


def worst_regions(rail, points, supply, count=3, size=10.0):
    """The worst point of each of the worst square regions, no two of them side by side."""
    regions = {}
    for x, y, volts, name in points:
        drop = (supply - volts) if rail == "VDD" else volts
        key = (int(x // size), int(y // size))
        if key not in regions or drop > regions[key][2]:
            regions[key] = (x, y, drop, name)
    picked = []
    for key in sorted(regions, key=lambda key: -regions[key][2]):
        if all(max(abs(key[0] - other[0]), abs(key[1] - other[1])) > 1 for other in picked):
            picked.append(key)
        if len(picked) == count:
            break
    return [regions[key] for key in picked]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir-dir", required=True, help="ir folder of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the analysed layout, for the die")
    parser.add_argument("--config", default="signoff/piculet_cgj.toml", help="sign-off configuration, for the feed points")
    parser.add_argument("--limits", default="signoff/piculet_cgj.limits.toml")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings, for the bump map")
    parser.add_argument("--supply", type=float, default=0.7, help="volts at the analysed corner")
    parser.add_argument("--out", required=True, help="folder for the PNG maps")
    parser.add_argument("--result")
    args = parser.parse_args()

    try:
        converter = shutil.which("magick") or shutil.which("rsvg-convert")
        if not converter:
            raise CheckError("no SVG to PNG converter (magick or rsvg-convert) found")
        if not Path(args.def_file).is_file():
            raise CheckError(f"no DEF: {args.def_file} is missing")
        die, units = read_die(args.def_file)
        settings = read_settings(args.settings)
        limit_pct = tomllib.loads(Path(args.limits).read_text())["limits"]["ir_drop_pct"]
        sources = tomllib.loads(Path(args.config).read_text()).get("power", {}).get("sources", {})
        Path(args.out).mkdir(parents=True, exist_ok=True)

        figures = []
        for rail in ("VDD", "VSS"):
            points = read_voltages(Path(args.ir_dir) / f"{rail}.voltage.csv", die, units)
            feed = [(float(x), float(y)) for _, x, y in sources.get(rail, [])]
            svg = Path(args.out) / f"ir_{rail}.svg"
            png = Path(args.out) / f"ir_{rail}.png"
            worst = draw(rail, points, args.supply, limit_pct, die, settings, feed, svg)
            png.unlink(missing_ok=True)
            command = [converter, str(svg), str(png)] if converter.endswith("magick") else [converter, "-o", str(png), str(svg)]
            status = subprocess.run(command, capture_output=True, text=True)
            if status.returncode != 0 or not png.is_file():
                raise CheckError(f"{png} not drawn: {status.stderr.strip()}")
            percent = 100.0 * worst[2] / args.supply
            print(f"{rail}: {len(points)} points, worst drop {worst[2] * 1e3:.2f} mV ({percent:.2f}%) "
                  f"at ({worst[0]:.1f}, {worst[1]:.1f}) um, map {png}")
            for x, y, drop, name in worst_regions(rail, points, args.supply):
                print(f"  {drop * 1e3:.2f} mV at ({x:.1f}, {y:.1f}) um, {name or 'no instance named'}")
            figures.append(f"{rail} {percent:.2f}%" + (" (over the limit)" if percent > limit_pct else ""))
        # The limit is judged by the sign-off run, so the drop is only quoted here.
        line = (f"PASS IR maps drawn: worst drop {', '.join(figures)}, limit {limit_pct:g}%; "
                f"{args.out} from {args.ir_dir}")
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        line = f"FAIL IR maps: {error}"

    print(line)
    if args.result:
        Path(args.result).parent.mkdir(parents=True, exist_ok=True)
        Path(args.result).write_text(line + "\n")
    return 0 if line.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
