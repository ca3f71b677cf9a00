# ---------------------------------------------------------------------------
# make_cases.py : test case generator for the tracker bench
# ---------------------------------------------------------------------------
"""Writes frame pairs of known motion, feature lists and expected results into tests/cases."""

import argparse
import math
import os
import random
import sys

import lk_model as model

SCRIPT = "model/make_cases.py"
MARGIN = 16

# ---------------------------------------------------------------------------
# Frame pairs
# ---------------------------------------------------------------------------
# Motion regions (x0, y0, x1, y1, u, v) tile the current frame
GLIDE_MOTION = (83 / 64, -45 / 64)

FRAME_PAIRS = {
    "glide": {
        "seed": 11,
        "regions": [(0, 0, 640, 360) + GLIDE_MOTION],
        "flat": [(460, 240, 580, 330)],
    },
    "regions": {
        "seed": 23,
        "regions": [(0, 0, 320, 180) + GLIDE_MOTION,
                    (320, 0, 640, 180, -0.5, 0.75),
                    (0, 180, 320, 360, 2.5, 0.25),
                    (320, 180, 640, 360, 0.25, -1.25)],
        "flat": [(40, 40, 160, 130)],
    },
    "drop": {
        "seed": 37,
        "regions": [(0, 0, 320, 360, 0.25, 3.6),
                    (320, 0, 640, 360, -0.25, -3.6)],
        "flat": [],
    },
}

OCTAVES = ((32, 40.0), (16, 40.0), (8, 40.0), (4, 24.0))
BUMPS   = 600


def catmull_rom(t):
    t2 = t * t
    t3 = t2 * t
    return ((-t + 2 * t2 - t3) / 2, (2 - 5 * t2 + 3 * t3) / 2,
            (t + 4 * t2 - 3 * t3) / 2, (t3 - t2) / 2)


class Texture:
    """Continuous random texture: bicubic value noise in octaves plus polynomial bumps."""

    def __init__(self, seed):
        generator = random.Random(seed)
        self.lattices = []
        for spacing, amplitude in OCTAVES:
            columns = (model.IMAGE_WIDTH + 2 * MARGIN) // spacing + 5
            rows = (model.IMAGE_HEIGHT + 2 * MARGIN) // spacing + 5
            lattice = [[amplitude * (2 * generator.random() - 1) for _ in range(columns)]
                       for _ in range(rows)]
            self.lattices.append((spacing, lattice))
        self.bumps = []
        for _ in range(BUMPS):
            cx = generator.random() * (model.IMAGE_WIDTH + 2 * MARGIN) - MARGIN
            cy = generator.random() * (model.IMAGE_HEIGHT + 2 * MARGIN) - MARGIN
            radius = 3 + 7 * generator.random()
            height = (20 + 40 * generator.random()) * (1 if generator.random() < 0.5 else -1)
            self.bumps.append((cx, cy, radius, height))

    def render(self, values, rectangle, u, v):
        """Add the texture sampled at (x - u, y - v) to values inside rectangle."""
        x0, y0, x1, y1 = rectangle
        for spacing, lattice in self.lattices:
            columns = []
            for x in range(x0, x1):
                position = (x - u + MARGIN) / spacing + 1
                index = math.floor(position)
                columns.append((index, catmull_rom(position - index)))
            rows = []
            for y in range(y0, y1):
                position = (y - v + MARGIN) / spacing + 1
                index = math.floor(position)
                rows.append((index, catmull_rom(position - index)))
            horizontal = {}
            for index, _ in rows:
                for row_index in range(index - 1, index + 3):
                    if row_index not in horizontal:
                        lattice_row = lattice[row_index]
                        horizontal[row_index] = [
                            w[0] * lattice_row[c - 1] + w[1] * lattice_row[c]
                            + w[2] * lattice_row[c + 1] + w[3] * lattice_row[c + 2]
                            for c, w in columns]
            for (index, w), y in zip(rows, range(y0, y1)):
                h0 = horizontal[index - 1]
                h1 = horizontal[index]
                h2 = horizontal[index + 1]
                h3 = horizontal[index + 2]
                out = values[y]
                for column in range(x1 - x0):
                    out[x0 + column] += (w[0] * h0[column] + w[1] * h1[column]
                                         + w[2] * h2[column] + w[3] * h3[column])
        for cx, cy, radius, height in self.bumps:
            left = max(x0, math.floor(cx + u - radius))
            right = min(x1, math.ceil(cx + u + radius) + 1)
            top = max(y0, math.floor(cy + v - radius))
            bottom = min(y1, math.ceil(cy + v + radius) + 1)
            radius2 = radius * radius
            for y in range(top, bottom):
                dy = y - v - cy
                out = values[y]
                for x in range(left, right):
                    dx = x - u - cx
                    ratio = (dx * dx + dy * dy) / radius2
                    if ratio < 1:
                        out[x] += height * (1 - ratio) * (1 - ratio)


def quantize(values, flat):
    rows = []
    for y, line in enumerate(values):
        row = bytearray(model.IMAGE_WIDTH)
        for x, value in enumerate(line):
            row[x] = min(max(math.floor(128 + value + 0.5), 0), 255)
        for x0, y0, x1, y1 in flat:
            if y0 <= y < y1:
                row[x0:x1] = bytes([128]) * (x1 - x0)
        rows.append(row)
    return model.Image(model.IMAGE_WIDTH, model.IMAGE_HEIGHT, rows)


def make_frame_pair(spec):
    texture = Texture(spec["seed"])
    frame_size = (0, 0, model.IMAGE_WIDTH, model.IMAGE_HEIGHT)
    previous = [[0.0] * model.IMAGE_WIDTH for _ in range(model.IMAGE_HEIGHT)]
    texture.render(previous, frame_size, 0.0, 0.0)
    current = [[0.0] * model.IMAGE_WIDTH for _ in range(model.IMAGE_HEIGHT)]
    for x0, y0, x1, y1, u, v in spec["regions"]:
        texture.render(current, (x0, y0, x1, y1), u, v)
    prev_pyramid = model.build_pyramid(quantize(previous, spec["flat"]))
    cur_pyramid = model.build_pyramid(quantize(current, spec["flat"]))
    return prev_pyramid, cur_pyramid


def true_motion(spec, x, y):
    """Known motion of a feature, or None near a region border or a flat patch."""
    for x0, y0, x1, y1 in spec["flat"]:
        if x0 - 24 <= x < x1 + 24 and y0 - 24 <= y < y1 + 24:
            return None
    for x0, y0, x1, y1, u, v in spec["regions"]:
        inner = [x0 + 24 if x0 > 0 else x0, y0 + 24 if y0 > 0 else y0,
                 x1 - 24 if x1 < model.IMAGE_WIDTH else x1,
                 y1 - 24 if y1 < model.IMAGE_HEIGHT else y1]
        if inner[0] <= x + u < inner[2] and inner[1] <= y + v < inner[3]:
            return u, v
    return None


# ---------------------------------------------------------------------------
# Stream order and band occupancy
# ---------------------------------------------------------------------------
def stream_order():
    """(frame, level, row) of one frame pair in the order the rows are sent."""
    order = []
    for y in range(model.IMAGE_HEIGHT):
        order += [(0, 0, y), (1, 0, y)]
        if y % 2 == 1:
            order += [(0, 1, y // 2), (1, 1, y // 2)]
        if y % 4 == 3:
            order += [(0, 2, y // 4), (1, 2, y // 4)]
    return order


def all_rows_in_band(points, settings):
    """True if every row that the features can need is in the band at one time."""
    needed = [model.rows_needed(x, y, settings) for x, y in points]
    lowest = [min(rows[level][0] for rows in needed) for level in range(model.LEVELS)]
    highest = [max(rows[level][1] for rows in needed) for level in range(model.LEVELS)]
    landed = [-1] * model.LEVELS
    for frame, level, row in stream_order():
        landed[level] = row
        if all(landed[l] >= highest[l] for l in range(model.LEVELS)) and frame == 1:
            break
    return all(landed[l] < lowest[l] + model.BAND_ROWS[l] for l in range(model.LEVELS))


def last_needed_row(points, settings):
    """Index in the stream order of the last row that any of the features can need."""
    order = stream_order()
    last = 0
    for x, y in points:
        for level, (_, highest) in enumerate(model.rows_needed(x, y, settings)):
            last = max(last, order.index((1, level, highest)))
    return last


# ---------------------------------------------------------------------------
# Feature lists
# ---------------------------------------------------------------------------
def workload_features():
    features = []
    for row, start, count in ((180, 10, 43), (181, 14, 43), (182, 17, 42)):
        features += [(start + 14 * i, row) for i in range(count)]
    return features


def edge_features():
    generator = random.Random(101)
    points = set()
    for y in list(range(16)) + list(range(340, 360)):
        points.add((12 + int(generator.random() * 608), y))
        points.add((12 + int(generator.random() * 608), y))
    for x in list(range(12)) + list(range(620, 640)):
        points.add((x, 16 + int(generator.random() * 324)))
    points.update([(0, 0), (639, 0), (0, 359), (639, 359)])
    return sorted(points, key=lambda point: (point[1], point[0]))


def maxdisp_features():
    points = []
    for y in [0] + list(range(40, 321, 40)) + [356]:
        for i in range(12):
            x = 20 + 48 * i
            x += 40 if x >= 296 else 0
            points.append((x + (y // 40) % 4, y))
    return points


def lost_features():
    points = [(100, 20), (250, 30)]
    points += [(70, 70), (100, 70), (130, 70), (85, 100), (115, 100)]
    points += [(640, 100), (400, 110), (500, 150)]
    points += [(60, 220), (150, 240), (250, 260)]
    points += [(300, 100)]
    points += [(430, 280), (0, 360), (550, 300), (200, 320), (1023, 511), (600, 340)]
    return points


def mixed_features():
    generator = random.Random(202)
    pair0 = sorted(((int(generator.random() * 640), int(generator.random() * 360))
                    for _ in range(120)), key=lambda point: (point[1], point[0]))
    pair0.insert(40, (700, pair0[40][1]))
    pair0.insert(81, (pair0[81][0], pair0[81][1] - 30))
    pair0.insert(100, (pair0[100][0], 400))
    pair1 = sorted(((int(generator.random() * 640), int(generator.random() * 360))
                    for _ in range(80)), key=lambda point: (point[1], point[0]))
    pair1.insert(50, (pair1[50][0], pair1[50][1] - 12))
    return [(x, y, 0) for x, y in pair0] + [(x, y, 1) for x, y in pair1]


def lanes_features():
    points = []
    for lane in range(4):
        points += [(80 + 4 * i, 64) for i in range(4 * lane)]
        points.append((200 + 16 * lane, 64))
    return points


def margins_features():
    return [(250, 96)]


# Features on one row, each with the cycles to wait before it. At this timing
# lane 1 grants a window buffer to a slot that waits for its template while the
# other buffer is held the same way, unless the buffer-order rule stops it.
BUFFER_ORDER_FEATURES = (
    (101, 2), (586, 1), (443, 1), (111, 3), (395, 249), (89, 0), (485, 3), (298, 45),
    (122, 0), (286, 292), (307, 3), (413, 2), (126, 3), (203, 1), (560, 0), (131, 3),
    (124, 0), (428, 0),
)


def buffer_order_features():
    return [{"x": x, "y": 64, "pair": 0, "gap": gap} for x, gap in BUFFER_ORDER_FEATURES]


# The protocol model's late-pair runs at the ports. Pair 0 is glide; pairs 1 and
# 2 are regions, pair 2 with parity 0, so a feature that the block tracks on the
# rows of pair 2 gets a result of those frames. Each entry gives the frame pair
# of its result, its parity bit and whether the block rejects it by timing.
def pair_rules_features():
    return [
        {"x": 300, "y": 4, "pair": 0, "parity": 0},
        {"x": 310, "y": 2, "pair": 0, "parity": 0},
        {"x": 320, "y": 4, "pair": 0, "parity": 0, "late": True},
        {"x": 700, "y": 4, "pair": 0, "parity": 0},
        {"x": 700, "y": 4, "pair": 1, "parity": 1},
        {"x": 400, "y": 5, "pair": 1, "parity": 0},
        {"x": 400, "y": 5, "pair": 1, "parity": 0, "late": True},
        {"x": 420, "y": 6, "pair": 1, "parity": 0},
        {"x": 420, "y": 6, "pair": 1, "parity": 0, "late": True},
    ]


def wrap_features():
    generator = random.Random(303)
    return sorted(((int(generator.random() * 640), int(generator.random() * 360))
                   for _ in range(300)), key=lambda point: (point[1], point[0]))


CASES = {
    "workload": {"pairs": ["glide"], "writes": {"STOP_THR": 0},
                 "points": workload_features},
    "edges":    {"pairs": ["glide"], "writes": {},
                 "points": edge_features},
    "maxdisp":  {"pairs": ["drop"], "writes": {"LIM_V2": 127, "LIM_V": 1023, "LIM_H": 65535},
                 "points": maxdisp_features},
    "lost":     {"pairs": ["regions"], "writes": {"LIM_H": 128},
                 "points": lost_features},
    "mixed":    {"pairs": ["regions", "glide"], "writes": {},
                 "points": mixed_features},
    "wrap":     {"pairs": ["glide"], "writes": {},
                 "points": wrap_features},
    "lanes":    {"pairs": ["regions"], "writes": {"STOP_THR": 0},
                 "points": lanes_features},
    "margins":  {"pairs": ["regions"], "writes": {"LIM_V2": 4, "LIM_V": 1023},
                 "points": margins_features},
    "buffer_order": {"pairs": ["regions"], "writes": {"ITER_LIMIT": 2},
                     "points": buffer_order_features},
    "pair_rules": {"pairs": ["glide", "regions"], "writes": {},
                   "points": pair_rules_features},
}


# ---------------------------------------------------------------------------
# Output files
# ---------------------------------------------------------------------------
def write_lines(path, header, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write(header + "\n")
        for line in lines:
            handle.write(line + "\n")


def hex_header():
    return "// generated by %s; do not edit" % SCRIPT


def text_header():
    return "# generated by %s; do not edit" % SCRIPT


def write_frame_pair(directory, pyramids):
    os.makedirs(directory, exist_ok=True)
    for frame, pyramid in zip(("prev", "cur"), pyramids):
        for level, image in enumerate(pyramid):
            lines = ["%016x" % beat for row in image.rows for beat in model.row_beats(row)]
            write_lines(os.path.join(directory, "%s_l%d.hex" % (frame, level)), hex_header(),
                        lines)


def write_case(directory, name, case, pyramids):
    os.makedirs(directory, exist_ok=True)
    points = case["points"]()
    features = []
    for tag, point in enumerate(points):
        if isinstance(point, dict):
            features.append(dict(point, tag=tag))
            continue
        x, y = point[0], point[1]
        pair = point[2] if len(point) > 2 else 0
        features.append({"x": x, "y": y, "pair": pair, "tag": tag})
    pairs = [pyramids[pair_name] for pair_name in case["pairs"]]
    results = model.result_stream(features, pairs, case["writes"])

    manifest = ["pairs %d" % len(case["pairs"])]
    manifest += ["pair%d %s" % (index, pair_name) for index, pair_name in enumerate(case["pairs"])]
    settings = model.working_set(case["writes"])
    for index in range(len(case["pairs"])):
        points = [(f["x"], f["y"]) for f, word in zip(features, results)
                  if f["pair"] == index and model.decode_result(word)["status"] != 3]
        manifest.append("last_needed%d %d" % (index, last_needed_row(points, settings)))
    gaps = [f.get("gap", 0) for f in features]
    manifest += ["writes %d" % len(case["writes"]), "features %d" % len(features),
                 "results %d" % len(results),
                 "stop_thr_zero %d" % (case["writes"].get("STOP_THR", 1) == 0)]
    if any(gaps):
        manifest.append("gaps %d" % len(gaps))
    write_lines(os.path.join(directory, "case.txt"), text_header(), manifest)
    if any(gaps):
        write_lines(os.path.join(directory, "gaps.hex"), hex_header(),
                    ["%04x" % gap for gap in gaps])

    writes = ["%03x%08x" % (model.REGISTERS[register][0], value)
              for register, value in case["writes"].items()]
    write_lines(os.path.join(directory, "settings.hex"), hex_header(), writes)

    words = [model.feature_word(f["x"], f["y"], f.get("parity", f["pair"] & 1), f["tag"])
             for f in features]
    write_lines(os.path.join(directory, "features.hex"), hex_header(),
                ["%016x" % word for word in words])
    write_lines(os.path.join(directory, "expected.hex"), hex_header(),
                ["%016x" % word for word in results])

    decoded = ["index tag x y pair status iterations x_out y_out true_u true_v"]
    for index, (feature, word) in enumerate(zip(features, results)):
        result = model.decode_result(word)
        motion = None
        if feature["x"] < model.IMAGE_WIDTH and feature["y"] < model.IMAGE_HEIGHT:
            spec = FRAME_PAIRS[case["pairs"][feature["pair"]]]
            motion = true_motion(spec, feature["x"], feature["y"])
        motion_text = "%.4f %.4f" % motion if motion else "- -"
        decoded.append("%d %d %d %d %d %d %d %d %d %s"
                       % (index, feature["tag"], feature["x"], feature["y"], feature["pair"],
                          result["status"], result["iterations"], result["x_out"],
                          result["y_out"], motion_text))
    write_lines(os.path.join(directory, "expected.txt"), text_header(), decoded)
    return features, results


# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
def summarize(name, case, features, results):
    statuses = [0, 0, 0, 0]
    errors = []
    for feature, word in zip(features, results):
        result = model.decode_result(word)
        statuses[result["status"]] += 1
        if result["status"] != model.STATUS_TRACKED:
            continue
        spec = FRAME_PAIRS[case["pairs"][feature["pair"]]]
        motion = true_motion(spec, feature["x"], feature["y"])
        if motion:
            errors.append((result["x_out"] / 64 - feature["x"] - motion[0],
                           result["y_out"] / 64 - feature["y"] - motion[1]))
    line = "%-9s features %4d  status 0/1/2/3 %s" % (name, len(features),
                                                     "/".join(str(s) for s in statuses))
    if errors:
        count = len(errors)
        mean_x = sum(e[0] for e in errors) / count
        mean_y = sum(e[1] for e in errors) / count
        rms = math.sqrt(sum(e[0] * e[0] + e[1] * e[1] for e in errors) / count)
        worst = max(math.hypot(e[0], e[1]) for e in errors)
        line += ("  known motion %d: mean error (%+.3f, %+.3f) px  rms %.3f px  max %.3f px"
                 % (count, mean_x, mean_y, rms, worst))
    print(line)


def main():
    parser = argparse.ArgumentParser(description="Generate the tracker test cases.")
    parser.add_argument("--out", default="tests/cases", help="output directory")
    parser.add_argument("--only", action="append", help="generate only this case")
    arguments = parser.parse_args()

    names = arguments.only or list(CASES)
    pair_names = sorted({pair for name in names for pair in CASES[name]["pairs"]})
    pyramids = {}
    for pair_name in pair_names:
        pyramids[pair_name] = make_frame_pair(FRAME_PAIRS[pair_name])
        write_frame_pair(os.path.join(arguments.out, "frames", pair_name), pyramids[pair_name])

    order = ["%03x" % ((level << 10) | (frame << 9) | row) for frame, level, row in stream_order()]
    write_lines(os.path.join(arguments.out, "stream_order.hex"), hex_header(), order)

    assert all_rows_in_band(workload_features(), model.working_set(CASES["workload"]["writes"]))
    for name in names:
        features, results = write_case(os.path.join(arguments.out, name), name, CASES[name],
                                       pyramids)
        summarize(name, CASES[name], features, results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
