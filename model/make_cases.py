#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import vcap_model as vm

MASK32 = 0xFFFFFFFF
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
TAPS_RANGE = range(2, 7)

# CONFIGURATION FILE LAYOUT
CONFIG_MAGIC = 0x56434647
CONFIG_END = 0x454E4443
CHANNEL_OFFSET = 16
CHANNEL_WORDS = 32
EVENT_OFFSET = CHANNEL_OFFSET + 10 * CHANNEL_WORDS
EVENT_WORDS = 8
IMMEDIATE = 15

# EVENT KINDS
WRITE = 1
LINE_LENGTH = 2
CODE_MASK = 3
SLAVE = 4
RESET_CORE = 5
RESET_APB = 6
BRESP = 7
STRAY = 8
WAIT_IDLE = 9
END = 10
EXPECT = 11
GO = 12
HOOK = 13
MBIST = 14
WINDOW = 15
HOLD_RESPONSE = 16
DROP = 17
SKEW = 18

# SLAVE POLICIES
AW_READY, AW_LOW, AW_AFTER_W = 0, 1, 2
W_READY, W_ONE_IN_THREE, W_LOW = 0, 1, 2
CHECK_FIRST_BEAT = 1
REORDER = 2
ROUND_ROBIN = 4             # with the number of addresses to check in bits 15:8

STANDARD_HBLANK = 268
LEAD_BYTES = 256
APB_WINDOW_BYTES = 40

BARS = [(180, 128, 128), (162, 44, 142), (131, 156, 44), (112, 72, 58),
        (84, 184, 198), (65, 100, 212), (35, 212, 114), (16, 128, 128)]
PRNG, RAMP, COLOUR_BAR = 0, 1, 2


# PIXEL SOURCE
def xorshift(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def line_seed(seed, line):
    state = (seed + line * 0x9E3779B9) & MASK32
    state ^= state >> 16
    state = (state * 0x85EBCA6B) & MASK32
    state ^= state >> 13
    return state or 1


def random_bytes(seed, count):
    out = bytearray(count)
    state = seed
    for n in range(count):
        state = xorshift(state)
        value = state & 0xFF
        out[n] = 1 if value == 0 else 254 if value == 255 else value
    return out


def pattern_bytes(pattern, seed, line, count):
    if pattern == PRNG:
        return random_bytes(line_seed(seed, line), count)
    out = bytearray(count)
    for n in range(count):
        pair = (n // 4) % vm.PAIRS
        slot = n % 4
        pixel = 2 * pair + (1 if slot == 3 else 0)
        if pattern == RAMP:
            out[n] = [16 + pair // 2, 16 + pixel // 4, 240 - pair // 2, 16 + pixel // 4][slot]
        else:
            luma, blue, red = BARS[pixel // 90] if slot in (1, 3) else BARS[2 * pair // 90]
            out[n] = [blue, luma, red, luma][slot]
    return out


def blank_bytes(count):
    return bytes(0x80 if n % 2 == 0 else 0x10 for n in range(count))


class Channel:
    def __init__(self, **settings):
        self.stream_on = 1
        self.frames = 1
        self.active = 1
        self.vblank = 1
        self.hblank = STANDARD_HBLANK
        self.blank_payload = 32
        self.pattern = PRNG
        self.seed = 1
        self.ppm = 0
        self.duty = 500
        self.phase_ps = 0
        self.skew_ps = [0] * 8
        self.stop = 0
        self.lead = LEAD_BYTES
        self.__dict__.update(settings)

    def words(self):
        words = [self.stream_on, self.frames, self.active, self.vblank, self.hblank, self.blank_payload,
                 self.pattern, self.seed, self.ppm & MASK32, self.duty, self.phase_ps]
        words += [skew & MASK32 for skew in self.skew_ps]
        words += [self.stop, self.lead]
        return words + [0] * (CHANNEL_WORDS - len(words))

    def period_ns(self):
        return 1000.0 / (27.0 * (1.0 + self.ppm * 1e-6))

    def lines_per_field(self):
        return self.vblank + self.active

    def plan_lines(self):
        return self.frames * 2 * self.lines_per_field() + 1

    def describe(self, line):
        """(F, V, k) of a line serial; k is None for blanking."""
        if line >= self.frames * 2 * self.lines_per_field():
            return 0, 1, None
        rest = line % (2 * self.lines_per_field())
        field, slot = divmod(rest, self.lines_per_field())
        if slot < self.vblank:
            return field, 1, None
        return field, 0, slot - self.vblank

    def line_of(self, frame, field, k):
        return frame * 2 * self.lines_per_field() + field * self.lines_per_field() + self.vblank + k


class Run:
    def __init__(self, name, watchdog_us):
        self.name = name
        self.watchdog_us = watchdog_us
        self.channels = [Channel(stream_on=0, seed=0x1000 + n) for n in range(10)]
        self.events = []
        self.status_unchecked = set()
        self.status_mask = {}
        self.notes = []

    def event(self, kind, ref=IMMEDIATE, line=0, offset=0, a0=0, a1=0, a2=0, a3=0):
        self.events.append([kind, ref, line, offset, a0 & MASK32, a1 & MASK32, a2 & MASK32, a3 & MASK32])

    def write(self, address, data, ref=IMMEDIATE, line=0, offset=0, strobe=0xF, refused=False, taps=0):
        self.event(WRITE, ref, line, offset, address, data, strobe, (1 if refused else 0) | taps << 8)

    def channel_setup(self, channel, base, stride=None, step=None, width=None, enable=True):
        self.write(vm.channel_register(channel, vm.FRAME_BASE), base)
        if stride is not None:
            self.write(vm.channel_register(channel, vm.LINE_STRIDE), stride)
        if step is not None:
            self.write(vm.channel_register(channel, vm.STEP), step)
        if width is not None:
            self.write(vm.channel_register(channel, vm.OUT_WIDTH), width)
        if enable:
            self.write(vm.channel_register(channel, vm.CH_CTRL), 1)


def active_offset(channel, byte):
    """Byte index inside a line, counted from the first active byte."""
    return 4 + channel.hblank + 4 + byte


# STREAM
def channel_stream(channel, run, extra_lines):
    lengths = {}
    masks = {}
    for kind, ref, line, offset, a0, a1, a2, a3 in run.events:
        if ref == run.channels.index(channel):
            if kind == LINE_LENGTH:
                lengths[line] = a0
            elif kind == CODE_MASK:
                masks[(line, a0)] = a1
    stream = bytearray(random_bytes(line_seed(channel.seed ^ 0x5A5A5A5A, 0), channel.lead))
    starts = []
    total = channel.plan_lines() + (0 if channel.stop else extra_lines)
    for line in range(total):
        starts.append(len(stream))
        field, vertical, k = channel.describe(line)
        stream += bytes([0xFF, 0, 0, vm.xy_byte(field, vertical, 1) ^ masks.get((line, 0), 0)])
        stream += blank_bytes(channel.hblank)
        stream += bytes([0xFF, 0, 0, vm.xy_byte(field, vertical, 0) ^ masks.get((line, 1), 0)])
        if vertical:
            stream += blank_bytes(channel.blank_payload)
        else:
            stream += pattern_bytes(channel.pattern, channel.seed, line, lengths.get(line, vm.LINE_BYTES))
    starts.append(len(stream))
    return bytes(stream), starts


def position(starts, index):
    for line in range(len(starts) - 1):
        if starts[line] <= index < starts[line + 1]:
            return line, index - starts[line]
    raise ValueError("index %d past the end of the stream" % index)


# MODEL RUN
def model_run(run, taps):
    streams = []
    line_starts = []
    for channel in run.channels:
        stream, starts = channel_stream(channel, run, 3)
        streams.append(stream)
        line_starts.append(starts)
    for n, stream in enumerate(streams):
        codes = vm.find_codes(stream)
        for index in codes:
            _, offset = position(line_starts[n], index)
            if offset not in (3, 4 + run.channels[n].hblank + 3):
                raise ValueError("%s: stray timing code on channel %d at %d" % (run.name, n, index))

    model = vm.Model(taps, streams)
    periods = [channel.period_ns() for channel in run.channels]

    def mapped(ref, index, channel):
        return int(round(index * periods[ref] / periods[channel]))

    def check_clear(ref, window, what, channels=range(10)):
        for n in channels:
            if not run.channels[n].stream_on:
                continue
            low = mapped(ref, window[0], n) - 16
            high = mapped(ref, window[1], n) + 16
            for index in vm.find_codes(streams[n]):
                if low <= index <= high:
                    raise ValueError("%s: %s at %s meets a code on channel %d" % (run.name, what, window, n))

    drops = set()
    error_status = 0
    started = False
    window = None
    for kind, ref, line, offset, a0, a1, a2, a3 in run.events:
        if kind == GO:
            started = True
            continue
        if kind in (WAIT_IDLE, HOOK, MBIST) and started:
            window = None
        if kind in (LINE_LENGTH, CODE_MASK, SKEW, EXPECT, END, WINDOW, SLAVE, HOLD_RESPONSE, HOOK, WAIT_IDLE):
            continue
        if kind == DROP:
            drops.add((ref, line_starts[ref][line] + active_offset(run.channels[ref], 0) - 1))
            continue
        if kind == BRESP:
            error_status |= 1 << a2
            continue
        if kind == STRAY:
            error_status |= 1 << 16
            continue
        if not started:
            index = -1
            window = None
        elif ref != IMMEDIATE:
            index = line_starts[ref][line] + offset
            window = (ref, index, index + APB_WINDOW_BYTES)
        elif window is None:
            raise ValueError("%s: immediate event after an unbounded wait" % run.name)
        else:
            window = (window[0], window[1], window[2] + APB_WINDOW_BYTES)
        if kind == WRITE:
            taps_only = a3 >> 8 & 0xF
            if taps_only and taps_only != taps:
                continue
            if window is None:
                model.add_action(-1, 0, "write", (a0, a1, a2, None, bool(a3 & 1)))
                continue
            target = None
            if vm.CH_BASE <= a0 < vm.CH_BASE + 10 * vm.CH_SPAN:
                target = (a0 - vm.CH_BASE) // vm.CH_SPAN
            ref_channel, low, high = window
            channel = ref_channel if target is None else target
            channel_window = (mapped(ref_channel, low, channel), mapped(ref_channel, high, channel))
            if target is not None and (a0 - vm.CH_BASE) % vm.CH_SPAN == vm.CH_CTRL:
                check_clear(ref_channel, (low, high), "enable change", [target])
            model.add_action(channel_window[1], channel, "write", (a0, a1, a2, channel_window, bool(a3 & 1)))
        elif kind in (RESET_CORE, MBIST):
            if window is not None:
                check_clear(window[0], (window[1], window[2]), "reset")
                at = window[1]
            else:
                at = -1
            model.add_action(at, 0, "reset")
    model.run(drops)

    beats, records = model.writes()
    closes = []
    for channel, epoch, serial, close, bursts in records:
        closes.append((channel, epoch, serial) + position(line_starts[channel], close) + (bursts,))
    return model, beats, closes, error_status


# FILE WRITERS
def write_config(run, path):
    words = [CONFIG_MAGIC, run.taps_dependent, len(run.events), run.watchdog_us] + [0] * 12
    for channel in run.channels:
        words += channel.words()
    for event in run.events:
        words += event
    words.append(CONFIG_END)
    with open(path, "w") as out:
        out.write("// generated by model/make_cases.py: stimulus and register script of run %s\n" % run.name)
        for n, word in enumerate(words):
            note = ""
            if n == 0:
                note = " // header"
            elif n >= CHANNEL_OFFSET and n < EVENT_OFFSET and (n - CHANNEL_OFFSET) % CHANNEL_WORDS == 0:
                note = " // channel %d" % ((n - CHANNEL_OFFSET) // CHANNEL_WORDS)
            elif n >= EVENT_OFFSET and (n - EVENT_OFFSET) % EVENT_WORDS == 0 and word != CONFIG_END:
                note = " // event %d" % ((n - EVENT_OFFSET) // EVENT_WORDS)
            out.write("%08x%s\n" % (word, note))


def write_expected(run, beats, closes, path, taps_text):
    with open(path, "w") as out:
        out.write("// generated by model/make_cases.py: expected DRAM writes of run %s, TAPS %s\n"
                  % (run.name, taps_text))
        out.write("// address_strobe_data_channel_frame_beat_beats_flags\n")
        for address, strobe, data, channel, frame, beat, count, flags in beats:
            out.write("%08x_%02x_%016x_%x_%x_%02x_%02x_%02x\n"
                      % (address, strobe, data, channel, frame & 15, beat, count, flags))
        out.write("// frame records: close line and byte, burst count\n")
        for channel, epoch, serial, line, offset, bursts in closes:
            if bursts > 255:
                raise ValueError("%s: frame with %d bursts" % (run.name, bursts))
            out.write("fffffffe_00_%08x%08x_%x_%x_00_%02x_%02x\n"
                      % (line, offset, channel, serial & 15, bursts, epoch << 4))
        out.write("ffffffff_ff_ffffffffffffffff_f_f_ff_ff_ff\n")


def finish(run):
    results = {}
    for taps in TAPS_RANGE:
        results[taps] = model_run(run, taps)
    reference = results[4]
    run.taps_dependent = 0 if all(results[t][1:] == reference[1:] for t in TAPS_RANGE) else 1
    model = reference[0]
    error_status = reference[3]

    # FINAL REGISTER EXPECTATIONS
    run.event(END, *run.end_position)
    for n, capture in enumerate(model.captures):
        if n in run.status_unchecked:
            continue
        mask = run.status_mask.get(n, 0x1F)
        run.event(EXPECT, a0=vm.channel_register(n, vm.CH_STATUS), a1=capture.status & mask, a2=mask)
        run.event(EXPECT, a0=vm.channel_register(n, vm.CH_DROPPED), a1=capture.dropped, a2=0xFFFF)
    run.event(EXPECT, a0=vm.ERR_STATUS, a1=error_status, a2=0x103FF)
    run.event(EXPECT, a0=vm.IRQ_STATUS, a1=0, a2=0x3FF)
    run.event(EXPECT, a0=vm.BUSY, a1=0, a2=0x3FF)

    write_config(run, os.path.join(CASES, run.name + ".cfg"))
    if run.taps_dependent:
        for taps in TAPS_RANGE:
            _, beats, closes, _ = results[taps]
            write_expected(run, beats, closes, os.path.join(CASES, "%s.t%d.exp" % (run.name, taps)), str(taps))
    else:
        _, beats, closes, _ = reference
        write_expected(run, beats, closes, os.path.join(CASES, run.name + ".exp"), "2 to 6")
    return reference


def frame_base(channel, frame, region=0x10000000):
    return region + channel * 0x00100000 + frame * 0x8000


def alternating_bank(taps):
    left = vm.left_taps(taps)
    row = [(96 if (tap - left) % 2 == 0 else -96) for tap in range(taps)]
    row[left] = 0
    row[left] = 256 - sum(row)
    return row


def interpolation_bank(taps):
    left = vm.left_taps(taps)
    bank = []
    for phase in range(16):
        row = [0] * taps
        row[left] = 256 - 16 * phase
        if left + 1 < taps:
            row[left + 1] = 16 * phase
        bank.append(row)
    return bank


def random_bank(taps, seed):
    generator = random.Random(seed)
    bank = []
    for phase in range(16):
        if phase in (5, 11):
            row = [generator.choice([-512, 511]) for _ in range(taps)]
        else:
            row = [generator.randint(-160, 220) for _ in range(taps)]
        bank.append(row)
    return bank


def write_bank(run, lane, bank_for_taps, phases=range(16)):
    for taps in TAPS_RANGE:
        bank = bank_for_taps(taps)
        for phase in phases:
            row = bank[phase] if isinstance(bank[0], list) else bank
            for tap in range(taps):
                run.write(vm.coef_register(lane, phase, tap), row[tap] & 0x3FF, taps=taps)


def next_frame_bases(run, channels, frame, ref, line, offset):
    first = True
    for n in channels:
        if first:
            run.write(vm.channel_register(n, vm.FRAME_BASE), frame_base(n, frame), ref, line, offset)
            first = False
        else:
            run.write(vm.channel_register(n, vm.FRAME_BASE), frame_base(n, frame))


def common_setup(run, channels, irq_mask=0x3FF):
    run.write(vm.IRQ_ENABLE, irq_mask)
    for n in channels:
        run.channel_setup(n, frame_base(n, 0))


# RUNS
def run_sustained():
    run = Run("sustained", 1500)
    for n in range(10):
        run.channels[n] = Channel(frames=2, active=2, seed=0x5500 + n, phase_ps=1900 * n)
    run.event(SLAVE, a0=AW_READY, a1=W_ONE_IN_THREE, a2=100)
    common_setup(run, range(10))
    run.event(GO)
    ch = run.channels[0]
    run.event(WINDOW, 0, ch.line_of(0, 0, 1), 3, a0=0)
    next_frame_bases(run, range(10), 1, 0, ch.line_of(0, 1, 0), active_offset(ch, 200))
    run.event(WINDOW, 0, ch.line_of(1, 1, 1) + 1, 3, a0=1)
    run.end_position = (0, ch.plan_lines() - 1, 100)
    return run


def run_virus():
    run = Run("virus", 1000)
    for n in range(10):
        run.channels[n] = Channel(frames=1, active=3, hblank=0, blank_payload=0, seed=0x7700 + n,
                                  phase_ps=3100 * n)
    run.event(SLAVE, a0=AW_READY, a1=W_READY, a2=2)
    run.write(vm.CTRL, 1)
    for lane in range(2):
        write_bank(run, lane, alternating_bank, phases=[0])
    common_setup(run, range(10))
    run.event(GO)
    ch = run.channels[0]
    run.event(WINDOW, 0, ch.line_of(0, 0, 1), 3, a0=0)
    run.event(WINDOW, 0, ch.line_of(0, 1, 2) + 1, 3, a0=1)
    run.end_position = (0, ch.plan_lines() - 1, 4)
    return run


def run_drain():
    run = Run("drain", 900)
    for n in range(10):
        run.channels[n] = Channel(frames=2, active=1, blank_payload=800, seed=0x2200 + n, phase_ps=2300 * n)
    ch = run.channels[0]

    # Frame 0 measures lane 0 and frame 1 lane 1. The other lane scales by 8, so the AXI port,
    # which the W path shares with the packer writes, keeps up with the lane under test. Each
    # release of AW finds two bursts ready on every channel, so the grants go round the ten.
    run.event(SLAVE, a0=AW_LOW, a1=W_READY, a2=4)
    run.write(vm.IRQ_ENABLE, 0x3FF)
    for n in range(10):
        measured = n < 5
        run.channel_setup(n, frame_base(n, 0), step=0x1000 if measured else 0x8000, width=720 if measured else 90)
    run.event(GO)
    run.event(SLAVE, 0, ch.line_of(0, 0, 0) + 1, 8, a0=AW_READY, a1=W_READY, a2=4, a3=ROUND_ROBIN | 16 << 8)
    first = True
    for n in range(10):
        measured = n >= 5
        for offset, value in ((vm.FRAME_BASE, frame_base(n, 1)), (vm.STEP, 0x1000 if measured else 0x8000),
                              (vm.OUT_WIDTH, 720 if measured else 90)):
            if first:
                run.write(vm.channel_register(n, offset), value, 0, ch.line_of(0, 1, 0), active_offset(ch, 100))
                first = False
            else:
                run.write(vm.channel_register(n, offset), value)
    run.event(SLAVE, 0, ch.line_of(1, 0, 0) - 1, 600, a0=AW_LOW, a1=W_READY, a2=4)
    run.event(SLAVE, 0, ch.line_of(1, 0, 0) + 1, 8, a0=AW_READY, a1=W_READY, a2=4, a3=ROUND_ROBIN | 16 << 8)
    run.end_position = (0, ch.plan_lines() - 1, 100)
    return run


# Widths of 64k + 2 end a line with a half beat that opens a new burst, which the packer holds
# while that slot is still busy.
SCALING = [
    # step, width, stride, next step, next width, next stride
    (0x1000, 706, 0x600, 0x1A5B, 386, 0x600),
    (0x1800, 480, 0x600, 0x1800, 450, 0x600),
    (0x2000, 322, 0x600, 0x1C71, 386, 0x600),
    (0x8000, 66, 0x600, 0x2000, 322, 0x600),
    (0x1800, 480, 0x600, 0x1800, 386, 0x600),
    (0x1000, 720, 0x600, 0x1001, 642, 0x600),
    (0x1800, 450, 0x600, 0x1235, 578, 0x680),
    (0x2000, 720, 0x680, 0x2000, 354, 0x680),
    (0x8000, 66, 0x600, 0x1000, 2, 0x780),
    (0x2AAB, 258, 0x600, 0x7FFF, 90, 0x600),
]


def run_scaling():
    run = Run("scaling", 900)
    for n in range(10):
        pattern = RAMP if n == 1 else COLOUR_BAR if n == 4 else PRNG
        run.channels[n] = Channel(frames=2, active=1, hblank=32, pattern=pattern, seed=0x3300 + n,
                                  phase_ps=1300 * n)
    run.event(SLAVE, a0=AW_READY, a1=W_ONE_IN_THREE, a2=40, a3=REORDER)

    # Channel 5 pads a runt line in frame 1. Channel 9's runt line there is still being padded at the
    # next active SAV, which drops that line.
    run.event(LINE_LENGTH, 5, run.channels[5].line_of(1, 0, 0), a0=1000)
    run.event(LINE_LENGTH, 9, run.channels[9].line_of(1, 0, 0), a0=4)
    run.event(DROP, 9, run.channels[9].line_of(1, 1, 0))

    write_bank(run, 0, interpolation_bank)
    write_bank(run, 1, lambda taps: random_bank(taps, 0xC0EF + taps))
    run.write(vm.IRQ_ENABLE, 0x3FF)
    regions = [0x20000000] * 5 + [0xF0000000] * 5
    for n, (step, width, stride, _, _, _) in enumerate(SCALING):
        run.channel_setup(n, frame_base(n, 0, regions[n]), stride, step, width)
    run.event(GO)
    ch = run.channels[0]
    first = True
    for n, (step, width, stride, next_step, next_width, next_stride) in enumerate(SCALING):
        values = [(vm.FRAME_BASE, frame_base(n, 1, regions[n]))]
        if next_step != step:
            values.append((vm.STEP, next_step))
        if next_width != width:
            values.append((vm.OUT_WIDTH, next_width))
        if next_stride != stride:
            values.append((vm.LINE_STRIDE, next_stride))
        for offset, value in values:
            if first:
                run.write(vm.channel_register(n, offset), value, 0, ch.line_of(0, 1, 0), active_offset(ch, 100))
                first = False
            else:
                run.write(vm.channel_register(n, offset), value)

    # AW held over the end of the last line, so its final half beats find their slots busy
    run.event(SLAVE, 0, ch.line_of(1, 1, 0), active_offset(ch, 900), a0=AW_LOW, a1=W_ONE_IN_THREE, a2=40,
              a3=REORDER)
    run.event(SLAVE, 0, ch.line_of(1, 1, 0), active_offset(ch, 1436), a0=AW_READY, a1=W_READY, a2=40, a3=REORDER)
    run.end_position = (0, ch.plan_lines() - 1, 40)
    return run


def run_regs():
    run = Run("regs", 900)
    ch = Channel(frames=1, active=1, seed=0x4402)
    run.channels[2] = ch
    run.event(HOOK, a0=1)
    run.event(HOOK, a0=2)
    run.event(RESET_CORE, a0=200)
    run.event(SLAVE, a0=AW_READY, a1=W_READY, a2=10)
    common_setup(run, [2])
    run.event(CODE_MASK, 2, ch.line_of(0, 0, 0), a0=1, a1=0x02)
    run.event(CODE_MASK, 2, ch.line_of(0, 1, 0) - 1, a0=1, a1=0x22)
    run.event(GO)
    run.event(HOOK, 2, ch.line_of(0, 0, 0), active_offset(ch, 200), a0=3)
    run.event(SLAVE, 2, ch.line_of(0, 1, 0), active_offset(ch, 400), a0=AW_LOW, a1=W_READY, a2=10)
    run.write(vm.channel_register(2, vm.CH_CTRL), 0, 2, ch.line_of(0, 1, 0), active_offset(ch, 1000))
    run.event(HOOK, a0=4)
    run.event(SLAVE, 2, ch.line_of(0, 1, 0) + 1, 100, a0=AW_READY, a1=W_READY, a2=10)
    run.event(WAIT_IDLE, a0=1 << 2)
    run.event(HOOK, a0=5)
    run.status_unchecked.add(2)
    run.end_position = (2, ch.plan_lines() + 1, 100)
    return run


def stream_index(run, channel, line, offset):
    _, starts = channel_stream(run.channels[channel], run, 0)
    return starts[line] + offset


# Steps of channels 6 and 7 in the errors run. Each 0x40 of step moves the FIFO fill by one word.
FULL_LINE_STEPS = (0x3540, 0x3580)
FULL_LINE_WIDTH = 216


def run_errors():
    run = Run("errors", 1600)
    for n in range(5):
        run.channels[n] = Channel(frames=2, active=2, seed=0x6600 + n, phase_ps=1700 * n)
    run.channels[3].frames = 1
    run.channels[3].stop = 1
    ch = run.channels[0]
    stride = 0x600
    hold_start = stream_index(run, 0, ch.line_of(1, 0, 0), active_offset(ch, 100))

    # Channel 5 has the last line of its frame 0 under the AW hold, which drops the first line of
    # its frame 1. That frame starts with the next line, at its new frame base.
    run.channels[5] = Channel(frames=2, active=2, hblank=32, seed=0x6605, phase_ps=1700 * 5)
    run.channels[5].lead = 0
    sav = stream_index(run, 5, run.channels[5].line_of(0, 1, 1), active_offset(run.channels[5], 0) - 1)
    run.channels[5].lead = hold_start - 20 - sav

    # Channels 6 and 7 start a full line 300 bytes before the AW hold, too little for a burst, and
    # the field's last line then lies wholly inside the hold. The lane reads until both burst slots
    # are full, which at these steps leaves 151 words (channel 6) and 150 words (channel 7) at that
    # line's SAV, whatever the timing. Admission needs 362 words free, the line and its marker.
    for n, step in ((6, FULL_LINE_STEPS[0]), (7, FULL_LINE_STEPS[1])):
        run.channels[n] = Channel(frames=1, active=2, seed=0x6600 + n, phase_ps=1700 * n)
        run.channels[n].lead = 0
        sav = stream_index(run, n, run.channels[n].line_of(0, 1, 0), active_offset(run.channels[n], 0) - 1)
        run.channels[n].lead = hold_start - 300 - sav

    run.event(SLAVE, a0=AW_READY, a1=W_READY, a2=30, a3=REORDER)
    common_setup(run, range(6))
    for n, step in ((6, FULL_LINE_STEPS[0]), (7, FULL_LINE_STEPS[1])):
        run.channel_setup(n, frame_base(n, 0), step=step, width=FULL_LINE_WIDTH)

    # timing codes on channel 0
    run.event(CODE_MASK, 0, ch.line_of(0, 0, 1), a0=1, a1=0x04)
    run.event(CODE_MASK, 0, ch.line_of(0, 1, 0) - 1, a0=1, a1=0x41)
    run.event(CODE_MASK, 0, ch.line_of(0, 1, 0), a0=1, a1=0x0A)
    run.event(CODE_MASK, 0, ch.line_of(1, 0, 0), a0=0, a1=0x10)
    run.event(CODE_MASK, 0, ch.line_of(1, 1, 0), a0=1, a1=0x20)

    # runt and long lines on channel 1
    run.event(LINE_LENGTH, 1, ch.line_of(0, 0, 1), a0=1280)
    run.event(LINE_LENGTH, 1, ch.line_of(0, 1, 0), a0=1600)
    run.event(LINE_LENGTH, 1, ch.line_of(1, 1, 1), a0=4)

    # error responses on channel 2
    run.event(BRESP, a0=frame_base(2, 0) + 2 * stride + 2 * 128, a1=2, a2=2)
    run.event(BRESP, a0=frame_base(2, 1) + 3 * stride + 11 * 128, a1=3, a2=2)

    run.event(GO)

    # channel 4 stops mid-line and starts again with the next frame
    run.write(vm.channel_register(4, vm.CH_CTRL), 0, 4, ch.line_of(0, 0, 1), active_offset(ch, 600))
    run.event(WAIT_IDLE, a0=1 << 4)
    run.write(vm.channel_register(4, vm.CH_CTRL), 1, 4, ch.line_of(0, 1, 0), active_offset(ch, 500))
    run.status_mask[4] = 0x1F & ~vm.STATUS_SHORT

    next_frame_bases(run, [0, 1, 2, 4], 1, 0, ch.line_of(0, 1, 0), active_offset(ch, 600))
    run.event(STRAY, 0, ch.line_of(0, 1, 1), active_offset(ch, 500), a0=8)

    # channel 5 takes a new frame base for its frame 1
    run.write(vm.channel_register(5, vm.FRAME_BASE), frame_base(5, 1), 5, run.channels[5].line_of(0, 1, 0),
              active_offset(run.channels[5], 600))

    # overflow: AW held over the next line's SAV, so that line is dropped on every channel
    run.event(SLAVE, 0, ch.line_of(1, 0, 0), active_offset(ch, 100), a0=AW_LOW, a1=W_READY, a2=30, a3=REORDER)
    run.event(SLAVE, 0, ch.line_of(1, 0, 1), active_offset(ch, 400), a0=AW_READY, a1=W_READY, a2=30, a3=REORDER)
    for n in (0, 1, 2, 4):
        run.event(DROP, n, ch.line_of(1, 0, 1))
    run.event(DROP, 5, run.channels[5].line_of(1, 0, 0))

    # 151 words leave 361 free, one short of the line and its marker
    run.event(DROP, 6, run.channels[6].line_of(0, 1, 1))
    run.end_position = (0, ch.plan_lines() + 1, 100)
    return run


def run_tolerance():
    run = Run("tolerance", 1200)
    generator = random.Random(0x70E)

    def random_skews():
        return [generator.randint(-9000, 9000) for _ in range(8)]

    # The odd bits of channel 0 change 9 ns early, where the tap one sample after the clock rise
    # already holds the next symbol.
    clocks = [
        ([9000, -9000] * 4, 500, 0),
        ([9000] * 8, 400, 100),
        ([-9000] * 8, 600, -100),
        (random_skews(), 400, -100),
        (random_skews(), 600, 100),
        ([9000] * 4 + [-9000] * 4, 500, 100),
        (random_skews(), 450, -50),
        ([0, 9000, -9000, 4500, -4500, 9000, 0, -9000], 550, 100),
        (random_skews(), 400, 100),
        (random_skews(), 600, -100),
    ]
    # Bit 4 of channel 9 starts early and jumps to the late extreme in the vertical blanking before
    # field 1, where it toggles every byte. Its sample tap must climb back up before the field starts.
    clocks[9][0][4] = -9000
    for n, (skews, duty, ppm) in enumerate(clocks):
        run.channels[n] = Channel(frames=1, active=2, seed=0x8800 + n, skew_ps=skews, duty=duty, ppm=ppm,
                                  phase_ps=3700 * n)
    ch9 = run.channels[9]
    run.event(SKEW, 9, ch9.line_of(0, 1, 0) - 1, 16, a0=4, a1=9000)
    run.event(SLAVE, a0=AW_READY, a1=W_ONE_IN_THREE, a2=20)
    common_setup(run, range(10))
    run.event(GO)
    run.end_position = (0, run.channels[0].plan_lines() + 1, 100)
    return run


def run_reset_core():
    run = Run("reset_core", 1200)
    for n in range(10):
        run.channels[n] = Channel(frames=2, active=1, seed=0x9900 + n, phase_ps=2900 * n)
    ch = run.channels[0]
    run.event(HOOK, a0=10)
    run.event(RESET_CORE, a0=100)
    run.event(SLAVE, a0=AW_READY, a1=W_ONE_IN_THREE, a2=100)
    common_setup(run, range(10))
    run.event(GO)
    run.event(RESET_CORE, 0, ch.line_of(0, 0, 0), active_offset(ch, 900), a0=100)
    run.event(HOOK, a0=11)
    run.write(vm.IRQ_ENABLE, 0x3FF, 0, ch.line_of(0, 1, 0), active_offset(ch, 200))
    for n in range(10):
        run.channel_setup(n, frame_base(n, 1))
    run.end_position = (0, ch.plan_lines() - 1, 100)
    return run


def run_reset_apb():
    run = Run("reset_apb", 1200)
    for n in range(10):
        run.channels[n] = Channel(frames=2, active=1, seed=0xAA00 + n, phase_ps=2100 * n)
    ch = run.channels[0]
    run.event(HOOK, a0=20)
    run.event(RESET_CORE, a0=100)
    run.event(SLAVE, a0=AW_READY, a1=W_ONE_IN_THREE, a2=100)
    common_setup(run, range(10), irq_mask=0x3FF & ~(1 << 6 | 1 << 7))
    run.event(HOLD_RESPONSE, a0=frame_base(7, 0) + 1 * 0x600 + 11 * 128)
    run.event(GO)
    run.event(RESET_APB, 0, ch.line_of(0, 0, 0), active_offset(ch, 900), a0=100)
    run.event(HOOK, a0=21)
    next_frame_bases(run, range(10), 1, 0, ch.line_of(0, 1, 0), active_offset(ch, 600))
    run.event(HOOK, 0, ch.line_of(1, 0, 0) - 1, 200, a0=22)
    run.end_position = (0, ch.plan_lines() - 1, 100)
    return run


def run_reset_len():
    run = Run("reset_len", 800)
    for n in range(10):
        run.channels[n] = Channel(frames=1, active=1, seed=0xBB00 + n, phase_ps=3300 * n)

    # Channel 9's runt line of 200 words leaves 160 words of padding, and the next SAV comes 40
    # bytes after its end. The FIFO still has room then, so only the padding drops that line.
    run.channels[9] = Channel(frames=1, active=2, hblank=32, seed=0xBB09, phase_ps=3300 * 9)
    run.event(LINE_LENGTH, 9, run.channels[9].line_of(0, 0, 0), a0=800)
    run.event(DROP, 9, run.channels[9].line_of(0, 0, 1))
    run.event(HOOK, a0=30)
    run.event(HOOK, a0=31)
    run.event(RESET_CORE, a0=100)
    run.event(SLAVE, a0=AW_READY, a1=W_ONE_IN_THREE, a2=100)
    common_setup(run, range(10))
    run.event(GO)

    # new base and stride in mid-frame, so the last line of channel 9 still takes the old ones
    ch9 = run.channels[9]
    run.write(vm.channel_register(9, vm.FRAME_BASE), frame_base(9, 1), 9, ch9.line_of(0, 1, 0), active_offset(ch9, 200))
    run.write(vm.channel_register(9, vm.LINE_STRIDE), 0x980)
    run.end_position = (0, run.channels[0].plan_lines() - 1, 100)
    return run


def run_awready():
    run = Run("awready", 1200)
    for n in range(10):
        run.channels[n] = Channel(frames=2, active=1, seed=0xCC00 + n, phase_ps=1500 * n)
    ch = run.channels[0]
    run.event(SLAVE, a0=AW_READY, a1=W_READY, a2=8, a3=CHECK_FIRST_BEAT)
    run.write(vm.IRQ_ENABLE, 0x3FF)
    widths = {0: 64, 5: 2, 7: 36}
    for n, width in widths.items():
        run.channel_setup(n, frame_base(n, 0), width=width)
    run.event(GO)
    first = True
    for n in range(10):
        values = [(vm.FRAME_BASE, frame_base(n, 1))]
        if n in widths:
            values.append((vm.OUT_WIDTH, 720))
        else:
            values.append((vm.CH_CTRL, 1))
        for offset, value in values:
            if first:
                run.write(vm.channel_register(n, offset), value, 0, ch.line_of(0, 1, 0), active_offset(ch, 300))
                first = False
            else:
                run.write(vm.channel_register(n, offset), value)
    run.event(SLAVE, 0, ch.line_of(1, 0, 0) - 1, 100, a0=AW_AFTER_W, a1=W_READY, a2=8)
    run.end_position = (0, ch.plan_lines() - 1, 100)
    return run


def run_mbist():
    run = Run("mbist", 800)
    for n in (0, 9):
        run.channels[n] = Channel(frames=2, active=1, seed=0xDD00 + n, phase_ps=4100 * n)
    ch = run.channels[0]
    run.event(SLAVE, a0=AW_READY, a1=W_READY, a2=10)
    common_setup(run, [0, 9])
    run.event(GO)
    run.event(MBIST, 0, 0, 20)
    run.end_position = (0, ch.plan_lines() - 1, 100)
    return run


RUNS = [run_sustained, run_virus, run_drain, run_scaling, run_regs, run_errors, run_tolerance,
        run_reset_core, run_reset_apb, run_reset_len, run_awready, run_mbist]


# BAD CASES
def run_skew_bad():
    """Skew changes that the video model must refuse: a ninth bit, a byte past its line, a line past the run."""
    run = Run("skew_bad", 300)
    run.channels[0] = Channel(frames=1, active=1, seed=0xEE00)
    ch = run.channels[0]
    run.event(SKEW, 0, 1, 16, a0=9, a1=1000)
    run.event(SKEW, 0, 1, 5000, a0=2, a1=1000)
    run.event(SKEW, 0, 1000, 16, a0=2, a1=1000)
    run.event(GO)
    run.end_position = (0, ch.plan_lines() - 1, 100)
    return run


BAD_RUNS = [run_skew_bad]


# EXTRA RUNS
# Runs outside the sign-off list, each with a make target of its own.
def run_runt_next():
    run = Run("runt_next", 800)

    # Each field has one blanking line, then a line whose SAV is followed at once by its EAV, then a
    # full line after the 268 bytes of blanking of 525-line timing. The next SAV must still find room
    # for a whole line. A channel has one blanking length for all its lines and gives each line's EAV
    # the line's own V bit, so the blanking line ends with the runt line's EAV (V = 0) and 268 bytes of
    # blanking rather than its own EAV and a shorter gap. Both differences lie before the runt line's
    # SAV.
    ch = Channel(frames=2, active=2, blank_payload=60, seed=0xFF06)
    run.channels[6] = ch
    for frame in range(ch.frames):
        for field in range(2):
            run.event(LINE_LENGTH, 6, ch.line_of(frame, field, 0), a0=0)

    run.event(SLAVE, a0=AW_READY, a1=W_READY, a2=0)
    run.write(vm.IRQ_ENABLE, 0x3FF)
    run.channel_setup(6, frame_base(6, 0), stride=0x600, step=0x1000, width=720)
    run.event(GO)
    next_frame_bases(run, [6], 1, 6, ch.line_of(0, 1, 1), active_offset(ch, 200))
    run.end_position = (6, ch.plan_lines() - 1, 100)
    return run


def run_runt_two():
    run = Run("runt_two", 1600)

    # Two runt lines in a row open each field, one of 100 pixels and one of 6, each followed by the 268
    # bytes of blanking of 525-line timing, and then three full lines. The lane is still reading the
    # first runt line's padding when the second one ends, and every full line must still be taken.
    ch = Channel(frames=2, active=5, blank_payload=60, seed=0xFF07)
    run.channels[7] = ch
    for frame in range(ch.frames):
        for field in range(2):
            run.event(LINE_LENGTH, 7, ch.line_of(frame, field, 0), a0=200)
            run.event(LINE_LENGTH, 7, ch.line_of(frame, field, 1), a0=12)

    run.event(SLAVE, a0=AW_READY, a1=W_READY, a2=0)
    run.write(vm.IRQ_ENABLE, 0x3FF)
    run.channel_setup(7, frame_base(7, 0), stride=0x800, step=0x1000, width=720)
    run.event(GO)
    next_frame_bases(run, [7], 1, 7, ch.line_of(0, 1, 2), active_offset(ch, 200))
    run.end_position = (7, ch.plan_lines() - 1, 100)
    return run


def run_runt_three():
    run = Run("runt_three", 1800)

    # Three runt lines in a row take more padding runs than the FIFO holds, and the third line's
    # padding is stored until the first run ends. With no payload or 4 pixels in each runt line, the
    # stored padding leaves the full line after them too little room, and it is dropped. With 8 pixels
    # the first run ends early enough, and every line is taken. Each field has one of the three.
    ch = Channel(frames=2, active=6, blank_payload=60, seed=0xFF08)
    run.channels[8] = ch
    for frame, field, length in ((0, 0, 0), (0, 1, 8), (1, 0, 16), (1, 1, 0)):
        for k in range(3):
            run.event(LINE_LENGTH, 8, ch.line_of(frame, field, k), a0=length)
        if length < 16:
            run.event(DROP, 8, ch.line_of(frame, field, 3))

    run.event(SLAVE, a0=AW_READY, a1=W_READY, a2=0)
    run.write(vm.IRQ_ENABLE, 0x3FF)
    run.channel_setup(8, frame_base(8, 0), stride=0x800, step=0x1000, width=720)
    run.event(GO)
    next_frame_bases(run, [8], 1, 8, ch.line_of(0, 1, 4), active_offset(ch, 200))
    run.end_position = (8, ch.plan_lines() - 1, 100)
    return run


def run_runt_stall():
    run = Run("runt_stall", 1600)

    # An AW hold stops the lane in a full line, and a line with no payload follows. Its padding run
    # opens while the lane still owes the full line's last words, and the last-word read of the full
    # line must leave the run open, so that every later line lands at its own address.
    ch = Channel(frames=2, active=4, blank_payload=60, seed=0xFF0B)
    run.channels[0] = ch
    for frame in range(ch.frames):
        for field in range(2):
            run.event(LINE_LENGTH, 0, ch.line_of(frame, field, 1), a0=0)

    run.event(SLAVE, a0=AW_READY, a1=W_READY, a2=0)
    run.write(vm.IRQ_ENABLE, 0x3FF)
    run.channel_setup(0, frame_base(0, 0), stride=0x800, step=0x1000, width=720)
    run.event(GO)
    for frame in range(ch.frames):
        for field in range(2):
            run.event(SLAVE, 0, ch.line_of(frame, field, 0), active_offset(ch, 300), a0=AW_LOW, a1=W_READY, a2=0)
            run.event(SLAVE, 0, ch.line_of(frame, field, 2), 50, a0=AW_READY, a1=W_READY, a2=0)
            if (frame, field) == (0, 1):
                next_frame_bases(run, [0], 1, 0, ch.line_of(0, 1, 2), active_offset(ch, 200))
    run.end_position = (0, ch.plan_lines() - 1, 100)
    return run


def run_runt_all():
    run = Run("runt_all", 1600)

    # Every channel at once opens each field with two lines with no payload, then three full lines,
    # so that each lane reads five channels' padding together, at one word of a channel in ten cycles.
    # AXI is never stalled.
    for n in range(10):
        run.channels[n] = Channel(frames=2, active=5, blank_payload=60, seed=0xFF10 + n, phase_ps=1900 * n)
        for frame in range(2):
            for field in range(2):
                for k in range(2):
                    run.event(LINE_LENGTH, n, run.channels[n].line_of(frame, field, k), a0=0)

    run.event(SLAVE, a0=AW_READY, a1=W_READY, a2=0)
    common_setup(run, range(10))
    run.event(GO)
    ch = run.channels[0]
    next_frame_bases(run, range(10), 1, 0, ch.line_of(0, 1, 2), active_offset(ch, 200))
    run.end_position = (0, ch.plan_lines() - 1, 100)
    return run


EXTRA_RUNS = [run_runt_next, run_runt_two, run_runt_three, run_runt_stall, run_runt_all]


# HAND-CHECKED SCALING
def check_hand_table():
    """Compare the model with the hand-worked values in scaling_hand.txt."""
    path = os.path.join(CASES, "scaling_hand.txt")
    rows = []
    with open(path) as table:
        for text in table:
            text = text.split("#")[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 6:
                raise ValueError("scaling_hand.txt: cannot read line '%s'" % text)
            rows.append((fields[0], int(fields[1])) + tuple(int(value) for value in fields[2:]))
    if not rows:
        raise ValueError("scaling_hand.txt holds no rows")
    failures = 0
    for taps in TAPS_RANGE:
        bank = interpolation_bank(taps)
        outputs = {
            "ramp": vm.scale_line(pattern_bytes(RAMP, 0, 0, vm.LINE_BYTES), 0x1800, 480, bank, taps),
            "bars": vm.scale_line(pattern_bytes(COLOUR_BAR, 0, 0, vm.LINE_BYTES), 0x1800, 480, bank, taps),
        }
        for name, pair, blue, luma0, red, luma1 in rows:
            seen = tuple(outputs[name][4 * pair:4 * pair + 4])
            if seen != (blue, luma0, red, luma1):
                print("hand check %s pair %d TAPS %d: table %s, model %s"
                      % (name, pair, taps, (blue, luma0, red, luma1), seen))
                failures += 1
    return failures, len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", help="runs to write (default: every run)")
    arguments = parser.parse_args()
    failures, rows = check_hand_table()
    if failures:
        print("make_cases: the model disagrees with the hand-checked scaling table")
        return 1
    print("hand-checked scaling table: %d rows agree for TAPS 2 to 6" % rows)
    for build in RUNS + BAD_RUNS + EXTRA_RUNS:
        run = build()
        if arguments.runs and run.name not in arguments.runs:
            continue
        model, beats, closes, _ = finish(run)
        frames = sum(len(capture.frames) for capture in model.captures)
        print("%-10s %6d beats %3d frames %s" % (run.name, len(beats), frames,
                                                 "per TAPS" if run.taps_dependent else "any TAPS"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
