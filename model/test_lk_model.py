# ---------------------------------------------------------------------------
# test_lk_model.py : self-checks of the model and the committed cases
# ---------------------------------------------------------------------------
"""Run with: python3 -m unittest discover -s model"""

import filecmp
import math
import os
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lk_model as model
import make_cases

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def case_pairs(name):
    """Frame pair index of each feature tag, from the case's definition."""
    pairs = []
    for point in make_cases.CASES[name]["points"]():
        if isinstance(point, dict):
            pairs.append(point.get("pair", 0))
        else:
            pairs.append(point[2] if len(point) > 2 else 0)
    return pairs


def load_case(name):
    directory = os.path.join(CASES, name)
    manifest = model.read_manifest(os.path.join(directory, "case.txt"))
    registers = model.read_settings_file(os.path.join(directory, "settings.hex"))
    pairs = []
    for index in range(int(manifest["pairs"])):
        frames = os.path.join(CASES, "frames", manifest["pair%d" % index])
        pairs.append((model.read_pyramid(frames, "prev"), model.read_pyramid(frames, "cur")))
    features = [model.decode_feature(word)
                for word in read_words(os.path.join(directory, "features.hex"))]
    expected = read_words(os.path.join(directory, "expected.hex"))
    return manifest, registers, pairs, features, expected


def limit_hit(vx, vy, level, settings):
    return ((abs(vx) << level) > settings["lim_h"] or (abs(vy) << level) > settings["lim_v"]
            or (level == 2 and abs(vy) > settings["lim_v2"]))


# ---------------------------------------------------------------------------
# Arithmetic and formats
# ---------------------------------------------------------------------------
class FormatTest(unittest.TestCase):

    def test_pyramid_rounding(self):
        rows = [bytes([(3 * r + 5 * c) % 256 for c in range(640)]) for r in range(360)]
        pyramid = model.build_pyramid(model.Image(640, 360, rows))
        self.assertEqual((pyramid[2].width, pyramid[2].height), (160, 90))
        total = rows[4][6] + rows[4][7] + rows[5][6] + rows[5][7]
        self.assertEqual(pyramid[1].pixel(2, 3), (total + 2) >> 2)

    def test_working_set_clamps(self):
        defaults = model.working_set()
        self.assertEqual((defaults["lim_v2"], defaults["lim_v"]), (64, 256))
        self.assertEqual((defaults["c0"], defaults["c1"], defaults["c2"]), (4, 2, 1))
        wide = model.working_set({"LIM_V2": 0, "LIM_V": 1023})
        self.assertEqual((wide["lim_v"], wide["c0"], wide["c1"], wide["c2"]), (512, 8, 4, 0))
        self.assertEqual(model.working_set({"LIM_V2": 127})["lim_v2"], 64)
        self.assertEqual(model.working_set({"LIM_V": 65})["c0"], 2)
        self.assertEqual(model.working_set({"ITER_LIMIT": 0})["iter_limit"], 1)
        self.assertEqual(model.working_set({"ITER_LIMIT": 15})["iter_limit"], 8)
        self.assertEqual(model.working_set({"ITER_LIMIT": 0x13})["iter_limit"], 3)

    def test_rows_needed(self):
        settings = model.working_set()
        self.assertEqual(model.rows_needed(0, 0, settings), [(0, 9), (0, 7), (0, 6)])
        self.assertEqual(model.rows_needed(0, 359, settings), [(352, 359), (174, 179), (85, 89)])
        self.assertEqual(model.rows_needed(0, 100, settings), [(93, 109), (45, 57), (21, 31)])

    def test_band_span_fits(self):
        for registers in ({}, {"LIM_V2": 0, "LIM_V": 1023}, {"LIM_V2": 1, "LIM_V": 1}):
            settings = model.working_set(registers)
            for y in range(0, 360):
                self.assertTrue(make_cases.all_rows_in_band([(0, y)], settings), (registers, y))

    def test_word_packing(self):
        word = model.result_word(-5, -70000 & 0x1FFFF, 2, 7, 300, 4095)
        self.assertEqual(word >> 60, 0)
        decoded = model.decode_result(model.result_word(-5, -64, 2, 7, 300, 4095))
        self.assertEqual(decoded, {"x_out": -5, "y_out": -64, "status": 2, "iterations": 7,
                                   "sequence": 44, "tag": 4095})
        feature = model.feature_word(639, 359, 1, 77)
        self.assertEqual(feature, 0x004D00010167027F)
        self.assertEqual(model.decode_feature(feature), {"x": 639, "y": 359, "parity": 1,
                                                         "tag": 77})

    def test_stream_order(self):
        order = make_cases.stream_order()
        self.assertEqual(len(order), 1260)
        beats = sum(model.WORDS_PER_ROW[level] for _, level, _ in order)
        self.assertEqual(beats, 75600)
        self.assertEqual(order[:8], [(0, 0, 0), (1, 0, 0), (0, 0, 1), (1, 0, 1), (0, 1, 0),
                                     (1, 1, 0), (0, 0, 2), (1, 0, 2)])
        self.assertEqual(order.index((0, 2, 0)), order.index((1, 0, 3)) + 3)

    def test_rejects(self):
        flat = model.Image(640, 360, [bytes(640)] * 360)
        pairs = [(model.build_pyramid(flat), model.build_pyramid(flat))]
        features = [{"x": 10, "y": 100, "tag": 1}, {"x": 10, "y": 400, "tag": 2},
                    {"x": 10, "y": 99, "tag": 3}, {"x": 700, "y": 120, "tag": 4},
                    {"x": 10, "y": 100, "tag": 5}, {"x": 10, "y": 200, "tag": 6, "late": True},
                    {"x": 10, "y": 150, "tag": 7}]
        results = [model.decode_result(word) for word in model.result_stream(features, pairs)]
        self.assertEqual([result["status"] for result in results], [1, 3, 3, 3, 1, 3, 1])
        self.assertEqual([result["sequence"] for result in results], list(range(7)))
        self.assertEqual((results[1]["x_out"], results[1]["y_out"], results[1]["iterations"]),
                         (640, 25600, 0))


# ---------------------------------------------------------------------------
# Committed cases
# ---------------------------------------------------------------------------
class CaseTest(unittest.TestCase):

    def test_regeneration_is_exact(self):
        with tempfile.TemporaryDirectory() as directory:
            subprocess.run([sys.executable, os.path.join(REPOSITORY, "model", "make_cases.py"),
                            "--out", directory], check=True, stdout=subprocess.DEVNULL)
            mismatch = []
            for root, _, files in os.walk(directory):
                for name in files:
                    fresh = os.path.join(root, name)
                    committed = os.path.join(CASES, os.path.relpath(fresh, directory))
                    if not filecmp.cmp(fresh, committed, shallow=False):
                        mismatch.append(committed)
            self.assertEqual(mismatch, [])

    def test_workload(self):
        manifest, registers, pairs, features, expected = load_case("workload")
        self.assertEqual(len(features), 128)
        settings = model.working_set(registers)
        self.assertTrue(make_cases.all_rows_in_band([(f["x"], f["y"]) for f in features],
                                                    settings))
        errors = []
        for feature, word in zip(features, expected):
            result = model.decode_result(word)
            self.assertEqual((result["status"], result["iterations"]), (0, 8))
            errors.append(math.hypot(result["x_out"] / 64 - feature["x"] - 83 / 64,
                                     result["y_out"] / 64 - feature["y"] + 45 / 64))
        self.assertLess(max(errors), 0.25)
        self.assertLess(math.sqrt(sum(e * e for e in errors) / len(errors)), 0.1)

    def test_rules_in_traces(self):
        for name in make_cases.CASES:
            manifest, registers, pairs, features, expected = load_case(name)
            settings = model.working_set(registers)
            # The frame pair of each feature comes from the case's definition: the
            # feature word carries the buffer parity only, and a late-pair case loads
            # its second pair into the buffer of the first.
            pair_of = case_pairs(name)
            for feature, word in zip(features, expected):
                result = model.decode_result(word)
                if result["status"] == model.STATUS_REJECTED:
                    continue
                prev_pyramid, cur_pyramid = pairs[pair_of[feature["tag"]]]
                trace = []
                model.track_feature(prev_pyramid, cur_pyramid, feature["x"], feature["y"],
                                    settings, trace)
                self.check_trace(trace, result, feature, settings)

    def check_trace(self, trace, result, feature, settings):
        levels = [index for index, record in enumerate(trace) if "k" not in record]
        vx = 0
        vy = 0
        for position, start in enumerate(levels):
            header = trace[start]
            level = header["level"]
            self.assertEqual(level, 2 - position)
            end = levels[position + 1] if position + 1 < len(levels) else len(trace)
            iterations = trace[start + 1:end]
            det = header["gxx"] * header["gyy"] - header["gxy"] * header["gxy"]
            self.assertEqual(det, header["det"])
            if det < max(settings["min_det"], 1):
                self.assertEqual(end, len(trace))
                self.assertEqual((result["status"], result["iterations"]), (1, 0))
                return
            self.assertTrue(2 ** 15 < header["recip"] <= 2 ** 16)
            if level != 2:
                vx *= 2
                vy *= 2
            self.assertEqual([record["k"] for record in iterations],
                             list(range(1, len(iterations) + 1)))
            margin = (settings["c0"], settings["c1"], settings["c2"])[level]
            for record in iterations:
                self.assertGreaterEqual(record["wy"], header["ty"] - 3 - margin)
                self.assertLessEqual(record["wy"] + 8, header["ty"] + 5 + margin)
                self.assertEqual(record["wx"], header["tx"] + (vx >> 6) - 3)
                self.assertEqual(record["wy"], header["ty"] + (vy >> 6) - 3)
                for a, d in ((record["ax"], record["dx"]), (record["ay"], record["dy"])):
                    exact = 8 * a / det
                    if -1024 <= exact < 1023:
                        self.assertIn(d, (math.floor(exact) - 1, math.floor(exact)))
                vx += record["dx"]
                vy += record["dy"]
                self.assertEqual((record["vx"], record["vy"]), (vx, vy))
                last = record is iterations[-1]
                hit = limit_hit(vx, vy, level, settings)
                small = max(abs(record["dx"]), abs(record["dy"])) < settings["stop_thr"]
                if not last:
                    self.assertFalse(hit or small)
                elif hit:
                    self.assertEqual(end, len(trace))
                    self.assertEqual((result["status"], result["iterations"]), (2, record["k"]))
                    return
                else:
                    self.assertTrue(small or record["k"] == settings["iter_limit"])
        self.assertEqual(result["status"], 0)
        self.assertEqual(result["iterations"], trace[-1]["k"])
        self.assertEqual((result["x_out"], result["y_out"]),
                         (feature["x"] * 64 + vx, feature["y"] * 64 + vy))


if __name__ == "__main__":
    unittest.main()
