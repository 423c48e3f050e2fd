# =============================================================================
# erodium_model.py : bit-accurate reference model of Erodium-RDO
# =============================================================================

import math

# -----------------------------------------------------------------------------
# Sizes and field functions
# -----------------------------------------------------------------------------

CHANNELS = 4
SWEEP_POINTS = 40
QUEUE_DEPTH = 512
MIN_SHOT = 8
FIRST_SAMPLE_OFFSET = 3
OUTCOME_LATENCY = 7
SUM_BITS = 40
TRACE_WORDS = 30
STATE_WORDS = 36
INDEX_LIMIT = (SWEEP_POINTS - 1) * 256
VERSION = 3

# Metal revisions of the base layers, the top's and every channel's
# (releases 1.3 and 2.2). Metal revision 1 (releases 1.4 and 2.3, section 14
# of the architecture) sets both to 1 and adds STATUS bit 4,
# DAC_WRITE_REFUSED; Chip(tones, metal_rev=1) models it.
TOP_METAL_REV = 0
CHANNEL_METAL_REV = 0
METAL_REVS = (0, 1)

# STATUS bit 4 from metal revision 1 on: set by a refused DAC_WRITE, cleared
# by a STATUS write with bit 4 = 1 and by the sample reset
STATUS_REFUSED = 1 << 4


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# -----------------------------------------------------------------------------
# NCO and mixer
# -----------------------------------------------------------------------------

QUARTER_TABLE = [round(2047 * math.sin(math.pi / 2 * (i + 0.5) / 256))
                 for i in range(256)]


def sine(phase):
    quadrant = (phase >> 14) & 3
    index = (phase >> 6) & 0xFF
    if quadrant == 0:
        return QUARTER_TABLE[index]
    if quadrant == 1:
        return QUARTER_TABLE[255 - index]
    if quadrant == 2:
        return -QUARTER_TABLE[index]
    return -QUARTER_TABLE[255 - index]


def cosine(phase):
    return sine((phase + 0x4000) & 0xFFFF)


def nco_phase(ftw, offset, index):
    return ((((ftw * index) & 0xFFFFFFFF) >> 16) + offset) & 0xFFFF


def demodulate(samples, ftw, offset, subwin_len):
    """Shot sums SI, SQ and the sub-window sums WI_k of one tone."""
    sum_i = 0
    sum_q = 0
    windows = []
    window = 0
    for index, sample in enumerate(samples):
        phase = nco_phase(ftw, offset, index)
        product_i = sample * cosine(phase)
        product_q = sample * sine(phase)
        sum_i += product_i
        sum_q += product_q
        window += product_i
        if subwin_len and (index + 1) % subwin_len == 0:
            windows.append(signed(window, SUM_BITS))
            window = 0
    if not subwin_len or len(samples) % subwin_len:
        windows.append(signed(window, SUM_BITS))
    return signed(sum_i, SUM_BITS), signed(sum_q, SUM_BITS), windows


def outcome_bit(tunneling, sum_i, windows, threshold, sub_threshold):
    if tunneling:
        return int(any(w > sub_threshold * 256 for w in windows))
    return int(sum_i > threshold * 256)


def result_value(total, shift):
    return saturate(total >> shift, 16)


def trace_value(total, shift):
    return saturate(total >> shift, 12)


# -----------------------------------------------------------------------------
# Result entry
# -----------------------------------------------------------------------------

def pack_entry(shot, tone, outcome, sweep, point, value_i, value_q):
    return (wrap(shot, 16) << 48 | tone << 45 | outcome << 44 | sweep << 43
            | (point if sweep else 0) << 37 | 1 << 32
            | wrap(value_i, 16) << 16 | wrap(value_q, 16))


# -----------------------------------------------------------------------------
# Sweep codes, trace layout and fit
# -----------------------------------------------------------------------------

def sweep_code(start, step, point):
    return wrap(start + point * signed(step, 16), 16)


def pack_trace(points):
    """Trace words of one sensor from 40 (I, Q) pairs, word order."""
    words = []
    for group in range(SWEEP_POINTS // 4):
        value = 0
        for slot in range(4):
            value_i, value_q = points[4 * group + slot]
            value |= (wrap(value_q, 12) << 12 | wrap(value_i, 12)) << (24 * slot)
        words += [wrap(value, 32), wrap(value >> 32, 32), wrap(value >> 64, 32)]
    return words


def flank(values, valid, low, high, falling):
    runs = []
    current = []
    for index, value in enumerate(values):
        if valid[index] and low <= value <= high:
            current.append(index)
        elif current:
            runs.append(current)
            current = []
    if current:
        runs.append(current)
    if not runs:
        return []
    return runs[-1] if falling else runs[0]


def line_fit(values, valid, low, high, falling, target, start, step):
    """Return (status, index Q, code or None) of one sensor's fit."""
    points = flank(values, valid, low, high, falling)
    count = len(points)
    if count < 2:
        return 1, 0, None
    sum_k = sum(points)
    sum_kk = sum(k * k for k in points)
    sum_y = sum(values[k] for k in points)
    sum_ky = sum(k * values[k] for k in points)
    numerator = count * sum_ky - sum_k * sum_y
    denominator = count * sum_kk - sum_k * sum_k
    if numerator == 0 or (numerator < 0) != falling:
        return 2, 0, None
    scaled = (sum_k * numerator + (target * count - sum_y) * denominator) * 256
    divisor = count * numerator
    if scaled != 0 and (scaled < 0) != (divisor < 0):
        return 3, 0, None
    index = abs(scaled) // abs(divisor)
    if index > INDEX_LIMIT:
        return 3, 0, None
    code = wrap((start * 256 + index * signed(step, 16) + 128) >> 8, 16)
    return 0, index, code


def fit_result_word(status, index, code):
    return status << 30 | wrap(index, 14) << 16 | wrap(code, 16)


# -----------------------------------------------------------------------------
# Chip state
# -----------------------------------------------------------------------------

class Tone:
    def __init__(self):
        self.ftw = 0
        self.phase_offset = 0
        self.threshold = 0
        self.sub_threshold = 0
        self.mode = 0
        self.gate_code = 0
        self.sweep_start = 0
        self.sweep_step = 0
        self.fit_target = 0
        self.fit_window = 0
        self.fit_result = 0


class Channel:
    def __init__(self, tones):
        self.tones = [Tone() for _ in range(tones)]
        self.control = 0
        self.sweep_mask = 0
        self.settle = 0
        self.early = 0
        self.start_busy = 0
        self.fit_rejected = 0
        self.code_replaced = 0
        self.replaced_known = True
        self.hold = 0
        self.send = 0
        self.shot_number = 0
        self.entries = []
        self.sweep_armed = False
        self.starting = False
        self.point = 0
        self.trace = {}
        self.valid = {}
        self.banks = [dict(), dict()]
        self.filling = 0
        self.state = {}
        self.fits = [0] * tones

    @property
    def subwin_len(self):
        return self.control & 0xFFFF

    @property
    def trace_shift(self):
        return (self.control >> 16) & 0x1F

    @property
    def result_shift(self):
        return (self.control >> 24) & 0x1F


class Shot:
    def __init__(self, feedline, start, end, samples, annotation):
        self.feedline = feedline
        self.start = start
        self.end = end
        self.samples = samples
        self.annotation = annotation


class Chip:
    """Register-level model of the top and its four channels.

    Entries, outcomes and DAC words are appended to logs that the case
    generator turns into the testbench's expectations.

    The model has no cycles. A GATE_CODE write that meets its channel's
    sweep or fit round at a time the model cannot place is made with the
    channel in the concurrent set. Its word may then be merged into a later
    word of the same tone, and CODE_REPLACED is unknown until it is cleared.
    A write that a reset may have cut off is made with the channel in the
    uncertain set, and its word may not come at all.

    A GATE_CODE write to an unswept tone that the script places where its
    channel's sweep keeps a word pending at the DAC is made with the channel
    in the waiting set. It only sets the tone's send flag. A second write in
    that time replaces the first code, which is never sent, and the newest
    code is requested when the script ends the wait.

    A swept tone is held from the request of its first step word, not from
    START. A START that the script places where the channel's previous fit
    round or words still run is made with the channel in the deferred set:
    the sweep is armed, but its first step words wait until the script ends
    the deferral. A GATE_CODE write to a tone of the new mask in that time
    meets no hold and requests its code word, at a cycle the model does not
    know against the round's fit words but before the first step words.
    """

    def __init__(self, tones, metal_rev=0):
        assert metal_rev in METAL_REVS, metal_rev
        self.tones = tones
        self.metal_rev = metal_rev
        self.top_metal_rev = TOP_METAL_REV + metal_rev
        self.channel_metal_rev = CHANNEL_METAL_REV + metal_rev
        self.sensors = CHANNELS * tones
        self.dac_log = []
        self.outcome_log = []
        self.entry_log = []
        self.unbounded = False
        self.held = 0
        self.concurrent = set()
        self.uncertain = set()
        self.waiting = set()
        self.deferred = set()
        self.reset_sample()

    # Sample-domain reset

    def reset_sample(self):
        self.control = 0
        self.overflow = 0
        self.refused = 0
        self.result_select = 0
        self.stat_select = 0
        self.snapshot = None
        self.stats = [[0, 0, 0, 0] for _ in range(self.sensors)]
        self.channels = [Channel(self.tones) for _ in range(CHANNELS)]
        self.dac_group = 0

    # AHB-domain reset: only the holding register lives there

    def reset_ahb(self):
        self.held = 0

    # Register writes

    def write(self, address, data):
        """Perform a register write. False where it is answered ERROR."""
        address &= 0xFFFF
        data = wrap(data, 32)
        if address >= 0x1000:
            channel = (address >> 12) - 1
            if channel < CHANNELS:
                self.channel_write(channel, address & 0xFFF, data)
            return True
        if address == 0x000C and (data >> 16) & 0x1F < self.sensors:
            # From metal revision 1 on, STATUS.DAC_WRITE_REFUSED keeps the
            # refusal for software that masks bus errors
            if self.metal_rev >= 1:
                self.refused = 1
            return False
        if address == 0x0004:
            self.control = data & 0x30F
        elif address == 0x0008:
            self.overflow &= ~data & 0xF
            if self.metal_rev >= 1 and data & STATUS_REFUSED:
                self.refused = 0
        elif address == 0x000C:
            self.request_dac(4, (data >> 16) & 0x1F, data & 0xFFFF, "register")
        elif address == 0x0020:
            self.result_select = data & 0x3
        elif address == 0x0040:
            self.stat_select = data & 0x1F
        elif address == 0x005C:
            if data & 1:
                self.stats = [[0, 0, 0, 0] for _ in range(self.sensors)]
        return True

    def channel_write(self, index, offset, data):
        channel = self.channels[index]
        if offset == 0x004:
            channel.control = data & 0x1F1FFFFF
        elif offset == 0x008:
            channel.sweep_mask = data & ((1 << self.tones) - 1)
            if data >> 31:
                self.start_sweep(index)
        elif offset == 0x00C:
            channel.settle = data & 0xFFFF
        elif offset == 0x010:
            channel.early &= ~(data >> 8) & 1
            channel.start_busy &= ~(data >> 9) & 1
            channel.fit_rejected &= ~(data >> 16) & 0x7F
            if data >> 10 & 1:
                channel.code_replaced = 0
                channel.replaced_known = index not in self.concurrent
        elif 0x100 <= offset < 0x100 + 0x40 * self.tones:
            tone_index = (offset - 0x100) // 0x40
            tone = channel.tones[tone_index]
            field = (offset - 0x100) % 0x40
            if field == 0x00:
                tone.ftw = data
            elif field == 0x04:
                tone.phase_offset = data & 0xFFFF
            elif field == 0x08:
                tone.threshold = signed(data, 32)
            elif field == 0x0C:
                tone.sub_threshold = signed(data, 32)
            elif field == 0x10:
                tone.mode = data & 3
            elif field == 0x14:
                self.write_gate_code(index, tone_index, data & 0xFFFF)
            elif field == 0x18:
                tone.sweep_start = data & 0xFFFF
            elif field == 0x1C:
                tone.sweep_step = data & 0xFFFF
            elif field == 0x20:
                tone.fit_target = data & 0xFFF
            elif field == 0x24:
                tone.fit_window = data & 0x0FFF0FFF

    def sensor(self, channel, tone):
        return channel * self.tones + tone

    def write_gate_code(self, index, tone_index, code):
        """GATE_CODE write: the send flag of the tone is set, and its word
        leaves at once unless the tone is held by a sweep, the channel's DAC
        path is busy, or the write meets the channel's sweep or round at an
        unknown time."""
        channel = self.channels[index]
        bit = 1 << tone_index
        sensor = self.sensor(index, tone_index)
        self.set_operating_code(index, tone_index, code)
        if channel.hold & bit:
            if channel.send & bit:
                channel.code_replaced = 1
            channel.send |= bit
        elif index in self.uncertain:
            channel.replaced_known = False
            self.request_dac(index, sensor, code, "optional")
        elif index in self.concurrent:
            channel.replaced_known = False
            self.request_dac(index, sensor, code, "code")
        elif index in self.waiting:
            if channel.send & bit:
                channel.code_replaced = 1
            channel.send |= bit
        elif channel.starting:
            self.request_dac(index, sensor, code, "code")
        else:
            self.request_dac(index, sensor, code, "gate")

    def end_waiting(self):
        """The waiting channels' DAC paths empty: each unswept tone whose
        send flag is set requests its newest code, at a cycle the model
        does not know."""
        for index in sorted(self.waiting):
            channel = self.channels[index]
            for tone_index, tone in enumerate(channel.tones):
                bit = 1 << tone_index
                if channel.send & ~channel.hold & bit:
                    channel.send &= ~bit
                    self.request_dac(index, self.sensor(index, tone_index), tone.gate_code, "code")
        self.waiting = set()

    def set_operating_code(self, channel_index, tone_index, code):
        channel = self.channels[channel_index]
        tone = channel.tones[tone_index]
        if code != tone.gate_code:
            channel.state[STATE_WORDS * tone_index] = code
        tone.gate_code = code

    # Register reads: (value, mask of the bits the model knows)

    def read(self, address):
        address &= 0xFFFF
        if address >= 0x1000:
            channel = (address >> 12) - 1
            if channel < CHANNELS:
                return self.channel_read(channel, address & 0xFFF)
            return 0, 0xFFFFFFFF
        if address == 0x0000:
            return 0x45520000 | self.tones << 8 | VERSION, 0xFFFFFFFF
        if address == 0x0004:
            return self.control, 0xFFFFFFFF
        if address == 0x0008:
            return self.overflow | (self.refused << 4 if self.metal_rev >= 1 else 0), 0xFFFFFFFF
        if address == 0x000C:
            return 0, 0xFFFFFFFF
        if address == 0x0014:
            return self.top_metal_rev, 0xFFFFFFFF
        if address == 0x0020:
            return self.result_select, 0xFFFFFFFF
        if address == 0x0024:
            return len(self.channels[self.result_select].entries), 0xFFFFFFFF
        if address == 0x0028:
            queue = self.channels[self.result_select].entries
            self.held = queue.pop(0) if queue else 0
            return wrap(self.held, 32), 0xFFFFFFFF
        if address == 0x002C:
            return wrap(self.held >> 32, 32), 0xFFFFFFFF
        if address == 0x0040:
            return self.stat_select, 0xFFFFFFFF
        if 0x0044 <= address <= 0x0058:
            if address == 0x0044:
                sensor = self.stat_select
                self.snapshot = list(self.stats[sensor]) if sensor < self.sensors else [0, 0, 0, 0]
            if self.snapshot is None:
                return 0, 0
            shots, outcomes, sum_i, sum_i2 = self.snapshot
            value = {
                0x0044: shots,
                0x0048: outcomes,
                0x004C: wrap(sum_i, 32),
                0x0050: wrap(signed(sum_i, 48) >> 32, 32),
                0x0054: wrap(sum_i2, 32),
                0x0058: wrap(sum_i2 >> 32, 32),
            }[address]
            return value, 0xFFFFFFFF
        return 0, 0xFFFFFFFF

    def channel_read(self, index, offset):
        channel = self.channels[index]
        if offset == 0x000:
            return self.channel_metal_rev << 8 | self.tones, 0xFFFFFFFF
        if offset == 0x004:
            return channel.control, 0xFFFFFFFF
        if offset == 0x008:
            return channel.sweep_mask, 0xFFFFFFFF
        if offset == 0x00C:
            return channel.settle, 0xFFFFFFFF
        if offset == 0x010:
            value = (channel.early << 8 | channel.start_busy << 9
                     | channel.code_replaced << 10 | channel.fit_rejected << 16)
            known = 0xFFFFFFFC if channel.replaced_known or channel.code_replaced else 0xFFFFFBFC
            return value, known
        if offset == 0x014:
            return channel.point, 0xFFFFFFFF
        if 0x100 <= offset < 0x100 + 0x40 * self.tones:
            tone = channel.tones[(offset - 0x100) // 0x40]
            field = (offset - 0x100) % 0x40
            values = {
                0x00: tone.ftw, 0x04: tone.phase_offset,
                0x08: wrap(tone.threshold, 32), 0x0C: wrap(tone.sub_threshold, 32),
                0x10: tone.mode, 0x14: tone.gate_code,
                0x18: tone.sweep_start, 0x1C: tone.sweep_step,
                0x20: tone.fit_target, 0x24: tone.fit_window,
                0x28: tone.fit_result,
            }
            if field in values:
                return values[field], 0xFFFFFFFF
            return 0, 0xFFFFFFFF
        if 0x800 <= offset < 0xC00:
            word = (offset - 0x800) // 4
            bank = channel.banks[1 - channel.filling]
            if word in bank:
                return bank[word], 0xFFFFFFFF
            return 0, 0
        if 0xC00 <= offset < 0x1000:
            word = (offset - 0xC00) // 4
            if word in channel.state:
                return channel.state[word], 0xFFFFFFFF
            return 0, 0
        return 0, 0xFFFFFFFF

    # DAC requests

    def request_dac(self, queue, address, code, kind, point=0, last=False, group=None):
        if group is None:
            self.dac_group += 1
            group = self.dac_group
        self.dac_log.append(dict(queue=queue, group=group, kind=kind,
                                 point=point, last=last,
                                 address=address, code=code))

    def request_point(self, index, point):
        channel = self.channels[index]
        self.dac_group += 1
        for tone_index, tone in enumerate(channel.tones):
            if channel.sweep_mask >> tone_index & 1:
                code = sweep_code(tone.sweep_start, tone.sweep_step, point)
                self.request_dac(index, self.sensor(index, tone_index), code,
                                 "point", point=point, group=self.dac_group)

    # Sweep and fit

    def start_sweep(self, index):
        channel = self.channels[index]
        if channel.sweep_armed:
            channel.start_busy = 1
            return
        channel.sweep_armed = True
        channel.point = 0
        channel.trace = {}
        channel.valid = {}
        if index in self.deferred:
            channel.starting = True
        else:
            self.first_step(index)

    def first_step(self, index):
        """The sweep requests its first step words. A code word of a tone in
        the mask that still waits goes before them, and each tone of the mask
        is held from here to its fit result (interface section 5.3)."""
        channel = self.channels[index]
        channel.starting = False
        for tone_index, tone in enumerate(channel.tones):
            bit = 1 << tone_index
            if channel.send & ~channel.hold & channel.sweep_mask & bit:
                channel.send &= ~bit
                self.request_dac(index, self.sensor(index, tone_index), tone.gate_code, "code")
        channel.hold = channel.sweep_mask
        self.request_point(index, 0)

    def end_deferred(self):
        """The deferred channels' previous rounds and words are done: each
        armed sweep requests its first step words."""
        for index in sorted(self.deferred):
            if self.channels[index].starting:
                self.first_step(index)
        self.deferred = set()

    def sweep_point(self, index, sums, early):
        channel = self.channels[index]
        point = channel.point
        for tone_index in range(self.tones):
            sum_i, sum_q = sums[tone_index]
            channel.trace[(tone_index, point)] = (trace_value(sum_i, channel.trace_shift),
                                                  trace_value(sum_q, channel.trace_shift))
        channel.valid[point] = not early
        if early:
            channel.early = 1
        channel.point = point + 1
        if point < SWEEP_POINTS - 1:
            self.request_point(index, point + 1)
        else:
            self.finish_sweep(index)

    def finish_sweep(self, index):
        channel = self.channels[index]
        bank = channel.banks[channel.filling]
        mask = channel.sweep_mask
        for tone_index in range(self.tones):
            if mask >> tone_index & 1:
                points = [channel.trace[(tone_index, p)] for p in range(SWEEP_POINTS)]
                for word, value in enumerate(pack_trace(points)):
                    bank[TRACE_WORDS * tone_index + word] = value
        channel.filling = 1 - channel.filling
        channel.sweep_armed = False
        masked = [t for t in range(self.tones) if mask >> t & 1]
        for tone_index in masked:
            tone = channel.tones[tone_index]
            values = [channel.trace[(tone_index, p)][0] for p in range(SWEEP_POINTS)]
            valid = [channel.valid[p] for p in range(SWEEP_POINTS)]
            low = signed(tone.fit_window, 12)
            high = signed(tone.fit_window >> 16, 12)
            falling = bool(tone.mode >> 1 & 1)
            status, fit_index, code = line_fit(values, valid, low, high, falling,
                                               signed(tone.fit_target, 12),
                                               tone.sweep_start, tone.sweep_step)
            # A fit result ends the hold. An accepted code replaces a code
            # that a GATE_CODE write left waiting behind the hold.
            bit = 1 << tone_index
            if status == 0:
                if channel.send & bit:
                    channel.code_replaced = 1
                self.set_operating_code(index, tone_index, code)
            else:
                channel.fit_rejected |= bit
                code = tone.gate_code
            channel.hold &= ~bit
            channel.send &= ~bit
            tone.fit_result = fit_result_word(status, fit_index, code)
            base = STATE_WORDS * tone_index
            number = channel.fits[tone_index]
            channel.state[base + 2] = tone.fit_result
            channel.state[base + 4 + number % 32] = tone.fit_result
            channel.fits[tone_index] = number + 1
            channel.state[base + 1] = wrap(number + 1, 16)
            self.request_dac(index, self.sensor(index, tone_index), code, "fit",
                             last=(tone_index == masked[-1]))

    # Shots

    def run_phase(self, strobes, levels, table, reset_at=None, events=()):
        """Play one phase of strobes and samples.

        strobes: list of (cycle, feedline, start, end, annotation)
        levels:  list of (cycle, feedline, level, noise)
        events:  list of (cycle, action), each run before the shots that
                 close at or after its cycle
        Cycles are relative to the phase. Returns the closed shots.
        """
        shots = []
        for feedline in range(CHANNELS):
            shots += self.find_shots(feedline, strobes, reset_at)
        shots.sort(key=lambda shot: (shot.end, shot.feedline))
        pending = sorted(events, key=lambda event: event[0])
        for shot in shots:
            while pending and pending[0][0] <= shot.end:
                pending.pop(0)[1]()
            shot.samples = self.samples(shot.feedline, shot.start + FIRST_SAMPLE_OFFSET,
                                        shot.end, levels, table)
            self.close_shot(shot, reset_at)
        for _, action in pending:
            action()
        return shots

    def find_shots(self, feedline, strobes, reset_at):
        closed = []
        open_start = None
        open_note = None
        enabled = self.control >> feedline & 1
        for cycle, line, start, end, note in sorted(strobes, key=lambda s: s[0]):
            if line != feedline or not enabled:
                continue
            if reset_at is not None and cycle >= reset_at:
                break
            if end and open_start is not None:
                length = cycle - (open_start + FIRST_SAMPLE_OFFSET) + 1
                if length >= MIN_SHOT:
                    closed.append(Shot(feedline, open_start, cycle, None, open_note))
                    open_start = None
            if start:
                open_start = cycle
                open_note = note
        return closed

    @staticmethod
    def samples(feedline, first, last, levels, table):
        level = 0
        noise = 0
        changes = sorted((c, l, n) for c, f, l, n in levels if f == feedline)
        values = []
        position = 0
        for cycle in range(first, last + 1):
            while position < len(changes) and changes[position][0] <= cycle:
                level, noise = changes[position][1], changes[position][2]
                position += 1
            value = level + (table[feedline][cycle % len(table[feedline])] if noise else 0)
            values.append(signed(value, 12))
        return values

    def close_shot(self, shot, reset_at):
        index = shot.feedline
        channel = self.channels[index]
        if reset_at is not None and shot.end + OUTCOME_LATENCY >= reset_at:
            return
        sums = []
        outcomes = 0
        results = []
        for tone_index, tone in enumerate(channel.tones):
            sum_i, sum_q, windows = demodulate(shot.samples, tone.ftw, tone.phase_offset,
                                               channel.subwin_len)
            bit = outcome_bit(tone.mode & 1, sum_i, windows, tone.threshold,
                              tone.sub_threshold)
            outcomes |= bit << tone_index
            sums.append((sum_i, sum_q))
            results.append((bit, result_value(sum_i, channel.result_shift),
                            result_value(sum_q, channel.result_shift)))
        sweep = channel.sweep_armed
        point = channel.point if sweep else 0
        self.outcome_log.append(dict(feedline=index, end=shot.end, outcomes=outcomes,
                                     note=shot.annotation, sweep=sweep, point=point))
        for tone_index, (bit, value_i, value_q) in enumerate(results):
            entry = pack_entry(channel.shot_number, tone_index, bit, int(sweep), point,
                               value_i, value_q)
            self.store_entry(index, entry)
            if self.control >> 9 & 1:
                stat = self.stats[self.sensor(index, tone_index)]
                stat[0] = wrap(stat[0] + 1, 32)
                stat[1] = wrap(stat[1] + bit, 32)
                stat[2] = wrap(stat[2] + value_i, 48)
                stat[3] = wrap(stat[3] + value_i * value_i, 64)
        channel.shot_number += 1
        if sweep:
            early = bool(shot.annotation and shot.annotation.get("early"))
            self.sweep_point(index, sums, early)

    def store_entry(self, index, entry):
        if not self.control >> 8 & 1:
            return
        queue = self.channels[index].entries
        if len(queue) >= QUEUE_DEPTH and not self.unbounded:
            self.overflow |= 1 << index
            self.entry_log.append(dict(channel=index, entry=entry, kept=False))
            return
        queue.append(entry)
        self.entry_log.append(dict(channel=index, entry=entry, kept=True))
