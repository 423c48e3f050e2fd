#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : testbench scripts and expectations from the model
# =============================================================================

import argparse
import copy
import math
import os
import random
import re

import erodium_model as model
from erodium_model import CHANNELS, SWEEP_POINTS, QUEUE_DEPTH, signed, wrap

# -----------------------------------------------------------------------------
# Script operations (decoded by tb/erodium_tb.sv)
# -----------------------------------------------------------------------------

OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_WAIT_SMP = 0x03
OP_PHASE = 0x04
OP_WAIT_PHASE = 0x05
OP_DRAIN = 0x06
OP_WAIT_DAC = 0x07
OP_DRAIN_ON = 0x08
OP_DRAIN_OFF = 0x09
OP_IDLE = 0x0A
OP_WAIT_REL = 0x0B
OP_RESET_SMP = 0x0C
OP_RESET_AHB = 0x0D
OP_READ_ASYNC = 0x0E
OP_WRITE_ASYNC = 0x0F
OP_PULSES = 0x10
OP_FIRST_ACCESS = 0x11
OP_FIGURES = 0x13
OP_DESELECTED = 0x14
OP_WAIT_ASYNC = 0x15
OP_SCAN_READ = 0x16
OP_DROPPED = 0x17
OP_END_CHECK = 0x18
OP_SCAN_SHIFT = 0x19
OP_GAP_RULE = 0x1A
OP_WRITE_BURST = 0x1B
OP_BURST_DATA = 0x1C

OKAY = 0
ERROR = 1
EITHER = 2
CUT_OFF = 4
TWO_VALUES = 8
WORD = 2 << 4

# Register offsets
ID, CONTROL, STATUS, DAC_WRITE, DAC_STATUS, REVISION = 0x00, 0x04, 0x08, 0x0C, 0x10, 0x14
RESULT_SELECT, RESULT_LEVEL, RESULT_LO, RESULT_HI = 0x20, 0x24, 0x28, 0x2C
STAT_SELECT, STAT_SHOTS, STAT_CLEAR = 0x40, 0x44, 0x5C
STAT_REGS = [0x44, 0x48, 0x4C, 0x50, 0x54, 0x58]
CH_INFO, CH_CONTROL, CH_SWEEP, CH_SETTLE, CH_STATUS, CH_POINT = 0x0, 0x4, 0x8, 0xC, 0x10, 0x14
FTW, PHASE_OFFSET, THRESHOLD, SUB_THRESHOLD, MODE = 0x00, 0x04, 0x08, 0x0C, 0x10
GATE_CODE, SWEEP_START, SWEEP_STEP, FIT_TARGET, FIT_WINDOW, FIT_RESULT = (
    0x14, 0x18, 0x1C, 0x20, 0x24, 0x28)

START = 1 << 31
SETTLE = 10
SHOT_GAP = 4


def channel_register(channel, offset):
    return 0x1000 * (channel + 1) + offset


def tone_register(channel, tone, offset):
    return channel_register(channel, 0x100 + 0x40 * tone + offset)


def control_word(subwin=0, trace_shift=0, result_shift=0):
    return subwin | trace_shift << 16 | result_shift << 24


def window_word(low, high):
    return wrap(low, 12) | wrap(high, 12) << 16


# -----------------------------------------------------------------------------
# Script builder
# -----------------------------------------------------------------------------

class Script:
    def __init__(self, tones, seed, metal_rev=0):
        self.tones = tones
        self.metal_rev = metal_rev
        self.chip = model.Chip(tones, metal_rev=metal_rev)
        self.random = random.Random(seed)
        self.commands = []
        self.strobes = []
        self.levels = []
        self.outcomes = []
        self.entries = []
        self.dac = []

    @property
    def tag(self):
        return len(self.commands)

    def emit(self, op, a=0, b=0, c=0, d=0):
        self.commands.append((op, a, b, c, d))

    def collect(self, tag, early=frozenset()):
        for record in self.chip.dac_log:
            kind = {"register": 0, "gate": 0, "point": 1, "fit": 2, "code": 4,
                    "optional": 5}[record["kind"]]
            if kind == 1 and (record["queue"], record["point"]) in early:
                kind = 3
            self.dac.append((tag, record["group"], record["queue"], kind, int(record["last"]),
                             record["point"], record["address"], record["code"]))
        self.chip.dac_log = []
        for record in self.chip.entry_log:
            self.entries.append((tag, record["channel"], int(record["kept"]), record["entry"]))
        self.chip.entry_log = []
        for record in self.chip.outcome_log:
            self.outcomes.append((tag, record["end"], record["feedline"], record["outcomes"]))
        self.chip.outcome_log = []

    # Bus

    def write(self, address, data, response=None, size=2, model_update=True):
        """A bus write. The response is the model's unless one is given."""
        tag = self.tag
        if model_update and response in (None, OKAY) and size == 2:
            performed = self.chip.write(address, data)
            if response is None:
                response = OKAY if performed else ERROR
            assert performed or response == ERROR, hex(address)
        elif response is None:
            response = OKAY if size == 2 else ERROR
        self.collect(tag)
        self.emit(OP_WRITE, response | size << 4, address, wrap(data, 32))

    def read(self, address, expect=None, mask=None, response=OKAY, size=2):
        value, known = self.chip.read(address) if response == OKAY and size == 2 else (0, 0)
        if expect is not None:
            value = expect
        if mask is not None:
            known = mask
        self.emit(OP_READ, response | size << 4, address, wrap(value, 32) & known, known)
        return value

    def burst(self, address, values):
        """Writes to one address back to back, every one answered OKAY."""
        self.emit(OP_WRITE_BURST, len(values), address)
        for value in values:
            tag = self.tag
            assert self.chip.write(address, value)
            self.collect(tag)
            self.emit(OP_BURST_DATA, 0, wrap(value, 32))

    def ch_write(self, channel, offset, data, **options):
        self.write(channel_register(channel, offset), data, **options)

    def ch_read(self, channel, offset, **options):
        return self.read(channel_register(channel, offset), **options)

    def tone_write(self, channel, tone, offset, data, **options):
        self.write(tone_register(channel, tone, offset), data, **options)

    def tone_read(self, channel, tone, offset, **options):
        return self.read(tone_register(channel, tone, offset), **options)

    def wait(self, cycles):
        self.emit(OP_WAIT_SMP, cycles)

    def wait_dac(self, cycles=20000):
        self.emit(OP_WAIT_DAC, cycles)

    def drain(self, channel, count):
        for _ in range(count):
            self.chip.result_select = channel
            self.chip.read(RESULT_LO)
        self.chip.result_select = channel
        self.emit(OP_DRAIN, channel, count)

    def drain_all(self):
        for channel in range(CHANNELS):
            count = len(self.chip.channels[channel].entries)
            if count:
                self.drain(channel, count)

    # Shots

    def phase(self, strobes, levels, reset_at=None, events=()):
        tag = self.tag
        self.chip.run_phase(strobes, levels, TABLE, reset_at, events)

        # An early point may close before all its words were requested, and
        # the rest of them are then dropped
        early = {(feedline, note["point"]) for _, feedline, start, _, note in strobes
                 if start and note and note.get("early")}
        self.collect(tag, frozenset(early))
        for cycle, feedline, start, end, note in strobes:
            note = note or {}
            if reset_at is not None and cycle >= reset_at:
                note = {}
            self.strobes.append((tag, cycle, feedline, start, end, note))
        for cycle, feedline, level, noise in levels:
            self.levels.append((tag, cycle, feedline, level, noise))
        last = max([s[0] for s in strobes] + [l[0] for l in levels] + [0])
        self.emit(OP_PHASE, 0, last)

    def wait_phase(self, margin=16):
        self.emit(OP_WAIT_PHASE, margin)

    def figures(self):
        self.emit(OP_FIGURES)

    def end_check(self):
        """Every GATE_CODE against the code loaded last at its address."""
        self.wait_dac()
        self.emit(OP_END_CHECK)

    def read_revision(self):
        """ID, REVISION and the CH_INFO of every channel, whole words."""
        self.read(ID)
        self.read(REVISION)
        for channel in range(CHANNELS):
            self.ch_read(channel, CH_INFO)

    # Every run ends with the revision reads, which the testbench requires
    def end(self):
        self.read_revision()
        self.emit(OP_END)

    # Checks

    def check_stats(self, sensors=None):
        for sensor in sensors if sensors is not None else range(self.chip.sensors):
            self.write(STAT_SELECT, sensor)
            for address in STAT_REGS:
                self.read(address)

    def check_fit_state(self, channel, uncertain=()):
        chip_channel = self.chip.channels[channel]
        _, known = self.chip.read(channel_register(channel, CH_STATUS))
        self.ch_read(channel, CH_STATUS, mask=0x007F0700 & known)
        for tone in range(self.tones):
            self.tone_read(channel, tone, FIT_RESULT)
            if tone not in uncertain:
                self.tone_read(channel, tone, GATE_CODE)
            if chip_channel.sweep_mask >> tone & 1 or chip_channel.fits[tone]:
                base = model.STATE_WORDS * tone
                for word in [0, 1, 2, 4 + (chip_channel.fits[tone] - 1) % 32]:
                    self.ch_read(channel, 0xC00 + 4 * (base + word))

    def check_trace(self, channel):
        chip_channel = self.chip.channels[channel]
        for tone in range(self.tones):
            if chip_channel.sweep_mask >> tone & 1:
                for word in range(model.TRACE_WORDS):
                    self.ch_read(channel, 0x800 + 4 * (model.TRACE_WORDS * tone + word))

    # Output

    def save(self, folder, name):
        os.makedirs(folder, exist_ok=True)
        generator = "model/gen_cases.py" + (f" --metal-rev {self.metal_rev}" if self.metal_rev else "")
        header = f"// Generated by {generator} ({name}, TONES = {self.tones}); do not edit"

        def dump(file_name, lines):
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write(header + "\n")
                handle.write(f"{self.tones << 24 | len(lines):08x}\n")
                handle.write("\n".join(lines) + ("\n" if lines else ""))

        dump("script.hex", [f"{op << 24 | a & 0xFFFFFF:x} {b & 0xFFFFFFFF:x} "
                            f"{c & 0xFFFFFFFF:x} {d & 0xFFFFFFFF:x}"
                            for op, a, b, c, d in self.commands])
        strobes = []
        for tag, cycle, feedline, start, end, note in sorted(self.strobes, key=lambda s: (s[0], s[1], s[2])):
            flags = (start << 7 | end << 6 | int(note.get("sweep", False)) << 5
                     | int(note.get("early", False)) << 4 | int(note.get("last", False)) << 3)
            strobes.append(f"{tag:04x}{cycle:08x}{feedline:02x}{flags:02x}"
                           f"{note.get('point', 0):02x}{note.get('settle', 0):04x}")
        dump("strobes.hex", strobes)
        dump("levels.hex", [f"{tag:04x}{cycle:08x}{feedline:01x}{noise:01x}{wrap(level, 12):03x}"
                            for tag, cycle, feedline, level, noise
                            in sorted(self.levels, key=lambda l: (l[0], l[1], l[2]))])
        dump("outcomes.hex", [f"{tag:04x}{end:08x}{feedline:02x}{outcomes:02x}"
                              for tag, end, feedline, outcomes
                              in sorted(self.outcomes, key=lambda o: (o[0], o[1], o[2]))])
        dump("entries.hex", [f"{tag:04x}{channel:01x}{kept:01x}{entry:016x}"
                             for tag, channel, kept, entry in self.entries])
        dump("dac.hex", [f"{tag:04x}{queue:01x}{kind:01x}{last:01x}{point:02x}{address:02x}{code:04x}"
                         for tag, _, queue, kind, last, point, address, code in self.dac])


# -----------------------------------------------------------------------------
# Metal revision 1: STATUS bit 4, DAC_WRITE_REFUSED
# -----------------------------------------------------------------------------

# A DAC_WRITE to sensor 0's address, always refused
REFUSED_WRITE = 0x0BAD


def refuse_dac_write(script, code=REFUSED_WRITE):
    """A DAC_WRITE to a sensor's address, answered ERROR, then STATUS, whose
    bit 4 it sets from metal revision 1 on."""
    script.write(DAC_WRITE, code)
    script.read(STATUS)


def status_write(script, data):
    """A STATUS write, then STATUS read back."""
    script.write(STATUS, data)
    script.read(STATUS)


# -----------------------------------------------------------------------------
# Common stimulus
# -----------------------------------------------------------------------------

TABLE_LENGTH = 1024


def make_table(seed=7):
    generator = random.Random(seed)
    table = []
    for feedline in range(CHANNELS):
        row = []
        for index in range(TABLE_LENGTH):
            value = 0
            for tone in range(3):
                frequency = (feedline * 3 + tone + 1) * 7 / TABLE_LENGTH
                value += 180 * math.sin(2 * math.pi * frequency * index + tone)
            value += generator.gauss(0, 120)
            row.append(int(max(-1500, min(1500, round(value)))))
        table.append(row)
    return table


TABLE = make_table()


def save_table(folder):
    with open(os.path.join(folder, "adc_table.hex"), "w") as handle:
        handle.write("// Generated by model/gen_cases.py (ADC sample table); do not edit\n")
        for row in TABLE:
            for value in row:
                handle.write(f"{wrap(value, 12):03x}\n")


def configure_tones(script, channels=range(CHANNELS), tunneling=False):
    """Give every tone its own frequency, phase and threshold."""
    for channel in channels:
        for tone in range(script.tones):
            number = channel * script.tones + tone
            script.tone_write(channel, tone, FTW, (number * 0x0299_1A3B + 0x0123_4567) & 0xFFFFFFFF)
            script.tone_write(channel, tone, PHASE_OFFSET, (number * 0x2B7D) & 0xFFFF)
            script.tone_write(channel, tone, THRESHOLD, script.random.randint(-40, 40))
            script.tone_write(channel, tone, SUB_THRESHOLD, script.random.randint(-20, 20))
            if tunneling and tone % 2:
                script.tone_write(channel, tone, MODE, 1)


def read_back(script, channels, offsets):
    for channel in channels:
        for tone in range(script.tones):
            for offset in offsets:
                script.tone_read(channel, tone, offset)


def shot_train(feedline, first, lengths, gap=SHOT_GAP, back_to_back=False):
    """Strobes for consecutive shots; returns (strobes, next free cycle)."""
    strobes = []
    cycle = first
    for index, length in enumerate(lengths):
        end = cycle + model.FIRST_SAMPLE_OFFSET + length - 1
        if back_to_back and index:
            strobes[-1] = (strobes[-1][0], feedline, 1, 1, None)
        else:
            strobes.append((cycle, feedline, 1, 0, None))
        strobes.append((end, feedline, 0, 1, None))
        cycle = end if back_to_back else end + gap
    return strobes, cycle + 1


def noise_levels(feedlines, cycle=0, level=0):
    return [(cycle, feedline, level, 1) for feedline in feedlines]


def sweep_gap(tones, register_words=0):
    return 16 * tones + 4 * register_words + 20 + SETTLE


def early_backlog(tones):
    """Cycles more that the point after an early point may need."""
    return 16 * tones


def level_for(value):
    """ADC level that gives trace I = value at FTW 0, 16 samples, shift 15."""
    return value + 1 if value >= 0 else value


def sweep_train(feedline, first, gap, values=None, early=(), last=True, points=range(SWEEP_POINTS),
                length=16, last_length=None, tones=None, settle=SETTLE):
    """Sweep shots of one feedline; values give a constant level per point."""
    assert tones or not early
    strobes = []
    levels = []
    cycle = first
    for point in points:
        shot = last_length if last_length and point == SWEEP_POINTS - 1 else length
        end = cycle + model.FIRST_SAMPLE_OFFSET + shot - 1
        note = dict(sweep=True, point=point, early=point in early, settle=settle)
        strobes.append((cycle, feedline, 1, 0, note))
        end_note = dict(sweep=True, point=point, last=last and point == SWEEP_POINTS - 1)
        strobes.append((end, feedline, 0, 1, end_note))
        if values is not None:
            levels.append((cycle - 2, feedline, level_for(values[point]), 0))
        next_start = end + gap
        if point + 1 in early:
            next_start = end + 1
        elif point in early:
            next_start = end + gap + early_backlog(tones)
        cycle = next_start
    return strobes, levels, cycle


def quiet_cycle(strobes, cycle):
    """First cycle from the one given that no outcome or sweep request is near."""
    def busy(candidate):
        for end, _, _, stop, note in strobes:
            if not stop:
                continue
            if candidate - 3 <= end + model.OUTCOME_LATENCY <= candidate + 2:
                return True
            if note and note.get("sweep") and candidate - 40 <= end <= candidate:
                return True
        return False
    while busy(cycle):
        cycle += 1
    return cycle


def free_address(tones, index):
    """DAC address above the sensors, which only DAC_WRITE reaches."""
    sensors = CHANNELS * tones
    return sensors + index % (32 - sensors)


def enable_all(script, channels=0xF, results=True, stats=True):
    script.write(CONTROL, channels | int(results) << 8 | int(stats) << 9)


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def test_smoke(script):
    tones = script.tones
    script.read(ID)
    script.read(CONTROL)
    script.read(STATUS)
    script.read(DAC_STATUS)
    script.read(RESULT_LEVEL)
    enable_all(script)
    script.read(CONTROL)
    for channel in range(CHANNELS):
        script.ch_read(channel, CH_INFO)
        script.ch_write(channel, CH_CONTROL, control_word(0, 4 + channel, 2 + channel))
        script.ch_read(channel, CH_CONTROL)
        script.ch_write(channel, CH_SETTLE, 0x1234 + channel)
        script.ch_read(channel, CH_SETTLE)
    configure_tones(script, tunneling=True)
    read_back(script, range(CHANNELS), [FTW, PHASE_OFFSET, THRESHOLD, SUB_THRESHOLD, MODE])
    script.read(0x0100)

    strobes = []
    for feedline, length in enumerate([40, 57, 64, 100]):
        train, _ = shot_train(feedline, 20 + 7 * feedline, [length])
        strobes += train
    script.phase(strobes, noise_levels(range(CHANNELS)))
    script.wait_phase()
    for channel in range(CHANNELS):
        script.write(RESULT_SELECT, channel)
        script.read(RESULT_LEVEL)
        script.drain(channel, tones)
    script.read(RESULT_LEVEL)
    script.read(RESULT_LO)
    script.read(RESULT_HI)
    script.check_stats([0, tones, 2 * tones + 1, 4 * tones - 1])

    # The last sensor's address is refused, the first address above the
    # sensors is the register queue's
    script.write(DAC_WRITE, (4 * tones - 1) << 16 | 0x2222)
    if script.metal_rev:
        script.read(STATUS)
    script.write(DAC_WRITE, (4 * tones) << 16 | 0x2223)
    script.tone_write(1, 0, GATE_CODE, 0x3456)
    script.wait_dac()
    script.read(DAC_STATUS)
    script.tone_read(1, 0, GATE_CODE)
    script.ch_read(1, CH_STATUS)

    # Sums near zero against SUB_THRESHOLD 0, so that a few counts decide
    # the tunneling outcome of every sub-window
    for tone in range(tones):
        script.tone_write(0, tone, MODE, 1)
        script.tone_write(0, tone, SUB_THRESHOLD, 0)
    script.ch_write(0, CH_CONTROL, control_word(4, 4, 0))
    train, _ = shot_train(0, 20, [12, 9])
    script.phase(train, [(0, 0, 0, 0)])
    script.wait_phase()
    script.write(RESULT_SELECT, 0)
    script.drain(0, 2 * tones)
    script.end_check()
    script.figures()
    script.end()


def test_shots(script):
    tones = script.tones
    enable_all(script, channels=0b1011)
    configure_tones(script, tunneling=True)
    script.ch_write(0, CH_CONTROL, control_word(0, 0, 6))
    script.ch_write(1, CH_CONTROL, control_word(16, 0, 4))
    script.ch_write(2, CH_CONTROL, control_word(5, 0, 0))
    script.ch_write(3, CH_CONTROL, control_word(0, 0, 0))
    for tone in range(tones):
        script.tone_write(3, tone, MODE, tone % 2)
        script.tone_write(3, tone, SUB_THRESHOLD, -2000 + 900 * tone)

    # Rules of the shot window on feedline 0
    strobes = []
    strobes += [(10, 0, 1, 0, None), (19, 0, 0, 1, None), (20, 0, 0, 1, None)]      # 7 then 8 samples
    strobes += [(40, 0, 0, 1, None)]                                              # end with no shot
    strobes += [(50, 0, 1, 0, None), (52, 0, 0, 1, None), (60, 0, 1, 0, None)]      # restart abandons
    strobes += [(75, 0, 1, 1, None)]                                              # closes 60, opens 75
    strobes += [(90, 0, 1, 1, None), (91, 0, 1, 1, None), (104, 0, 0, 1, None)]     # short end ignored
    strobes += [(130, 0, 1, 0, None), (131, 0, 1, 0, None), (132, 0, 0, 1, None), (145, 0, 0, 1, None)]

    # Sub-windows and tunneling on feedline 1, saturation on feedline 3
    train, _ = shot_train(1, 12, [8, 16, 17, 31, 33, 47, 64])
    strobes += train
    strobes += [(12, 2, 1, 0, None), (40, 2, 0, 1, None), (45, 2, 1, 0, None), (90, 2, 0, 1, None)]
    train, _ = shot_train(3, 15, [9, 200, 23, 120], back_to_back=True)
    strobes += train
    levels = noise_levels([0, 1, 2]) + [(0, 3, 1900, 0), (140, 3, -2000, 0), (260, 3, 400, 1)]
    script.phase(strobes, levels)
    script.wait_phase()
    script.read(STATUS)
    script.drain_all()
    script.check_stats()

    # Channel 2 enabled, entries and statistics off
    enable_all(script, channels=0xF, results=False, stats=False)
    strobes = []
    for feedline in range(CHANNELS):
        train, _ = shot_train(feedline, 10 + feedline, [12, 20])
        strobes += train
    script.phase(strobes, noise_levels(range(CHANNELS)))
    script.wait_phase()
    script.write(RESULT_SELECT, 2)
    script.read(RESULT_LEVEL)
    enable_all(script)
    strobes = []
    for feedline in range(CHANNELS):
        train, _ = shot_train(feedline, 10 + 3 * feedline, [25])
        strobes += train
    script.phase(strobes, noise_levels(range(CHANNELS), level=-300))
    script.wait_phase()
    script.drain_all()
    script.check_stats()
    script.end_check()
    script.figures()
    script.end()


FIT_PROFILE_A = ([25 - k for k in range(12)] + [30, 40, 50, 60, 70] + [150] * 7
                 + [75, 60, 50, 40, 30] + [20 - k for k in range(11)])
FIT_PROFILE_B = [100] * SWEEP_POINTS
FIT_PROFILE_C = [520 - 26 * k + k * k // 4 for k in range(SWEEP_POINTS)]

# (side, target, low, high, sweep start, sweep step)
FIT_CASES_A = [
    (0, 50, 30, 75, 1000, 37),       # two-sided peak, rising flank: index 14
    (1, 50, 30, 75, 2000, 25),       # falling flank
    (0, 500, 30, 75, 3000, 10),      # target above the sweep
    (0, 50, 60, 60, 4000, 10),       # single flank point
    (0, 150, 140, 160, 5000, 10),    # flat top, zero slope
    (0, 20, 10, 29, 6000, 10),       # first run falls: wrong sign
    (0, -300, 30, 75, 7000, 10),     # target below the sweep
]
FIT_CASES_B = [
    (0, 100, 50, 150, 1500, 20),     # flat trace
    (0, 100, 200, 300, 1600, 20),    # no point in the window
    (1, 100, 50, 150, 1700, 20),
]
FIT_CASES_C = [
    (1, 100, -300, 600, 30000, 300),
    (0, 100, -300, 600, 31000, 300),
    (1, -150, -300, 600, 30000, 0xFED4),   # negative step
    (1, 700, -300, 600, 30000, 300),       # target above the ramp
]


def fit_assignment(tones):
    cases_a = list(FIT_CASES_A)
    first = cases_a[:tones]
    second = (cases_a[tones:] + cases_a)[:tones]
    third = (FIT_CASES_B * 3)[:tones]
    fourth = (FIT_CASES_C * 2)[:tones]
    return [(FIT_PROFILE_A, first), (FIT_PROFILE_A, second),
            (FIT_PROFILE_B, third), (FIT_PROFILE_C, fourth)]


def configure_fit(script, channel, cases, code_base):
    mask = 0
    for tone, (side, target, low, high, start, step) in enumerate(cases):
        script.tone_write(channel, tone, FTW, 0)
        script.tone_write(channel, tone, PHASE_OFFSET, 0)
        script.tone_write(channel, tone, MODE, side << 1)
        script.tone_write(channel, tone, FIT_TARGET, wrap(target, 12))
        script.tone_write(channel, tone, FIT_WINDOW, window_word(low, high))
        script.tone_write(channel, tone, SWEEP_START, start)
        script.tone_write(channel, tone, SWEEP_STEP, step)
        script.tone_write(channel, tone, GATE_CODE, code_base + 0x111 * tone)
        mask |= 1 << tone
    script.ch_write(channel, CH_CONTROL, control_word(0, 15, 4))
    script.ch_write(channel, CH_SETTLE, SETTLE)
    script.ch_write(channel, CH_SWEEP, mask)
    read_back(script, [channel], [MODE, GATE_CODE, SWEEP_START, SWEEP_STEP, FIT_TARGET, FIT_WINDOW])
    return mask


def test_fit(script):
    tones = script.tones
    enable_all(script, results=False)
    assignment = fit_assignment(tones)
    for channel, (profile, cases) in enumerate(assignment):
        configure_fit(script, channel, cases, 0x4000 + 0x1000 * channel)
    script.wait_dac()
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_SWEEP, script.chip.channels[channel].sweep_mask | START)
    gap = sweep_gap(tones) + 24
    strobes = []
    levels = []
    for channel, (profile, cases) in enumerate(assignment):
        train, steps, _ = sweep_train(channel, gap + 5 * channel, gap, profile)
        strobes += train
        levels += steps
    script.phase(strobes, levels)

    # Trace reads that meet the fit round on the same SRAM
    script.wait_phase(margin=0)
    for word in range(12):
        for channel in [3, 0]:
            script.ch_read(channel, 0x800 + 4 * word)
    for word in range(12, model.TRACE_WORDS * tones, 3):
        script.ch_read(3, 0x800 + 4 * word)
    script.wait_dac()
    for channel in range(CHANNELS):
        script.check_fit_state(channel)
    script.check_trace(0)
    script.drain_all()
    script.end_check()
    script.figures()
    script.end()
    verify_profiles(script, assignment)


def verify_profiles(script, assignment):
    for channel, (profile, _) in enumerate(assignment):
        trace = script.chip.channels[channel].trace
        for tone in range(script.tones):
            values = [trace[(tone, point)][0] for point in range(SWEEP_POINTS)]
            assert values == profile, (channel, tone, values)


def sweep_all(gap, scales, first):
    """Sweep shots on every feedline at once, profile A scaled per channel."""
    strobes = []
    levels = []
    for channel in range(CHANNELS):
        values = [int(scales[channel] * v) for v in FIT_PROFILE_A]
        train, steps, _ = sweep_train(channel, first + channel, gap, values)
        strobes += train
        levels += steps
    return strobes, levels


def configure_sweeps(script, shift=15):
    for channel in range(CHANNELS):
        mask = (1 << script.tones) - 1
        for tone in range(script.tones):
            script.tone_write(channel, tone, FTW, 0)
            script.tone_write(channel, tone, PHASE_OFFSET, 0x0400 * tone)
            script.tone_write(channel, tone, MODE, (tone % 3 == 2) << 1)
            script.tone_write(channel, tone, FIT_TARGET, 12 + tone if channel == 2 else 45 + 5 * tone)
            script.tone_write(channel, tone, FIT_WINDOW, window_word(28 if channel < 2 else 5, 78))
            script.tone_write(channel, tone, SWEEP_START, 0x2000 * channel + 0x300 * tone)
            script.tone_write(channel, tone, SWEEP_STEP, 40 + 3 * tone)
            script.tone_write(channel, tone, GATE_CODE, 0x0800 + 0x100 * channel + tone)
        script.ch_write(channel, CH_CONTROL, control_word(0, shift, 3))
        script.ch_write(channel, CH_SETTLE, SETTLE)
        script.ch_write(channel, CH_SWEEP, mask)


# Register DAC words written while every channel sweeps
DAC_BURST = 6

# Early points of the second sweep, each inside a flank of its channel, and a
# burst of back-to-back early points on every channel that fills the DAC queues
SECOND_SWEEP_EARLY = [(13, 14, 30, 31, 32), (25, 30, 31, 32), (20, 21, 22, 35), (8, 30, 31, 32)]


def test_sweep(script):
    tones = script.tones
    gap = sweep_gap(tones)
    enable_all(script, results=False)
    configure_sweeps(script)
    script.wait_dac()
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_SWEEP, script.chip.channels[channel].sweep_mask | START)
    scale = [1.0, 0.9, 1.1, 0.8]

    # First half, with room for register DAC words
    first_gap = sweep_gap(tones, register_words=DAC_BURST)
    strobes = []
    levels = []
    for channel in range(CHANNELS):
        values = [int(scale[channel] * v) for v in FIT_PROFILE_A]
        train, steps, _ = sweep_train(channel, first_gap + 2 * channel, first_gap, values,
                                      points=range(20))
        strobes += train
        levels += steps
    script.phase(strobes, levels)

    # A burst of DAC_WRITEs while all four channel queues are busy, so that
    # the register queue fills and the last writes wait. The burst starts as
    # point 2 ends, when every channel requests the codes of point 3.
    point_end = min(cycle for cycle, feedline, _, end, note in strobes
                    if end and feedline == CHANNELS - 1 and note["point"] == 2)
    script.emit(OP_WAIT_REL, point_end)
    for index in range(DAC_BURST):
        script.write(DAC_WRITE, free_address(tones, 5 * index + 2) << 16 | 0x0C10 + 0x101 * index)
    script.write(channel_register(1, CH_SWEEP), script.chip.channels[1].sweep_mask | START,
                 model_update=False)
    script.chip.channels[1].start_busy = 1
    script.wait_phase()
    for channel in range(CHANNELS):
        script.ch_read(channel, CH_POINT)
        script.ch_read(channel, CH_STATUS, expect=0x1 | (0x200 if channel == 1 else 0),
                       mask=0x00000301)
    script.ch_write(1, CH_STATUS, 0x200)
    script.chip.channels[1].start_busy = 0

    # Second half, then the fit round
    strobes = []
    levels = []
    for channel in range(CHANNELS):
        values = [int(scale[channel] * v) for v in FIT_PROFILE_A]
        train, steps, _ = sweep_train(channel, 4 + 2 * channel, gap, values,
                                      points=range(20, SWEEP_POINTS))
        strobes += train
        levels += steps
    script.phase(strobes, levels)
    script.wait_phase(margin=8)

    # Back-to-back sweep: START while the fit round runs
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_SWEEP, script.chip.channels[channel].sweep_mask | START)
    scale = [1.0, 1.05, 0.95, 1.2]
    strobes = []
    levels = []
    first = 64 * tones + gap + 40
    for channel in range(CHANNELS):
        values = [int(scale[channel] * v) for v in FIT_PROFILE_A]
        train, steps, _ = sweep_train(channel, first + 3 * channel, gap, values,
                                      early=SECOND_SWEEP_EARLY[channel], tones=tones)
        strobes += train
        levels += steps

    # Trace words of the first sweep, read while the second one captures
    held = []
    pairs = [(1, tones - 1), (2, 0)] + [(0, tone) for tone in range(tones)]
    for channel, tone in pairs:
        chip_channel = script.chip.channels[channel]
        bank = chip_channel.banks[1 - chip_channel.filling]
        words = range(model.TRACE_WORDS) if channel else range(6)
        for word in words:
            address = model.TRACE_WORDS * tone + word
            held.append((word, channel, address, bank[address]))
    script.phase(strobes, levels)
    script.emit(OP_WAIT_REL, first + 5 * (gap + 18))
    for _, channel, address, value in sorted(held):
        script.ch_read(channel, 0x800 + 4 * address, expect=value, mask=0xFFFFFFFF)
    script.wait_phase()
    script.wait_dac()
    for channel in range(CHANNELS):
        script.check_fit_state(channel)
    script.check_trace(0)
    for channel in range(CHANNELS):
        script.ch_read(channel, CH_POINT)
        script.ch_write(channel, CH_STATUS, 0x100)
        script.ch_read(channel, CH_STATUS, expect=0, mask=0x00000103)
    script.drain_all()
    script.end_check()
    script.figures()
    script.end()


# A DAC_WRITE served just before every channel requests a point's codes
# leaves the register queue last in the round robin. The next write then
# waits behind sixteen step words, and a third write 18 cycles later finds
# the queue at level two. The wait depends on the write's cycle against the
# end strobe and on the bus clock's phase, so the offset turns over from
# point to point.
LEVEL_OFFSETS = range(3, 9)
LEVEL_LEAD = 60
LEVEL_MARGIN = 30

# Channel 0 ends its sweep with early points while the other channels keep
# the arbiter busy, and the bus writes GATE_CODE of the tone left out of the
# sweep through the last points and the fit round. Those words go only while
# nothing of the channel is pending, so most writes merge into later ones,
# and the round must still meet its budget. Point 39 lasts long enough for
# all its codes to be requested before it closes.
GATE_SHOT = 30
GATE_LAST_SHOT = 230
GATE_OTHERS_SHOT = 48
GATE_OTHERS_GAP = 400
GATE_LEAD = 20
GATE_WRITES = 36


def test_queues(script):
    tones = script.tones
    sensors = script.chip.sensors
    enable_all(script, results=False)
    configure_sweeps(script)
    script.wait_dac()
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_SWEEP, script.chip.channels[channel].sweep_mask | START)

    # Register queue at level two, with the four channels' points closing together
    gap = sweep_gap(tones, register_words=3) + LEVEL_MARGIN
    strobes = []
    levels = []
    for channel, scale in enumerate([1.0, 0.9, 1.1, 0.8]):
        values = [int(scale * v) for v in FIT_PROFILE_A]
        train, steps, _ = sweep_train(channel, gap, gap, values)
        strobes += train
        levels += steps
    ends = sorted(cycle for cycle, feedline, _, end, _ in strobes if end and feedline == 0)
    script.phase(strobes, levels)

    # Addressed past the sensors, so that no register word looks like a step word
    words = [(sensors + index % (32 - sensors)) << 16 | 0x0500 + index for index in range(3 * len(ends))]
    for point, end in enumerate(ends[:-1]):
        offset = LEVEL_OFFSETS[point % len(LEVEL_OFFSETS)]
        script.emit(OP_WAIT_REL, end - offset - LEVEL_LEAD)
        script.write(DAC_WRITE, words.pop(0))
        script.emit(OP_WAIT_REL, end - offset)
        script.write(DAC_WRITE, words.pop(0))
        script.write(DAC_WRITE, words.pop(0))
    script.wait_phase()
    script.wait_dac()
    for channel in range(CHANNELS):
        script.check_fit_state(channel)

    # GATE_CODE writes behind a full channel queue, on the tone left out of the sweep
    free_tone = tones - 1
    script.ch_write(0, CH_SWEEP, (1 << free_tone) - 1)
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_SWEEP, script.chip.channels[channel].sweep_mask | START)
    strobes, _, _ = sweep_train(0, 40, 0, early=range(1, SWEEP_POINTS), length=GATE_SHOT,
                                last_length=GATE_LAST_SHOT, tones=tones)
    point_38_end = max(cycle for cycle, _, _, end, note in strobes if end and note["point"] == 38)
    for channel in range(1, CHANNELS):
        train, _, _ = sweep_train(channel, 40 + channel, GATE_OTHERS_GAP, early=range(1, SWEEP_POINTS - 1),
                                  length=GATE_OTHERS_SHOT, tones=tones)
        strobes += train
    script.phase(strobes, [(0, feedline, 0, 0) for feedline in range(CHANNELS)])
    script.emit(OP_WAIT_REL, point_38_end - GATE_LEAD)
    script.chip.concurrent = {0}
    for index in range(GATE_WRITES):
        script.tone_write(0, free_tone, GATE_CODE, 0xF000 + index)
    script.chip.concurrent = set()
    script.wait_phase()
    script.wait_dac()
    for channel in range(CHANNELS):
        script.check_fit_state(channel)
    script.end_check()
    script.figures()

    # A register read in capture mode, every clock tree on scan_clk
    value, known = script.chip.read(ID)
    script.emit(OP_SCAN_READ, OKAY | WORD, ID, value, known)
    script.end()


# Every channel sweeps with back-to-back early points, so that its DAC path
# stays busy and most closes cut the walk over the point's codes short or
# come before it starts. A new point's walk waits for the earlier words, so
# whether point 39 still has codes unrequested at its close depends on the
# DAC's timing, and the testbench reports their count. No code of a point 40
# may follow, and the round must meet its budget with the step words left in
# the queues. The second sweep takes part of each channel's sensors and
# shots of other lengths, so that point 39 closes at other places of the
# walk. The third sweep has the usual gaps and checks that a sweep after
# such an end starts cleanly.
END_SHOT = 16
END_MASKS = [0b0110, 0b1011, 0b0001, 0b1101]
END_SHOTS = [8, 12, 20, 10]
END_FIRST = 80
END_BURST = 40


def end_sweep(script, masks, lengths, first, burst=0):
    mark = len(script.dac)
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_SWEEP, masks[channel] | START)
    early = range(1, SWEEP_POINTS)
    strobes = []
    for channel in range(CHANNELS):
        train, _, _ = sweep_train(channel, first + channel, 0, early=early, length=lengths[channel],
                                  tones=script.tones)
        strobes += train
    script.phase(strobes, [(0, feedline, 0, 0) for feedline in range(CHANNELS)])
    if burst:
        script.emit(OP_WAIT_REL, first)
        script.burst(DAC_WRITE, [free_address(script.tones, index) << 16 | 0x0B00 + index
                                 for index in range(burst)])
    script.wait_phase()
    script.wait_dac()
    check_step_words(script, mark, early)
    for channel in range(CHANNELS):
        script.ch_read(channel, CH_POINT)
        script.check_fit_state(channel)
        script.ch_write(channel, CH_STATUS, 0x007F0300)


def check_step_words(script, mark, early):
    """Step words that the model logged from record mark on: every point from
    0 to 39 of each swept sensor once, in point order, with the words of
    early points marked as ones that may be dropped, and nothing past 39."""
    for channel in range(CHANNELS):
        chip_channel = script.chip.channels[channel]
        swept = [tone for tone in range(script.tones) if chip_channel.sweep_mask >> tone & 1]
        logged = [(point, address, code, kind) for _, _, queue, kind, _, point, address, code
                  in script.dac[mark:] if queue == channel and kind in (1, 3)]
        expected = []
        for point in range(SWEEP_POINTS):
            for tone_index in swept:
                tone = chip_channel.tones[tone_index]
                expected.append((point, script.chip.sensor(channel, tone_index),
                                 model.sweep_code(tone.sweep_start, tone.sweep_step, point),
                                 3 if point in early else 1))
        assert logged == expected, (channel, logged[-len(swept):])


def test_sweep_end(script):
    tones = script.tones
    every = (1 << tones) - 1
    enable_all(script, results=False)
    configure_sweeps(script)
    script.wait_dac()

    # Every sensor, 16-sample shots. Point 0 opens 10 cycles a sensor into the
    # phase, once the point-0 codes of all four channels have loaded and
    # settled. DAC_WRITEs with no idle bus cycle between them run through
    # the sweep into the rounds, as fast as the bus takes them.
    end_sweep(script, [every] * CHANNELS, [END_SHOT] * CHANNELS, 10 * tones, burst=END_BURST)
    for channel in range(CHANNELS):
        script.emit(OP_DROPPED, channel, SWEEP_POINTS - 1)

    # Part of the sensors, other shot lengths
    masks = [mask & every or 1 for mask in END_MASKS]
    end_sweep(script, masks, END_SHOTS, END_FIRST)
    for channel in range(CHANNELS):
        script.emit(OP_DROPPED, channel, SWEEP_POINTS - 1)

    # A sweep with the usual gaps after the cut-off ends
    gap = sweep_gap(tones)
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_SWEEP, every | START)
    strobes, levels = sweep_all(gap, [1.0, 0.9, 1.1, 0.8], 2 * gap)
    script.phase(strobes, levels)
    script.wait_phase()
    script.wait_dac()
    for channel in range(CHANNELS):
        script.ch_read(channel, CH_POINT)
        script.check_fit_state(channel)
    script.check_trace(1)
    script.end_check()
    script.figures()
    script.end()


# GATE_CODE writes to swept tones, one in every second gap between points,
# while all four channels sweep at the stated gap. The writes send nothing
# until the fit words, so no point may start early. Channel 2's fits are all
# rejected and each of its tones is written once, so its CODE_REPLACED stays
# clear. The other channels write a tone twice or meet an accepted fit.
HELD_LEAD = 30


def held_plan(tones):
    plan = []
    for index, point in enumerate(range(1, SWEEP_POINTS - 2, 2)):
        channel = index % CHANNELS
        turn = index // CHANNELS
        tone = {0: turn % tones, 1: 0, 2: turn, 3: turn % 2}[channel]
        if tone < tones:
            plan.append((point, channel, tone, 0x7000 + 0x100 * channel + index))
    return plan


# E1: channel 0 ends its sweep with early points while the other channels
# keep the arbiter busy, and the bus writes GATE_CODE of its unswept tone 0
# through the last points into the round. A GATE_CODE write to tone 2 then
# reaches the channel five cycles before that tone's accepted fit, which
# sets the code to 0x2345. The tone is held by its sweep, so the fit word
# must carry 0x2345 and no word may carry 0x1000. E1_FIT_TWO is the cycle of
# tone 2's fit result after the last end strobe and WRITE_LANDS the
# cycles from the script's wait to the write reaching the channel, both
# read off the RTL.
E1_CASE = (0, 50, 30, 75, 0x213F, 37)
E1_CODE = 0x2345
E1_LATE_CODE = 0x1000
E1_POINTS = 30
E1_FIT_TWO = {3: 100, 4: 101, 5: 102, 6: 103, 7: 104}
WRITE_LANDS = 11
E1_AHEAD = 5
E1_OTHERS_LEAD = 1000
E1_FILL_LEAD = 300
E1_FILL_GAP = 23


# The last points of start_round are early, so that step words are still
# queued when the round starts
TRAFFIC_EARLY = range(SWEEP_POINTS - 3, SWEEP_POINTS)

# Bus traffic through a round of all four channels, every sensor swept. The
# last ten points are early, which fills the queues of the release 2.0 RTL.
# DAC_WRITEs queue register words from TRAFFIC_LEAD cycles before the last
# close to TRAFFIC_TAIL cycles after the budget, one a bus write of
# BUS_WRITE_CYCLES. GATE_CODE writes to each channel's last tone, one every
# HELD_PITCH cycles, reach the channel at least HELD_MARGIN cycles before
# that tone's fit result can come, FIT_READS cycles a sensor after the
# close, so they are held and their codes leave with the fit words. Writes
# to tone 0 follow, once its fit word has gone, and send code words.
BUSY_EARLY = range(SWEEP_POINTS - 10, SWEEP_POINTS)
TRAFFIC_LEAD = 40
TRAFFIC_TAIL = 80
BUS_WRITE_CYCLES = 20
HELD_PITCH = 24
HELD_MARGIN = 20
FIT_READS = 30

# Lone rounds: channel 1 sweeps alone, every point after the first early,
# and the bus writes GATE_CODE of its unswept tone back to back from
# LONE_LEAD cycles before the last close through the budget. With no other
# word at the DAC, a code word queued behind one of the channel's words
# would load at the next dac_clk edge, which the testbench refuses in a
# sweep or round. The writes start at every second cycle of a bus write, so
# that some of them meet a fit word pending.
LONE_CHANNEL = 1
LONE_FIRST = 40
LONE_SHOT = 16
LONE_LEAD = 20
LONE_OFFSETS = range(0, BUS_WRITE_CYCLES, 2)

# Unswept tones behind a busy DAC path: every channel sweeps all but its last
# tone with back-to-back early points of the shortest shot, which close 11
# cycles apart. The words that a close requests wait behind the other
# channels' words for longer than that, so from the close of point 0 to that
# of point 39 each channel has a word pending or step words due, and the code
# word of its last tone waits. Two GATE_CODE writes to that tone in this time
# leave the first code unsent and set CODE_REPLACED. At the stated 16 hclk
# cycles (40 clk_smp cycles) a write, the writes end before the last close.
BACKLOG_LEAD = 4
WRITE_CYCLES_MAX = 40
BACKLOG_CODES = (0x1234, 0x5678)


# A tone is held from the request of its first step word, not from START
# (interface section 5.3). Channel START_CHANNEL sweeps all but its last
# tone, and START of a sweep of every tone is written START_LEAD cycles after
# the last end strobe, once its fit round has begun, so that the new sweep
# waits for the round. The round's fits take some 30 cycles a sensor, so a
# GATE_CODE write to the last tone right after START meets the window. The
# tone is not held yet, so its code word must leave at once and before the
# first step words, and not wait for the fit word; the fit then replaces no
# waiting code, and CODE_REPLACED stays clear.
START_CHANNEL = 3
START_LEAD = 20
START_CODE = 0x7A50


def start_round(script, mask_last=True, early=TRAFFIC_EARLY):
    """Every channel sweeps at the stated gap, the last points early."""
    tones = script.tones
    swept = tones - 1 if mask_last else tones
    for channel in range(CHANNELS):
        cases = [(0, 45 + 5 * tone, 28, 78, 0x2000 * channel + 0x300 * tone, 40 + 3 * tone)
                 for tone in range(swept)]
        configure_fit(script, channel, cases, 0x3000 + 0x1000 * channel)
    script.wait_dac()
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_SWEEP, script.chip.channels[channel].sweep_mask | START)
    gap = sweep_gap(tones)
    strobes = []
    levels = []
    for channel, scale in enumerate([1.0, 0.9, 1.1, 0.8]):
        values = [int(scale * v) for v in FIT_PROFILE_A]
        train, steps, _ = sweep_train(channel, gap + 3 * channel, gap, values, early=early,
                                      tones=tones)
        strobes += train
        levels += steps
    return strobes, levels, max(c for c, _, _, stop, _ in strobes if stop)


def test_gate_codes(script):
    tones = script.tones
    enable_all(script, results=False)

    # Held writes at the stated gap, and DAC_WRITEs to a swept sensor
    assignment = fit_assignment(tones)
    for channel, (profile, cases) in enumerate(assignment):
        configure_fit(script, channel, cases, 0x4000 + 0x1000 * channel)
    script.wait_dac()
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_SWEEP, script.chip.channels[channel].sweep_mask | START)
    gap = sweep_gap(tones)
    script.emit(OP_GAP_RULE, gap)
    strobes = []
    levels = []
    for channel, (profile, _) in enumerate(assignment):
        train, steps, _ = sweep_train(channel, gap + 5 * channel, gap, profile)
        strobes += train
        levels += steps
    ends = sorted(cycle for cycle, feedline, _, end, _ in strobes if end and feedline == 0)
    plan = held_plan(tones)
    events = [(ends[point] + HELD_LEAD,
               lambda c=channel, t=tone, v=value: script.chip.write(tone_register(c, t, GATE_CODE), v))
              for point, channel, tone, value in plan]
    script.phase(strobes, levels, events=events)
    # DAC_WRITEs to channel 3's first sensor before and after its fit word,
    # and to both ends of the sensors' range, are refused
    refused = 3 * tones << 16 | 0x0DD0
    for point, channel, tone, value in plan:
        script.emit(OP_WAIT_REL, ends[point] + HELD_LEAD)
        script.tone_write(channel, tone, GATE_CODE, value, model_update=False)
        if point == 21:
            script.write(DAC_WRITE, refused)
    script.wait_phase(margin=0)
    script.write(DAC_WRITE, (4 * tones - 1) << 16 | 0x0DD1)
    script.write(DAC_WRITE, (4 * tones) << 16 | 0x0DD2)
    script.wait_dac()
    script.write(DAC_WRITE, refused + 3)
    script.write(DAC_WRITE, 0x0DD4)
    if script.metal_rev:
        # Refusals in and after the sweep, kept in STATUS bit 4 until cleared
        script.read(STATUS)
        status_write(script, 0x10)
    assert script.chip.channels[2].code_replaced == 0
    assert script.chip.channels[0].code_replaced == 1
    for channel in range(CHANNELS):
        script.check_fit_state(channel)
        script.ch_write(channel, CH_STATUS, 0x007F0700)
    script.emit(OP_GAP_RULE, 0)
    script.end_check()

    # E1
    configure_sweeps(script)
    cases = list(FIT_CASES_A[:tones])
    cases[2] = E1_CASE
    configure_fit(script, 0, cases, 0x5000)
    script.ch_write(0, CH_SWEEP, ((1 << tones) - 1) & ~1)
    script.wait_dac()
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_SWEEP, script.chip.channels[channel].sweep_mask | START)
    first = sweep_gap(tones)
    strobes, levels, _ = sweep_train(0, first, 2 * first, FIT_PROFILE_A, points=range(E1_POINTS),
                                     last=False)
    end = max(c for c, _, _, stop, _ in strobes if stop)
    train, steps, _ = sweep_train(0, end + 1, 0, FIT_PROFILE_A, early=range(E1_POINTS, SWEEP_POINTS),
                                  points=range(E1_POINTS, SWEEP_POINTS), length=GATE_SHOT, tones=tones)
    strobes += train
    levels += steps
    last_end = max(c for c, feedline, _, stop, _ in strobes if stop and feedline == 0)
    for channel in range(1, CHANNELS):
        train, _, _ = sweep_train(channel, last_end - E1_OTHERS_LEAD + channel, GATE_OTHERS_GAP,
                                  early=range(1, SWEEP_POINTS - 1), length=GATE_OTHERS_SHOT, tones=tones)
        strobes += train
    levels += [(0, feedline, 0, 0) for feedline in range(1, CHANNELS)]
    late = tone_register(0, 2, GATE_CODE)
    script.phase(strobes, levels,
                 events=[(last_end, lambda: script.chip.write(late, E1_LATE_CODE))])
    write_at = last_end + E1_FIT_TWO[tones] - E1_AHEAD - WRITE_LANDS
    script.chip.concurrent = {0}
    for index, cycle in enumerate(range(write_at - E1_FILL_GAP, last_end - E1_FILL_LEAD, -E1_FILL_GAP)[::-1]):
        script.emit(OP_WAIT_REL, cycle)
        script.tone_write(0, 0, GATE_CODE, 0xD000 + index)
    script.chip.concurrent = set()
    script.emit(OP_WAIT_REL, write_at)
    script.write(late, E1_LATE_CODE, model_update=False)
    script.wait_phase()
    script.wait_dac()
    assert script.chip.channels[0].tones[2].gate_code == E1_CODE
    assert script.chip.channels[0].code_replaced == 1
    for channel in range(CHANNELS):
        script.check_fit_state(channel)
        script.ch_write(channel, CH_STATUS, 0x007F0700)
    script.end_check()

    # Bus traffic through a round, with the queues full of step words
    strobes, levels, last_end = start_round(script, mask_last=False, early=BUSY_EARLY)
    first_end = min(max(cycle for cycle, feedline, _, stop, _ in strobes if stop and feedline == channel)
                    for channel in range(CHANNELS))
    held_count = math.ceil((first_end + FIT_READS * tones - HELD_MARGIN - WRITE_LANDS - last_end) / HELD_PITCH)
    held = [(index % CHANNELS, 0x9000 + 0x100 * (index % CHANNELS) + index) for index in range(held_count)]
    events = [(first_end, lambda c=channel, v=value: script.chip.write(tone_register(c, tones - 1, GATE_CODE), v))
              for channel, value in held]
    script.phase(strobes, levels, events=events)
    script.emit(OP_WAIT_REL, last_end - TRAFFIC_LEAD)
    words = [free_address(tones, index) << 16 | 0x0E00 + index for index in range(64)]

    def register_words(count):
        script.burst(DAC_WRITE, [words.pop(0) for _ in range(count)])

    register_words(2)
    for index, (channel, value) in enumerate(held):
        script.emit(OP_WAIT_REL, last_end + HELD_PITCH * index)
        script.tone_write(channel, tones - 1, GATE_CODE, value, model_update=False)
    script.chip.concurrent = set(range(CHANNELS))
    for channel in range(CHANNELS):
        register_words(2)
        script.tone_write(channel, 0, GATE_CODE, 0xE000 + 0x100 * channel)
    register_words(math.ceil((64 * tones + TRAFFIC_TAIL - HELD_PITCH * held_count) / BUS_WRITE_CYCLES)
                   - 2 * CHANNELS)
    script.chip.concurrent = set()
    script.wait_phase()
    script.wait_dac()
    for channel in range(CHANNELS):
        script.check_fit_state(channel)
    script.end_check()

    # A held write of the code that the tone's accepted fit then gives, which
    # still counts as a change of GATE_CODE
    cases = [(0, 45 + 5 * tone, 28, 78, 0x300 * tone, 40 + 3 * tone) for tone in range(tones - 1)]
    configure_fit(script, LONE_CHANNEL, cases, 0x6000)
    script.wait_dac()
    script.ch_write(LONE_CHANNEL, CH_SWEEP, script.chip.channels[LONE_CHANNEL].sweep_mask | START)
    gap = sweep_gap(tones)
    strobes, levels, _ = sweep_train(LONE_CHANNEL, gap, gap, FIT_PROFILE_A)
    ends = sorted(cycle for cycle, _, _, stop, _ in strobes if stop)
    probe = copy.deepcopy(script.chip)
    probe.run_phase(strobes, levels, TABLE)
    assert not probe.channels[LONE_CHANNEL].fit_rejected & 1
    fitted = probe.channels[LONE_CHANNEL].tones[0].gate_code
    write_at = ends[SWEEP_POINTS // 2] + HELD_LEAD
    same = tone_register(LONE_CHANNEL, 0, GATE_CODE)
    script.phase(strobes, levels, events=[(write_at, lambda: script.chip.write(same, fitted))])
    script.emit(OP_WAIT_REL, write_at)
    script.write(same, fitted, model_update=False)
    script.wait_phase()
    script.wait_dac()
    assert script.chip.channels[LONE_CHANNEL].code_replaced == 1
    script.check_fit_state(LONE_CHANNEL)
    script.ch_write(LONE_CHANNEL, CH_STATUS, 0x007F0700)

    # Code words of lone rounds. Each code is written twice in a row, and the
    # second write may take the first one's place.
    for offset in LONE_OFFSETS:
        script.ch_write(LONE_CHANNEL, CH_SWEEP, script.chip.channels[LONE_CHANNEL].sweep_mask | START)
        strobes, _, _ = sweep_train(LONE_CHANNEL, LONE_FIRST, 0, early=range(1, SWEEP_POINTS), length=LONE_SHOT,
                                    tones=tones)
        last_end = max(cycle for cycle, _, _, stop, _ in strobes if stop)
        script.phase(strobes, [(0, LONE_CHANNEL, 0, 0)])
        script.emit(OP_WAIT_REL, last_end - LONE_LEAD + offset)
        script.chip.concurrent = {LONE_CHANNEL}
        script.burst(tone_register(LONE_CHANNEL, tones - 1, GATE_CODE),
                     [0xB000 + 0x100 * offset + index // 2
                      for index in range(math.ceil((LONE_LEAD + 64 * tones) / BUS_WRITE_CYCLES))])
        script.chip.concurrent = set()
        script.wait_phase()
        script.wait_dac()
        script.check_fit_state(LONE_CHANNEL)
        script.ch_write(LONE_CHANNEL, CH_STATUS, 0x007F0700)

    # Unswept tones behind a busy DAC path
    free_tone = tones - 1
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_STATUS, 0x007F0700)
        script.ch_write(channel, CH_SWEEP, (1 << free_tone) - 1 | START)
    first = sweep_gap(tones)
    strobes = []
    for channel in range(CHANNELS):
        train, _, _ = sweep_train(channel, first + channel, 0, early=range(1, SWEEP_POINTS),
                                  length=model.MIN_SHOT, tones=tones)
        strobes += train
    ends = sorted(cycle for cycle, feedline, _, stop, _ in strobes if stop and feedline == 0)
    assert ends[BACKLOG_LEAD] + 2 * CHANNELS * WRITE_CYCLES_MAX < ends[-1]
    script.phase(strobes, [(0, feedline, 0, 0) for feedline in range(CHANNELS)])
    script.emit(OP_WAIT_REL, ends[BACKLOG_LEAD])
    script.chip.waiting = set(range(CHANNELS))
    for channel in range(CHANNELS):
        script.burst(tone_register(channel, free_tone, GATE_CODE),
                     [code + 0x100 * channel for code in BACKLOG_CODES])
    script.chip.end_waiting()
    script.collect(script.tag)
    script.wait_phase()
    script.wait_dac()
    for channel in range(CHANNELS):
        assert script.chip.channels[channel].code_replaced == 1
        script.check_fit_state(channel)
        script.ch_write(channel, CH_STATUS, 0x007F0700)
    script.end_check()
    gate_code_before_first_step(script)
    script.figures()
    script.end()


def gate_code_before_first_step(script):
    """GATE_CODE written between START and the sweep's first step word."""
    tones = script.tones
    channel = START_CHANNEL
    every = (1 << tones) - 1
    last = tones - 1
    cases = [(0, 45 + 5 * tone, 28, 78, 0x2400 + 0x300 * tone, 40 + 3 * tone) for tone in range(tones)]
    configure_fit(script, channel, cases, 0x7000)
    script.ch_write(channel, CH_SWEEP, every & ~(1 << last))
    script.wait_dac()
    script.ch_write(channel, CH_SWEEP, script.chip.channels[channel].sweep_mask | START)
    gap = sweep_gap(tones)
    strobes, levels, _ = sweep_train(channel, gap, gap, FIT_PROFILE_A)
    last_end = max(cycle for cycle, _, _, stop, _ in strobes if stop)
    script.phase(strobes, levels)
    script.emit(OP_WAIT_REL, last_end + START_LEAD)
    script.chip.deferred = {channel}
    script.ch_write(channel, CH_SWEEP, every | START)
    script.tone_write(channel, last, GATE_CODE, START_CODE)
    assert script.chip.channels[channel].send == 0
    script.chip.end_deferred()
    script.collect(script.tag)

    # The new sweep opens once the round has ended within its budget and
    # point 0 has loaded and settled
    strobes, levels, _ = sweep_train(channel, 64 * tones + gap, gap, FIT_PROFILE_A)
    script.phase(strobes, levels)
    script.wait_phase()
    script.wait_dac()
    chip_channel = script.chip.channels[channel]
    assert chip_channel.code_replaced == 0 and chip_channel.replaced_known
    assert not chip_channel.fit_rejected >> last & 1
    script.check_fit_state(channel)
    script.ch_write(channel, CH_STATUS, 0x007F0700)
    script.end_check()


# Resets and a scan shift in the middle of a round of all four channels.
# The AHB reset cuts off a GATE_CODE write and must leave the round and the
# DAC path running. The sample reset comes with step words, register words
# and held codes waiting, all of which it discards. The scan shift starts
# with the same state and ends with the stated start: rst_smp_n low for 12
# clk_smp cycles after scan_mode falls and hresetn low for 2 hclk cycles.
# The RTL has no scan chains, so there the shift only moves the clocks to
# scan_clk and opens the clock gates. The top's netlist shifts its chains.
ROUND_BREAK_AT = 90
ROUND_AHB_AT = 40
SCAN_SHIFT_CYCLES = 300


def test_round_resets(script):
    tones = script.tones
    free_tone = tones - 1

    # AHB reset with a GATE_CODE write under way
    enable_all(script, results=False)
    strobes, levels, last_end = start_round(script)
    script.phase(strobes, levels)
    script.emit(OP_WAIT_REL, last_end + ROUND_AHB_AT)
    script.chip.concurrent = set(range(CHANNELS))
    script.tone_write(1, free_tone, GATE_CODE, 0xC100)
    script.write(DAC_WRITE, free_address(tones, 0) << 16 | 0x0C01)
    before = script.chip.channels[2].tones[free_tone].gate_code
    script.chip.uncertain = {2}
    script.chip.write(tone_register(2, free_tone, GATE_CODE), 0xC200)
    script.collect(script.tag)
    script.emit(OP_WRITE_ASYNC, EITHER | CUT_OFF | WORD, tone_register(2, free_tone, GATE_CODE), 0xC200)
    script.emit(OP_RESET_AHB, 30, 4)
    script.chip.uncertain = set()
    script.chip.reset_ahb()
    script.emit(OP_WAIT_ASYNC)
    script.tone_write(0, free_tone, GATE_CODE, 0xC000)
    script.chip.concurrent = set()
    script.wait_phase()
    script.wait_dac()
    script.read(RESULT_HI)
    for channel in range(CHANNELS):
        script.check_fit_state(channel, uncertain={free_tone} if channel == 2 else ())
    script.emit(OP_READ, TWO_VALUES | WORD, tone_register(2, free_tone, GATE_CODE), before, 0xC200)
    script.end_check()

    # Sample reset with step words, register words and held codes waiting
    if script.metal_rev:
        refuse_dac_write(script)
    strobes, levels, last_end = start_round(script, mask_last=False)
    ends = sorted(cycle for cycle, feedline, _, stop, _ in strobes if stop and feedline == 0)
    events = [(ends[20] + HELD_LEAD,
               lambda c=channel: script.chip.write(tone_register(c, free_tone, GATE_CODE), 0xC300 + c))
              for channel in range(CHANNELS)]
    reset_at = last_end + ROUND_BREAK_AT
    script.phase(strobes, levels, reset_at=reset_at, events=events)
    script.emit(OP_WAIT_REL, ends[20] + HELD_LEAD)
    for channel in range(CHANNELS):
        script.tone_write(channel, free_tone, GATE_CODE, 0xC300 + channel, model_update=False)
    script.emit(OP_WAIT_REL, reset_at - 60)
    for index in range(2):
        script.write(DAC_WRITE, free_address(tones, index) << 16 | 0x0C40 + index)
    script.chip.request_dac(CHANNELS, free_address(tones, 2), 0x0C42, "optional")
    script.collect(script.tag)
    script.emit(OP_WRITE_ASYNC, EITHER | WORD, DAC_WRITE, free_address(tones, 2) << 16 | 0x0C42)
    script.emit(OP_RESET_SMP, reset_at, 12, 1300)
    script.emit(OP_WAIT_ASYNC)
    script.wait_phase()
    script.chip.reset_sample()
    script.wait(200)
    if script.metal_rev:
        script.read(STATUS)
    script.read(DAC_STATUS)
    for channel in range(CHANNELS):
        script.ch_read(channel, CH_STATUS)

    # The round after it
    enable_all(script, results=False)
    strobes, levels, last_end = start_round(script, mask_last=False)
    script.phase(strobes, levels)
    script.wait_phase()
    script.wait_dac()
    for channel in range(CHANNELS):
        script.check_fit_state(channel)
    script.end_check()

    # Scan shift in the next round, then the stated start
    if script.metal_rev:
        refuse_dac_write(script)
    strobes, levels, last_end = start_round(script, mask_last=False)
    script.phase(strobes, levels)
    script.emit(OP_WAIT_REL, last_end + ROUND_BREAK_AT)
    script.emit(OP_SCAN_SHIFT, SCAN_SHIFT_CYCLES)
    script.chip.reset_sample()
    script.chip.reset_ahb()
    script.read(ID)
    script.read(CONTROL)
    if script.metal_rev:
        script.read(STATUS)
    script.read(DAC_STATUS)
    script.read(RESULT_HI)
    for channel in range(CHANNELS):
        script.ch_read(channel, CH_STATUS)
        script.ch_read(channel, CH_POINT)

    # The round after it
    enable_all(script, results=False)
    strobes, levels, last_end = start_round(script, mask_last=False)
    script.phase(strobes, levels)
    script.wait_phase()
    script.wait_dac()
    for channel in range(CHANNELS):
        script.check_fit_state(channel)
    script.end_check()
    script.figures()
    script.end()


def test_workload(script, shot_length):
    tones = script.tones
    script.chip.unbounded = True
    enable_all(script)
    configure_tones(script, tunneling=True)
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_CONTROL, control_word(64 + 16 * channel, 0, 8))
    script.emit(OP_DRAIN_ON)

    # Back-to-back shots on every feedline, at the rate the bus drains
    strobes = []
    for feedline in range(CHANNELS):
        lengths = [shot_length + script.random.randint(0, 16) for _ in range(WORKLOAD_SHOTS)]
        train, _ = shot_train(feedline, 8 + 3 * feedline, lengths, back_to_back=True)
        strobes += train
    levels = noise_levels(range(CHANNELS))
    script.phase(strobes, levels)
    script.write(DAC_WRITE, free_address(tones, 0) << 16 | 0x0100)
    script.write(DAC_WRITE, free_address(tones, 3) << 16 | 0x0200)
    script.wait_phase()

    # Sweep and fit on every channel at once
    configure_sweeps(script, shift=13)
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_CONTROL, control_word(64, 13, 8))
    script.wait_dac()
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_SWEEP, script.chip.channels[channel].sweep_mask | START)
    gap = sweep_gap(tones)
    strobes, levels = sweep_all(gap, [0.25, 0.24, 0.26, 0.23], gap)
    levels = [(cycle, feedline, level, 1) for cycle, feedline, level, _ in levels]
    script.phase(strobes, levels)
    script.wait_phase()
    script.wait_dac()
    script.emit(OP_DRAIN_OFF)
    for channel in range(CHANNELS):
        script.chip.channels[channel].entries = []
    script.read(STATUS)
    for channel in range(CHANNELS):
        script.check_fit_state(channel)
    script.check_stats()
    script.end_check()
    script.figures()
    script.end()


WORKLOAD_SHOTS = 16


def test_reset_smp(script):
    tones = script.tones
    gap = sweep_gap(tones)
    enable_all(script)
    configure_tones(script)
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_CONTROL, control_word(0, 0, 5))
        script.ch_write(channel, CH_SETTLE, 0x40 + channel)
    for tone in range(tones):
        script.tone_write(1, tone, SWEEP_START, 0x1000 + 0x10 * tone)
        script.tone_write(1, tone, SWEEP_STEP, 3)
        script.tone_write(1, tone, FIT_WINDOW, window_word(-2000, 2000))
    script.ch_write(1, CH_SWEEP, (1 << tones) - 1)
    script.ch_write(1, CH_SETTLE, SETTLE)
    script.wait_dac()

    # A completed shot, read back so that the holding register is known
    train, _ = shot_train(0, 10, [20])
    script.phase(train, noise_levels(range(CHANNELS)))
    script.wait_phase()
    script.drain(0, 1)
    held_high = wrap(script.chip.held >> 32, 32)
    if script.metal_rev:
        # DAC_WRITE_REFUSED set before the sample reset, read 0 after it
        refuse_dac_write(script)

    # Traffic: shots on every feedline, a sweep on channel 1, DAC words queued
    script.ch_write(1, CH_SWEEP, script.chip.channels[1].sweep_mask | START)
    strobes = []
    for feedline in [0, 2, 3]:
        train, _ = shot_train(feedline, 10 + feedline, [30] * 40, gap=6)
        strobes += train
    train, _, _ = sweep_train(1, gap, gap, points=range(8))
    strobes += train
    reset_at = quiet_cycle(strobes, 700)
    script.phase(strobes, noise_levels(range(CHANNELS)), reset_at=reset_at)
    script.emit(OP_WAIT_REL, reset_at - 160)
    for index in range(4):
        script.write(DAC_WRITE, free_address(tones, index) << 16 | 0x0A00 + index)
    script.emit(OP_WAIT_REL, reset_at - 6)
    script.emit(OP_READ_ASYNC, EITHER | WORD, channel_register(0, CH_SETTLE), 0x40, 0xFFFFFFFF)
    script.emit(OP_RESET_SMP, reset_at, 400, 3100)

    # Accesses while the sample domain is in reset: only RESULT_DATA_HI
    # is answered in the AHB domain
    script.emit(OP_WAIT_ASYNC)
    script.read(CONTROL, response=ERROR)
    script.read(ID, response=ERROR)
    script.read(0x0030, response=ERROR)
    script.read(channel_register(2, CH_SETTLE), response=ERROR)
    script.write(CONTROL, 0x30F, response=ERROR)
    script.read(RESULT_HI, expect=held_high, mask=0xFFFFFFFF)
    script.read(RESULT_LO, response=ERROR)
    script.write(channel_register(3, CH_SETTLE), 0x77, response=ERROR)
    script.read(RESULT_HI, expect=held_high, mask=0xFFFFFFFF)
    script.wait_phase()
    script.chip.reset_sample()
    script.wait(40)

    # Registers back at reset values, domain working again
    script.read(CONTROL)
    script.read(STATUS)
    script.ch_read(1, CH_SETTLE)
    script.ch_read(3, CH_SETTLE)
    script.ch_read(1, CH_STATUS)
    read_back(script, range(CHANNELS), [FTW, PHASE_OFFSET, THRESHOLD, SUB_THRESHOLD, MODE])
    script.write(RESULT_SELECT, 0)
    script.read(RESULT_LEVEL)
    script.read(RESULT_LO)
    script.read(RESULT_HI)
    script.check_stats([0, tones + 1])

    # Resets at several phases of a register write, then just after release
    script.emit(OP_PULSES, 12, channel_register(2, CH_SETTLE))
    script.chip.reset_sample()
    script.emit(OP_FIRST_ACCESS, 14, channel_register(3, CH_SETTLE))
    script.chip.reset_sample()
    script.wait(40)

    # Normal operation after the resets
    enable_all(script)
    configure_tones(script)
    script.tone_write(2, 1, GATE_CODE, 0x2468)
    strobes = []
    for feedline in range(CHANNELS):
        train, _ = shot_train(feedline, 10 + feedline, [16, 24, 40])
        strobes += train
    script.phase(strobes, noise_levels(range(CHANNELS)))
    script.wait_phase()
    script.wait_dac()
    script.drain_all()
    script.check_stats([0, 2 * tones + 1])

    # A sample reset in the middle of a fit round of channel 0
    if script.metal_rev:
        refuse_dac_write(script)
    gap = sweep_gap(tones) + 24
    enable_all(script, channels=0x1, results=False)
    configure_fit(script, 0, FIT_CASES_A[:tones], 0x5000)
    script.wait_dac()
    script.ch_write(0, CH_SWEEP, script.chip.channels[0].sweep_mask | START)
    strobes, levels, _ = sweep_train(0, gap, gap, FIT_PROFILE_A)
    last_end = max(cycle for cycle, _, _, end, _ in strobes if end)
    reset_at = quiet_cycle(strobes, last_end + 90)
    script.phase(strobes, levels, reset_at=reset_at)
    script.emit(OP_RESET_SMP, reset_at, 12, 2500)
    script.emit(OP_WAIT_ASYNC)
    script.wait_phase()
    script.chip.reset_sample()
    script.wait(40)
    if script.metal_rev:
        script.read(STATUS)
    script.check_fit_state(0)

    # The next round after the reset, on fewer tones, checked field by field
    enable_all(script, channels=0x1, results=False)
    configure_fit(script, 0, (FIT_CASES_A[1:] + FIT_CASES_A)[:tones], 0x6000)
    script.ch_write(0, CH_SWEEP, ((1 << tones) - 1) & ~1)
    script.wait_dac()
    script.ch_write(0, CH_SWEEP, script.chip.channels[0].sweep_mask | START)
    strobes, levels, _ = sweep_train(0, gap, gap, FIT_PROFILE_A)
    script.phase(strobes, levels)
    script.wait_phase()
    script.wait_dac()
    script.check_fit_state(0)
    script.check_trace(0)
    script.end_check()
    script.figures()
    script.end()


# Sample resets that stop the DAC clock divider in each of its four states,
# each while the point words of a sweep on every channel stream to the DAC.
# The divider counts on from the release of the reset before, and each phase
# of the script starts a fixed number of cycles after that release, so the
# first reset only aligns the divider. Each later phase starts one cycle
# later than the one before, and its reset meets the next divider state at
# the same place in the stream. The last one finds the divider entering
# state 10 as dac_run falls, where the released stop raises dac_clk two
# cycles after the clk_dac edge that clears dac_load.
#
# The testbench does not flag a wait that is reached late, so a phase starts
# 2,000 cycles after the reset before it, against about 1,100 that the bus
# writes take at 6.666 ns. No bus access may come between that wait and the
# phase, or the bus would decide the cycle at which the phase starts.
STOP_ALIGN_AT = 40
STOP_WIDTH = 16
STOP_BUS_WAIT = 40
STOP_NEXT_PHASE = 2000
STOP_FIRST_SHOT = 20
STOP_AFTER_END = 24
STOP_STATES = 4
STOP_OFFSET_PS = 1300


def stop_sweeps(script, stop):
    tones = script.tones
    enable_all(script, results=False, stats=False)
    for channel in range(CHANNELS):
        for tone in range(tones):
            script.tone_write(channel, tone, SWEEP_START, 0x4000 * stop + 0x400 * channel + 0x40 * tone)
            script.tone_write(channel, tone, SWEEP_STEP, 1 + channel + tone)
        script.ch_write(channel, CH_SETTLE, SETTLE)
        script.ch_write(channel, CH_SWEEP, (1 << tones) - 1 | START)


def test_dac_stop(script):
    script.phase([], [])
    reset_at = STOP_ALIGN_AT
    script.emit(OP_RESET_SMP, reset_at, STOP_WIDTH, STOP_OFFSET_PS)
    script.chip.reset_sample()

    for stop in range(STOP_STATES):
        script.emit(OP_WAIT_REL, reset_at + STOP_WIDTH + STOP_BUS_WAIT)
        stop_sweeps(script, stop)
        script.wait_dac()
        script.emit(OP_WAIT_REL, reset_at + STOP_NEXT_PHASE + stop)

        strobes = []
        for channel in range(CHANNELS):
            train, _, _ = sweep_train(channel, STOP_FIRST_SHOT, 0, points=range(1))
            strobes += train
        last_end = max(cycle for cycle, _, _, end, _ in strobes if end)
        reset_at = last_end + STOP_AFTER_END
        script.phase(strobes, noise_levels(range(CHANNELS)), reset_at=reset_at)
        script.emit(OP_RESET_SMP, reset_at, STOP_WIDTH, STOP_OFFSET_PS)
        script.chip.reset_sample()

    # Register words after the last reset
    script.emit(OP_WAIT_REL, reset_at + STOP_WIDTH + STOP_BUS_WAIT)
    for index in range(4):
        script.write(DAC_WRITE, free_address(script.tones, index) << 16 | 0x0DF0 + index)
    script.wait_dac()
    script.read(DAC_STATUS)
    script.read(CONTROL)
    script.end_check()
    script.figures()
    script.end()


def test_reset_ahb(script):
    tones = script.tones
    gap = sweep_gap(tones)
    enable_all(script)
    configure_tones(script)
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_CONTROL, control_word(0, 0, 5))
        script.ch_write(channel, CH_SETTLE, 0x50 + channel)
    for tone in range(tones):
        script.tone_write(2, tone, SWEEP_START, 0x3000 + 0x20 * tone)
        script.tone_write(2, tone, SWEEP_STEP, 5)
        script.tone_write(2, tone, FIT_WINDOW, window_word(-2000, 2000))
    script.ch_write(2, CH_SWEEP, (1 << tones) - 1)
    script.ch_write(2, CH_SETTLE, SETTLE)
    script.wait_dac()
    script.ch_write(2, CH_SWEEP, script.chip.channels[2].sweep_mask | START)
    script.write(DAC_WRITE, free_address(tones, 0) << 16 | 0x0F00)
    script.write(DAC_WRITE, free_address(tones, 1) << 16 | 0x0F01)

    # AHB reset in mid-traffic, with a write under way
    strobes = []
    for feedline in [0, 1, 3]:
        train, _ = shot_train(feedline, 10 + feedline, [30] * 30, gap=5)
        strobes += train
    train, _, _ = sweep_train(2, gap, gap, points=range(SWEEP_POINTS))
    strobes += train
    script.phase(strobes, noise_levels(range(CHANNELS)))
    script.emit(OP_WAIT_REL, 300)
    script.emit(OP_WRITE_ASYNC, EITHER | CUT_OFF | WORD, channel_register(0, CH_SETTLE), 0x1357)
    script.emit(OP_RESET_AHB, 50, 4)
    script.chip.reset_ahb()
    script.emit(OP_READ, TWO_VALUES | WORD, channel_register(0, CH_SETTLE), 0x50, 0x1357)
    script.read(RESULT_HI)

    # First address phase after release: a write, then a read
    script.emit(OP_RESET_AHB, 30, 0)
    script.write(channel_register(1, CH_SETTLE), 0x2222)
    script.ch_read(1, CH_SETTLE)
    script.emit(OP_RESET_AHB, 30, 0)
    script.ch_read(3, CH_SETTLE)
    script.emit(OP_RESET_AHB, 30, 0)
    script.read(ID)

    # One-cycle reset while a channel read waits, then a write at once
    script.emit(OP_READ_ASYNC, EITHER | CUT_OFF | WORD, channel_register(3, CH_SETTLE), 0x53, 0xFFFFFFFF)
    script.emit(OP_RESET_AHB, 1, 3)
    script.tone_write(3, 0, FIT_TARGET, 0x5A5)
    script.tone_read(3, 0, FIT_TARGET)
    script.ch_read(3, CH_SETTLE)
    script.wait_phase()
    script.wait_dac()
    script.drain_all()
    script.check_stats([0, tones, 3 * tones + 2])
    script.end_check()
    script.figures()
    script.end()


def test_bus(script):
    tones = script.tones
    enable_all(script, channels=0x1)
    configure_tones(script, channels=[0])
    script.ch_write(0, CH_CONTROL, control_word(0, 0, 3))

    # Transfer sizes
    script.ch_write(0, CH_SETTLE, 0x00AA)
    for size in [0, 1, 3]:
        script.ch_write(0, CH_SETTLE, 0x0055, response=ERROR, size=size)
        script.read(channel_register(0, CH_SETTLE), response=ERROR, size=size)
    script.read(STAT_SELECT, response=ERROR, size=0)
    script.ch_read(0, CH_SETTLE)

    # Unmapped addresses, address bits above 15 and reserved bits
    for address in [0x0018, 0x0030, 0x0060, 0x0FFC, 0x5000, 0x8F00,
                    channel_register(0, 0x018), channel_register(0, 0x0FC),
                    channel_register(2, 0x7FC)]:
        script.read(address)
        script.write(address, 0xFFFF_FFFF)
        script.read(address)
    if tones < 7:
        script.read(tone_register(0, tones, FTW))
    script.read(0xABCD_0000 | ID)

    # Read-only identity registers ignore writes
    for address in [ID, REVISION, channel_register(3, CH_INFO)]:
        script.write(address, 0xFFFF_FFFF)
        script.read(address)
    script.write(0x0001_0000 | STAT_SELECT, 0xFFFF_FFE5)
    script.read(STAT_SELECT)
    script.write(RESULT_HI, 0x1234_5678)
    script.read(RESULT_HI)
    script.write(RESULT_SELECT, 0xFFFF_FFFE)
    script.read(RESULT_SELECT)
    script.write(CONTROL, 0xFFFF_FFFF)
    script.read(CONTROL)
    enable_all(script, channels=0x1)

    # IDLE and BUSY transfers, and a transfer with hsel low
    script.emit(OP_IDLE, 8, channel_register(0, CH_SETTLE))
    script.emit(OP_DESELECTED, channel_register(0, CH_SETTLE), 0x0666)
    script.ch_read(0, CH_SETTLE)

    # Statistics snapshot and clear
    train, _ = shot_train(0, 10, [20, 30, 40])
    script.phase(train, noise_levels([0]))
    script.wait_phase()
    script.write(STAT_SELECT, 1)
    script.read(STAT_SHOTS)
    train, _ = shot_train(0, 10, [25, 35])
    script.phase(train, noise_levels([0], level=500))
    script.wait_phase()
    for address in STAT_REGS[1:]:
        script.read(address)
    script.read(STAT_SHOTS)
    script.read(STAT_REGS[3])
    script.write(STAT_CLEAR, 0)
    script.read(STAT_SHOTS)
    script.write(STAT_CLEAR, 1)
    script.check_stats([0, 1, tones - 1, 4 * tones, 31])
    script.drain_all()

    # Result buffer: empty read, overflow, full level, drain, empty again
    script.write(RESULT_SELECT, 0)
    script.read(RESULT_LO)
    script.read(RESULT_HI)
    shots = -(-QUEUE_DEPTH // tones) + 2
    train, _ = shot_train(0, 10, [8] * shots, back_to_back=True)
    script.phase(train, noise_levels([0]))
    script.wait_phase()
    script.read(RESULT_LEVEL)
    script.read(STATUS)
    if script.metal_rev:
        # DAC_WRITE_REFUSED beside overflow bit 0: a write with bit 4 = 0
        # leaves it set
        refuse_dac_write(script)
        status_write(script, 0x0)
    script.write(STATUS, 0xE)
    script.read(STATUS)
    script.drain(0, QUEUE_DEPTH)
    script.read(RESULT_LEVEL)
    script.read(RESULT_LO)
    script.read(RESULT_HI)
    script.read(STATUS)
    if script.metal_rev:
        # Bit 4 = 1 clears it and leaves the overflow bit, and a new
        # refusal sets it again
        status_write(script, 0x10)
        refuse_dac_write(script, 4 * tones - 1 << 16 | 0x0BAE)
    script.write(STATUS, 0x1)
    script.read(STATUS)
    if script.metal_rev:
        # Bits 3:0 clear only the overflow bits, bit 4 and reserved bits
        # clear DAC_WRITE_REFUSED; one write may clear both kinds
        status_write(script, 0xFFFF_FFEF)
        status_write(script, 0x10)
        refuse_dac_write(script)
        status_write(script, 0xFFFF_FFFF)
    script.check_stats([0])

    # Register DAC queue: writes beyond its four entries wait, and the
    # sensors' addresses are refused at both ends of their range
    for index in range(7):
        script.write(DAC_WRITE, free_address(tones, 3 * index) << 16 | 0x100 * index + 7)
    for address in [0, 4 * tones - 1, 4 * tones]:
        script.write(DAC_WRITE, address << 16 | 0x0BB0 + address)
    if script.metal_rev:
        script.read(STATUS)
    script.wait_dac()
    script.read(DAC_STATUS)
    script.end_check()
    script.figures()
    script.end()


# -----------------------------------------------------------------------------
# Settling, point walks and late register writes
# -----------------------------------------------------------------------------

# Each channel sweeps tone 0 alone and settles SETTLE_LONG cycles, and each
# point opens SETTLE_ROOM + SETTLE_LONG cycles after the previous one closes.
# Its step word has loaded by SETTLE_ROOM, so the point is ready in time. A
# GATE_CODE write to the unswept tone 1 of one channel starts at SETTLE_ROOM
# and its code word loads while the point settles. The count follows the
# step words alone (specification section 3.3), so no point is early, EARLY
# stays clear and every point is valid for the fit.
SETTLE_LONG = 200
SETTLE_ROOM = 60


def test_settle_codes(script):
    tones = script.tones
    enable_all(script, results=False)
    for channel in range(CHANNELS):
        cases = [(channel % 2, 50, 30, 75, 0x1000 + 0x2000 * channel, 37 - 4 * channel)]
        configure_fit(script, channel, cases, 0x4000 + 0x1000 * channel)
        script.ch_write(channel, CH_SETTLE, SETTLE_LONG)
    script.wait_dac()
    for channel in range(CHANNELS):
        script.ch_write(channel, CH_SWEEP, script.chip.channels[channel].sweep_mask | START)

    gap = SETTLE_ROOM + SETTLE_LONG
    strobes = []
    levels = []
    ends = []
    for channel in range(CHANNELS):
        train, steps, _ = sweep_train(channel, gap + channel, gap, FIT_PROFILE_A, settle=SETTLE_LONG)
        strobes += train
        levels += steps
        ends.append(sorted(cycle for cycle, _, _, stop, _ in train if stop))
    writes = [(ends[point % CHANNELS][point] + SETTLE_ROOM, tone_register(point % CHANNELS, 1, GATE_CODE),
               0xC000 + 0x100 * (point % CHANNELS) + point)
              for point in range(SWEEP_POINTS - 1)]
    events = [(cycle, lambda a=address, v=value: script.chip.write(a, v)) for cycle, address, value in writes]
    script.phase(strobes, levels, events=events)
    for cycle, address, value in writes:
        script.emit(OP_WAIT_REL, cycle)
        script.write(address, value, model_update=False)
    script.wait_phase()
    script.wait_dac()
    for channel in range(CHANNELS):
        assert script.chip.channels[channel].early == 0
        script.check_fit_state(channel)
    script.end_check()
    script.figures()
    script.end()


# Every channel sweeps tone 0 alone with no settling time, in back-to-back
# early points, so that points close at every cycle of their walk, also in
# the cycle of its first request. Each round gives the feedlines shots of
# other lengths, so that the closes meet the DAC at other phases. Point 39
# lasts long enough for its step word to load before the round starts. The
# order of the requests at the channel's gate pins is judged by the request
# order checker in tb/erodium_request_order.sv.
WALK_LENGTHS = [(8, 9, 10, 11), (11, 8, 9, 10), (12, 13, 8, 9), (10, 12, 11, 8)]
WALK_FIRST = 40
WALK_LAST_SHOT = 64


def test_walk_close(script):
    enable_all(script, results=False)
    for channel in range(CHANNELS):
        cases = [(0, 50, 30, 75, 0x2000 + 0x2000 * channel, 11 + channel)]
        configure_fit(script, channel, cases, 0x6000 + 0x1000 * channel)
        script.ch_write(channel, CH_SETTLE, 0)
    script.wait_dac()

    early = range(1, SWEEP_POINTS)
    for lengths in WALK_LENGTHS:
        mark = len(script.dac)
        for channel in range(CHANNELS):
            script.ch_write(channel, CH_SWEEP, script.chip.channels[channel].sweep_mask | START)
        strobes = []
        for channel in range(CHANNELS):
            train, _, _ = sweep_train(channel, WALK_FIRST + channel, 0, early=early, length=lengths[channel],
                                      last_length=WALK_LAST_SHOT, tones=script.tones, settle=0)
            strobes += train
        script.phase(strobes, [(0, feedline, 0, 0) for feedline in range(CHANNELS)])
        script.wait_phase()
        script.wait_dac()
        check_step_words(script, mark, early)
        for channel in range(CHANNELS):
            script.ch_read(channel, CH_POINT)
            script.check_fit_state(channel)
            script.ch_write(channel, CH_STATUS, 0x007F0700)
    script.end_check()
    script.figures()
    script.end()


# CH_CONTROL writes that reach the channel after a shot has closed, while
# the result stream still sends its results. A write takes 85 to 95 ns from
# its address phase to the register, so one that starts after the edge that
# samples the end strobe lands after the last result. Each write therefore
# starts LATE_LEAD cycles before that edge, which lands it after the sums
# are final and inside the walk over the tones. The ends step through
# LATE_PHASES cycles, which meets every phase of the bus clock at 8 ns and
# 6.666 ns. Every write is answered after its shot's start strobe and before
# the next one (interface section 8.2), so each shot keeps its own shift in
# all its results and statistics.
LATE_CHANNEL = 2
LATE_SHOT = 40
LATE_LEAD = 5
LATE_PHASES = 15
LATE_PITCH = 121
LATE_SHIFTS = (10, 18)


def test_late_shift(script):
    tones = script.tones
    enable_all(script)
    configure_tones(script, channels=[LATE_CHANNEL])
    control = [control_word(result_shift=shift) for shift in LATE_SHIFTS]
    script.ch_write(LATE_CHANNEL, CH_CONTROL, control[0])

    strobes = []
    writes = []
    for shot in range(2 * LATE_PHASES):
        start = LATE_PITCH * (shot + 1)
        end = start + model.FIRST_SAMPLE_OFFSET + LATE_SHOT - 1
        strobes += [(start, LATE_CHANNEL, 1, 0, None), (end, LATE_CHANNEL, 0, 1, None)]
        writes.append((end, control[(shot + 1) % 2]))
    address = channel_register(LATE_CHANNEL, CH_CONTROL)
    events = [(end + 1, lambda v=value: script.chip.write(address, v)) for end, value in writes]
    script.phase(strobes, noise_levels([LATE_CHANNEL]), events=events)
    for end, value in writes:
        script.emit(OP_WAIT_REL, end - LATE_LEAD)
        script.write(address, value, model_update=False)
    script.wait_phase()
    script.drain_all()
    script.check_stats(range(LATE_CHANNEL * tones, (LATE_CHANNEL + 1) * tones))
    script.end_check()
    script.figures()
    script.end()


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

TESTS = {
    "smoke": test_smoke,
    "workload": lambda script: test_workload(script, DRAIN_CYCLES_PER_ENTRY * CHANNELS * script.tones),
    "shots": test_shots,
    "fit": test_fit,
    "sweep": test_sweep,
    "reset_smp": test_reset_smp,
    "reset_ahb": test_reset_ahb,
    "bus": test_bus,
    "queues": test_queues,
    "sweep_end": test_sweep_end,
    "gate_codes": test_gate_codes,
    "round_resets": test_round_resets,
    "dac_stop": test_dac_stop,
    "settle_codes": test_settle_codes,
    "walk_close": test_walk_close,
    "late_shift": test_late_shift,
}

# A result entry takes 220 ns of bus time (RESULT_DATA_LO and RESULT_DATA_HI
# at hclk 50 MHz), about 28 clk_smp cycles; 32 leaves room for the selects
DRAIN_CYCLES_PER_ENTRY = 32

# Size runs and the derivative's size. Every run is written at each, in
# tests/cases/tonesN, and the release's size in tests/cases. With
# --metal-rev 1 the cases of metal revision 1 (releases 1.4 and 2.3: STATUS
# bit 4, REVISION and CH_INFO 11:8 at 1) go to tests/cases_rev1 in the same
# layout, for the patched testbench of eco/rev1/bench.patch.
SIZE_TONES = [3, 5, 7]
DERIVATIVE_TONES = [6]


def release_tones(package):
    """TONES of the release, from the package's default."""
    with open(package) as handle:
        match = re.search(r"`define\s+ERODIUM_TONES\s+(\d+)", handle.read())
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=None,
                        help="folder of the cases; tests/cases, or tests/cases_revN with --metal-rev N")
    parser.add_argument("--metal-rev", type=int, default=0, choices=model.METAL_REVS,
                        help="metal revision of the top and the channels (default 0, the base layers)")
    parser.add_argument("--package", default="rtl/erodium_pkg.sv")
    parser.add_argument("--tones", type=int, nargs="*", default=SIZE_TONES)
    parser.add_argument("--derivative", type=int, nargs="*", default=DERIVATIVE_TONES)
    options = parser.parse_args()
    if options.out is None:
        options.out = "tests/cases" + (f"_rev{options.metal_rev}" if options.metal_rev else "")
    release = release_tones(options.package)
    sizes = [release] + [t for t in options.tones + options.derivative if t != release]
    os.makedirs(options.out, exist_ok=True)
    save_table(options.out)
    for tones in dict.fromkeys(sizes):
        folder = options.out if tones == release else os.path.join(options.out, f"tones{tones}")
        for name, build in TESTS.items():
            script = Script(tones, seed=sum(map(ord, name)), metal_rev=options.metal_rev)
            build(script)
            script.save(os.path.join(folder, name), name)


if __name__ == "__main__":
    main()
