LANES = 1

ALL64 = (1 << 64) - 1
COST_LIMIT = 1 << 47
COUNT_LIMIT = 1 << 16


class ModelError(Exception):
    pass


# WORD KINDS

COEFFICIENTS = 0
QUANTIZER = 1
LAMBDA = 2
BLOCK_HEADER = 3
TILE_START = 4
TILE_END = 5
LOAD_HEADER = 6
LOAD_DATA = 7
DUMP_REQUEST = 8
COMMIT = 9

RESULT = 0
DUMP = 1
TILE_COUNT = 2


# LOG TABLE AND SYMBOL COST

LOG2T = (
    0, 11, 23, 34, 45, 56, 66, 77, 87, 97, 107, 117, 127, 137, 146, 156,
    165, 174, 183, 192, 201, 210, 218, 227, 235, 244, 252, 260, 268, 276, 284, 292,
    300, 307, 315, 322, 330, 337, 344, 351, 359, 366, 373, 380, 387, 393, 400, 407,
    413, 420, 426, 433, 439, 446, 452, 458, 464, 470, 477, 483, 489, 494, 500, 506,
)


def probability_cost(q):
    if q <= 0:
        q = 1
    x = q.bit_length() - 1
    if x >= 6:
        f = (q >> (x - 6)) & 63
    else:
        f = (q << (6 - x)) & 63
    return 512 * (15 - x) - LOG2T[f]


def symbol_cost(values, symbol):
    high = 32768 if symbol == len(values) else values[symbol]
    low = 0 if symbol == 0 else values[symbol - 1]
    return probability_cost(high - low)


def cost_row(cdf):
    values = cdf[0]
    return [symbol_cost(values, y) for y in range(len(values) + 1)]


# CDF ADAPTATION AND PACKING

def adapt(cdf, symbol):
    values, count = cdf
    symbols = len(values) + 1
    rate = 3 + (count > 15) + (count > 31) + min(symbols.bit_length() - 1, 2)
    adapted = []
    for i, v in enumerate(values):
        if i < symbol:
            adapted.append(v - (v >> rate))
        else:
            adapted.append(v + ((32768 - v) >> rate))
    return adapted, count + (count < 32)


def cdf_width(symbols):
    return 15 * (symbols - 1) + 6


def pack_cdf(values, count):
    bits = 0
    for i, v in enumerate(values):
        bits |= (v & 0x7FFF) << (15 * i)
    return bits | (count & 63) << (15 * len(values))


def unpack_cdf(bits, symbols):
    values = [(bits >> (15 * i)) & 0x7FFF for i in range(symbols - 1)]
    return values, (bits >> (15 * (symbols - 1))) & 63


# BLOCK GEOMETRY

def block_width(size):
    return 4 << min(size, 3)


def scan_order(size):
    width = block_width(size)
    order = []
    for diagonal in range(2 * width - 1):
        rows = list(range(max(0, diagonal - width + 1), min(diagonal, width - 1) + 1))
        if diagonal % 2 == 0:
            rows.reverse()
        order.extend((r, diagonal - r) for r in rows)
    return order


SCAN = [scan_order(size) for size in range(5)]

OFFSET4 = (
    (0, 1, 6, 6),
    (1, 6, 6, 21),
    (6, 6, 21, 21),
    (6, 21, 21, 21),
)


def level_grid(levels, size):
    # Two spare rows and columns hold the zero neighbours outside the block.
    width = block_width(size)
    grid = [[0] * (width + 2) for _ in range(width + 2)]
    for (r, c), level in zip(SCAN[size], levels):
        grid[r][c] = min(level, 15)
    return grid


def position_contexts(grid, r, c):
    right = grid[r][c + 1]
    below = grid[r + 1][c]
    diagonal = grid[r + 1][c + 1]

    mag = (min(right, 3) + min(below, 3) + min(diagonal, 3)
           + min(grid[r][c + 2], 3) + min(grid[r + 2][c], 3))
    if r == 0 and c == 0:
        base = 0
    else:
        offset = OFFSET4[r][c] if r < 4 and c < 4 else 21
        base = min((mag + 1) >> 1, 4) + offset

    m = min((right + below + diagonal + 1) >> 1, 6)
    if r == 0 and c == 0:
        span = m
    elif r < 2 and c < 2:
        span = m + 7
    else:
        span = m + 14
    return base, span


def eob_context(k, n):
    if k == 0:
        return 0
    if k <= n // 8:
        return 1
    if k <= n // 4:
        return 2
    return 3


def eob_class(eob):
    return eob if eob <= 2 else (eob - 1).bit_length() + 1


def golomb_rate(level):
    if level < 15:
        return 0
    return 512 * (2 * ((level - 14).bit_length() - 1) + 1)


# CDF STORE

DEPTHS = (256, 256, 256, 128)

CONTEXTS = {
    "base": 26,
    "range": 21,
    "eob_base": 4,
    "eob_extra": 9,
    "eob_position": 1,
    "skip": 13,
    "dc_sign": 3,
}


def cdf_location(kind, size, plane, index=0):
    pair = 2 * size + plane
    small = min(size, 3)
    if kind == "base":
        return index & 1, 13 * pair + index // 2, 0, 4
    if kind == "range":
        return 2, 21 * (2 * small + plane) + index, 0, 4
    if kind == "skip":
        return 3, 5 * size + index // 3, 21 * (index % 3), 2
    if kind == "dc_sign":
        return 3, 25 + plane, 21 * index, 2
    if kind == "eob_position":
        return 3, 27 + 9 * plane + 2 * small, 0, 5 + 2 * small
    if kind == "eob_extra":
        return 3, 45 + 7 * pair + index // 3, 21 * (index % 3), 2
    if kind == "eob_base":
        return 3, 48 + 7 * pair + index, 0, 3
    raise ModelError(f"unknown CDF kind {kind}")


def set_locations(size, plane):
    return [cdf_location(kind, size, plane, index)
            for kind, count in CONTEXTS.items() for index in range(count)]


def location_words(location):
    sram, address, shift, symbols = location
    span = (shift + cdf_width(symbols) + 63) // 64
    return [(sram, address + i) for i in range(span)]


def field_pieces(location, bits):
    _, _, shift, symbols = location
    field = bits << shift
    return [(field >> (64 * i)) & ALL64 for i in range(len(location_words(location)))]


def used_masks():
    masks = [[0] * depth for depth in DEPTHS]
    for size in range(5):
        for plane in range(2):
            for location in set_locations(size, plane):
                ones = (1 << cdf_width(location[3])) - 1
                for (sram, address), piece in zip(location_words(location),
                                                  field_pieces(location, ones)):
                    masks[sram][address] |= piece
    return masks


USED = used_masks()


def split_address(address):
    sram = (address >> 8) & 3
    index = address & 0xFF
    if sram == 3:
        index &= 0x7F
    return sram, index


class CdfStore:
    def __init__(self):
        self.words = [[None] * depth for depth in DEPTHS]

    def forget(self):
        for memory in self.words:
            memory[:] = [None] * len(memory)

    def load(self, address, data):
        sram, index = split_address(address)
        self.words[sram][index] = data & ALL64

    def dump(self, address):
        sram, index = split_address(address)
        data = self.words[sram][index]
        if data is None:
            raise ModelError(f"dump reads unknown CDF word at address 0x{address:03x}")
        return data

    def known(self, sram, address):
        return self.words[sram][address] is not None

    def read(self, location):
        sram, address, shift, symbols = location
        bits = 0
        for i, (_, word_address) in enumerate(location_words(location)):
            data = self.words[sram][word_address]
            if data is None:
                raise ModelError(f"CDF word {sram}:{word_address} is unknown")
            bits |= data << (64 * i)
        return unpack_cdf(bits >> shift, symbols)

    # The other fields of the word come from the register file, which holds exactly what the
    # SRAM holds, and bits that no CDF uses are written as zero.
    def write(self, location, cdf):
        ones = (1 << cdf_width(location[3])) - 1
        slots = field_pieces(location, ones)
        pieces = field_pieces(location, pack_cdf(*cdf))
        for (sram, address), slot, piece in zip(location_words(location), slots, pieces):
            old = self.words[sram][address]
            self.words[sram][address] = (old & USED[sram][address] & ~slot) | piece

    def check_set(self, size, plane):
        for location in set_locations(size, plane):
            for sram, address in location_words(location):
                if not self.known(sram, address):
                    raise ModelError(f"trial of size {size} plane {plane} reads unknown "
                                     f"CDF word {sram}:{address}")


# TRIAL

class Header:
    def __init__(self, step=0, recip=0, lam=0, size=0, plane=0, skip_context=0, dc_context=0):
        self.step = step
        self.recip = recip
        self.lam = lam
        self.size = size
        self.plane = plane
        self.skip_context = skip_context
        self.dc_context = dc_context

    def copy(self):
        return Header(self.step, self.recip, self.lam, self.size, self.plane,
                      self.skip_context, self.dc_context)


class TrialResult:
    def __init__(self, header, coefficients):
        self.header = header
        self.coefficients = coefficients
        self.levels = [0] * len(coefficients)
        self.eob = 0
        self.cost = 0
        self.distortion = 0
        self.rate = 0
        self.cul_level = 0
        self.dc_category = 0


def distortion(magnitude, level, step):
    error = min(abs(magnitude - level * step), (1 << 18) - 1)
    return error * error


def evaluate_trial(coefficients, header, store):
    size, plane = header.size, header.plane
    order = SCAN[size]
    n = len(order)
    step, recip, lam = header.step, header.recip, header.lam

    # quantization and trial contexts
    magnitudes = [abs(x) for x in coefficients]
    quantized = [min((a * recip + (1 << 18)) >> 19, 16383) for a in magnitudes]
    grid = level_grid(quantized, size)

    # symbol costs of the set
    def costs(kind):
        return [cost_row(store.read(cdf_location(kind, size, plane, index)))
                for index in range(CONTEXTS[kind])]

    store.check_set(size, plane)
    base_cost = costs("base")
    range_cost = costs("range")
    eob_base_cost = costs("eob_base")
    extra_cost = costs("eob_extra")
    position_cost = costs("eob_position")[0]
    skip_cost = costs("skip")[header.skip_context]
    dc_cost = costs("dc_sign")[header.dc_context]

    def range_rate(level, context):
        rate = 0
        if level >= 3:
            rest = level - 3
            for _ in range(4):
                y = min(rest, 3)
                rate += range_cost[context][y]
                rest -= y
                if y < 3:
                    break
        return rate

    def eob_rate(eob):
        pt = eob_class(eob)
        rate = position_cost[pt - 1]
        if pt >= 3:
            offset = eob - (1 << (pt - 2)) - 1
            rate += extra_cost[pt - 3][(offset >> (pt - 3)) & 1] + 512 * (pt - 3)
        return rate

    # candidate costs of every position
    choice = [0] * n
    cost_a = [0] * n
    rate_a = [0] * n
    dist_a = [0] * n
    cost_b = [0] * n
    level_b = [0] * n
    rate_b = [0] * n
    dist_b = [0] * n
    cost_u = [0] * n
    for k in range(n):
        r, c = order[k]
        a = magnitudes[k]
        top = quantized[k]
        ctx_base, ctx_range = position_contexts(grid, r, c)
        cost_u[k] = a * a

        if k == 0:
            sign_rate = dc_cost[int(coefficients[k] < 0)]
        else:
            sign_rate = 512

        candidates = (top, top - 1) if top >= 1 else (0,)
        best = None
        for v in candidates:
            tail = range_rate(v, ctx_range) + golomb_rate(v) + (sign_rate if v else 0)
            rate = base_cost[ctx_base][min(v, 3)] + tail
            dist = distortion(a, v, step)
            cost = dist + ((lam * rate) >> 9)
            if best is None or cost < best[0]:
                best = (cost, v, rate, dist)
            if v >= 1:
                rate_last = eob_base_cost[eob_context(k, n)][min(v, 3) - 1] + tail + eob_rate(k + 1)
                cost_last = dist + ((lam * rate_last) >> 9)
                if v == top or cost_last < cost_b[k]:
                    cost_b[k], level_b[k], rate_b[k], dist_b[k] = cost_last, v, rate_last, dist
        cost_a[k], choice[k], rate_a[k], dist_a[k] = best

    # end of block by running cost
    running = 0
    best_q = None
    eob = 0
    last = 0
    for k in range(n - 1, -1, -1):
        if quantized[k] >= 1:
            q = running + cost_b[k] - cost_a[k]
            if best_q is None or q < best_q:
                best_q, eob, last = q, k + 1, level_b[k]
        running += cost_u[k] - cost_a[k]

    # Costs stay below 2^47, so exact integers give the same result as 48-bit arithmetic.
    t_zero = sum(cost_u) + ((lam * skip_cost[1]) >> 9)
    coded = False
    if best_q is not None:
        t_code = best_q + sum(cost_a) + ((lam * skip_cost[0]) >> 9)
        coded = t_code < t_zero
        if not -COST_LIMIT < best_q < COST_LIMIT or t_code >= COST_LIMIT:
            raise ModelError("trial cost leaves the 48-bit range")
    if t_zero >= COST_LIMIT:
        raise ModelError("trial cost leaves the 48-bit range")

    # chosen levels and totals
    result = TrialResult(header, coefficients)
    if coded:
        result.eob = eob
        result.cost = t_code
        for k in range(eob - 1):
            result.levels[k] = choice[k]
        result.levels[eob - 1] = last
        result.distortion = sum(dist_a[:eob - 1]) + dist_b[eob - 1] + sum(cost_u[eob:])
        result.rate = sum(rate_a[:eob - 1]) + rate_b[eob - 1] + skip_cost[0]
    else:
        result.cost = t_zero
        result.distortion = sum(cost_u)
        result.rate = skip_cost[1]
    result.cul_level = min(sum(result.levels), 63)
    if result.levels[0] == 0:
        result.dc_category = 0
    elif coefficients[0] < 0:
        result.dc_category = 1
    else:
        result.dc_category = 2
    return result


# COMMIT REPLAY

def commit_symbols(trial):
    header = trial.header
    eob = trial.eob
    yield "skip", header.skip_context, int(eob == 0)
    if eob == 0:
        return

    pt = eob_class(eob)
    yield "eob_position", 0, pt - 1
    if pt >= 3:
        offset = eob - (1 << (pt - 2)) - 1
        yield "eob_extra", pt - 3, (offset >> (pt - 3)) & 1

    order = SCAN[header.size]
    n = len(order)
    grid = level_grid(trial.levels, header.size)
    for k in range(eob - 1, -1, -1):
        level = trial.levels[k]
        r, c = order[k]
        ctx_base, ctx_range = position_contexts(grid, r, c)
        if k == eob - 1:
            yield "eob_base", eob_context(k, n), min(level, 3) - 1
        else:
            yield "base", ctx_base, min(level, 3)
        if level >= 3:
            rest = level - 3
            for _ in range(4):
                y = min(rest, 3)
                yield "range", ctx_range, y
                rest -= y
                if y < 3:
                    break

    if trial.levels[0]:
        yield "dc_sign", header.dc_context, int(trial.coefficients[0] < 0)


def level_stream(trial, tag):
    header = trial.header
    eob = trial.eob
    words = [eob | header.size << 11 | header.plane << 14 | (tag & 0xFF) << 15
             | trial.cul_level << 23 | trial.dc_category << 29]
    for group in range((eob + 3) // 4 - 1, -1, -1):
        word = 0
        for slot in range(4):
            k = 4 * group + 3 - slot
            level = trial.levels[k] if k < eob else 0
            if level:
                word |= (level | int(trial.coefficients[k] < 0) << 14) << (15 * slot)
        words.append(word)
    return words


def result_words(result, kept, error, number):
    first = (result.cost & ((1 << 48) - 1)) | result.eob << 48 | kept << 59 | error << 61
    second = (result.distortion & ((1 << 48) - 1)) | number << 48
    third = (result.rate & 0xFFFFFFFF) | result.cul_level << 32 | result.dc_category << 38
    return [first, second, third]


# ENGINE

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class OpenTrial:
    def __init__(self, header, lanes):
        self.header = header
        self.n = len(SCAN[header.size])
        self.words = self.n // lanes
        self.received = 0
        self.coefficients = [0] * self.n
        self.error = False


class RdoqModel:
    def __init__(self, lanes=LANES):
        if lanes not in (1, 2):
            raise ModelError("LANES must be 1 or 2")
        self.lanes = lanes
        self.store = CdfStore()
        self.segment = 0
        self.trial_out = []     # (segment, kind, last, data)
        self.level_out = []     # (segment, last, data)
        self.report_out = []    # (segment, data)
        self.symbols = 0        # replayed symbols, for cycle estimates
        self.clear()

    def clear(self):
        self.header = Header()
        self.error = False
        self.commits = 0
        self.loading = False
        self.load_address = 0
        self.open = None
        self.begin_block()

    def begin_block(self):
        self.block_trials = 0
        self.kept = None

    def reset(self):
        self.segment += 1
        self.clear()
        self.store.forget()

    # INPUT WORDS

    def word(self, kind, data, last=0):
        data &= ALL64
        if kind == COEFFICIENTS:
            self.coefficient_word(data, last)
            return
        if self.open is not None or kind > COMMIT:
            self.error = True
            return

        if kind == LOAD_DATA:
            if not self.loading:
                self.error = True
                return
            self.store.load(self.load_address, data)
            self.load_address = (self.load_address + 1) & 0x3FF
            return

        if kind == QUANTIZER:
            self.header.step = data & 0xFFFF
            self.header.recip = (data >> 16) & 0x1FFFF
        elif kind == LAMBDA:
            self.header.lam = data & 0xFFFFFF
        elif kind == BLOCK_HEADER:
            size = data & 7
            skip_context = (data >> 4) & 15
            dc_context = (data >> 8) & 3
            if size > 4 or skip_context > 12 or dc_context == 3 or self.block_trials:
                self.error = True
                return
            self.header.size = size
            self.header.plane = (data >> 3) & 1
            self.header.skip_context = skip_context
            self.header.dc_context = dc_context
        elif kind == TILE_START:
            self.end_block()
            self.commits = 0
        elif kind == TILE_END:
            self.end_block()
            self.emit_trial(TILE_COUNT, 1, self.commits % COUNT_LIMIT)
        elif kind == LOAD_HEADER:
            self.end_block()
            self.load_address = data & 0x3FF
            self.loading = True
            return
        elif kind == DUMP_REQUEST:
            address = data & 0x3FF
            count = (data >> 10) & 0x7FF
            if count == 0 or count > 1024:
                self.error = True
                return
            for i in range(count):
                word = self.store.dump((address + i) & 0x3FF)
                self.emit_trial(DUMP, int(i == count - 1), word)
        elif kind == COMMIT:
            if self.block_trials == 0:
                self.error = True
                return
            self.commit(data & 0xFF)

        # A dropped word returns earlier, so it leaves a load sequence open.
        self.loading = False

    def end_block(self):
        if self.block_trials:
            self.error = True
        self.begin_block()

    def coefficient_word(self, data, last):
        if self.open is None:
            self.open = OpenTrial(self.header.copy(), self.lanes)
            self.block_trials += 1
            self.loading = False
        trial = self.open

        j = trial.received
        for lane in range(self.lanes):
            k = trial.n - 1 - (j * self.lanes + lane)
            trial.coefficients[k] = sign_extend(data >> (18 * lane), 18)
        trial.received += 1

        final = trial.received == trial.words
        if bool(last) != final:
            trial.error = True
        if final:
            self.open = None
            self.finish_trial(trial)

    def finish_trial(self, trial):
        error = int(self.error or trial.error)
        self.error = False
        number = (self.block_trials - 1) & 0xFF

        if trial.header.step < 8:
            words = [1 << 60 | error << 61, number << 48, 0]
        else:
            result = evaluate_trial(trial.coefficients, trial.header, self.store)
            kept = self.kept is None or result.cost < self.kept.cost
            if kept:
                self.kept = result
            words = result_words(result, int(kept), error, number)
        for i, data in enumerate(words):
            self.emit_trial(RESULT, int(i == 2), data)

    def commit(self, tag):
        kept = self.kept
        self.commits += 1
        self.begin_block()
        if kept is None:
            return

        header = kept.header
        for kind, index, symbol in commit_symbols(kept):
            location = cdf_location(kind, header.size, header.plane, index)
            self.store.write(location, adapt(self.store.read(location), symbol))
            self.symbols += 1

        words = level_stream(kept, tag)
        for i, data in enumerate(words):
            self.level_out.append((self.segment, int(i == len(words) - 1), data))
        bits = ((kept.rate + 511) >> 9) & 0xFFFFFF
        self.report_out.append((self.segment, tag << 24 | bits))

    def emit_trial(self, kind, last, data):
        self.trial_out.append((self.segment, kind, last, data))

