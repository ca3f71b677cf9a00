# ---------------------------------------------------------------------------
# lk_model.py : bit-exact reference model of the tracker
# ---------------------------------------------------------------------------
"""Reference model of lk_tracker: pyramids, tracking arithmetic, results and block rules."""

import argparse
import os
import sys

# ---------------------------------------------------------------------------
# Sizes and formats
# ---------------------------------------------------------------------------
IMAGE_WIDTH   = 640
IMAGE_HEIGHT  = 360
LEVELS        = 3
BAND_ROWS     = (36, 20, 12)
WORDS_PER_ROW = (80, 40, 20)

STATUS_TRACKED    = 0
STATUS_LOST_DET   = 1
STATUS_LOST_LIMIT = 2
STATUS_REJECTED   = 3

# name: (address, reset value, field mask)
REGISTERS = {
    "ITER_LIMIT": (0x008, 8,    0xF),
    "STOP_THR":   (0x00C, 2,    0xFF),
    "MIN_DET":    (0x010, 64,   0xFFFFFFFF),
    "LIM_H":      (0x014, 2048, 0xFFFF),
    "LIM_V":      (0x018, 256,  0x3FF),
    "LIM_V2":     (0x01C, 64,   0x7F),
}


def level_size(level):
    return IMAGE_WIDTH >> level, IMAGE_HEIGHT >> level


# ---------------------------------------------------------------------------
# Images and pyramids
# ---------------------------------------------------------------------------
class Image:
    """8-bit image held as a list of rows of bytes."""

    def __init__(self, width, height, rows):
        assert len(rows) == height and all(len(row) == width for row in rows)
        self.width = width
        self.height = height
        self.rows = [bytes(row) for row in rows]

    def pixel(self, row, column):
        return self.rows[row][column]

    def clamped(self, row, column):
        row = min(max(row, 0), self.height - 1)
        column = min(max(column, 0), self.width - 1)
        return self.rows[row][column]


def downsample(image):
    width = image.width // 2
    height = image.height // 2
    rows = []
    for r in range(height):
        upper = image.rows[2 * r]
        lower = image.rows[2 * r + 1]
        row = bytearray(width)
        for c in range(width):
            total = upper[2 * c] + upper[2 * c + 1] + lower[2 * c] + lower[2 * c + 1]
            row[c] = (total + 2) >> 2
        rows.append(row)
    return Image(width, height, rows)


def build_pyramid(level0):
    pyramid = [level0]
    for _ in range(1, LEVELS):
        pyramid.append(downsample(pyramid[-1]))
    return pyramid


# ---------------------------------------------------------------------------
# Beat files
# ---------------------------------------------------------------------------
def row_beats(row):
    """64-bit beats of one row, pixel 8k+i in bits [8i+7:8i] of beat k."""
    return [int.from_bytes(row[8 * k:8 * k + 8], "little") for k in range(len(row) // 8)]


def read_level(path, level):
    width, height = level_size(level)
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    assert len(words) == height * width // 8, path
    rows = []
    for r in range(height):
        row = bytearray()
        for word in words[r * width // 8:(r + 1) * width // 8]:
            row += word.to_bytes(8, "little")
        rows.append(row)
    return Image(width, height, rows)


def read_pyramid(directory, frame):
    return [read_level(os.path.join(directory, "%s_l%d.hex" % (frame, level)), level)
            for level in range(LEVELS)]


# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------
def working_set(registers=None):
    """Working set from raw register values, with the clamps made on load."""
    raw = {name: reset for name, (_, reset, _) in REGISTERS.items()}
    raw.update(registers or {})
    value = {name: raw[name] & REGISTERS[name][2] for name in REGISTERS}

    lim_v2 = min(value["LIM_V2"], 64)
    c2 = (lim_v2 + 63) // 64
    lim_v = min(value["LIM_V"], 64 * (8 - 4 * c2))
    return {
        "iter_limit": min(max(value["ITER_LIMIT"], 1), 8),
        "stop_thr":   value["STOP_THR"],
        "min_det":    value["MIN_DET"],
        "lim_h":      value["LIM_H"],
        "lim_v":      lim_v,
        "lim_v2":     lim_v2,
        "c0":         (lim_v + 63) // 64,
        "c1":         (lim_v + 127) // 128,
        "c2":         c2,
    }


def rows_needed(x, y, settings):
    """Per level the lowest and highest row a feature can need, clamped to the level."""
    margins = (settings["c0"], settings["c1"], settings["c2"])
    needed = []
    for level in range(LEVELS):
        height = level_size(level)[1]
        ty = y >> level
        lowest = min(max(ty - 3 - margins[level], 0), height - 1)
        highest = min(max(ty + 5 + margins[level], 0), height - 1)
        needed.append((lowest, highest))
    return needed


# ---------------------------------------------------------------------------
# Tracking arithmetic
# ---------------------------------------------------------------------------
def saturate(value, low, high):
    return min(max(value, low), high)


def gradients(template):
    """Doubled gradients: central inside, twice the one-sided difference on the border."""
    ix = [[0] * 8 for _ in range(8)]
    iy = [[0] * 8 for _ in range(8)]
    for i in range(8):
        for j in range(8):
            if j == 0:
                ix[i][j] = 2 * (template[i][1] - template[i][0])
            elif j == 7:
                ix[i][j] = 2 * (template[i][7] - template[i][6])
            else:
                ix[i][j] = template[i][j + 1] - template[i][j - 1]
            if i == 0:
                iy[i][j] = 2 * (template[1][j] - template[0][j])
            elif i == 7:
                iy[i][j] = 2 * (template[7][j] - template[6][j])
            else:
                iy[i][j] = template[i + 1][j] - template[i - 1][j]
    return ix, iy


def track_feature(prev_pyramid, cur_pyramid, x, y, settings, trace=None):
    """Track one in-image feature; returns (x_out, y_out, status, iterations)."""
    vx = 0
    vy = 0
    k = 0
    for level in (2, 1, 0):
        if level != 2:
            vx *= 2
            vy *= 2
        previous = prev_pyramid[level]
        current = cur_pyramid[level]
        tx = x >> level
        ty = y >> level

        # Template and structure matrix
        template = [[previous.clamped(ty - 3 + i, tx - 3 + j) for j in range(8)] for i in range(8)]
        ix, iy = gradients(template)
        sum_xx = sum(ix[i][j] * ix[i][j] for i in range(8) for j in range(8))
        sum_xy = sum(ix[i][j] * iy[i][j] for i in range(8) for j in range(8))
        sum_yy = sum(iy[i][j] * iy[i][j] for i in range(8) for j in range(8))
        gxx = sum_xx >> 8
        gxy = sum_xy >> 8
        gyy = sum_yy >> 8
        det = gxx * gyy - gxy * gxy

        # Determinant test and reciprocal
        lost = det < max(settings["min_det"], 1)
        n = det.bit_length() if not lost else 0
        recip = (1 << (n + 15)) // det if not lost else 0
        if trace is not None:
            trace.append({"level": level, "tx": tx, "ty": ty, "gxx": gxx, "gxy": gxy,
                          "gyy": gyy, "det": det, "n": n, "recip": recip})
        if lost:
            return x * 64, y * 64, STATUS_LOST_DET, 0

        for k in range(1, settings["iter_limit"] + 1):

            # Window of the current frame
            wx = tx + (vx >> 6) - 3
            wy = ty + (vy >> 6) - 3
            fx = vx & 63
            fy = vy & 63
            window = [[current.clamped(wy + i, wx + j) for j in range(9)] for i in range(9)]

            # Bilinear warp and mismatch
            bx = 0
            by = 0
            for i in range(8):
                upper = window[i]
                lower = window[i + 1]
                for j in range(8):
                    h0 = upper[j] * 64 + fx * (upper[j + 1] - upper[j])
                    h1 = lower[j] * 64 + fx * (lower[j + 1] - lower[j])
                    warped = h0 * 64 + fy * (h1 - h0)
                    diff = template[i][j] * 64 - ((warped + 32) >> 6)
                    bx += ix[i][j] * diff
                    by += iy[i][j] * diff

            # Solve and update
            bsx = bx >> 10
            bsy = by >> 10
            ax = gyy * bsx - gxy * bsy
            ay = gxx * bsy - gxy * bsx
            dx = saturate((ax * recip) >> (n + 12), -1024, 1023)
            dy = saturate((ay * recip) >> (n + 12), -1024, 1023)
            vx += dx
            vy += dy
            if trace is not None:
                trace.append({"level": level, "k": k, "wx": wx, "wy": wy, "fx": fx, "fy": fy,
                              "bx": bx, "by": by, "ax": ax, "ay": ay, "dx": dx, "dy": dy,
                              "vx": vx, "vy": vy})

            # Limit, then stop
            if ((abs(vx) << level) > settings["lim_h"] or (abs(vy) << level) > settings["lim_v"]
                    or (level == 2 and abs(vy) > settings["lim_v2"])):
                return x * 64, y * 64, STATUS_LOST_LIMIT, k
            if max(abs(dx), abs(dy)) < settings["stop_thr"]:
                break
    return x * 64 + vx, y * 64 + vy, STATUS_TRACKED, k


# ---------------------------------------------------------------------------
# Words at the ports
# ---------------------------------------------------------------------------
def feature_word(x, y, parity, tag):
    return (x & 0x3FF) | ((y & 0x1FF) << 16) | ((parity & 1) << 32) | ((tag & 0xFFF) << 48)


def decode_feature(word):
    return {"x": word & 0x3FF, "y": (word >> 16) & 0x1FF, "parity": (word >> 32) & 1,
            "tag": (word >> 48) & 0xFFF}


def result_word(x_out, y_out, status, iterations, sequence, tag):
    return ((x_out & 0x1FFFF) | ((y_out & 0x1FFFF) << 17) | ((status & 3) << 34)
            | ((iterations & 0xF) << 36) | ((sequence & 0xFF) << 40) | ((tag & 0xFFF) << 48))


def signed17(value):
    return value - (1 << 17) if value & (1 << 16) else value


def decode_result(word):
    return {"x_out": signed17(word & 0x1FFFF), "y_out": signed17((word >> 17) & 0x1FFFF),
            "status": (word >> 34) & 3, "iterations": (word >> 36) & 0xF,
            "sequence": (word >> 40) & 0xFF, "tag": (word >> 48) & 0xFFF}


# ---------------------------------------------------------------------------
# Block rules and result stream
# ---------------------------------------------------------------------------
def result_stream(features, pairs, registers=None):
    """In-order result words; pairs is a list of (prev_pyramid, cur_pyramid)."""
    settings = working_set(registers)
    last_y = {}
    words = []
    for sequence, feature in enumerate(features):
        x = feature["x"]
        y = feature["y"]
        pair = feature.get("pair", 0)
        outside = x >= IMAGE_WIDTH or y >= IMAGE_HEIGHT
        out_of_order = pair in last_y and y < last_y[pair]
        if outside or out_of_order or feature.get("late", False):
            result = (x * 64, y * 64, STATUS_REJECTED, 0)
        else:
            last_y[pair] = y
            prev_pyramid, cur_pyramid = pairs[pair]
            result = track_feature(prev_pyramid, cur_pyramid, x, y, settings)
        words.append(result_word(*result, sequence, feature["tag"]))
    return words


# ---------------------------------------------------------------------------
# Command line trace
# ---------------------------------------------------------------------------
def read_settings_file(path):
    names = {address: name for name, (address, _, _) in REGISTERS.items()}
    registers = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                word = int(line, 16)
                address = word >> 32
                if address in names:
                    registers[names[address]] = word & 0xFFFFFFFF
    return registers


def read_manifest(path):
    manifest = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("#") and line.strip():
                key, value = line.split()
                manifest[key] = value
    return manifest


def print_trace(trace, result):
    for record in trace:
        if "k" not in record:
            print("level %d  tx %d ty %d  gxx %d gxy %d gyy %d  det %d n %d recip %d"
                  % (record["level"], record["tx"], record["ty"], record["gxx"], record["gxy"],
                     record["gyy"], record["det"], record["n"], record["recip"]))
        else:
            print("  k %d  w (%d, %d) f (%d, %d)  b (%d, %d)  a (%d, %d)  d (%d, %d)  v (%d, %d)"
                  % (record["k"], record["wx"], record["wy"], record["fx"], record["fy"],
                     record["bx"], record["by"], record["ax"], record["ay"], record["dx"],
                     record["dy"], record["vx"], record["vy"]))
    x_out, y_out, status, iterations = result
    print("result  x_out %d y_out %d (%.4f, %.4f px)  status %d  iterations %d"
          % (x_out, y_out, x_out / 64, y_out / 64, status, iterations))


def main():
    parser = argparse.ArgumentParser(description="Trace one feature through the tracker model.")
    parser.add_argument("--frames", help="frame pair directory (prev_l*.hex, cur_l*.hex)")
    parser.add_argument("--x", type=int)
    parser.add_argument("--y", type=int)
    parser.add_argument("--reg", action="append", default=[], help="NAME=VALUE register write")
    parser.add_argument("--case", help="case directory; with --index picks one of its features")
    parser.add_argument("--index", type=int, default=0)
    arguments = parser.parse_args()

    registers = {}
    x = arguments.x
    y = arguments.y
    frames = arguments.frames
    if arguments.case:
        manifest = read_manifest(os.path.join(arguments.case, "case.txt"))
        registers = read_settings_file(os.path.join(arguments.case, "settings.hex"))
        with open(os.path.join(arguments.case, "features.hex")) as handle:
            words = [int(line, 16) for line in handle if not line.startswith("//")]
        feature = decode_feature(words[arguments.index])
        x = feature["x"]
        y = feature["y"]
        pair_name = manifest["pair%d" % feature["parity"]]
        frames = os.path.join(os.path.dirname(os.path.abspath(arguments.case)), "frames", pair_name)
        print("feature %d  x %d y %d parity %d tag %d  frames %s"
              % (arguments.index, x, y, feature["parity"], feature["tag"], pair_name))
    for setting in arguments.reg:
        name, value = setting.split("=")
        registers[name] = int(value, 0)
    if frames is None or x is None or y is None:
        parser.error("give --frames, --x and --y, or --case")

    settings = working_set(registers)
    print("settings  " + "  ".join("%s %d" % item for item in settings.items()))
    if x >= IMAGE_WIDTH or y >= IMAGE_HEIGHT:
        print("result  rejected (outside the image)")
        return 0
    prev_pyramid = read_pyramid(frames, "prev")
    cur_pyramid = read_pyramid(frames, "cur")
    trace = []
    result = track_feature(prev_pyramid, cur_pyramid, x, y, settings, trace)
    print_trace(trace, result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
