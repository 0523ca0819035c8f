"""Clock skew map: draws the clock arrival of every register and SRAM clock pin at one corner as an SVG.

Input is the table that scripts/clock_report.tcl writes with ET_ARRIVALS (kind,pin,x_um,y_um, then one
column of arrivals in ps for each corner). Each register is a dot coloured by its arrival minus the mean
of all registers; each SRAM clock pin is a large square with its offset written beside it. The figures
above the map are computed from the same table. A line that does not parse, an unknown corner or an
empty table stops the script with an error.

usage: skew_map.py ARRIVALS.csv CORNER OUT.svg [--title TEXT] [--range PS]
"""

import argparse
import csv
import sys


def read_table(path, corner):
    registers = []
    macros = []
    die = None
    with open(path, newline="") as handle:
        lines = []
        for line in handle:
            if line.startswith("# die "):
                try:
                    die = [float(v) for v in line.split()[2:6]]
                except ValueError:
                    sys.exit(f"skew_map: {path}: the die line does not parse")
            elif not line.startswith("#"):
                lines.append(line)
    reader = csv.reader(lines)
    header = next(reader, None)
    if header is None or header[:4] != ["kind", "pin", "x_um", "y_um"]:
        sys.exit(f"skew_map: {path} has no header kind,pin,x_um,y_um,...")
    if corner not in header[4:]:
        sys.exit(f"skew_map: corner {corner} is not in {path} (corners: {', '.join(header[4:])})")
    column = header.index(corner)
    for number, row in enumerate(reader, start=2):
        if len(row) != len(header):
            sys.exit(f"skew_map: {path} line {number}: {len(row)} fields, expected {len(header)}")
        try:
            entry = (row[1], float(row[2]), float(row[3]), float(row[column]))
        except ValueError:
            sys.exit(f"skew_map: {path} line {number}: a figure does not parse")
        if row[0] == "register":
            registers.append(entry)
        elif row[0] == "macro":
            macros.append(entry)
        else:
            sys.exit(f"skew_map: {path} line {number}: unknown kind {row[0]!r}")
    if not registers:
        sys.exit(f"skew_map: {path} holds no register")
    return registers, macros, die


def colour(offset, span):
    """Blue for early, white at the mean, red for late; clipped at +-span ps."""
    t = max(-1.0, min(1.0, offset / span))
    if t < 0:
        r, g, b = 255 * (1 + t), 255 * (1 + t), 255
    else:
        r, g, b = 255, 255 * (1 - t), 255 * (1 - t)
    return f"#{int(r):02x}{int(g):02x}{int(b):02x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("arrivals")
    parser.add_argument("corner")
    parser.add_argument("out")
    parser.add_argument("--title", default="clock arrival")
    parser.add_argument("--range", type=float, default=60.0, help="offset in ps at full colour")
    args = parser.parse_args()

    registers, macros, die = read_table(args.arrivals, args.corner)
    times = [entry[3] for entry in registers]
    mean = sum(times) / len(times)
    low, high = min(times), max(times)
    points = registers + macros
    if die:
        x0, y0, x1, y1 = die
    else:
        x0 = min(p[1] for p in points)
        x1 = max(p[1] for p in points)
        y0 = min(p[2] for p in points)
        y1 = max(p[2] for p in points)
    width = 900.0
    scale = width / max(x1 - x0, 1.0)
    height = (y1 - y0) * scale
    margin = 60.0
    top = 90.0
    legend = 40.0

    def px(x):
        return margin + (x - x0) * scale

    def py(y):
        return top + (y1 - y) * scale

    out = []
    total_w = width + 2 * margin
    total_h = top + height + legend + margin
    out.append(f'<svg xmlns="http://www.w3.org/2000/svg" width="{total_w:.0f}" height="{total_h:.0f}" '
               f'viewBox="0 0 {total_w:.0f} {total_h:.0f}" font-family="DejaVu Sans">')
    out.append(f'<rect width="{total_w:.0f}" height="{total_h:.0f}" fill="#404040"/>')
    out.append(f'<text x="{margin}" y="24" font-size="18" fill="white">{args.title}</text>')
    out.append(f'<text x="{margin}" y="50" font-size="15" fill="white">{len(registers)} registers: '
               f'min {low:.1f}, mean {mean:.1f}, max {high:.1f} ps, skew {high - low:.1f} ps</text>')
    out.append(f'<text x="{margin}" y="72" font-size="15" fill="white">{len(macros)} SRAM clock pins (large squares): '
               f'{min((m[3] for m in macros), default=mean) - mean:+.1f} to '
               f'{max((m[3] for m in macros), default=mean) - mean:+.1f} ps from the register mean</text>')
    if die:
        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1), (x0, y0)]
        path = " ".join(f"{px(x):.1f},{py(y):.1f}" for x, y in corners)
        out.append(f'<polygon points="{path}" fill="#585858"/>')
    dot = max(1.2, 1.0 * scale)
    for name, x, y, t in sorted(registers, key=lambda e: abs(e[3] - mean)):
        out.append(f'<rect x="{px(x) - dot / 2:.1f}" y="{py(y) - dot / 2:.1f}" width="{dot:.1f}" height="{dot:.1f}" '
                   f'fill="{colour(t - mean, args.range)}"/>')
    for name, x, y, t in macros:
        offset = t - mean
        out.append(f'<rect x="{px(x) - 6:.1f}" y="{py(y) - 6:.1f}" width="12" height="12" '
                   f'fill="{colour(offset, args.range)}" stroke="black" stroke-width="2"/>')
        out.append(f'<text x="{px(x) + 9:.1f}" y="{py(y) + 5:.1f}" font-size="12" fill="white">{offset:+.1f}</text>')
    # colour bar
    bar_y = top + height + 15
    steps = 40
    bar_w = 300.0
    for i in range(steps):
        offset = -args.range + 2 * args.range * (i + 0.5) / steps
        out.append(f'<rect x="{margin + i * bar_w / steps:.1f}" y="{bar_y:.1f}" width="{bar_w / steps + 0.5:.1f}" '
                   f'height="12" fill="{colour(offset, args.range)}"/>')
    out.append(f'<text x="{margin + bar_w + 10:.1f}" y="{bar_y + 11:.1f}" font-size="13" fill="white">'
               f'arrival minus the register mean, -{args.range:.0f} to +{args.range:.0f} ps ({args.corner})</text>')
    out.append("</svg>")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"skew_map: {len(registers)} registers, {len(macros)} macros, skew {high - low:.1f} ps, written to {args.out}")


if __name__ == "__main__":
    main()
