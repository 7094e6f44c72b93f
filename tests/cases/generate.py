#!/usr/bin/env python3
"""Chimborazo-EDC test case generator"""

import argparse
import math
import os
import re
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import edc_model  # noqa: E402

LINE_PIXELS = 2048
LINE_BEATS = 256
WAFER_LEVEL = 200
BACKGROUND_LEVEL = 20
STAIN_BLUR = 1.2
COLUMNS = np.arange(LINE_PIXELS, dtype=np.float64)

# register addresses
CONTROL = 0x01
SCAN_LENGTH = 0x10
IDLE_CYCLES = 0x11
SEARCH = 0x12
EDGE_THRESHOLD = 0x13
PREDICT = 0x14
NOTCH_LENGTH = 0x15
NOTCH_DEPTH = 0x16
CLASS = 0x17
RIDGE = 0x18
CHIP = 0x19
REACQUIRE = 0x1A


# reset values of the setting fields, and the commit tag
DEFAULT_FIELDS = {
    "scan_length": 1024, "idle_cycles": 65535, "search_lo": 2, "search_hi": 2045,
    "edge_threshold": 32, "predict_k": 3, "gate_width": 24, "notch_min_length": 8,
    "notch_max_length": 200, "notch_min_depth": 40, "notch_max_depth": 4000,
    "class_margin": 8, "strong_level": 40, "weak_level": 90, "ridge_weak": 0,
    "ridge_shift": 20, "crack_min": 3, "crack_min_length": 6, "chip_min_pixels": 4,
    "reacquire_length": 512, "tag": 0,
}


def report(text):
    print("generate: " + text, flush=True)


# Scene of one scan

class Scene:
    """Wafer edge and defects of one scan, in pixels, lines counted within the scan."""

    def __init__(self, lines, edge, seed, noise=2.0, blur=0.8):
        self.lines = lines
        self.edge = edge
        self.random = np.random.default_rng(seed)
        self.noise = noise
        self.blur = blur
        self.displacement = np.zeros(lines)
        self.contrast = np.ones(lines)
        self.stains = []
        self.cracks = []
        self.paths = []
        self.reflections = []
        self.levels = []

    def edge_chip(self, first, count, depth, squareness=6.0):
        """Missing material at the edge, the edge moves inwards by up to depth pixels."""
        for line in range(first, min(first + count, self.lines)):
            position = (line - first + 0.5) / count * 2.0 - 1.0
            shape = max(0.0, 1.0 - abs(position) ** squareness) ** (1.0 / squareness)
            self.displacement[line] = max(self.displacement[line], depth * shape)

    def notch(self, first, count, depth, rim=8.0):
        """V-shaped orientation notch whose sides start rim pixels deep."""
        for line in range(first, min(first + count, self.lines)):
            position = (line - first + 0.5) / count * 2.0 - 1.0
            shape = rim + (depth - rim) * (1.0 - abs(position))
            self.displacement[line] = max(self.displacement[line], shape)

    def faint(self, first, count, factor):
        """Lines whose background brightens, so that the edge step is too small to be found."""
        self.contrast[first:first + count] = factor

    def stain(self, first, count, inset, width, level=10, wander=None):
        """Dark area inside the wafer, inset pixels inside the edge, for count lines."""
        self.stains.append((first, count, inset, width, level, wander))

    def path(self, points, width, level=10):
        """Dark band of the given width along a polyline of (line, inset) points."""
        self.paths.append((points, width, level))

    def reflection(self, left, right, level=255.0):
        """Bright band beyond the edge, in radial indices, on every line."""
        self.reflections.append((left, right, level))

    def dots(self, line, even, odd, inset=3.0):
        """Line inside the edge whose even and odd radial indices take two given levels."""
        self.levels.append((line, even, odd, inset))

    def crack(self, start, end, contrast=60.0, sigma=0.9):
        """Dark line from (line, inset) to (line, inset), insets inside the edge."""
        self.cracks.append((start, end, contrast, sigma))

    def render(self, line):
        edge = self.edge(line) - self.displacement[line]
        low = WAFER_LEVEL - (WAFER_LEVEL - BACKGROUND_LEVEL) * self.contrast[line]
        argument = np.clip((COLUMNS - edge) / self.blur, -60, 60)
        image = low + (WAFER_LEVEL - low) / (1.0 + np.exp(argument))
        nominal = self.edge(line)

        # draw stains
        for first, count, inset, width, level, wander in self.stains:
            if first <= line < first + count:
                offset = wander(line - first) if wander else 0.0
                left = nominal - inset - width + offset
                right = nominal - inset + offset
                margin = np.minimum(COLUMNS - left, right - COLUMNS)
                inside = 1.0 / (1.0 + np.exp(np.clip(-margin / STAIN_BLUR, -60, 60)))
                image = image - (image - level) * inside

        # draw paths
        for points, width, level in self.paths:
            lines = [point[0] for point in points]
            if min(lines) - width <= line <= max(lines) + width:
                distance = np.full(LINE_PIXELS, np.inf)
                for start, end in zip(points[:-1], points[1:]):
                    distance = np.minimum(distance, segment_distance(line, nominal, start, end))
                margin = width / 2.0 - distance
                inside = 1.0 / (1.0 + np.exp(np.clip(-margin / STAIN_BLUR, -60, 60)))
                image = image - (image - level) * inside

        # draw cracks
        for start, end, contrast, sigma in self.cracks:
            (line0, inset0), (line1, inset1) = start, end
            if min(line0, line1) - 4 <= line <= max(line0, line1) + 4:
                distance = segment_distance(line, nominal, start, end)
                image = image - contrast * np.exp(-distance ** 2 / (2 * sigma ** 2)) * (image > 120)

        # draw lines of set levels
        for number, even, odd, inset in self.levels:
            if number == line:
                inside = COLUMNS < nominal - inset
                image = np.where(inside, np.where(COLUMNS % 2 == 0, even, odd), image)

        # draw reflections
        for left, right, level in self.reflections:
            margin = np.minimum(COLUMNS - left, right - COLUMNS)
            inside = 1.0 / (1.0 + np.exp(np.clip(-margin / self.blur, -60, 60)))
            image = image + (level - image) * inside

        image = image + self.random.normal(0.0, self.noise, LINE_PIXELS)
        return np.clip(np.round(image), 0, 255).astype(np.uint8)


def segment_distance(line, nominal, start, end):
    """Distance of every pixel of a line to a segment between (line, inset) points."""
    point0 = np.array([start[0], nominal - start[1]], dtype=np.float64)
    point1 = np.array([end[0], nominal - end[1]], dtype=np.float64)
    direction = point1 - point0
    along = ((line - point0[0]) * direction[0]
             + (COLUMNS - point0[1]) * direction[1]) / float(direction @ direction)
    along = np.clip(along, 0, 1)
    nearest_line = point0[0] + along * direction[0]
    nearest_column = point0[1] + along * direction[1]
    return np.hypot(line - nearest_line, COLUMNS - nearest_column)


# Case writer

class Case:
    def __init__(self, name):
        self.name = name
        self.items = []
        self.writes = []
        self.fields = None
        self.line_count = 0
        self.marks = []

    def write_register(self, address, data):
        self.writes.append((address, data))

    def settings(self, **values):
        """Write every setting register, from the reset values and the given changes."""
        self.write_settings(dict(DEFAULT_FIELDS), values)

    def commit(self, wait, **values):
        """Commit new settings between lines, from the last ones and the given changes.

        The bench writes them when the source reaches this point. Set wait when the
        core is busy there, so that the commit must still be pending afterwards.
        """
        if self.fields is None:
            raise ValueError("the first settings of a case come before its traffic")
        self.items.append((1 << 69) | int(wait))
        self.write_settings(dict(self.fields), values)

    def write_settings(self, fields, values):
        for key, value in values.items():
            if key not in fields:
                raise KeyError(key)
            fields[key] = value
        self.fields = fields
        f = fields
        self.write_register(SCAN_LENGTH, f["scan_length"])
        self.write_register(IDLE_CYCLES, f["idle_cycles"])
        self.write_register(SEARCH, f["search_lo"] | (f["search_hi"] << 16))
        self.write_register(EDGE_THRESHOLD, f["edge_threshold"])
        self.write_register(PREDICT, f["predict_k"] | (f["gate_width"] << 16))
        self.write_register(NOTCH_LENGTH, f["notch_min_length"] | (f["notch_max_length"] << 16))
        self.write_register(NOTCH_DEPTH, f["notch_min_depth"] | (f["notch_max_depth"] << 16))
        self.write_register(CLASS, f["class_margin"] | (f["strong_level"] << 12)
                            | (f["weak_level"] << 20) | (f["ridge_weak"] << 28))
        self.write_register(RIDGE, f["ridge_shift"] | (f["crack_min"] << 8)
                            | (f["crack_min_length"] << 16))
        self.write_register(CHIP, f["chip_min_pixels"])
        self.write_register(REACQUIRE, f["reacquire_length"])
        self.write_register(CONTROL, 1 | (f["tag"] << 8))

    def line(self, pixels, tuser=False, beats=LINE_BEATS):
        """Send a line of the given number of beats, with tlast on the last."""
        data = np.zeros(max(beats, LINE_BEATS) * 8, dtype=np.uint8)
        data[:LINE_PIXELS] = pixels
        if beats > LINE_BEATS:
            data[LINE_PIXELS:] = pixels[-1]
        words = data[:beats * 8].view("<u8")
        for number, word in enumerate(words):
            tlast = int(number == beats - 1)
            user = int(tuser and number == 0)
            self.items.append((user << 65) | (tlast << 64) | int(word))
        self.line_count += 1

    def scan(self, scene, tuser=True, first=0, count=None, short=None, long=None):
        """Send lines of a scene; short and long map line numbers to beat counts."""
        count = scene.lines - first if count is None else count
        for line in range(first, first + count):
            pixels = scene.render(line)
            beats = LINE_BEATS
            if short and line in short:
                beats = short[line]
            if long and line in long:
                beats = long[line]
            self.line(pixels, tuser=tuser and line == first, beats=beats)

    def idle(self, cycles):
        self.items.append((1 << 70) | cycles)

    def mark_deadline(self):
        """Mark the next line as the one whose slot needs the buffer of a strip that is cut."""
        self.items.append((1 << 70) | (1 << 68))
        self.marks.append(self.line_count)

    def save(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "beats.hex"), "w") as handle:
            for item in self.items:
                handle.write("%018x\n" % item)
            handle.write("%018x\n" % (1 << 71))
        with open(os.path.join(folder, "config.hex"), "w") as handle:
            for address, data in self.writes:
                handle.write("%02x%08x\n" % (address, data))
            handle.write("ffffffffff\n")


def eccentric(centre, amplitude, period, phase=0.0, slope=0.0):
    return lambda line: centre + amplitude * math.sin(2 * math.pi * line / period + phase) + slope * line


# seven pixels from the wafer to the background, symmetric about the edge pixel
EDGE_RAMP = (195, 180, 150, 115, 80, 50, 35)


def edge_line(edge, marks=()):
    """Line without noise whose edge lies at pixel edge, with (radial index, value) marks."""
    pixels = np.full(LINE_PIXELS, 30, dtype=np.uint8)
    pixels[:edge - 3] = WAFER_LEVEL
    pixels[edge - 3:edge + 4] = EDGE_RAMP[:LINE_PIXELS - edge + 3]
    for index, value in marks:
        pixels[index] = value
    return pixels


# Cases

def case_workload():
    case = Case("workload")
    case.settings(scan_length=160, predict_k=3, notch_max_length=40, notch_min_depth=200)
    scene = Scene(160, eccentric(1000.0, 4.0, 160.0, 0.6), seed=101)

    # chip of 32 lines by 40 pixels that fills strip 2 and reaches both its open lines
    scene.edge_chip(64, 32, 40.0, squareness=8.0)

    # small chips
    scene.edge_chip(44, 5, 12.0, squareness=8.0)
    scene.edge_chip(104, 7, 16.0, squareness=8.0)
    scene.edge_chip(154, 4, 10.0, squareness=8.0)

    # part of two weak pixels on the open last line of strip 1
    scene.stain(63, 1, 40.0, 3.0)

    # serpentine stain in strip 3
    points = []
    for stroke in range(4):
        top, bottom = (99.0, 123.0) if stroke % 2 == 0 else (123.0, 99.0)
        points += [(top, 30.0 + 14.0 * stroke), (bottom, 30.0 + 14.0 * stroke)]
    scene.path(points, 6.0, level=0)

    # cracks in strips 1, 3 and 4
    scene.crack((48, 90.0), (58, 50.0))
    scene.crack((112, 110.0), (124, 108.0), contrast=70.0)
    scene.crack((128, 30.0), (140, 95.0))

    # orientation notch in strip 4
    scene.notch(136, 14, 60.0)

    case.scan(scene, tuser=True)
    case.idle(4000)
    return case


def case_idle():
    case = Case("idle")
    case.settings(scan_length=1024, idle_cycles=2048, predict_k=2, class_margin=16, ridge_weak=3)
    scene = Scene(48, eccentric(1010.0, 2.0, 300.0, 1.0), seed=202)
    scene.edge_chip(24, 6, 9.0)
    scene.crack((34, 40.0), (44, 70.0))
    case.scan(scene, tuser=True)
    case.idle(40000)
    return case


def case_scans():
    case = Case("scans")
    case.settings(scan_length=57, idle_cycles=3000, predict_k=0, notch_max_length=24,
                  notch_min_depth=60, reacquire_length=26)

    # scan 0: tuser, sloping edge, notch, ends by length
    scene = Scene(57, eccentric(1000.0, 2.0, 57.0, 0.0, slope=0.25), seed=301)
    scene.notch(30, 12, 30.0)
    scene.edge_chip(14, 6, 10.0)
    scene.crack((44, 40.0), (54, 60.0))
    case.scan(scene, tuser=True)

    # scan 1: no tuser, step to another wafer, gated run held and then past REACQUIRE_LENGTH
    scene = Scene(57, eccentric(900.0, 3.0, 80.0, 2.0), seed=302)
    scene.faint(20, 28, 0.08)
    scene.edge_chip(10, 5, 12.0, squareness=8.0)
    case.scan(scene, tuser=False)

    # scan 2: tuser, ended by a short line
    scene = Scene(21, eccentric(950.0, 1.0, 40.0), seed=303)
    scene.edge_chip(12, 5, 10.0, squareness=8.0)
    case.scan(scene, tuser=True, short={20: 100})

    # scan 3: ended by a long line
    scene = Scene(26, eccentric(1100.0, 1.0, 40.0), seed=304)
    scene.stain(14, 6, 30.0, 5.0)
    case.scan(scene, tuser=False, long={25: 300})

    # scan 4: ended by a tuser line that starts scan 5
    scene = Scene(30, eccentric(980.0, 1.5, 50.0, slope=-0.2), seed=305)
    scene.edge_chip(18, 4, 10.0, squareness=8.0)
    case.scan(scene, tuser=False)

    # scan 5: ended by a tuser line of the wrong length, then a second short line
    scene = Scene(14, eccentric(1020.0, 1.0, 30.0), seed=306)
    case.scan(scene, tuser=True, count=12)
    case.line(scene.render(12), tuser=True, beats=64)
    case.line(scene.render(13), tuser=False, beats=255)
    case.idle(500)

    # scan 6: ended by the idle timer, a new line arrives during the closing rows
    scene = Scene(30, eccentric(960.0, 1.0, 60.0), seed=307)
    scene.edge_chip(12, 4, 10.0, squareness=8.0)
    case.scan(scene, tuser=False)
    case.idle(3000 + 700)

    # scan 7: tuser, ends by length
    scene = Scene(57, eccentric(1040.0, 3.0, 57.0, 4.0), seed=308)
    scene.edge_chip(20, 8, 14.0)
    scene.crack((30, 60.0), (40, 20.0))
    case.scan(scene, tuser=True)
    case.idle(4000)
    return case


def case_predict():
    case = Case("predict")
    case.settings(scan_length=384, predict_k=7, notch_max_length=40, notch_min_depth=60,
                  search_lo=300, search_hi=1700, reacquire_length=0)
    scene = Scene(384, lambda line: 1000.0 + 0.06 * line + 2.0 * math.sin(line / 60.0), seed=401)

    # no edge in the first lines, then the load at the first edge
    scene.faint(0, 3, 0.05)

    # one line far off during acquisition clears the count
    scene.edge_chip(12, 1, 20.0)

    # chip and crack while tracking
    scene.edge_chip(290, 6, 10.0, squareness=8.0)
    scene.crack((292, 50.0), (302, 80.0))

    # notch, then a gated run past REACQUIRE_LENGTH (0 acts as NOTCH_MAX_LENGTH + 1)
    scene.notch(310, 16, 25.0)
    scene.faint(335, 45, 0.05)
    case.scan(scene, tuser=True)
    case.idle(4000)
    return case


def case_queue():
    case = Case("queue")
    case.settings(scan_length=64, predict_k=1, chip_min_pixels=0)
    scene = Scene(64, eccentric(1000.0, 1.0, 64.0), seed=501)

    # many small stains, each a chip record
    random = np.random.default_rng(502)
    for line in range(10, 62, 4):
        for band in range(6):
            if line % 32 >= 30:
                continue
            inset = 10.0 + band * 19.0 + random.uniform(0, 4)
            scene.stain(line, 2, inset, 4.0, level=0)
    case.scan(scene, tuser=True)
    case.idle(4000)
    return case


def case_saturate():
    case = Case("saturate")
    case.settings(scan_length=76, predict_k=1, idle_cycles=2048)
    scene = Scene(76, eccentric(1000.0, 1.0, 96.0), seed=601)
    scene.edge_chip(16, 6, 10.0, squareness=8.0)

    # Strip 1 holds one region over the whole window. The idle gap after the
    # scan closes strip 2 early, and the next scan's first strip needs strip 1's
    # buffer about 17 slots after it, far sooner than the region can be grown.
    scene.stain(32, 32, 3.0, 130.0)
    scene.edge_chip(68, 6, 10.0, squareness=8.0)
    case.scan(scene, tuser=True)
    case.idle(2600)
    following = Scene(12, eccentric(1004.0, 1.0, 96.0), seed=602)
    case.scan(following, tuser=True)
    case.idle(4000)

    # Four bands in strip 5 that each overflow the stack and need one search.
    # The edge stays still, so that the window base does not move and the bands
    # stay connected in strip columns. The gap after the scan closes strip 6
    # early, which leaves strip 5 about 11,300 cycles, for about 8,100 needed.
    scene = Scene(68, eccentric(1000.0, 0.0, 96.0), seed=603)
    for inset in (116.0, 96.0, 76.0, 56.0):
        scene.path([(33.0, inset), (62.0, inset)], 8.0, level=0)
    case.scan(scene, tuser=True)
    case.idle(9250)
    following = Scene(12, eccentric(1003.0, 1.0, 96.0), seed=604)
    case.scan(following, tuser=True)
    case.idle(4000)
    return case


def case_rescan():
    case = Case("rescan")
    case.settings(scan_length=64, idle_cycles=3000, predict_k=1, notch_max_length=40,
                  notch_min_depth=0)
    scene = Scene(64, eccentric(1000.0, 1.0, 400.0), seed=801)

    # gated run of lines without an edge, reported with a depth of 0
    scene.faint(14, 10, 0.05)

    # U-shaped stain in strip 1 that overflows the grower's stack, and a
    # separate stain inside its bounding box that the searches must not take
    scene.path([(35.0, 100.0), (59.0, 100.0), (59.0, 30.0), (35.0, 30.0)], 6.0, level=0)
    scene.stain(42, 6, 55.0, 16.0, level=0)
    case.scan(scene, tuser=True)

    # the closing strip is still processed early in this gap
    case.idle(15000)
    following = Scene(4, eccentric(1002.0, 1.0, 400.0), seed=802)
    case.scan(following, tuser=True)
    case.idle(4000)
    return case


def case_short():
    case = Case("short")
    case.settings(scan_length=2, idle_cycles=3000, predict_k=1)
    scene = Scene(4, eccentric(1000.0, 1.0, 40.0), seed=701)

    # scans of the minimum length of 4, back to back
    case.scan(scene, tuser=True)
    case.scan(scene, tuser=False)

    # scan of 2 lines ended by a short line, scan of 1 line ended by a long line
    case.scan(scene, tuser=True, count=3, short={2: 200})
    case.scan(scene, tuser=False, count=2, long={1: 257})

    # scan of 3 lines ended by tuser, then two lines of the wrong length in a row
    case.scan(scene, tuser=True, count=3)
    case.scan(scene, tuser=True, count=1, short={0: 1})
    case.scan(scene, tuser=False, count=1, long={0: 600})

    # scan of 1 line ended by the idle timer, then one of 4 lines
    case.scan(scene, tuser=False, count=1)
    case.idle(3200)
    case.scan(scene, tuser=True)
    case.idle(4000)
    return case


def case_strips():
    case = Case("strips")
    case.settings(scan_length=70, idle_cycles=2048, predict_k=1, search_lo=600, search_hi=1400,
                  notch_min_depth=200)

    # A reflection beyond the edge outside the search window. With the reset
    # window it would be taken as the edge, so every scan's records show
    # whether the committed settings were in force.
    def scene_of(lines, seed):
        scene = Scene(lines, eccentric(1000.0, 2.0, 200.0, seed % 7), seed=seed)
        scene.reflection(1500.0, 1560.0)
        return scene

    # scan 0 of 33 lines, a chip of about 200 pixels in its full strip
    scene = scene_of(33, 901)
    scene.edge_chip(14, 17, 16.0, squareness=8.0)
    case.scan(scene, tuser=True)

    # scan 1 of 65 lines: a chip in the 32 lines before its last one, and a
    # stain whose strong part ends at a strip boundary where its weak part starts
    scene = scene_of(65, 902)
    scene.edge_chip(38, 20, 14.0, squareness=8.0)
    scene.stain(25, 6, 50.0, 12.0, level=10)
    scene.stain(31, 6, 50.0, 12.0, level=65)
    case.scan(scene, tuser=True)

    # scan 2 of 6 lines, never tracked, and an idle gap that closes its strip
    case.scan(scene_of(6, 903), tuser=True)
    case.idle(4500)

    # scan 3 of 70 lines: weak part above a boundary and strong part below,
    # and a band that runs through a whole strip into the last one
    scene = scene_of(70, 904)
    scene.stain(26, 6, 50.0, 12.0, level=65)
    scene.stain(32, 6, 50.0, 12.0, level=10)
    scene.stain(28, 42, 90.0, 5.0, level=10)
    case.scan(scene, tuser=True)
    case.idle(4000)
    return case


def case_hold():
    case = Case("hold")
    case.settings(scan_length=384, idle_cycles=2048, predict_k=4, notch_max_length=40,
                  reacquire_length=110)
    scene = Scene(384, eccentric(1000.0, 2.0, 400.0, 0.3, slope=0.04), seed=1001)

    # chip of 100 lines, deeper than the gate, tracked from line 65. The edge
    # slopes, so that a forecast that went on extrapolating would give other records.
    scene.edge_chip(70, 100, 10.0, squareness=8.0)

    # 116 lines without an edge: the run passes REACQUIRE_LENGTH, and the edge
    # is acquired again from line 291
    scene.faint(175, 116, 0.05)

    # small chip once tracking again
    scene.edge_chip(362, 6, 10.0, squareness=8.0)
    case.scan(scene, tuser=True)
    case.idle(4000)
    return case


def case_closing():
    case = Case("closing")
    case.settings(idle_cycles=2048, predict_k=1, notch_max_length=40, notch_min_depth=60)
    scene = Scene(48, eccentric(1000.0, 1.5, 160.0, 0.4), seed=1101)

    # notch whose gated run ends at the last line, deep enough for the first settings only
    scene.notch(35, 12, 30.0)

    # stain in the three closing rows, strong on the first settings and weak on the second
    scene.stain(45, 3, 60.0, 10.0, level=32)

    # A region that overflows the stack, and a crack, both on the line above the next
    # scan's start in the same strip
    scene.stain(36, 12, 75.0, 45.0, level=0)
    scene.crack((40, 38.0), (47, 48.0))
    case.scan(scene, tuser=True, count=38)

    # commit while the scan runs, so that it waits for the next scan
    case.commit(True, strong_level=25, notch_min_depth=200, tag=1)
    case.scan(scene, tuser=False, first=38)

    # next scan back to back: an edge chip and a stain that is weak on these settings
    scene = Scene(40, eccentric(1006.0, 1.5, 160.0, 1.1), seed=1102)
    scene.edge_chip(20, 6, 10.0, squareness=8.0)
    scene.stain(26, 3, 60.0, 10.0, level=32)
    case.scan(scene, tuser=True)
    case.idle(4000)
    return case


def case_waiting():
    case = Case("waiting")
    case.settings(scan_length=40, idle_cycles=6000, predict_k=1)
    scene = Scene(40, eccentric(1000.0, 1.5, 160.0, 2.0), seed=1201)
    scene.edge_chip(16, 6, 10.0, squareness=8.0)

    # a small chip and a short crack in the scan's last strip, reported on the first
    # settings only
    scene.stain(34, 2, 50.0, 7.0, level=0)
    scene.crack((33, 90.0), (38, 100.0))
    case.scan(scene, tuser=True)

    # Commit once the closing rows are done and before the idle gap closes the strip
    # that holds them. The strip processor must still take the first settings.
    case.idle(2500)
    case.commit(True, chip_min_pixels=50, crack_min_length=12, tag=1)
    case.idle(9500)

    # next scan on the new settings: a small chip and a short crack that are not
    # reported, and a large chip and a longer crack that are
    scene = Scene(40, eccentric(1004.0, 1.5, 160.0, 2.5), seed=1202)
    scene.stain(14, 2, 50.0, 7.0, level=0)
    scene.edge_chip(24, 10, 14.0, squareness=8.0)
    scene.crack((12, 90.0), (17, 100.0))
    scene.crack((4, 70.0), (31, 80.0), contrast=70.0)
    case.scan(scene, tuser=True)
    case.idle(8000)
    return case


def case_split_crack():
    case = Case("split_crack")
    case.settings(scan_length=96, predict_k=1, crack_min_length=8)

    # The edge stands still at pixel 1002, clear of a step of the window base,
    # so that the base stays at 872 and each crack keeps its strip column.
    scene = Scene(96, eccentric(1002.0, 0.0, 96.0), seed=1301)

    # crack of 14 lines across the boundary of strips 0 and 1, seven in each
    scene.crack((25, 60.0), (38, 60.0))

    # control crack of the same length inside strip 2
    scene.crack((70, 100.0), (83, 100.0))
    case.scan(scene, tuser=True)
    case.idle(4000)
    return case


def case_cross_cracks():
    case = Case("cross_cracks")
    case.settings(scan_length=96, predict_k=1, crack_min_length=8)

    # The edge stands still at pixel 1002 as in split_crack, so that the window
    # base stays at 872 and strip column c lies at inset 130 - c.
    scene = Scene(96, eccentric(1002.0, 0.0, 96.0), seed=1401)

    # diagonal crack through the whole of strip 1, five lines into strip 2
    scene.crack((20, 118.0), (68, 70.0))

    # V whose point lies on the open last line of strip 0
    scene.crack((22, 46.0), (31.5, 36.5))
    scene.crack((31.5, 36.5), (22, 27.0))

    # crack along the open last line of strip 1 for eight pixels, then into strip 2
    scene.crack((54, 50.0), (63, 41.0))
    scene.crack((63, 41.0), (63, 33.0))
    scene.crack((63, 33.0), (72, 24.0))

    # short crack that ends on the open last line of strip 1
    scene.crack((59, 100.0), (63, 100.0))

    # control crack inside strip 2
    scene.crack((74, 110.0), (87, 110.0))
    case.scan(scene, tuser=True)
    case.idle(4000)
    return case


def case_many_parts():
    case = Case("many_parts")
    case.settings(idle_cycles=2048, predict_k=1, gate_width=200, notch_max_length=1,
                  reacquire_length=4095, class_margin=0, ridge_shift=21)

    # The edge moves out by five pixels a line and then leaves the line. The
    # forecast overshoots to 8191 on the first line without an edge and is held
    # there, so the window base stays at 1792 and all 256 columns lie inside.
    def edge(line):
        return 2000.0 + 5.0 * min(max(line - 9, 0), 9) if line < 19 else 2200.0

    scene = Scene(67, edge, seed=1501)

    # Both open lines of strip 1 alternate a weak pixel and a ridge pixel that
    # is not weak. The grower takes each weak pixel alone, and the follower then
    # finds each ridge pixel alone between two visited ones, 512 parts of one pixel.
    scene.dots(32, 40, 110)
    scene.dots(63, 40, 110)
    case.scan(scene, tuser=True)

    # The idle gap closes strip 2 after three rows, and the first row of the next
    # scan needs strip 1's buffer while the follower works on the first line's parts.
    case.idle(4400)
    following = Scene(8, eccentric(2000.0, 0.0, 96.0), seed=1502)
    case.scan(following, tuser=True, count=3)
    case.mark_deadline()
    case.scan(following, tuser=False, first=3)
    case.idle(4000)
    return case


def case_long_walk():
    case = Case("long_walk")
    case.settings(scan_length=64, predict_k=1)

    # The edge stands still at pixel 2036, so that a crack can run across 200
    # columns of strip 1.
    scene = Scene(64, eccentric(2036.0, 0.0, 96.0), seed=1601)

    # A short crack down from line 40, then a long one along line 40 whose tip
    # the follower finds a few words further on.
    scene.crack((40, 230.0), (47, 230.0))
    scene.crack((40, 215.0), (40, 20.0))
    case.scan(scene, tuser=True)
    case.idle(4000)
    return case


def case_split_chips():
    case = Case("split_chips")
    case.settings(scan_length=96, predict_k=1)

    # The edge moves out by a quarter pixel a line up to line 44 and then stands
    # still. The window base steps from 976 to 980 between lines 31 and 32, and
    # stays at 980 across the boundary of lines 63 and 64.
    scene = Scene(96, lambda line: 1100.0 + 0.25 * min(line, 44), seed=1701)

    # chip whose neck of two pixels crosses the step, which columns do not join
    scene.stain(18, 9, 38.0, 8.0, level=0)
    scene.stain(26, 12, 40.0, 2.5, level=0)

    # two chips on either side of the step, three radial indices apart, which columns join
    scene.stain(24, 8, 90.0, 6.0, level=0)
    scene.stain(32, 8, 82.5, 6.0, level=0)

    # chip across the boundary without a step, over radial index 1024
    scene.stain(58, 12, 84.0, 6.0, level=0)
    case.scan(scene, tuser=True)
    case.idle(4000)
    return case


def case_shifted_lines():
    case = Case("shifted_lines")
    case.settings(idle_cycles=60000, search_lo=975, search_hi=1040, edge_threshold=30, predict_k=1,
                  gate_width=400, notch_min_length=1, notch_max_length=1, notch_min_depth=0,
                  notch_max_depth=16383, reacquire_length=0, class_margin=32, crack_min_length=10,
                  chip_min_pixels=20)

    # The edge steps out by four pixels on line 45. The forecast overshoots the step,
    # so that the window base is 876 on lines 46 to 50 and 872 on the lines around
    # them, and a chip and a crack run straight down through both steps in strip 1.
    case.idle(3000)
    for line in range(96):
        marks = []
        if 40 <= line <= 51:
            marks += [(930, 10), (931, 10)]
        if 38 <= line <= 52:
            marks.append((960, 100))
        case.line(edge_line(1000 if line < 45 else 1004, marks), tuser=line == 0)

    # one line of the next scan, beside which the closing rows start
    case.idle(3000)
    case.line(edge_line(1004), tuser=True)
    case.idle(62000)
    return case


def case_rounding():
    case = Case("rounding")
    case.settings(scan_length=96)

    # The edge wanders by a few quarter pixels a line, drawn from a fixed seed. The
    # product behind the forecast for line 66 then lies just below a rounding half.
    random = np.random.default_rng(46)
    phase = random.random() * 6.28
    edges = [4000 + int(round(6 * math.sin(2 * math.pi * line / 37 + phase))) + int(random.integers(-3, 4))
             for line in range(96)]

    # notch of eight lines from line 66, 20 pixels deep, reported with that forecast
    for line in range(ROUNDING_LINE, ROUNDING_LINE + 8):
        edges[line] -= 80
    scene = Scene(96, lambda line: edges[line] / 4.0, seed=1901, noise=0.0)
    case.scan(scene, tuser=True)
    case.idle(4000)
    return case


def case_short_first():
    case = Case("short_first")
    case.settings(scan_length=1000, idle_cycles=100, search_lo=960, search_hi=1040, edge_threshold=40,
                  predict_k=1, gate_width=16, notch_min_length=1, notch_max_length=40,
                  notch_min_depth=20, ridge_shift=18, reacquire_length=100)

    # A short line right after reset, with no scan in progress. The idle count
    # reaches IDLE_CYCLES inside its slot, which closes no strip.
    case.idle(50)
    case.line(edge_line(1000), beats=151)
    case.idle(600)

    # scan 0, whose last strip holds rows 32 to 39 with a chip and a crack
    for line in range(40):
        marks = []
        if 33 <= line <= 38:
            marks += [(index, 10) for index in range(930, 940)]
        if 34 <= line <= 39:
            marks.append((960, 100))
        case.line(edge_line(1000, marks))

    # commit while the closing rows and the early strip are still to come
    case.idle(200)
    case.commit(True, tag=1)
    case.idle(4000)
    return case


def case_lost_between():
    case = Case("lost_between")
    case.settings(scan_length=4, idle_cycles=200000, search_lo=960, search_hi=1040, edge_threshold=40,
                  predict_k=1, gate_width=16, notch_min_length=1, notch_max_length=40,
                  notch_min_depth=20, ridge_shift=18, reacquire_length=100)

    # scan 0 ends by length, then long lines with no scan in progress fill the queue
    case.idle(50)
    for line in range(4):
        case.line(edge_line(1000), tuser=line == 0)
    for number in range(81):
        case.idle(20)
        case.line(edge_line(1000), beats=300)

    # close the strip of scan 0
    case.idle(202000)
    return case


# The edge of eccentric_parts swings by 12 pixels over 200 lines, so that the
# window base steps by 4 every ten lines or so.
ECCENTRIC_EDGE = eccentric(1000.0, 12.0, 200.0)


def eccentric_defects():
    """Chips of eccentric_parts as (first line, last line, radial index, width), and its
    crack as (first line, last line, radial index)."""
    chips = []

    # seven narrow chips over 20 lines across each strip boundary, each at one radial index
    for boundary in range(32, 224, 32):
        lines = range(boundary - 10, boundary + 10)
        inside = int(min(ECCENTRIC_EDGE(line) for line in lines))
        for number in range(7):
            chips.append((lines[0], lines[-1], inside - 110 + 9 * number, 1 + number % 3))

    # crack of 15 lines inside strip 3 between the chips and the edge, across two steps
    inside = int(min(ECCENTRIC_EDGE(line) for line in range(100, 115)))
    return chips, (100, 114, inside - 40)


def case_eccentric_parts():
    case = Case("eccentric_parts")
    case.settings(scan_length=224, search_lo=965, search_hi=1030, predict_k=1, crack_min_length=10)
    scene = Scene(224, ECCENTRIC_EDGE, seed=1801)
    chips, (crack_first, crack_last, crack_index) = eccentric_defects()
    for line in range(224):
        pixels = scene.render(line)
        for first, last, index, width in chips:
            if first <= line <= last:
                pixels[index:index + width] = 10
        if crack_first <= line <= crack_last:
            pixels[crack_index] = 100
        case.line(pixels, tuser=line == 0)
    case.idle(4000)
    return case


# strong blocks of last_index as (first line, last line, smallest and largest radial
# index), four of them up to the last pixel of the line
LAST_INDEX_BLOCKS = ((68, 87, 2000, 2047), (100, 119, 2024, 2047), (132, 151, 1984, 2047),
                     (164, 183, 1998, 2046), (192, 223, 1792, 2047))

# idle cycles after each line of last_index from LAST_INDEX_PACED on
LAST_INDEX_PACED = 224
LAST_INDEX_GAP = 1024


def case_last_index():
    case = Case("last_index")
    case.settings(idle_cycles=60000, search_lo=1900, search_hi=2045, edge_threshold=30, predict_k=1,
                  gate_width=60, notch_min_length=1, notch_max_length=1, notch_min_depth=16383,
                  notch_max_depth=16383, reacquire_length=4095, class_margin=0, ridge_shift=31,
                  crack_min=7, crack_min_length=255)

    # The edge moves out by two pixels a line to pixel 2045 on line 39, and no later
    # line has an edge. The forecast runs past the line's end and is held at 8191, so
    # the window base stays at 1792 and a block can reach the line's last pixel.
    #
    # Strip 6 is strong across its whole window and needs far more than the 32 slots
    # of back-to-back lines. Gaps after the lines from 224 on delay the first row of
    # strip 8, which takes strip 6's buffer, so strip 6 finishes well before then.
    case.idle(3000)
    for line in range(260):
        if line < 40:
            pixels = edge_line(1967 + 2 * line)
        else:
            pixels = np.full(LINE_PIXELS, 120, dtype=np.uint8)
        for first, last, smallest, largest in LAST_INDEX_BLOCKS:
            if first <= line <= last:
                pixels[smallest:largest + 1] = 10
        case.line(pixels, tuser=line == 0)
        if LAST_INDEX_PACED <= line < 259:
            case.idle(LAST_INDEX_GAP)
    case.idle(62000)
    return case


def case_corner_tail():
    case = Case("corner_tail")
    case.settings(idle_cycles=60000, search_lo=975, search_hi=1040, edge_threshold=30, predict_k=1,
                  gate_width=400, notch_min_length=1, notch_max_length=1, notch_min_depth=0,
                  notch_max_depth=16383, reacquire_length=0, class_margin=32, crack_min_length=10,
                  chip_min_pixels=20)

    # The edge steps as in shifted_lines, so the window base is 872 up to line 45 and
    # 876 on lines 46 to 50. A block of lines 36 to 45 overflows the stack. Its tail
    # starts at column 0 of line 46 and touches the block only at radial index 875 of
    # line 45, left of word 0 in line 46's window, so only the search finds it.
    case.idle(3000)
    for line in range(96):
        pixels = edge_line(1000 if line < 45 else 1004)
        if 36 <= line <= 44:
            pixels[872:922] = 10
        if line == 45:
            pixels[872:876] = 10
        if 46 <= line <= 49:
            pixels[876:882] = 10
        case.line(pixels, tuser=line == 0)

    # one line of the next scan, beside which the closing rows start
    case.idle(3000)
    case.line(edge_line(1004), tuser=True)
    case.idle(62000)
    return case


def case_corner_tail_above():
    case = Case("corner_tail_above")
    case.settings(idle_cycles=60000, search_lo=975, search_hi=1040, edge_threshold=30, predict_k=1,
                  gate_width=400, notch_min_length=1, notch_max_length=1, notch_min_depth=0,
                  notch_max_depth=16383, reacquire_length=0, class_margin=32, ridge_shift=31, crack_min=7,
                  crack_min_length=255)

    # The edge stands four pixels out on lines 42 to 47, so the window base is 876 on
    # lines 43 to 47, 872 on line 48 and 868 on lines 49 to 52. A weak block grows from
    # its one strong pixel at the far corner and overflows the stack. Its tail above
    # starts at column 0 of line 47 and touches it only at radial index 875 of line 48,
    # left of word 0 in line 47's window, so only the search finds it.
    case.idle(3000)
    for line in range(66):
        pixels = edge_line(1004 if 42 <= line <= 47 else 1000)
        if 45 <= line <= 47:
            pixels[876:878] = 60
        if line == 48:
            pixels[872:876] = 60
        if 49 <= line <= 59:
            pixels[872:941] = 60
        if line == 59:
            pixels[940] = 10
        case.line(pixels, tuser=line == 0)

    # one line of the next scan, beside which the closing rows start
    case.idle(3000)
    case.line(edge_line(1000), tuser=True)
    case.idle(62000)
    return case


def case_one_row():
    case = Case("one_row")
    case.settings(idle_cycles=6000, search_lo=975, search_hi=1040, edge_threshold=30, predict_k=1,
                  gate_width=400, notch_min_length=1, notch_max_length=1, notch_min_depth=0,
                  notch_max_depth=16383, reacquire_length=0, class_margin=32)

    # A scan of 33 lines leaves row 32 alone in strip 1, which the idle gap closes.
    # A stain on that row gives a chip on the strip's only line.
    case.idle(3000)
    for line in range(33):
        pixels = edge_line(1000)
        if line == 32:
            pixels[930:936] = 10
        case.line(pixels, tuser=line == 0)
    case.idle(20000)
    return case


# Cases of a short line right behind the last good line of a scan: the beats of the
# short line, and the edges of the gated run before the last good line
SHORT_BEHIND = {
    "short_behind_1": (1, (4100,)),
    "short_behind_2": (2, (4100,)),
    "short_behind_3": (3, (4100,)),
    "short_behind_pair": (1, (4100, 4120)),
}
SHORT_BEHIND_EDGE = 4000
SHORT_BEHIND_LAST = 4002
SHORT_BEHIND_RUN = 14


def quarter_edge_line(edge):
    """Line without noise whose edge the locator places at edge quarter pixels, on a
    whole pixel or half a pixel outside one."""
    pixel, quarter = divmod(edge, 4)
    if quarter == 0:
        return edge_line(pixel)

    # Raise the middle of the ramp, so that the vertex moves half a pixel out.
    if quarter == 2:
        return edge_line(pixel, [(pixel, EDGE_RAMP[3] + 4)])
    raise ValueError("edge %d is not on a whole or a half pixel" % edge)


def case_short_behind(name):
    beats, run = SHORT_BEHIND[name]
    case = Case(name)
    case.settings(scan_length=1024, idle_cycles=60000, search_lo=960, search_hi=1300, edge_threshold=30,
                  predict_k=1, gate_width=12, notch_min_length=1, notch_max_length=20, notch_min_depth=0,
                  notch_max_depth=16383, reacquire_length=0)

    # Track a still edge, leave the gate for the run, and end the run with the
    # scan's last good line, whose result is still in the edge locator when the
    # short line right behind it ends.
    case.idle(2000)
    edges = [SHORT_BEHIND_EDGE] * SHORT_BEHIND_RUN + list(run) + [SHORT_BEHIND_LAST]
    for line, edge in enumerate(edges):
        case.line(quarter_edge_line(edge), tuser=line == 0)
    case.line(edge_line(SHORT_BEHIND_EDGE // 4), beats=beats)

    # one line of the next scan, and an idle gap that closes its strip
    case.idle(3000)
    case.line(edge_line(SHORT_BEHIND_EDGE // 4), tuser=True)
    case.idle(62000)
    return case


CASES = {
    "workload": case_workload,
    "idle": case_idle,
    "scans": case_scans,
    "predict": case_predict,
    "queue": case_queue,
    "saturate": case_saturate,
    "short": case_short,
    "rescan": case_rescan,
    "strips": case_strips,
    "hold": case_hold,
    "closing": case_closing,
    "waiting": case_waiting,
    "split_crack": case_split_crack,
    "cross_cracks": case_cross_cracks,
    "many_parts": case_many_parts,
    "long_walk": case_long_walk,
    "split_chips": case_split_chips,
    "shifted_lines": case_shifted_lines,
    "short_first": case_short_first,
    "lost_between": case_lost_between,
    "eccentric_parts": case_eccentric_parts,
    "rounding": case_rounding,
    "last_index": case_last_index,
    "corner_tail": case_corner_tail,
    "corner_tail_above": case_corner_tail_above,
    "one_row": case_one_row,
}
for short_behind in SHORT_BEHIND:
    CASES[short_behind] = lambda name=short_behind: case_short_behind(name)


# strips that each case is meant to lose to the deadline
EXPECTED_CUTS = {"saturate": 1, "many_parts": 1}

# Strips whose input is paced to give them more than 32 slots. The model warns on
# any strip above its fixed level of cycles, so such a strip passes if it needs at
# most this share of the time to its deadline.
PACED_STRIPS = {"last_index": (6,)}
PACED_SHARE = 0.75
PACED_WARNING = re.compile(r"strip (\d+) \(.*\) needs about (\d+) cycles, (\d+) available$")

# cases whose first scan must give other records on the reset settings
RESET_CASES = ("strips",)

# cases with a commit during traffic: where it must wait, and whether the line
# above a scan start must hold a region, a search and a walk
COMMIT_CASES = {"closing": "scan", "waiting": "strip"}
MARK_CASES = ("closing",)

# cases whose crack parts must join as the case is built for
JOIN_CASES = ("split_crack", "cross_cracks")

# cases whose chip parts must join by radial index and not by column
CHIP_JOIN_CASES = ("split_chips",)

# chips of split_chips as the lines of their parts, joined by release 2.1's rule
# and by release 2.0's on its columns
SPLIT_CHIPS = {
    "2.1": [((18, 31), (32, 37)), ((24, 31),), ((32, 39),), ((58, 63), (64, 69))],
    "2.0": [((18, 31),), ((24, 31), (32, 39)), ((32, 37),), ((58, 63), (64, 69))],
}

# cases whose cut strip holds this many parts of one pixel, chip and crack, and
# finishes without them
PARTS_CASES = {"many_parts": 512}

# cases with a walk of this many pixels right after another reported walk
WALK_CASES = {"long_walk": 150}

# cycles from a row's slot end until it has left the classifier, with margin
ROW_LATENCY = 256

# chip and crack records of shifted_lines, and its window bases on lines 38 to 54
SHIFTED_RECORDS = [("chip", 0, 40, 51, 24, 930, 931), ("crack", 0, 38, 52, 15, 960, 960)]
SHIFTED_BASES = {line: 876 if 46 <= line <= 50 else 872 for line in range(38, 55)}

# chip records of last_index, one for each block, and the lines whose window base
# must be 1792
LAST_INDEX_RECORDS = [("chip", 0, 68, 87, 960, 2000, 2047), ("chip", 0, 100, 119, 480, 2024, 2047),
                      ("chip", 0, 132, 151, 1280, 1984, 2047), ("chip", 0, 164, 183, 980, 1998, 2046),
                      ("chip", 0, 192, 223, 8192, 1792, 2047)]
LAST_INDEX_BASE_LINES = range(64, 260)

# chip record of corner_tail, block and tail in one region with the overflow flag,
# and its window bases on lines 36 to 54
CORNER_TAIL_RECORDS = [("chip", 0, 36, 49, 478, 872, 921)]
CORNER_TAIL_BASES = {line: 876 if 46 <= line <= 50 else 872 for line in range(36, 55)}

# chip record of corner_tail_above, tail and block in one region with the overflow
# flag, and its window bases on lines 40 to 65
CORNER_ABOVE_RECORDS = [("chip", 0, 45, 59, 769, 872, 940)]
CORNER_ABOVE_BASES = {line: 876 if 43 <= line <= 47 else 868 if 49 <= line <= 52 else 872
                      for line in range(40, 66)}

# row of one_row that stands alone in its strip
ONE_ROW_LINE = 32

# line of rounding whose forecast rounds a product that lies at most
# ROUNDING_GAP below a half, in units of 2^-20 quarter pixel
ROUNDING_LINE = 66
ROUNDING_GAP = 12

# records that the design holds while the sink waits
HELD_RECORDS = 65

# cases whose chip records of regions with a search must follow the record before
# them within the time that the strip processor's cost allows
TIMED_CASES = ("saturate",)

# Allow 32 cycles a region and 16 a search beyond the costs that the model counts.
# These cover the restart of the raster stream and its read latency, the search's
# start, and records of other sources ahead in the queue at two cycles each. The
# design takes 5 cycles more than the model for a region with one search in saturate.
REGION_MARGIN = 32
SEARCH_MARGIN = 16

TYPE_NAMES = {1: "chip", 2: "crack", 3: "notch", 4: "saturated", 6: "line error", 7: "scan end"}


def reset_differs(folder, committed, scratch):
    """Run the model on the case's traffic with the reset settings and compare scan 0."""
    os.makedirs(scratch, exist_ok=True)
    with open(os.path.join(folder, "beats.hex")) as source:
        with open(os.path.join(scratch, "beats.hex"), "w") as target:
            target.write(source.read())
    with open(os.path.join(scratch, "config.hex"), "w") as handle:
        handle.write("%02x%08x\nffffffffff\n" % (CONTROL, 1))
    reset = edc_model.run(scratch, quiet=True)["records"]
    first = [record.hex() for record in committed if record.scan == 0]
    other = [record.hex() for record in reset if record.scan == 0]
    return first != other


def later_differs(folder, result, scratch):
    """Run the model with the last commit's settings from the start and compare the
    records of the scans before the first commit."""
    os.makedirs(scratch, exist_ok=True)
    with open(os.path.join(folder, "beats.hex")) as source:
        items = [text for text in source if not (int(text, 16) >> 69) & 1]
    with open(os.path.join(scratch, "beats.hex"), "w") as target:
        target.write("".join(items))
    with open(os.path.join(folder, "config.hex")) as source:
        writes = [text for text in source if text.strip() != "f" * 10]
    kept = [text for text in writes[:-1] if int(text, 16) >> 32 != CONTROL] + writes[-1:]
    with open(os.path.join(scratch, "config.hex"), "w") as target:
        target.write("".join(kept) + "f" * 10 + "\n")
    later = edc_model.run(scratch, quiet=True)["records"]
    before = result["commits"][0]["scan"]
    first = [record.hex() for record in result["records"] if record.scan < before]
    other = [record.hex() for record in later if record.scan < before]
    return first != other


def time_limits(result):
    """Limits on the cycles between the chip records of consecutive regions in a strip,
    where the second region needed a search after a skipped push.

    The model charges a step four cycles, a word of a search one cycle, and a strip
    line of the raster scan its 64 words when the scan enters it. The raster words
    between the two seeds on their lines, and the margins, are added here.
    """
    indices = {id(record): number for number, record in enumerate(result["records"])}
    limits = []
    for strip in result["strips"]:
        if strip.cut:
            continue
        chips = [record for record in strip.records if record.kind == edc_model.REC_CHIP]
        regions = [region for region in strip.regions if region.get("reported")]
        if len(chips) != len(regions):
            raise ValueError("strip %d: %d chip records for %d reported regions"
                             % (strip.number, len(chips), len(regions)))
        for earlier, region, before, record in zip(regions, regions[1:], chips, chips[1:]):
            between = [other for other in strip.regions
                       if earlier["seed"] < other["seed"] <= region["seed"]]
            if not region["searches"]:
                continue
            words = region["seed"][1] // 4 - earlier["seed"][1] // 4
            most = (record.time - before.time + words + REGION_MARGIN * len(between)
                    + SEARCH_MARGIN * sum(other["searches"] for other in between))
            limits.append((indices[id(before)], indices[id(record)], most))
    return limits


def check_marks_of_cuts(case, result):
    """In a case with marks, each cut strip's buffer is needed again in the slot of a
    marked line, and no other line is marked."""
    cuts = [strip for strip in result["strips"] if strip.cut]
    slots = [result["line_list"][number].start for number in case.marks]
    deadlines = [strip.next_handover for strip in cuts]
    if case.marks and slots != deadlines:
        return "marked slots start at cycles %s, the cut strips' buffers are needed at %s" % (
            slots, deadlines)
    return None


def check_parts(folder, result, least, scratch):
    """Count the one-pixel parts of the cut strip, and run the model with CRACK_MIN at 7
    and both levels at 0, which leaves no ridge, weak or strong pixel, to see the strip
    finish without them."""
    cuts = [strip for strip in result["strips"] if strip.cut]
    if len(cuts) != 1:
        return "%d strips cut, 1 expected" % len(cuts)
    parts = sum(1 for walk in cuts[0].walks
                if walk["length"] == 1 and (walk["open_first"] or walk["open_last"]))
    parts += sum(1 for region in cuts[0].regions
                 if region["pixels"] == 1 and (region["open_first"] or region["open_last"]))
    if parts < least:
        return "the cut strip holds %d parts of one pixel, %d expected" % (parts, least)
    os.makedirs(scratch, exist_ok=True)
    with open(os.path.join(folder, "beats.hex")) as source:
        with open(os.path.join(scratch, "beats.hex"), "w") as target:
            target.write(source.read())
    with open(os.path.join(folder, "config.hex")) as source:
        writes = [int(text, 16) for text in source if text.strip()]
    with open(os.path.join(scratch, "config.hex"), "w") as target:
        for word in writes:
            if word != 0xFFFFFFFFFF and word >> 32 == RIDGE:
                word |= 7 << 8
            if word != 0xFFFFFFFFFF and word >> 32 == CLASS:
                word &= ~(0xFFFF << 12)
            target.write("%010x\n" % word)
    without = edc_model.run(scratch, quiet=True)
    if any(strip.cut for strip in without["strips"]):
        return "the strip is cut even without its parts"
    report("%s: %d parts of one pixel in the cut strip, which finishes without them" % (
        os.path.basename(folder), parts))
    return None


def check_walk(result, least):
    """Find a reported walk of at least `least` pixels whose walk before it is reported too."""
    for strip in result["strips"]:
        for earlier, walk in zip(strip.walks[:-1], strip.walks[1:]):
            if walk["length"] >= least and walk["reported"] and earlier["reported"]:
                report("strip %d: a walk of %d pixels after one of %d" % (
                    strip.number, walk["length"], earlier["length"]))
                return None
    return "no walk of %d pixels right after another reported walk" % least


def check_commit(name, result):
    """Place the case's commit where the case means it to be, or say why not."""
    commits = result["commits"]
    if len(commits) != 1 or commits[0]["scan"] is None or commits[0]["scan"] == 0:
        return "one commit before a later scan expected"
    commit = commits[0]
    if not commit["flags"] & 1:
        return "the commit is not marked to wait"
    scans = {}
    for line in result["line_list"]:
        if line.good:
            scans.setdefault(line.scan.number, []).append(line)
    before = scans[commit["scan"] - 1]
    after = scans[commit["scan"]]
    rows = [row for row in result["row_list"] if row.scan.number == commit["scan"] - 1]

    # a commit in a scan, followed back to back by the next one, beside which the
    # closing rows are made
    if COMMIT_CASES[name] == "scan":
        if not before[0].start < commit["time"] < before[-1].start:
            return "the commit at cycle %d is not inside scan %d" % (commit["time"], commit["scan"] - 1)
        if after[0].start != before[-1].start + 512:
            return "scan %d does not follow scan %d back to back" % (commit["scan"], commit["scan"] - 1)
        if any(row.slot_kind != "input" or row.done <= after[0].start for row in rows[-3:]):
            return "the closing rows are not made beside the next scan"
        return None

    # a commit after the closing rows, while their strip waits for the idle close
    done = max(row.done for row in rows)
    closes = [when for started, when in result["idle_closes"] if started == commit["scan"]]
    if not closes:
        return "no idle close after scan %d" % (commit["scan"] - 1)
    if commit["time"] < done + ROW_LATENCY:
        return "the commit at cycle %d comes before the last row is done at %d" % (commit["time"], done)
    if commit["time"] + edc_model.COMMIT_UNSURE > closes[0]:
        return "the commit at cycle %d is too close to the idle close at %d" % (commit["time"], closes[0])
    strip = [strip for strip in result["strips"] if rows[-1] in strip.rows][0]
    if not strip.early or strip.handover < closes[0]:
        return "the strip of the last row is not handed over at the idle close"
    return None


def check_marks(result):
    """Find a region that needed a search, and a walk, on the line above a scan start."""
    region_found = False
    walk_found = False
    for strip in result["strips"]:
        above = [line for line in range(len(strip.rows) - 1) if strip.starts[line + 1]]
        for region in strip.regions:
            if region["last"] in above and region["searches"] > 0:
                region_found = True
        for walk in strip.walks:
            if max(walk["tip"][0], walk["end"][0]) in above:
                walk_found = True
    missing = [what for what, found in (("region with a search", region_found), ("walk", walk_found))
               if not found]
    return ("no %s on the line above a scan start" % " or ".join(missing)) if missing else None


def part_shape(part):
    return (part["line"], part["end_line"], part["length"], part["open_first"], part["open_last"])


def check_split(cracks):
    """One crack of two parts across the boundary, and the control crack whole."""
    kept = sorted(tuple(part_shape(part) for part in crack["parts"])
                  for crack in cracks if crack["kept"])
    dropped = [crack for crack in cracks if not crack["kept"]]
    expected = [((25, 31, 7, 0, 1), (32, 38, 7, 1, 0)), ((70, 83, 14, 0, 0),)]
    if kept != expected or dropped:
        return "kept %s and dropped %d crack(s), expected %s" % (kept, len(dropped), expected)
    return None


def check_cross(cracks):
    """Find each crack of the case in the joined list.

    The scan starts on line 0 and has no scan start inside a strip, so line l is
    strip line l mod 32 of strip l div 32.
    """
    kept = [crack for crack in cracks if crack["kept"]]
    dropped = [crack for crack in cracks if not crack["kept"]]
    problems = []

    # crack over three strips whose middle part reaches both open lines
    def crosses_two(crack):
        strips = {part["line"] // 32 for part in crack["parts"]}
        return len(strips) == 3 and any(
            part["open_first"] and part["open_last"] and part["line"] % 32 == 0
            and part["end_line"] % 32 == 31 for part in crack["parts"])

    # part that meets the open last line between its tip and its end
    def meets_last(crack):
        return any(part["open_last"] and not part["open_first"] and part["line"] % 32 != 31
                   and part["end_line"] % 32 != 31 for part in crack["parts"])

    # part that runs along the open last line and goes on in the next strip
    def runs_along(crack):
        return (any(part["open_last"] and part["last_span"] >= 4 for part in crack["parts"])
                and any(part["open_first"] for part in crack["parts"]))

    for what, test in (("crack over three strips", crosses_two),
                       ("crack that meets the last line away from its tip and end", meets_last),
                       ("crack along the last line", runs_along)):
        found = sum(1 for crack in kept if test(crack))
        if found != 1:
            problems.append("%s: %d kept, expected 1" % (what, found))

    # control crack, and the short part that the host drops
    control = [crack for crack in kept if len(crack["parts"]) == 1
               and part_shape(crack["parts"][0]) == (74, 87, 14, 0, 0)]
    if len(control) != 1:
        problems.append("no control crack of 14 pixels on lines 74 to 87")
    short = [crack for crack in dropped if [part_shape(part) for part in crack["parts"]]
             == [(59, 63, 5, 0, 1)]]
    if len(short) != 1 or len(dropped) != 1:
        problems.append("%d crack(s) dropped, expected only the short part on lines 59 to 63"
                        % len(dropped))
    if len(kept) != 4:
        problems.append("%d crack(s) kept, expected 4" % len(kept))
    return "; ".join(problems) if problems else None


def chip_shapes(chips):
    return sorted(tuple((part["line"], part["line"] + part["count"] - 1) for part in chip["parts"])
                  for chip in chips)


def release_20_records(result):
    """Records of a case with release 2.0's columns in the chip range fields."""
    records = []
    for record in result["records"]:
        beat1 = record.beat1
        if record.kind == edc_model.REC_CHIP:
            beat1 = (beat1 & ~0xFFFFFFFF) | record.columns
        records.append((record.beat0, beat1))
    return records


def check_wide_join():
    """Join a part that spans 300 radial indices, whose fields alone miss the next part."""
    def chip(line, count, open_bits, smallest, largest, fields):
        beat0 = ((edc_model.REC_CHIP << 60) | (line << 28) | (count << 22) | (20 << 8)
                 | (open_bits << 2) | 2)
        beat1 = ((smallest << 53) | (largest << 42) | (fields[0] << 24) | (fields[1] << 16)
                 | (fields[2] << 8) | fields[3])
        return beat0, beat1

    wide = chip(0, 32, 2, 100, 400, (100, 110, 16, 32))
    inside = chip(32, 4, 1, 380, 390, (124, 134, 124, 134))
    beyond = chip(32, 4, 1, 402, 410, (146, 154, 146, 154))
    shapes = chip_shapes(edc_model.join_chips([wide, inside, beyond], {0: 4}))
    if shapes != [((0, 31), (32, 35)), ((32, 35),)]:
        return "a part of 300 radial indices joins as %s" % shapes
    return None


def check_chips(folder, result):
    """Join the chip parts by release 2.1's rule and by 2.0's, and compare with the case."""
    strips = result["strips"]
    steps = [strips[number].bases[-1] != strips[number + 1].bases[0] for number in range(2)]
    if steps != [True, False]:
        return "window base steps at the two boundaries: %s, expected a step at the first only" % steps
    minimums = edc_model.chip_minimums(folder)
    joined = chip_shapes(edc_model.join_chip_case(folder))
    columns = chip_shapes(edc_model.join_chips(release_20_records(result), minimums, release="2.0"))
    if joined != SPLIT_CHIPS["2.1"]:
        return "parts join as %s, expected %s" % (joined, SPLIT_CHIPS["2.1"])
    if columns != SPLIT_CHIPS["2.0"]:
        return "release 2.0's columns join the parts as %s, expected %s" % (columns, SPLIT_CHIPS["2.0"])
    return check_wide_join()


def record_shape(record):
    fields = dict(record.fields)
    if record.kind == edc_model.REC_CHIP:
        return ("chip", record.scan, fields["line"], fields["line"] + fields["lines"] - 1,
                fields["pixels"], fields["smallest"], fields["largest"])
    return ("crack", record.scan, fields["line"], fields["end_line"], fields["length"], fields["index"],
            fields["end_index"])


def check_shifted(folder, result):
    """Window bases that step across the chip and the crack, and one record for each."""
    bases = {}
    for strip in result["strips"]:
        for line, row in enumerate(strip.rows):
            if row.scan.number == 0:
                bases[row.index] = strip.bases[line]
    found = {line: bases.get(line) for line in SHIFTED_BASES}
    if found != SHIFTED_BASES:
        return "window bases %s on lines 38 to 54, expected %s" % (found, SHIFTED_BASES)
    shapes = [record_shape(record) for record in result["records"]
              if record.kind in (edc_model.REC_CHIP, edc_model.REC_CRACK)]
    if shapes != SHIFTED_RECORDS:
        return "chip and crack records %s, expected %s" % (shapes, SHIFTED_RECORDS)
    for record in result["records"]:
        if record.kind in (edc_model.REC_CHIP, edc_model.REC_CRACK):
            report("shifted_lines: " + record.text())
    return None


def check_short_first(folder, result):
    """An idle close inside the first line's slot that closes nothing, then the early strip
    of scan 0 with its chip and crack, and a commit that waits for that strip."""
    short = result["line_list"][0]
    closes = result["idle_closes"]
    if short.good or not closes or closes[0][0] != 0 or closes[0][1] >= short.start + edc_model.SLOT_CYCLES:
        return "the idle count does not reach IDLE_CYCLES in the slot of the first line, a short one"
    last = result["strips"][-1]
    if not last.early or last.scan.number != 0 or last.first != 32 or len(last.rows) != 8:
        return "the last strip is not rows 32 to 39 of scan 0 closed early"
    kinds = [record.kind for record in last.records]
    if edc_model.REC_CHIP not in kinds or edc_model.REC_CRACK not in kinds:
        return "the strip of rows 32 to 39 has no chip and crack record"
    commits = result["commits"]
    if len(commits) != 1 or not commits[0]["flags"] & 1 or commits[0]["scan"] is not None:
        return "one commit marked to wait, after the last scan, expected"
    report("short_first: idle close at cycle %d in the short line's slot, rows 32 to 39 handed over at "
           "cycle %d with %d chip and %d crack records" % (
               closes[0][1], last.handover, kinds.count(edc_model.REC_CHIP),
               kinds.count(edc_model.REC_CRACK)))
    return None


def check_lost_between(folder, result):
    """Line errors with no scan in progress, more records than the queue holds."""
    errors = [record for record in result["records"] if record.kind == edc_model.REC_LINE_ERROR]
    ended = result["counts"].get(edc_model.REC_SCAN_END, 0)
    if not errors or any(record.scan != ended for record in errors):
        return "line error records of scans %s, expected all %d" % (
            sorted({record.scan for record in errors}), ended)
    if len(result["records"]) <= HELD_RECORDS:
        return "%d records, too few to fill the queue" % len(result["records"])
    report("lost_between: %d line error records carry scan %d, %d records in all" % (
        len(errors), ended, len(result["records"])))
    return None


def check_eccentric(folder, result):
    """Each chip joined whole from its parts, and the crack walked whole in one walk."""
    bases = {}
    for strip in result["strips"]:
        for line, row in enumerate(strip.rows):
            bases[row.index] = strip.bases[line]
    defects, (first, last, index) = eccentric_defects()
    stepped = sum(1 for chip in defects if len({bases[line] for line in range(chip[0], chip[1] + 1)}) > 1)
    if stepped * 2 < len(defects):
        return "only %d of %d chips cross a step of the window base" % (stepped, len(defects))

    # every chip drawn is one joined chip of its own pixels, and no other chip is kept
    chips = edc_model.join_chip_case(folder)
    kept = sorted((chip["line"], chip["end_line"], chip["smallest"], chip["largest"] - chip["smallest"] + 1,
                   chip["pixels"]) for chip in chips if chip["kept"] and len(chip["parts"]) > 1)
    drawn = sorted((chip[0], chip[1], chip[2], chip[3], (chip[1] - chip[0] + 1) * chip[3]) for chip in defects)
    others = sum(1 for chip in chips if chip["kept"]) - len(kept)
    if kept != drawn or others:
        missing = [chip for chip in drawn if chip not in kept]
        return "%d chips not joined whole from their parts, first %s, and %d other chips kept" % (
            len(missing), missing[:1], others)

    # one reported walk holds every pixel of the crack
    crack = {(line, index) for line in range(first, last + 1)}
    walks = []
    for strip in result["strips"]:
        for walk in strip.walks:
            pixels = {(strip.rows[line].index, strip.bases[line] + column) for line, column in walk["pixels"]}
            if pixels & crack:
                walks.append((walk, pixels))
    if len(walks) != 1 or not crack <= walks[0][1] or not walks[0][0]["reported"]:
        return "the crack on lines %d to %d at radial index %d is walked in %d walks" % (
            first, last, index, len(walks))
    report("eccentric_parts: %d chips joined whole, %d of them across a step of the window base, "
           "and a walk of %d pixels over the crack" % (len(kept), stepped, walks[0][0]["length"]))
    return None


def check_rounding(folder, result):
    """Find the product behind the forecast of ROUNDING_LINE, and the notch record that
    carries that forecast."""
    lines = [line for line in result["line_list"] if line.good]
    if any(line.scan is not lines[0].scan for line in lines):
        return "more than one scan"
    predictor = edc_model.Predictor(lines[0].scan.settings)
    product = None
    for line in lines:
        if line.index == ROUNDING_LINE:
            if not line.tracked:
                return "line %d has no tracked forecast" % ROUNDING_LINE
            forecast = line.forecast
            break
        predictor.line(line, [])
        product = sum(c * s for c, s in zip(edc_model.PREDICT_TABLE[predictor.k], predictor.sections))
    else:
        return "no line %d" % ROUNDING_LINE
    gap = (1 << 19) - product % (1 << 20)
    if not 0 < gap <= ROUNDING_GAP:
        return "the forecast of line %d rounds a product %d below the half, not 1 to %d" % (
            ROUNDING_LINE, gap, ROUNDING_GAP)
    notches = [record for record in result["records"] if record.kind == edc_model.REC_NOTCH
               and dict(record.fields)["line"] == ROUNDING_LINE]
    if len(notches) != 1 or dict(notches[0].fields)["forecast"] != forecast:
        return "no notch record from line %d with its forecast %d" % (ROUNDING_LINE, forecast)
    report("rounding: the forecast %d of line %d rounds a product %d below the half, and a notch "
           "record carries it" % (forecast, ROUNDING_LINE, gap))
    return None


def paced_margin(name, result, warning):
    """Strip number, cycles and cycles to the deadline of a paced strip whose warning
    only reflects the model's fixed level, or None."""
    found = PACED_WARNING.match(warning)
    if found is None:
        return None
    number, cycles, available = (int(value) for value in found.groups())
    strips = {strip.number: strip for strip in result["strips"]}
    if number not in PACED_STRIPS.get(name, ()) or strips[number].next_handover is None:
        return None
    if cycles > PACED_SHARE * available:
        return None
    return number, cycles, available


def check_last_index(folder, result):
    """Window base 1792 under the blocks, a search in every block's region, and one chip
    record for each block and no other record of the strip processor."""
    bases = {}
    for strip in result["strips"]:
        for line, row in enumerate(strip.rows):
            bases[row.index] = strip.bases[line]
    moved = [line for line in LAST_INDEX_BASE_LINES if bases.get(line) != 1792]
    if moved:
        return "window base is not 1792 on %d lines, first line %d" % (len(moved), moved[0])
    regions = [region for strip in result["strips"] for region in strip.regions if region.get("reported")]
    if any(region["searches"] == 0 for region in regions):
        return "a block's region needs no search"
    shapes = [record_shape(record) for record in result["records"]
              if record.kind in (edc_model.REC_CHIP, edc_model.REC_CRACK)]
    saturated = result["counts"].get(edc_model.REC_SATURATED, 0)
    if shapes != LAST_INDEX_RECORDS or saturated:
        return "chip and crack records %s and %d saturated records, expected %s" % (
            shapes, saturated, LAST_INDEX_RECORDS)
    for record in result["records"]:
        if record.kind == edc_model.REC_CHIP:
            report("last_index: " + record.text())
    return None


def check_corner_tail(folder, result):
    """Window bases that step by a word under the tail, and one chip of block and tail
    whose region overflows the stack."""
    bases = {}
    for strip in result["strips"]:
        for line, row in enumerate(strip.rows):
            if row.scan.number == 0:
                bases[row.index] = strip.bases[line]
    found = {line: bases.get(line) for line in CORNER_TAIL_BASES}
    if found != CORNER_TAIL_BASES:
        return "window bases %s on lines 36 to 54, expected %s" % (found, CORNER_TAIL_BASES)
    records = [record for record in result["records"]
               if record.kind in (edc_model.REC_CHIP, edc_model.REC_CRACK)]
    shapes = [record_shape(record) for record in records]
    if shapes != CORNER_TAIL_RECORDS or not dict(records[0].fields)["overflow"]:
        return "chip and crack records %s, expected %s with the overflow flag" % (
            shapes, CORNER_TAIL_RECORDS)
    report("corner_tail: " + records[0].text())
    return None


def check_corner_tail_above(folder, result):
    """Window bases that step by a word beside the tail, and one chip of tail and block
    whose region overflows the stack and is found whole by its searches."""
    bases = {}
    for strip in result["strips"]:
        for line, row in enumerate(strip.rows):
            if row.scan.number == 0:
                bases[row.index] = strip.bases[line]
    found = {line: bases.get(line) for line in CORNER_ABOVE_BASES}
    if found != CORNER_ABOVE_BASES:
        return "window bases %s on lines 40 to 65, expected %s" % (found, CORNER_ABOVE_BASES)
    regions = [region for strip in result["strips"] for region in strip.regions if region.get("reported")]
    if len(regions) != 1 or regions[0]["searches"] == 0:
        return "%d reported regions, expected one with a search" % len(regions)
    records = [record for record in result["records"]
               if record.kind in (edc_model.REC_CHIP, edc_model.REC_CRACK)]
    shapes = [record_shape(record) for record in records]
    if shapes != CORNER_ABOVE_RECORDS or not dict(records[0].fields)["overflow"]:
        return "chip and crack records %s, expected %s with the overflow flag" % (
            shapes, CORNER_ABOVE_RECORDS)
    report("corner_tail_above: %s, %d searches" % (records[0].text(), regions[0]["searches"]))
    return None


def check_one_row(folder, result):
    """A strip that holds one row, not a scan start, closed early, with a chip on it."""
    alone = [strip for strip in result["strips"] if len(strip.rows) == 1]
    if len(alone) != 1:
        return "%d strips of one row, expected 1" % len(alone)
    strip = alone[0]
    if strip.rows[0].index != ONE_ROW_LINE or strip.starts[0] or not strip.early:
        return "the strip of one row is not line %d closed early away from a scan start" % ONE_ROW_LINE
    chips = [record for record in strip.records if record.kind == edc_model.REC_CHIP]
    if len(chips) != 1:
        return "%d chip records on the strip of one row, expected 1" % len(chips)
    fields = dict(chips[0].fields)
    report("one_row: strip %d holds line %d alone, closed early, chip bits 0.3 %d and 0.2 %d" % (
        strip.number, ONE_ROW_LINE, fields["open_last"], fields["open_first"]))
    return None


def check_short_behind(folder, result):
    """A notch run ended by the scan's last good line, a short line right behind that
    line, and the records of the scan end and of the notch."""
    name = os.path.basename(folder)
    beats, run = SHORT_BEHIND[name]
    count = SHORT_BEHIND_RUN + len(run) + 1
    lines = result["line_list"]
    if len(lines) <= count or any(not line.good or line.scan.number != 0 for line in lines[:count]):
        return "scan 0 does not start with %d good lines" % count
    last, short = lines[count - 1], lines[count]
    if last.edge != SHORT_BEHIND_LAST or last.gated or not last.tracked:
        return "line %d is not tracked in the gate at edge %d" % (count - 1, SHORT_BEHIND_LAST)
    if short.good or len(short.beats) != beats or short.start != last.start + edc_model.SLOT_CYCLES:
        return "no short line of %d beats right behind line %d" % (beats, count - 1)

    # records of the scan end and the notch of the run
    found = {}
    for record in result["records"]:
        fields = dict(record.fields)
        fields.pop("first_tracked", None)
        found.setdefault(record.kind, []).append((record.scan, fields))
    ends = [item for item in found.get(edc_model.REC_SCAN_END, []) if item[0] == 0]
    if ends != [(0, dict(lines=count, reason=edc_model.END_WRONG))]:
        return "scan end records of scan 0 %s, expected %d lines ended by a wrong length" % (ends, count)
    errors = found.get(edc_model.REC_LINE_ERROR, [])
    if errors != [(0, dict(line=count, beats=beats, long=0))]:
        return "line error records %s, expected line %d of scan 0 with %d beats" % (errors, count, beats)
    notch = dict(line=SHORT_BEHIND_RUN, length=len(run), depth=max(run) - SHORT_BEHIND_EDGE,
                 forecast=SHORT_BEHIND_EDGE)
    if found.get(edc_model.REC_NOTCH, []) != [(0, notch)]:
        return "notch records %s, expected one of scan 0 with %s" % (found.get(edc_model.REC_NOTCH, []), notch)
    report("%s: short line of %d beat%s right behind line %d, notch of scan 0 %s" % (
        name, beats, "" if beats == 1 else "s", count - 1, notch))
    return None


# checks of the cases for the neighbourhood, the scan number, the rounding, the
# search to the line's end, the listed misses and the short line behind a notch
CASE_CHECKS = {"shifted_lines": check_shifted, "short_first": check_short_first,
               "lost_between": check_lost_between, "eccentric_parts": check_eccentric,
               "rounding": check_rounding, "last_index": check_last_index,
               "corner_tail": check_corner_tail, "corner_tail_above": check_corner_tail_above,
               "one_row": check_one_row}
CASE_CHECKS.update({name: check_short_behind for name in SHORT_BEHIND})


def main():
    parser = argparse.ArgumentParser(description="Chimborazo-EDC test case generator")
    parser.add_argument("names", nargs="*", help="cases to make (default all)")
    parser.add_argument("--out", default=HERE, help="folder that receives the case folders")
    arguments = parser.parse_args()

    names = arguments.names or list(CASES)
    failures = []
    summary = []
    for name in names:
        report("making %s" % name)
        case = CASES[name]()
        folder = os.path.join(arguments.out, name)
        case.save(folder)
        dump = os.path.join(ROOT, "build", "model", name)
        result = edc_model.run(folder, dump)

        # accept the long strips of a paced input that keep their margin
        warnings = []
        for text in result["warnings"]:
            paced = paced_margin(name, result, text)
            if paced is None:
                warnings.append(text)
                continue
            number, cycles, available = paced
            report("%s: paced strip %d needs about %d cycles, %d available, margin %.1f%%"
                   % (name, number, cycles, available, 100.0 * (1 - cycles / available)))

        # check that the case stays clear of the deadline unless it is meant not to
        cuts = sum(1 for strip in result["strips"] if strip.cut)
        if cuts != EXPECTED_CUTS.get(name, 0):
            failures.append("%s: %d strip(s) cut, %d expected" % (name, cuts, EXPECTED_CUTS.get(name, 0)))
        if EXPECTED_CUTS.get(name, 0) == 0 and warnings:
            failures.append("%s: model warnings: %s" % (name, "; ".join(warnings)))

        # check that the strips that are not meant to be cut stay clear of their deadline too
        others = [text for text in warnings if not text.endswith("expected to be cut")]
        if EXPECTED_CUTS.get(name, 0) > 0 and others:
            failures.append("%s: model warnings: %s" % (name, "; ".join(others)))

        summary.append((name, result))

        # write the limits between records that the case is built to time
        if name in TIMED_CASES:
            limits = time_limits(result)
            if not limits:
                failures.append("%s: no region with a search follows another chip record" % name)
            with open(os.path.join(folder, "timing.hex"), "w") as handle:
                for first, second, most in limits:
                    handle.write("%04x%04x%08x\n" % (first, second, most))
                handle.write("f" * 16 + "\n")
            for first, second, most in limits:
                report("%s: records %d to %d within %d cycles" % (name, first, second, most))

        # check that the deadline marks sit where the cut strips' buffers are needed again
        problem = check_marks_of_cuts(case, result)
        if problem:
            failures.append("%s: %s" % (name, problem))

        # check that the parts are what cuts the strip
        if name in PARTS_CASES:
            scratch = os.path.join(ROOT, "build", "model", "without_parts", name)
            problem = check_parts(folder, result, PARTS_CASES[name], scratch)
            if problem:
                failures.append("%s: %s" % (name, problem))

        # check that the long walk follows another one that the bench can see
        if name in WALK_CASES:
            problem = check_walk(result, WALK_CASES[name])
            if problem:
                failures.append("%s: %s" % (name, problem))

        # check that a scan taken on the reset settings would show in the records
        if name in RESET_CASES:
            scratch = os.path.join(ROOT, "build", "model", "reset_settings", name)
            if reset_differs(folder, result["records"], scratch):
                report("%s: scan 0 gives other records on the reset settings" % name)
            else:
                failures.append("%s: scan 0 gives the same records on the reset settings" % name)

        # check that the commit lands where it tests what it should, and matters there
        if name in COMMIT_CASES:
            problem = check_commit(name, result)
            if problem:
                failures.append("%s: %s" % (name, problem))
            scratch = os.path.join(ROOT, "build", "model", "later_settings", name)
            if later_differs(folder, result, scratch):
                report("%s: the scans before the commit give other records on its settings" % name)
            else:
                failures.append("%s: the scans before the commit give the same records on its settings"
                                % name)
        if name in MARK_CASES:
            problem = check_marks(result)
            if problem:
                failures.append("%s: %s" % (name, problem))

        # check that the crack parts join as the case is built for
        if name in JOIN_CASES:
            cracks = edc_model.join_case(folder)
            problem = (check_split if name == "split_crack" else check_cross)(cracks)
            if problem:
                failures.append("%s: %s" % (name, problem))
            else:
                report("%s: %d crack(s) kept after the join, %d dropped, as built" % (
                    name, sum(1 for crack in cracks if crack["kept"]),
                    sum(1 for crack in cracks if not crack["kept"])))

        # check that the chip parts join by radial index and not by column
        if name in CHIP_JOIN_CASES:
            problem = check_chips(folder, result)
            if problem:
                failures.append("%s: %s" % (name, problem))
            else:
                report("%s: chip parts join as built, and release 2.0's columns join them otherwise"
                       % name)

        # check that the case gives the records that show its fault
        if name in CASE_CHECKS:
            problem = CASE_CHECKS[name](folder, result)
            if problem:
                failures.append("%s: %s" % (name, problem))

    # print the case table
    report("%-17s %6s %6s %6s %6s  %s" % ("case", "lines", "good", "scans", "strips", "records"))
    total = 0
    for name, result in summary:
        counts = ", ".join("%s %d" % (TYPE_NAMES[kind], result["counts"][kind])
                           for kind in sorted(result["counts"]))
        report("%-17s %6d %6d %6d %6d  %s" % (name, result["lines"], result["good"], result["scans"],
                                              len(result["strips"]), counts))
        total += result["lines"]
    report("%d lines in all" % total)

    for failure in failures:
        report("error: " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
