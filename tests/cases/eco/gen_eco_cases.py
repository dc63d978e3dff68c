#!/usr/bin/env python3
# Writes the runs of the per-plane tolerance ECO, NAME.stim.hex and NAME.expect.hex, with the
# model named by --model and the case writer of tests/cases/gen_cases.py. Seeds are fixed.
# --old writes the frozen design's runs again instead, for the ECO bench.
#
#   script op                a                          b
#   35 switch                [0] the switch must lie    1: each expected peak follows as its
#                            inside the peaks           words under the old entries, then under
#                                                       the new ones; 0: end, check the switch
#   36 sweep end             -                          fewest distinct switch positions

import argparse
import copy
import importlib
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="folder of the ple_model.py to use")
parser.add_argument("--out", required=True, help="folder for the .hex files")
parser.add_argument("--old", action="store_true", help="write the frozen design's runs")
parser.add_argument("--window-after-fall", type=float, default=2000.0,
                    help="ns from cam_lv falling to the earliest edge 31 of eco_window")
parser.add_argument("runs", nargs="*")
arguments = parser.parse_args()

sys.path.insert(0, os.path.abspath(arguments.model))
pm = importlib.import_module("ple_model")
sys.path.insert(0, os.path.join(HERE, ".."))
gc = importlib.import_module("gen_cases")
assert gc.pm is pm, "gen_cases must take the model named by --model"

OP_SWITCH = 0x35
OP_SWEEP_END = 0x36

TOLERANCE_FIRST = 0x0010
W_MIN = 900
W_MAX = 1300
MAP_W = 1000


# SCENES
# Band 0 only. Plane 1 is the map writer: w = 1000 - 32 v is a candidate in rows 0 to 3
# alone. The scored planes have w = a + 32 v, below W_MIN in row 0, so a frame of row 0
# writes 1000 into the cells of its peaks and the next frame scores later rows of band 0
# against it. VOTE_MARGIN 1 makes each peak's label its own best plane.
def plane_set(row15):
    words = {(plane, 0): (0, 0, 0, 0) for plane in range(pm.PLANES)}
    words[(1, 0)] = (MAP_W, 0, (-512) & 0xFFFF, 0)
    for plane, w in row15.items():
        words[(plane, 0)] = (w - 480, 0, 512, 0)
    return words


def start(case, row15):
    case.step()
    case.configure(W_MIN=W_MIN, W_MAX=W_MAX, VOTE_MARGIN=1)
    case.load_planes(plane_set(row15), staged=True)
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)
    case.host_ready(1)


def spot_row(width, columns, amplitude=200):
    pixels = gc.blank_row(width)
    for column in columns:
        gc.add_spot(pixels, float(column), amplitude)
    return pixels


def map_frame(width, columns):
    return [spot_row(width, columns)]


def scored_frame(width, rows):
    # rows: {row: columns of its peaks}
    last = max(rows)
    return [spot_row(width, rows[row]) if row in rows else gc.blank_row(16) for row in range(last + 1)]


def labels(words):
    return [peak["label"] for peak in pm.decode(words)]


def tolerance_entries(case):
    for plane in range(pm.PLANES):
        case.read(TOLERANCE_FIRST + plane)


# RUNS
def eco_entries():
    # Every entry after rst_n, the check that tells the designs apart, read-back of all
    # sixteen at the shortest gap, the old address over the entries, and reads while peaks
    # are ranked.
    case = gc.Case("eco_entries", 2101)
    rng = case.rng
    case.step()
    tolerance_entries(case)
    case.read(pm.TOLERANCE)

    case.step()
    case.write(TOLERANCE_FIRST + 1, 0x005A)
    case.read(TOLERANCE_FIRST + 1)
    case.read(pm.TOLERANCE)

    case.step()
    case.set_gap(gc.SPI_GAP_MIN)
    for plane in range(pm.PLANES):
        case.write(TOLERANCE_FIRST + plane, 0x0100 * (plane + 1) | (17 * plane + 3))
    tolerance_entries(case)
    case.read(pm.TOLERANCE)
    case.check_registers()

    case.step()
    case.write(pm.TOLERANCE, 0x01FF)
    tolerance_entries(case)
    case.write(pm.TOLERANCE, 7)
    case.write(TOLERANCE_FIRST, 3)
    case.read(pm.TOLERANCE)
    case.read(TOLERANCE_FIRST + 1)
    case.set_gap(gc.SPI_GAP_DEFAULT)

    # reads of the entries while a dense frame is ranked
    lines = gc.dense_scene(rng, 100.0)
    gc.setup(case, (0, 1), gc.centers_of(lines))
    for plane in range(pm.PLANES):
        case.write(TOLERANCE_FIRST + plane, 4 * plane + 8)

    def reads(first):
        def now():
            case.step()
            case.wait_row(first, 20)
            for plane in range(first % 2, pm.PLANES, 2):
                case.read(TOLERANCE_FIRST + plane)
        return now

    case.step()
    case.frame(gc.rows_of(lines, rng, 32, 384), events={4: reads(4), 11: reads(11)})
    case.frame(gc.rows_of(lines, rng, 32, 384))
    case.step()
    case.check_counters()
    return case


OUTER_PLANES = {0: MAP_W + 40, 7: MAP_W + 12, 15: MAP_W + 50}
OUTER_COLUMNS = [20, 60, 100, 140]


def eco_outer():
    # Per-plane entries that differ, the outer planes wider. Row 15 has planes 0, 7 and 15 at
    # distances 40, 12 and 50 from the map in every cell. Each setting gives another choice,
    # and the single register of the closed design gives none of them.
    case = gc.Case("eco_outer", 2202)
    start(case, OUTER_PLANES)
    width = 192
    settings = (
        ({0: 60, 15: 60}, (0, 15)),
        ({7: 12}, (7, 0)),
        ({0: 39, 7: 10, 15: 255}, (15, 0)),
    )
    for plane in range(pm.PLANES):
        case.write(TOLERANCE_FIRST + plane, 10)
    for entries, (best1, best2) in settings:
        case.step()
        for plane, value in entries.items():
            case.write(TOLERANCE_FIRST + plane, value)
        case.read(TOLERANCE_FIRST + 0)
        case.read(TOLERANCE_FIRST + 15)
        case.frame(map_frame(width, OUTER_COLUMNS))
        words = case.frame(scored_frame(width, {15: OUTER_COLUMNS}))
        assert set(labels(words)) == {best1}, (entries, labels(words))
    case.step()
    case.check_counters()
    return case


def scored_pair(case, width, columns):
    case.frame(map_frame(width, columns))
    return case.frame(scored_frame(width, {15: columns}))


def eco_soft_reset():
    # Case A: an entry written during the datapath reset is applied and used by the first
    # scored frame after it. Case B: reads during either soft reset return the entries.
    case = gc.Case("eco_soft_reset", 2303)
    start(case, OUTER_PLANES)
    width = 192
    for plane in range(pm.PLANES):
        case.write(TOLERANCE_FIRST + plane, 10)
    case.step()
    words = scored_pair(case, width, OUTER_COLUMNS)
    assert set(labels(words)) == {0}, labels(words)

    case.step()
    case.write(pm.CONTROL, pm.CONTROL_DATAPATH_RESET)
    case.read(pm.TOLERANCE)
    case.write(TOLERANCE_FIRST + 7, 0x0012)
    case.read(TOLERANCE_FIRST + 7)
    case.write(pm.CONTROL, 0)
    case.read(TOLERANCE_FIRST + 7)
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)
    case.step()
    words = scored_pair(case, width, OUTER_COLUMNS)
    assert set(labels(words)) == {7}, labels(words)

    case.step()
    case.write(pm.CONTROL, pm.CONTROL_ENABLE | pm.CONTROL_PIXEL_RESET)
    case.read(TOLERANCE_FIRST + 7)
    case.write(pm.TOLERANCE, 0x0030)
    case.read(pm.TOLERANCE)
    case.read(TOLERANCE_FIRST + 15)
    case.write(pm.CONTROL, pm.CONTROL_ENABLE | pm.CONTROL_PIXEL_RESET | pm.CONTROL_DATAPATH_RESET)
    case.write(TOLERANCE_FIRST + 15, 0x00FF)
    case.read(TOLERANCE_FIRST + 15)
    case.write(pm.CONTROL, pm.CONTROL_ENABLE)
    case.wait(2000.0)
    case.step()
    words = scored_pair(case, width, OUTER_COLUMNS)
    assert set(labels(words)) == {7}, labels(words)
    tolerance_entries(case)
    return case


def eco_first_access():
    # The first access after each reset. After rst_n a write that starts in the first core
    # cycle is ignored and the entries read 0x0010. After each soft reset a camera frame
    # starts at edge 31 of the clearing write and is dropped, and an entry written and read
    # at the shortest gap after it is used by the next frame.
    case = gc.Case("eco_first_access", 2404)
    start(case, OUTER_PLANES)
    width = 192
    for plane in range(pm.PLANES):
        case.write(TOLERANCE_FIRST + plane, 10)
    case.step()
    scored_pair(case, width, OUTER_COLUMNS)

    case.step()
    case.reset_pulse(gc.RESET_MIN)
    case.sync(0, 1)
    case.set_gap(0.0)
    case.write(TOLERANCE_FIRST + 2, 0x0044, model=False)
    case.set_gap(gc.SPI_GAP_MIN)
    case.read(TOLERANCE_FIRST + 2)
    tolerance_entries(case)
    case.read(pm.TOLERANCE)
    case.write(TOLERANCE_FIRST + 2, 0x0044)
    case.read(TOLERANCE_FIRST + 2)
    case.set_gap(gc.SPI_GAP_DEFAULT)
    start(case, OUTER_PLANES)
    for plane in range(pm.PLANES):
        case.write(TOLERANCE_FIRST + plane, 10)
    case.step()
    words = scored_pair(case, width, OUTER_COLUMNS)
    assert set(labels(words)) == {0}, labels(words)

    for reset, entry, value, best in ((pm.CONTROL_PIXEL_RESET, 7, 0x0012, 7), (pm.CONTROL_DATAPATH_RESET, 15, 0x00FF, 15)):
        case.step()
        case.write(pm.CONTROL, pm.CONTROL_ENABLE | reset)
        dropped = case.descriptor(map_frame(width, OUTER_COLUMNS))
        case.arm(gc.ARM_CAMERA, 31, 0.0, dropped[0])
        case.write(pm.CONTROL, pm.CONTROL_ENABLE)
        case.camera_free = case.time + dropped[1]
        case.set_gap(gc.SPI_GAP_MIN)
        if entry == 15:
            case.write(TOLERANCE_FIRST + 7, 10)
            case.write(TOLERANCE_FIRST + 0, 10)
        case.write(TOLERANCE_FIRST + entry, value)
        case.read(TOLERANCE_FIRST + entry)
        case.set_gap(gc.SPI_GAP_DEFAULT)
        case.wait_camera()
        case.step()
        words = scored_pair(case, width, OUTER_COLUMNS)
        assert set(labels(words)) == {best}, (reset, labels(words))
    return case


WINDOW_PLANES = {0: MAP_W + 200, 9: MAP_W + 20}
WINDOW_LATE = list(range(1189, 1280, 6))
WINDOW_EARLY = list(range(8, 100, 6))
WINDOW_BLANK = 240          # cam_pclk cycles from cam_lv falling after row 14 to row 15
WINDOW_AFTER_FALL = arguments.window_after_fall
WINDOW_BEFORE_RISE = 255.0  # ns from the latest edge 31 to cam_lv rising


def eco_window():
    # Writes in the blanking after row 14 at both ends of the window. Row 14 holds 16 peaks in
    # its last 90 px, the latest that the tester can still be ranking, and row 15 peaks from
    # its first columns. Row 14 must use the old entry of plane 9 and row 15 the new one.
    case = gc.Case("eco_window", 2505)
    start(case, WINDOW_PLANES)
    width = 1280
    edge31 = 20.0 + 31 * gc.SPI_BIT
    for label, delay in (("earliest", WINDOW_AFTER_FALL - edge31),
                         ("latest", WINDOW_BLANK * gc.PIXEL_CYCLE - WINDOW_BEFORE_RISE - edge31)):
        case.step()
        case.write(pm.TOLERANCE, 10)
        case.frame(map_frame(width, [20, 60, 100, 1180, 1220, 1260]))

        # A frame that must start before row 14 ends is timed from the end of row 13
        def write_now(delay=delay):
            case.step()
            if delay >= 0:
                case.op(gc.OP_WAIT_CAM_ROW, 14, 0)
                case.wait(delay)
            else:
                case.op(gc.OP_WAIT_CAM_ROW, 13, 0)
                case.wait(delay + (16 + width // 2) * gc.PIXEL_CYCLE)
            case.write(TOLERANCE_FIRST + 9, 60)

        rows = scored_frame(width, {14: WINDOW_LATE, 15: WINDOW_EARLY})
        words = case.frame(rows, events={14: write_now}, row_blanks={14: WINDOW_BLANK})
        found = labels(words)
        assert found == [0] * len(WINDOW_LATE) + [9] * len(WINDOW_EARLY), (label, found)
    return case


SWEEP_PLANES = {0: MAP_W + 200, 9: MAP_W + 15, 6: MAP_W + 18}
SWEEP_COLUMNS = list(range(8, 100, 6))
SWEEP_STEPS = 28
SWEEP_STEP_NS = 7.5
SWEEP_DELAY_NS = 0.0


def eco_sweep():
    # 0x0006 writes from 10 to 20 swept in core cycles across the ranking of row 15,
    # whose 16 peaks each have plane 0 at distance 200, plane 9 (phase 1) at 15 and plane 6
    # (phase 6) at 18. All old entries give label 0, all new ones label 9, and a write
    # applied between phases 1 and 6 gives label 6, which matches neither.
    case = gc.Case("eco_sweep", 2606)
    start(case, SWEEP_PLANES)
    width = 128
    for step in range(SWEEP_STEPS):
        case.step()
        case.write(pm.TOLERANCE, 10)
        case.frame(map_frame(width, [20, 60, 100]))

        rows = scored_frame(width, {15: SWEEP_COLUMNS})
        case.start_camera(case.descriptor(rows))
        old_model = case.model
        new_model = copy.deepcopy(old_model)
        new_model.write_reg(pm.TOLERANCE, 20)
        old_words = old_model.frame(rows)
        new_words = new_model.frame(rows)
        assert set(labels(old_words)) == {0} and set(labels(new_words)) == {9}
        case.op(gc.OP_WAIT_CAM_ROW, SWEEP_ROW, 0)
        case.wait(SWEEP_DELAY_NS + step * SWEEP_STEP_NS)
        case.op(OP_SWITCH, 0, 1)
        case.write(pm.TOLERANCE, 20, model=False)
        for peak in range(0, len(old_words), 3):
            case.expect_words(old_words[peak:peak + 3])
            case.expect_words(new_words[peak:peak + 3])
        case.model = new_model
        case.wait_camera()
        case.drain()
        case.op(OP_SWITCH, 1, 0)
    case.op(OP_SWEEP_END, 0, 3)
    return case


SWEEP_ROW = 11

RUNS = (eco_entries, eco_outer, eco_soft_reset, eco_first_access, eco_window, eco_sweep)


def main():
    os.makedirs(arguments.out, exist_ok=True)
    gc.HERE = os.path.abspath(arguments.out)
    runs = gc.RUNS if arguments.old else RUNS
    for run in runs:
        if not arguments.runs or run.__name__ in arguments.runs:
            case = run()
            case.op(gc.OP_WAIT_PS, 0, 1000000)
            case.write_files()


if __name__ == "__main__":
    main()
