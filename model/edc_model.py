#!/usr/bin/env python3
"""Chimborazo-EDC reference model"""

import argparse
import heapq
import os
import sys

import numpy as np

LINE_PIXELS = 2048
LINE_BEATS = 256
LINE_WORDS = 512
SLOT_CYCLES = 512
STRIP_LINES = 32
WINDOW_PIXELS = 256
WINDOW_WORDS = 64
STACK_ENTRIES = 64
STEP_CYCLES = 4
STRIP_DEADLINE = 16384
STRIP_WARNING = 12000

# an idle item this close below IDLE_CYCLES inside a line may reach it
IDLE_UNSURE = 1100

# The design's count of cycles between two lines can differ from the model's by a
# few cycles of latency and by the bench's random gaps, so a count this close to
# IDLE_CYCLES may or may not end the scan.
IDLE_SLACK = 64

# A commit item this close before the first beat of a scan may reach the core on
# either side of it, because the register writes and the crossing take time.
COMMIT_UNSURE = 2048

EMPTY = 0
ACQUIRING = 1
TRACKING = 2

REC_CHIP = 1
REC_CRACK = 2
REC_NOTCH = 3
REC_SATURATED = 4
REC_LINE_ERROR = 6
REC_SCAN_END = 7

END_LENGTH = 0
END_IDLE = 1
END_NEXT_SCAN = 2
END_WRONG = 3

# first tracked line of a scan without one
NO_LINE = 0xFFFFF

SOURCE_OF_TYPE = {REC_CHIP: "strip", REC_CRACK: "strip", REC_SATURATED: "strip",
                  REC_NOTCH: "notch", REC_LINE_ERROR: "sequencer",
                  REC_SCAN_END: "sequencer"}

# predictor coefficients C1, C2, C3 for k = 1 .. 6
PREDICT_TABLE = {
    1: (28672, -40960, 16384),
    2: (16839, -20025, 7282),
    3: (14127, -15381, 5350),
    4: (13125, -13689, 4660),
    5: (12689, -12958, 4365),
    6: (12484, -12615, 4227),
}

# filter kernels, tap t at offset t-3
KERNEL_G = np.array([1, 6, 15, 20, 15, 6, 1], dtype=np.int64)
KERNEL_G1 = np.array([1, 4, 5, 0, -5, -4, -1], dtype=np.int64)
KERNEL_G2 = np.array([1, 2, -1, -4, -1, 2, 1], dtype=np.int64)

# steering weights A, B, C for theta = i * 22.5 degrees
STEER_TABLE = np.array([
    (256, 0, 0),
    (219, 181, 37),
    (128, 256, 128),
    (37, 181, 219),
    (0, 0, 256),
    (37, -181, 219),
    (128, -256, 128),
    (219, -181, 37),
], dtype=np.int64)

# neighbours N0 .. N7 as (line, radial index) offsets
NEIGHBOURS = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))

REGISTER_RESET = {
    0x10: 1024,
    0x11: 65535,
    0x12: 0x07FD0002,
    0x13: 32,
    0x14: 0x00180003,
    0x15: 0x00C80008,
    0x16: 0x0FA00028,
    0x17: 0x05A28008,
    0x18: 0x00060314,
    0x19: 4,
    0x1A: 512,
}
REGISTER_CONTROL = 0x01


class ModelError(Exception):
    pass


def report(text):
    print("model: " + text, flush=True)


# Settings

class Settings:
    def __init__(self, registers):
        value = registers
        self.scan_length = max(value[0x10] & 0xFFFFF, 4)
        self.idle_cycles = max(value[0x11] & 0xFFFFF, 16)
        self.search_lo = value[0x12] & 0x7FF
        self.search_hi = (value[0x12] >> 16) & 0x7FF
        self.edge_threshold = value[0x13] & 0xFF
        self.predict_k = min(max(value[0x14] & 0x7, 1), 6)
        self.gate_width = (value[0x14] >> 16) & 0xFFF
        self.notch_min_length = value[0x15] & 0x3FF
        self.notch_max_length = (value[0x15] >> 16) & 0x3FF
        self.notch_min_depth = value[0x16] & 0x3FFF
        self.notch_max_depth = (value[0x16] >> 16) & 0x3FFF
        self.class_margin = value[0x17] & 0x3FF
        self.strong_level = (value[0x17] >> 12) & 0xFF
        self.weak_level = (value[0x17] >> 20) & 0xFF
        self.ridge_weak = (value[0x17] >> 28) & 0x7
        self.ridge_shift = value[0x18] & 0x1F
        self.crack_min = max((value[0x18] >> 8) & 0x7, 1)
        self.crack_min_length = (value[0x18] >> 16) & 0xFF
        self.chip_min_pixels = max(value[0x19] & 0xFF, 1)
        self.reacquire_length = max(value[0x1A] & 0xFFF, self.notch_max_length + 1)

    def lines(self):
        return ["%s %d" % (name, getattr(self, name)) for name in sorted(vars(self))]


def read_config(path):
    """Settings of every commit in the file, in order."""
    registers = dict(REGISTER_RESET)
    staged = []
    ended = False
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text:
                continue
            if len(text) != 10:
                raise ModelError("%s:%d: expected 10 hex digits" % (path, number))
            word = int(text, 16)
            if word == 0xFFFFFFFFFF:
                ended = True
                break
            address = word >> 32
            data = word & 0xFFFFFFFF
            if address == REGISTER_CONTROL:
                if data & 1:
                    staged.append(Settings(registers))
            elif address in registers:
                registers[address] = data
    if not ended:
        raise ModelError("%s: no end line" % path)
    if not staged:
        raise ModelError("%s: no commit" % path)
    if any(other.idle_cycles != staged[0].idle_cycles for other in staged):
        raise ModelError("%s: a later commit changes IDLE_CYCLES, which the model does not follow" % path)
    return staged


# Case input

def read_beats(path):
    items = []
    ended = False
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text:
                continue
            if len(text) != 18:
                raise ModelError("%s:%d: expected 18 hex digits" % (path, number))
            word = int(text, 16)
            if word >> 71:
                ended = True
                break
            if (word >> 70) & 1:
                items.append(("idle", word & 0xFFFFFFFF))
            elif (word >> 69) & 1:
                items.append(("commit", word & 0xFFFFFFFF))
            else:
                items.append(("beat", word & ((1 << 64) - 1), (word >> 64) & 1, (word >> 65) & 1))
    if not ended:
        raise ModelError("%s: no end-of-case item" % path)
    return items


# Records

class Record:
    def __init__(self, kind, scan, time, fields, beat0, beat1=0):
        self.kind = kind
        self.scan = scan
        self.time = time
        self.fields = fields
        self.beat0 = (kind << 60) | ((scan & 0xFFF) << 48) | beat0
        self.beat1 = beat1
        self.source = SOURCE_OF_TYPE[kind]
        self.columns = None

    def hex(self):
        return "%016x%016x" % (self.beat1, self.beat0)

    def text(self):
        names = {1: "chip", 2: "crack", 3: "notch", 4: "saturated", 6: "line_error", 7: "scan_end"}
        parts = ["%s=%s" % (key, value) for key, value in self.fields]
        return "%s %s scan=%d %s" % (self.hex(), names[self.kind], self.scan, " ".join(parts))


def scan_end_record(scan, lines, reason, time):
    return Record(REC_SCAN_END, scan, time, [("lines", lines), ("reason", reason)],
                  ((lines & 0xFFFFF) << 28) | (reason << 26))


def set_first_tracked(record, first):
    value = NO_LINE if first is None else first
    record.fields = record.fields[:2] + [("first_tracked", value)]
    record.beat1 = (value & 0xFFFFF) << 44


def line_error_record(scan, index, beats, long_line, time):
    beats = min(beats, 511)
    return Record(REC_LINE_ERROR, scan, time,
                  [("line", index), ("beats", beats), ("long", int(long_line))],
                  ((index & 0xFFFFF) << 28) | (beats << 19) | (int(long_line) << 18))


def notch_record(scan, first, length, depth, forecast, time):
    return Record(REC_NOTCH, scan, time,
                  [("line", first), ("length", length), ("depth", depth), ("forecast", forecast)],
                  ((first & 0xFFFFF) << 28) | ((length & 0x3FF) << 18) | ((depth & 0x3FFF) << 4),
                  (forecast & 0x1FFF) << 51)


def chip_record(scan, first, region, time):
    flags = ((region["open_last"] << 3) | (region["open_first"] << 2) | (region["strong"] << 1)
             | region["flagged"])
    fields = [("line", first), ("lines", region["count"]), ("pixels", region["pixels"]),
              ("open_last", region["open_last"]), ("open_first", region["open_first"]),
              ("strong", region["strong"]), ("overflow", region["flagged"]),
              ("smallest", region["smallest"]), ("largest", region["largest"]),
              ("depth", region["depth"]), ("first_columns", "%d-%d" % region["first_columns"]),
              ("last_columns", "%d-%d" % region["last_columns"]),
              ("first_range", "%d-%d" % region["first_range"]),
              ("last_range", "%d-%d" % region["last_range"])]
    record = Record(REC_CHIP, scan, time, fields,
                    ((first & 0xFFFFF) << 28) | (region["count"] << 22)
                    | ((region["pixels"] & 0x3FFF) << 8) | flags,
                    (region["smallest"] << 53) | (region["largest"] << 42) | (region["depth"] << 32)
                    | (region["first_range"][0] << 24) | (region["first_range"][1] << 16)
                    | (region["last_range"][0] << 8) | region["last_range"][1])

    # keep release 2.0's column fields, so that its join can be checked on a case
    record.columns = ((region["first_columns"][0] << 24) | (region["first_columns"][1] << 16)
                      | (region["last_columns"][0] << 8) | region["last_columns"][1])
    return record


def crack_record(scan, tip_line, tip_index, strength, orientation, end_line, end_index, length,
                 time, reach=None):
    reach = reach or {"open_first": 0, "open_last": 0, "first_reach": 0, "last_low": 0,
                      "last_span": 0}
    return Record(REC_CRACK, scan, time,
                  [("line", tip_line), ("index", tip_index), ("strength", strength),
                   ("orientation", orientation), ("end_line", end_line),
                   ("end_index", end_index), ("length", length),
                   ("open_last", reach["open_last"]), ("open_first", reach["open_first"]),
                   ("first_reach", reach["first_reach"]), ("last_low", reach["last_low"]),
                   ("last_span", reach["last_span"])],
                  ((tip_line & 0xFFFFF) << 28) | (tip_index << 17) | (strength << 14)
                  | (orientation << 11) | (reach["first_reach"] << 4)
                  | (reach["open_last"] << 3) | (reach["open_first"] << 2),
                  ((end_line & 0xFFFFF) << 44) | (end_index << 33) | ((length & 0x1FFF) << 20)
                  | (reach["last_low"] << 8) | reach["last_span"])


def saturated_record(scan, first, rows, time):
    # phase and strip line reached depend on cycle timing and stay 0 here
    return Record(REC_SATURATED, scan, time, [("line", first), ("rows", rows)],
                  ((first & 0xFFFFF) << 28) | (rows << 22))


# Line sequencer

class Line:
    def __init__(self, beats, tuser, start):
        self.beats = beats
        self.tuser = tuser
        self.start = start
        self.good = len(beats) == LINE_BEATS
        self.global_number = None
        self.scan = None
        self.index = None
        self.pixels = None
        self.end = None
        self.edge = None
        self.forecast = 0
        self.tracked = False
        self.phase_after = None
        self.gated = False
        self.held = False
        self.residual = None
        self.error_scan = None


class Scan:
    def __init__(self, number, first_global, settings):
        self.number = number
        self.first_global = first_global
        self.settings = settings
        self.lines = []
        self.end_reason = None
        self.end_time = None
        self.end_record = None


def sequence_lines(items, committed, warnings):
    """Split items into lines and scans and make the sequencer records.

    Also returns the idle closes: for every gap between lines of at least
    IDLE_CYCLES, the number of scans started before it and the cycle at which
    the idle count reaches IDLE_CYCLES, and the commits made during the case. A
    gap runs from a line's last beat to the next line's first beat, so it holds
    the rest of a short line's slot.
    A scan runs on the settings of the last commit made before its first beat.
    """
    settings = committed[0]
    commits = []
    lines = []
    scans = []
    records = []
    idle_closes = []
    time = 0
    scan = None
    next_scan = 0
    good_count = 0
    beats = []
    tuser = 0
    line_start = 0
    last_beat_time = 0
    slot_free = 0

    def end_scan(reason, when):
        nonlocal scan
        scan.end_reason = reason
        scan.end_time = when
        scan.end_record = scan_end_record(scan.number, len(scan.lines), reason, when)
        records.append(scan.end_record)
        scan = None

    # an idle gap ends the scan in progress and closes the filling strip
    def check_gap(final, now):
        if not lines:
            return
        gap = now - last_beat_time
        if abs(gap - settings.idle_cycles) < IDLE_SLACK:
            raise ModelError("%sidle gap of %d cycles is too close to IDLE_CYCLES %d"
                             % ("final " if final else "", gap, settings.idle_cycles))
        if gap >= settings.idle_cycles:
            when = last_beat_time + settings.idle_cycles
            if scan is not None:
                end_scan(END_IDLE, when)
            idle_closes.append((len(scans), when))

    # take the settings of the commits made before a scan's first beat
    def settings_at(start):
        chosen = committed[0]
        for commit in commits:
            if commit["time"] <= start:
                if start < commit["time"] + COMMIT_UNSURE:
                    raise ModelError("commit %d at cycle %d is too close to the scan start at cycle %d"
                                     % (commit["number"], commit["time"], start))
                chosen = commit["settings"]
        return chosen

    for item in items:
        if item[0] == "commit":
            number = len(commits) + 1
            if number >= len(committed):
                raise ModelError("commit item %d has no settings in config.hex" % number)
            if beats:
                raise ModelError("commit item %d inside a line" % number)
            commits.append({"number": number, "time": time, "flags": item[1],
                            "settings": committed[number], "scan": None})
            continue
        if item[0] == "idle":
            time += item[1]
            if beats and item[1] >= settings.idle_cycles - IDLE_UNSURE:
                warnings.append("idle item of %d cycles inside a line" % item[1])
            continue

        _, data, tlast, user = item

        # start a line
        if not beats:
            time = max(time, slot_free)
            check_gap(False, time)
            line_start = time
            tuser = user
            if tuser and scan is not None:
                end_scan(END_NEXT_SCAN, time)

        beats.append(data)
        time += 2
        last_beat_time = time
        if not tlast:
            continue

        # finish a line
        line = Line(beats, tuser, line_start)
        beats = []
        line.end = max(time, line_start + SLOT_CYCLES)
        slot_free = line_start + SLOT_CYCLES
        if line.good:
            if scan is None:
                scan = Scan(next_scan, good_count, settings_at(line_start))
                next_scan = (next_scan + 1) & 0xFFF
                scans.append(scan)
            line.global_number = good_count
            good_count += 1
            line.scan = scan
            line.index = len(scan.lines)
            words = np.frombuffer(b"".join(int(b).to_bytes(8, "little") for b in line.beats),
                                  dtype=np.uint8)
            line.pixels = words.astype(np.int64)
            scan.lines.append(line)
            if len(scan.lines) == scan.settings.scan_length:
                end_scan(END_LENGTH, line.end)
        else:
            long_line = len(line.beats) > LINE_BEATS
            if scan is not None:
                number = scan.number
                line.scan = scan
                line.index = len(scan.lines)
                end_scan(END_WRONG, time)
            else:
                number = next_scan
                line.index = 0
            line.error_scan = number
            records.append(line_error_record(number, line.index, len(line.beats), long_line, time))
        lines.append(line)

    if beats:
        raise ModelError("case ends inside a line")
    if len(commits) != len(committed) - 1:
        raise ModelError("config.hex holds %d commits after the first, the beats %d commit items"
                         % (len(committed) - 1, len(commits)))
    for commit in commits:
        later = [scan for scan in scans if scan.lines[0].start > commit["time"]]
        commit["scan"] = later[0].number if later else None
    check_gap(True, max(time, slot_free))
    if scan is not None:
        warnings.append("scan %d is still in progress at the end of the case, "
                        "so its closing rows and last strip are never made" % scan.number)
    return lines, scans, records, idle_closes, commits, time


# Edge locator

def locate_edge(pixels, settings):
    lo = max(settings.search_lo, 2)
    hi = min(settings.search_hi, 2045)
    if lo > hi:
        return None
    gradient = np.zeros(LINE_PIXELS, dtype=np.int64)
    gradient[1:LINE_PIXELS - 1] = pixels[0:LINE_PIXELS - 2] - pixels[2:LINE_PIXELS]
    peak = lo + int(np.argmax(gradient[lo:hi + 1]))
    if gradient[peak] < settings.edge_threshold:
        return None
    a = int(gradient[peak - 1])
    b = int(gradient[peak])
    c = int(gradient[peak + 1])
    num = c - a
    den = 2 * (2 * b - a - c)
    q = 0
    if den > 0:
        q = sum(1 for k in (1, 2) if 8 * abs(num) >= (2 * k - 1) * den)
        if num < 0:
            q = -q
    return 4 * peak + q


# Contour predictor and notch detector

class Predictor:
    def __init__(self, settings):
        self.settings = settings
        self.k = settings.predict_k
        self.sections = [0, 0, 0]
        self.forecast = 0
        self.phase = EMPTY
        self.count = 0
        self.run_length = 0
        self.run_depth = 0
        self.run_first = 0
        self.run_forecast = 0

    def start_scan(self, settings):
        self.settings = settings
        self.k = settings.predict_k
        self.phase = EMPTY
        self.run_length = 0

    def update(self, x):
        k = self.k
        s1, s2, s3 = self.sections
        s1 = s1 + (((x << 8) - s1) >> k)
        s2 = s2 + ((s1 - s2) >> k)
        s3 = s3 + ((s2 - s3) >> k)
        for value in (s1, s2, s3):
            if not -(1 << 23) <= value < (1 << 23):
                raise ModelError("predictor section out of 24 bits")
        self.sections = [s1, s2, s3]

    def make_forecast(self):
        c1, c2, c3 = PREDICT_TABLE[self.k]
        s1, s2, s3 = self.sections
        acc = c1 * s1 + c2 * s2 + c3 * s3
        self.forecast = min(max((acc + (1 << 19)) >> 20, 0), 8191)

    def line(self, line, notches):
        edge = line.edge
        forecast = self.forecast
        if line.index == 0:
            self.start_scan(line.scan.settings)
        settings = self.settings
        line.forecast = forecast
        line.tracked = self.phase == TRACKING
        residual = None if edge is None else edge - forecast
        if self.phase != EMPTY and residual is not None:
            line.residual = abs(residual)

        if self.phase == EMPTY:
            if edge is not None:
                self.sections = [edge << 8] * 3
                self.count = 0
                self.phase = ACQUIRING
        elif self.phase == ACQUIRING:
            if edge is not None:
                x = edge
                if abs(residual) <= settings.gate_width:
                    self.count += 1
                else:
                    self.count = 0
            else:
                x = forecast
                self.count = 0
            self.update(x)
            if self.count >= (4 << self.k):
                self.phase = TRACKING
                self.run_length = 0
        else:
            if edge is not None and abs(residual) <= settings.gate_width:
                x = edge
                if self.run_length > 0:
                    self.close_run(line, notches)
                self.run_length = 0
            else:
                x = forecast
                line.gated = True
                if self.run_length == 0:
                    self.run_first = line.index
                    self.run_forecast = forecast
                    self.run_depth = 0
                self.run_length += 1
                if residual is not None:
                    self.run_depth = max(self.run_depth, abs(residual))

            # hold the forecast after NOTCH_MAX_LENGTH gated lines of a run
            line.held = line.gated and self.run_length > settings.notch_max_length
            if not line.held:
                self.update(x)
            if self.run_length > settings.reacquire_length:
                self.phase = EMPTY
                self.run_length = 0
        line.phase_after = self.phase
        self.make_forecast()

    def close_run(self, line, notches):
        settings = self.settings
        if (settings.notch_min_length <= self.run_length <= settings.notch_max_length
                and settings.notch_min_depth <= self.run_depth <= settings.notch_max_depth):
            notches.append(notch_record(line.scan.number, self.run_first, self.run_length,
                                        self.run_depth, self.run_forecast, line.end + 300))


# Rows and slots

class Row:
    def __init__(self, scan, index):
        self.scan = scan
        self.index = index
        self.line = scan.lines[index]
        self.window = None
        self.done = None
        self.slot_kind = None


def make_rows(scans):
    """Give every row that is made its seven window lines as global good-line numbers."""
    rows = []
    for scan in scans:
        count = len(scan.lines)
        ended = scan.end_reason is not None
        last = count - 1
        made = count if ended else max(count - 3, 0)
        for index in range(made):
            row = Row(scan, index)
            lo = 0
            if ended and scan.end_reason == END_WRONG and index >= last - 2:
                lo = max(0, last - 4)
            hi = min(index + 3, last) if ended else index + 3
            row.window = [scan.first_global + min(max(index + d, lo), hi) for d in range(-3, 4)]
            rows.append(row)
    return rows


def time_rows(rows, lines):
    """Estimate the cycle at which each row is done, from the slot rules."""
    pending = list(rows)
    position = 0
    previous_end = 0

    def ready(row, own_line, slot_start):
        scan = row.scan
        if scan.end_time is not None and scan.end_time <= slot_start:
            return "done"
        if own_line is None or own_line.scan is not scan:
            return "wait"
        need = row.index + 3
        if need < own_line.index:
            return "done"
        if need == own_line.index:
            return "done" if own_line.good else "wait"
        return "wait"

    def flush(until):
        nonlocal position, previous_end
        while position < len(pending):
            row = pending[position]
            scan = row.scan
            if scan.end_time is None or scan.end_time > until:
                return
            start = max(previous_end, scan.end_time)
            if start + SLOT_CYCLES > until:
                return
            row.done = start + SLOT_CYCLES
            row.slot_kind = "flush"
            previous_end = row.done
            position += 1

    for line in lines:
        flush(line.start)
        end = line.start + SLOT_CYCLES
        if position < len(pending):
            row = pending[position]
            if ready(row, line, line.start) == "done":
                row.done = end
                row.slot_kind = "input"
                position += 1
        previous_end = max(previous_end, end)
    flush(float("inf"))


# Ridge filter bank and steering

def ridge_rows(rows, lines_by_number):
    count = len(rows)
    strength = np.zeros((count, LINE_PIXELS), dtype=np.int64)
    orientation = np.zeros((count, LINE_PIXELS), dtype=np.int64)
    centre = np.zeros((count, LINE_PIXELS), dtype=np.int64)
    responses = np.zeros((count, 3, LINE_PIXELS), dtype=np.int64)
    chunk = 128
    for first in range(0, count, chunk):
        part = rows[first:first + chunk]
        image = np.stack([np.stack([lines_by_number[g].pixels for g in row.window]) for row in part])
        vertical0 = np.tensordot(image, KERNEL_G, axes=([1], [0]))
        vertical1 = np.tensordot(image, KERNEL_G1, axes=([1], [0]))
        vertical2 = np.tensordot(image, KERNEL_G2, axes=([1], [0]))
        rxx = horizontal(vertical0, KERNEL_G2)
        rxy = horizontal(vertical1, KERNEL_G1)
        ryy = horizontal(vertical2, KERNEL_G)
        steered = (STEER_TABLE[:, 0, None, None] * rxx[None]
                   + STEER_TABLE[:, 1, None, None] * rxy[None]
                   + STEER_TABLE[:, 2, None, None] * ryy[None])
        best = np.argmax(steered, axis=0)
        largest = np.max(steered, axis=0)
        shifts = np.array([row.scan.settings.ridge_shift for row in part], dtype=np.int64)
        strength[first:first + len(part)] = np.clip(largest >> shifts[:, None], 0, 7)
        orientation[first:first + len(part)] = best
        centre[first:first + len(part)] = image[:, 3, :]
        responses[first:first + len(part), 0] = rxx
        responses[first:first + len(part), 1] = rxy
        responses[first:first + len(part), 2] = ryy
    if count and (np.abs(responses) >= (1 << 17)).any():
        raise ModelError("filter response outside 18 bits")
    return strength, orientation, centre, responses


def horizontal(vertical, kernel):
    padded = np.pad(vertical, ((0, 0), (3, 3)), mode="edge")
    total = np.zeros_like(vertical)
    for tap in range(7):
        total += kernel[tap] * padded[:, tap:tap + LINE_PIXELS]
    return total


# Classifier

def window_base(forecast):
    value = ((forecast >> 2) - 128) & ~3
    return min(max(value, 0), 1792)


def classify_row(row, strength, orientation, centre):
    settings = row.scan.settings
    forecast = row.line.forecast
    base = window_base(forecast)
    columns = base + np.arange(WINDOW_PIXELS)
    if not row.line.tracked:
        return base, np.zeros(WINDOW_PIXELS, dtype=np.int64)
    deviation = 4 * columns - forecast
    pixel = centre[columns]
    rank = strength[columns]
    klass = np.where(pixel < settings.strong_level, 2,
                     np.where((pixel < settings.weak_level)
                              | ((settings.ridge_weak != 0) & (rank >= settings.ridge_weak)), 1, 0))
    klass = np.where(deviation >= -settings.class_margin, 0, klass)
    data = (klass << 6) | (orientation[columns] << 3) | rank
    data = np.where(deviation >= -settings.class_margin, 0, data)
    return base, data


# Strips

class Strip:
    def __init__(self, number, scan, first, identity):
        self.number = number
        self.scan = scan
        self.first = first
        self.identity = identity
        self.rows = []
        self.bytes = None
        self.after = None
        self.bases = []
        self.forecasts = []
        self.tracked = []
        self.starts = []
        self.closed = False
        self.early = False
        self.open_first = False
        self.open_last = False
        self.handover = None
        self.cycles = 0
        self.cut = False
        self.regions = []
        self.walks = []
        self.records = []
        self.row_numbers = []
        self.next_handover = None

    def add(self, row, number, base):
        self.rows.append(row)
        self.bases.append(base)
        self.forecasts.append(row.line.forecast)
        self.tracked.append(row.line.tracked)
        self.starts.append(row.index == 0)
        self.row_numbers.append(number)

    def close(self, early, handover):
        self.closed = True
        self.early = early
        self.handover = handover
        last = self.rows[-1]
        self.open_first = not self.starts[0]
        self.open_last = not early and not (last.scan.end_reason is not None
                                            and last.index == len(last.scan.lines) - 1)

    def place(self, line):
        """Scan number and line of a strip line, from the start marks."""
        starts = [number for number in range(1, line + 1) if self.starts[number]]
        if starts:
            place = ((self.scan.number + len(starts)) & 0xFFF, line - starts[-1])
        else:
            place = (self.scan.number, self.first + line)
        row = self.rows[line]
        if place != (row.scan.number, row.index):
            raise ModelError("strip %d line %d maps to scan %d line %d, not scan %d line %d"
                             % (self.number, line, place[0], place[1], row.scan.number, row.index))
        return place


# Strip processor

def strip_settings(strip):
    """Chip and crack settings of a strip: those of the scan that holds its line 0."""
    return strip.rows[0].scan.settings


class StripProcessor:
    def __init__(self, strip, data, settings):
        self.strip = strip
        self.settings = settings
        self.count = len(data)
        self.original = data
        self.grid = [list(map(int, line)) for line in data]
        self.cycles = 0
        self.open = [False] * self.count
        self.open[0] = strip.open_first
        self.open[-1] = self.open[-1] or strip.open_last

    def neighbours(self, line, column):
        """Pixels at the same radial index and one either side on the lines above and
        below, and beside it on its own line, each in its own line's window."""
        starts = self.strip.starts
        bases = self.strip.bases
        for offset_line, offset_index in NEIGHBOURS:
            other_line = line + offset_line
            inside = 0 <= other_line < self.count
            other_column = column + offset_index
            if inside:
                other_column += bases[line] - bases[other_line]
            inside = inside and 0 <= other_column < WINDOW_PIXELS
            # no neighbour across a scan start
            if inside and offset_line < 0 and starts[line]:
                inside = False
            if inside and offset_line > 0 and starts[other_line]:
                inside = False
            yield (other_line, other_column) if inside else None

    def mark(self, line, column):
        self.grid[line][column] |= 0xC0

    def klass(self, line, column):
        return self.grid[line][column] >> 6

    def seed(self, line, column):
        klass = self.klass(line, column)
        return klass == 2 or (klass == 1 and self.open[line])

    def grow_all(self):
        records = []
        for line in range(self.count):
            self.cycles += WINDOW_WORDS
            for column in range(WINDOW_PIXELS):
                if self.seed(line, column):
                    region = self.grow(line, column)
                    self.strip.regions.append(region)
                    if (region["open_first"] or region["open_last"]
                            or region["pixels"] >= self.settings.chip_min_pixels):
                        region["reported"] = True
                        records.append(self.chip(region))
        return records

    def grow(self, seed_line, seed_column):
        stack = []
        state = {"flagged": 0, "members": [(seed_line, seed_column)], "visits": 0,
                 "searches": 0, "deepest": 0, "resume": None}

        def visit(line, column):
            state["visits"] += 1
            self.cycles += STEP_CYCLES
            mask = []
            for neighbour in self.neighbours(line, column):
                if neighbour is not None and self.klass(*neighbour) in (1, 2):
                    self.mark(*neighbour)
                    state["members"].append(neighbour)
                    mask.append(neighbour)
                else:
                    mask.append(None)
            if any(entry is not None for entry in mask):
                if len(stack) == STACK_ENTRIES:
                    state["flagged"] = 1
                else:
                    stack.append([(line, column), mask])
                    state["deepest"] = max(state["deepest"], len(stack))

        self.mark(seed_line, seed_column)
        visit(seed_line, seed_column)
        while True:
            if not stack:
                if not state["flagged"]:
                    break
                found = self.search(state)
                if found is None:
                    break
                self.mark(*found)
                state["members"].append(found)
                visit(*found)
            else:
                top = stack[-1]
                mask = top[1]
                position = next(i for i, entry in enumerate(mask) if entry is not None)
                chosen = mask[position]
                mask[position] = None
                if all(entry is None for entry in mask):
                    stack.pop()
                visit(*chosen)

        members = state["members"]
        lines = [m[0] for m in members]
        first = min(lines)
        last = max(lines)
        state["seed"] = (seed_line, seed_column)
        state["pixels"] = len(members)
        state["first"] = first
        state["last"] = last
        state["count"] = last - first + 1
        state["strong"] = int(any(self.original[l][c] >> 6 == 2 for l, c in members))
        state["open_first"] = int(first == 0 and self.open[0])
        state["open_last"] = int(last == self.count - 1 and self.open[-1])
        for name, line in (("first_columns", first), ("last_columns", last)):
            columns = [c for l, c in members if l == line]
            state[name] = (min(columns), max(columns))
        return state

    def search(self, state):
        """Pixel of class 1 or 2 next to a visited pixel, inside the region's box.

        The box holds the region's lines and radial indices grown by one each way. On
        each line it covers the columns of those radial indices in that line's window,
        one word a cycle. The search starts at the line of the previous hit and wraps
        around once. Any hit gives the same records, so only the cycle estimate
        depends on it.
        """
        bases = self.strip.bases
        members = state["members"]
        lines = [m[0] for m in members]
        indices = [bases[l] + c for l, c in members]
        low = max(min(lines) - 1, 0)
        high = min(max(lines) + 1, self.count - 1)
        start = low
        if state["resume"] is not None and low <= state["resume"] <= high:
            start = state["resume"]
        order = list(range(start, high + 1)) + list(range(low, start))
        state["searches"] += 1
        self.cycles += STEP_CYCLES
        for line in order:
            left = max(min(indices) - 1 - bases[line], 0)
            right = min(max(indices) + 1 - bases[line], WINDOW_PIXELS - 1)
            if left > right:
                continue
            first_word = max(left // 4 - 1, 0)
            last_word = min(right // 4 + 1, WINDOW_WORDS - 1)
            for column in range(left, right + 1):
                if self.klass(line, column) in (1, 2):
                    for neighbour in self.neighbours(line, column):
                        if neighbour is not None and self.klass(*neighbour) == 3:
                            self.cycles += column // 4 - first_word + 1
                            state["resume"] = line
                            return (line, column)
            self.cycles += last_word - first_word + 1
        return None

    def chip(self, region):
        strip = self.strip
        indices = [strip.bases[line] + column for line, column in region["members"]]
        depth = max(strip.forecasts[line] - 4 * (strip.bases[line] + column)
                    for line, column in region["members"])
        region["smallest"] = min(indices)
        region["largest"] = max(indices)
        region["depth"] = depth
        if depth < 0 or depth >= (1 << 10):
            raise ModelError("chip depth %d outside 10 bits" % depth)
        if region["pixels"] >= (1 << 14):
            raise ModelError("chip of %d pixels outside 14 bits" % region["pixels"])

        # range fields: low eight bits of the radial index on the first and last line
        for name in ("first", "last"):
            base = strip.bases[region[name]]
            low, high = region[name + "_columns"]
            region[name + "_range"] = ((base + low) & 0xFF, (base + high) & 0xFF)
        scan, first = strip.place(region["first"])
        return chip_record(scan, first, region, strip.handover + self.cycles)

    def ridge(self, line, column):
        value = self.grid[line][column]
        return (value >> 6) != 3 and (value & 7) >= self.settings.crack_min

    def follow_all(self):
        records = []
        for line in range(self.count):
            self.cycles += WINDOW_WORDS
            for column in range(WINDOW_PIXELS):
                if self.ridge(line, column):
                    walk = self.follow(line, column)
                    self.reach(walk)
                    self.strip.walks.append(walk)
                    walk["reported"] = (walk["length"] >= self.settings.crack_min_length
                                        or walk["open_first"] or walk["open_last"])
                    if walk["reported"]:
                        records.append(self.crack(walk))
        return records

    def follow(self, line, column):
        self.mark(line, column)
        strongest = self.grid[line][column] & 7
        length = 1
        here = (line, column)
        pixels = [here]
        while True:
            self.cycles += STEP_CYCLES
            best = None
            best_strength = -1
            for neighbour in self.neighbours(*here):
                if neighbour is not None and self.ridge(*neighbour):
                    value = self.grid[neighbour[0]][neighbour[1]] & 7
                    if value > best_strength:
                        best = neighbour
                        best_strength = value
            if best is None:
                break
            self.mark(*best)
            strongest = max(strongest, best_strength)
            length += 1
            here = best
            pixels.append(here)
        return {"tip": (line, column), "end": here, "length": length, "strength": strongest,
                "orientation": (self.grid[line][column] >> 3) & 7, "pixels": pixels}

    def reach(self, walk):
        """Open lines that a walk has pixels on, and its radial span there."""
        strip = self.strip
        last = self.count - 1
        tip_line, tip_column = walk["tip"]
        first_columns = [c for l, c in walk["pixels"] if l == 0] if strip.open_first else []
        last_columns = [c for l, c in walk["pixels"] if l == last] if strip.open_last else []
        walk["open_first"] = int(bool(first_columns))
        walk["open_last"] = int(bool(last_columns))
        walk["first_reach"] = 0
        walk["last_low"] = 0
        walk["last_span"] = 0

        # The record can only give the first line's reach to the right of the tip,
        # so stop on a walk that breaks the raster-order rule behind it.
        if first_columns:
            if tip_line != 0:
                raise ModelError("strip %d: walk from line %d column %d reaches the open first line"
                                 % (strip.number, tip_line, tip_column))
            if min(first_columns) < tip_column:
                raise ModelError("strip %d: walk from column %d has column %d on the open first line"
                                 % (strip.number, tip_column, min(first_columns)))
            walk["first_reach"] = min(max(first_columns) - tip_column, 127)

        if last_columns:
            if self.count != STRIP_LINES:
                raise ModelError("strip %d has an open last line but %d lines"
                                 % (strip.number, self.count))
            low = strip.bases[last] + min(last_columns)
            walk["last_low"] = low
            walk["last_span"] = strip.bases[last] + max(last_columns) - low

    def crack(self, walk):
        strip = self.strip
        tip_line, tip_column = walk["tip"]
        end_line, end_column = walk["end"]
        scan, tip = strip.place(tip_line)
        end_scan, end = strip.place(end_line)
        if end_scan != scan:
            raise ModelError("walk crosses from scan %d into scan %d" % (scan, end_scan))
        return crack_record(scan, tip, strip.bases[tip_line] + tip_column, walk["strength"],
                            walk["orientation"], end, strip.bases[end_line] + end_column,
                            walk["length"], strip.handover + self.cycles, walk)

    def run(self):
        records = self.grow_all()
        records += self.follow_all()
        return records


# Crack parts joined by the host

def read_records(path):
    """Records of an expect.hex, or of a file of received records in its format."""
    records = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("//"):
                continue
            if len(text) != 32:
                raise ModelError("%s:%d: expected 32 hex digits" % (path, number))
            try:
                word = int(text, 16)
            except ValueError:
                raise ModelError("%s:%d: not a hex number" % (path, number)) from None
            if word == (1 << 128) - 1:
                break
            records.append((word & ((1 << 64) - 1), word >> 64))
    return records


def crack_part(beat0, beat1):
    return {"scan": (beat0 >> 48) & 0xFFF, "line": (beat0 >> 28) & 0xFFFFF,
            "index": (beat0 >> 17) & 0x7FF, "strength": (beat0 >> 14) & 7,
            "orientation": (beat0 >> 11) & 7, "first_reach": (beat0 >> 4) & 0x7F,
            "open_last": (beat0 >> 3) & 1, "open_first": (beat0 >> 2) & 1,
            "end_line": (beat1 >> 44) & 0xFFFFF, "end_index": (beat1 >> 33) & 0x7FF,
            "length": (beat1 >> 20) & 0x1FFF, "last_low": (beat1 >> 8) & 0x7FF,
            "last_span": beat1 & 0xFF}


def crack_minimums(case):
    """CRACK_MIN_LENGTH committed for each scan of a case."""
    committed = read_config(os.path.join(case, "config.hex"))
    items = read_beats(os.path.join(case, "beats.hex"))
    scans = sequence_lines(items, committed, [])[1]
    return {scan.number: scan.settings.crack_min_length for scan in scans}


def parts_touch(upper, lower):
    """Whether part upper (open last line) joins part lower (open first line)."""
    if not (upper["open_last"] and lower["open_first"] and upper["scan"] == lower["scan"]):
        return False
    if not lower["line"] - STRIP_LINES <= upper["line"] <= lower["line"] - 1:
        return False
    r = lower["index"]
    w = 255 if lower["first_reach"] == 127 else lower["first_reach"]
    s = upper["last_low"]
    v = upper["last_span"]
    return s <= r + w + 1 and r <= s + v + 1


def join_cracks(records, minimums):
    """Group crack records into cracks and decide which the host keeps."""
    parts = [crack_part(*record) for record in records if record[0] >> 60 == REC_CRACK]
    owner = list(range(len(parts)))

    def root(number):
        while owner[number] != number:
            owner[number] = owner[owner[number]]
            number = owner[number]
        return number

    # join every touching pair, directly or through other parts
    for upper_number, upper in enumerate(parts):
        for lower_number, lower in enumerate(parts):
            if parts_touch(upper, lower):
                owner[root(upper_number)] = root(lower_number)

    groups = {}
    for number in range(len(parts)):
        groups.setdefault(root(number), []).append(parts[number])
    cracks = []
    for members in sorted(groups.values(), key=lambda members: parts.index(members[0])):
        scan = members[0]["scan"]
        if scan not in minimums:
            raise ModelError("crack record of scan %d, which the case does not have" % scan)
        length = sum(part["length"] for part in members)

        # A part on the scan's first 31 lines may come from a strip that began in the scan
        # before and was processed on its settings, so the smaller minimum holds then.
        minimum = minimums[scan]
        if scan - 1 in minimums and any(part["line"] < STRIP_LINES - 1 for part in members):
            minimum = min(minimum, minimums[scan - 1])
        cracks.append({"scan": scan, "parts": members, "length": length,
                       "strength": max(part["strength"] for part in members),
                       "kept": length >= minimum, "minimum": minimum})
    return cracks


def join_case(case, path=None):
    records = read_records(path or os.path.join(case, "expect.hex"))
    return join_cracks(records, crack_minimums(case))


# Chip parts joined by the host

def chip_part(beat0, beat1):
    return {"scan": (beat0 >> 48) & 0xFFF, "line": (beat0 >> 28) & 0xFFFFF,
            "count": (beat0 >> 22) & 0x3F, "pixels": (beat0 >> 8) & 0x3FFF,
            "open_last": (beat0 >> 3) & 1, "open_first": (beat0 >> 2) & 1,
            "strong": (beat0 >> 1) & 1, "overflow": beat0 & 1,
            "smallest": (beat1 >> 53) & 0x7FF, "largest": (beat1 >> 42) & 0x7FF,
            "depth": (beat1 >> 32) & 0x3FF,
            "fields": ((beat1 >> 24) & 0xFF, (beat1 >> 16) & 0xFF, (beat1 >> 8) & 0xFF, beat1 & 0xFF)}


def chip_ranges(part, release="2.1"):
    """Ranges of a part on its first and on its last line.

    Release 2.0's fields are columns and are compared as they stand. A 2.1 field is
    the low byte of a radial index, taken from the part's smallest index upwards,
    unless the part spans 256 indices or more, when its whole span stands in.
    """
    fields = part["fields"]
    if release == "2.0":
        return (fields[0], fields[1]), (fields[2], fields[3])
    low = part["smallest"]
    if part["largest"] - low >= 256:
        span = (low, part["largest"])
        return span, span
    index = [low + ((field - low) & 0xFF) for field in fields]
    return (index[0], index[1]), (index[2], index[3])


def chips_touch(upper, lower, release="2.1"):
    """Whether chip part upper (open last line) joins part lower (open first line)."""
    if not (upper["open_last"] and lower["open_first"] and upper["scan"] == lower["scan"]):
        return False
    if lower["line"] != upper["line"] + upper["count"]:
        return False
    a1, a2 = chip_ranges(upper, release)[1]
    b1, b2 = chip_ranges(lower, release)[0]
    return b1 <= a2 + 1 and a1 <= b2 + 1


def chip_minimums(case):
    """CHIP_MIN_PIXELS committed for each scan of a case."""
    committed = read_config(os.path.join(case, "config.hex"))
    items = read_beats(os.path.join(case, "beats.hex"))
    scans = sequence_lines(items, committed, [])[1]
    return {scan.number: scan.settings.chip_min_pixels for scan in scans}


def join_chips(records, minimums, release="2.1"):
    """Group chip records into chips and decide which the host keeps."""
    parts = [chip_part(*record) for record in records if record[0] >> 60 == REC_CHIP]
    owner = list(range(len(parts)))

    def root(number):
        while owner[number] != number:
            owner[number] = owner[owner[number]]
            number = owner[number]
        return number

    for upper_number, upper in enumerate(parts):
        for lower_number, lower in enumerate(parts):
            if chips_touch(upper, lower, release):
                owner[root(upper_number)] = root(lower_number)

    groups = {}
    for number in range(len(parts)):
        groups.setdefault(root(number), []).append(parts[number])
    chips = []
    for members in sorted(groups.values(), key=lambda members: parts.index(members[0])):
        scan = members[0]["scan"]
        if scan not in minimums:
            raise ModelError("chip record of scan %d, which the case does not have" % scan)
        pixels = sum(part["pixels"] for part in members)
        strong = any(part["strong"] for part in members)
        minimum = minimums[scan]
        chips.append({"scan": scan, "parts": members, "pixels": pixels, "strong": int(strong),
                      "line": min(part["line"] for part in members),
                      "end_line": max(part["line"] + part["count"] - 1 for part in members),
                      "smallest": min(part["smallest"] for part in members),
                      "largest": max(part["largest"] for part in members),
                      "depth": max(part["depth"] for part in members),
                      "overflow": int(any(part["overflow"] for part in members)),
                      "kept": strong and pixels >= minimum, "minimum": minimum})
    return chips


def join_chip_case(case, path=None, release="2.1"):
    records = read_records(path or os.path.join(case, "expect.hex"))
    return join_chips(records, chip_minimums(case), release)


def part_text(part):
    text = "line %d index %d to line %d index %d, %d pixels, strength %d" % (
        part["line"], part["index"], part["end_line"], part["end_index"], part["length"],
        part["strength"])
    if part["open_first"]:
        text += ", first line %d+%d" % (part["index"], part["first_reach"])
    if part["open_last"]:
        text += ", last line %d+%d" % (part["last_low"], part["last_span"])
    return text


def print_join(cracks):
    kept = [crack for crack in cracks if crack["kept"]]
    for crack in cracks:
        print("join: scan %d %s crack of %d pixels from %d part(s), strength %d (minimum %d)" % (
            crack["scan"], "kept" if crack["kept"] else "dropped", crack["length"],
            len(crack["parts"]), crack["strength"], crack["minimum"]))
        for part in crack["parts"]:
            print("join:   " + part_text(part))
    print("join: %d crack(s) kept, %d dropped" % (len(kept), len(cracks) - len(kept)))


def print_chip_join(chips):
    kept = [chip for chip in chips if chip["kept"]]
    for chip in chips:
        print("join: scan %d %s chip of %d pixels on lines %d to %d from %d part(s), "
              "radial index %d to %d%s (minimum %d)" % (
                  chip["scan"], "kept" if chip["kept"] else "dropped", chip["pixels"], chip["line"],
                  chip["end_line"], len(chip["parts"]), chip["smallest"], chip["largest"],
                  ", strong" if chip["strong"] else "", chip["minimum"]))
        for part in chip["parts"]:
            first, last = chip_ranges(part)
            print("join:   lines %d to %d, %d pixels, first line %d-%d, last line %d-%d" % (
                part["line"], part["line"] + part["count"] - 1, part["pixels"], first[0], first[1],
                last[0], last[1]))
    print("join: %d chip(s) kept, %d dropped" % (len(kept), len(chips) - len(kept)))


# Dumps

def write_dumps(folder, committed, lines, rows, row_bytes, strength, orientation, centre,
                responses, strips, sources, warnings, with_responses):
    os.makedirs(folder, exist_ok=True)

    with open(os.path.join(folder, "settings.txt"), "w") as handle:
        handle.write("# settings of each commit, with the 'acts as' rules applied\n")
        for number, settings in enumerate(committed):
            handle.write("commit %d\n" % number)
            handle.write("\n".join(settings.lines()) + "\n")

    with open(os.path.join(folder, "lines.txt"), "w") as handle:
        handle.write(
            "# one line per input line, in arrival order\n"
            "# item good global scan index edge forecast tracked phase gated residual beats held\n"
            "#   item     input line number in the case, from 0\n"
            "#   good     1 for a good line, 0 for a wrong-length line\n"
            "#   global   good-line number since reset (- for a wrong-length line)\n"
            "#   scan     scan number; index = line index within the scan (for a wrong-length\n"
            "#            line, the index and scan that its line error record carries)\n"
            "#   edge     edge position in quarter pixels, - if the line has no edge\n"
            "#   forecast forecast made for the line (decimal, quarter pixels) and tracked flag;\n"
            "#            the value is only meaningful when tracked is 1\n"
            "#   phase    predictor phase after the line: 0 empty, 1 acquiring, 2 tracking\n"
            "#   gated    1 if the line was gated in tracking\n"
            "#   residual |r| = |edge - forecast| in acquiring or tracking lines with an edge, else -\n"
            "#   held     1 if the line left the sections unchanged (gated beyond NOTCH_MAX_LENGTH)\n")
        for number, line in enumerate(lines):
            if line.good:
                handle.write("%d 1 %d %d %d %s %d %d %d %d %s %d %d\n" % (
                    number, line.global_number, line.scan.number, line.index,
                    "-" if line.edge is None else line.edge, line.forecast, int(line.tracked),
                    line.phase_after, int(line.gated),
                    "-" if line.residual is None else line.residual, len(line.beats),
                    int(line.held)))
            else:
                handle.write("%d 0 - %d %d - - - - - - %d -\n" % (
                    number, line.error_scan, line.index, len(line.beats)))

    with open(os.path.join(folder, "rows.txt"), "w") as handle:
        handle.write(
            "# one line per row, in the order that rows are done\n"
            "# row scan index global w0 w1 w2 w3 w4 w5 w6 forecast tracked base done kind\n"
            "#   row      row number in the files rows_pixels.hex and rows_ridge.hex\n"
            "#   w0..w6   window lines for offsets -3..+3 as global good-line numbers\n"
            "#   done     estimated cycle at which the row is done, kind = input or flush slot\n")
        for number, row in enumerate(rows):
            handle.write("%d %d %d %d %s %d %d %d %s %s\n" % (
                number, row.scan.number, row.index, row.line.global_number,
                " ".join(str(g) for g in row.window), row.line.forecast, int(row.line.tracked),
                row_bytes[number][0], row.done, row.slot_kind))

    with open(os.path.join(folder, "rows_pixels.hex"), "w") as handle:
        handle.write("// centre pixels P(m, x) of each row, 512 words a row in row order, "
                     "pixel 4w+j in bits 8j+7:8j\n")
        for number in range(len(rows)):
            handle.write("// row %d\n" % number)
            words = centre[number].reshape(LINE_WORDS, 4)
            packed = words[:, 0] | (words[:, 1] << 8) | (words[:, 2] << 16) | (words[:, 3] << 24)
            handle.write("\n".join("%08x" % int(w) for w in packed) + "\n")

    with open(os.path.join(folder, "rows_ridge.hex"), "w") as handle:
        handle.write("// ridge output of each row, 512 words a row in row order, 24 bits a word:\n"
                     "// bits 23:12 orientation, bits 11:0 strength, pixel j of the word in "
                     "bits 3j+2:3j of each half\n")
        for number in range(len(rows)):
            handle.write("// row %d\n" % number)
            rank = strength[number].reshape(LINE_WORDS, 4)
            angle = orientation[number].reshape(LINE_WORDS, 4)
            packed_rank = rank[:, 0] | (rank[:, 1] << 3) | (rank[:, 2] << 6) | (rank[:, 3] << 9)
            packed_angle = angle[:, 0] | (angle[:, 1] << 3) | (angle[:, 2] << 6) | (angle[:, 3] << 9)
            packed = (packed_angle << 12) | packed_rank
            handle.write("\n".join("%06x" % int(w) for w in packed) + "\n")

    if with_responses:
        with open(os.path.join(folder, "rows_responses.txt"), "w") as handle:
            handle.write("# Rxx Rxy Ryy of every pixel, one line per row, 3 x 2048 signed decimals\n")
            for number in range(len(rows)):
                handle.write(" ".join(str(int(v)) for v in responses[number].T.reshape(-1)) + "\n")

    with open(os.path.join(folder, "strips.txt"), "w") as handle:
        handle.write(
            "# one block per strip handed to the strip processor, in order\n"
            "# strip N id A|B scan S first F rows R handover T cycles C next_handover H cut 0|1\n"
            "#       early 0|1 open_first 0|1 open_last 0|1\n"
            "#   scan S and first F are the scan and line of strip line 0; early is 1 for a strip\n"
            "#   closed by an idle gap; open_first and open_last tell whether lines 0 and rows-1\n"
            "#   are open\n"
            "#   line l base forecast tracked start scan index    for each strip line, start = 1\n"
            "#       for a scan start, scan and index = where the line belongs\n"
            "#   region seed_line seed_column pixels first last visits searches deepest overflow\n"
            "#       strong open_first open_last reported\n"
            "#   walk tip_line tip_column end_line end_column length strength orientation\n"
            "#       open_first open_last first_reach last_low last_span reported\n"
            "#       first_reach, last_low and last_span are the record fields, radial indices\n"
            "#       (walks.txt lists the pixels of every walk)\n"
            "# strip_bytes.hex and strip_after.hex hold 64 words per strip line, strip after\n"
            "# strip: word w of line l has column 4w+j in bits 8j+7:8j, before and after\n"
            "# processing (marks set)\n")
        for strip in strips:
            handle.write("strip %d id %s scan %d first %d rows %d handover %s cycles %d "
                         "next_handover %s cut %d early %d open_first %d open_last %d\n" % (
                             strip.number, "AB"[strip.identity], strip.scan.number, strip.first,
                             len(strip.rows), strip.handover, strip.cycles, strip.next_handover,
                             int(strip.cut), int(strip.early), int(strip.open_first),
                             int(strip.open_last)))
            for line in range(len(strip.rows)):
                scan, index = strip.place(line)
                handle.write("  line %d %d %d %d %d %d %d\n" % (
                    line, strip.bases[line], strip.forecasts[line], int(strip.tracked[line]),
                    int(strip.starts[line]), scan, index))
            for region in strip.regions:
                handle.write("  region %d %d %d %d %d %d %d %d %d %d %d %d %d\n" % (
                    region["seed"][0], region["seed"][1], region["pixels"], region["first"],
                    region["last"], region["visits"], region["searches"], region["deepest"],
                    region["flagged"], region["strong"], region["open_first"], region["open_last"],
                    int(region.get("reported", False))))
            for walk in strip.walks:
                handle.write("  walk %d %d %d %d %d %d %d %d %d %d %d %d %d\n" % (
                    walk["tip"][0], walk["tip"][1], walk["end"][0], walk["end"][1],
                    walk["length"], walk["strength"], walk["orientation"], walk["open_first"],
                    walk["open_last"], walk["first_reach"], walk["last_low"], walk["last_span"],
                    int(walk["reported"])))

    with open(os.path.join(folder, "walks.txt"), "w") as handle:
        handle.write(
            "# one line per walk, strip after strip, in the order that walks are made\n"
            "# strip N scan S first F tip L:C end L:C length N open_first 0|1 open_last 0|1\n"
            "#       reported 0|1 path L:C ...\n"
            "#   strip coordinates, path from the tip to the end\n")
        for strip in strips:
            for walk in strip.walks:
                handle.write("strip %d scan %d first %d tip %d:%d end %d:%d length %d open_first %d "
                             "open_last %d reported %d path %s\n" % (
                                 strip.number, strip.scan.number, strip.first, walk["tip"][0],
                                 walk["tip"][1], walk["end"][0], walk["end"][1], walk["length"],
                                 walk["open_first"], walk["open_last"], int(walk["reported"]),
                                 " ".join("%d:%d" % pixel for pixel in walk["pixels"])))

    for name, attribute in (("strip_bytes.hex", "bytes"), ("strip_after.hex", "after")):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("// strip bytes {class, orientation, strength}, 64 words per strip line\n")
            for strip in strips:
                data = getattr(strip, attribute)
                handle.write("// strip %d scan %d first %d rows %d\n" % (
                    strip.number, strip.scan.number, strip.first, len(strip.rows)))
                for line in range(len(strip.rows)):
                    words = np.asarray(data[line], dtype=np.int64).reshape(WINDOW_WORDS, 4)
                    packed = words[:, 0] | (words[:, 1] << 8) | (words[:, 2] << 16) | (words[:, 3] << 24)
                    handle.write("\n".join("%08x" % int(w) for w in packed) + "\n")

    for source, records in sources.items():
        with open(os.path.join(folder, "records_%s.txt" % source), "w") as handle:
            handle.write("# records of the %s in order: hex as in expect.hex, then the fields\n" % source)
            for record in records:
                handle.write(record.text() + "\n")

    with open(os.path.join(folder, "warnings.txt"), "w") as handle:
        handle.write("\n".join(warnings) + ("\n" if warnings else ""))


# Top level

def run(case, dump=None, with_responses=False, quiet=False):
    warnings = []
    committed = read_config(os.path.join(case, "config.hex"))
    items = read_beats(os.path.join(case, "beats.hex"))
    if not quiet:
        report("case %s: %d items" % (case, len(items)))

    lines, scans, sequencer, idle_closes, commits, end_time = sequence_lines(items, committed, warnings)
    good_lines = [line for line in lines if line.good]
    if not quiet:
        report("%d lines, %d good, %d scans" % (len(lines), len(good_lines), len(scans)))

    # locate edges and forecast
    predictor = Predictor(committed[0])
    notches = []
    for line in good_lines:
        line.edge = locate_edge(line.pixels, line.scan.settings)
        predictor.line(line, notches)
    for scan in scans:
        if scan.end_record is not None:
            tracked = [line.index for line in scan.lines if line.tracked]
            set_first_tracked(scan.end_record, tracked[0] if tracked else None)

    # form rows and filter them
    rows = make_rows(scans)
    time_rows(rows, lines)
    lines_by_number = {line.global_number: line for line in good_lines}
    strength, orientation, centre, responses = ridge_rows(rows, lines_by_number)
    if not quiet:
        report("%d rows filtered" % len(rows))

    # classify
    row_bytes = [classify_row(row, strength[n], orientation[n], centre[n])
                 for n, row in enumerate(rows)]

    # gather strips
    # Strips take 32 consecutive rows across scans. An idle gap closes the filling
    # strip after the last row of the scans that started before it.
    early = {}
    for started, when in idle_closes:
        if started == 0:
            continue
        last = max(number for number, row in enumerate(rows) if row.scan is scans[started - 1])
        early[last] = max(early.get(last, 0), when)
    strips = []
    current = None
    for number, row in enumerate(rows):
        if current is None or current.closed:
            current = Strip(len(strips), row.scan, row.index, len(strips) % 2)
            strips.append(current)
        current.add(row, number, row_bytes[number][0])
        if len(current.rows) == STRIP_LINES or number in early:
            if row.done is None:
                raise ModelError("row %d of scan %d has no slot" % (row.index, row.scan.number))
            full = len(current.rows) == STRIP_LINES
            current.close(not full, row.done if full else max(row.done, early[number]))
    handed = [strip for strip in strips if strip.closed]
    for strip in handed:
        strip.bytes = np.array([row_bytes[n][1] for n in strip.row_numbers], dtype=np.int64)
        for line in range(len(strip.rows)):
            strip.place(line)
    if len(handed) != len(strips):
        warnings.append("%d strip(s) never handed over" % (len(strips) - len(handed)))

    # process strips
    # One strip waits while the processor works on the other. A strip is cut only
    # when the classifier starts the strip after the next one in its buffer.
    strip_records = []
    free = 0
    for position, strip in enumerate(handed):
        processor = StripProcessor(strip, strip.bytes, strip_settings(strip))
        records = processor.run()
        strip.cycles = processor.cycles
        strip.after = np.array(processor.grid, dtype=np.int64)
        start = max(strip.handover, free)
        for record in records:
            record.time += start - strip.handover
        reuse = strip.number + 2
        deadline = None
        if reuse < len(strips):
            deadline = rows[strips[reuse].row_numbers[0]].done - SLOT_CYCLES
        strip.next_handover = deadline
        available = STRIP_DEADLINE if deadline is None else deadline - start
        if deadline is not None and start + strip.cycles > deadline:
            strip.cut = True
            for record in records:
                record.time = min(record.time, deadline)
            records.append(saturated_record(strip.scan.number, strip.first, len(strip.rows),
                                            deadline))
            free = deadline
            warnings.append("strip %d (scan %d, first line %d) needs about %d cycles but its buffer "
                            "is needed again after %d: expected to be cut" % (
                                strip.number, strip.scan.number, strip.first, strip.cycles, available))
        else:
            free = start + strip.cycles
            if strip.cycles > STRIP_WARNING or strip.cycles > 0.75 * available:
                warnings.append("strip %d (scan %d, first line %d) needs about %d cycles, %d available"
                                % (strip.number, strip.scan.number, strip.first, strip.cycles, available))
        strip.records = records
        strip_records += records

    sources = {"sequencer": sequencer, "notch": notches, "strip": strip_records}
    merged = list(heapq.merge(sequencer, notches, strip_records, key=lambda record: record.time))

    with open(os.path.join(case, "expect.hex"), "w") as handle:
        for record in merged:
            handle.write(record.hex() + "\n")
        handle.write("f" * 32 + "\n")

    if dump:
        write_dumps(dump, committed, lines, rows, row_bytes, strength, orientation, centre,
                    responses, handed, sources, warnings, with_responses)

    counts = {}
    for record in merged:
        counts[record.kind] = counts.get(record.kind, 0) + 1
    if not quiet:
        names = {1: "chip", 2: "crack", 3: "notch", 4: "saturated", 6: "line error", 7: "scan end"}
        report("records: " + ", ".join("%s %d" % (names[k], counts[k]) for k in sorted(counts)))
        for warning in warnings:
            report("warning: " + warning)
    return {"lines": len(lines), "good": len(good_lines), "scans": len(scans), "rows": len(rows),
            "strips": handed, "counts": counts, "warnings": warnings, "records": merged,
            "end_time": end_time, "line_list": lines, "row_list": rows, "commits": commits,
            "idle_closes": idle_closes}


def main():
    parser = argparse.ArgumentParser(description="Chimborazo-EDC reference model")
    parser.add_argument("case", help="case folder with beats.hex and config.hex")
    parser.add_argument("--dump", help="folder for intermediate dumps "
                        "(default build/model/NAME beside the model's repository)")
    parser.add_argument("--no-dump", action="store_true", help="write no dumps")
    parser.add_argument("--responses", action="store_true", help="also dump Rxx, Rxy and Ryy")
    parser.add_argument("--join", action="store_true",
                        help="join the crack and chip records of the case instead of running it")
    parser.add_argument("--records", help="with --join, a file of received records in the "
                        "format of expect.hex (default the case's expect.hex)")
    arguments = parser.parse_args()

    if arguments.join or arguments.records:
        if not arguments.join:
            parser.error("--records needs --join")
        try:
            print_join(join_case(arguments.case, arguments.records))
            print_chip_join(join_chip_case(arguments.case, arguments.records))
        except (ModelError, OSError) as error:
            print("model: error: %s" % error, file=sys.stderr)
            return 1
        return 0

    dump = None
    if not arguments.no_dump:
        dump = arguments.dump
        if dump is None:
            root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
            dump = os.path.join(root, "build", "model", os.path.basename(os.path.normpath(arguments.case)))
    try:
        run(arguments.case, dump, arguments.responses)
    except ModelError as error:
        print("model: error: %s" % error, file=sys.stderr)
        return 1
    if dump:
        report("dumps in %s" % dump)
    return 0


if __name__ == "__main__":
    sys.exit(main())
