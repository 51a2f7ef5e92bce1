#!/usr/bin/env python3
"""Chip timing cases"""

import os
import sys

# Frame timing as the PHY sends it by default: frame valid one clock ahead of
# the first line, one clock between the lines, low for 63 clocks after the
# second line
LEAD = 1
GAP = 1
TAIL = 0
BLANK = 63
# Frame valid low for 62 clocks keeps the sensor's period of 1,088
CADENCE_BLANK = 62
STEP = 21
COLUMNS = 512
PHASES = (0, 7, 13, 19)


class Case:
    def __init__(self, name, model_class, scene, table):
        self.name = name
        self.model_class = model_class
        self.scene = scene
        self.table = table
        self.ops = []
        self.packets = []
        self.model = None
        self.emitted = 0
        self.offset = 0
        self.label = "scan"
        self.frame_number = 0

    def op(self, *fields):
        self.ops.append(" ".join(str(field) for field in fields))

    # Start a section with a core reset and a fresh model
    def section(self, title):
        self.op("section", title.replace(" ", "_"))
        self.model = self.model_class(self.table)
        self.emitted = 0
        self.offset = 0
        self.label = "scan"
        self.frame_number = 0

    def collect(self, kind="exact", label=None):
        fresh = self.model.packets[self.emitted:]
        self.emitted = len(self.model.packets)
        if label is None:
            label = "%s_frame_%d" % (self.label.replace(" ", "_"), self.frame_number)
        if fresh:
            self.packets.extend(fresh)
            self.op("expect", kind, len(fresh), label)

    def offset_now(self, value):
        if value != self.offset:
            self.offset = value
            self.op("offset", value)

    def frame(self, position, lead=LEAD, line0=COLUMNS, gap=GAP, line1=COLUMNS, tail=TAIL, blank=BLANK,
              model=True, kind="exact"):
        self.op("frame", position, lead, line0, gap, line1, tail, blank)
        self.frame_number += 1
        if not model:
            return
        estimates = len(self.model.estimates)
        scan_ends = self.model.counters["scan_end"]
        pixels = frame_pixels(self.scene, position, -1)
        self.model.frame(pixels, line_lengths=(line0, line1))
        if self.model.counters["scan_end"] != scan_ends:
            self.offset_now(0)
        elif len(self.model.estimates) > estimates and kind == "exact":
            self.offset_now(self.model.estimates[-1]["offset"])
        self.collect(kind)

    def frames(self, position, count, **options):
        for _ in range(count):
            self.frame(position, **options)
            position += STEP
        return position

    def flush(self, at=-1):
        self.op("flush", at)
        self.model.flush()
        self.offset_now(0)
        self.collect(label="flush")

    # Clear and set CTRL.ENABLE in the model, which then starts a new scan
    def restart(self):
        self.model.disable()
        self.model.enable()
        self.offset_now(0)
        self.frame_number = 0

    # Clear CTRL.ENABLE after the last frame's fall and check that OFFSET and
    # SHIFT hold, with either the estimate before that frame or its own
    def hold(self, delay):
        before, own = self.model.estimates[-2], self.model.estimates[-1]
        self.op("hold_after_fall", delay, before["offset"], before["shift"] & 0x3FF, own["offset"], own["shift"] & 0x3FF)
        self.op("offset_maybe", own["offset"])
        self.restart()

    def scan_end(self):
        self.op("scan_end")

    # Compare the counters; a FRAME_COUNT of -1 leaves it out, and slack lets
    # it fall short of the model by that many passes
    def check(self, frames=None, slack=0):
        counters = self.model.counters
        frames = counters["frame_done"] if frames is None else frames
        self.op("check", frames, counters["bad_frames"], counters["merge_error"], 1 if counters["scan_end"] else 0,
                slack)

    def write(self, folder):
        with open(os.path.join(folder, self.name + ".ops"), "w") as ops:
            for line in self.ops:
                ops.write(line + "\n")
            ops.write("end\n")
        with open(os.path.join(folder, self.name + ".pkt"), "w") as packets:
            for band, x, values in self.packets:
                word = (band << 266) | (x << 256)
                for row, value in enumerate(values):
                    word |= value << (16 * row)
                packets.write("%068x\n" % word)
        print("%-12s %4d operations %6d packets" % (self.name, len(self.ops), len(self.packets)))


# Fault 1: a step in the cycle in which the unit clocks stop

def long_blank(case):
    for phase in PHASES:
        case.section("phase %d" % phase)
        case.op("phase", phase)
        position = case.frames(1600 + 40 * phase, 2)
        case.frame(position, blank=1091)
        case.frames(position + STEP, 3)
        case.flush()
        case.check()


def reenable(case):
    for distance, steps in ((1087, range(0, 16, 2)), (1086, (1, 9))):
        for step in steps:
            case.section("distance %d step %d" % (distance, step))
            case.op("reenable", distance, step)
            position = 2400 + 40 * step + distance
            case.frames(position, 3)
            case.flush()
            case.check()


def line_gap(case):
    for phase in PHASES[:3]:
        case.section("gap phase %d" % phase)
        case.op("phase", phase)
        position = case.frames(3000 + 40 * phase, 2)
        case.frame(position, gap=1088)
        case.frames(position + STEP, 2)
        case.flush()
        case.check()
    for phase in PHASES[:3]:
        case.section("tail phase %d" % phase)
        case.op("phase", phase)
        position = case.frames(3300 + 40 * phase, 2)
        case.frame(position, tail=1087)
        case.frames(position + STEP, 2)
        case.flush()
        case.check()


def drain_edge(case):
    for phase in PHASES:
        case.section("scan end phase %d" % phase)
        case.op("phase", phase)
        position = case.frames(4000 + 40 * phase, 2)
        case.frame(position, blank=1091)
        case.frame(position + STEP, line0=300)
        case.scan_end()
        case.check()
    for phase in PHASES:
        case.section("flush phase %d" % phase)
        case.op("phase", phase)
        position = case.frames(4300 + 40 * phase, 2)
        case.frame(position, blank=1091)
        case.frame(position + STEP, model=False)
        case.flush(at=200)
        case.check()


# Fault 2: the pixel FIFO with legal blanking

def short_line(case):
    for phase in PHASES[:2]:
        case.section("held phase %d" % phase)
        case.op("phase", phase)
        position = case.frames(5000 + 40 * phase, 3, blank=CADENCE_BLANK)
        case.frame(position, line1=448, tail=64)
        case.frames(position + STEP, 3, blank=CADENCE_BLANK)
        case.flush()
        case.check()
        case.section("falls phase %d" % phase)
        case.op("phase", phase)
        position = case.frames(5300 + 40 * phase, 3, blank=CADENCE_BLANK)
        case.frame(position, line1=448, blank=64)
        case.frames(position + STEP, 3, blank=CADENCE_BLANK)
        case.flush()
        case.check()


def gap_blank(case):
    for phase in PHASES[:2]:
        case.section("phase %d" % phase)
        case.op("phase", phase)
        position = case.frames(6000 + 40 * phase, 3, blank=CADENCE_BLANK)
        case.frame(position, gap=47, blank=16)
        case.frames(position + STEP, 3, blank=CADENCE_BLANK)
        case.flush()
        case.check()


def held_valid(case):
    for phase in PHASES[:2]:
        case.section("phase %d" % phase)
        case.op("phase", phase)
        position = case.frames(7000 + 40 * phase, 3, blank=CADENCE_BLANK)
        case.frame(position, tail=100, blank=4)
        case.frames(position + STEP, 3, blank=CADENCE_BLANK)
        case.flush()
        case.check()


# Fault 3: CTRL.ENABLE cleared and set by back-to-back writes

def rewrite_enable(case):
    for count in (8, 24, 48):
        case.section("pass after %d" % count)
        case.op("phase", PHASES[0])
        position = case.frames(8000 + 20 * count, 3)
        case.frame(position, kind="prefix")
        case.op("count_from_frame")
        case.op("toggle_packets", count)
        case.restart()
        position = case.frames(position + 600, 3)
        case.flush()
        case.check(frames=-1)
    for count in (40, 150, 300, 450):
        case.section("flush after %d" % count)
        case.op("phase", PHASES[1])
        position = case.frames(8500 + count, 3)
        case.op("flush_start")
        case.op("toggle_packets", count)
        case.model.flush()
        case.collect("prefix", label="flush")
        case.restart()
        case.frames(position + 600, 3)
        case.flush()
        case.check(frames=-1)


# Fault 4: a padded frame with its blanking before the frame end, at the
# sensor's period of 1,088 pixel clocks

SHORT = 448


def padded_section(case, title, phase, position, padded, next_lead=LEAD, after=()):
    case.section(title)
    case.op("phase", phase)
    case.label = "scan"
    position = case.frames(position, 3, blank=CADENCE_BLANK)
    case.label = "padded"
    for timing in padded:
        case.frame(position, line1=SHORT, **timing)
        position += STEP
    case.label = "after"
    for timing in after:
        case.frame(position, **timing)
        position += STEP
    case.frame(position, lead=next_lead, blank=CADENCE_BLANK)
    case.frames(position + STEP, 2, blank=CADENCE_BLANK)
    case.flush()
    case.check()


def padded_cadence(case):
    timings = (("held", dict(gap=62, tail=64, blank=1)), ("gap", dict(gap=126, blank=1)))
    for index, (name, timing) in enumerate(timings):
        for phase in PHASES:
            padded_section(case, "%s phase %d" % (name, phase), phase, 9000 + 300 * index + 40 * phase, [timing])


def padded_sweep(case):
    for phase in (PHASES[0], PHASES[2]):
        for missing, low in ((64, 1), (64, 4), (64, 8), (64, 12), (56, 1), (56, 4), (48, 1)):
            timing = dict(gap=63 - low, line1=COLUMNS - missing, tail=missing, blank=low)
            case.section("missing %d low %d phase %d" % (missing, low, phase))
            case.op("phase", phase)
            case.label = "scan"
            position = case.frames(9600 + 4 * missing + 10 * low + 20 * phase, 3, blank=CADENCE_BLANK)
            case.label = "padded"
            case.frame(position, **timing)
            case.label = "after"
            case.frames(position + STEP, 3, blank=CADENCE_BLANK)
            case.flush()
            case.check()


# Frame valid low for one clock and the next frame's first line rising with
# its frame valid
def padded_extreme(case):
    held = dict(gap=63, tail=64, blank=1)
    sections = (
        ("held", [held], ()),
        ("gap", [dict(gap=127, blank=1)], ()),
        ("twice", [held, dict(held, lead=0)], ()),
        ("next gap", [held], [dict(lead=0, gap=63, blank=1)]),
    )
    for index, (name, padded, after) in enumerate(sections):
        for phase in PHASES[:3]:
            padded_section(case, "%s phase %d" % (name, phase), phase, 10200 + 300 * index + 40 * phase, padded,
                           next_lead=0, after=after)


# Fault 5: CTRL.ENABLE cleared after a frame's fall, while its estimate is
# under way. Each scan has four frames, so the third frame's packets come from
# a whole pass, and the bench places the write at the aimed delay.

RESTART_DELAYS = list(range(0, 41))
HOLD_DELAYS = list(range(0, 41)) + list(range(44, 81, 4))


def abandon_sweep(case, delays, group_size, base, abandon):
    for group, start in enumerate(range(0, len(delays), group_size)):
        chosen = delays[start:start + group_size]
        case.section("delays %d to %d" % (chosen[0], chosen[-1]))
        case.op("phase", PHASES[group % len(PHASES)])
        case.label = "scan"
        position = base + 30 * start
        for delay in chosen:
            case.op("aim", delay)
            position = case.frames(position, 3)
            case.frame(position, kind="prefix")
            position += STEP
            abandon(delay)
            case.label = "after %d" % delay
        case.frames(position, 3)
        case.flush()
        case.check(slack=len(chosen))


def enable_restart(case):
    def toggle(delay):
        case.op("toggle_after_fall", delay)
        case.restart()
    abandon_sweep(case, RESTART_DELAYS, 7, 11500, toggle)


def disable_hold(case):
    abandon_sweep(case, HOLD_DELAYS, 9, 12500, case.hold)


CASES = {
    "long_blank": long_blank,
    "reenable": reenable,
    "line_gap": line_gap,
    "drain_edge": drain_edge,
    "short_line": short_line,
    "gap_blank": gap_blank,
    "held_valid": held_valid,
    "rewrite_enable": rewrite_enable,
    "padded_cadence": padded_cadence,
    "padded_sweep": padded_sweep,
    "padded_extreme": padded_extreme,
    "enable_restart": enable_restart,
    "disable_hold": disable_hold,
}


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: chip_cases.py MODEL_ROOT GENERATOR_ROOT OUT_DIR [CASE ...]")
    model_root, generator_root, folder = sys.argv[1:4]
    names = sys.argv[4:] or list(CASES)
    sys.path.insert(0, model_root)
    from model.hsr_model import HsrModel
    sys.path.insert(0, os.path.join(generator_root, "tests"))
    import gen_cases

    global frame_pixels
    frame_pixels = gen_cases.frame_pixels
    scene = gen_cases.make_scene(1)
    table = gen_cases.mixed_table(2)
    os.makedirs(folder, exist_ok=True)

    # Write the scene and table that the bench loads
    with open(os.path.join(folder, "scene.hex"), "w") as out:
        for row in range(gen_cases.ROWS):
            for value in scene[row]:
                out.write("%03x\n" % value)
    with open(os.path.join(folder, "table.hex"), "w") as out:
        for word in gen_cases.table_words(table):
            out.write("%08x\n" % word)

    for name in names:
        if name not in CASES:
            sys.exit("unknown case %s" % name)
        case = Case(name, HsrModel, scene, table)
        CASES[name](case)
        case.write(folder)


if __name__ == "__main__":
    main()
