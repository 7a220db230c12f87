#!/usr/bin/env python3
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rdoq_model as m  # noqa: E402

failures = []


def check(name, seen, expected):
    if seen != expected:
        failures.append(name)
        print(f"FAIL {name}: expected {expected!r}, seen {seen!r}")
    else:
        print(f"ok   {name}")


# LOG TABLE

formula = [math.floor(512 * math.log2(1 + f / 64) + 0.5) for f in range(64)]
check("log table against formula", list(m.LOG2T), formula)
check("cost of q = 32768", m.probability_cost(32768), 0)
check("cost of q = 1", m.probability_cost(1), 7680)
check("cost of q = 0", m.probability_cost(0), 7680)
check("cost of q = 24576", m.probability_cost(24576), 212)
check("cost of q = 100", m.probability_cost(100), 4278)
check("cost of q = 5", m.probability_cost(5), 6491)
check("cost of out-of-order symbol", m.symbol_cost([9000, 8000, 20000], 1), 7680)

# ADAPTATION

check("adapt N=2 cnt 0 symbol 0", m.adapt(([16384], 0), 0), ([17408], 1))
check("adapt N=4 cnt 20 symbol 2", m.adapt(([8000, 16000, 24000], 20), 2), ([7875, 15750, 24137], 21))
check("adapt N=3 cnt 40 symbol 2", m.adapt(([10000, 20000], 40), 2), ([9844, 19688], 40))
check("adapt N=2 cnt 32 symbol 1", m.adapt(([20000], 32), 1), ([19688], 32))
check("adapt N=11 cnt 31 symbol 0",
      m.adapt(([3000 * (i + 1) for i in range(10)], 31), 0),
      ([3465, 6418, 9371, 12324, 15277, 18230, 21183, 24137, 27090, 30043], 32))

# SCAN AND CONTEXTS

check("4x4 scan", [4 * r + c for r, c in m.SCAN[0]],
      [0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15])
check("8x8 scan start", [8 * r + c for r, c in m.SCAN[1][:10]], [0, 1, 8, 16, 9, 2, 3, 10, 17, 24])
check("64x64 scan length", len(m.SCAN[4]), 1024)

levels = {(0, 0): 3, (0, 1): 1, (1, 0): 2, (1, 1): 5, (2, 1): 1}
grid = m.level_grid([levels.get(position, 0) for position in m.SCAN[0]], 0)
check("contexts at (0,0)", m.position_contexts(grid, 0, 0), (0, 4))
check("contexts at (0,1)", m.position_contexts(grid, 0, 1), (3, 10))
check("contexts at (1,0)", m.position_contexts(grid, 1, 0), (3, 10))
check("contexts at (1,1)", m.position_contexts(grid, 1, 1), (7, 8))
check("contexts at (2,0)", m.position_contexts(grid, 2, 0), (7, 15))

levels = {(1, 1): 20, (2, 0): 20, (2, 1): 20, (1, 2): 20, (3, 0): 20}
grid = m.level_grid([levels.get(position, 0) for position in m.SCAN[0]], 0)
check("saturated contexts at (1,0)", m.position_contexts(grid, 1, 0), (5, 13))
grid = m.level_grid([0] * 64, 1)
check("8x8 contexts at (4,0)", m.position_contexts(grid, 4, 0), (21, 14))

check("end-of-block classes", [m.eob_class(e) for e in (1, 2, 3, 4, 5, 8, 9, 16, 17, 1024)],
      [1, 2, 3, 3, 4, 4, 5, 5, 6, 11])
check("end-of-block contexts 4x4", [m.eob_context(k, 16) for k in (0, 1, 2, 3, 4, 5, 15)],
      [0, 1, 1, 2, 2, 3, 3])
check("end-of-block contexts 32x32", [m.eob_context(k, 1024) for k in (128, 129, 256, 257)],
      [1, 2, 2, 3])
check("Golomb rates", [m.golomb_rate(v) for v in (14, 15, 16, 17, 18)], [0, 512, 1536, 1536, 2560])

# HAND-WORKED 4X4 TRIAL

model = m.RdoqModel(lanes=2)


def send(kind, data=0, last=0):
    model.word(kind, data, last)


def load(address, words):
    send(m.LOAD_HEADER, address)
    for data in words:
        send(m.LOAD_DATA, data)


uniform4 = 8192 | 16384 << 15 | 24576 << 30
skip_word = 24576 | 24576 << 21 | 24576 << 42
sign_word = 16384 | 16384 << 21 | 16384 << 42
misc = [0] * 52
misc[0:4] = [skip_word] * 4
misc[4] = 24576
misc[25] = sign_word
misc[27] = 8192 | 16384 << 15 | 24576 << 30 | 28672 << 45
misc[45:48] = [sign_word] * 3
misc[48:52] = [16384 | 24576 << 15] * 4

send(m.TILE_START)
load(0x000, [uniform4] * 13)
load(0x100, [uniform4] * 13)
load(0x200, [uniform4] * 21)
load(0x300, misc)
send(m.QUANTIZER, 64 | 8192 << 16)
send(m.LAMBDA, 512)
send(m.BLOCK_HEADER, 5 << 4 | 1 << 8)
for word in range(7):
    send(m.COEFFICIENTS, 0)
send(m.COEFFICIENTS, 70 | (-100 & 0x3FFFF) << 18, last=1)

check("trial result", [data for _, _, _, data in model.trial_out],
      [4616 | 2 << 48 | 1 << 59, 820, 3796 | 3 << 32 | 1 << 38])
check("trial result kinds and last", [(kind, last) for _, kind, last, _ in model.trial_out],
      [(0, 0), (0, 0), (0, 1)])

send(m.COMMIT, 0x12)
check("level stream", model.level_out,
      [(0, 0, 2 | 0x12 << 15 | 3 << 23 | 1 << 29), (0, 1, 1 << 30 | (1 << 14 | 2) << 45)])
check("report", model.report_out, [(0, 0x12 << 24 | 8)])

del model.trial_out[:]
for address in (0x000, 0x301, 0x319, 0x31B, 0x31C, 0x330, 0x331):
    send(m.DUMP_REQUEST, address | 1 << 10)
check("adapted CDF words", [data for _, _, _, data in model.trial_out], [
    7936 | 15872 << 15 | 24832 << 30 | 1 << 45,
    24576 | 24576 << 21 | (25088 | 1 << 15) << 42,
    16384 | (15360 | 1 << 15) << 21 | 16384 << 42,
    7936 | 16896 << 15 | 24832 << 30 | 28800 << 45 | 1 << 60,
    0,
    16384 | 24576 << 15,
    17408 | 25088 << 15 | 1 << 30,
])

# The all-zero trial costs only the adapted skip symbol.
del model.trial_out[:]
for word in range(8):
    send(m.COEFFICIENTS, 0, last=int(word == 7))
check("trial after commit", [data for _, _, _, data in model.trial_out],
      [1072 | 1 << 59, 0, 1072])
send(m.COMMIT, 0x34)
check("level stream of empty block", model.level_out[2:], [(0, 1, 0x34 << 15)])
check("report of empty block", model.report_out[1:], [(0, 0x34 << 24 | 3)])

# ERRORS, BYPASS AND TILE END

del model.trial_out[:]
send(m.COMMIT, 0x56)
send(m.QUANTIZER, 7 | 74898 << 16)
for word in range(8):
    send(m.COEFFICIENTS, 0x1FFFF, last=int(word == 7))
send(m.TILE_END)
check("bypass after dropped commit, then tile end", [data for _, _, _, data in model.trial_out],
      [1 << 60 | 1 << 61, 0, 0, 2])

try:
    model.reset()
    send(m.QUANTIZER, 64 | 8192 << 16)
    for word in range(8):
        send(m.COEFFICIENTS, 0, last=int(word == 7))
    raised = False
except m.ModelError:
    raised = True
check("trial on unknown CDFs raises", raised, True)

# RUNNING COST AGAINST EXHAUSTIVE SEARCH

def search_trial(coefficients, header, store):
    size, plane, lam, step = header.size, header.plane, header.lam, header.step
    order = m.SCAN[size]
    n = len(order)
    quantized = [min((abs(x) * header.recip + 2 ** 18) >> 19, 16383) for x in coefficients]
    grid = m.level_grid(quantized, size)

    def row(kind, index=0):
        return m.cost_row(store.read(m.cdf_location(kind, size, plane, index)))

    def tail(k, v, ctx_range):
        rate = 0
        rest = v - 3
        for _ in range(4 if v >= 3 else 0):
            rate += row("range", ctx_range)[min(rest, 3)]
            if rest < 3:
                break
            rest -= 3
        if v >= 15:
            rate += 512 * (2 * int(math.log2(v - 14)) + 1)
        if v and k == 0:
            rate += row("dc_sign", header.dc_context)[int(coefficients[0] < 0)]
        elif v:
            rate += 512
        return rate

    def eob_rate(e):
        pt = e if e <= 2 else int(math.log2(e - 1)) + 2
        rate = row("eob_position")[pt - 1]
        if pt >= 3:
            bit = ((e - 2 ** (pt - 2) - 1) >> (pt - 3)) & 1
            rate += row("eob_extra", pt - 3)[bit] + 512 * (pt - 3)
        return rate

    def square(k, v):
        return min(abs(abs(coefficients[k]) - v * step), 2 ** 18 - 1) ** 2

    a_cost, a_level, b_cost, b_level = [], [], [], []
    for k, (r, c) in enumerate(order):
        ctx_base, ctx_range = m.position_contexts(grid, r, c)
        top = quantized[k]
        options = [top, top - 1] if top else [0]
        costs = [square(k, v) + (lam * (row("base", ctx_base)[min(v, 3)] + tail(k, v, ctx_range)) >> 9)
                 for v in options]
        a_cost.append(min(costs))
        a_level.append(options[costs.index(min(costs))])
        lasts = [square(k, v) + (lam * (row("eob_base", m.eob_context(k, n))[min(v, 3) - 1]
                                        + tail(k, v, ctx_range) + eob_rate(k + 1)) >> 9)
                 for v in options if v >= 1]
        b_cost.append(min(lasts) if lasts else None)
        b_level.append(options[lasts.index(min(lasts))] if lasts else 0)

    skip = row("skip", header.skip_context)
    best = sum(abs(x) ** 2 for x in coefficients) + (lam * skip[1] >> 9)
    chosen = 0
    levels = [0] * n
    totals = {}
    for e in range(1, n + 1):
        if quantized[e - 1]:
            totals[e] = (sum(a_cost[:e - 1]) + b_cost[e - 1]
                         + sum(abs(x) ** 2 for x in coefficients[e:]) + (lam * skip[0] >> 9))
    if totals:
        low = min(totals.values())
        if low < best:
            chosen = max(e for e, total in totals.items() if total == low)
            best = low
            levels = a_level[:chosen - 1] + [b_level[chosen - 1]] + [0] * (n - chosen)
    return chosen, best, levels


store = m.CdfStore()
store.words = [[0] * depth for depth in m.DEPTHS]
generator = random.Random(5)
for size in range(3):
    for plane in range(2):
        for location in m.set_locations(size, plane):
            values = sorted(generator.randrange(32768) for _ in range(location[3] - 1))
            store.write(location, (values, generator.randrange(64)))
mismatches = 0
for number in range(90):
    size = number % 3
    plane = generator.randrange(2)
    step = generator.choice((8, 40, 300))
    lam = generator.choice((0, 100, 5000, 200000))
    header = m.Header(step, (2 ** 20 // step + 1) // 2, lam, size, plane,
                      generator.randrange(13), generator.randrange(3))
    n = len(m.SCAN[size])
    reach = n if number % 3 else generator.choice((1, 2, 3, 5, 9, 17))
    coefficients = [generator.choice((0, 0, 1, -1)) * generator.randrange(4 * step) if k < reach else 0
                    for k in range(n)]
    if number % 5 == 0:
        header.lam = 0
        coefficients = [generator.choice((1, -1)) * (2 * generator.randrange(4) + 1) * step // 2
                        if k < reach else 0 for k in range(n)]
    if number % 7 == 0:
        coefficients[generator.randrange(n)] = generator.choice((-131072, 131071))
    result = m.evaluate_trial(coefficients, header, store)
    seen = (result.eob, result.cost, result.levels)
    mismatches += seen != search_trial(coefficients, header, store)
check("running cost against exhaustive search, 90 trials", mismatches, 0)

# Level 1 at half a step costs exactly as much as the all-zero block.
tie = m.evaluate_trial([32] + [0] * 15, m.Header(64, 8192, 0, 0, 0, 0, 0), store)
check("coded cost equal to all-zero cost", (tie.eob, tie.cost, tie.distortion), (0, 1024, 1024))

if failures:
    print(f"{len(failures)} checks failed")
    sys.exit(1)
print("all checks passed")
