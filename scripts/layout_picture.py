#!/usr/bin/env python3
"""Layout picture for the README: cell density, macros, the M8 and M9 mesh, the bumps and the spare groups."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import zlib
from pathlib import Path

BIN_UM = 2.0
SCALE = 4.0
MARGIN = 16
FONT = 22
SKIPPED = ("FILLER", "TAPCELL", "DECAP")
MACROS = ("fakeram_256x64", "fakeram7_64x28")
RAILS = {"VDD": "#d01010", "VSS": "#1030d0"}
MACRO_COLOUR = "#d8a838"
SPARE_COLOUR = "#10a040"
SPARE_GROUP = re.compile(r"^(spare_x\d+_y\d+)_")
LABELS = ((r"u_scoreboard\.g_way\[(\d+)\]", "W{}"), (r"u_store\.g_bank\[(\d+)\]\.u_high", "S{}H"),
          (r"u_store\.g_bank\[(\d+)\]\.u_low", "S{}L"), (r"u_list_heads\.u_(open|closing)", "{}"))


class PictureError(Exception):
    pass


def read_sizes(lef_files):
    sizes, name = {}, None
    for path in lef_files:
        for line in open(path):
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units, die, rows, cells, macros, straps = None, None, [], [], [], []
    section, net = None, None
    for line in open(path):
        words = line.split() or [""]
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            site_w, site_h = sizes[words[2]]
            x, y = float(words[3]) / units, float(words[4]) / units
            rows.append((x, y, x + int(words[7]) * site_w, y + int(words[9]) * site_h))
        elif words[0] in ("COMPONENTS", "SPECIALNETS", "END"):
            section = words[0]
        elif words[0] == "NETS":
            break

        elif section == "COMPONENTS" and words[0] == "-":
            name, master = words[1].replace("\\", ""), words[2]
            if master.startswith(SKIPPED):
                continue
            if master not in sizes or not {"PLACED", "FIXED"} & set(words):
                raise PictureError(f"{path}: {name} ({master}) has no LEF size or no placement on its line")
            place = words.index("PLACED" if "PLACED" in words else "FIXED")
            x, y, orient = float(words[place + 2]) / units, float(words[place + 3]) / units, words[place + 5]
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            (macros if master in MACROS else cells).append((name, x, y, width, height))

        elif section == "SPECIALNETS":
            net = words[1] if words[0] == "-" else net
            points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
            if len(words) > 2 and words[1] in ("M8", "M9") and words[2] != "0" and len(points) == 2:
                (x0, y0), (x1, y1) = points
                x1, y1 = x0 if x1 == "*" else x1, y0 if y1 == "*" else y1
                straps.append((net, *(float(value) / units for value in (x0, y0, x1, y1))))

    if not (die and rows and cells and macros and straps):
        raise PictureError(f"{path}: no die, rows, placed cells, macros or M8 and M9 straps found")
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    print(f"{path}: {len(cells)} cells, {len(macros)} macros, {len(straps)} straps on M8 and M9")
    return die, core, cells, macros, straps


def grey(density):
    level = round(255 - 215 * min(1.0, density))
    return f"#{level:02x}{level:02x}{level:02x}"


def spare_groups(cells):
    groups = {}
    for name, x, y, w, h in cells:
        match = SPARE_GROUP.match(name)
        if match:
            left, bottom, right, top = groups.get(match.group(1), (x, y, x + w, y + h))
            groups[match.group(1)] = (min(left, x), min(bottom, y), max(right, x + w), max(top, y + h))
    return groups


def draw(die, core, cells, macros, straps, bumps):
    plot_h = (die[3] - die[1]) * SCALE
    width, height = (die[2] - die[0]) * SCALE + 2 * MARGIN, plot_h + MARGIN + 5 * FONT

    def px(x, y):
        return MARGIN + (x - die[0]) * SCALE, MARGIN + (die[3] - y) * SCALE

    def rect(x, y, w, h, fill, extra=""):
        return f'<rect x="{x:.1f}" y="{y:.1f}" width="{w:.1f}" height="{h:.1f}" fill="{fill}"{extra}/>'

    def box(left, bottom, right, top, fill, extra=""):
        x, y = px(left, top)
        return rect(x, y, (right - left) * SCALE, (top - bottom) * SCALE, fill, extra)

    def frame(left, bottom, right, top, edge=0.3):
        # Outlines are filled bars, because ImageMagick's own renderer leaves strokes out.
        return [box(left, bottom, right, bottom + edge, "black"), box(left, top - edge, right, top, "black"),
                box(left, bottom, left + edge, top, "black"), box(right - edge, bottom, right, top, "black")]

    def text(x, y, words, size=FONT, extra=""):
        return f'<text x="{x:.1f}" y="{y:.1f}" font-size="{size}"{extra}>{words}</text>'

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}" font-family="DejaVu Sans">',
           rect(0, 0, width, height, "white"), box(*die, "#f0f0f0"), box(*core, "white")]

    # Cell area per bin, shared out by overlap
    area = {}
    for _, x, y, w, h in cells:
        for i in range(int((x - core[0]) // BIN_UM), int((x + w - core[0]) // BIN_UM) + 1):
            for j in range(int((y - core[1]) // BIN_UM), int((y + h - core[1]) // BIN_UM) + 1):
                left, bottom = core[0] + i * BIN_UM, core[1] + j * BIN_UM
                overlap_x = min(x + w, left + BIN_UM) - max(x, left)
                overlap_y = min(y + h, bottom + BIN_UM) - max(y, bottom)
                area[i, j] = area.get((i, j), 0.0) + max(0.0, overlap_x) * max(0.0, overlap_y)
    for (i, j), cell_area in area.items():
        left, bottom = core[0] + i * BIN_UM, core[1] + j * BIN_UM
        out.append(box(left, bottom, min(left + BIN_UM, core[2]), min(bottom + BIN_UM, core[3]),
                       grey(cell_area / BIN_UM ** 2)))

    for _, x, y, w, h in macros:
        out += frame(x, y, x + w, y + h, 0.4) + [box(x + 0.4, y + 0.4, x + w - 0.4, y + h - 0.4, MACRO_COLOUR)]
    out += frame(*die) + frame(*core, 0.2)

    # Straps are drawn far thinner than they are, so that the cells show between them.
    for net, x0, y0, x1, y1 in straps:
        if net in RAILS:
            out.append(box(min(x0, x1) - 0.2, min(y0, y1) - 0.2, max(x0, x1) + 0.2, max(y0, y1) + 0.2,
                           RAILS[net], ' fill-opacity="0.3"'))

    # Labels of the tall macros sit high, clear of the bumps near their middles. The list-head
    # memories are too narrow for their labels, which go below them on a white patch.
    for name, x, y, w, h in macros:
        label = next((text.format(match.group(1)) for pattern, text in LABELS
                      if (match := re.match(pattern, name))), "")
        if h > 20:
            (cx, baseline), size = px(x + w / 2, y + 0.78 * h), FONT
            baseline += 0.35 * FONT
        else:
            (cx, baseline), size = px(x + w / 2, y), FONT - 4
            baseline += FONT
            patch = 0.62 * size * len(label) + 6
            out.append(rect(cx - patch / 2, baseline - size, patch, size + 5, "white"))
        out.append(text(cx, baseline, label, size, ' font-weight="bold" text-anchor="middle"'))

    for net, x, y in bumps:
        cx, cy = px(x, y)
        out.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="9" fill="black"/>')
        out.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="7" fill="{RAILS[net]}"/>')

    # Spare groups, drawn larger than they are
    groups = spare_groups(cells)
    for left, bottom, right, top in groups.values():
        out += frame(left - 1.5, bottom - 1.5, right + 1.5, top + 1.5, 0.6)
        out.append(box(left - 0.9, bottom - 0.9, right + 0.9, top + 0.9, SPARE_COLOUR))

    # Legend and scale bar
    row = [MARGIN + plot_h + (0.8 + 1.35 * index) * FONT for index in range(3)]
    x = MARGIN + 50 * SCALE
    out += [rect(MARGIN, row[0] + 8, 50 * SCALE, 6, "black"), text(x + 10, row[0] + 19, "50 um")]
    x += 110
    out += [rect(x, row[0], FONT, FONT, "black"), rect(x + 2, row[0] + 2, FONT - 4, FONT - 4, MACRO_COLOUR),
            text(x + FONT + 8, row[0] + 19, "SRAM")]
    x += FONT + 110
    out.append(rect(x, row[0], 5 * FONT, FONT, "black"))
    out += [rect(x + 2 + step * (FONT - 0.8), row[0] + 2, FONT - 0.8, FONT - 4, grey(step / 4)) for step in range(5)]
    out.append(text(x + 5 * FONT + 8, row[0] + 19, "cell density, 0 to 100%"))
    x = MARGIN
    for net, colour in RAILS.items():
        out += [rect(x, row[1] + 9, 2 * FONT, 4, colour), text(x + 2 * FONT + 8, row[1] + 19, net)]
        x += 2 * FONT + 80
    out.append(text(x, row[1] + 19, "straps on M8 and M9, bumps as dots"))
    out.append(text(MARGIN, row[2] + 19, "W scoreboard way, S store bank (H high half, L low half)"))
    if groups:
        x = MARGIN + 690
        out += [rect(x, row[2], FONT, FONT, "black"), rect(x + 3, row[2] + 3, FONT - 6, FONT - 6, SPARE_COLOUR),
                text(x + FONT + 8, row[2] + 19, "spare group")]
    out.append("</svg>")
    return "\n".join(out) + "\n", width


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef-dir", default=f"{os.environ.get('FLOW_HOME', '')}/platforms/asap7/lef")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings, for the bump map")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    try:
        converter = shutil.which("rsvg-convert") or shutil.which("magick")
        if not converter:
            raise PictureError("no SVG to PNG converter (rsvg-convert or magick) found")
        lef_dir = Path(args.lef_dir)
        sizes = read_sizes(sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef")) + [lef_dir / f"{m}.lef" for m in MACROS])
        die, core, cells, macros, straps = read_def(args.def_file, sizes)

        settings = dict(re.findall(r"^set\s+(bump_\w+)\s+(\S+)", Path(args.settings).read_text(), re.M))
        pitch, offset = float(settings["bump_pitch"]), float(settings["bump_offset"])
        bumps = [("VDD" if (i + j) % 2 == 0 else "VSS", offset + pitch * i, offset + pitch * j)
                 for i in range(int((die[2] - offset) // pitch) + 1) for j in range(int((die[3] - offset) // pitch) + 1)]

        svg_text, width = draw(die, core, cells, macros, straps, bumps)
        with tempfile.TemporaryDirectory() as folder:
            svg, png = Path(folder) / "layout.svg", Path(folder) / "layout.png"
            svg.write_text(svg_text)
            command = [converter, str(svg), "-depth", "8", str(png)]
            if converter.endswith("rsvg-convert"):
                command = [converter, "-o", str(png), str(svg)]
            status = subprocess.run(command, capture_output=True, text=True)
            if status.returncode != 0 or not png.is_file():
                raise PictureError(f"{converter} drew no PNG: {status.stderr.strip()}")
            data = png.read_bytes()

        # A text chunk after the header names the generator inside the PNG.
        note = b"Comment\0Generated by scripts/layout_picture.py from " + Path(args.def_file).name.encode()
        chunk = len(note).to_bytes(4, "big") + b"tEXt" + note + zlib.crc32(b"tEXt" + note).to_bytes(4, "big")
        Path(args.out).write_bytes(data[:33] + chunk + data[33:])
        print(f"{args.out}: {width:.0f} px wide")
    except (PictureError, OSError, KeyError, ValueError, IndexError, TypeError) as error:
        message = f"missing {error}" if isinstance(error, KeyError) else error
        print(f"layout picture: {message}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
