from dataclasses import dataclass
from functools import lru_cache

import numpy as np

import dvbt2_tables as tables

WORD_BITS = 32
OUTPUT_BEATS = 507


def code_parameters(rate):
    kbch, kldpc, q = tables.CODES[rate]
    return kbch, kldpc, q


def constellation_parameters(constellation):
    _, eta, ncells = tables.CONSTELLATIONS[constellation]
    return eta, ncells


# BIT SEQUENCES AND WORDS

def bits_to_int(bits):
    value = 0
    for byte in np.packbits(np.asarray(bits, dtype=np.uint8)).tobytes():
        value = (value << 8) | byte
    padding = (-len(bits)) % 8
    return value >> padding


def int_to_bits(value, length):
    data = value.to_bytes((length + 7) // 8, "big")
    bits = np.unpackbits(np.frombuffer(data, dtype=np.uint8))
    return bits[len(bits) - length:]


def bits_to_words(bits):
    bits = np.asarray(bits, dtype=np.uint64)
    count = (len(bits) + WORD_BITS - 1) // WORD_BITS
    padded = np.zeros(count * WORD_BITS, dtype=np.uint64)
    padded[:len(bits)] = bits
    weights = np.left_shift(np.uint64(1), np.arange(WORD_BITS, dtype=np.uint64))
    return [int(word) for word in padded.reshape(count, WORD_BITS) @ weights]


def words_to_bits(words, length):
    words = np.asarray(words, dtype=np.uint64)
    shifts = np.arange(WORD_BITS, dtype=np.uint64)
    bits = (words[:, None] >> shifts) & np.uint64(1)
    return bits.reshape(-1)[:length].astype(np.uint8)


# BASEBAND PORT

def baseband_beats(rate):
    kbch = code_parameters(rate)[0]
    return (kbch + WORD_BITS - 1) // WORD_BITS


def pack_baseband(rate, frame_bits):
    kbch = code_parameters(rate)[0]
    if len(frame_bits) != kbch:
        raise ValueError("frame must hold exactly Kbch bits")
    beats = baseband_beats(rate)
    padded = np.zeros(beats * WORD_BITS, dtype=np.uint8)
    padded[:kbch] = frame_bits
    lanes = np.packbits(padded.reshape(beats, 4, 8), axis=2).reshape(beats, 4).astype(np.uint64)
    lane_shifts = np.array([0, 8, 16, 24], dtype=np.uint64)
    return [int(word) for word in (lanes << lane_shifts).sum(axis=1)]


def unpack_baseband(rate, words):
    kbch = code_parameters(rate)[0]
    words = np.asarray(words, dtype=np.uint64)
    lane_shifts = np.array([0, 8, 16, 24], dtype=np.uint64)
    lanes = ((words[:, None] >> lane_shifts) & np.uint64(0xFF)).astype(np.uint8)
    bits = np.unpackbits(lanes, axis=1).reshape(-1)
    return bits[:kbch]


def last_beat_bytes(rate):
    kbch = code_parameters(rate)[0]
    return (kbch // 8) % 4 or 4


# BCH ENCODER

def poly_from_exponents(exponents):
    value = 0
    for exponent in exponents:
        value ^= 1 << exponent
    return value


def gf2_multiply(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left <<= 1
        right >>= 1
    return product


def gf2_remainder(value, divisor):
    degree = divisor.bit_length() - 1
    while value.bit_length() > degree:
        value ^= divisor << (value.bit_length() - 1 - degree)
    return value


@lru_cache(maxsize=None)
def bch_generator():
    generator = 1
    for exponents in tables.BCH_POLYNOMIALS:
        generator = gf2_multiply(generator, poly_from_exponents(exponents))
    return generator


def bch_encode(rate, frame_bits):
    kbch = code_parameters(rate)[0]
    frame_bits = np.asarray(frame_bits, dtype=np.uint8)
    if len(frame_bits) != kbch:
        raise ValueError("frame must hold exactly Kbch bits")

    # First frame bit is the highest-order message coefficient
    message = bits_to_int(frame_bits)
    remainder = gf2_remainder(message << tables.BCH_PARITY_BITS, bch_generator())
    parity = int_to_bits(remainder, tables.BCH_PARITY_BITS)
    return np.concatenate([frame_bits, parity])


# LDPC ENCODER

@lru_cache(maxsize=None)
def ldpc_edges(rate):
    _, kldpc, q = code_parameters(rate)
    parity_bits = tables.NLDPC - kldpc
    offsets = np.arange(tables.GROUP_SIZE)
    info_index = []
    parity_index = []
    for group, addresses in enumerate(tables.LDPC_ADDRESSES[rate]):
        for address in addresses:
            info_index.append(group * tables.GROUP_SIZE + offsets)
            parity_index.append((address + offsets * q) % parity_bits)
    return np.concatenate(info_index), np.concatenate(parity_index)


def ldpc_encode(rate, bch_bits):
    _, kldpc, _ = code_parameters(rate)
    bch_bits = np.asarray(bch_bits, dtype=np.uint8)
    if len(bch_bits) != kldpc:
        raise ValueError("LDPC input must hold exactly Kldpc bits")
    info_index, parity_index = ldpc_edges(rate)

    # Accumulation, then the staircase
    sums = np.bincount(parity_index, weights=bch_bits[info_index], minlength=tables.NLDPC - kldpc)
    parity = np.bitwise_xor.accumulate(sums.astype(np.int64) & 1).astype(np.uint8)
    return np.concatenate([bch_bits, parity])


# BIT INTERLEAVER
# Each map is a gather index: output bit i is input bit map[i].

@lru_cache(maxsize=None)
def parity_interleave_map(rate):
    _, kldpc, q = code_parameters(rate)
    source = np.arange(tables.NLDPC)
    position = np.arange(tables.NLDPC - kldpc)
    group_row, group_offset = position // tables.GROUP_SIZE, position % tables.GROUP_SIZE
    source[kldpc:] = kldpc + q * group_offset + group_row
    return source


@lru_cache(maxsize=None)
def column_twist_map(constellation):
    if constellation not in tables.COLUMN_TWIST:
        return np.arange(tables.NLDPC)
    rows, columns, twists = tables.COLUMN_TWIST[constellation]
    index = np.arange(tables.NLDPC)
    column, row = index // rows, index % rows
    twisted_row = (row + np.asarray(twists)[column]) % rows
    target = twisted_row * columns + column
    source = np.empty(tables.NLDPC, dtype=np.int64)
    source[target] = index
    return source


def uses_parity_interleave(rate, constellation):
    return constellation != 0 or rate in tables.QPSK_PARITY_INTERLEAVED_RATES


def parity_interleave(rate, bits):
    return np.asarray(bits)[parity_interleave_map(rate)]


def column_twist_interleave(constellation, bits):
    return np.asarray(bits)[column_twist_map(constellation)]


@lru_cache(maxsize=None)
def bit_interleave_map(rate, constellation):
    source = np.arange(tables.NLDPC)
    if uses_parity_interleave(rate, constellation):
        source = source[parity_interleave_map(rate)]
    return source[column_twist_map(constellation)]


def bit_interleave(rate, constellation, bits):
    return np.asarray(bits)[bit_interleave_map(rate, constellation)]


# DEMULTIPLEXER

@lru_cache(maxsize=None)
def demux_map(rate, constellation):
    # Entry [cell, bit] is the bit-interleaver output index that becomes y(bit) of that cell
    eta, ncells = constellation_parameters(constellation)
    substreams, permutations = tables.DEMUX[constellation]
    permutation = np.asarray(permutations[rate])
    index = np.arange(tables.NLDPC)
    word, substream = index // substreams, index % substreams
    output = permutation[substream]
    cell = word * (substreams // eta) + output // eta
    source = np.empty((ncells, eta), dtype=np.int64)
    source[cell, output % eta] = index
    return source


def demux(rate, constellation, bits):
    eta, _ = constellation_parameters(constellation)
    selected = np.asarray(bits, dtype=np.uint8)[demux_map(rate, constellation)].astype(np.int64)
    return (selected << np.arange(eta)).sum(axis=1).astype(np.uint8)


# CELL INTERLEAVER

@lru_cache(maxsize=None)
def basic_permutation(constellation):
    ncells, degree, taps = tables.CELL_INTERLEAVER[constellation]
    addresses = []
    state = 0
    for i in range(1 << degree):
        if i < 2:
            state = 0
        elif i == 2:
            state = 1
        else:
            feedback = 0
            for tap in taps:
                feedback ^= (state >> tap) & 1
            state = (state >> 1) | (feedback << (degree - 2))
        address = state | ((i & 1) << (degree - 1))
        if address < ncells:
            addresses.append(address)
    return np.asarray(addresses, dtype=np.int64)


def bit_reverse(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


@lru_cache(maxsize=None)
def cell_shift(constellation, block):
    ncells, degree, _ = tables.CELL_INTERLEAVER[constellation]
    found = -1
    counter = 0
    while True:
        shift = bit_reverse(counter, degree)
        counter += 1
        if shift < ncells:
            found += 1
            if found == block:
                return shift


def cell_positions(constellation, block):
    ncells = tables.CELL_INTERLEAVER[constellation][0]
    return (basic_permutation(constellation) + cell_shift(constellation, block)) % ncells


def cell_interleave(constellation, block, cells):
    positions = cell_positions(constellation, block)
    output = np.zeros(len(positions), dtype=np.uint8)
    output[positions] = cells
    return output


# OUTPUT PORT

def pack_block(constellation, output_cells):
    eta, ncells = constellation_parameters(constellation)
    stream = np.zeros(OUTPUT_BEATS * WORD_BITS, dtype=np.uint8)
    cells = np.asarray(output_cells, dtype=np.uint8)
    stream[:ncells * eta] = ((cells[:, None] >> np.arange(eta)) & 1).reshape(-1)
    return bits_to_words(stream)


def unpack_block(constellation, words):
    eta, ncells = constellation_parameters(constellation)
    stream = words_to_bits(words, ncells * eta).astype(np.int64)
    return (stream.reshape(ncells, eta) << np.arange(eta)).sum(axis=1).astype(np.uint8)


def output_tuser(block, pipe):
    return ((block & 0x3FF) << 6) | (pipe & 0x3F)


# FULL BLOCK

def encode_stages(rate, constellation, block, frame_bits):
    stages = {}
    stages["bch"] = bch_encode(rate, frame_bits)
    stages["ldpc"] = ldpc_encode(rate, stages["bch"])
    if uses_parity_interleave(rate, constellation):
        stages["parity_interleaved"] = parity_interleave(rate, stages["ldpc"])
    else:
        stages["parity_interleaved"] = stages["ldpc"]
    stages["bit_interleaved"] = column_twist_interleave(constellation, stages["parity_interleaved"])
    stages["cells"] = demux(rate, constellation, stages["bit_interleaved"])
    stages["positions"] = cell_positions(constellation, block)
    stages["output_cells"] = cell_interleave(constellation, block, stages["cells"])
    stages["beats"] = pack_block(constellation, stages["output_cells"])
    return stages


def encode_block(rate, constellation, block, frame_bits):
    return encode_stages(rate, constellation, block, frame_bits)["beats"]


@lru_cache(maxsize=None)
def block_position_map(rate, constellation, block):
    # Entry [p, i] is the LDPC codeword index that lands in output cell p, bit y(i)
    eta, ncells = constellation_parameters(constellation)
    source = bit_interleave_map(rate, constellation)[demux_map(rate, constellation)]
    output = np.empty((ncells, eta), dtype=np.int64)
    output[cell_positions(constellation, block)] = source
    return output


# SCHEDULER

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclass
class PipeState:
    enabled: bool = False
    blocks_left: int = 0
    deadline: int = 0


def pick_pipe(now, pipes):
    chosen = None
    chosen_slack = None
    for index, pipe in enumerate(pipes):
        if not pipe.enabled or pipe.blocks_left == 0:
            continue
        slack = signed16(pipe.deadline - now)
        if chosen is None or slack < chosen_slack:
            chosen, chosen_slack = index, slack
    return chosen


class Scheduler:
    def __init__(self, pipe_count):
        self.pipes = [PipeState() for _ in range(pipe_count)]

    def load(self, pipe, blocks, deadline, enabled=True):
        self.pipes[pipe] = PipeState(enabled, blocks, deadline & 0xFFFF)

    def request(self, now):
        pipe = pick_pipe(now & 0xFFFF, self.pipes)
        if pipe is not None:
            self.pipes[pipe].blocks_left -= 1
        return pipe

    def run(self, start, step, count):
        grants = []
        for slot in range(count):
            now = start + slot * step
            grants.append((now & 0xFFFF, self.request(now)))
        return grants


# REFRESH PAUSE
# Cycle order of the two loops that the pause revision holds. Cycle 0 is the first cycle after the core
# reset, with the pause register still clear, and every cell or group is ready as soon as it is wanted.
# A pause trace holds e_pause per cycle and is low past its end.

WRITER_STAGES = 4
ENTRY_WINDOWS = 15
WINDOW_BITS = 24


def registered_pause(pause, cycle):
    return 0 < cycle <= len(pause) and bool(pause[cycle - 1])


def cell_straddles(constellation, block):
    eta, _ = constellation_parameters(constellation)
    offsets = (cell_positions(constellation, block) * eta) % WORD_BITS
    return offsets + eta > WORD_BITS


def cell_writer_schedule(straddles, pause):
    # Returns the intake cycle of every cell and the issue order of the word writes as (cycle, cell, upper)
    cells = len(straddles)
    takes = []
    writes = []
    stages = [None] * WRITER_STAGES
    second = None
    cycle = 0
    while len(takes) < cells or stages != [None] * WRITER_STAGES or second is not None:
        if second is not None:
            writes.append((cycle, second, True))
            second = None
        elif not registered_pause(pause, cycle):
            issued = stages[-1]
            if issued is not None:
                writes.append((cycle, issued, False))
                if straddles[issued]:
                    second = issued
            taken = len(takes)
            if taken < cells:
                takes.append(cycle)
                stages = [taken] + stages[:-1]
            else:
                stages = [None] + stages[:-1]
        cycle += 1
    return takes, writes


def write_bank(constellation, block, cells, writes):
    eta, _ = constellation_parameters(constellation)
    streams = cell_positions(constellation, block) * eta
    cell_mask = (1 << eta) - 1
    word_mask = (1 << WORD_BITS) - 1
    words = [0] * OUTPUT_BEATS
    for _, cell, upper in writes:
        stream = int(streams[cell])
        offset = stream % WORD_BITS
        shift = WORD_BITS if upper else 0
        bits = ((int(cells[cell]) & cell_mask) << offset >> shift) & word_mask
        mask = (cell_mask << offset >> shift) & word_mask
        word = stream // WORD_BITS + int(upper)
        words[word] = (words[word] & ~mask) | bits
    return words


def ldpc_entries(rate):
    return [(group, address)
            for group, addresses in enumerate(tables.LDPC_ADDRESSES[rate])
            for address in addresses]


def accumulator_schedule(entry_count, pause):
    # Issue order of the accumulation windows as (cycle, entry, window)
    windows = []
    entry = 0
    window = 0
    cycle = 0
    while entry < entry_count:
        if window > 0 or not registered_pause(pause, cycle):
            windows.append((cycle, entry, window))
            window += 1
            if window == ENTRY_WINDOWS:
                entry += 1
                window = 0
        cycle += 1
    return windows


def accumulate_windows(rate, bch_bits, windows):
    _, kldpc, q = code_parameters(rate)
    parity_bits = tables.NLDPC - kldpc
    bch_bits = np.asarray(bch_bits, dtype=np.uint8)
    entries = ldpc_entries(rate)
    sums = np.zeros(parity_bits, dtype=np.uint8)
    for _, entry, window in windows:
        group, address = entries[entry]
        offsets = np.arange(window * WINDOW_BITS, (window + 1) * WINDOW_BITS)
        np.bitwise_xor.at(sums, (address + offsets * q) % parity_bits,
                          bch_bits[group * tables.GROUP_SIZE + offsets])
    parity = np.bitwise_xor.accumulate(sums)
    return np.concatenate([bch_bits, parity])
