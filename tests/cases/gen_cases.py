#!/usr/bin/env python3
# Writes the testbench's stimulus and expected host words, tests/cases/NAME.stim.hex and
# tests/cases/NAME.expect.hex for each run, with the reference model. Seeds are fixed, so
# the files only change with this script or the model.
#
# NAME.stim.hex holds 64-bit words, one per line: op[63:56], a[55:32], b[31:0].
# Word 0 is the header (op 01, a = 0x504C45, b = number of entries in NAME.expect.hex).
# The script follows and ends with op 03. Camera descriptors follow the script.
#
#   script op                a                          b
#   02 watchdog              -                          run time limit in us
#   03 end                   -                          -
#   04 step                  -                          step number, printed
#   10 SPI write             address                    data
#   11 SPI read              address                    [31:16] mask, [15:0] expected data
#   12 SPI read              address                    (the value must not be 0)
#   13 SPI figure            -                          (reads 0x20 to 0x23, prints the figure)
#   14 SPI raw frame         [7:0] bits, [15:8] edge    [15:0] expected read data
#                            after which rst_n rises
#                            (FF none, FE before edge
#                            0), [17:16] MISO check
#                            (0 data, 1 always 0, 2
#                            none), [18] read
#                            two more words follow: the frame's bits, first bit at bit 63 of
#                            the first word
#   15 SPI gap               -                          spi_cs_n high time before a frame, ps
#   16 arm                   [7:0] action, [15:8] SPI   delay after that edge, ps
#                            edge of the next frames
#                            one more word follows, b = camera descriptor index (action 1,
#                            start that camera frame) or rst_n low time in ps (action 2)
#   17 SPI read, refusals    [14:0] address, [23:16]    [31:16] signed factor, [15:0] data
#                            most peaks refused (0 not  expected with no peak refused; the
#                            checked, else at least     read must give data + factor * N for
#                            one too)                   N peaks refused in subset mode
#   20 camera frame          -                          descriptor index (starts it, no wait)
#   21 wait camera idle
#   22 wait camera row       row                        cam_pclk cycles after its line ends
#   23 wait camera stopped
#   30 wait                  -                          ps
#   31 sync                  clock (0 core, 1 pixel,    number of rising edges
#                            2 host)
#   32 wait drain            -                          timeout, ns (every word up to the
#                                                       next segment end must arrive)
#   33 cut                   -                          (skip to after the next segment end)
#   34 subset                -                          1: the host may receive any in-order
#                                                       subset of the expected peaks, 0: end
#   40 reset pulse           -                          rst_n low time, ps
#   41 host ready            mode (0 level, 1 random    level, or longest pause in host
#                            pauses)                    cycles
#   42 quiet                 -                          1: no host word may arrive
#   43 reset low             -                          (rst_n falls and stays low)
#   44 core clock stop       -                          stop time, ps (from a falling edge)
#   45 test mode             -                          [0] test_mode, [1] scan_en, [2] scan_clk
#                                                       runs (host words are not checked while
#                                                       test_mode is 1)
#
#   camera op                a                          b
#   80 frame start           [0] cam_fv rises with the  cycles with cam_fv high before the
#                            first cycle that follows,  first line: b with a[0] set, else
#                            not one cycle ahead        b + 1
#   81 line                  [15:0] pixels, [16] no     [31:16] spans that follow,
#                            line end (cam_lv stays     [15:0] cycles from cam_lv falling to
#                            high)                      the next line
#   82 span                  first column               pixels; ceil(pixels / 8) data words
#                                                       follow, column first + k in bits
#                                                       8 (k mod 8) + 7 to 8 (k mod 8)
#   84 clock stop            [0] cam_lv and cam_fv      stop time, ps
#                            low when it restarts
#   85 frame end             -                          idle cycles after cam_fv falls
#   86 idle                  -                          cycles
#
# Pixels outside the spans are 0. NAME.expect.hex holds 20-bit entries: [19:16] kind
# (0 word, 1 word with host_fs, F end of a segment), [15:0] the host word.

import collections
import copy
import math
import os
import re
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import ple_model as pm  # noqa: E402

# The lane count is the RTL's, so the expected counters follow it.
with open(os.path.join(HERE, "..", "..", "rtl", "ple_pkg.sv")) as package:
    LANES = int(re.search(r"localparam int LANES = (\d+);", package.read()).group(1))

# SCRIPT CODES
OP_HEADER = 0x01
OP_WATCHDOG = 0x02
OP_END = 0x03
OP_STEP = 0x04
OP_SPI_WRITE = 0x10
OP_SPI_READ = 0x11
OP_SPI_NONZERO = 0x12
OP_SPI_FIGURE = 0x13
OP_SPI_RAW = 0x14
OP_SPI_GAP = 0x15
OP_ARM = 0x16
OP_SPI_SKIPPED = 0x17
OP_CAM_FRAME = 0x20
OP_WAIT_CAM_IDLE = 0x21
OP_WAIT_CAM_ROW = 0x22
OP_WAIT_CAM_STOPPED = 0x23
OP_WAIT_PS = 0x30
OP_SYNC = 0x31
OP_WAIT_DRAIN = 0x32
OP_CUT = 0x33
OP_SUBSET = 0x34
OP_RESET_PULSE = 0x40
OP_HOST_READY = 0x41
OP_QUIET = 0x42
OP_RESET_LOW = 0x43
OP_CORE_STOP = 0x44
OP_TEST_MODE = 0x45

CAM_FRAME = 0x80
CAM_ROW = 0x81
CAM_SPAN = 0x82
CAM_STOP = 0x84
CAM_END = 0x85
CAM_IDLE = 0x86

KIND_WORD = 0x0
KIND_WORD_FS = 0x1
KIND_SEGMENT = 0xF

ARM_CAMERA = 1
ARM_RESET = 2

# TIMES IN NS
PIXEL_CYCLE = 10.0
SPI_BIT = 40.0
SPI_GAP_DEFAULT = 120.0
SPI_GAP_MIN = 80.0
RESET_MIN = 40.0

COUNTER = {name: low for name, low, _ in pm.COUNTERS}
RW_REGISTERS = (pm.CONTROL, pm.THRESHOLD, pm.W_MIN, pm.W_MAX, pm.TOLERANCE, pm.VOTE_MARGIN)
RESET_VALUES = {pm.CONTROL: 0x0000, pm.THRESHOLD: 0x0020, pm.W_MIN: 0x0000, pm.W_MAX: 0xFFFF,
                pm.TOLERANCE: 0x0010, pm.VOTE_MARGIN: 0x0008}


def coefficient_address(plane, band, index):
    return pm.COEFFICIENT_BASE + plane * 256 + band * 4 + index


# PIXELS
def blank_row(width):
    return [0] * width


def add_spot(pixels, center, amplitude, sigma=1.1):
    base = int(math.floor(center))
    for column in range(base - 3, base + 5):
        if 0 <= column < len(pixels):
            value = amplitude * math.exp(-((column - center) ** 2) / (2.0 * sigma * sigma))
            pixels[column] = min(255, pixels[column] + int(value))


def draw_lines(width, row, lines, rng, jitter=0.2):
    pixels = blank_row(width)
    for line in lines:
        if line["first"] <= row <= line["last"]:
            center = line["x"] + line["slope"] * (row - line["first"]) + rng.uniform(-jitter, jitter)
            if 2 <= center < width - 3:
                add_spot(pixels, center, line["amplitude"] + rng.randint(-8, 8), line.get("sigma", 1.1))
    return pixels


def line(x, slope=0.0, amplitude=180, first=0, last=10 ** 6, sigma=1.1):
    return {"x": x, "slope": slope, "amplitude": amplitude, "first": first, "last": last, "sigma": sigma}


def spans_of(pixels):
    spans = []
    column = 0
    while column < len(pixels):
        if pixels[column] == 0:
            column += 1
            continue
        first = column
        last = column
        while column < len(pixels) and (pixels[column] != 0 or any(pixels[column:column + 8])):
            if pixels[column] != 0:
                last = column
            column += 1
        spans.append((first, pixels[first:last + 1]))
    return spans


# PLANES
def plane_word(center_px, half_width_px, w_low, w_high, row_drift=0, skew=0):
    # w falls linearly with u and lies in [w_low, w_high] within half_width_px of the centre
    b = -round((w_high - w_low) * 4096 / (2.0 * half_width_px))
    b = max(-32768, b)
    middle = (w_low + w_high) // 2
    a = middle - int(round(b * center_px / 4096.0))
    if not 0 <= a <= 0xFFFF:
        raise ValueError("coefficient a out of range")
    return a & 0xFFFF, b & 0xFFFF, row_drift & 0xFFFF, skew & 0xFFFF


class Case:
    def __init__(self, name, seed, model_class=pm.PleModel):
        self.name = name
        self.rng = random.Random(seed)
        self.model = model_class(LANES)
        self.script = []
        self.descriptors = []
        self.expected = []
        self.time = 300.0
        self.camera_free = 0.0
        self.frame_times = []
        self.spi_gap = SPI_GAP_DEFAULT
        self.steps = 0

    # SCRIPT WORDS
    def op(self, code, a=0, b=0):
        self.script.append(["word", (code << 56) | ((a & 0xFFFFFF) << 32) | (b & 0xFFFFFFFF)])

    def op_with_descriptor(self, code, a, descriptor):
        self.script.append(["descriptor", code, a, descriptor])

    def step(self):
        self.steps += 1
        self.op(OP_STEP, 0, self.steps)

    def wait(self, ns):
        self.op(OP_WAIT_PS, 0, int(round(ns * 1000)))
        self.time += ns

    def sync(self, clock, edges):
        self.op(OP_SYNC, clock, edges)
        self.time += edges * (7.5, 10.0, 15.0)[clock]

    def set_gap(self, ns):
        self.op(OP_SPI_GAP, 0, int(round(ns * 1000)))
        self.spi_gap = ns

    # SPI
    def _spi_time(self, bits):
        self.time += self.spi_gap + 20.0 + bits * SPI_BIT + 20.0

    def write(self, address, data, model=True):
        self.op(OP_SPI_WRITE, address, data & 0xFFFF)
        if model:
            self.model.write_reg(address, data)
        self._spi_time(32)

    def read(self, address, expected=None, mask=0xFFFF):
        if expected is None:
            expected = self.model.read_reg(address)
        self.op(OP_SPI_READ, address, ((mask & 0xFFFF) << 16) | (expected & 0xFFFF))
        self._spi_time(40)

    def read_refused(self, address, factor, most=0):
        expected = self.model.read_reg(address)
        self.op(OP_SPI_SKIPPED, address | (most << 16), ((factor & 0xFFFF) << 16) | expected)
        self._spi_time(40)

    def read_nonzero(self, address):
        self.op(OP_SPI_NONZERO, address, 0)
        self.model.read_reg(address)
        self._spi_time(40)

    def raw(self, bits, pattern, reset_edge=None, miso=1, is_read=False, expected=0):
        if reset_edge is None:
            edge = 0xFF
        elif reset_edge < 0:
            edge = 0xFE
        else:
            edge = reset_edge
        a = (bits & 0xFF) | (edge << 8) | (miso << 16) | (int(is_read) << 18)
        self.op(OP_SPI_RAW, a, expected)
        self.script.append(["word", (pattern >> 64) & (2 ** 64 - 1)])
        self.script.append(["word", pattern & (2 ** 64 - 1)])
        self._spi_time(bits)

    def arm(self, action, edge, delay_ns, parameter):
        self.op(OP_ARM, action | (edge << 8), int(round(delay_ns * 1000)))
        if action == ARM_CAMERA:
            self.script.append(["descriptor_word", parameter])
        else:
            self.script.append(["word", int(round(parameter * 1000))])

    def check_registers(self):
        for address in RW_REGISTERS:
            self.read(address)

    def check_counters(self):
        for name, low, width in pm.COUNTERS:
            self.read(low)
            if width == 32:
                self.read(low + 1)

    def check_latched_halves(self):
        # each _HI read before its _LO, so that it gives the value left by a reset or a clear
        for name, low, width in pm.COUNTERS:
            if width == 32:
                self.read(low + 1)

    def figure(self):
        self.op(OP_SPI_FIGURE)
        for address in (0x20, 0x21, 0x22, 0x23):
            self.model.read_reg(address)
        self._spi_time(160)

    def load_planes(self, words, staged=False):
        # staged: words in the order of their a, b and c, and only the fields that differ
        # from the staging register written
        if staged:
            order = sorted(words.items(), key=lambda item: (item[1][:3], item[0][1], item[0][0]))
        else:
            order = sorted(words.items(), key=lambda item: (item[0][1], item[0][0]))
        for (plane, band), word in order:
            for index, value in enumerate(word):
                if staged and index < 3 and self.model.staging[index] == value:
                    continue
                self.write(coefficient_address(plane, band, index), value)

    def configure(self, **registers):
        for name, value in registers.items():
            self.write(getattr(pm, name), value)

    # HOST
    def host_ready(self, level=1):
        self.op(OP_HOST_READY, 0, level)

    def host_pauses(self, longest):
        self.op(OP_HOST_READY, 1, longest)

    def quiet(self, on):
        self.op(OP_QUIET, 0, int(on))

    def core_stop(self, ns):
        self.op(OP_CORE_STOP, 0, int(round(ns * 1000)))
        self.time += ns

    def test_mode(self, test=False, shift=False, scan_clock=False):
        self.op(OP_TEST_MODE, 0, int(test) | (int(shift) << 1) | (int(scan_clock) << 2))

    # EXPECTED WORDS
    def expect_words(self, words):
        for fs, word in words:
            self.expected.append(((KIND_WORD_FS if fs else KIND_WORD) << 16) | word)

    def drain(self, timeout_ns=60000):
        self.op(OP_WAIT_DRAIN, 0, timeout_ns)
        self.expected.append(KIND_SEGMENT << 16)
        self.time += 2000.0

    def cut(self):
        self.op(OP_CUT)
        self.expected.append(KIND_SEGMENT << 16)

    def subset(self, on):
        self.op(OP_SUBSET, 0, int(on))

    # RESETS
    def reset_pulse(self, ns=RESET_MIN):
        self.op(OP_RESET_PULSE, 0, int(round(ns * 1000)))
        self.model.reset()
        self.time += ns

    # CAMERA
    def descriptor(self, rows, blank=16, start_blank=32, end_blank=64, widths=None, row_blanks=None,
                   hold_last=False, stop_ns=None, frame=True, exact_start=False):
        # exact_start: cam_fv is high for start_blank cycles before the first line, not one
        # more, so that with start_blank 0 the first line starts with the frame
        words = []
        cycles = 0
        row_ends = []
        if frame:
            assert not exact_start or rows or start_blank > 0, "a frame needs a cycle with cam_fv high"
            words.append((CAM_FRAME << 56) | (int(exact_start) << 32) | start_blank)
            cycles += start_blank + int(not exact_start)
        for index, pixels in enumerate(rows):
            width = len(pixels) if widths is None else widths[index]
            row_blank = blank if row_blanks is None else row_blanks.get(index, blank)
            hold = hold_last and index == len(rows) - 1
            spans = spans_of(pixels[:width])
            words.append((CAM_ROW << 56) | ((width | (int(hold) << 16)) << 32) | (len(spans) << 16) | row_blank)
            for first, values in spans:
                words.append((CAM_SPAN << 56) | (first << 32) | len(values))
                for start in range(0, len(values), 8):
                    chunk = values[start:start + 8]
                    words.append(sum(value << (8 * k) for k, value in enumerate(chunk)))
            cycles += width // 2
            if not hold:
                cycles += row_blank
            row_ends.append(cycles)
        if stop_ns is not None:
            words.append((CAM_STOP << 56) | (1 << 32) | int(round(stop_ns * 1000)))
            cycles += stop_ns / PIXEL_CYCLE
        words.append((CAM_END << 56) | end_blank)
        cycles += end_blank + 1
        self.descriptors.append(words)
        return len(self.descriptors) - 1, cycles * PIXEL_CYCLE, [end * PIXEL_CYCLE for end in row_ends]

    def start_camera(self, descriptor):
        number, duration, row_ends = descriptor
        self.op_with_descriptor(OP_CAM_FRAME, 0, number)
        start = max(self.time, self.camera_free)
        self.time = start
        self.camera_free = start + duration + 20.0
        self.frame_times = [start + end for end in row_ends]

    def wait_camera(self):
        self.op(OP_WAIT_CAM_IDLE)
        self.time = max(self.time, self.camera_free)

    def wait_row(self, row, cycles=0):
        self.op(OP_WAIT_CAM_ROW, row, cycles)
        if row < len(self.frame_times):
            self.time = max(self.time, self.frame_times[row]) + cycles * PIXEL_CYCLE

    def frame(self, rows, events=None, truncate=False, model_rows=None, dropped=(), drain=True, wait=True,
              **timing):
        """Sends a frame and expects the model's words. events maps a row to a function
        that is called after the model has processed that row; it writes script steps
        that wait for that row and makes the matching model calls. dropped names the rows
        that the chip drops at an unsent slot."""
        self.start_camera(self.descriptor(rows, **timing))
        events = events or {}

        def after_row(model, row):
            if row in events:
                events[row]()

        words = self.model.frame(rows if model_rows is None else model_rows, truncate=truncate,
                                 after_row=after_row, dropped=dropped)
        self.expect_words(words)
        if wait:
            self.wait_camera()
        if drain:
            self.drain()
        return words

    def ignored_frame(self, rows, **timing):
        self.start_camera(self.descriptor(rows, **timing))

    # OUTPUT
    def write_files(self):
        offsets = []
        position = 2 + len(self.script) + 1
        for words in self.descriptors:
            offsets.append(position)
            position += len(words)
        header = (OP_HEADER << 56) | (0x504C45 << 32) | len(self.expected)
        watchdog = (OP_WATCHDOG << 56) | int((self.time * 1.5 + 200000.0) / 1000.0)
        script = [header, watchdog]
        for item in self.script:
            if item[0] == "word":
                script.append(item[1])
            elif item[0] == "descriptor":
                _, code, a, number = item
                script.append((code << 56) | ((a & 0xFFFFFF) << 32) | offsets[number])
            else:
                script.append(offsets[item[1]])
        script.append(OP_END << 56)
        body = []
        for words in self.descriptors:
            body.extend(words)
        lines = [f"{word:016x}" for word in script + body]
        with open(os.path.join(HERE, f"{self.name}.stim.hex"), "w") as stream:
            stream.write("\n".join(lines) + "\n")
        with open(os.path.join(HERE, f"{self.name}.expect.hex"), "w") as stream:
            stream.write("\n".join(f"{entry:05x}" for entry in self.expected) + "\n")
        peaks = sum(1 for entry in self.expected if entry >> 16 != KIND_SEGMENT) // 3
        print(f"{self.name}: {len(lines)} stimulus words, {peaks} peaks, about {self.time / 1000:.0f} us")


# SHARED SET-UP
W_LOW = 2000
W_HIGH = 2100


def plane_words(case, bands, centers, spread=(7.0, 20.0), drift=True):
    words = {}
    for band in bands:
        for plane in range(pm.PLANES):
            half_width = case.rng.uniform(*spread)
            row_drift = case.rng.randint(-40, 40) if drift else 0
            skew = case.rng.randint(-4, 4) if drift else 0
            center = centers[plane] + case.rng.uniform(-2.0, 2.0)
            words[(plane, band)] = plane_word(center, half_width, W_LOW, W_HIGH, row_drift, skew)
    return words


def setup(case, bands, centers, vote_margin=4, **registers):
    case.step()
    registers.setdefault("W_MIN", W_LOW)
    registers.setdefault("W_MAX", W_HIGH)
    registers.setdefault("VOTE_MARGIN", vote_margin)
    case.configure(**registers)
    case.load_planes(plane_words(case, bands, centers))
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)


def centers_of(lines):
    return [item["x"] for item in lines[:pm.PLANES]]


def dense_scene(rng, start, count=16, spacing=(6.9, 8.0), slope=0.1, spread=0.01):
    common = rng.uniform(-slope, slope)
    lines = []
    x = start
    for _ in range(count):
        lines.append(line(x, common + rng.uniform(-spread, spread), rng.randint(110, 240)))
        x += rng.uniform(*spacing)
    return lines


def rows_of(lines, rng, count, width, jitter=0.2):
    return [draw_lines(width, row, lines, rng, jitter) for row in range(count)]


def random_scene(rng, width, rows):
    # lines that start, end, split and merge, at random columns and slopes
    lines = []
    x = rng.uniform(20, 60)
    while x < width - 40:
        first = rng.randint(0, rows // 2)
        last = rng.randint(first + 2, rows + 8)
        slope = rng.choice((0.0, rng.uniform(-0.6, 0.6), rng.uniform(-4.0, 4.0)))
        lines.append(line(x, slope, rng.randint(40, 250), first, last, rng.uniform(0.8, 1.6)))
        x += rng.uniform(6.5, 30.0)
    return lines


def frame_bits(bits):
    pattern = 0
    for index, bit in enumerate(bits):
        pattern |= (bit & 1) << (127 - index)
    return pattern


def word_bits(value, width):
    return [(value >> (width - 1 - k)) & 1 for k in range(width)]


def write_bits(address, data):
    return [0] + word_bits(address, 15) + word_bits(data, 16)


def read_bits(address):
    return [1] + word_bits(address, 15) + [0] * 24


# RUNS
def workload():
    case = Case("workload", 101)
    rng = case.rng
    lines = dense_scene(rng, 120.0)
    setup(case, (0, 1), centers_of(lines))
    case.host_ready(1)
    for index in range(3):
        count = 18 if index == 2 else 16
        scene = dense_scene(rng, 120.0 + rng.uniform(-4.0, 4.0), count)
        case.step()
        case.frame(rows_of(scene, rng, 32, 384), drain=False, wait=False)
    case.wait_camera()
    case.drain()
    case.step()
    case.check_counters()
    case.read(pm.STATUS)
    case.figure()

    # Rows of 16 peaks 6 px apart with 2 cycles of blanking come about 1.6 times as fast
    # as two lanes test them, so the peak queue refuses peaks. Each peak has one
    # candidate, the plane of its column, and resolves alone at VOTE_MARGIN 1, so its
    # words do not depend on which others were refused. The host must receive an
    # in-order subset of the model's peaks, and the counters must differ from the
    # model's by the number of peaks missing. The frame lasts about 1240 core cycles, in
    # which the tester takes at least 150 peaks, so at most 128 may be refused.
    case.step()
    case.write(pm.COUNTER_CLEAR, 0)
    case.configure(W_MIN=MERGE_W_MIN, W_MAX=MERGE_W_MAX, VOTE_MARGIN=1)
    burst = MergeScene(16, 112)
    for plane in range(pm.PLANES):
        burst.spots(8 + 6 * plane, 0, 15)
        burst.zone((0,), 6.25 + 6 * plane, 9.75 + 6 * plane, plane)
    case.load_planes(burst.plane_words((0,)), staged=True)
    case.subset(True)
    case.frame(burst.rows(case.model), blank=2)
    case.subset(False)
    case.read_refused(COUNTER["PEAKS_DROPPED"], 1, most=128)
    case.read_refused(COUNTER["PEAKS_TESTED"], -1)
    case.read(COUNTER["PEAKS_TESTED"] + 1)
    case.read_refused(COUNTER["BUSY_CYCLES"], -(pm.PLANES // LANES))
    case.read(COUNTER["BUSY_CYCLES"] + 1)
    for name in ("FIFO_OVERFLOWS", "IDS_EXHAUSTED", "FRAMES", "FRAMES_TRUNCATED", "ROWS_DROPPED"):
        case.read(COUNTER[name])
    return case


def reset_rst():
    case = Case("reset_rst", 202)
    rng = case.rng
    lines = dense_scene(rng, 100.0)
    setup(case, (0, 1), centers_of(lines))
    case.step()
    case.frame(rows_of(lines, rng, 32, 320))

    # rst_n in mid-frame, then an SPI write in the first core cycle after it
    def reset_now():
        case.step()
        case.wait_row(20, 50)
        case.reset_pulse(RESET_MIN)
        case.sync(0, 1)
        case.set_gap(0.0)
        case.write(pm.THRESHOLD, 0x50, model=False)
        case.set_gap(SPI_GAP_MIN)
        case.read(pm.THRESHOLD)
        case.read(pm.ID)
        case.check_latched_halves()
        case.check_registers()
        case.read(COUNTER["FRAMES"])
        case.set_gap(SPI_GAP_DEFAULT)

    case.frame(rows_of(lines, rng, 32, 320), events={20: reset_now}, drain=False)
    case.cut()

    # a frame that starts before CONTROL.enable is set again is ignored
    case.step()
    ignored = rows_of(lines, rng, 32, 320)
    case.ignored_frame(ignored)
    case.model.frame(ignored)
    case.wait_row(1)
    case.configure(W_MIN=W_LOW, W_MAX=W_HIGH, VOTE_MARGIN=4, CONTROL=pm.CONTROL_ENABLE)
    case.wait_camera()

    # the first two frames after the reset
    case.step()
    case.frame(rows_of(lines, rng, 32, 320))
    case.frame(rows_of(lines, rng, 32, 320))
    case.step()
    case.check_counters()

    # Test mode inside a frame: with scan_clk running, test_mode rises 30 pixel cycles
    # after row 12, while its peaks are still being tested and sent, and every clock root
    # takes scan_clk. 100 cycles of scan shift follow. rst_n falls while test_mode is
    # still 1 and ends after it has fallen, so that no functional cycle runs on the
    # shifted state. The line blanking lasts 15 us, because a line that arrives in test
    # mode reaches the linker while its segment table is held off, and the linker's own
    # checks then fail. Every coefficient must read back unchanged, and the frames after
    # the reset must match the model.
    case.step()

    def scan_now():
        case.wait_row(12, 30)
        case.test_mode(scan_clock=True)
        case.wait(400.0)
        case.test_mode(test=True, scan_clock=True)
        case.wait(2000.0)
        case.test_mode(test=True, shift=True, scan_clock=True)
        case.wait(4000.0)
        case.test_mode(test=True, scan_clock=True)
        case.wait(400.0)
        case.op(OP_RESET_LOW)
        case.wait(20.0)
        case.test_mode()
        case.reset_pulse(RESET_MIN)

    case.frame(rows_of(lines, rng, 32, 320), events={12: scan_now}, row_blanks={12: 1500}, drain=False)
    case.cut()
    case.step()
    case.check_latched_halves()
    case.check_registers()
    case.check_counters()
    for plane, band in sorted(case.model.coefficients):
        for index in range(4):
            case.read(coefficient_address(plane, band, index))
    case.configure(W_MIN=W_LOW, W_MAX=W_HIGH, VOTE_MARGIN=4, CONTROL=pm.CONTROL_ENABLE)
    case.step()
    case.frame(rows_of(lines, rng, 32, 320))
    case.frame(rows_of(lines, rng, 32, 320))
    case.step()
    case.check_counters()

    # Test mode in band 32, where the upper map SRAMs hold the cells. Row 527 has 16
    # close lines at the end of its line, so a backlog of its peaks is still being tested
    # when test_mode rises at the line end, and their map reads and writes fall in test
    # mode. The SRAM models fail the run on any access then. 512 narrow empty rows lead
    # to band 32, and the line blanking after row 527 lasts 15 us as above.
    case.step()
    case.load_planes(plane_words(case, (32,), centers_of(lines)))
    late_lines = dense_scene(rng, 196.0, spacing=(6.5, 7.0))
    tall = [blank_row(16)] * 512 + rows_of(lines, rng, 15, 320) + rows_of(late_lines, rng, 1, 320) \
        + rows_of(lines, rng, 2, 320)
    case.step()

    def scan_in_band_32():
        case.wait_row(527)
        case.test_mode(scan_clock=True)
        case.wait(40.0)
        case.test_mode(test=True, scan_clock=True)
        case.wait(2000.0)
        case.test_mode(test=True, shift=True, scan_clock=True)
        case.wait(4000.0)
        case.test_mode(test=True, scan_clock=True)
        case.wait(400.0)
        case.op(OP_RESET_LOW)
        case.wait(20.0)
        case.test_mode()
        case.reset_pulse(RESET_MIN)

    case.frame(tall, events={527: scan_in_band_32}, row_blanks={527: 1500}, drain=False)
    case.cut()
    case.step()
    case.check_latched_halves()
    case.check_registers()
    case.check_counters()
    for plane in range(pm.PLANES):
        for index in range(4):
            case.read(coefficient_address(plane, 32, index))
    return case


def reset_pixel():
    case = Case("reset_pixel", 303)
    rng = case.rng
    lines = dense_scene(rng, 140.0)
    setup(case, (0, 1), centers_of(lines))
    case.step()
    case.frame(rows_of(lines, rng, 32, 384))

    # pixel reset in the line blanking after row 20, with rows still being sent
    def reset_now():
        case.step()
        case.wait_row(20, 20)
        case.write(pm.CONTROL, pm.CONTROL_ENABLE | pm.CONTROL_PIXEL_RESET)
        case.read(pm.CONTROL)
        case.read(pm.THRESHOLD)
        case.read(pm.STATUS)

    case.frame(rows_of(lines, rng, 32, 384), events={20: reset_now}, row_blanks={20: 500}, drain=False)

    # a frame starting in the first pixel cycle after the clearing write is dropped whole
    case.step()
    dropped = case.descriptor(rows_of(lines, rng, 32, 384))
    case.arm(ARM_CAMERA, 31, 0.0, dropped[0])
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)
    case.camera_free = case.time + dropped[1]
    case.read(pm.CONTROL)
    case.wait_camera()
    case.drain()

    case.step()
    case.frame(rows_of(lines, rng, 32, 384))
    case.frame(rows_of(lines, rng, 32, 384))
    case.step()
    case.check_counters()
    return case


def reset_datapath():
    case = Case("reset_datapath", 404)
    rng = case.rng
    lines = dense_scene(rng, 90.0)
    setup(case, (0, 1), centers_of(lines))
    case.step()
    case.frame(rows_of(lines, rng, 32, 384))

    # datapath reset in mid-row 19, words still being sent
    def reset_now():
        case.step()
        case.wait_row(18, 100)
        case.write(pm.CONTROL, pm.CONTROL_ENABLE | pm.CONTROL_DATAPATH_RESET)
        case.wait(300.0)
        case.quiet(True)
        case.read(pm.CONTROL)
        case.read(pm.THRESHOLD)

    case.frame(rows_of(lines, rng, 32, 384), events={18: reset_now}, drain=False)
    case.cut()

    case.step()
    dropped = case.descriptor(rows_of(lines, rng, 32, 384))
    case.arm(ARM_CAMERA, 31, 0.0, dropped[0])
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)
    case.camera_free = case.time + dropped[1]
    case.wait_camera()
    case.quiet(False)
    case.write(pm.COUNTER_CLEAR, 0)
    case.check_latched_halves()

    # the first frame is scored against an empty map
    case.step()
    case.frame(rows_of(lines, rng, 32, 384))
    case.frame(rows_of(lines, rng, 32, 384))
    case.step()
    case.check_counters()
    return case


def spi_cs_aborts(case):
    # SPI frames that spi_cs_n ends early, in and between camera frames
    rng = case.rng
    lines = dense_scene(rng, 200.0)
    setup(case, (0, 1), centers_of(lines))

    def aborted_writes():
        case.step()
        case.wait_row(1, 10)
        for bits, address, check in ((1, pm.THRESHOLD, pm.THRESHOLD), (8, pm.CONTROL, pm.ID),
                                     (16, pm.THRESHOLD, pm.THRESHOLD), (24, pm.CONTROL, pm.CONTROL),
                                     (30, pm.W_MAX, pm.W_MAX), (31, pm.THRESHOLD, pm.THRESHOLD)):
            case.set_gap(SPI_GAP_DEFAULT)
            case.raw(bits, frame_bits(write_bits(address, 0x00FF if address != pm.CONTROL else 0x0006)))
            case.set_gap(SPI_GAP_MIN)
            case.read(check)

    def aborted_reads():
        case.step()
        case.wait_row(12, 10)
        for bits, check in ((12, pm.ID), (20, pm.VOTE_MARGIN), (30, pm.THRESHOLD), (39, pm.W_MIN)):
            case.set_gap(SPI_GAP_DEFAULT)
            case.raw(bits, frame_bits(read_bits(pm.W_MAX)), miso=2)
            case.set_gap(SPI_GAP_MIN)
            case.read(check)
        # bits after the last one are ignored
        case.set_gap(SPI_GAP_DEFAULT)
        case.raw(48, frame_bits(write_bits(pm.W_MIN, W_LOW) + word_bits(0x0003, 16)))
        case.set_gap(SPI_GAP_MIN)
        case.read(pm.W_MIN)
        case.read(pm.THRESHOLD)
        case.set_gap(SPI_GAP_DEFAULT)

    case.step()
    case.frame(rows_of(lines, rng, 32, 640), events={1: aborted_writes, 12: aborted_reads})

    # an aborted write, then a write in the next frame 80 ns later
    case.step()
    case.raw(31, frame_bits(write_bits(pm.VOTE_MARGIN, 0x3F)))
    case.set_gap(SPI_GAP_MIN)
    case.write(pm.VOTE_MARGIN, 6)
    case.read(pm.VOTE_MARGIN)
    case.set_gap(SPI_GAP_DEFAULT)
    case.frame(rows_of(lines, rng, 32, 640))

    # Frames of 128 edges carry a second access from edge 64 on. A bit count that wrapped
    # after 64 edges would serve it, although bits after the last one are ignored (interface, SPI).
    case.step()
    threshold = case.model.read_reg(pm.THRESHOLD)
    case.raw(128, frame_bits(write_bits(pm.W_MIN, W_LOW + 1) + [0] * 32 + write_bits(pm.THRESHOLD, threshold ^ 0x0011)))
    case.model.write_reg(pm.W_MIN, W_LOW + 1)
    case.set_gap(SPI_GAP_MIN)
    case.read(pm.W_MIN)
    case.read(pm.THRESHOLD)
    case.set_gap(SPI_GAP_DEFAULT)
    case.raw(128, frame_bits(read_bits(pm.W_MIN) + [0] * 24 + read_bits(pm.THRESHOLD)), miso=0, is_read=True,
             expected=W_LOW + 1)
    case.write(pm.W_MIN, W_LOW)
    case.read(pm.W_MIN)

    # unlisted and read-only addresses
    case.step()
    for address in (0x0000, 0x0009, 0x0010, 0x001F, 0x002A, 0x1000, 0x3FFF):
        case.write(address, 0x1234)
        case.read(address)
    case.write(pm.STATUS, 0x0003)
    case.read(pm.STATUS)
    case.check_registers()
    case.check_counters()


def reset_min():
    case = Case("reset_min", 606)
    rng = case.rng
    width = 256
    scene = random_scene(rng, width, 32)
    centers = sorted(rng.uniform(20, width - 20) for _ in range(pm.PLANES))
    registers = dict(THRESHOLD=rng.randint(24, 60), TOLERANCE=rng.randint(4, 40),
                     VOTE_MARGIN=rng.randint(2, 12), W_MIN=W_LOW, W_MAX=W_HIGH)
    case.step()
    case.configure(**registers)
    case.load_planes(plane_words(case, (0, 1), centers))
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)

    def restore():
        case.configure(**registers)
        case.write(pm.CONTROL, pm.CONTROL_ENABLE)

    # random traffic with host pauses
    case.step()
    case.host_pauses(12)
    case.frame(rows_of(scene, rng, 32, width))
    case.frame(rows_of(random_scene(rng, width, 32), rng, 32, width))

    # rst_n across the request toggle of a write
    case.step()
    for offset in range(16):
        case.arm(ARM_RESET, 31, 2.5 * offset, RESET_MIN)
        case.write(pm.THRESHOLD, 0x0040, model=False)
        case.model.reset()
        case.wait(150.0)
        case.read(pm.THRESHOLD)
        case.read(pm.CONTROL)

    # rst_n across the request and the reply of a read
    case.step()
    for edge in (15, 23):
        for offset in range(5):
            case.arm(ARM_RESET, edge, 7.5 * offset, RESET_MIN)
            case.raw(40, frame_bits(read_bits(pm.ID)), miso=2, is_read=True)
            case.model.reset()
            case.read(pm.ID)
            case.read(pm.CONTROL)

    # rst_n across pixel FIFO writes in mid-row
    case.step()
    for offset in range(4):
        restore()

        def reset_now(offset=offset):
            case.wait_row(2, 40)
            case.wait(2.5 * offset)
            case.reset_pulse(RESET_MIN)

        case.frame(rows_of(random_scene(rng, width, 8), rng, 8, width), events={2: reset_now}, drain=False)
        case.cut()

    # soft resets at their shortest, each from traffic, then checked frames
    restore()
    case.step()
    case.frame(rows_of(random_scene(rng, width, 32), rng, 32, width))
    for delay, control in ((0, pm.CONTROL_DATAPATH_RESET), (10, pm.CONTROL_DATAPATH_RESET | pm.CONTROL_PIXEL_RESET),
                           (20, pm.CONTROL_DATAPATH_RESET)):
        case.step()
        traffic = rows_of(random_scene(rng, width, 32), rng, 32, width)

        def soft_reset(control=control):
            case.wait_row(9, 60)
            case.write(pm.CONTROL, pm.CONTROL_ENABLE | control)

        case.frame(traffic, events={9: soft_reset}, drain=False)
        case.cut()
        dropped = case.descriptor(rows_of(scene, rng, 8, width))
        case.arm(ARM_CAMERA, 31, delay, dropped[0])
        case.write(pm.CONTROL, pm.CONTROL_ENABLE)
        case.camera_free = case.time + dropped[1]
        case.wait_camera()
        case.write(pm.COUNTER_CLEAR, 0)
        case.frame(rows_of(random_scene(rng, width, 32), rng, 32, width))

    # pixel reset alone in the zero tail of row 6
    case.step()
    tail = rows_of(random_scene(rng, 120, 32), rng, 32, 120)
    tail = [pixels + [0] * (width * 2 - len(pixels)) for pixels in tail]

    # The model applies the reset after row 6, which the chip ends at the reset: its
    # pixels beyond column 130 are 0, so the peaks do not depend on where it ends.
    def pixel_reset():
        case.wait_row(5, 16 + 90)
        case.write(pm.CONTROL, pm.CONTROL_ENABLE | pm.CONTROL_PIXEL_RESET)

    case.frame(tail, events={6: pixel_reset}, drain=False)
    dropped = case.descriptor(rows_of(scene, rng, 8, width))
    case.arm(ARM_CAMERA, 31, 5.0, dropped[0])
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)
    case.camera_free = case.time + dropped[1]
    case.wait_camera()
    case.drain()
    case.frame(rows_of(random_scene(rng, width, 32), rng, 32, width))

    # every reset together, then two checked frames
    case.step()
    case.write(pm.CONTROL, pm.CONTROL_ENABLE | pm.CONTROL_PIXEL_RESET | pm.CONTROL_DATAPATH_RESET)
    case.reset_pulse(RESET_MIN)
    case.set_gap(SPI_GAP_MIN)
    case.check_registers()
    case.set_gap(SPI_GAP_DEFAULT)
    restore()
    case.frame(rows_of(scene, rng, 32, width))
    case.frame(rows_of(scene, rng, 32, width))
    case.check_counters()
    return case


def reset_spi_bits():
    case = Case("reset_spi_bits", 707)
    spi_cs_aborts(case)

    targets = ((pm.THRESHOLD, 0x0077), (pm.W_MIN, 0x1234), (pm.W_MAX, 0x0F0F), (pm.TOLERANCE, 0x0055),
               (pm.VOTE_MARGIN, 0x002A), (pm.CONTROL, 0x0001), (coefficient_address(0, 63, 3), 0xBEEF))
    case.step()
    case.model.load_plane(0, 63, 0x1111, 0x2222, 0x3333, 0x4444)
    for index, value in enumerate((0x1111, 0x2222, 0x3333, 0x4444)):
        case.write(coefficient_address(0, 63, index), value, model=False)

    # A read of CONTROL whose tail, from the bit after the reset ends, is a full write
    # frame. Every bit position of the frame is covered, and some with the write one bit
    # later. rst_n also rises just before edge 0.
    positions = [(-1, 0)] + [(edge, 1) for edge in range(40)] + [(edge, 2) for edge in (0, 5, 15, 23, 31, 38)]
    for number, (edge, lag) in enumerate(positions):
        address, value = targets[number % len(targets)]
        head = read_bits(pm.CONTROL)[:edge + lag] if edge >= 0 else []
        bits = head + write_bits(address, value)
        bits += [0] * max(0, 40 - len(bits))
        if number % 8 == 0:
            case.step()
        case.op(OP_RESET_LOW)
        case.wait(60.0)
        case.raw(len(bits), frame_bits(bits), reset_edge=edge, miso=1)
        case.model.reset()
        case.set_gap(SPI_GAP_MIN)
        case.read(address)
        case.set_gap(SPI_GAP_DEFAULT)
        for other in RW_REGISTERS:
            if other != address:
                case.read(other)

    # an SPI frame that starts in the first core cycle after rst_n rises
    case.step()
    case.reset_pulse(RESET_MIN)
    case.sync(0, 1)
    case.set_gap(0.0)
    case.write(pm.THRESHOLD, 0x0066, model=False)
    case.set_gap(SPI_GAP_MIN)
    case.check_registers()
    for index in range(4):
        case.read(coefficient_address(0, 63, index))

    # and later frames are served
    case.step()
    case.set_gap(SPI_GAP_DEFAULT)
    for address, value in targets[:5]:
        case.write(address, value)
        case.read(address)
    case.read(pm.ID)
    return case


# SEGMENT MERGES
MERGE_W_MIN = 1000
MERGE_W_MAX = 1024
SPOT = (60, 130, 200, 130, 60)

# The two peaks of this shape lean towards each other (u = 16c + 23 and 16c + 73), so a
# single peak at c + 3 in the next row is within 2 px of both and merges their segments.
PAIR = (200, 199, 198, 190, 198, 199, 200)


MERGE_KINDS = ("unresolved, no votes", "unresolved, equal labels", "unresolved, equal labels, saturating",
               "unresolved, first larger", "unresolved, second larger", "unresolved, tie",
               "resolved first, unresolved second", "unresolved first, resolved second")
KEPT_APART = ("resolved, same label (kept apart)", "resolved, different labels (kept apart)")


def merge_kind(first, second):
    if first.resolved and second.resolved:
        return KEPT_APART[0] if first.label == second.label else KEPT_APART[1]
    if first.resolved:
        return "resolved first, unresolved second"
    if second.resolved:
        return "unresolved first, resolved second"
    if first.count == 0 and second.count == 0:
        return "unresolved, no votes"
    if first.label == second.label:
        if first.count + second.count > pm.COUNT_MAX:
            return "unresolved, equal labels, saturating"
        return "unresolved, equal labels"
    if first.count == second.count:
        return "unresolved, tie"
    return "unresolved, first larger" if first.count > second.count else "unresolved, second larger"


class MergeCountingModel(pm.PleModel):
    # Counts the meetings of two roots by rule, the references that each child holds when
    # it is merged, and the hops of every find. The linking itself is the reference model's.
    def __init__(self, lanes=4):
        super().__init__(lanes)
        self.merges = collections.Counter()
        self.hops = collections.Counter()
        self.child_refs = []
        self.children = []

    def _merge(self, x, y):
        kind = merge_kind(self.segments[x], self.segments[y])
        self.merges[kind] += 1
        parent = super()._merge(x, y)
        if self.segments[x].parent != x or self.segments[y].parent != y:
            child = y if parent == x else x
            self.child_refs.append(self.segments[child].refs)
            self.children.append((child, parent, self.segments[child].refs, self.segments[parent].refs))
        return parent

    def find(self, ident):
        hops = 0
        while self.segments[ident].parent != ident:
            ident = self.segments[ident].parent
            hops += 1
        self.hops[hops] += 1
        return ident


class MergeScene:
    # Peaks drawn as symmetric spots and inward pairs, with plane zones in which exactly
    # one plane is a candidate, so every vote is known from the column.
    def __init__(self, rows, width):
        self.features = [[] for _ in range(rows)]
        self.width = width
        self.zones = {}

    def spots(self, column, first, last):
        for row in range(first, last + 1):
            self.features[row].append((column, SPOT))

    def pair(self, row, column):
        self.features[row].append((column, PAIR))

    def zone(self, bands, first_column, last_column, plane):
        if plane is None:
            return
        for band in bands:
            low, high = self.zones.get((plane, band), (first_column, last_column))
            self.zones[(plane, band)] = (min(low, first_column), max(high, last_column))

    def rows(self, model):
        rows = []
        for features in self.features:
            pixels = blank_row(self.width)
            for column, shape in features:
                first = column - 2 if shape is SPOT else column
                for offset, value in enumerate(shape):
                    pixels[first + offset] = max(pixels[first + offset], value)
            peaks = len(features) + sum(1 for _, shape in features if shape is PAIR)
            assert len(model.peaks_of_row(pixels)) == peaks, "features of a merge scene overlap"
            rows.append(pixels)
        return rows

    def plane_words(self, bands):
        # w = a + slope * u / 65536 falls from MERGE_W_MAX at the zone's left edge to MERGE_W_MIN at its right
        for band in bands:
            spans = sorted(span for (plane, zone_band), span in self.zones.items() if zone_band == band)
            assert all(left[1] < right[0] for left, right in zip(spans, spans[1:])), "plane zones overlap"
        words = {(plane, band): (0, 0, 0, 0) for plane in range(pm.PLANES) for band in bands}
        span = MERGE_W_MAX - MERGE_W_MIN
        for (plane, band), (first_column, last_column) in self.zones.items():
            low, high = round(16 * first_column), round(16 * last_column)
            slope = -min(32768, -(-span * 65536 // (high - low)))
            a = round((MERGE_W_MIN + MERGE_W_MAX) / 2 - (low + high) / 2 * slope / 65536)
            words[(plane, band)] = (a & 0xFFFF, slope & 0xFFFF, 0, 0)
        return words


def meeting(scene, column, starts, row, last, planes=(None, None), bands=(0, 1, 2)):
    # lines at column and column + 6 pair up in row - 1 and merge at column + 3 in row;
    # bands may be given for each line
    line_bands = bands if isinstance(bands[0], tuple) else (bands, bands)
    for offset, start, plane, zone_bands in zip((0, 6), starts, planes, line_bands):
        scene.spots(column + offset, start, row - 2)
        scene.zone(zone_bands, column + offset - 1.75, column + offset + 1.75, plane)
    scene.pair(row - 1, column)
    scene.spots(column + 3, row, last)


def zipper(scene, column, starts, row, last, planes, bands=(0, 1, 2)):
    # The two right-hand lines merge first, then every line on the left takes the merged
    # line in turn, so the oldest child ends len(starts) - 1 hops from the root.
    count = len(starts)
    merge_rows = [row + 4 * stage for stage in range(count - 1)]
    for index, start in enumerate(starts):
        pair_row = merge_rows[max(0, count - 2 - index)] - 1
        scene.spots(column + 6 * index, start, pair_row - 1)
        scene.zone(bands, column + 6 * index - 1.75, column + 6 * index + 1.75, planes[index])
    for stage, merge_row in enumerate(merge_rows):
        left = column + 6 * (count - 2 - stage)
        scene.pair(merge_row - 1, left)
        if stage < count - 2:
            scene.spots(left + 3, merge_row, merge_row)
            scene.spots(left + 1, merge_row + 1, merge_row + 1)
            scene.spots(left, merge_row + 2, merge_row + 2)
        else:
            scene.spots(left + 3, merge_row, last)


def split_pair(scene, column, rows, last, plane):
    # Q at column + 3 and S at column + 15 split into branches 6 px apart in row 1. A line
    # at column - 6 takes Q's left branch at rows[0], and Q's right branch meets S's left
    # one at rows[1], so S becomes a child while all its rows are held. Votes come in
    # band 0 only, so the last merge alone decides whether the tree resolves.
    first, second = rows
    for center in (column, column + 12):
        scene.spots(center + 3, 0, 0)
        scene.pair(1, center)
    scene.spots(column - 6, 0, first - 2)
    scene.spots(column, 2, first - 2)
    scene.pair(first - 1, column - 6)
    scene.spots(column - 3, first, last)
    scene.spots(column + 6, 2, second - 2)
    scene.spots(column + 12, 2, second - 2)
    scene.spots(column + 18, 2, last)
    scene.pair(second - 1, column + 6)
    scene.spots(column + 9, second, last)
    scene.zone((0,), column - 7.75, column + 19.75, plane)


def split_meets(scene, column, starts, row, last, planes, bands=(0, 1, 2)):
    # X splits into column and column + 6 and its right branch meets Y at column + 12,
    # so the child keeps a branch in the row registers left of the merge
    scene.spots(column + 3, starts[0], starts[0])
    scene.pair(starts[0] + 1, column)
    scene.spots(column, starts[0] + 2, last)
    scene.spots(column + 6, starts[0] + 2, row - 2)
    scene.spots(column + 12, starts[1], row - 2)
    scene.pair(row - 1, column + 6)
    scene.spots(column + 9, row, last)
    scene.zone(bands, column - 1.75, column + 7.75, planes[0])
    scene.zone(bands, column + 10.25, column + 13.75, planes[1])


def double_meeting(scene, column, starts, row):
    # X at column and Y at column + 12 split into two branches 6 px apart in the row after
    # they start. X's right branch and Y's left one pair up in row - 1 and merge in row,
    # where every branch ends.
    for center, start in zip((column, column + 12), starts):
        scene.spots(center, start, start)
        scene.pair(start + 1, center - 3)
    scene.spots(column - 3, starts[0] + 2, row)
    scene.spots(column + 3, starts[0] + 2, row - 2)
    scene.spots(column + 9, starts[1] + 2, row - 2)
    scene.spots(column + 15, starts[1] + 2, row)
    scene.pair(row - 1, column + 3)
    scene.spots(column + 6, row, row)


# Branch columns of a line that splits into 2, 4 and 8 branches, each split followed by
# a row in place and by rows that move the branches apart by 2 px at most
FAN = ((0,), "pair", (-3, 3), (-5, 5), (-6, 6), "pair", (-9, -3, 3, 9), (-11, -5, 5, 11), (-13, -6, 6, 13),
       (-15, -6, 6, 15), (-17, -6, 6, 17), (-18, -6, 6, 18), "pair", (-21, -15, -9, -3, 3, 9, 15, 21))


def fan_meeting(scene, column, row):
    # The fan starts in row 0 and has 8 branches from row 13 on. A line 6 px left of its
    # leftmost branch starts in row 1, the two pair up in row - 1 and merge in row, where
    # every branch ends.
    branches = FAN[0]
    for offset in range(row + 1):
        step = FAN[min(offset, len(FAN) - 1)]
        if step == "pair":
            for center in branches:
                scene.pair(offset, column + center - 3)
            branches = FAN[offset + 1]
        elif offset == row - 1:
            scene.pair(offset, column - 27)
            for center in step[1:]:
                scene.spots(column + center, offset, offset)
        elif offset == row:
            scene.spots(column - 24, offset, offset)
            for center in step[1:]:
                scene.spots(column + center, offset, offset)
        else:
            branches = step
            for center in step:
                scene.spots(column + center, offset, offset)
    scene.spots(column - 27, 1, row - 2)


def fresh_spots(scene, column, first, last, plane):
    # one-row segments, 6 px apart from row to row so that none links to the last
    for row in range(first, last + 1):
        scene.spots(column + 6 * (row % 2), row, row)
    scene.zone((0, 1, 2), column - 1.75, column + 7.75, plane)


def merge_scenes():
    # all unresolved (VOTE_MARGIN 63): votes combine along chains of merges
    chains = MergeScene(34, 160)
    zipper(chains, 10, (4, 2, 0, 0), 8, 33, (1, 2, 2, 3))
    zipper(chains, 45, (0, 0, 2, 0), 8, 33, (None, 4, None, 5))
    zipper(chains, 80, (0, 3, 1, 5), 9, 33, (6, 7, 8, 8))

    # A child of 33 references whose votes saturate the parent's count at 63, so the
    # tree resolves at the merge and its rows leave at once, none of them forced.
    saturating = MergeScene(40, 64)
    split_pair(saturating, 20, (8, 17), 39, 9)

    # Lines from row 0 are frozen by the forced release at row 30, and lines from row 6
    # or 8 are not yet, so frozen roots meet unresolved ones after row 30. Votes in band
    # 0 only give the frozen roots 16.
    frozen = MergeScene(40, 160)
    meeting(frozen, 10, (0, 6), 33, 39, (1, 2), ((0,), (0, 1, 2)))
    meeting(frozen, 30, (6, 0), 33, 39, (3, 4), ((0, 1, 2), (0,)))
    meeting(frozen, 50, (0, 0), 32, 39, (5, 5), ((0,), (0,)))
    meeting(frozen, 70, (0, 0), 33, 39, (6, 7), ((0,), (0,)))
    meeting(frozen, 90, (0, 8), 34, 39, (None, 8))
    meeting(frozen, 110, (8, 0), 35, 39, (9, None))
    frozen.spots(130, 6, 39)

    # the parent from row 6 takes first_row 0 from its child, so rows 0 to 5 are forced
    oldest = MergeScene(40, 64)
    meeting(oldest, 20, (6, 0), 10, 39)

    # resolved by the vote (VOTE_MARGIN 3); the line at column 6 holds every row to the end
    voted = MergeScene(30, 224)
    voted.spots(6, 0, 29)
    meeting(voted, 16, (0, 10), 12, 13, (1, 2), (0,))
    meeting(voted, 32, (10, 0), 12, 13, (3, 4), (0,))
    meeting(voted, 48, (0, 2), 11, 13, (5, 5), (0,))
    meeting(voted, 64, (0, 0), 12, 13, (6, 7), (0,))
    meeting(voted, 80, (9, 10), 11, 13, (8, 8), (0,))
    meeting(voted, 96, (10, 10), 12, 13, (9, 10), (0,))
    meeting(voted, 112, (10, 11), 12, 13, (11, 12), (0,))
    zipper(voted, 40, (16, 17, 17), 21, 29, (14, None, None), (1,))
    meeting(voted, 70, (21, 20), 22, 29, (15, 0), (1,))
    meeting(voted, 96, (18, 18), 20, 25, (1, 2), (1,))

    # The unresolved child keeps a branch left of the merge for 35 rows. It must join the
    # resolved parent, or its rows would be held and forced.
    rewritten = MergeScene(44, 64)
    split_meets(rewritten, 20, (0, 0), 8, 43, (None, 13))
    return ((chains, 63, (0, 1, 2)), (saturating, 63, (0, 1, 2)), (frozen, 63, (0, 1, 2)), (oldest, 63, (0, 1, 2)),
            (voted, 3, (0, 1)), (rewritten, 3, (0, 1, 2)))


def r1_meeting():
    case = Case("r1_meeting", 808, MergeCountingModel)
    rng = case.rng
    lines = dense_scene(rng, 8.0, spacing=(6.9, 7.2), slope=0.2)
    setup(case, (0, 1), centers_of(lines), vote_margin=1)
    case.host_ready(1)
    for index in range(3):
        case.step()
        scene = dense_scene(rng, 8.0 + rng.uniform(-2.0, 2.0), spacing=(6.9, 7.2), slope=0.2)
        # two neighbours run together for a few rows
        scene[5]["slope"] = 0.9
        scene[5]["last"] = 9
        # 128-pixel rows of 16 peaks need 16 * 16 / LANES tester cycles, so the line
        # blanking keeps the row rate within the tester's at either lane count
        case.frame(rows_of(scene, rng, 32, 128), blank=16 + 16 * 16 // LANES, drain=False, wait=False)
    case.wait_camera()
    case.drain()

    # Segment merges. The model counts 26 merges in these frames: 2 of unresolved roots
    # without votes, 4 with equal labels and 1 more whose counts saturate, 3 where the
    # first root has the larger count, 5 where the second has, 3 ties, 4 of a resolved
    # first root with an unresolved second and 4 the other way round. Two resolved roots
    # never merge, and four such meetings are kept apart, two with the same label and two
    # with different labels. The largest child holds 33 references, and 20 finds take 3
    # hops and 38 take 2.
    case.configure(W_MIN=MERGE_W_MIN, W_MAX=MERGE_W_MAX)
    for scene, margin, bands in merge_scenes():
        case.step()
        words = scene.plane_words(bands)
        loaded = case.model.coefficients
        case.load_planes({key: word for key, word in words.items()
                          if loaded.get(key) != sum(value << (16 * index) for index, value in enumerate(word))})
        case.write(pm.VOTE_MARGIN, margin)
        case.frame(scene.rows(case.model), blank=16 + 16 * 16 // LANES)
    merges = case.model.merges
    assert all(merges[kind] for kind in MERGE_KINDS + KEPT_APART), merges
    assert sum(merges[kind] for kind in MERGE_KINDS) >= 20, merges
    assert max(case.model.child_refs) >= 32 and max(case.model.hops) >= 3, case.model.child_refs

    # A merge that moves the tree's first row back, with a later peak of the same row on
    # the child's other branch. X starts in row 0 at 20 px. Y starts in row 4 at 29 px and
    # splits in row 5, and its left branch meets X in row 10, where X becomes the parent
    # with first row 0. Y's right branch at 32 px goes on alone, and its entries must
    # carry first row 0 from the merge on. Votes come in band 1 only, so X's rows 0 to 3
    # are held until row 0 is forced and then leave with plane 5. Taken from Y's first
    # row 4, they would leave before any vote, unlabeled.
    case.step()
    scene = MergeScene(40, 64)
    scene.spots(20, 0, 8)
    scene.spots(29, 4, 4)
    scene.pair(5, 26)
    scene.spots(26, 6, 8)
    scene.spots(32, 6, 39)
    scene.pair(9, 20)
    scene.spots(23, 10, 10)
    scene.zone((1,), 30.25, 33.75, 5)
    words = scene.plane_words((0, 1, 2))
    loaded = case.model.coefficients
    case.load_planes({key: word for key, word in words.items()
                      if loaded.get(key) != sum(value << (16 * index) for index, value in enumerate(word))})
    case.write(pm.VOTE_MARGIN, 63)
    peaks = pm.decode(case.frame(scene.rows(case.model), blank=16 + 16 * 16 // LANES))
    assert all(peak["label"] == 5 and not peak["unlabeled"] for peak in peaks if peak["row"] < 4), peaks[:6]

    case.step()
    case.check_counters()
    return case


def host_pause():
    case = Case("host_pause", 909)
    rng = case.rng
    lines = dense_scene(rng, 300.0)
    centers = centers_of(lines)
    setup(case, (0, 1), centers)

    # Band 2 gives each line the plane of the line five places to its right, so a line
    # changes plane where it crosses row 32.
    case.load_planes(plane_words(case, (2,), centers[5:] + centers[:5]))

    # short pauses: nothing is lost, every word compared
    case.step()
    case.host_pauses(20)
    case.frame(rows_of(lines, rng, 32, 512))

    def long_stop():
        case.wait_row(9, 10)
        case.host_ready(0)
        case.wait(4000.0)
        case.host_ready(1)

    case.frame(rows_of(lines, rng, 32, 512), events={9: long_stop}, row_blanks={9: 600})

    # A pause from before the frame start to the blanking after row 33. Rows 0 to 31 fill
    # every slot, rows 32 and 33 find their slots unsent and are dropped, and row 34 is
    # stored with the gap flag. Row 34's first peak comes about 12 us after the host
    # resumes, and the chip needs about 2.2 us to send rows 0 to 2, so rows 34 and later
    # are kept. The check relies on that margin: every word is compared with the model
    # driven with exactly rows 32 and 33 dropped, ROWS_DROPPED must be 2, and the ready
    # protocol is checked throughout. Drops at other pause lengths are not tried.
    # Row 34's peaks lie within 2 px of row 31's but belong to other planes in band 2.
    # The dropped rows end every segment, so they start new ones and take their own
    # planes; joined to row 31's resolved segments they would leave with the old labels.
    case.step()
    case.host_ready(0)
    scene = dense_scene(rng, 300.0 + rng.uniform(-3.0, 3.0))
    rows = rows_of(scene, rng, 48, 768)

    def resume():
        case.wait_row(33, 10)
        case.host_ready(1)

    words = case.frame(rows, events={33: resume}, dropped={32, 33}, row_blanks={33: 1000})
    gaps = [word for fs, word in words[1::3] if word & 1]
    assert gaps and all(word >> 6 == 34 for word in gaps), "the gap flag must be on row 34"
    peaks = pm.decode(words)
    before = [peak for peak in peaks if peak["row"] == 31]
    after = [peak for peak in peaks if peak["row"] == 34]
    relabeled = [peak for peak in after
                 if any(abs(peak["u"] - old["u"]) <= pm.MATCH_WINDOW and peak["label"] != old["label"]
                        and not old["unlabeled"] for old in before)]
    assert len(relabeled) >= 12, "row 34 must differ in plane from the row 31 peaks beside it"

    case.step()
    case.host_pauses(6)
    case.frame(rows_of(scene, rng, 32, 512))
    case.step()
    case.read_nonzero(COUNTER["ROWS_DROPPED"])
    case.check_counters()

    # A resolved label is final. A line at column 100 votes plane 3 in rows 12 to 15,
    # which resolves it at VOTE_MARGIN 4, then plane 5 in rows 16 to 24. Rows 12 to 15
    # must leave with label 3 whether they are sent at once, after a host pause past the
    # frame end, or after an unresolved line without candidates has held them to row 29.
    # Fewer than 32 rows have peaks, so nothing is dropped.
    case.step()
    case.host_ready(1)
    case.write(pm.VOTE_MARGIN, 4)
    case.load_planes({(3, 0): plane_word(100.0, 10.0, W_LOW, W_HIGH),
                      (5, 1): plane_word(100.0, 10.0, W_LOW, W_HIGH)})
    held = line(200.0, 0.0, 190, first=11, last=28)
    for late, holder in ((False, False), (True, False), (False, True)):
        scene = [line(100.0, 0.0, 200, first=12, last=24)] + ([held] if holder else [])
        rows = rows_of(scene, rng, 32, 256, jitter=0.1)
        if late:
            case.host_ready(0)
        words = case.frame(rows, drain=False)
        if late:
            case.host_ready(1)
        case.drain()
        voted = [peak for peak in pm.decode(words) if abs(peak["u"] - 1600) <= 64]
        assert [peak["row"] for peak in voted] == list(range(12, 25))
        assert all(peak["label"] == 3 and not peak["unlabeled"] and not peak["provisional"] for peak in voted)

    # Two resolved roots never merge. At VOTE_MARGIN 0 every root resolves when it is
    # made, so a line without candidates (count 0) and a line voting plane 0 (count 1)
    # have the same label and meet in row 7, once with each on the left. If they merged,
    # the child's rows would take the parent's count if they were sent after the merge
    # (host paused through the frame) but not if sent before (host ready).
    case.step()
    case.configure(W_MIN=MERGE_W_MIN, W_MAX=MERGE_W_MAX, VOTE_MARGIN=0)
    resolved = MergeScene(12, 96)
    meeting(resolved, 20, (0, 0), 7, 11, (None, 0), (0,))
    meeting(resolved, 60, (0, 0), 7, 11, (0, None), (0,))
    case.load_planes(resolved.plane_words((0,)), staged=True)
    sent = []
    for late in (False, True):
        case.host_ready(0 if late else 1)
        sent.append(case.frame(resolved.rows(case.model), drain=False))
        case.host_ready(1)
        case.drain()
    assert sent[0] == sent[1]
    case.check_counters()

    # Rows across frame starts with the host ready, from reset
    row_slots(case)
    return case


def row_slots(case):
    # Rows of 16 peaks at the same columns, with W_MIN above W_MAX so that no plane is a
    # candidate. Rows take the buffer's slots in turn, so a frame's first rows find free
    # slots while the host is still sending the last frame's rows. Slots taken by row number
    # would put each frame's row 0 in slot 0, which the rows of the frame before can still
    # hold unsent.
    case.step()
    case.reset_pulse()
    case.wait(200.0)
    case.host_ready(1)
    case.configure(W_MIN=1, W_MAX=0)
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)
    pixels = [5] * 100
    for column in range(4, 100, 6):
        pixels[column] = 200
    assert len(case.model.peaks_of_row(pixels)) == 16

    # Frames of one row, whose lines start 150 cycles apart. At VOTE_MARGIN 0 every root
    # resolves when it is made. A row's 48 words leave from about 1.6 us after its line
    # starts and take 765 ns, and the next frame's row is stored in that time.
    case.step()
    case.write(pm.VOTE_MARGIN, 0)
    words = []
    for _ in range(20):
        words += case.frame([pixels], start_blank=4, exact_start=True, blank=56, end_blank=39, drain=False,
                            wait=False)
    assert len(pm.decode(words)) == 320
    case.wait_camera()
    case.drain()
    case.check_counters()

    # Frames of 40 rows at a line period of 160 cycles, with 200 cycles of cam_fv low between
    # them. At VOTE_MARGIN 63 no segment resolves, and rows 0 to 30 wait until row 0 is
    # forced at the end of row 30. About 18 of a frame's rows are still unsent when the next
    # frame's first row is stored.
    case.step()
    case.write(pm.COUNTER_CLEAR, 0)
    case.write(pm.VOTE_MARGIN, 63)
    words = []
    for _ in range(3):
        words += case.frame([pixels] * 40, start_blank=4, exact_start=True, blank=110, row_blanks={39: 114},
                            end_blank=199, drain=False, wait=False)
    peaks = pm.decode(words)
    assert len(peaks) == 1920
    assert [peak["row"] for peak in peaks if peak["provisional"]] == [0] * 48
    case.wait_camera()
    case.drain()
    case.check_counters()


class LeakingModel(MergeCountingModel):
    # A merged child that is never freed and keeps its reference on the parent, so each
    # merge loses two ids. Used only to show that the merge frame would run out of ids.
    def _merge(self, x, y):
        parent = super()._merge(x, y)
        child = y if parent == x else x
        if self.segments[child].parent == parent and not self.free[child]:
            self.segments[child].closed = False
        return parent


def thick_lines(rng, rows, lanes, planes):
    # Each lane repeats a thick line: an inward pair (two new segments), then one spot
    # between them for 4 to 45 rows, which merges the pair and carries the line on, then
    # an empty row that ends it. Pairs are put off while a row would exceed 16 peaks.
    scene = MergeScene(rows, 16 * lanes + 16)
    next_pair = [rng.randint(0, 6) for _ in range(lanes)]
    busy = [0] * rows
    for lane in range(lanes):
        scene.zone(range((rows + 15) // 16), 16 * lane + 6.25, 16 * lane + 15.75, planes[lane])
    merges = 0
    for row in range(rows):
        for lane in rng.sample(range(lanes), lanes):
            if next_pair[lane] != row or row + 2 > rows:
                continue
            length = rng.randint(4, 10) if rng.random() < 0.75 else rng.randint(20, 45)
            last = min(rows - 1, row + length)
            if busy[row] + 2 > pm.PEAKS_PER_ROW or any(busy[k] >= pm.PEAKS_PER_ROW for k in range(row + 1, last + 1)):
                next_pair[lane] = row + 1
                continue
            column = 16 * lane + 8
            scene.pair(row, column)
            scene.spots(column + 3, row + 1, last)
            busy[row] += 2
            for k in range(row + 1, last + 1):
                busy[k] += 1
            next_pair[lane] = last + 2
            merges += 1
    return scene, merges


def id_recycle():
    case = Case("id_recycle", 1010, MergeCountingModel)
    rng = case.rng
    centers = [60.0 + 9.0 * plane for plane in range(pm.PLANES)]
    setup(case, (0, 1, 2), centers, vote_margin=63)
    case.host_ready(1)

    # steep lines never link, so every peak takes a new id, 512 in the frame
    case.step()
    steep = [line(40.0 + 7.0 * index, 3.5 + rng.uniform(-0.05, 0.05), rng.randint(120, 230))
             for index in range(16)]
    case.frame(rows_of(steep, rng, 32, 384, jitter=0.1))

    # long vertical lines that never reach the margin are forced out at 30 rows
    case.step()
    scene = [line(60.0 + 40.0 * index, rng.uniform(-0.2, 0.2), 200, first=5 * index) for index in range(4)]
    scene += [line(250.0 + 9.0 * index, 3.3, 150) for index in range(3)]
    case.host_pauses(8)
    case.frame(rows_of(scene, rng, 48, 384, jitter=0.1))
    case.write(pm.VOTE_MARGIN, 3)
    case.frame(rows_of(scene, rng, 48, 384, jitter=0.1))

    # Ids run out while vertical lines that never resolve hold every row. The second
    # vertical line takes the last id at row 17, leftmost, so the steep peaks after it are
    # stored alone. Row 17 is forced out at row 47 into an idle output stage, and its
    # first peaks then enter the reciprocal on consecutive cycles.
    case.step()
    case.host_ready(1)
    case.load_planes(plane_words(case, (3,), centers))
    case.write(pm.VOTE_MARGIN, 63)
    rows = []
    for row in range(52):
        pixels = blank_row(384)
        if row >= 17:
            add_spot(pixels, 20.0 + rng.uniform(-0.1, 0.1), 220)
        steep = 13 if row == 16 else 14 if 17 <= row <= 30 else 15
        for index in range(steep):
            add_spot(pixels, 45.0 + (20.0 * index + 3.4 * row) % 300.0, rng.randint(150, 230))
        if row <= 30:
            add_spot(pixels, 370.0 + rng.uniform(-0.1, 0.1), 220)
        rows.append(pixels)
    case.frame(rows, row_blanks={47: 3000})
    case.step()
    case.check_counters()

    # Several hundred merges of thick lines in one frame, most of them resolved at the
    # merge (VOTE_MARGIN 2) so that the child's peaks leave while the merged line goes
    # on. Lane 11 has no candidates, so its lines stay unresolved and hold every row
    # behind them until they close or are forced. Every merge frees both ids in the end,
    # so IDS_EXHAUSTED stays 0 here and in the next frame, whose 512 one-row segments
    # need ids recycled all the time.
    case.step()
    case.write(pm.COUNTER_CLEAR, 0)
    case.configure(W_MIN=MERGE_W_MIN, W_MAX=MERGE_W_MAX, VOTE_MARGIN=2)
    planes = list(range(11)) + [None]
    scene, merges = thick_lines(rng, 352, 12, planes)
    assert merges >= 250, merges
    case.set_gap(SPI_GAP_MIN)
    case.load_planes(scene.plane_words(range(352 // 16)), staged=True)
    case.set_gap(SPI_GAP_DEFAULT)
    fresh = MergeScene(32, 208)
    for row in range(32):
        for index in range(16):
            fresh.spots(8 + 12 * index + 6 * (row % 2), row, row)
    frames = (scene.rows(case.model), fresh.rows(case.model))

    leaking = copy.deepcopy(case.model)
    leaking.__class__ = LeakingModel
    for rows in frames:
        leaking.frame(rows)
    assert leaking.counters["IDS_EXHAUSTED"] > 0, "the merge frame must need its merged ids back"

    merged = sum(case.model.merges[kind] for kind in MERGE_KINDS)
    case.frame(frames[0], blank=20)
    assert sum(case.model.merges[kind] for kind in MERGE_KINDS) - merged == merges
    case.read(COUNTER["IDS_EXHAUSTED"])
    case.frame(frames[1], blank=20)
    case.read(COUNTER["IDS_EXHAUSTED"])
    assert case.model.counters["IDS_EXHAUSTED"] == 0
    case.check_counters()

    # A merge child that holds many references is freed only when its last peak has been
    # sent. Each frame below starts with every id free, so the child has the lowest id in
    # use, and from the merge on a one-row segment of plane 7 starts in every row. An id
    # freed early would go to one of these while the child's peaks still wait, and those
    # peaks would leave with label 7. Lines of two branches meet when each holds 34 to 36
    # references, first with the right one as the child and then, with the right one
    # resolved, the left one. Lines of eight branches give children of 117 and 165
    # references, so that reference bits 5, 6 and 7 are each set in some child.
    case.step()
    case.write(pm.COUNTER_CLEAR, 0)
    right = MergeScene(36, 128)
    double_meeting(right, 30, (1, 0), 18)
    left = MergeScene(36, 128)
    double_meeting(left, 30, (0, 1), 18)
    left.zone((0, 1, 2), 37.25, 46.75, 3)
    scenes = [(right, 18, 63), (left, 18, 10)]
    for row in (22, 28):
        scenes.append((MergeScene(row + 18, 128), row, 63))
        fan_meeting(scenes[-1][0], 40, row)
    bits = set()
    for scene, row, margin in scenes:
        fresh_spots(scene, 80, row + 1, len(scene.features) - 1, 7)
        words = scene.plane_words((0, 1, 2))
        loaded = case.model.coefficients
        case.load_planes({key: word for key, word in words.items()
                          if loaded.get(key) != sum(value << (16 * index) for index, value in enumerate(word))})
        case.write(pm.VOTE_MARGIN, margin)
        merged = len(case.model.children)
        peaks = pm.decode(case.frame(scene.rows(case.model)))
        (child, parent, refs, parent_refs), = case.model.children[merged:]
        assert (child, parent) == (1, 2), case.model.children[merged:]
        assert row != 18 or refs >> 5 & 1 and parent_refs >> 5 & 1
        assert all(peak["label"] == 7 for peak in peaks if peak["row"] > row)
        assert all(peak["label"] != 7 for peak in peaks if peak["row"] <= row)
        bits |= {bit for bit in range(5, 10) if refs >> bit & 1 and refs & ((1 << bit) - 1)}
    assert bits == {5, 6, 7}, bits
    case.read(COUNTER["IDS_EXHAUSTED"])
    late_free(case, 16.5)
    return case


def late_free(case, column):
    # A forced row frees id 191 while every lower id but 184 to 190 is in use, and the
    # next row's first new segments are linked in the same cycles (Segment linking and
    # labels). Rows 0 to 26 take ids 1 to 190 and are forced out at row 30, rows 31 to 56
    # take the low ids again, and row 27, whose leftmost new segment has id 191, is held
    # by a vertical line from row 27 until row 57. A free that showed another id in use
    # as free would give it to one of row 58's first peaks.
    rng = case.rng
    case.step()
    case.write(pm.VOTE_MARGIN, 63)
    rows = []
    for row in range(62):
        pixels = blank_row(400)
        if row == 58:
            for index in range(4):
                add_spot(pixels, column + 7.0 * index, 200)
        for index in range(7):
            add_spot(pixels, 45.0 + (300.0 / 7 * index + 3.4 * row) % 300.0, rng.randint(150, 230))
        for first, center in ((0, 355.0), (27, 370.0), (29, 385.0)):
            if row >= first:
                add_spot(pixels, center + rng.uniform(-0.1, 0.1), 220)
        rows.append(pixels)

    frees = []
    free = case.model._free

    def noted_free(ident):
        if ident == 191:
            frees.append(all(not case.model.free[other] for other in range(1, 184)))
        free(ident)

    case.model._free = noted_free
    case.frame(rows)
    del case.model._free
    assert frees[0], "ids below 184 must all be in use when id 191 is freed"
    case.check_counters()


class ReloadingModel(pm.PleModel):
    # Writes a coefficient d in the middle of a row, before the first peak of that row
    # at or beyond a column, as the chip does when the SPI write reaches it between the two
    # peaks.
    reload = None

    def _score(self, row, u):
        if self.reload is not None and self.reload[0] == row and u >= 16 * self.reload[1]:
            address, data = self.reload[2:]
            self.write_reg(address, data)
            self.reload = None
        return super()._score(row, u)


def coef_reload():
    case = Case("coef_reload", 1111, ReloadingModel)
    rng = case.rng
    lines = dense_scene(rng, 150.0)
    centers = centers_of(lines)
    setup(case, (0, 1), centers)
    case.step()
    case.frame(rows_of(lines, rng, 32, 384))

    # Each reload writes a, b and c while the next row is coming in (staging only) and d
    # in the blanking after that row, once its peaks are tested. The model applies the
    # word after that row.
    reloads = {5: (3, 0, centers[6]), 20: (9, 1, centers[4]), 26: (0, 1, centers[15])}

    def staging(plane, band, center):
        def action():
            case.wait_row(staging_row[(plane, band)], 20)
            word = plane_word(center, 15.0, W_LOW, W_HIGH, rng.randint(-30, 30), rng.randint(-3, 3))
            pending[(plane, band)] = word
            for index in range(3):
                case.write(coefficient_address(plane, band, index), word[index])
        return action

    def commit(plane, band):
        def action():
            case.wait_row(staging_row[(plane, band)] + 1, 20)
            case.write(coefficient_address(plane, band, 3), pending[(plane, band)][3])
        return action

    pending = {}
    staging_row = {}
    events = {}
    widths = {}
    blanks = {}
    for row, (plane, band, center) in reloads.items():
        staging_row[(plane, band)] = row
        events[row] = staging(plane, band, center)
        events[row + 1] = commit(plane, band)
        widths[row + 1] = 1280
        blanks[row + 1] = 300

    rows = rows_of(lines, rng, 32, 384)
    rows = [pixels + [0] * (widths.get(index, 384) - len(pixels)) for index, pixels in enumerate(rows)]
    case.step()
    case.frame(rows, events=events, row_blanks=blanks)

    # staged fields read back the stored word until d is written
    case.step()
    word = plane_word(centers[2], 10.0, W_LOW, W_HIGH, 12, -2)
    for index in range(3):
        case.write(coefficient_address(2, 1, index), word[index])
    for index in range(4):
        case.read(coefficient_address(2, 1, index))
    case.write(coefficient_address(2, 1, 3), word[3])
    for index in range(4):
        case.read(coefficient_address(2, 1, index))

    # coefficient reads while peaks are being tested
    def reads():
        case.wait_row(3, 5)
        for plane in (0, 5, 15):
            case.read(coefficient_address(plane, 0, plane % 4))

    # Coefficient reads whose address arrives while the tester still has a backlog of the
    # next row's 16 peaks. The read must take the next issue slot, because a wait for the
    # backlog to clear (about 1 us) misses the turnaround. The offsets step by 10 pixel
    # cycles, so the request meets the peak slots at several phases.
    backlog_reads = {row: (offset, plane) for row, offset, plane in
                     zip(range(8, 16), range(20, 100, 10), (1, 6, 11, 14, 2, 7, 8, 13))}
    read_values = [case.model.read_reg(coefficient_address(plane, 0, plane % 4))
                   for _, plane in backlog_reads.values()]
    assert all(first != second for first, second in zip(read_values, read_values[1:]))

    def backlog_read(row):
        def action():
            offset, plane = backlog_reads[row]
            case.wait_row(row, offset)
            case.read(coefficient_address(plane, 0, plane % 4))
        return action

    read_events = {3: reads}
    for row in backlog_reads:
        read_events[row] = backlog_read(row)
    case.step()
    case.frame(rows_of(lines, rng, 32, 384), events=read_events)
    case.step()
    case.check_counters()

    # A word written in the middle of a row, with its peaks 540 px apart. Plane 5 of band
    # 0 holds no candidate before the write and every column after it. The write of d
    # ends about 1.3 us after the first peak of row 1 and 1.3 us before the second, so the
    # first peak must see the old word and the others the new one.
    case.step()
    case.load_planes({(5, 0): (0, 0, 0, 0)})
    word = ((W_LOW + W_HIGH) // 2, 0, 0, 0)
    for index in range(3):
        case.write(coefficient_address(5, 0, index), word[index])
    row = blank_row(1280)
    for column in (100, 640, 1180):
        add_spot(row, column, 200)
    case.model.reload = (1, 370, coefficient_address(5, 0, 3), word[3])

    def commit():
        case.wait_row(0, 15 + 58)
        case.write(coefficient_address(5, 0, 3), word[3], model=False)

    peaks = pm.decode(case.frame([blank_row(16), row], events={0: commit}))
    assert [peak["unlabeled"] for peak in peaks] == [1, 0, 0] and case.model.reload is None
    for index in range(4):
        case.read(coefficient_address(5, 0, index))
    return case


def r7_truncate():
    case = Case("r7_truncate", 1212)
    rng = case.rng
    centers = [40.0 + 8.0 * plane for plane in range(pm.PLANES)]
    setup(case, (0, 1), centers, vote_margin=3)
    case.host_pauses(4)

    # a line while cam_fv is low is ignored
    case.step()
    stray = blank_row(256)
    add_spot(stray, 100.0, 250)
    case.start_camera(case.descriptor([stray, stray], frame=False))

    # lines at the plane centres and beyond every plane's working volume, and a row
    # longer than 1280 pixels
    case.step()
    scene = [line(40.0 + 8.0 * index, 0.05, 180) for index in range(8)]
    scene += [line(400.0 + 11.0 * index, 0.1, 160) for index in range(6)]
    rows = rows_of(scene, rng, 32, 512)
    long_row = rows[7] + [0] * (1300 - 512)
    add_spot(long_row, 1290.0, 250)
    add_spot(long_row, 1276.0, 200)
    rows[7] = long_row
    case.frame(rows)

    # w near 0 saturates the depth
    case.step()
    case.configure(W_MIN=0, W_MAX=0x0200)
    low = {}
    for band in (0, 1):
        for plane in range(pm.PLANES):
            low[(plane, band)] = plane_word(centers[plane], 20.0, 0, 400, 0, 0)
    case.load_planes({key: low[key] for key in ((3, 0), (3, 1), (4, 0), (4, 1))})
    case.frame(rows_of(scene, rng, 32, 512))
    case.configure(W_MIN=W_LOW, W_MAX=W_HIGH)

    # cam_pclk stops in row 20 and the pixel reset truncates the frame while it is stopped.
    # The reset is cleared only after cam_pclk has run again, so that the pixel side sees
    # its minimum length.
    case.step()
    rows = rows_of(scene, rng, 32, 512)
    rows[20] = rows[20] + [0] * (1280 - 512)
    sent = rows[:20] + [rows[20][:800]]

    def open_frame():
        case.wait_row(10)
        case.read(pm.STATUS)

    def stopped():
        case.op(OP_WAIT_CAM_STOPPED)
        case.wait(200.0)
        case.read(pm.STATUS)
        case.write(pm.CONTROL, pm.CONTROL_ENABLE | pm.CONTROL_PIXEL_RESET)
        case.read(pm.STATUS)
        case.read(COUNTER["FRAMES_TRUNCATED"])

    events = {10: open_frame, 20: stopped}
    case.start_camera(case.descriptor(sent, hold_last=True, stop_ns=8000.0))
    case.expect_words(case.model.frame(rows[:21], after_row=lambda model, row: events[row]() if row in events else None))
    case.wait_camera()
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)
    case.wait(1000.0)
    case.drain()

    # the next frame reads the bands that the truncated frame completed
    case.step()
    case.frame(rows_of(scene, rng, 32, 512))
    case.frame(rows_of(scene, rng, 32, 512))

    # A frame of 1030 rows, of which the chip keeps 1024. Vertical lines that are still
    # unresolved run through the last kept row, so their rows leave only at the frame end.
    case.step()
    case.load_planes(plane_words(case, (62, 63), centers))
    case.write(pm.VOTE_MARGIN, 63)
    tall = [blank_row(16) for _ in range(1030)]
    for row in range(1000, 1030):
        tall[row] = draw_lines(128, row, [line(40.0 + 8.0 * index, 0.0, 200) for index in range(4)], rng, 0.1)
    widths = [len(pixels) for pixels in tall]
    case.frame(tall, blank=8, widths=widths)
    case.write(pm.VOTE_MARGIN, 3)

    # Peaks in the first and last three columns, whose centroids take the pixels beyond
    # the row as 0, and a last line that ends with cam_fv in the same cycle
    case.step()
    ends = []
    for row in range(8):
        width = 200 + 2 * row
        pixels = blank_row(width)
        for column, value in ((row % 3, 210), (width - 1 - (row + 1) % 3, 190)):
            for offset, level in ((-2, 40), (-1, 120), (0, value), (1, 130), (2, 50)):
                if 0 <= column + offset < width:
                    pixels[column + offset] = level
        ends.append(pixels)
    case.frame(ends, hold_last=True)

    # The core clock stops for 1.3 us from the zero tail of row 3 to the middle of row 4.
    # The pixel FIFO fills, drops the rest of row 3 and keeps its line end, and drops
    # the whole of row 4, whose first pixels find the line end still waiting. Both rows
    # count as cut. Row 3's peaks lie below column 100, well before the cut, so the
    # model takes row 3 whole and row 4 as a row without peaks. Row 4 also has a spot
    # at column 330, which arrives after the core has restarted and must be dropped
    # with the rest of that row. The host is paused while the clock is stopped.
    case.step()
    rows = rows_of(scene, rng, 12, 384)
    add_spot(rows[4], 330.0, 200)

    def stop_core():
        case.host_ready(0)
        case.wait_row(2, 135)
        case.core_stop(1300.0)
        case.host_ready(1)
        case.model.counters["FIFO_OVERFLOWS"] += 2
        case.model.status_overflow = 1

    cut = [pixels if row != 4 else blank_row(384) for row, pixels in enumerate(rows)]
    assert len(case.model.peaks_of_row(rows[4])) > 0
    assert all(column < 100 for pixels in rows[:4] + rows[5:] for column, _ in case.model.peaks_of_row(pixels))
    assert any(column > 300 for column, _ in case.model.peaks_of_row(rows[4]))
    case.frame(rows, events={2: stop_core}, row_blanks={3: 4}, model_rows=cut)
    case.read(pm.STATUS)
    case.write(pm.STATUS, 0x0000)
    case.read(pm.STATUS)
    case.write(pm.STATUS, 0x0001)
    case.read(pm.STATUS)
    case.read(COUNTER["FIFO_OVERFLOWS"])
    case.frame(rows_of(scene, rng, 12, 384))

    # Rows of plateaus and ties at random, so that every comparison of the peak test
    # decides some column, with more than 16 peaks in most rows
    case.step()
    levels = (40, 60, 60, 90, 90, 90, 150, 255)
    noise = [[0 if rng.random() < 0.55 else rng.choice(levels) for _ in range(256)] for _ in range(8)]
    case.frame(noise)
    case.step()
    case.check_counters()

    # Short lines and frames, whose markers the core must keep at any rate, from reset
    case.step()
    case.reset_pulse()
    case.host_ready(1)
    short_lines(case)
    short_frames(case)
    last_row_truncation(case)
    band_merges(case)
    queued_row_ends(case)
    merges_behind_peaks(case)
    last_row_merges(case)
    case.step()
    case.check_counters()

    # Frames one or two cycles apart with lines at their edges, from reset
    frame_spacing(case)
    case.step()
    case.check_counters()

    # Long trains of the shortest frames, from reset
    camera_trains(case)
    case.step()
    case.check_counters()

    # Peaks in the first pair and the last line of back-to-back frames
    edge_peak_frames(case)
    case.step()
    case.check_counters()
    return case

# CONTINUITY TOLERANCE
def tolerance():
    # Band 0 has three planes that take turns by row: plane 0 alone is a candidate in row
    # 0, where w rises with u (about 1000 to 1250 across cells 0 to 7), and planes 2 (w
    # 1200) and 9 (w 1010) are the candidates in row 15. A frame with row 0 alone writes
    # the map, and the next frame scores row 15 against it, in which plane 2 is the far
    # candidate in cells 0 to 2 and plane 9 in cells 3 to 7. Cell 8 is never written, so
    # its peak is scored against an empty cell. VOTE_MARGIN 1 makes each peak's label its
    # own best candidate, and its depth that candidate's w.
    case = Case("tolerance", 1313)
    rng = case.rng
    case.step()
    case.configure(W_MIN=900, W_MAX=1300, VOTE_MARGIN=1)
    words = {(plane, 0): (0, 0, 0, 0) for plane in range(pm.PLANES)}
    words[(0, 0)] = (982, 3657, 512, 0)
    words[(2, 0)] = (720, 0, 512, 0)
    words[(9, 0)] = (530, 0, 512, 0)
    case.load_planes(words, staged=True)
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)
    case.host_ready(1)

    width = 384
    map_row = blank_row(width)
    scored_row = blank_row(width)
    for cell in range(9):
        if cell < 8:
            add_spot(map_row, 40.0 * cell + 20.0 + rng.uniform(-0.3, 0.3), 200)
        add_spot(scored_row, 40.0 * cell + 20.0 + rng.uniform(-0.3, 0.3), 200)
    map_frame = [map_row]
    scored_frame = [blank_row(16) for _ in range(15)] + [scored_row]

    # The middle tolerance equals plane 9's distance in cell 1, the edge of the range.
    model = case.model
    m1 = model.lane_w(0, 0, model.peaks_of_row(map_row)[1][1], 0)
    u1 = model.peaks_of_row(scored_row)[1][1]
    edge = abs(model.lane_w(9, 0, u1, 15) - m1)
    assert 0 < edge < 255 and abs(model.lane_w(2, 0, u1, 15) - m1) > edge

    choices = []
    for value in (0, edge, 255):
        case.step()
        case.write(pm.TOLERANCE, value)
        case.read(pm.TOLERANCE)
        case.frame(map_frame)
        words = case.frame(scored_frame)
        choices.append(tuple(peak["label"] for peak in pm.decode(words)))
        assert choices[-1][8] == 2, "an empty cell ranks by plane"
    assert len(set(choices)) == 3, f"TOLERANCE must decide the choice: {choices}"

    # the map written by a scored frame
    case.step()
    case.write(pm.TOLERANCE, edge)
    case.frame(scored_frame)

    # Frame start behind a tester backlog. Peaks after a frame start must wait for the
    # buffer swap, so that their map reads see the last frame's map. Plane 1 is a
    # candidate from 6 to 22 px and plane 2 up to 64 px. The first frame writes plane 2's
    # w at 30 px into cell 0. The second frame leaves cell 0 empty and ends with 16 peaks
    # 6.5 to 7 px apart from 70 px on, in row 1 so that the next row 0 finds its slot
    # free. The third frame starts a few pixel cycles later, and its peak at 20 px reaches
    # the tester while those 16 are still being tested. Against the empty cell it takes
    # plane 1. Against the first frame's map, read before the swap, plane 2 would be near
    # and plane 1 far.
    case.step()
    case.configure(W_MIN=1000, W_MAX=1100, TOLERANCE=20)
    words = {(plane, 0): (0, 0, 0, 0) for plane in (0, 9)}
    words[(1, 0)] = plane_word(14.0, 8.0, 1000, 1100)
    words[(2, 0)] = plane_word(24.0, 40.0, 1000, 1100)
    case.load_planes(words, staged=True)
    old_map_row = blank_row(width)
    add_spot(old_map_row, 30.0, 200)
    backlog_lines = dense_scene(rng, 70.0, spacing=(6.5, 7.0), slope=0.0, spread=0.0)
    backlog_width = int(backlog_lines[-1]["x"]) // 2 * 2 + 12
    backlog_row = draw_lines(backlog_width, 1, backlog_lines, rng)
    late_row = blank_row(width)
    add_spot(late_row, 20.0, 200)
    u_late = model.peaks_of_row(late_row)[0][1]
    u_old = model.peaks_of_row(old_map_row)[0][1]
    old_map = model.lane_w(2, 0, u_old, 0)
    near = abs(model.lane_w(2, 0, u_late, 0) - old_map)
    far = abs(model.lane_w(1, 0, u_late, 0) - old_map)
    assert near <= 20 < far, (near, far)
    assert len(model.peaks_of_row(backlog_row)) == 16
    case.frame([old_map_row])
    case.frame([blank_row(16), backlog_row], blank=1, end_blank=2, drain=False, wait=False)
    words = case.frame([late_row], start_blank=2)
    assert pm.decode(words)[-1]["label"] == 1
    case.step()
    case.check_counters()
    return case


# SHORT LINES AND FRAMES
def short_lines(case):
    rng = case.rng

    # 200 lines of one pixel pair, one cycle of blanking after each, registers at reset
    case.step()
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)
    case.frame([blank_row(2)] * 200, blank=1, start_blank=0)
    case.read(pm.STATUS)
    case.read(COUNTER["FRAMES"])
    case.read(COUNTER["FRAMES_TRUNCATED"])

    # Band 8 has one candidate, plane 1 at w 5000, so the first frame writes 5000 into the
    # map cell of column 100, but only if the core has seen the end of every short line
    # before it. Plane 0 then joins at w 1000, and the second frame must find plane 1 near
    # in that cell. Without the map value plane 0 wins by its number (label 0, depth 16777).
    case.step()
    case.configure(W_MAX=50000, VOTE_MARGIN=1)
    words = {(plane, 8): (60000, 0, 0, 0) for plane in range(pm.PLANES)}
    words[(1, 8)] = (5000, 0, 0, 0)
    case.load_planes(words, staged=True)
    peak_rows = []
    for _ in range(16):
        pixels = [rng.randint(0, 15) for _ in range(200)]
        pixels[99:102] = [100, 200, 100]
        peak_rows.append(pixels)
    case.frame([blank_row(2)] * 128 + peak_rows, blank=150, row_blanks={row: 1 for row in range(128)})
    case.load_planes({(0, 8): (1000, 0, 0, 0)})
    words = case.frame([blank_row(8)] * 128 + peak_rows, blank=150, row_blanks={row: 8 for row in range(128)})
    assert all(peak["label"] == 1 and peak["depth"] == 3355 for peak in pm.decode(words))

    # Each short line shape in turn, as cycles with cam_lv high and low: four rows of a
    # scene, 200 empty short lines, then 16 rows of the scene whose row numbers, bands and
    # map cells count every short line
    lines = dense_scene(rng, 60.0)
    setup(case, (0, 12, 13), centers_of(lines))
    for cycles, blank in ((1, 1), (1, 2), (2, 1), (2, 2), (1, 3)):
        case.step()
        scene = rows_of(lines, rng, 220, 256)
        rows = scene[:4] + [blank_row(2 * cycles)] * 200 + scene[204:]
        case.frame(rows, row_blanks={row: blank for row in range(4, 204)})
    case.step()
    case.check_counters()


def short_frames(case):
    # Band 0 holds two planes of constant w, plane 2 at 1000 and plane 5 at 1200, and
    # VOTE_MARGIN 1 labels each peak with its best plane. A peak takes plane 2 in an empty
    # cell and plane 5 in a cell that holds 1200.
    rng = case.rng
    case.step()
    case.configure(W_MIN=900, W_MAX=1300, VOTE_MARGIN=1)
    words = {(plane, 0): (0, 0, 0, 0) for plane in range(pm.PLANES)}
    words[(5, 0)] = (1200, 0, 0, 0)
    case.load_planes(words, staged=True)
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)
    case.host_ready(1)
    row = blank_row(384)
    for cell in range(8):
        add_spot(row, 40.0 * cell + 20.0 + rng.uniform(-0.3, 0.3), 200)

    def labels(words):
        return {peak["label"] for peak in pm.decode(words)}

    # plane 5 alone writes 1200 into the map
    case.step()
    assert labels(case.frame([row])) == {5}
    case.load_planes({(2, 0): (1000, 0, 0, 0)})

    # 100 frames without lines, each with cam_fv high for one cycle and low for two. Each
    # clears the map that it writes, so the frame that follows two cycles after the last
    # of them must find its cells empty and take plane 2.
    case.step()
    for _ in range(100):
        case.frame([], start_blank=0, end_blank=1, drain=False, wait=False)
    assert labels(case.frame([row])) == {2}
    case.read(pm.STATUS)
    case.read(COUNTER["FRAMES"])
    case.read(COUNTER["FRAMES_TRUNCATED"])

    # plane 9 takes the place of plane 2 and must be near the 1000 of the frame before
    case.step()
    case.load_planes({(2, 0): (0, 0, 0, 0), (9, 0): (1000, 0, 0, 0)})
    assert labels(case.frame([row])) == {9}
    case.step()
    case.check_counters()


def last_row_truncation(case):
    # A frame of 1024 one-cycle lines but row 1022, which holds 16 peaks in band 63, is
    # truncated by the pixel reset just after row 1023 has ended, while the queue still
    # holds row 1022's peaks behind that row end. Truncation after 1024 rows drops no band,
    # so the next frame's peaks in band 63 must find plane 5's 1200 there and take plane 5,
    # and not plane 2, which wins an empty cell by its number.
    rng = case.rng
    case.step()
    case.configure(W_MIN=900, W_MAX=1300, VOTE_MARGIN=1)
    words = {(plane, 63): (0, 0, 0, 0) for plane in range(pm.PLANES)}
    words[(5, 63)] = (1200, 0, 0, 0)
    case.load_planes(words, staged=True)
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)
    dense = blank_row(110)
    for index in range(16):
        add_spot(dense, 10.0 + 6.0 * index + rng.uniform(-0.2, 0.2), 200)
    rows = [blank_row(2)] * 1022 + [dense, blank_row(2)]
    row_blanks = {row: 1 for row in range(1021)}
    row_blanks.update({1021: 400, 1022: 1, 1023: 3000})

    def truncate():
        case.wait_row(1021, 352)
        case.write(pm.CONTROL, pm.CONTROL_ENABLE | pm.CONTROL_PIXEL_RESET)

    case.start_camera(case.descriptor(rows, blank=1, start_blank=2, row_blanks=row_blanks))
    case.expect_words(case.model.frame(rows, after_row=lambda model, row: truncate() if row == 1023 else None))
    case.wait_camera()
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)
    case.wait(1000.0)
    case.drain()
    case.read(COUNTER["FRAMES_TRUNCATED"])

    case.step()
    case.load_planes({(2, 63): (1000, 0, 0, 0)})
    words = case.frame([blank_row(2)] * 1008 + [dense] * 2, blank=1, start_blank=2, row_blanks={1007: 400, 1008: 400})
    assert {peak["label"] for peak in pm.decode(words)} == {5}


def band_merges(case):
    # Row 13 of bands 0 and 1 holds five to eight peaks and rows 14 and 15 are one-cycle
    # lines, so the row end that opens the next band merges into row 14's while the last
    # peaks of row 13 still wait for the tester. A band merge writes the tail entry alone,
    # and a peak that it also wrote would leave with a wrong u. The peak count changes from
    # row to row, which moves the merge around the queue memory. The queue drains in the
    # 200 cycles of blanking after row 12.
    rng = case.rng
    case.step()
    for frame in range(8):
        rows = []
        for count in (5 + frame % 4, 8 - frame // 2):
            peaks = blank_row(64)
            for index in range(count):
                add_spot(peaks, 10.0 + 6.0 * index + rng.uniform(-0.2, 0.2), 200)
            rows += [blank_row(2)] * 13 + [peaks] + [blank_row(2)] * 2
        case.frame(rows, blank=1, start_blank=2, row_blanks={12: 200, 28: 200})


def queued_row_ends(case):
    # Three lines step 2 px right and back in every row, between the zones of two planes,
    # so their votes swing between 1 and 0 and never resolve at VOTE_MARGIN 63. Eight
    # lines to their right have no candidates. The lines start in rows 0, 3 and 6, which
    # are forced at the ends of rows 30, 33 and 36 with the vote of that row. Each row's
    # eight right-hand peaks arrive twice as fast as the tester takes them, so the row end
    # still waits in the queue when the next row's first peak is pushed 160 ns later. A
    # row end that took that peak's row would force its row one row end early, with the
    # other vote.
    case.step()
    case.configure(W_MIN=MERGE_W_MIN, W_MAX=MERGE_W_MAX, VOTE_MARGIN=63)
    scene = MergeScene(45, 152)
    for index, column in enumerate((10, 18, 26)):
        for row in range(3 * index, 45):
            scene.spots(column + 2 * (row % 2), row, row)
        scene.zone((0, 1, 2), column - 1.0, column + 0.9, 1 + 2 * index)
        scene.zone((0, 1, 2), column + 1.1, column + 3.0, 2 + 2 * index)
    for index in range(8):
        scene.spots(96 + 6 * index, 0, 44)
    case.load_planes(scene.plane_words((0, 1, 2)), staged=True)
    words = case.frame(scene.rows(case.model), blank=4)
    forced = sorted({peak["row"] for peak in pm.decode(words) if peak["provisional"]})
    assert forced == [0, 3, 6], forced
    case.read(COUNTER["PEAKS_DROPPED"])


def merges_behind_peaks(case):
    # Rows 13 and 16 end with 13 and 12 peaks 6 px apart, which reach the queue twice as
    # fast as the tester takes them, and are each followed by empty one-cycle lines. The
    # end of row 15 opens band 1 and merges into row 14's, and the frame end merges into
    # row 17's, both while the last peaks of the row before still wait. A merge must write
    # the tail entry alone: a waiting peak that it also wrote would leave as a marker, or
    # would be tested at the pushed row, where plane 5 of band 0 has another w. Band 1 must
    # be opened by the merge, or the next frame reads its map cells as empty and its peaks
    # take plane 2 by number instead of plane 5, whose 1200 the map holds. Rows 0 to 12
    # are spaced so that none of their row ends merges, so each frame writes 43 entries,
    # and in 16 frames every entry holds a waiting peak at each merge and is the merged
    # tail at another.
    rng = case.rng
    case.step()
    case.configure(W_MIN=900, W_MAX=1300, VOTE_MARGIN=1)
    words = {(plane, band): (0, 0, 0, 0) for plane in range(pm.PLANES) for band in (0, 1)}
    words[(5, 0)] = (800, 0, 512, 0)
    words[(5, 1)] = (1200, 0, 0, 0)
    case.load_planes(words, staged=True)
    dense = []
    for count in (13, 12):
        pixels = blank_row(112)
        for index in range(count):
            add_spot(pixels, 30.0 + 6.0 * index + rng.uniform(-0.2, 0.2), 200)
        assert len(case.model.peaks_of_row(pixels)) == count
        dense.append(pixels)
    rows = [blank_row(2)] * 13 + [dense[0]] + [blank_row(2)] * 2 + [dense[1], blank_row(2)]
    timing = {"blank": 20, "start_blank": 20, "row_blanks": {13: 1, 14: 1, 15: 60, 16: 1, 17: 1}}

    # plane 5 alone writes 1200 into band 1
    words = case.frame(rows, **timing)
    assert {peak["label"] for peak in pm.decode(words)} == {5}

    # merges over every queue entry
    case.load_planes({(2, 1): (1000, 0, 0, 0)})
    for _ in range(16):
        words = case.frame(rows, **timing)
        assert {(peak["row"], peak["label"]) for peak in pm.decode(words)} == {(13, 5), (16, 5)}


def last_row_merges(case):
    # Frames of 1024 one-cycle lines whose row 1021 holds peaks in band 63, so that the end
    # of row 1023 merges into row 1022's while they wait, truncated by the pixel reset after
    # row 1023 has ended. Truncation after 1024 rows drops no band, so each frame's peaks
    # must find plane 5's 1200 in band 63 and take plane 5, not plane 2, which wins an
    # empty cell by its number. A merge that left out the last-row bit would leave band 63
    # filling, and the truncation would drop it. The empty lines merge alike in every
    # frame, so each frame of 15 peaks moves the merge back by one entry, and the 16 frames
    # after the first merge over every entry.
    rng = case.rng
    case.step()
    case.configure(W_MIN=900, W_MAX=1300, VOTE_MARGIN=1)
    words = {(plane, 63): (0, 0, 0, 0) for plane in range(pm.PLANES)}
    words[(5, 63)] = (1200, 0, 0, 0)
    case.load_planes(words, staged=True)
    row_blanks = {row: 1 for row in range(1020)}
    row_blanks.update({1020: 100, 1021: 1, 1022: 1, 1023: 250})

    def truncate():
        case.wait_row(1023, 20)
        case.write(pm.CONTROL, pm.CONTROL_ENABLE | pm.CONTROL_PIXEL_RESET)

    # plane 5 alone writes 1200 into band 63 in the first frame
    for frame in range(17):
        if frame == 1:
            case.load_planes({(2, 63): (1000, 0, 0, 0)})
        dense = blank_row(112)
        for index in range(16 if frame == 0 else 15):
            add_spot(dense, 10.0 + 6.0 * index + rng.uniform(-0.2, 0.2), 200)
        rows = [blank_row(2)] * 1021 + [dense] + [blank_row(2)] * 2
        case.start_camera(case.descriptor(rows, blank=1, start_blank=2, row_blanks=row_blanks))
        words = case.model.frame(rows, after_row=lambda model, row: truncate() if row == 1023 else None)
        assert {peak["label"] for peak in pm.decode(words)} == {5}
        case.expect_words(words)
        case.wait_camera()
        case.write(pm.CONTROL, pm.CONTROL_ENABLE)
        case.wait(1000.0)
        case.drain()
    case.read(COUNTER["FRAMES_TRUNCATED"])


def frame_spacing(case):
    # Every register at its reset value. Frames of one line two cycles long, which starts
    # with cam_fv and is still high in its last cycle, 20 of them with one cycle of cam_fv
    # low between frames and 20 with two.
    case.step()
    case.reset_pulse()
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)
    case.host_ready(1)
    for low in (1, 2):
        case.step()
        for _ in range(20):
            case.frame([blank_row(4)], start_blank=0, exact_start=True, hold_last=True, end_blank=low - 1,
                       drain=False, wait=False)
        case.wait_camera()
        case.drain()
        case.read(pm.STATUS)
        case.read(COUNTER["FRAMES"])
        case.read(COUNTER["FRAMES_TRUNCATED"])

    # Frames of one to three lines of one to three cycles, one cycle of cam_lv low between
    # lines, a line in the first or the last cam_fv cycle or in both, and one or two
    # cycles of cam_fv low between frames. Every eighth frame has a peak in its first or
    # its last line, so a lost line end moves a row number and a lost frame start moves
    # host_fs. Peaks are kept this far apart so that the peak queue, which holds them while
    # the tester works, never refuses one, since the model does not predict refusals.
    rng = case.rng
    case.step()
    case.configure(W_MIN=900, W_MAX=1300, VOTE_MARGIN=1)
    words = {(plane, 0): (0, 0, 0, 0) for plane in range(pm.PLANES)}
    words[(5, 0)] = (1200, 0, 0, 0)
    case.load_planes(words, staged=True)
    for frame in range(64):
        rows = [blank_row(rng.choice((2, 4, 6))) for _ in range(rng.randint(1, 3))]
        if frame % 8 == 7:
            pixels = rows[-1] if frame % 16 == 15 else rows[0]
            add_spot(pixels, rng.uniform(0.0, len(pixels) - 1.0), rng.randint(120, 250), 0.8)
            assert len(case.model.peaks_of_row(pixels)) == 1
        at_start, at_end = rng.choice(((True, True), (True, True), (True, False), (False, True)))
        case.frame(rows, blank=1, start_blank=0 if at_start else 1, exact_start=True, hold_last=at_end,
                   end_blank=rng.randint(0, 1), drain=False, wait=False)
    case.wait_camera()
    case.drain()
    case.read(pm.STATUS)
    case.read(COUNTER["FRAMES"])
    case.read(COUNTER["FRAMES_TRUNCATED"])
    case.read(COUNTER["PEAKS_DROPPED"])


def camera_trains(case):
    # 60 frames of one line that fills every cam_fv cycle, one cycle long and then, after a
    # reset, two cycles long, with one cycle of cam_fv low after each. These come faster than
    # one FIFO entry a cycle would carry if frame edges took entries of their own.
    for high in (1, 2):
        case.step()
        case.reset_pulse()
        case.write(pm.CONTROL, pm.CONTROL_ENABLE)
        case.host_ready(1)
        case.step()
        for _ in range(60):
            case.frame([blank_row(2 * high)], start_blank=0, exact_start=True, hold_last=True, end_blank=0,
                       drain=False, wait=False)
        assert case.model.counters["FRAMES"] == 60
        case.wait_camera()
        case.drain()
        case.read(pm.STATUS)
        case.read(COUNTER["FRAMES"])
        case.read(COUNTER["FRAMES_TRUNCATED"])
        case.read(COUNTER["FIFO_OVERFLOWS"])


def edge_peak_frames(case):
    # Frames whose first line starts with cam_fv and has a peak at column 0 or 1, so that the
    # frame start and that peak reach the peak queue in one push, and whose last line ends in
    # the last cam_fv cycle, so that its row end and the frame end share one too. One to three
    # cycles of cam_fv low separate the frames. Every row holds a peak, so no marker merges
    # and each frame takes one queue entry for each peak and marker. The counts vary from
    # frame to frame, and frames follow until both pushes have landed on every entry.
    # Plane 2 is a candidate up to column 60 and plane 5 (w 1200) in every column. A peak in
    # columns 40 to 58 (map cell 1) takes plane 5 only when the frame before left 1200 in
    # that cell, so a frame start that is lost shows as a missing host_fs and as labels read
    # from the wrong map buffer.
    rng = case.rng
    case.step()
    case.configure(W_MIN=900, W_MAX=1300, VOTE_MARGIN=1)
    words = {(plane, 0): (0, 0, 0, 0) for plane in range(pm.PLANES)}
    words[(2, 0)] = plane_word(30.0, 30.0, 900, 1100)
    words[(5, 0)] = (1200, 0, 0, 0)
    case.load_planes(words, staged=True)
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)
    case.host_ready(1)

    # At most two peaks a row, so that the queue never refuses one, since the model does
    # not predict refusals
    case.step()
    zones = ((12.0, 34.0), (42.0, 57.0), (63.0, 78.0), (86.0, 120.0))
    entry = 0
    starts = set()
    ends = set()
    labels = collections.Counter()
    frames = 0
    while len(starts) < 16 or len(ends) < 16:
        assert frames < 80
        frames += 1
        rows = []
        for row in range(rng.randint(2, 4)):
            pixels = blank_row(128)
            if row == 0:
                pixels[:6] = rng.choice(([rng.randint(150, 250), 90, 40, 20, 10, 5],
                                         [90, rng.randint(150, 250), 80, 30, 10, 5]))
            for zone in sorted(rng.sample(zones, rng.randint(0, 1) if row == 0 else rng.randint(1, 2))):
                add_spot(pixels, rng.uniform(*zone), rng.randint(120, 240))
            rows.append(pixels)
        counts = [len(case.model.peaks_of_row(pixels)) for pixels in rows]
        assert case.model.peaks_of_row(rows[0])[0][0] <= 1
        assert all(1 <= count <= 2 for count in counts)
        starts.add(entry % 16)
        entry += 1 + sum(counts) + len(rows)
        ends.add((entry - 1) % 16)
        entry += 1
        words = case.frame(rows, blank=rng.randint(4, 12), start_blank=0, exact_start=True, hold_last=True,
                           end_blank=rng.randint(0, 2), drain=False, wait=False)
        peaks = pm.decode(words)
        assert peaks[0]["fs"] == 1 and peaks[0]["row"] == 0
        labels.update(peak["label"] for peak in peaks if 40 * 16 <= peak["u"] < 59 * 16)
    assert labels[2] >= 5 and labels[5] >= 5, labels
    case.wait_camera()
    case.drain()
    case.read(pm.STATUS)
    case.read(COUNTER["FRAMES"])
    case.read(COUNTER["FRAMES_TRUNCATED"])
    case.read(COUNTER["PEAKS_DROPPED"])


RUNS = (workload, reset_rst, reset_pixel, reset_datapath, reset_min, reset_spi_bits, r1_meeting, host_pause,
        id_recycle, coef_reload, r7_truncate, tolerance)


def main():
    chosen = sys.argv[1:]
    for run in RUNS:
        if not chosen or run.__name__ in chosen:
            case = run()
            case.op(OP_WAIT_PS, 0, 1000000)
            case.write_files()


if __name__ == "__main__":
    main()
