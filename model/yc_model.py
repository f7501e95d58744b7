# ============================================================================
# yc_model.py  Bit-exact reference model of the Y/C separator
# ============================================================================
"""Per-channel stream model of sandspit_yc, with its frame-store DRAM image."""

from math import comb

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

NTSC          = 0
PAL           = 1
MODE_3D       = 0
MODE_2D       = 1

WORD_SAMPLES  = 6
COLUMN_END    = 1536
LINE_LAST     = 639
STORED_LINES  = 4

CHANNEL_BYTES = 4 << 20
SLOT_BYTES    = 5 << 18
LINE_BYTES    = 2 << 10
WORD_BYTES    = 8

REG_CTRL      = 0x004
REG_BASE      = 0x008
REG_CFG       = (0x020, 0x030, 0x040, 0x050)
CFG_RESET     = 0x00021000


def sat10(value):
    return min(1023, max(0, value))


def frame_slots(standard):
    return 3 if standard == PAL else 2


def dram_address(base, channel, slot, line, word):
    return (base + channel * CHANNEL_BYTES + slot * SLOT_BYTES
            + line * LINE_BYTES + word * WORD_BYTES) & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

class Settings:
    __slots__ = ("standard", "mode", "threshold", "shift", "base")

    def __init__(self, cfg=CFG_RESET, base=0):
        self.standard  = cfg & 1
        self.mode      = (cfg >> 1) & 1
        self.threshold = (cfg >> 8) & 0xFF
        self.shift     = (cfg >> 16) & 7
        self.base      = base & 0xFF000000

    def key(self):
        return (self.standard, self.mode, self.threshold, self.shift, self.base)


class Line:
    __slots__ = ("serial", "number", "slot", "frame", "back_valid", "overrun",
                 "damaged", "last_word", "first_cycle", "last_cycle")

    def __init__(self, serial, number, slot, frame, back_valid, overrun, cycle):
        self.serial      = serial
        self.number      = number
        self.slot        = slot
        self.frame       = frame
        self.back_valid  = back_valid
        self.overrun     = overrun
        self.damaged     = False
        self.last_word   = -1
        self.first_cycle = cycle
        self.last_cycle  = cycle


class Slot:
    __slots__ = ("cycle", "window", "frame_back", "fbv", "fetch", "phase",
                 "vswitch", "line_start", "frame_flag", "standard",
                 "threshold", "shift", "line", "centre", "settings_change",
                 "blend")

    def __init__(self):
        self.cycle           = -1
        self.window          = (0, 0, 0, 0, 0)
        self.frame_back      = 0
        self.fbv             = False
        self.fetch           = None
        self.phase           = 0
        self.vswitch         = 0
        self.line_start      = False
        self.frame_flag      = False
        self.standard        = NTSC
        self.threshold       = 0
        self.shift           = 0
        self.line            = None
        self.centre          = None
        self.settings_change = False
        self.blend           = 0


BLANK_SLOT = Slot()


class Result:
    __slots__ = ("channel", "check", "line_start", "frame_start", "c_is_cr",
                 "y", "c", "slot")

    def __init__(self, channel, check, line_start, frame_start, c_is_cr, y, c,
                 slot):
        self.channel     = channel
        self.check       = check
        self.line_start  = line_start
        self.frame_start = frame_start
        self.c_is_cr     = c_is_cr
        self.y           = y
        self.c           = c
        self.slot        = slot


class SegmentBreak:
    __slots__ = ("channel",)

    def __init__(self, channel):
        self.channel = channel


# ----------------------------------------------------------------------------
# Line store
# ----------------------------------------------------------------------------

class LineStore:
    """Lines n-1 to n-4 of one channel, plus the newest line."""

    def __init__(self):
        self.lines = [[] for _ in range(STORED_LINES)]
        self.clear()

    def clear(self):
        self.written       = 0
        self.assembly      = 0
        self.assembly_word = -1
        self.newest        = []

    def read(self, index, word):
        if self.written <= index or word >= len(self.lines[index]):
            return None
        return self.lines[index][word]

    def window(self, column):
        if column >= COLUMN_END:
            return (0, 0, 0, 0), (0, 0, 0)
        word, offset = divmod(column, WORD_SAMPLES)
        samples = []
        for index in range(STORED_LINES):
            value = self.read(index, word)
            samples.append(0 if value is None else (value >> (10 * offset)) & 0x3FF)
        # A blank centre word gives phase 0, not the offset added to 0.
        centre = self.read(1, word)
        if centre is None:
            return tuple(samples), (0, 0, 0)
        phase   = ((centre >> 60) + offset) & 3
        vswitch = (centre >> 62) & 1
        lock    = (centre >> 63) & 1
        return tuple(samples), (phase, vswitch, lock)

    def store(self, word, value):
        assert word == len(self.newest)
        self.newest.append(value)

    def add(self, column, sample, phase, vswitch, lock):
        if column >= COLUMN_END:
            return None
        word, offset = divmod(column, WORD_SAMPLES)
        if offset == 0:
            self.assembly      = (phase << 60) | (vswitch << 62) | (lock << 63)
            self.assembly_word = word
        self.assembly |= sample << (10 * offset)
        if offset < WORD_SAMPLES - 1:
            return None
        stored = (word, self.assembly)
        self.store(word, self.assembly)
        self.assembly_word = -1
        return stored

    def finish_line(self):
        if self.assembly_word < 0 and not self.newest:
            return None
        stored = None
        if self.assembly_word >= 0:
            stored = (self.assembly_word, self.assembly)
            self.store(self.assembly_word, self.assembly)
        self.lines         = [self.newest] + self.lines[:-1]
        self.written       = min(STORED_LINES, self.written + 1)
        self.assembly_word = -1
        self.newest        = []
        return stored


# ----------------------------------------------------------------------------
# Frame store
# ----------------------------------------------------------------------------

class FrameStore:
    """Frame slots, validity and DRAM traffic of one channel."""

    def __init__(self, channel, dram):
        self.channel = channel
        self.dram    = dram
        self.valid   = [False] * 3
        self.slot    = 0
        self.serial  = -1
        self.clear_frame()

    def clear_frame(self):
        self.overrun     = False
        self.damaged     = False
        self.write_error = False

    def restart(self):
        self.valid  = [False] * 3
        self.slot   = 0
        self.serial += 1
        self.clear_frame()

    def end_frame(self, standard, changed):
        good = not (self.overrun or self.damaged or self.write_error)
        if good:
            self.valid[self.slot] = True
        if changed:
            self.valid = [False] * 3
            self.slot  = 0
        else:
            self.slot = (self.slot + 1) % frame_slots(standard)
        self.valid[self.slot] = False
        self.serial += 1
        self.clear_frame()
        return good

    def invalidate(self):
        self.valid = [False] * 3

    def back_slot(self, slot, standard):
        return (slot + 1) % frame_slots(standard)

    def write(self, base, line, word, value):
        if self.overrun:
            return
        self.dram[dram_address(base, self.channel, self.slot, line, word)] = value

    def read(self, base, slot, line, word):
        return self.dram.get(dram_address(base, self.channel, slot, line, word), 0)


# ----------------------------------------------------------------------------
# 2-D comb
# ----------------------------------------------------------------------------

class Comb:
    def __init__(self, half_width):
        self.taps    = half_width // 2
        self.weights = [(-1) ** abs(m) * comb(2 * self.taps, self.taps + m)
                        for m in range(-self.taps, self.taps + 1)]
        self.round   = 1 << (2 * self.taps - 3)
        self.scale   = 2 * self.taps - 2

    def bandpass(self, track, tau, line):
        total = 0
        for index, weight in enumerate(self.weights):
            total += weight * track(tau + 2 * (index - self.taps)).window[line]
        return total

    def step(self, track, tau, standard):
        x = track(tau).window
        bands = [self.bandpass(track, tau, line) for line in range(5)]
        up, down = (0, 4) if standard == PAL else (1, 3)

        error_up   = abs(bands[2] + bands[up])
        error_down = abs(bands[2] + bands[down])
        if 2 * error_up <= error_down:
            vertical = 2 * (x[2] - x[up])
        elif 2 * error_down <= error_up:
            vertical = 2 * (x[2] - x[down])
        else:
            vertical = 2 * x[2] - x[up] - x[down]
        horizontal = (bands[2] + self.round) >> self.scale

        error_vertical   = min(error_up, error_down) >> (2 * self.taps)
        error_horizontal = abs(track(tau - 2).window[2] - track(tau + 2).window[2])
        if 2 * error_vertical <= error_horizontal:
            weight = 4
        elif error_vertical <= error_horizontal:
            weight = 3
        elif error_vertical <= 2 * error_horizontal:
            weight = 1
        else:
            weight = 0
        return (weight * vertical + (4 - weight) * horizontal + 2) >> 2


# ----------------------------------------------------------------------------
# Frame comb and motion
# ----------------------------------------------------------------------------

class Motion:
    def __init__(self):
        self.difference = {}

    def clear(self):
        self.difference.clear()

    def step(self, track, tau, chroma_2d, threshold, shift):
        slot = track(tau)
        difference = slot.window[2] - slot.frame_back if slot.fbv else 0
        self.difference[tau] = difference
        chroma_frame = 2 * difference

        luma_motion   = abs(difference + self.difference.get(tau - 2, 0))
        chroma_motion = abs(chroma_frame - chroma_2d) >> 2
        motion        = max(luma_motion, chroma_motion)
        if slot.fbv:
            blend = 16 - min(16, max(0, motion - threshold) >> shift)
        else:
            blend = 0
        slot.blend = blend
        return chroma_frame, blend


# ----------------------------------------------------------------------------
# Blend, demodulation and output
# ----------------------------------------------------------------------------

class Blend:
    def __init__(self):
        self.luma  = {}
        self.demod = {}

    def clear(self):
        self.luma.clear()
        self.demod.clear()

    def step(self, track, tau, chroma_2d, chroma_frame, blend):
        slot = track(tau)
        chroma = (blend * chroma_frame + (16 - blend) * chroma_2d + 8) >> 4
        self.luma[tau] = sat10((4 * slot.window[2] - chroma + 2) >> 2)

        sign = 1 if slot.phase < 2 else -1
        if slot.phase & 1 and slot.vswitch:
            sign = -sign
        self.demod[tau] = sign * chroma

    def output(self, p):
        d = self.demod.get
        total = (d(p - 4, 0) + 4 * d(p - 2, 0) + 6 * d(p, 0)
                 + 4 * d(p + 2, 0) + d(p + 4, 0) + 32)
        return self.luma.get(p, 0), sat10(512 + (total >> 6))


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

class Channel:
    def __init__(self, index, taps, dram):
        self.index       = index
        self.half_width  = (taps - 1) // 2
        self.delay       = self.half_width + 4
        self.lines       = LineStore()
        self.frames      = FrameStore(index, dram)
        self.comb        = Comb(self.half_width)
        self.motion      = Motion()
        self.blend       = Blend()
        self.slots       = []
        self.epoch       = 0
        self.recent      = []
        self.line_serial = 0
        self.line_number = 0
        self.column      = 0
        self.settings    = Settings()
        self.active      = False
        self.bad_frames  = 0
        self.carry       = None

    def track(self, index):
        if index < self.epoch or index >= len(self.slots):
            return BLANK_SLOT
        return self.slots[index]

    # line and frame bookkeeping

    def open_line(self, number, cycle):
        back = self.frames.back_slot(self.frames.slot, self.settings.standard)
        line = Line(self.line_serial, number, self.frames.slot,
                    self.frames.serial, self.frames.valid[back],
                    self.frames.overrun, cycle)
        self.line_serial += 1
        self.recent = [line] + self.recent[:STORED_LINES]

    def close_line(self):
        stored = self.lines.finish_line()
        if stored is not None:
            self.frames.write(self.settings.base, self.line_number, *stored)

    def stop(self):
        self.active = False
        self.carry  = None

    def drop(self, line_start, frame_start, start):
        # The starts of a dropped sample ride on the next stored one.
        line, frame, begun = self.carry or (False, False, False)
        self.active = True
        self.carry  = (line or line_start, frame or frame_start, begun or start)

    def start(self, settings, cycle):
        self.active   = True
        self.settings = settings
        self.lines.clear()
        self.frames.restart()
        self.recent      = []
        self.line_number = 0
        self.column      = 0
        self.open_line(0, cycle)

    def begin_frame(self, settings, cycle):
        self.close_line()
        changed = (settings.standard != self.settings.standard
                   or settings.base != self.settings.base)
        if not self.frames.end_frame(self.settings.standard, changed):
            self.bad_frames += 1
        self.settings    = settings
        self.line_number = 0
        self.column      = 0
        self.open_line(0, cycle)

    def begin_line(self, cycle):
        self.close_line()
        if self.line_number == LINE_LAST:
            self.frames.overrun = True
        else:
            self.line_number += 1
        self.column = 0
        self.open_line(self.line_number, cycle)

    def next_column(self):
        if self.column < COLUMN_END:
            self.column += 1
        if self.column == COLUMN_END:
            self.frames.overrun    = True
            self.recent[0].overrun = True

    # frame-back sample

    def frame_back(self, centre_lock):
        column = self.column
        word   = column // WORD_SAMPLES
        if self.lines.written < 2 or self.settings.mode != MODE_3D:
            return None, 0, False
        centre = self.recent[2]
        usable = (not centre.overrun and not centre.damaged and centre.back_valid
                  and word <= centre.last_word and column < COLUMN_END)
        if not usable:
            return None, 0, False
        fetch = (centre.serial, word)
        if not centre_lock:
            return fetch, 0, False

        # The read uses the slot's own shadow base and standard, also for a
        # centre line of the frame before a change.
        back  = self.frames.back_slot(centre.slot, self.settings.standard)
        value = self.frames.read(self.settings.base, back, centre.number, word)
        return fetch, (value >> (10 * (column - WORD_SAMPLES * word))) & 0x3FF, True

    # one stored slot

    def slot(self, cycle, sample, settings, start):
        data, line_start, frame_start, phase, vswitch, lock = sample
        marked = self.carry is not None
        if marked:
            line, frame, begun = self.carry
            line_start, frame_start, start = (line_start or line, frame_start or frame,
                                              start or begun)
            self.carry = None
        change = False
        if start:
            self.start(settings, cycle)
        elif frame_start:
            change = settings.key() != self.settings.key()
            self.begin_frame(settings, cycle)
        elif line_start:
            self.begin_line(cycle)
        else:
            self.next_column()
        if marked:
            self.frames.damaged    = True
            self.recent[0].damaged = True

        record = Slot()
        record.cycle           = cycle
        record.line_start      = bool(line_start or frame_start)
        record.standard        = self.settings.standard
        record.threshold       = self.settings.threshold
        record.shift           = self.settings.shift
        record.line            = self.recent[0]
        record.settings_change = change

        lines, context = self.lines.window(self.column)
        record.window = (data,) + lines
        record.phase, record.vswitch, centre_lock = context
        if self.lines.written >= 2:
            record.centre = self.recent[2]
            record.frame_flag = record.line_start and record.centre.number == 0
        record.fetch, record.frame_back, record.fbv = self.frame_back(centre_lock)

        stored = self.lines.add(self.column, data, phase, vswitch, lock)
        if stored is not None:
            self.frames.write(self.settings.base, self.line_number, *stored)
        if self.column < COLUMN_END:
            self.recent[0].last_word = self.column // WORD_SAMPLES
        self.recent[0].last_cycle = cycle

        self.slots.append(record)
        return self.separate(len(self.slots) - 1)

    # results of slot tau, output of slot p

    def separate(self, t):
        # Results for tau take the standard, threshold and shift of slot t,
        # which travel with the slot that completes the window.
        current = self.slots[t]
        tau = t - self.half_width
        chroma_2d = self.comb.step(self.track, tau, current.standard)
        chroma_frame, blend = self.motion.step(self.track, tau, chroma_2d,
                                               current.threshold, current.shift)
        self.blend.step(self.track, tau, chroma_2d, chroma_frame, blend)

        p = t - self.delay
        origin = self.track(p)
        y, c = self.blend.output(p)
        return Result(self.index, True, origin.line_start, origin.frame_flag,
                      origin.phase & 1 == 1, y, c, p)


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Separator:
    """The four channels, their registers and the shared DRAM image."""

    def __init__(self, taps=15):
        if taps % 2 == 0 or not 11 <= taps <= 19:
            raise ValueError("BPF_TAPS must be odd, 11 to 19")
        self.taps     = taps
        self.dram     = {}
        self.channels = [Channel(index, taps, self.dram) for index in range(4)]
        self.results  = []
        self.lite_reset()

    @property
    def delay(self):
        return self.channels[0].delay

    # registers

    def lite_reset(self):
        self.ctrl = 0
        self.base = 0
        self.cfg  = [CFG_RESET] * 4
        for channel in self.channels:
            channel.stop()

    def write(self, offset, value):
        if offset == REG_CTRL:
            self.ctrl = value & 0xF
            for channel in self.channels:
                if not (self.ctrl >> channel.index) & 1:
                    channel.stop()
        elif offset == REG_BASE:
            self.base = value & 0xFF000000
        elif offset in REG_CFG:
            self.cfg[REG_CFG.index(offset)] = value & 0x0007FF03

    # core reset

    def core_reset(self):
        # Slots before the epoch read as blank, which with the cleared
        # histories is the zero state of the filter banks.
        for channel in self.channels:
            channel.stop()
            channel.epoch = len(channel.slots)
            channel.frames.invalidate()
            channel.motion.clear()
            channel.blend.clear()

    # knowledge of damage that the model cannot see

    def damage_frame(self, index):
        self.channels[index].frames.damaged = True

    def error_response(self, index, write):
        frames = self.channels[index].frames
        frames.invalidate()
        if write:
            frames.write_error = True

    # composite port

    def sample(self, cycle, index, data, line_start=False, frame_start=False,
               phase=0, vswitch=0, lock=1, dropped=False):
        channel = self.channels[index]
        start = False
        if not channel.active:
            if not (frame_start and (self.ctrl >> index) & 1):
                return None
            start = True
        if dropped:
            channel.drop(line_start, frame_start, start)
            return None
        settings = Settings(self.cfg[index], self.base)
        result = channel.slot(cycle, (data, line_start, frame_start, phase,
                                      vswitch, lock), settings, start)
        self.results.append(result)
        return result

    def segment_break(self):
        for channel in self.channels:
            self.results.append(SegmentBreak(channel.index))
