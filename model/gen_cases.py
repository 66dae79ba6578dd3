#!/usr/bin/env python3
import cmath
import math
import os
import random
import sys

import csi_model as model
from csi_model import (ADDR_COEF0, ADDR_CTRL, ADDR_ERROR_CAUSE, ADDR_NBI, ADDR_PILOT, ADDR_SEGCOUNT0,
                       ADDR_STATE, ADDR_STATUS, ADDR_WEIGHT, ADDR_ID, KIND_AC, KIND_DATA, KIND_PILOT,
                       KIND_TMCC, LAST_CARRIER, SEGMENT_CARRIERS, Command, Cycle)

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
QAM_LEVELS = (-3, -1, 1, 3)
QAM_SCALE = 1 / math.sqrt(10)
SAMPLE_RATE = 512e6 / 63


def clip12(value):
    return max(-2048, min(2047, int(round(value))))


def weight_register(csi_offset, csi_step, comb_offset, comb_step):
    return (csi_offset & 0x3FF) | csi_step << 12 | (comb_offset & 0x3FF) << 16 | comb_step << 28


def pilot_register(input_shift, alpha):
    return input_shift | alpha << 8


def nbi_register(local, segment, erase):
    return local | segment << 8 | erase << 16


def coef_register(c0, c1, c2, c3):
    return c0 | c1 << 8 | c2 << 16 | c3 << 24


# CARRIER MAP
def control_carriers(mode):
    """TMCC and AC positions per segment, never on a pilot column."""
    rng = random.Random(100 + mode)
    per = 1 << (mode - 1)
    kinds = {}
    for segment in range(13):
        base = segment * SEGMENT_CARRIERS[mode]
        choices = [base + k for k in range(SEGMENT_CARRIERS[mode]) if (base + k) % 3]
        picked = rng.sample(choices, 3 * per)
        for number, carrier in enumerate(picked):
            kinds[carrier] = KIND_TMCC if number < per else KIND_AC
    return kinds


CONTROL = {mode: control_carriers(mode) for mode in (1, 2, 3)}


def carrier_kind(mode, phase, index):
    if index == LAST_CARRIER[mode] or index % 12 == 3 * phase:
        return KIND_PILOT
    return CONTROL[mode].get(index, KIND_DATA)


def data_carrier(mode, near):
    """First carrier at or after near that carries data in every symbol."""
    index = near
    while index % 3 == 0 or index in CONTROL[mode]:
        index += 1
    return index


# SIGNAL SCENE
class Branch:
    def __init__(self, rng, rms, delays_us, noise, bumps):
        self.rms = rms
        self.noise = noise
        self.bumps = bumps
        powers = [10 ** (-0.35 * i) for i in range(len(delays_us))]
        norm = math.sqrt(sum(powers))
        self.taps = [(delay * 1e-6, math.sqrt(power) / norm, rng.uniform(0, 2 * math.pi),
                      rng.uniform(-0.08, 0.08)) for delay, power in zip(delays_us, powers)]

    def channel(self, mode, index, number):
        spacing = SAMPLE_RATE / (2048 << (mode - 1))
        frequency = (index - LAST_CARRIER[mode] / 2) * spacing
        total = 0
        for delay, gain, phase, drift in self.taps:
            total += gain * cmath.exp(1j * (phase + drift * number - 2 * math.pi * frequency * delay))
        return self.rms * total

    def sigma(self, position):
        level = 1.0
        for centre, width, gain in self.bumps:
            level += gain * math.exp(-((position - centre) / width) ** 2)
        return self.noise * level


class Scene:
    def __init__(self, seed, branches, spurs=(), zero=(), strong=()):
        self.rng = random.Random(seed)
        self.branches = [Branch(self.rng, *spec) for spec in branches]
        self.spurs = list(spurs)     # (branch, first index, width, amplitude, symbols or None)
        self.zero = list(zero)       # (branch, low, high) band positions without interference
        self.strong = list(strong)   # (branch, low, high, sigma)

    def symbol(self, mode, phase, number):
        rng = self.rng
        last = LAST_CARRIER[mode]
        lines = []
        for index in range(last + 1):
            kind = carrier_kind(mode, phase, index)
            position = index / last
            values = []
            for branch_number, branch in enumerate(self.branches):
                h = branch.channel(mode, index, number)
                quiet = any(b == branch_number and low <= position <= high for b, low, high in self.zero)
                if quiet:
                    ch = complex(3 * round(h.real / 3), 3 * round(h.imag / 3))
                else:
                    ch = complex(clip12(h.real), clip12(h.imag))
                if kind == KIND_PILOT:
                    symbol = (-4 / 3) if model.PRBS[index] else (4 / 3)
                elif kind == KIND_DATA:
                    symbol = complex(rng.choice(QAM_LEVELS), rng.choice(QAM_LEVELS)) * QAM_SCALE
                else:
                    symbol = rng.choice((-4 / 3, 4 / 3))
                rx = ch * symbol
                if not quiet:
                    sigma = branch.sigma(position)
                    for b, low, high, level in self.strong:
                        if b == branch_number and low <= position <= high:
                            sigma = level
                    rx += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
                for b, first, width, amplitude, symbols in self.spurs:
                    if b == branch_number and first <= index < first + width and (symbols is None or number in symbols):
                        rx += cmath.rect(amplitude, 0.7 * index + 0.3 * number)
                values += [clip12(rx.real), clip12(rx.imag), int(ch.real), int(ch.imag)]
            lines.append(Cycle(valid=1, start=int(index == 0), index=index, mode=mode, kind=kind,
                               values=tuple(values)))
        return lines


# CASE BUILDER
class Case:
    def __init__(self, name, scene):
        self.name = name
        self.scene = scene
        self.cycles = []
        self.commands = {}
        self.symbol_number = 0
        self.marks = {}

    @property
    def now(self):
        return len(self.cycles)

    def reset(self, low=4):
        self.cycles += [Cycle(rst=0) for _ in range(low)]

    def idle(self, count):
        self.cycles += [Cycle() for _ in range(count)]

    def command(self, at, command):
        self.commands.setdefault(at, []).append(command)

    def write(self, at, addr, data):
        self.command(at, Command("W", addr, data))

    def read(self, at, addr, mask=0xFFFFFFFF):
        self.command(at, Command("R", addr, 0, mask))

    def fabric_reset(self, at):
        self.command(at, Command("F"))

    def gap(self, accesses, lead=48, spacing=44, tail=80):
        """Idle gap holding register accesses: ("R", addr) or ("W", addr, data)."""
        at = self.now + lead
        last_write = {}
        for access in accesses:
            if access[0] == "R":
                at = max(at, last_write.get(access[1], at - 80) + 80)
                self.read(at, access[1])
            else:
                self.write(at, access[1], access[2])
                last_write[access[1]] = at
                if access[1] == ADDR_CTRL and access[2] & model.RESTART_BIT:
                    last_write[ADDR_STATE] = at
            at += spacing
        self.idle(at - spacing - self.now + tail if accesses else lead)

    def prologue(self, writes, low=4):
        self.reset(low)
        self.idle(12)
        self.gap([("W", addr, data) for addr, data in writes], lead=40, spacing=40, tail=90)

    def symbol_lines(self, mode, phase):
        lines = self.scene.symbol(mode, phase, self.symbol_number)
        self.symbol_number += 1
        return lines

    def symbol(self, mode, phase):
        start = self.now
        self.cycles += self.symbol_lines(mode, phase)
        return start

    def symbols(self, mode, phases):
        return [self.symbol(mode, phase) for phase in phases]

    def finish(self, tail=120):
        self.idle(tail)
        for at, commands in self.commands.items():
            self.cycles[at].commands += commands


def idle_line(line):
    line.valid = line.start = line.index = line.mode = line.kind = 0
    line.values = (0,) * 16



# DIRECTED DETECTOR AND PILOT ERROR STIMULUS
def received_for(rng, power):
    """A received value whose detector power (|r|^2 >> 8) is exactly power."""
    edge = rng.random() < 0.2
    for attempt in range(800):
        low = 256 * power + (254 if edge and attempt < 400 else 0)
        high = 256 * power + 255
        first = rng.randint(math.isqrt(max(0, low - 2047 * 2047)), min(2047, math.isqrt(high)))
        rest_low, rest_high = low - first * first, high - first * first
        second_low = 0 if rest_low <= 0 else math.isqrt(rest_low - 1) + 1
        second_high = min(2047, math.isqrt(rest_high))
        if second_low <= second_high:
            second = rng.randint(second_low, second_high)
            pair = [first, second] if rng.random() < 0.5 else [second, first]
            return [value if rng.random() < 0.5 else -value for value in pair]
    raise ValueError(f"no received value for detector power {power}")


def flag_margins(levels, local):
    """Weighted count of carriers whose flag turns on a one-LSB change of q or of the neighbour sum."""
    prefix = [0]
    for value in levels:
        prefix.append(prefix[-1] + value)
    total = 0
    for position in range(8, len(levels) - 8):
        power = levels[position]
        neighbours = prefix[position + 9] - prefix[position - 8] - power
        flagged = 16 * power > local * (neighbours >> 4)
        for weight, power_change, sum_change in ((1, 1, 0), (1, -1, 0), (3, 0, 1), (3, 0, -1)):
            if (16 * (power + power_change) > local * ((neighbours + sum_change) >> 4)) != flagged:
                total += weight
    return total


def detector_levels(rng, length, local, base, steps=300):
    """Detector powers around base, nudged until most flags sit one LSB from flipping."""
    levels = [base + rng.choice((-1, 0, 0, 1)) for _ in range(length)]
    best = flag_margins(levels, local)
    for _ in range(steps):
        position = rng.randrange(length)
        old = levels[position]
        levels[position] = max(0, base + rng.randint(-2, 2))
        score = flag_margins(levels, local)
        if score >= best:
            best = score
        else:
            levels[position] = old
    return levels


def segment_margins(rng, previous, mode, factor):
    """Detector powers for every carrier at or one above factor x G / 16, G being the level of its segment
    that the previous symbol leaves; stretches as shape_symbol takes them."""
    stretches = []
    for branch in range(4):
        powers = [(line.values[4 * branch] ** 2 + line.values[4 * branch + 1] ** 2) >> 8 for line in previous]
        for segment in range(model.NUM_SEGMENTS):
            first = segment * SEGMENT_CARRIERS[mode]
            last = model.segment_last(segment, mode)
            level = sum(powers[first:last + 1]) >> (6 + mode)
            edge = factor * level // 16
            stretches.append((branch, first, [edge + rng.randint(0, 1) for _ in range(last + 1 - first)]))
    return stretches


def shape_symbol(lines, rng, stretches, error_range):
    """Set detector stretches (branch, first, levels) and a pilot error of chosen size on every pilot."""
    values = [list(line.values) for line in lines]
    for branch, first, levels in stretches:
        for offset, power in enumerate(levels):
            values[first + offset][4 * branch:4 * branch + 2] = received_for(rng, power)
    low, high = error_range
    for index, line in enumerate(lines):
        if line.kind != KIND_PILOT:
            continue
        sign = -1 if model.PRBS[index] else 1
        for branch in range(4):
            size = low * (high / low) ** rng.random()
            error = cmath.rect(size, rng.uniform(0, 2 * math.pi))
            rx = values[index][4 * branch:4 * branch + 2]
            values[index][4 * branch + 2] = clip12((3 * rx[0] - error.real) / (4 * sign))
            values[index][4 * branch + 3] = clip12((3 * rx[1] - error.imag) / (4 * sign))
    for line, row in zip(lines, values):
        line.values = tuple(row)
    return lines


# CASES
WORKLOAD_WEIGHT = weight_register(60, 2, 140, 0)


def case_workload():
    scene = Scene(11, [
        (520, (0.0, 0.9, 2.1, 3.4), 9, ((0.20, 0.06, 4.0), (0.70, 0.10, 2.0))),
        (430, (0.0, 0.5, 1.6), 12, ((0.45, 0.08, 5.0),)),
        (600, (0.0, 1.3, 2.6, 4.4), 16, ((0.05, 0.05, 3.0), (0.85, 0.12, 3.0))),
        (380, (0.0, 0.7, 2.9), 11, ((0.55, 0.20, 2.5),)),
    ], spurs=[(3, data_carrier(3, 3000), 2, 1400, None), (3, data_carrier(3, 4400), 1, 1200, None)])
    case = Case("workload", scene)
    case.prologue([(ADDR_PILOT, pilot_register(3, 2)), (ADDR_WEIGHT, WORKLOAD_WEIGHT)])
    case.symbols(3, [0, 1, 2, 3, 0, 1])
    case.gap([("R", ADDR_STATUS), ("R", ADDR_STATE), ("R", ADDR_ERROR_CAUSE),
              ("R", ADDR_SEGCOUNT0 + 4 * 6), ("R", ADDR_SEGCOUNT0 + 4 * 10), ("R", ADDR_ID),
              ("R", model.ADDR_CONFIG)])
    return case


def mode_scene(seed):
    return Scene(seed, [
        (480, (0.0, 1.1, 2.4), 10, ((0.30, 0.07, 4.0),)),
        (400, (0.0, 0.6, 1.9, 3.1), 13, ((0.60, 0.10, 3.0),)),
        (560, (0.0, 1.7, 3.6), 15, ((0.15, 0.06, 3.5), (0.80, 0.08, 2.5))),
        (360, (0.0, 0.8, 2.2), 10, ((0.45, 0.15, 3.0),)),
    ])


def case_modes():
    case = Case("modes", mode_scene(12))
    case.prologue([(ADDR_PILOT, pilot_register(3, 2)), (ADDR_WEIGHT, WORKLOAD_WEIGHT)])
    case.symbols(1, [0, 1, 2, 3, 0])
    case.symbols(2, [1, 2, 3, 0, 1])
    case.gap([("R", ADDR_STATUS), ("R", ADDR_STATE), ("R", ADDR_ERROR_CAUSE)])
    return case


def case_errors():
    case = Case("errors", mode_scene(13))
    case.prologue([(ADDR_PILOT, pilot_register(3, 2)), (ADDR_WEIGHT, WORKLOAD_WEIGHT)])
    clear_all = [("W", ADDR_ERROR_CAUSE, 0x1FF), ("W", ADDR_STATUS, 0xF)]
    checks = [("R", ADDR_ERROR_CAUSE), ("R", ADDR_STATUS), ("R", ADDR_STATE)]
    after_clear = [("R", ADDR_ERROR_CAUSE), ("R", ADDR_STATUS)]

    # PAST_LAST after a complete warm-up symbol
    case.symbol(1, 0)
    extra = case.symbol_lines(1, 1)[1:40]
    for offset, line in enumerate(extra):
        line.index = LAST_CARRIER[1] + 1 + offset
    case.cycles += extra
    case.gap(checks + clear_all + after_clear)

    # PILOT off phase, then PILOT off the column grid
    lines = case.symbol_lines(1, 1)[:300]
    lines[3 * 1 + 6 + 12 * 20].kind = KIND_PILOT
    case.cycles += lines
    case.gap(checks[:1] + clear_all)
    lines = case.symbol_lines(1, 2)[:300]
    lines[250].kind = KIND_PILOT
    case.cycles += lines
    case.gap(checks[:1] + clear_all)

    # MODE_CHANGE inside a symbol
    lines = case.symbol_lines(1, 3)[:340]
    for line in lines[300:]:
        line.mode = 2
    case.cycles += lines
    case.gap(checks[:1] + clear_all)

    # START_INDEX and MODE_ILLEGAL at the end of a symbol
    case.symbol(1, 0)
    case.idle(60)
    bad_start = case.symbol_lines(1, 1)[5]
    bad_start.start = 1
    bad_start.kind = KIND_TMCC
    case.cycles.append(bad_start)
    case.gap(checks[:2] + clear_all)
    case.symbol(1, 1)
    case.idle(60)
    bad_start = case.symbol_lines(1, 0)[0]
    bad_start.mode = 0
    case.cycles.append(bad_start)
    case.gap(checks[:2] + clear_all)

    # EDGE: the last carrier sent as data
    lines = case.symbol_lines(1, 2)
    lines[-1].kind = KIND_DATA
    case.cycles += lines
    case.gap(checks[:2] + clear_all)

    # GAP after warm-up
    case.symbols(1, [0, 1, 2, 3])
    case.gap([("R", ADDR_STATUS), ("R", ADDR_STATE), ("W", ADDR_STATUS, 0xF)])
    lines = case.symbol_lines(1, 0)[:500]
    case.marks["gap"] = case.now + 400
    idle_line(lines[400])
    case.cycles += lines
    case.gap(checks + clear_all + after_clear)

    # JUMP after warm-up
    case.symbols(1, [1, 2, 3, 0])
    case.gap([("W", ADDR_STATUS, 0xF)])
    lines = case.symbol_lines(1, 1)[:600]
    case.marks["jump"] = case.now + 500
    del lines[500]
    case.cycles += lines
    case.gap(checks + clear_all)

    # EARLY_START after warm-up, and the new symbol carried on to trusted words
    case.symbols(1, [2, 3, 0, 1])
    case.gap([("W", ADDR_STATUS, 0xF)])
    lines = case.symbol_lines(1, 2)[:600]
    case.marks["early"] = case.now + 600
    case.cycles += lines
    case.symbols(1, [3, 0, 1, 2, 3])
    case.gap(checks)
    return case


def case_settings():
    scene = Scene(14, [
        (470, (0.0, 1.0, 2.3), 10, ((0.25, 0.08, 3.0),)),
        (420, (0.0, 0.6, 1.8, 3.0), 12, ((0.80, 0.10, 3.0),)),
        (540, (0.0, 1.5, 3.2), 14, ((0.10, 0.06, 2.5),)),
        (380, (0.0, 0.9, 2.0), 11, ((0.55, 0.12, 3.5),)),
    ], zero=[(2, 0.30, 0.44)], strong=[(1, 0.62, 0.70, 900.0)])
    case = Case("settings", scene)
    case.prologue([(ADDR_PILOT, pilot_register(3, 2)), (ADDR_WEIGHT, weight_register(60, 2, 140, 0))])

    # warm-up that loses a symbol: phases 0, 1, then 3
    case.symbols(1, [0, 1, 3])
    case.gap([("R", ADDR_STATE)])
    start = case.symbol(1, 0)
    case.write(start + 300, ADDR_CTRL, 0x3)
    case.write(start + 400, ADDR_COEF0, coef_register(96, 48, 24, 8))
    start = case.symbol(1, 1)
    case.write(start + 500, ADDR_CTRL, 0x2)
    case.symbol(1, 2)
    case.gap([("R", ADDR_STATE), ("R", ADDR_STATUS), ("W", ADDR_STATUS, 0xF)])

    # per-symbol settings, a coefficient sum above 256 and a held snapshot
    start = case.symbol(1, 3)
    case.write(start + 300, ADDR_COEF0, coef_register(128, 112, 96, 80))
    case.write(start + 400, ADDR_WEIGHT, weight_register(36, 2, 116, 0))
    start = case.symbol(1, 0)
    case.write(start + 300, ADDR_CTRL, 0x3)
    case.write(start + 400, ADDR_PILOT, pilot_register(1, 1))
    case.write(start + 500, ADDR_WEIGHT, weight_register(24, 2, 104, 0))
    start = case.symbol(1, 1)
    case.write(start + 600, ADDR_CTRL, 0x2)
    case.symbol(1, 2)

    # restart by register
    case.gap([("R", ADDR_PILOT), ("R", ADDR_COEF0), ("R", ADDR_WEIGHT), ("R", ADDR_CTRL),
              ("W", ADDR_CTRL, 0x102), ("R", ADDR_STATE)])
    case.symbol(1, 3)
    case.gap([("R", ADDR_STATE), ("R", ADDR_STATUS)])
    return case


def case_nbi():
    scene = Scene(15, [
        (480, (0.0, 1.1, 2.4), 10, ((0.30, 0.07, 3.0),)),
        (420, (0.0, 0.6, 1.9, 3.1), 12, ((0.60, 0.10, 3.0),)),
        (520, (0.0, 1.7, 3.6), 14, ((0.15, 0.06, 2.5),)),
        (380, (0.0, 0.8, 2.2), 10, ((0.45, 0.15, 3.0),)),
    ], spurs=[(1, data_carrier(1, 250), 1, 1500, None), (1, data_carrier(1, 433), 2, 1400, None),
              (3, data_carrier(1, 900), 1, 1300, range(4, 99)), (0, data_carrier(1, 600), 1, 1500, (4,)),
              (2, data_carrier(1, 1396), 1, 1200, None)])
    case = Case("nbi", scene)
    case.prologue([(ADDR_PILOT, pilot_register(3, 2)), (ADDR_WEIGHT, weight_register(60, 2, 140, 0))])
    segcounts = [("R", ADDR_SEGCOUNT0 + 4 * segment) for segment in (2, 5, 8, 12)]
    case.symbols(1, [0, 1, 2, 3])
    case.gap(segcounts)
    start = case.symbol(1, 0)
    case.write(start + 400, ADDR_CTRL, 0x0)
    case.gap(segcounts)
    start = case.symbol(1, 1)
    case.write(start + 400, ADDR_CTRL, 0x2)
    case.gap(segcounts)
    start = case.symbol(1, 2)
    case.write(start + 400, ADDR_NBI, nbi_register(0x40, 0x40, 3))
    case.gap(segcounts)

    # flags one LSB from flipping and pilot errors of every size; the first directed symbol
    # starts after an idle gap, so that its start carrier meets an empty detector pipeline,
    # and each later one follows back to back with its factors written in its predecessor.
    # The last one turns the local test off and holds every carrier at the segment test's
    # margin, against the levels that the symbol before it leaves.
    rng = random.Random(25)
    directed = [
        (16, 0, pilot_register(6, 0), (256, 2048), (1, 30000), weight_register(40, 2, 120, 0)),
        (17, 0, pilot_register(8, 1), (512, 4096), (6, 16), weight_register(40, 1, 100, 1)),
        (15, 0, pilot_register(10, 0), (2048, 8192), (6, 16), weight_register(30, 0, 60, 0)),
        (16, 0, pilot_register(4, 0), (256, 1024), (1, 30000), weight_register(20, 2, 40, 1)),
        (0, 16, pilot_register(6, 0), (256, 2048), None, weight_register(40, 2, 120, 0)),
    ]
    case.symbol(1, 3)
    case.gap([("R", ADDR_SEGCOUNT0 + 4 * segment) for segment in (2, 5, 8, 12)]
             + [("W", ADDR_NBI, nbi_register(directed[0][0], directed[0][1], 1)), ("W", ADDR_PILOT, directed[0][2]),
                ("W", ADDR_WEIGHT, directed[0][5])])
    previous = []
    previous_lines = None
    for number, (local, segment_factor, pilot, errors, bases, weight) in enumerate(directed):
        if bases is None:
            stretches = segment_margins(rng, previous_lines, 1, segment_factor)
        else:
            stretches = []
            for branch in range(4):
                for part in range(5):
                    base = round(bases[0] * (bases[1] / bases[0]) ** rng.random())
                    stretches.append((branch, 30 + 270 * part + 45 * branch, detector_levels(rng, 56, local, base)))
        lines = shape_symbol(case.symbol_lines(1, number % 4), rng, stretches, errors)
        previous_lines = lines
        start = case.now
        case.cycles += lines
        for offset, access in zip((70, 110, 150, 190), previous):
            case.read(start + offset, access[1])
        previous = [("R", ADDR_SEGCOUNT0 + 4 * 12)]
        for segment in range(12):
            case.read(start + model.segment_last(segment, 1) + 130, ADDR_SEGCOUNT0 + 4 * segment)
        if number + 1 < len(directed):
            following = directed[number + 1]
            case.write(start + 280, ADDR_NBI, nbi_register(following[0], following[1], 1))
            case.write(start + 400, ADDR_PILOT, following[2])
            case.write(start + 520, ADDR_WEIGHT, following[5])
    case.gap(previous + [("R", ADDR_NBI), ("R", ADDR_PILOT), ("R", ADDR_WEIGHT)], lead=90)
    return case


def case_bist_reset(window_taps=7):
    case = Case("bist_reset", mode_scene(16))
    settings = [(ADDR_PILOT, pilot_register(3, 2)), (ADDR_WEIGHT, WORKLOAD_WEIGHT)]
    case.prologue(settings)
    case.symbols(1, [0, 1, 2, 3])
    case.gap([("W", ADDR_STATUS, 0xF)])

    # fabric reset mid-symbol, then a March run started mid-symbol
    start = case.symbol(1, 0)
    case.fabric_reset(start + 300)
    case.read(start + 308, ADDR_PILOT)
    rise = start + 900
    for line in case.cycles[rise:rise + 16]:
        line.bist = 1
    march = rise + 2
    case.marks["march"] = march
    case.symbols(1, [1, 2, 3])
    second = march + 2000
    for line in case.cycles[second:second + 10]:
        line.bist = 1
    case.read(march + 3000, ADDR_STATE)
    case.idle(march + model.MARCH_CYCLES + 150 - case.now)
    case.gap([("R", ADDR_STATUS), ("R", ADDR_STATE)])

    # core reset mid-symbol with a pilot's word due in its first cycle; the next symbol
    # starts on the first cycle that can be taken
    latency = model.CsiModel(window_taps).latency
    case.symbols(1, [0, 1, 2, 3])
    lines = case.symbol_lines(1, 0)
    start = case.now
    pilot = 672
    reset = start + pilot + latency
    case.marks["reset"] = reset
    case.cycles += lines[:pilot + latency]
    tail = lines[pilot + latency:pilot + latency + 5 + model.CORE_RESET_CYCLES]
    for line in tail[:5]:
        line.rst = 0
    case.cycles += tail
    start = case.symbol(1, 1)
    case.read(start + 40, ADDR_PILOT)
    case.read(start + 80, ADDR_STATE)
    for number, (addr, data) in enumerate(settings):
        case.write(start + 120 + 40 * number, addr, data)
    case.symbols(1, [2, 3, 0, 1])
    case.gap([("R", ADDR_STATUS), ("R", ADDR_STATE), ("R", ADDR_ERROR_CAUSE)])
    return case


CASES = {
    "workload": case_workload,
    "modes": case_modes,
    "errors": case_errors,
    "settings": case_settings,
    "nbi": case_nbi,
    "bist_reset": case_bist_reset,
}


# OUTPUT
def distribution(result):
    """Share of trusted weights per value band, in percent."""
    branch = [0] * 8
    combined = [0] * 9
    for weights in result.trusted:
        for weight in weights[:4]:
            branch[0 if weight == 0 else 7 if weight == 31 else 1 + (weight - 1) // 5] += 1
        combined[0 if weights[4] == 0 else 8 if weights[4] == 63 else 1 + (weights[4] - 1) // 9] += 1

    def shares(counts):
        total = sum(counts) or 1
        return " ".join(f"{100 * count / total:5.1f}" for count in counts)

    return (f"  weight   (0, 1-5, 6-10 ... 26-30, 31):   {shares(branch)}\n"
            f"  combined (0, 1-9, 10-18 ... 55-62, 63): {shares(combined)}")


def build(case, window_taps, out_dir):
    case.finish()
    simulator = model.CsiModel(window_taps)
    result = simulator.run(case.cycles)
    for line_number, command, value in result.reads:
        command.data = value & command.mask
    problems = model.placement_problems(case.cycles, result)
    if problems:
        raise SystemExit(f"{case.name}: " + "; ".join(problems[:10]))
    if out_dir:
        os.makedirs(out_dir, exist_ok=True)
        stim = os.path.join(out_dir, case.name + ".stim")
        model.write_stim(stim, case.cycles)
        model.write_exp(os.path.join(out_dir, case.name + ".exp"), result)
        # the written files must give the same words and reads again
        again = model.CsiModel(window_taps).run(model.read_stim(stim))
        assert again.words == result.words
        assert [value for _, _, value in again.reads] == [value for _, _, value in result.reads]
    return result


def generate(names, out_dir, window_taps=7):
    out_dir = out_dir or CASE_DIR
    total = 0
    for name in names or CASES:
        case = CASES[name](window_taps) if name == "bist_reset" else CASES[name]()
        result = build(case, window_taps, out_dir)
        total += len(case.cycles)
        print(f"{name}: {len(case.cycles)} cycles, {result.symbols} symbols, {len(result.words)} words, "
              f"{result.trusted_words} trusted, {result.nonzero_weights} nonzero weights, "
              f"{len(result.reads)} reads")
        print(distribution(result))
    print(f"total {total} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(generate(sys.argv[1:], None))
