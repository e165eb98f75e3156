# ==========================================================================
# fgs_model.py - bit-exact reference model of Midzor-FGS
# ==========================================================================

import math
from collections import namedtuple

REGISTER_ID = 0x46475331
PIPES       = 4
BANKS       = 8
SET_WORDS   = 32
TABLE_WORDS = 256
PATTERN     = 64


class ModelError(Exception):
    """Raised when a stimulus leaves the outcome undefined."""


# --------------------------------------------------------------------------
# Pseudo-random generator
# --------------------------------------------------------------------------

def step(state):
    feedback = (state >> 15) ^ (state >> 14) ^ (state >> 12) ^ (state >> 3)
    return ((state << 1) & 0xFFFF) | (feedback & 1)


def load_seed(seed):
    seed &= 0xFFFF
    return seed if seed else 1


# --------------------------------------------------------------------------
# Transform matrix
# --------------------------------------------------------------------------

# K[m] for m = 1 to 63; index 0 is never used
COSINE = (None,
          90, 90, 90, 90, 90, 90, 89, 89,
          88, 88, 87, 87, 86, 85, 84, 84,
          83, 82, 81, 80, 79, 78, 76, 75,
          74, 73, 71, 70, 69, 67, 66, 64,
          62, 61, 59, 57, 56, 54, 52, 50,
          48, 47, 45, 43, 41, 39, 37, 35,
          33, 30, 28, 26, 24, 22, 20, 18,
          15, 13, 11,  9,  7,  4,  2)


def cosine_formula(m):
    return round(64 * math.sqrt(2) * math.cos(math.pi * m / 128))


def transform(k, n):
    if k == 0:
        return 64
    m = (2 * n + 1) * k % 256
    if m % 64 == 0:
        raise ModelError("transform phase %d does not occur" % m)
    if m < 64:
        return COSINE[m]
    if m < 128:
        return -COSINE[128 - m]
    if m < 192:
        return -COSINE[m - 128]
    return COSINE[256 - m]


TRANSFORM = tuple(tuple(transform(k, n) for n in range(PATTERN))
                  for k in range(PATTERN))


def round_shift(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def clip(value, low, high):
    return min(max(value, low), high)


# --------------------------------------------------------------------------
# Gaussian table
# --------------------------------------------------------------------------

def gauss_entry(table, index):
    word = table[index >> 3]
    if word is None:
        raise ModelError("Gaussian word %d read before it was written" % (index >> 3))
    value = (word >> (16 * (index & 7))) & 0xFFF
    return value - 0x1000 if value & 0x800 else value


def pack_gauss_word(entries, upper=(0,) * 8):
    word = 0
    for k in range(8):
        word |= ((entries[k] & 0xFFF) | ((upper[k] & 0xF) << 12)) << (16 * k)
    return word


# --------------------------------------------------------------------------
# Pattern generation
# --------------------------------------------------------------------------

def cutoffs(descriptor):
    return 4 * ((descriptor & 0xF) + 1), 4 * (((descriptor >> 4) & 0xF) + 1)


def column_starts(descriptor):
    horizontal, _ = cutoffs(descriptor)
    state = load_seed(descriptor >> 8)
    starts = []
    for _ in range(horizontal):
        state = step(state)
        starts.append(state & 0xFF)
    return starts


def table_words_read(descriptor):
    _, vertical = cutoffs(descriptor)
    words = set()
    for start in column_starts(descriptor):
        for v in range(vertical):
            words.add(((8 * start + v) % 2048) >> 3)
    return words


def coefficients(descriptor, table):
    horizontal, vertical = cutoffs(descriptor)
    block = [[0] * horizontal for _ in range(vertical)]
    for h, start in enumerate(column_starts(descriptor)):
        for v in range(vertical):
            block[v][h] = gauss_entry(table, (8 * start + v) % 2048)
    block[0][0] = 0
    return block


def vertical_pass(block):
    vertical, horizontal = len(block), len(block[0])
    columns = [[block[v][h] for v in range(vertical)] for h in range(horizontal)]
    basis = [[TRANSFORM[v][y] for v in range(vertical)] for y in range(PATTERN)]
    return [[round_shift(sum(c * t for c, t in zip(columns[h], basis[y])), 9)
             for h in range(horizontal)]
            for y in range(PATTERN)]


def horizontal_pass(middle):
    horizontal = len(middle[0])
    basis = [[TRANSFORM[h][x] for h in range(horizontal)] for x in range(PATTERN)]
    return [[clip(round_shift(sum(q * t for q, t in zip(row, basis[x])), 9), -128, 127)
             for x in range(PATTERN)]
            for row in middle]


def build_pattern(descriptor, table):
    return horizontal_pass(vertical_pass(coefficients(descriptor, table)))


def pattern_word(pattern, address):
    row = pattern[address >> 2]
    first = 16 * (address & 3)
    return sum((row[first + j] & 0xFF) << (8 * j) for j in range(16))


def grain_row(pattern, word_address, upper_half):
    word = pattern_word(pattern, word_address)
    if upper_half:
        word >>= 64
    samples = []
    for j in range(8):
        byte = (word >> (8 * j)) & 0xFF
        samples.append(byte - 0x100 if byte & 0x80 else byte)
    return samples


# --------------------------------------------------------------------------
# Parameter set
# --------------------------------------------------------------------------

Interval = namedtuple("Interval", "lower upper scale bank")


def pack_interval(lower, upper, scale, bank, reserved=0):
    return ((lower & 0x3FF) | ((upper & 0x3FF) << 10) | ((scale & 0xFF) << 20)
            | ((bank & 7) << 28) | ((reserved & 1) << 31))


def pack_descriptor(hcode, vcode, seed, reserved=0):
    return (hcode & 0xF) | ((vcode & 0xF) << 4) | ((seed & 0xFFFF) << 8) | ((reserved & 0xFF) << 24)


def pack_control(seed, shift, counts, mask, reserved=0):
    return ((seed & 0xFFFF) | ((shift & 0xF) << 16) | ((counts[0] & 0x1F) << 20)
            | ((counts[1] & 0x1F) << 25) | ((counts[2] & 0x1F) << 30)
            | ((mask & 0xFF) << 35) | ((reserved & 0x1FFFFF) << 43))


def pack_limits(luma_min, luma_max, chroma_min, chroma_max, reserved=0):
    return ((luma_min & 0x3FF) | ((luma_max & 0x3FF) << 10) | ((chroma_min & 0x3FF) << 20)
            | ((chroma_max & 0x3FF) << 30) | ((reserved & 0xFFFFFF) << 40))


def pack_set(intervals, descriptors, control, limits, spare=(0, 0)):
    """intervals: 3 lists of 16 interval words; descriptors: 8 words."""
    words = []
    for component in range(3):
        for w in range(8):
            words.append(intervals[component][2 * w] | (intervals[component][2 * w + 1] << 32))
    for w in range(4):
        words.append(descriptors[2 * w] | (descriptors[2 * w + 1] << 32))
    words += [control, limits, spare[0], spare[1]]
    return words


class ParamSet:
    def __init__(self, words):
        if len(words) != SET_WORDS:
            raise ModelError("a set has 32 words")
        self.words = [w & (2 ** 64 - 1) for w in words]
        self.intervals = []
        for component in range(3):
            fields = []
            for i in range(16):
                word = self.words[8 * component + i // 2] >> (32 * (i & 1))
                fields.append(Interval(word & 0x3FF, (word >> 10) & 0x3FF,
                                       (word >> 20) & 0xFF, (word >> 28) & 7))
            self.intervals.append(fields)
        self.descriptors = [(self.words[24 + b // 2] >> (32 * (b & 1))) & 0xFFFFFFFF
                            for b in range(BANKS)]
        control = self.words[28]
        self.seed   = control & 0xFFFF
        self.shift  = (control >> 16) & 0xF
        self.counts = [min((control >> (20 + 5 * c)) & 0x1F, 16) for c in range(3)]
        self.mask   = (control >> 35) & 0xFF
        limits = self.words[29]
        self.luma   = (limits & 0x3FF, (limits >> 10) & 0x3FF)
        self.chroma = ((limits >> 20) & 0x3FF, (limits >> 30) & 0x3FF)

    def used_banks(self):
        return {self.intervals[c][i].bank for c in range(3) for i in range(self.counts[c])}

    def lookup(self, component, mean):
        for i in range(self.counts[component]):
            interval = self.intervals[component][i]
            if interval.lower <= mean <= interval.upper:
                return interval.scale, interval.bank
        return 0, None

    def limits(self, component):
        return self.luma if component == 0 else self.chroma


ZERO_SET = [0] * SET_WORDS


# --------------------------------------------------------------------------
# Pixel rows
# --------------------------------------------------------------------------

Row = namedtuple("Row", "data comp eop eos sop")

END_MARKER = 1 << 87


def pack_samples(samples):
    return sum((s & 0x3FF) << (10 * j) for j, s in enumerate(samples))


def unpack_samples(data):
    return [(data >> (10 * j)) & 0x3FF for j in range(8)]


def pack_row(row):
    return row.data | (row.comp << 80) | (row.eop << 82) | (row.eos << 83) | (row.sop << 84)


def unpack_row(word):
    return Row(word & (2 ** 80 - 1), (word >> 80) & 3, (word >> 82) & 1,
               (word >> 83) & 1, (word >> 84) & 1)


# --------------------------------------------------------------------------
# Pipe
# --------------------------------------------------------------------------

class Block:
    def __init__(self, rows, component, scale, param, grain):
        self.rows      = rows
        self.component = component
        self.scale     = scale
        self.param     = param
        self.grain     = grain


class Pipe:
    """One fgs_grain partition, at the level of pictures and commits.

    Builds complete as soon as the model needs them: a bank that a picture
    may read is always finished before the read, as admission guarantees for
    streams whose pictures end with eop.  A caller that changes the Gaussian
    table must first bring the builds to an end (finish_builds).
    """

    def __init__(self, table):
        self.table = table
        self.reset()

    def reset(self):
        self.content  = [None] * BANKS
        self.built    = [False] * BANKS
        self.queued   = [None] * BANKS
        self.current  = ParamSet(ZERO_SET)
        self.next     = None
        self.flag     = False
        self.released = True
        self.taken    = 0
        self.builds   = []
        self.picture  = self.current
        self.state    = [1, 1, 1]
        self.saved    = [1, 1, 1]
        self.stripes  = [0, 0, 0]
        self.area     = 0
        self.pending  = []
        self.stripe   = []

    # ---- sets and builds

    def eligible(self, bank):
        return self.queued[bank] is not None and (
            self.released or bank not in self.current.used_banks())

    @property
    def building(self):
        return any(self.eligible(b) for b in range(BANKS))

    @property
    def pic_ready(self):
        param = self.next if self.flag else self.current
        return all(self.built[b] for b in param.used_banks())

    def built_mask(self):
        return sum(1 << b for b in range(BANKS) if self.built[b])

    def commit(self, words):
        if self.flag:
            raise ModelError("commit while the next flag is set")
        param = ParamSet(words)
        for bank in range(BANKS):
            if param.mask >> bank & 1:
                if self.eligible(bank):
                    raise ModelError("bank %d named again while it may be building" % bank)
                self.built[bank] = False
                self.queued[bank] = param.descriptors[bank]
        # a used bank that nothing would build is queued as well
        for bank in param.used_banks():
            if not self.built[bank] and self.queued[bank] is None:
                self.queued[bank] = param.descriptors[bank]
        self.next = param
        self.flag = True

    def finish_builds(self):
        for bank in range(BANKS):
            if self.eligible(bank):
                descriptor = self.queued[bank]
                self.content[bank] = build_pattern(descriptor, self.table)
                self.built[bank] = True
                self.queued[bank] = None
                self.builds.append((bank, descriptor))

    def start_picture(self):
        self.finish_builds()
        if self.flag and all(self.built[b] for b in self.next.used_banks()):
            self.current = self.next
            self.next = None
            self.flag = False
            self.taken = (self.taken + 1) & 0xFFFF
        self.released = False
        self.picture = self.current
        for c in range(3):
            self.state[c] = self.saved[c] = load_seed(self.picture.seed ^ (c << 14))
            self.stripes[c] = 0

    # ---- blocks

    def grain(self, component, bank, position):
        if bank is None:
            return [[0] * 8 for _ in range(8)]
        if self.content[bank] is None or self.eligible(bank):
            raise ModelError("bank %d read while unbuilt" % bank)
        word = self.area
        column = (word & 7) + position % 4
        row = (word >> 3) & 63
        rows = []
        for i in range(8):
            line = (row + 8 * self.stripes[component] + i) % 64
            group = column % 8
            rows.append(grain_row(self.content[bank], line * 4 + group // 2, group & 1))
        return rows

    def block(self, rows):
        first = rows[0]
        if first.sop:
            if self.stripe:
                raise ModelError("picture start inside an open stripe")
            self.start_picture()
        component = min(first.comp, 2)
        param = self.picture
        total = sum(sum(unpack_samples(r.data)) for r in rows)
        scale, bank = param.lookup(component, total >> 6)

        position = len(self.stripe)
        if position % 4 == 0:
            if position == 0:
                if self.stripes[component] == 0:
                    self.saved[component] = self.state[component]
                else:
                    self.state[component] = self.saved[component]
            self.state[component] = step(self.state[component])
            self.area = self.state[component]

        grain = self.grain(component, bank, position)
        self.stripe.append(Block(rows, component, scale, param, grain))

        output = []
        if rows[7].eos:
            output = self.finish_stripe()
            self.stripes[component] = (self.stripes[component] + 1) % 4
        if rows[7].eop:
            self.released = True
        return output

    def finish_stripe(self):
        blocks, self.stripe = self.stripe, []
        filtered = [[list(r) for r in b.grain] for b in blocks]

        # vertical edges
        for k in range(len(blocks) - 1):
            left, right = blocks[k].grain, blocks[k + 1].grain
            for i in range(8):
                l1, l0 = left[i][6], left[i][7]
                r0, r1 = right[i][0], right[i][1]
                filtered[k][i][7]     = (l1 + 2 * l0 + r0 + 2) >> 2
                filtered[k + 1][i][0] = (l0 + 2 * r0 + r1 + 2) >> 2

        # scale and blend
        output = []
        for k, block in enumerate(blocks):
            shift = block.param.shift
            rounding = (1 << (shift - 1)) if shift else 0
            low, high = block.param.limits(block.component)
            for i, row in enumerate(block.rows):
                samples = []
                for x, g in zip(unpack_samples(row.data), filtered[k][i]):
                    noise = (g * block.scale + rounding) >> shift
                    samples.append(clip(x + noise, low, high))
                output.append(row._replace(data=pack_samples(samples)))
        return output

    def feed(self, rows):
        output = []
        for row in rows:
            self.pending.append(row)
            if len(self.pending) == 8:
                block, self.pending = self.pending, []
                output += self.block(block)
        return output


# --------------------------------------------------------------------------
# Top and register map
# --------------------------------------------------------------------------

GAUSS_ADDR  = 0x001
GAUSS_DATA  = 0x002
STATUS      = 0x003
NEXT        = 0x00
CURRENT     = 0x40
COMMIT      = 0x80
PIPE_STATUS = 0x81
SETS_TAKEN  = 0x82


def window(pipe):
    return 0x100 * (pipe + 1)


class Top:
    """fgs_top: register map, shared tables and four pipes.

    Table words never written read as None, and reading one is an error.
    """

    def __init__(self):
        self.table   = [None] * TABLE_WORDS
        self.next    = [[None] * 64 for _ in range(PIPES)]
        self.current = [[None] * 64 for _ in range(PIPES)]
        self.pipes   = [Pipe(self.table) for _ in range(PIPES)]
        self.reset()

    def reset(self):
        self.gauss_addr    = 0
        self.gauss_staging = []
        self.gauss_refused = 0
        self.next_staging  = 0
        self.pipe_refused  = [0] * PIPES
        for pipe in self.pipes:
            pipe.reset()

    @property
    def building(self):
        return [pipe.building for pipe in self.pipes]

    def set_words(self, halves):
        if None in halves:
            raise ModelError("set word read before it was written")
        return [halves[2 * w] | (halves[2 * w + 1] << 32) for w in range(SET_WORDS)]

    def pipe_status(self, p):
        pipe = self.pipes[p]
        return (pipe.flag | (pipe.building << 1) | (pipe.pic_ready << 2)
                | (pipe.built_mask() << 3) | (self.pipe_refused[p] << 16))

    def read(self, address):
        address &= 0xFFF
        if address == 0x000:
            return REGISTER_ID
        if address == GAUSS_ADDR:
            return self.gauss_addr
        if address == STATUS:
            return self.gauss_refused | sum(b << (1 + p) for p, b in enumerate(self.building))
        p, offset = (address >> 8) - 1, address & 0xFF
        if not 0 <= p < PIPES:
            return 0
        if offset < 0x80:
            halves = self.next[p] if offset < 0x40 else self.current[p]
            value = halves[offset & 0x3F]
            if value is None:
                raise ModelError("register 0x%03x read before it was written" % address)
            return value
        if offset == PIPE_STATUS:
            return self.pipe_status(p)
        if offset == SETS_TAKEN:
            return self.pipes[p].taken
        return 0

    def write(self, address, data):
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if address == GAUSS_ADDR:
            self.gauss_addr = data & 0xFF
            self.gauss_staging = []
        elif address == GAUSS_DATA:
            if any(self.building):
                self.gauss_refused = 1
                return
            self.gauss_staging.append(data)
            if len(self.gauss_staging) == 4:
                self.table[self.gauss_addr] = sum(q << (32 * i) for i, q in enumerate(self.gauss_staging))
                self.gauss_addr = (self.gauss_addr + 1) & 0xFF
                self.gauss_staging = []
        elif address == STATUS:
            if data & 1:
                self.gauss_refused = 0
        else:
            p, offset = (address >> 8) - 1, address & 0xFF
            if not 0 <= p < PIPES:
                return
            pipe = self.pipes[p]
            if offset < 0x40:
                if pipe.flag:
                    self.pipe_refused[p] = 1
                elif offset & 1:
                    self.next[p][offset - 1] = self.next_staging
                    self.next[p][offset] = data
                else:
                    self.next_staging = data
            elif offset == COMMIT:
                if not data & 1:
                    return
                if pipe.flag:
                    self.pipe_refused[p] = 1
                    return
                words = self.set_words(self.next[p])
                self.current[p] = list(self.next[p])
                pipe.commit(words)
            elif offset == PIPE_STATUS:
                if data & (1 << 16):
                    self.pipe_refused[p] = 0

    def write_gauss_table(self, words):
        """Direct load of the table, for the partition testbench."""
        for address, word in enumerate(words):
            self.table[address] = word
