#!/usr/bin/env python3
import argparse
import itertools
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import rdoq_model as m  # noqa: E402

COMMAND = "python3 tests/gen_cases.py"
LANES = 1
TRIALS_PER_LANE = 8
TERMINATOR = 0xF << 76
COEF_MIN = -131072
COEF_MAX = 131071
SET_WORDS = (130, 130, 168, 115)    # words a trial can read in each SRAM
SETS = [(size, plane) for size in range(5) for plane in range(2)]


# SYNTHETIC CDFS

def random_cdf(rng, symbols, disorder, rare=0.0):
    count = rng.randrange(33) if rng.random() < 0.93 else rng.randrange(33, 64)
    if rng.random() < 0.06:
        return [32768 * (i + 1) // symbols for i in range(symbols - 1)], count

    weights = [rng.random() * rng.random() + 0.004 for _ in range(symbols)]
    weights[0] *= rng.choice((1, 2, 6, 20))

    # rare symbols, so that every leading-one position of the cost table is reached
    if rare and rng.random() < rare:
        weights[rng.randrange(symbols)] = rng.choice((1e-5, 3e-5, 1e-4, 3e-4, 1e-3))
    if rng.random() < 0.04:
        weights[rng.randrange(symbols)] = 0.0
    total = sum(weights)
    values = []
    running = 0.0
    for weight in weights[:-1]:
        running += weight
        values.append(min(max(int(round(32768 * running / total)), 0), 32767))
    for i in range(1, len(values)):
        values[i] = max(values[i], values[i - 1])

    if symbols > 2 and rng.random() < disorder:
        i = rng.randrange(symbols - 2)
        values[i], values[i + 1] = values[i + 1] + rng.randrange(1, 500), values[i]
        values[i] = min(values[i], 32767)
    return values, count


def cdf_image(rng, disorder=0.0, rare=0.0):
    # Bits that no CDF uses stay zero in used words, because a write-through clears them.
    words = [[rng.getrandbits(64) for _ in range(depth)] for depth in m.DEPTHS]
    for sram, depth in enumerate(m.DEPTHS):
        for address in range(depth):
            if m.USED[sram][address]:
                words[sram][address] = 0

    seen = set()
    for size, plane in SETS:
        for location in m.set_locations(size, plane):
            if location in seen:
                continue
            seen.add(location)
            bits = m.pack_cdf(*random_cdf(rng, location[3], disorder, rare))
            for (sram, address), piece in zip(m.location_words(location),
                                              m.field_pieces(location, bits)):
                words[sram][address] |= piece
    return words


# COEFFICIENTS

# Sampling uses only IEEE arithmetic on random(), never pow or log, so that the files
# do not depend on the C library.
def geometric(rng, mean):
    keep = mean / (mean + 1.0)
    count = 0
    while count < 4096 and rng.random() < keep:
        count += 1
    return count

def clamp(value):
    return min(max(value, COEF_MIN), COEF_MAX)


def block_positions(size):
    return m.block_width(size) ** 2


def block_coefficients(rng, size, step, fill=0.5, reach=1.0, scale=1.5, big=0.0, extremes=0):
    n = block_positions(size)
    limit = max(1, int(reach * n))
    coefficients = [0] * n
    for k in range(limit):
        if rng.random() >= fill:
            continue
        if rng.random() < big:
            level = rng.choice((15, 16, 17, 18, 29, 30, 31, 45, 200, 1000))
        else:
            level = geometric(rng, scale * (1.25 - k / limit)) + 1
        value = int((level + rng.uniform(-0.5, 0.5)) * step)
        coefficients[k] = clamp(-value if rng.random() < 0.5 else value)
    for _ in range(extremes):
        coefficients[rng.randrange(limit)] = rng.choice((COEF_MIN, COEF_MAX))
    return coefficients


def vary(rng, coefficients, step, amount=0.35, drop=0.05):
    varied = []
    for x in coefficients:
        if x and x not in (COEF_MIN, COEF_MAX):
            if rng.random() < 0.5:
                x = clamp(x + int(rng.uniform(-amount, amount) * step))
            if rng.random() < drop:
                x = 0
        varied.append(x)
    return varied


def recip_of(step):
    if step == 0:
        return 0
    return min((2 ** 20 // step + 1) // 2, 0x1FFFF)


def lambda_of(rng, step, low=0.05, high=0.35):
    return min(int(step * step * rng.uniform(low, high)) + 1, 0xFFFFFF)


# CASE RECORDS

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.model = m.RdoqModel(lanes=LANES)
        self.stimulus = []
        self.passing = []
        self.cycles = 0
        self.next_tag = 0

    def send(self, kind, data=0, last=0):
        self.stimulus.append(kind << 72 | last << 68 | data)
        self.model.word(kind, data, last)
        self.cycles += 1

    def reset(self, wait, hold=4):
        self.stimulus.append(1 << 76 | hold << 16 | wait)
        self.model.reset()
        self.cycles += wait + hold + 5
        if self.model.segment >= 15:
            raise m.ModelError("too many resets for the segment field")

    def gap(self, cycles):
        self.stimulus.append(2 << 76 | cycles)
        self.cycles += cycles

    def mark(self, group):
        self.stimulus.append(3 << 76 | group)

    def quiet(self):
        self.stimulus.append(4 << 76)

    # input words

    def quantizer(self, step, recip=None):
        self.send(m.QUANTIZER, step | (recip_of(step) if recip is None else recip) << 16)

    def lam(self, value):
        self.send(m.LAMBDA, value)

    def header(self, size, plane, skip=None, dc=None):
        skip = self.rng.randrange(13) if skip is None else skip
        dc = self.rng.randrange(3) if dc is None else dc
        self.send(m.BLOCK_HEADER, size | plane << 3 | skip << 4 | dc << 8)

    def trial(self, coefficients, inject=None, lasts=None, stop=None):
        n = len(coefficients)
        if n != block_positions(self.model.header.size):
            raise ValueError(f"{n} coefficients for size {self.model.header.size}")
        words = n // LANES
        for j in range(words if stop is None else stop):
            for kind, data in (inject or {}).get(j, ()):
                self.send(kind, data)
            data = 0
            for lane in range(LANES):
                data |= (coefficients[n - 1 - (j * LANES + lane)] & 0x3FFFF) << (18 * lane)
            last = int(j == words - 1) if lasts is None else lasts[j]
            self.send(m.COEFFICIENTS, data, last)
        return self.result() if stop is None else None

    def result(self):
        first, second, third = (data for _, _, _, data in self.model.trial_out[-3:])
        return {
            "cost": first & ((1 << 48) - 1),
            "eob": (first >> 48) & 0x7FF,
            "kept": (first >> 59) & 1,
            "bypass": (first >> 60) & 1,
            "error": (first >> 61) & 1,
            "number": (second >> 48) & 0xFF,
            "rate": third & 0xFFFFFFFF,
        }

    def commit(self, tag=None):
        if tag is None:
            tag = self.next_tag
            self.next_tag = (self.next_tag + 1) % 0xF0
        before = self.model.symbols
        self.send(m.COMMIT, tag)
        self.cycles += self.model.symbols - before + 12

    def tile_start(self):
        self.send(m.TILE_START)

    def tile_end(self):
        self.send(m.TILE_END)

    def load(self, address, words):
        self.send(m.LOAD_HEADER, address)
        for data in words:
            self.send(m.LOAD_DATA, data)

    def load_sets(self, image):
        for sram, count in enumerate(SET_WORDS):
            self.load(sram << 8, image[sram][:count])

    # The misc SRAM ignores address bit 7, so the second 128 misc words overwrite the first.
    def load_whole(self, image, overwritten):
        self.load(0x000, image[0] + image[1] + image[2] + overwritten + image[3])

    def dump(self, address, count):
        self.send(m.DUMP_REQUEST, address | count << 10)
        self.cycles += count

    def passing_words(self, count):
        for _ in range(count):
            self.passing.append(self.rng.randrange(0xF0, 0x100) << 24 | self.rng.getrandbits(24))

    # blocks

    def block(self, size, plane, trials, step, fill=0.5, reach=1.0, scale=1.5, big=0.0,
              extremes=0, commit=True, lam=None):
        self.header(size, plane)
        self.quantizer(step)
        self.lam(lambda_of(self.rng, step) if lam is None else lam)
        base = block_coefficients(self.rng, size, step, fill, reach, scale, big, extremes)
        results = [self.trial(vary(self.rng, base, step)) for _ in range(trials)]
        if commit:
            self.commit()
        return results

    # output files

    def records(self):
        model = self.model
        return {
            "in": self.stimulus,
            "trial": [s << 76 | kind << 72 | last << 68 | data for s, kind, last, data in model.trial_out],
            "level": [s << 76 | last << 68 | data for s, last, data in model.level_out],
            "report": [s << 76 | data for s, data in model.report_out],
            "pass": self.passing,
        }

    def write(self, directory):
        first = f"// generated by {COMMAND} (run {self.name}, LANES {LANES})"
        for suffix, records in self.records().items():
            lines = [first] + [f"{record:020x}" for record in records] + [f"{TERMINATOR:020x}"]
            (directory / f"{self.name}.{suffix}.hex").write_text("\n".join(lines) + "\n")

    def summary(self):
        records = self.records()
        coefficient_words = sum(1 for record in self.stimulus
                                if record >> 76 == 0 and (record >> 72) & 15 == 0)
        return (f"{self.name:9s} {len(records['in']):7d} {coefficient_words:7d} "
                f"{len(records['trial']):6d} {len(records['level']):6d} {len(records['report']):6d} "
                f"{len(records['pass']):5d} {self.model.segment + 1:4d} {self.cycles:8d}")


def expect(condition, message):
    if not condition:
        raise m.ModelError(f"case construction: {message}")


# RUN NORMAL

def run_normal():
    case = Case("normal", 101)
    rng = case.rng
    case.passing_words(24)
    case.tile_start()
    case.load_sets(cdf_image(rng, rare=0.3))

    plan = [
        (0, 0, 4, dict(fill=1.0, scale=2.0)),
        (0, 1, 3, dict(fill=0.3)),
        (1, 0, 6, dict(fill=0.9, scale=2.5, big=0.05)),
        (1, 1, 2, dict(fill=0.2, reach=0.5)),
        (2, 0, 3, dict(fill=0.4, reach=0.6, big=0.02, extremes=2)),
        (2, 1, 2, dict(fill=0.9, scale=3.0, big=0.1)),
        (3, 0, 2, dict(fill=0.3, reach=0.4)),
        (3, 1, 2, dict(fill=0.1, reach=0.2, extremes=1)),
        (0, 0, 16, dict(fill=0.8, scale=4.0, big=0.3)),
        (4, 0, 2, dict(fill=0.25, reach=0.3, big=0.02)),
        (4, 1, 2, dict(fill=0.15, reach=0.25)),
        (1, 1, 16, dict(fill=0.6, scale=2.0)),
    ]
    for index, (size, plane, trials, shape) in enumerate(plan):
        case.block(size, plane, trials, rng.randrange(24, 1500), **shape)
        if index == 5:
            case.gap(150)

    case.tile_end()
    case.gap(300)
    case.tile_start()
    for size, plane in [(0, 1), (2, 0), (1, 0), (0, 0), (2, 1)]:
        case.block(size, plane, rng.randrange(2, 6), rng.randrange(8, 3000),
                   fill=rng.choice((0.2, 0.6, 1.0)), scale=rng.choice((1.0, 2.0, 5.0)),
                   big=0.05, extremes=rng.choice((0, 1)))

    # With lambda 0 the levels follow distortion alone, so the reported rate
    # includes symbols whose probability is tiny.
    for size in range(4):
        for plane in range(2):
            case.block(size, plane, 2, rng.randrange(8, 400), fill=0.5, reach=rng.choice((0.3, 1.0)),
                       scale=3.0, lam=rng.choice((0, 1)))
    case.tile_end()
    return case


# RUN RESET

def run_reset():
    case = Case("reset", 202)
    rng = case.rng

    def after_reset():
        case.tile_start()
        case.load_sets(cdf_image(rng))

    # mid-trial
    case.tile_start()
    case.load_sets(cdf_image(rng))
    case.block(2, 1, 2, 300, fill=0.5)
    case.header(3, 1, skip=9, dc=2)
    case.quantizer(120)
    case.lam(5000)
    case.trial(block_coefficients(rng, 3, 120), stop=200)
    case.reset(wait=3, hold=6)

    # mid-commit, relying on the reset values of size, plane and contexts
    after_reset()
    case.quantizer(200)
    case.lam(9000)
    for _ in range(3):
        case.trial(block_coefficients(rng, 0, 200, fill=0.8))
    case.commit()
    case.block(2, 0, 2, 90, fill=1.0, scale=3.0, commit=False)
    case.commit()
    case.reset(wait=8)

    # step and lambda after reset are zero, so the first trial is bypassed
    after_reset()
    result = case.trial(block_coefficients(rng, 0, 64, fill=0.7))
    expect(result["bypass"], "trial after reset is not bypassed")
    case.quantizer(64)
    case.trial(block_coefficients(rng, 0, 64, fill=0.7))
    case.commit()
    case.dump(0x200, 168)
    case.reset(wait=20, hold=5)

    # a pending error flag is cleared by reset
    after_reset()
    case.quantizer(150)
    case.lam(3000)
    case.trial(block_coefficients(rng, 0, 150, fill=0.9))
    case.send(11, 0)
    case.quiet()
    case.reset(wait=0)

    after_reset()
    case.quantizer(150)
    case.lam(3000)
    result = case.trial(block_coefficients(rng, 0, 150, fill=0.9))
    expect(not result["error"], "error flag survives reset")
    case.trial(block_coefficients(rng, 0, 150, fill=0.4))
    case.commit()
    case.block(1, 0, 2, 400, fill=0.5)
    case.tile_end()
    return case


# RUN TILE

def run_tile():
    case = Case("tile", 303)
    rng = case.rng

    # first tile, loaded whole through the port
    case.tile_start()
    case.load_whole(cdf_image(rng), [rng.getrandbits(64) for _ in range(128)])
    case.block(2, 0, 3, 180, fill=0.6, reach=0.7)
    case.block(1, 1, 3, 260, fill=0.8)
    case.dump(0x300, 115)
    case.dump(13 * 3, 13)
    case.dump(0x100 + 13 * 3, 13)
    case.dump(0x200 + 21 * 3, 21)
    case.dump(0x3FC, 8)
    case.block(0, 0, 4, 100, fill=0.9)
    case.block(0, 1, 2, 140, fill=0.6)
    case.tile_end()

    # second tile with other CDFs, some out of order, loaded across the address wrap
    second = cdf_image(rng, disorder=0.1)
    case.tile_start()
    case.load(0x3F8, [rng.getrandbits(64) for _ in range(8)] + second[0][:130])
    case.load(0x100, second[1][:130])
    case.load(0x200, second[2][:168])
    case.load(0x300, second[3][:115])
    case.block(0, 0, 3, 70, fill=1.0, scale=2.0)
    case.block(1, 0, 2, 110, fill=0.7, big=0.05)
    case.block(0, 1, 3, 90, fill=0.5)
    case.block(2, 1, 2, 200, fill=0.3, reach=0.5)
    case.dump(0x000, 1024)
    case.tile_end()
    return case


# RUN RELOAD

def run_reload():
    case = Case("reload", 404)
    rng = case.rng
    case.tile_start()
    case.load_sets(cdf_image(rng, rare=0.3))

    # every ordered pair of the small sets
    small = [(size, plane) for size in range(3) for plane in range(2)]
    remaining = set(itertools.permutations(small, 2))
    current = small[0]
    sequence = [current]
    while remaining:
        following = sorted(pair for pair in remaining if pair[0] == current)
        if not following:
            following = [(current, sorted(remaining)[0][0])]
        pair = following[0]
        remaining.discard(pair)
        current = pair[1]
        sequence.append(current)
    for size, plane in sequence:
        step = rng.randrange(40, 600)
        case.block(size, plane, rng.randrange(1, 4), step, fill=0.6, reach=0.8,
                   scale=2.0, big=0.03)

    # 32x32 and 64x64 share range and end-of-block position CDFs
    for size, plane in [(3, 0), (4, 0), (3, 0), (4, 1), (3, 1), (4, 1), (4, 0)]:
        case.block(size, plane, 2, rng.randrange(60, 400), fill=0.5, reach=0.2, scale=3.0)

    # skip CDFs shared by planes, DC sign CDFs by sizes
    for size, plane in [(1, 0), (1, 1), (0, 1), (2, 1), (1, 1)]:
        case.header(size, plane, skip=7, dc=2)
        case.quantizer(100)
        case.lam(2500)
        coefficients = block_coefficients(rng, size, 100, fill=0.7, reach=0.5)
        coefficients[0] = -350
        case.trial(coefficients)
        case.commit()
    for size, plane in [(0, 0), (2, 0), (0, 1), (0, 0)]:
        case.header(size, plane, skip=0, dc=0)
        case.quantizer(80)
        case.lam(800)
        case.trial([0] * block_positions(size))
        case.commit()
    case.tile_end()
    return case


# RUN BYPASS

def run_bypass():
    case = Case("bypass", 505)
    rng = case.rng
    case.tile_start()
    case.load_sets(cdf_image(rng))

    # bypassed and normal trials in one block
    case.header(0, 0)
    case.lam(400)
    coefficients = block_coefficients(rng, 0, 8, fill=0.9, scale=3.0)
    for step in (7, 8, 7, 9, 0):
        case.quantizer(step)
        result = case.trial(vary(rng, coefficients, 8))
        expect(result["bypass"] == (step < 8), f"bypass at step {step}")
    case.commit()

    # a block whose trials were all bypassed
    case.header(1, 1)
    for step in (1, 4, 7):
        case.quantizer(step, recip=0x1FFFF)
        case.trial(block_coefficients(rng, 1, 8, fill=0.5))
    case.commit()
    case.block(0, 1, 2, 40, fill=0.7)

    # extreme coefficients at steps 8 and 9
    for step in (8, 9):
        for lam in (0, 1000, 0xFFFFFF):
            case.header(0, rng.randrange(2))
            case.quantizer(step)
            case.lam(lam)
            extremes = [rng.choice((COEF_MIN, COEF_MAX)) for _ in range(16)]
            case.trial(extremes)
            case.trial([COEF_MIN] + [0] * 14 + [COEF_MAX])
            case.commit()
    case.header(1, 0)
    case.quantizer(8)
    case.lam(30000)
    case.trial(block_coefficients(rng, 1, 8, fill=0.8, extremes=12))
    case.commit()

    # reciprocals that disagree with the step saturate the distortion
    case.header(0, 0)
    case.quantizer(40000, recip=65536)
    case.lam(2000)
    case.trial([rng.randrange(COEF_MIN, COEF_MAX) for _ in range(16)])
    case.quantizer(8, recip=0x1FFFF)
    case.trial([rng.randrange(COEF_MIN, COEF_MAX) for _ in range(16)])
    case.quantizer(0xFFFF, recip=8)
    case.trial([COEF_MIN, COEF_MAX] * 8)
    case.commit()

    # a large block mixing both
    case.header(3, 0)
    case.quantizer(5)
    case.trial(block_coefficients(rng, 3, 5, fill=0.3))
    case.quantizer(30)
    case.lam(200)
    case.trial(block_coefficients(rng, 3, 30, fill=0.1, reach=0.3, extremes=4))
    case.commit()
    case.tile_end()
    return case


# RUN COMMIT

def run_commit():
    case = Case("commit", 606)
    rng = case.rng
    case.tile_start()
    case.load_sets(cdf_image(rng))

    # next block straight after the commit on the same contexts
    case.header(1, 0, skip=3, dc=1)
    case.quantizer(120)
    case.lam(3000)
    coefficients = block_coefficients(rng, 1, 120, fill=0.8, scale=2.0)
    case.trial(coefficients)
    case.trial(vary(rng, coefficients, 120))
    case.commit()
    for _ in range(3):
        case.trial(vary(rng, coefficients, 120))
        case.commit()

    # back-to-back 4x4 trials that win with the end of block at 16
    case.header(0, 0, skip=1, dc=0)
    case.quantizer(64)
    case.lam(600)
    dense = [rng.choice((-1, 1)) * rng.randrange(150, 400) for _ in range(16)]
    dense[15] = 900
    better = [x - x % 64 for x in dense]
    first = case.trial(dense)
    worse = case.trial([x + 32 for x in better])
    third = case.trial(better)
    expect(first["eob"] == 16 and first["kept"], "first trial does not keep end of block 16")
    expect(not worse["kept"], "weak trial is kept")
    expect(third["eob"] == 16 and third["kept"], "third trial does not keep end of block 16")
    case.commit()
    case.trial(dense)
    case.trial(better)
    case.trial(vary(rng, dense, 64))
    case.trial(vary(rng, dense, 64))
    case.commit()
    for _ in range(4):
        result = case.trial(vary(rng, better, 64, amount=0.1, drop=0.0))
        expect(result["eob"] == 16, "end of block below 16")
        case.commit()

    # plane change right after a commit
    case.header(0, 1, skip=1, dc=2)
    case.trial(vary(rng, dense, 64))
    case.commit()
    case.header(0, 0, skip=1, dc=0)
    case.trial(vary(rng, dense, 64))
    case.commit()

    # DC only at 32x32 and 64x64
    for size in (3, 4):
        case.header(size, 0, skip=6, dc=1)
        case.quantizer(50)
        case.lam(1500)
        result = case.trial([-2000] + [0] * 1023)
        expect(result["eob"] == 1, "DC-only block does not end at 1")
        case.commit()

    # block headers between trials
    case.header(1, 1, skip=2, dc=0)
    case.quantizer(90)
    case.lam(2200)
    case.trial(block_coefficients(rng, 1, 90, fill=0.5))
    case.header(0, 0)
    result = case.trial(block_coefficients(rng, 1, 90, fill=0.5))
    expect(result["error"], "header between trials is not an error")
    case.commit()
    case.header(0, 1)
    case.trial(block_coefficients(rng, 0, 90, fill=0.9))
    case.commit()
    case.tile_end()
    return case


# RUN ERRORS

def run_errors():
    case = Case("errors", 707)
    rng = case.rng
    case.tile_start()
    case.commit()
    case.load_whole(cdf_image(rng), [rng.getrandbits(64) for _ in range(128)])
    case.commit()
    case.header(0, 0, skip=5, dc=1)
    case.quantizer(100)
    case.lam(2000)

    def small(fill=0.7):
        return block_coefficients(rng, case.model.header.size, 100, fill=fill)

    def flagged(result, expected=1):
        expect(result["error"] == expected, f"error bit is {result['error']}, not {expected}")

    # commit with no trial since the block began
    flagged(case.trial(small()))
    flagged(case.trial(small()), 0)
    case.commit()
    case.commit()
    flagged(case.trial(small()))
    case.commit()

    # reserved kinds
    for kind in range(10, 16):
        case.send(kind, rng.getrandbits(64))
        flagged(case.trial(small()))
    flagged(case.trial(small(), inject={3: [(12, 0)]}))
    case.commit()

    # other words inside a trial are dropped
    inside = [
        (m.QUANTIZER, 9 | recip_of(9) << 16),
        (m.LAMBDA, 7),
        (m.BLOCK_HEADER, 1),
        (m.TILE_START, 0),
        (m.TILE_END, 0),
        (m.LOAD_HEADER, 0x300),
        (m.LOAD_DATA, rng.getrandbits(64)),
        (m.DUMP_REQUEST, 0x300 | 4 << 10),
        (m.COMMIT, 0x11),
    ]
    for kind, data in inside:
        flagged(case.trial(small(), inject={rng.randrange(1, 8): [(kind, data)]}))
    flagged(case.trial(small()), 0)
    case.commit()

    # block headers
    case.trial(small())
    case.header(1, 1)
    flagged(case.trial(small()))
    case.commit()
    for data in (5, 6, 7, 13 << 4, 14 << 4, 15 << 4, 3 << 8, 1 | 3 << 8):
        case.send(m.BLOCK_HEADER, data)
        flagged(case.trial(small()))
        case.commit()

    # load data out of place
    for before in ((m.COMMIT, 0x21), (m.BLOCK_HEADER, 0), (m.DUMP_REQUEST, 0x300 | 1 << 10),
                   (m.TILE_START, 0)):
        case.trial(small())
        case.send(*before)
        case.send(m.LOAD_DATA, rng.getrandbits(64))
        flagged(case.trial(small()))
        case.commit()

    # dump counts
    for count in (0, 1025, 2047):
        case.send(m.DUMP_REQUEST, 0x200 | count << 10)
        flagged(case.trial(small()))
    case.dump(0x200, 1024)
    flagged(case.trial(small()), 0)
    case.commit()

    # coef_in_last against the count
    words = block_positions(0) // LANES
    for lasts in ([0] * words, [1] * words, [int(j in (2, words - 1)) for j in range(words)],
                  [0] * (words - 2) + [1, 0]):
        flagged(case.trial(small(), lasts=lasts))
    case.commit()
    case.header(1, 0)
    words = block_positions(1) // LANES
    flagged(case.trial(small(), lasts=[int(j == words - 2) for j in range(words)]))
    case.commit()

    # tile start, tile end and load header with an open block
    case.header(0, 0, skip=5, dc=1)
    case.trial(small())
    case.tile_start()
    flagged(case.trial(small()))
    case.trial(small())
    case.tile_end()
    case.commit()
    flagged(case.trial(small()))
    case.trial(small())
    case.load(0x3F3, [rng.getrandbits(64) for _ in range(12)])
    flagged(case.trial(small()))
    case.commit()

    # ignored fields and a bypassed trial that reports the flag
    case.send(m.QUANTIZER, 100 | recip_of(100) << 16 | rng.getrandbits(31) << 33, last=1)
    case.send(m.LAMBDA, 2000 | rng.getrandbits(40) << 24, last=1)
    case.send(m.BLOCK_HEADER, 1 | 4 << 4 | 2 << 8 | rng.getrandbits(54) << 10)
    flagged(case.trial(small()), 0)
    case.send(m.COMMIT, 0x31 | rng.getrandbits(56) << 8)
    case.send(m.COMMIT, 0x32)
    case.quantizer(3)
    flagged(case.trial(small()))
    case.commit()
    case.send(m.TILE_END, rng.getrandbits(64))
    return case


# RUN REPORT

def run_report():
    case = Case("report", 808)
    rng = case.rng
    case.passing_words(400)
    case.tile_start()
    case.load_sets(cdf_image(rng))
    for index in range(120):
        size = 0 if index % 10 else 1
        step = rng.randrange(8, 400) if index % 17 else 5
        case.header(size, rng.randrange(2))
        case.quantizer(step)
        case.lam(lambda_of(rng, step))
        for _ in range(rng.randrange(1, 3)):
            case.trial(block_coefficients(rng, size, max(step, 8), fill=rng.choice((0.0, 0.3, 0.9)),
                                          scale=rng.choice((1.0, 3.0, 40.0))))
        case.commit()
    case.tile_end()
    return case


# RUN WORKLOAD

def run_workload():
    case = Case("workload", 909)
    rng = case.rng
    case.tile_start()
    case.load_sets(cdf_image(rng))

    shapes = [
        (1, 0, dict(fill=1.0, reach=1.0, scale=2.5), 0.04, 0.1),
        (2, 1, dict(fill=0.85, reach=0.36, scale=2.0), 0.1, 0.3),
        (3, 2, dict(fill=0.85, reach=0.36, scale=2.0), 0.1, 0.3),
    ]
    for group in range(12):
        luma, chroma, shape, low, high = shapes[group // 4]
        case.mark(group)
        step = rng.randrange(40, 500)
        case.lam(lambda_of(rng, step, low, high))
        for size, plane in ((luma, 0), (chroma, 1), (chroma, 1)):
            case.header(size, plane)
            case.quantizer(step)
            base = block_coefficients(rng, size, step, **shape)
            for _ in range(TRIALS_PER_LANE * LANES):
                case.trial(vary(rng, base, step, amount=0.25, drop=0.02))
            case.commit()
    case.tile_end()
    case.quiet()
    return case


RUNS = {
    "normal": run_normal,
    "reset": run_reset,
    "tile": run_tile,
    "reload": run_reload,
    "bypass": run_bypass,
    "commit": run_commit,
    "errors": run_errors,
    "report": run_report,
    "workload": run_workload,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("runs", nargs="*", metavar="run", help=" ".join(RUNS))
    options = parser.parse_args()
    unknown = [name for name in options.runs if name not in RUNS]
    if unknown:
        parser.error(f"unknown run {' '.join(unknown)}")

    options.out.mkdir(parents=True, exist_ok=True)
    print("run       records   coefs  trial  level report  pass segs  ~cycles")
    for name in options.runs or RUNS:
        case = RUNS[name]()
        case.write(options.out)
        print(case.summary())
    return 0


if __name__ == "__main__":
    sys.exit(main())
