#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# congestion_map.py : map and region sums of a global route's overflow
# ---------------------------------------------------------------------------
"""Read the global router's log and its congestion report (one record for
each gcell edge over capacity: its direction, its overflow and its box)
and the placed DEF, and write

- a PNG of the die, one pixel a bin, red for horizontal and green for
  upright overflow (brighter is more), with the macros drawn in grey;
- FIGURE lines with the router's total overflow from its final congestion
  table, and the records' overflow summed by direction over the lane
  column, the spine and the two bank columns, and by 100 um of height in
  the spine.

Usage: congestion_map.py LOG REPORT DEF PNG BIN_UM LEF...

The LEF files give the macros' sizes (the SRAMs' and the lane's abstract).

The regions follow the macros in the DEF: the lane column ends at the
lanes' east edge, the spine at the current-frame banks' west edge, and the
previous-frame column starts at those banks' east edge. A route without
overflow writes no report, so a missing report counts as no records only
where the log's final table totals 0. A line of the report that is not
understood, a report without records, a missing report or table, a report
beside a total of 0 or a DEF without the macros stops the script with an
error.
"""
import os
import re
import struct
import sys
import zlib


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_def(path):
    """Die size, units and macro boxes (name, master, x0, y0, x1, y1) in um."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    die_um = [int(v) / dbu for v in die.groups()]
    return dbu, die_um, text


def macro_boxes(text, dbu, sizes):
    boxes = []
    pattern = re.compile(r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)
    for name, master, x, y, orient in pattern.findall(text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        boxes.append((name, master, x0, y0, x0 + width, y0 + height))
    return boxes


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_report(path):
    records = []
    kind = overflow = None
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if not stripped:
            continue
        if stripped.startswith("violation type:"):
            if "Horizontal" in stripped:
                kind = "H"
            elif "Vertical" in stripped:
                kind = "V"
            else:
                fail(f"{path}:{number}: unknown direction: {stripped}")
        elif stripped.startswith("srcs:"):
            continue
        elif stripped.startswith("comment:"):
            match = re.search(r"congestion:(\d+)", stripped)
            if not match:
                fail(f"{path}:{number}: no overflow in: {stripped}")
            overflow = int(match.group(1))
        elif stripped.startswith("bbox"):
            match = re.match(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", stripped)
            if not match or kind is None or overflow is None:
                fail(f"{path}:{number}: box without its record: {stripped}")
            x0, y0, x1, y1 = map(float, match.groups())
            records.append((kind, overflow, (x0 + x1) / 2, (y0 + y1) / 2))
            kind = overflow = None
        else:
            fail(f"{path}:{number}: line not understood: {stripped}")
    if not records:
        fail(f"{path}: no congestion records")
    return records


def read_router_total(path):
    """Total overflow in the last final congestion table of the log."""
    total = None
    in_table = False
    for line in open(path):
        if "Final congestion report" in line:
            in_table = True
        elif in_table and line.startswith("Total"):
            match = re.search(r"/\s*(\d+)\s*$", line)
            if not match:
                fail(f"{path}: total not understood: {line.strip()}")
            total = int(match.group(1))
            in_table = False
    if total is None:
        fail(f"{path}: no final congestion table")
    return total


def write_png(path, width, height, pixels):
    raw = bytearray()
    for row in pixels:
        raw.append(0)
        for r, g, b in row:
            raw += bytes((r, g, b))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 6:
        fail("usage: congestion_map.py LOG REPORT DEF PNG BIN_UM LEF...")
    log, report, def_path, png = sys.argv[1:5]
    bin_um = float(sys.argv[5])
    router_total = read_router_total(log)
    sizes = read_lef_sizes(sys.argv[6:])
    dbu, die, text = read_def(def_path)
    boxes = macro_boxes(text, dbu, sizes)
    lanes = [b for b in boxes if b[1] == "lk_lane"]
    banks = [b for b in boxes if b[1].startswith("RM_IHPSG13_1P_512x64") and "_cur_" in b[0]]
    if len(lanes) != 4 or len(banks) != 8:
        fail(f"{def_path}: found {len(lanes)} lanes and {len(banks)} current-frame banks")
    lane_x1 = max(b[4] for b in lanes)
    cur_x0 = min(b[2] for b in banks)
    cur_x1 = max(b[4] for b in banks)

    def region(x):
        if x < lane_x1:
            return "lanes"
        if x < cur_x0:
            return "spine"
        return "cur" if x < cur_x1 else "prev"

    if os.path.exists(report):
        if router_total == 0:
            fail(f"{report}: records beside a total of 0 in {log}")
        records = read_report(report)
    elif router_total == 0:
        records = []
    else:
        fail(f"{report}: missing, and {log} counts {router_total} over capacity")
    width = int(die[2] / bin_um) + 1
    height = int(die[3] / bin_um) + 1
    grid = {"H": [[0] * width for _ in range(height)], "V": [[0] * width for _ in range(height)]}
    sums = {}
    spine_rows = {}
    for kind, overflow, x, y in records:
        grid[kind][min(height - 1, int(y / bin_um))][min(width - 1, int(x / bin_um))] += overflow
        key = (region(x), kind)
        sums[key] = sums.get(key, 0) + overflow
        if region(x) == "spine":
            band = int(y // 100) * 100
            spine_rows[(band, kind)] = spine_rows.get((band, kind), 0) + overflow

    peak = max(max(max(row) for row in grid[k]) for k in grid) or 1
    macro_bins = set()
    for _, _, x0, y0, x1, y1 in boxes:
        for iy in range(int(y0 / bin_um), min(height, int(y1 / bin_um) + 1)):
            for ix in range(int(x0 / bin_um), min(width, int(x1 / bin_um) + 1)):
                macro_bins.add((ix, iy))
    pixels = []
    for iy in range(height - 1, -1, -1):
        row = []
        for ix in range(width):
            h = grid["H"][iy][ix]
            v = grid["V"][iy][ix]
            red = min(255, int(255 * (h / peak) ** 0.5)) if h else 0
            green = min(255, int(255 * (v / peak) ** 0.5)) if v else 0
            grey = 48 if (ix, iy) in macro_bins and not (h or v) else 0
            row.append((max(red, grey), max(green, grey), grey))
        pixels.append(row)
    write_png(png, width, height, pixels)

    total = sum(o for _, o, _, _ in records)
    print(f"FIGURE congestion_router_total     {router_total}")
    print(f"FIGURE congestion_records          {len(records)}")
    print(f"FIGURE congestion_overflow         {total}")
    for name in ("lanes", "spine", "cur", "prev"):
        for kind in ("H", "V"):
            print(f"FIGURE congestion_{name}_{kind}  {sums.get((name, kind), 0)}")
    for band in range(0, int(die[3]) + 100, 100):
        v = spine_rows.get((band, "V"), 0)
        h = spine_rows.get((band, "H"), 0)
        if v or h:
            print(f"FIGURE congestion_spine_y{band:04d}  V {v} H {h}")


if __name__ == "__main__":
    main()
