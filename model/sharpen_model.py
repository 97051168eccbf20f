#!/usr/bin/env python3
# Sharpening stage reference model

import argparse
import math
import os
import sys

DEFAULT_EIGEN_BITS = 12

WIDE_TAPS = (1, 4, 6, 4, 1)
NARROW_TAPS = (0, 1, 2, 1, 0)
FIRST_TAPS = (-1, -2, 0, 2, 1)
SECOND_TAPS = (1, 0, -2, 0, 1)
SMOOTH_TAPS = (1, 2, 1)

S16_MIN = -32768
S16_MAX = 32767


# Rounding and limits

def rnd(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def sat(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return sat(value, S16_MIN, S16_MAX)


def rdiv(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def isqrt_r(value):
    root = math.isqrt(value)
    if value - root * root > root:
        return root + 1
    return root


def clamp(index, low, high):
    return max(low, min(high, index))


# Column filters

def column_filters(column):
    v0, v1, v2, v3, v4 = column
    wide = v0 + 4 * v1 + 6 * v2 + 4 * v3 + v4
    narrow = v1 + 2 * v2 + v3
    first = -v0 - 2 * v1 + 2 * v3 + v4
    second = v0 - 2 * v2 + v4
    return wide, narrow, first, second


# Filter bank

def filter_bank(columns):
    wide_sum = 0
    narrow_sum = 0
    gxx = 0
    gyy = 0
    gxy = 0
    for j in range(5):
        wide, narrow, first, second = columns[j]
        wide_sum += WIDE_TAPS[j] * wide
        narrow_sum += NARROW_TAPS[j] * narrow
        gxx += SECOND_TAPS[j] * wide
        gyy += WIDE_TAPS[j] * second
        gxy += FIRST_TAPS[j] * first

    dog = sat16(rnd(16 * narrow_sum - wide_sum, 6))
    basis0 = sat16(rnd(-(gxx + gyy), 7))
    basis1 = sat16(rnd(-(gxx - gyy), 7))
    basis2 = sat16(rnd(-gxy, 6))
    return dog, basis0, basis1, basis2


# Sobel gradient

def gradient(above, middle, below):
    # each argument holds three pixels of one row, columns c-1, c, c+1
    smooth_left = above[0] + 2 * middle[0] + below[0]
    smooth_right = above[2] + 2 * middle[2] + below[2]
    ix = smooth_right - smooth_left
    iy = (below[0] - above[0]) + 2 * (below[1] - above[1]) + (below[2] - above[2])
    gx = sat(rnd(ix, 7), -128, 127)
    gy = sat(rnd(iy, 7), -128, 127)
    return gx, gy


# Tensor smoothing

def tensor(gradients):
    # gradients[i][j] = (gx, gy) at row r-1+i, column c-1+j
    a = 0
    b = 0
    c = 0
    for i in range(3):
        for j in range(3):
            weight = SMOOTH_TAPS[i] * SMOOTH_TAPS[j]
            gx, gy = gradients[i][j]
            a += weight * gx * gx
            b += weight * gx * gy
            c += weight * gy * gy
    return a, b, c


# Eigen unit

def normalise(value, bits):
    shift = value.bit_length() - bits
    if shift > 0:
        return rnd(value, shift), shift
    return value << -shift, shift


def eigen(a, b, c, noise_floor, bits=DEFAULT_EIGEN_BITS):
    d = a - c
    e = 2 * b
    total = a + c + noise_floor
    trace = a + c

    largest = max(abs(d), abs(e))
    if largest == 0:
        return 0, 0, 0, trace

    # scale d and e together to E bits
    shift = largest.bit_length() - bits
    if shift > 0:
        dn = rnd(d, shift)
        en = rnd(e, shift)
    else:
        dn = d << -shift
        en = e << -shift

    radius = isqrt_r(dn * dn + en * en)
    inverse_radius = rdiv(1 << (2 * bits + 1), radius)
    limit = (1 << (bits - 1)) - 1
    cos2 = sat(rnd(dn * inverse_radius, bits + 2), -limit, limit)
    sin2 = sat(rnd(en * inverse_radius, bits + 2), -limit, limit)

    if total == 0:
        return cos2, sin2, 0, trace

    # coherence from the normalised radius and total
    total_norm, total_shift = normalise(total, bits)
    inverse_total = rdiv(1 << (2 * bits + 1), total_norm)
    coherence_shift = bits + 1 + total_shift - shift
    coherence = sat(rnd(radius * inverse_total, coherence_shift), 0, (1 << bits) - 1)
    return cos2, sin2, coherence, trace


# Steering and blend

def steer_blend(dog, basis0, basis1, basis2, cos2, sin2, coherence, bits=DEFAULT_EIGEN_BITS):
    steered = sat16(basis0 + rnd(cos2 * basis1, bits - 1) + rnd(sin2 * basis2, bits - 1))
    difference = steered - dog
    detail = sat16(dog + rnd(coherence * difference, bits))
    return detail


# Gain and output

def gain_output(centre, detail, coherence, trace, settings, bits=DEFAULT_EIGEN_BITS):
    coherence12 = coherence << (12 - bits)
    if settings.bypass or coherence12 < settings.threshold:
        return centre
    coherence_bin = coherence >> (bits - 3)
    trace_bin = min(7, trace >> settings.trace_scale)
    gain = settings.gains[coherence_bin * 8 + trace_bin]
    return sat(centre + rnd(gain * detail, 8), 0, 4095)


# Core settings

class Settings:
    def __init__(self):
        self.bypass = 1
        self.line_length = 1920
        self.frame_height = 1080
        self.threshold = 0x080
        self.noise_floor = 16
        self.trace_scale = 12
        self.gains = [0] * 64

    def copy(self):
        other = Settings()
        other.bypass = self.bypass
        other.line_length = self.line_length
        other.frame_height = self.frame_height
        other.threshold = self.threshold
        other.noise_floor = self.noise_floor
        other.trace_scale = self.trace_scale
        other.gains = list(self.gains)
        return other


# Whole frame

class FrameResult:
    def __init__(self, output, details):
        self.output = output
        self.details = details


def process_frame(pixels, settings, bits=DEFAULT_EIGEN_BITS, rows=None, keep_details=False):
    # pixels[y][x] must hold every row that the requested output rows depend on
    height = len(pixels)
    width = len(pixels[0])
    last_row = height - 1
    last_column = width - 1
    if rows is None:
        rows = range(height)

    def luma(y, x):
        return pixels[clamp(y, 0, last_row)][clamp(x, 0, last_column)]

    # gradient field over the rows the tensors need
    gradient_rows = {}

    def gradient_row(y):
        y = clamp(y, 0, last_row)
        if y not in gradient_rows:
            row = []
            for x in range(width):
                above = [luma(y - 1, x + k) for k in (-1, 0, 1)]
                middle = [luma(y, x + k) for k in (-1, 0, 1)]
                below = [luma(y + 1, x + k) for k in (-1, 0, 1)]
                row.append(gradient(above, middle, below))
            gradient_rows[y] = row
        return gradient_rows[y]

    output = {}
    details = {}
    for r in rows:
        column_results = [column_filters([luma(r - 2 + k, x) for k in range(5)]) for x in range(width)]
        gradient_window = [gradient_row(r - 1), gradient_row(r), gradient_row(r + 1)]
        line = []
        line_details = []
        for c in range(width):
            taps = [column_results[clamp(c - 2 + j, 0, last_column)] for j in range(5)]
            dog, basis0, basis1, basis2 = filter_bank(taps)
            window = [[gradient_window[i][clamp(c - 1 + j, 0, last_column)] for j in range(3)] for i in range(3)]
            a, b, cc = tensor(window)
            cos2, sin2, coherence, trace = eigen(a, b, cc, settings.noise_floor, bits)
            detail = steer_blend(dog, basis0, basis1, basis2, cos2, sin2, coherence, bits)
            line.append(gain_output(pixels[r][c], detail, coherence, trace, settings, bits))
            if keep_details:
                line_details.append((dog, basis0, basis1, basis2, a, b, cc, cos2, sin2, coherence, trace, detail))
        output[r] = line
        if keep_details:
            details[r] = line_details
    return FrameResult(output, details)


# Register map

CONTROL = 0x000
FRAME_SIZE = 0x004
COHERENCE_THRESHOLD = 0x008
NOISE_FLOOR = 0x00C
TRACE_SCALE = 0x010
STATUS = 0x014
GAIN_BASE = 0x100
GAIN_WORDS = 16

OKAY = 0
SLVERR = 2


def byte_mask(strobe):
    mask = 0
    for lane in range(4):
        if strobe >> lane & 1:
            mask |= 0xFF << (8 * lane)
    return mask


def legal_frame_size(line_length, frame_height):
    return line_length % 4 == 0 and 16 <= line_length <= 1920 and 8 <= frame_height <= 2047


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.staging = Settings()
        self.update = 0
        self.line_error = 0
        self.frame_error = 0

    def read(self, address):
        address &= 0xFFC
        staging = self.staging
        if address == CONTROL:
            return staging.bypass | self.update << 1, OKAY
        if address == FRAME_SIZE:
            return staging.line_length | staging.frame_height << 16, OKAY
        if address == COHERENCE_THRESHOLD:
            return staging.threshold, OKAY
        if address == NOISE_FLOOR:
            return staging.noise_floor, OKAY
        if address == TRACE_SCALE:
            return staging.trace_scale, OKAY
        if address == STATUS:
            return self.line_error | self.frame_error << 1, OKAY
        if GAIN_BASE <= address < GAIN_BASE + 4 * GAIN_WORDS:
            first = address - GAIN_BASE
            word = 0
            for lane in range(4):
                word |= staging.gains[first + lane] << (8 * lane)
            return word, OKAY
        return 0, SLVERR

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        old, response = self.read(address)
        if response != OKAY:
            return SLVERR
        mask = byte_mask(strobe)
        staging = self.staging

        # clear status bits, accepted at any time
        if address == STATUS:
            clear = data & mask
            if clear & 1:
                self.line_error = 0
            if clear & 2:
                self.frame_error = 0
            return OKAY

        # refuse settings while a copy is pending
        if self.update:
            return SLVERR

        word = (old & ~mask) | (data & mask)
        if address == CONTROL:
            staging.bypass = word & 1
            self.update = word >> 1 & 1
        elif address == FRAME_SIZE:
            line_length = word & 0x7FF
            frame_height = word >> 16 & 0x7FF
            if not legal_frame_size(line_length, frame_height):
                return SLVERR
            staging.line_length = line_length
            staging.frame_height = frame_height
        elif address == COHERENCE_THRESHOLD:
            staging.threshold = word & 0xFFF
        elif address == NOISE_FLOOR:
            staging.noise_floor = word & 0xFFFF
        elif address == TRACE_SCALE:
            staging.trace_scale = word & 0x1F
        else:
            first = address - GAIN_BASE
            for lane in range(4):
                staging.gains[first + lane] = word >> (8 * lane) & 0xFF
        return OKAY


# Input stream

WAIT_SOF = "WAIT_SOF"
FRAME = "FRAME"
FLUSH = "FLUSH"
DONE = "DONE"

MIN_BLANKING = 16


def flush_end(last_start, previous_start, last_tlast, width):
    # last cycle of the second flush line
    period = last_start - previous_start
    first = max(last_start + period, last_tlast + MIN_BLANKING + 1)
    second = first + period
    return second + width + 1


class Frame:
    def __init__(self, index, settings):
        self.index = index
        self.settings = settings
        self.width = settings.line_length
        self.height = settings.frame_height
        self.rows = []
        self.current = []
        self.starts = []
        self.tlasts = []
        self.complete = False
        self.abandoned = False
        self.beats = []


class Core:
    def __init__(self, registers, bits=DEFAULT_EIGEN_BITS):
        self.registers = registers
        self.bits = bits
        self.frames = []
        self.reset()

    def reset(self):
        self.state = WAIT_SOF
        self.shadow = Settings()
        self.copy_pending = True
        self.frame = None
        self.flush_end = None
        self.frame_count = 0
        self.output = []

    # Frame start and end

    def start_frame(self):
        registers = self.registers
        if registers.update or self.copy_pending:
            self.shadow = registers.staging.copy()
            registers.update = 0
            self.copy_pending = False
        self.frame_count = (self.frame_count + 1) % 65536
        self.frame = Frame(len(self.frames), self.shadow.copy())
        self.frames.append(self.frame)
        self.state = FRAME

    def close_frame(self, abandoned):
        frame = self.frame
        frame.abandoned = abandoned
        frame.beats = frame_beats(frame, abandoned, self.bits)
        self.output.extend(frame.beats)
        self.frame = None

    def abandon(self):
        self.close_frame(True)
        self.state = WAIT_SOF

    def finish(self):
        # end of stimulus or core reset: whatever was presented still leaves
        if self.state == FLUSH:
            self.frame.complete = True
            self.close_frame(False)
            self.state = DONE
        elif self.state == FRAME:
            self.close_frame(False)
            self.state = WAIT_SOF

    # One accepted beat

    def beat(self, cycle, data, user, last):
        if self.state == FLUSH and cycle > self.flush_end:
            self.frame.complete = True
            self.close_frame(False)
            self.state = DONE

        if self.state == FLUSH:
            self.registers.frame_error = 1
            return

        if self.state in (WAIT_SOF, DONE):
            if not user:
                if self.state == DONE:
                    self.registers.frame_error = 1
                return
            self.start_frame()
        elif user:
            self.registers.frame_error = 1
            self.abandon()
            self.start_frame()

        self.pixel(cycle, data & 0xFFF, last)

    def pixel(self, cycle, value, last):
        frame = self.frame
        column = len(frame.current)
        row = len(frame.rows)

        # check blanking before a new line
        if column == 0 and row > 0 and cycle <= frame.tlasts[-1] + MIN_BLANKING:
            self.registers.line_error = 1
            self.abandon()
            return

        # check tlast against the line length
        if bool(last) != (column == frame.width - 1):
            self.registers.line_error = 1
            self.abandon()
            return

        if column == 0:
            frame.starts.append(cycle)
        frame.current.append(value)
        if not last:
            return

        frame.tlasts.append(cycle)
        frame.rows.append(frame.current)
        frame.current = []
        if len(frame.rows) == frame.height:
            self.flush_end = flush_end(frame.starts[-1], frame.starts[-2], cycle, frame.width)
            self.state = FLUSH


def frame_beats(frame, abandoned, bits=DEFAULT_EIGEN_BITS):
    width = frame.width
    if frame.complete:
        full_rows = frame.height
        partial_columns = 0
    else:
        full_rows = max(0, len(frame.rows) - 2)
        partial_columns = 0
        if len(frame.rows) >= 2:
            partial_columns = max(0, len(frame.current) - 2)

    pixels = [list(row) for row in frame.rows]
    if partial_columns:
        pixels.append(frame.current + [0] * (width - len(frame.current)))
    if not pixels:
        return []

    wanted = list(range(full_rows))
    if partial_columns:
        wanted.append(full_rows)
    if not wanted:
        return []

    result = process_frame(pixels, frame.settings, bits, rows=wanted)
    beats = []
    for row in range(full_rows):
        for column in range(width):
            beats.append((result.output[row][column], int(row == 0 and column == 0), int(column == width - 1)))
    for column in range(partial_columns):
        beats.append((result.output[full_rows][column], int(full_rows == 0 and column == 0), 0))

    # close an open line after an abandon
    if abandoned and partial_columns:
        beats.append((0, 0, 1))
    return beats


# Whole run

CORE_RESET = 1
AXI_RESET = 2
RESET_CYCLES = 8
SYNCHRONISER_CYCLES = 2


class RunResult:
    def __init__(self):
        self.segments = []
        self.line_error = 0
        self.frame_error = 0
        self.frames = []
        self.responses = []
        self.status_before = []


def simulate(stimulus, writes=(), events=(), bits=DEFAULT_EIGEN_BITS):
    # stimulus[cycle] is None or (data, user, last); writes are (cycle, address, data)
    registers = Registers()
    core = Core(registers, bits)
    result = RunResult()
    pending_writes = sorted(enumerate(writes), key=lambda item: (item[1][0], item[0]))
    pending_events = sorted(events)
    responses = [None] * len(writes)
    status_before = [None] * len(writes)
    blocked_until = -1
    write_index = 0
    event_index = 0

    for cycle in range(len(stimulus) + 1):
        # apply resets that start here
        while event_index < len(pending_events) and pending_events[event_index][0] == cycle:
            kind = pending_events[event_index][1]
            if kind == CORE_RESET:
                core.finish()
                result.segments.append(core.output)
                result.frames.extend(core.frames)
                core.frames = []
                core.reset()
                blocked_until = cycle + RESET_CYCLES + SYNCHRONISER_CYCLES
            elif kind == AXI_RESET:
                registers.reset()
            event_index += 1

        # apply register writes that may start here
        while write_index < len(pending_writes) and pending_writes[write_index][1][0] <= cycle:
            position, (start, address, data) = pending_writes[write_index]
            status_before[position] = registers.line_error | registers.frame_error << 1
            responses[position] = registers.write(address, data)
            write_index += 1

        if cycle == len(stimulus):
            break
        word = stimulus[cycle]
        if word is None or cycle < blocked_until:
            continue
        core.beat(cycle, *word)

    core.finish()
    result.segments.append(core.output)
    result.frames.extend(core.frames)
    result.line_error = registers.line_error
    result.frame_error = registers.frame_error
    result.responses = responses
    result.status_before = status_before
    return result


# Case files

def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_case(folder):
    def optional(name):
        path = os.path.join(folder, name)
        return read_words(path) if os.path.exists(path) else []

    stimulus = []
    for word in read_words(os.path.join(folder, "stim.hex")):
        if word >> 19 & 1:
            break
        if word >> 16 & 1:
            stimulus.append((word & 0xFFFF, word >> 17 & 1, word >> 18 & 1))
        else:
            stimulus.append(None)

    writes = []
    for word in optional("regs.hex"):
        if word >> 79 & 1:
            break
        writes.append((word >> 48 & 0xFFFFFFF, word >> 32 & 0xFFF, word & 0xFFFFFFFF))

    events = []
    for word in optional("events.hex"):
        if word >> 79 & 1:
            break
        events.append((word >> 48 & 0xFFFFFFF, word & 0xF))
    return stimulus, writes, events


def expect_beats(path):
    beats = []
    for word in read_words(path):
        if word >> 19 & 1:
            break
        beats.append((word & 0xFFFF, word >> 16 & 1, word >> 17 & 1))
    return beats


def check_case(folder, bits):
    stimulus, writes, events = read_case(folder)
    print("check: %s, %d cycles, %d writes, %d events" % (folder, len(stimulus), len(writes), len(events)))
    result = simulate(stimulus, writes, events, bits)
    failures = 0
    names = ["expect.hex"]
    if len(result.segments) > 1:
        names = ["expect_pre.hex"] + ["expect.hex"]
        segments = [result.segments[0], result.segments[-1]]
    else:
        segments = result.segments
    for name, segment in zip(names, segments):
        expected = expect_beats(os.path.join(folder, name))
        if expected != segment:
            print("check: %s differs (%d beats in file, %d from the model)" % (name, len(expected), len(segment)))
            failures += 1
        else:
            print("check: %s matches, %d beats" % (name, len(segment)))
    status = read_words(os.path.join(folder, "status.hex"))[0]
    if status != (result.line_error | result.frame_error << 1):
        print("check: status.hex differs")
        failures += 1
    return failures


# Self-test

def selftest():
    failures = 0

    def expect(name, got, wanted):
        nonlocal failures
        if got != wanted:
            print("selftest: FAIL %s: got %s, expected %s" % (name, got, wanted))
            failures += 1
        else:
            print("selftest: ok %s" % name)

    # (5 + 1) / 2 = 3; (-5 + 1) / 2 = -2; floor((-6 + 2) / 4) = -1
    expect("rnd", (rnd(5, 1), rnd(-5, 1), rnd(-6, 2)), (3, -2, -1))

    # 3.5 rounds to 4; 2.5 rounds to 3
    expect("rdiv", (rdiv(7, 2), rdiv(10, 4)), (4, 3))

    # sqrt 12 = 3.46 gives 3; sqrt 13 = 3.61 gives 4 (13 - 9 = 4 > 3)
    expect("isqrt_r", (isqrt_r(12), isqrt_r(13)), (3, 4))

    # 1+8+18+16+5 = 48; 2+6+4 = 12; -1-4+8+5 = 8; 1-6+5 = 0
    expect("column filters", column_filters([1, 2, 3, 4, 5]), (48, 12, 8, 0))

    # Step 0,0,0,64,64: Wsum 5120, 16 Nsum 4096, rnd(-1024, 6) = -16; Gxx 1024, Gyy 0,
    # rnd(-1024, 7) = -8, so B0 + B1 equals the DoG
    step = [column_filters([value] * 5) for value in (0, 0, 0, 64, 64)]
    expect("filter bank, step", filter_bank(step), (-16, -8, -8, 0))

    # One pixel of 96 at the bottom right: Wsum 96 gives DoG rnd(-96, 6) = -1;
    # Gxx = Gyy = 96 gives B0 = rnd(-192, 7) = -1; Gxy = 96 gives B2 = rnd(-96, 6) = -1
    corner = [column_filters([0] * 5)] * 4 + [column_filters([0, 0, 0, 0, 96])]
    expect("filter bank, corner", filter_bank(corner), (-1, -1, 0, -1))

    # Ix = 240 - 160 = 80, rnd(80, 7) = 1; Iy = 60 + 120 + 60 = 240, rnd(240, 7) = 2
    expect("gradient", gradient([10, 20, 30], [40, 50, 60], [70, 80, 90]), (1, 2))

    # Full-scale step: Ix = 16380, rnd gives 128, saturated to 127
    expect("gradient, saturated", gradient([0, 0, 4095], [0, 0, 4095], [0, 0, 4095]), (127, 0))

    # One gradient (1, 2) at the centre, weight 4: a = 4, b = 8, c = 16
    window = [[(0, 0)] * 3, [(0, 0), (1, 2), (0, 0)], [(0, 0)] * 3]
    expect("tensor", tensor(window), (4, 8, 16))

    # E = 8, a = 4, noise floor 16: dn = 4 << 5 = 128, rn = 128, inv_r = 1024,
    # cos2 = rnd(131072, 10) = 128 saturated to 127; t = 20, tn = 160,
    # inv_t = rdiv(131072, 160) = 819, coherence = rnd(128 * 819, 11) = 51
    expect("eigen, vertical edge", eigen(4, 0, 0, 16, 8), (127, 0, 51, 4))

    # E = 8, a = b = c = 64, noise floor 0: en = 128, sin2 = 127;
    # coherence = rnd(128 * 1024, 9) = 256 saturated to 255
    expect("eigen, diagonal", eigen(64, 64, 64, 0, 8), (0, 127, 255, 128))

    # steered = -16 + rnd(-2032, 7) = -32; difference -16;
    # detail = -16 + rnd(-816, 8) = -16 - 3 = -19
    expect("steer and blend", steer_blend(-16, -16, -16, 0, 127, 0, 51, 8), -19)

    # coherence 51 at E = 8 is 816 at 12 bits; bins 1 and 4 >> 1 = 2; gain 10;
    # 100 + rnd(-190, 8) = 99
    settings = Settings()
    settings.bypass = 0
    settings.trace_scale = 1
    settings.gains = list(range(64))
    expect("gain and output", gain_output(100, -19, 51, 4, settings, 8), 99)
    settings.threshold = 817
    expect("gain and output, below threshold", gain_output(100, -19, 51, 4, settings, 8), 100)

    # line period 48 and tlast at 131: flush lines at 148 and 196, last cycle 196 + 33
    expect("flush end", flush_end(100, 52, 131, 32), 229)

    # 16 x 8 frame, tlast early at row 4 pixel 10: two rows of 16, row 2 columns 0..7,
    # then the closing beat
    registers = Registers()
    registers.write(FRAME_SIZE, 16 | 8 << 16)
    core = Core(registers, 8)
    cycle = 0
    for row in range(5):
        for column in range(16):
            last = int(column == 15 or (row == 4 and column == 10))
            core.beat(cycle, 100 + row, int(row == 0 and column == 0), last)
            cycle += 1
            if last:
                break
        cycle += 20
    beats = core.output
    expect("abandon, beat count", (len(beats), beats[-1], registers.line_error), (41, (0, 0, 1), 1))

    # update pending refuses settings; illegal size and unmapped address refused
    registers = Registers()
    responses = (
        registers.write(FRAME_SIZE, 18 | 8 << 16),
        registers.write(0x018, 1),
        registers.write(CONTROL, 2),
        registers.write(COHERENCE_THRESHOLD, 5),
        registers.write(STATUS, 3),
    )
    expect("register responses", responses, (SLVERR, SLVERR, OKAY, SLVERR, OKAY))

    if failures:
        print("selftest: FAILED, %d mismatches" % failures)
        return 1
    print("selftest: passed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--check", metavar="FOLDER", nargs="*", default=[])
    parser.add_argument("--eigen-bits", type=int, default=DEFAULT_EIGEN_BITS)
    arguments = parser.parse_args()
    status = 0
    if arguments.selftest:
        status |= selftest()
    for folder in arguments.check:
        if check_case(folder, arguments.eigen_bits):
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
