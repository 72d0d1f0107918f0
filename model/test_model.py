from pathlib import Path

import numpy as np
import pytest

import bicm_model as model
import dvbt2_tables as tables

RATES = sorted(tables.CODES)
CONSTELLATIONS = sorted(tables.CONSTELLATIONS)
BLOCKS = [0, 1, 2, 3, 7, 100, 1022]
VECTORS = Path(__file__).resolve().parent.parent / "tests" / "cases" / "vectors"


def random_frame(rate, seed):
    kbch = tables.CODES[rate][0]
    return np.random.default_rng(seed).integers(0, 2, kbch).astype(np.uint8)


def frames(rate):
    kbch = tables.CODES[rate][0]
    yield np.zeros(kbch, dtype=np.uint8)
    yield np.ones(kbch, dtype=np.uint8)
    for seed in range(3):
        yield random_frame(rate, 100 * rate + seed)


# CHECKERS

def table_problems(rate, addresses):
    _, kldpc, q = tables.CODES[rate]
    parity_bits = tables.NLDPC - kldpc
    problems = []
    if len(addresses) * tables.GROUP_SIZE != kldpc:
        problems.append("group count")
    if q * tables.GROUP_SIZE != parity_bits:
        problems.append("Q")
    for row in addresses:
        if any(address < 0 or address >= parity_bits for address in row):
            problems.append("address range")
        if len(set(row)) != len(row):
            problems.append("repeated address")
    return problems


def parity_check_matrix(rate):
    # H as (check, variable) pairs, walked straight from the table
    _, kldpc, q = tables.CODES[rate]
    parity_bits = tables.NLDPC - kldpc
    checks = []
    variables = []
    for group, addresses in enumerate(tables.LDPC_ADDRESSES[rate]):
        for offset in range(tables.GROUP_SIZE):
            for address in addresses:
                checks.append((address + offset * q) % parity_bits)
                variables.append(group * tables.GROUP_SIZE + offset)
    for check in range(parity_bits):
        checks.append(check)
        variables.append(kldpc + check)
        if check > 0:
            checks.append(check)
            variables.append(kldpc + check - 1)
    return np.array(checks), np.array(variables), parity_bits


_H_CACHE = {}


def satisfies_parity_checks(rate, codeword):
    if rate not in _H_CACHE:
        _H_CACHE[rate] = parity_check_matrix(rate)
    checks, variables, parity_bits = _H_CACHE[rate]
    syndrome = np.zeros(parity_bits, dtype=np.int64)
    np.add.at(syndrome, checks, np.asarray(codeword, dtype=np.int64)[variables])
    return not np.any(syndrome & 1)


def generator_polynomial():
    generator = 1
    for exponents in tables.BCH_POLYNOMIALS:
        factor = sum(1 << exponent for exponent in exponents)
        product = 0
        for bit in range(factor.bit_length()):
            if (factor >> bit) & 1:
                product ^= generator << bit
        generator = product
    return generator


def divisible_by_generator(codeword):
    generator = generator_polynomial()
    degree = generator.bit_length() - 1
    remainder = int("".join(str(int(bit)) for bit in codeword), 2)
    while remainder.bit_length() > degree:
        remainder ^= generator << (remainder.bit_length() - 1 - degree)
    return remainder == 0


def is_bijection(mapping, size):
    mapping = np.asarray(mapping).reshape(-1)
    return len(mapping) == size and np.array_equal(np.sort(mapping), np.arange(size))


def baseband_round_trips(rate, frame_bits, words):
    return np.array_equal(model.unpack_baseband(rate, words), frame_bits)


def expected_pipe(now, pipes):
    eligible = []
    for index, pipe in enumerate(pipes):
        if pipe.enabled and pipe.blocks_left > 0:
            slack = ((pipe.deadline - now + 0x8000) & 0xFFFF) - 0x8000
            eligible.append((slack, index))
    return min(eligible)[1] if eligible else None


def flip(bits, position):
    flipped = np.array(bits, copy=True)
    flipped[position] ^= 1
    return flipped


# TABLES

@pytest.mark.parametrize("rate", RATES)
def test_ldpc_table_fits_code(rate):
    assert table_problems(rate, tables.LDPC_ADDRESSES[rate]) == []


@pytest.mark.parametrize("rate", RATES)
def test_ldpc_table_check_rejects_bad_address(rate):
    damaged = [list(row) for row in tables.LDPC_ADDRESSES[rate]]
    damaged[-1][0] = tables.NLDPC
    assert "address range" in table_problems(rate, damaged)


def test_tables_match_parameter_list():
    assert {rate: (kbch, kldpc) for rate, (kbch, kldpc, _) in tables.CODES.items()} == {
        0: (5232, 5400), 1: (6312, 6480), 2: (7032, 7200),
        3: (9552, 9720), 4: (10632, 10800), 5: (11712, 11880),
    }
    for rate, (kbch, kldpc, _) in tables.CODES.items():
        assert kldpc - kbch == tables.BCH_PARITY_BITS
    for constellation, (_, eta, ncells) in tables.CONSTELLATIONS.items():
        assert eta * ncells == tables.NLDPC
        assert tables.CELL_INTERLEAVER[constellation][0] == ncells
        assert 1 << (tables.CELL_INTERLEAVER[constellation][1] - 1) < ncells
        assert ncells <= 1 << tables.CELL_INTERLEAVER[constellation][1]
    for constellation, (rows, columns, twists) in tables.COLUMN_TWIST.items():
        assert rows * columns == tables.NLDPC
        assert len(twists) == columns
        assert tables.DEMUX[constellation][0] == columns


# LDPC

@pytest.mark.parametrize("rate", RATES)
def test_ldpc_codewords_satisfy_parity_checks(rate):
    for frame in frames(rate):
        codeword = model.ldpc_encode(rate, model.bch_encode(rate, frame))
        assert len(codeword) == tables.NLDPC
        assert satisfies_parity_checks(rate, codeword)


@pytest.mark.parametrize("rate", RATES)
@pytest.mark.parametrize("position", [0, 4000, 5400, 16199])
def test_parity_check_rejects_flipped_bit(rate, position):
    codeword = model.ldpc_encode(rate, model.bch_encode(rate, random_frame(rate, 7)))
    assert not satisfies_parity_checks(rate, flip(codeword, position))


# BCH

def test_bch_generator_degree():
    assert generator_polynomial().bit_length() - 1 == 168
    assert model.bch_generator() == generator_polynomial()


@pytest.mark.parametrize("rate", RATES)
def test_bch_codewords_divisible_by_generator(rate):
    for frame in frames(rate):
        codeword = model.bch_encode(rate, frame)
        assert len(codeword) == tables.CODES[rate][1]
        assert np.array_equal(codeword[:len(frame)], frame)
        assert divisible_by_generator(codeword)


@pytest.mark.parametrize("rate", RATES)
@pytest.mark.parametrize("position", [0, 1000, -1])
def test_bch_check_rejects_flipped_bit(rate, position):
    codeword = model.bch_encode(rate, random_frame(rate, 11))
    assert not divisible_by_generator(flip(codeword, position))


# PERMUTATIONS

def permutation_cases():
    for rate in RATES:
        yield f"parity-{rate}", model.parity_interleave_map(rate), tables.NLDPC
    for constellation in CONSTELLATIONS:
        yield f"twist-{constellation}", model.column_twist_map(constellation), tables.NLDPC
        ncells = tables.CONSTELLATIONS[constellation][2]
        for block in BLOCKS:
            yield f"cells-{constellation}-{block}", model.cell_positions(constellation, block), ncells
        for rate in RATES:
            yield f"demux-{rate}-{constellation}", model.demux_map(rate, constellation), tables.NLDPC
            yield f"block-{rate}-{constellation}", model.block_position_map(rate, constellation, 3), tables.NLDPC


PERMUTATIONS = list(permutation_cases())


@pytest.mark.parametrize("name,mapping,size", PERMUTATIONS, ids=[case[0] for case in PERMUTATIONS])
def test_permutation_is_bijection(name, mapping, size):
    assert is_bijection(mapping, size)


@pytest.mark.parametrize("name,mapping,size", PERMUTATIONS[::7], ids=[case[0] for case in PERMUTATIONS[::7]])
def test_bijection_check_rejects_duplicate(name, mapping, size):
    damaged = np.array(mapping, copy=True).reshape(-1)
    damaged[-1] = damaged[0]
    assert not is_bijection(damaged, size)


def test_parity_interleave_figures():
    mapping = model.parity_interleave_map(3)
    kldpc, q = 9720, 18
    assert mapping[kldpc + 1] == kldpc + q
    assert mapping[kldpc + 360] == kldpc + 1
    assert np.array_equal(mapping[:kldpc], np.arange(kldpc))


def test_column_twist_figures():
    mapping = model.column_twist_map(2)
    # Column 3 of 64-QAM is twisted by 2, so its first input bit lands in row 2
    assert mapping[2 * 12 + 3] == 3 * 1350
    assert mapping[0] == 0
    assert mapping[1] == 1350


def test_qpsk_bit_interleaver_only_parity_at_low_rates():
    for rate in RATES:
        mapping = model.bit_interleave_map(rate, 0)
        if rate in (0, 1):
            assert np.array_equal(mapping, model.parity_interleave_map(rate))
        else:
            assert np.array_equal(mapping, np.arange(tables.NLDPC))


def test_demux_figures():
    # 16-QAM at rate 3/4: input bit 0 of each word goes to y7, which is y3 of the second cell
    mapping = model.demux_map(5, 1)
    assert mapping[1, 3] == 0
    assert mapping[0, 0] == 7
    # 256-QAM at rate 1/3: input bit 1 goes to y0
    assert model.demux_map(0, 3)[0, 0] == 1


@pytest.mark.parametrize("constellation", CONSTELLATIONS)
def test_cell_interleaver_figures(constellation):
    ncells, degree, _ = tables.CELL_INTERLEAVER[constellation]
    basic = model.basic_permutation(constellation)
    assert list(basic[:3]) == [0, 1 << (degree - 1), 1]
    shifts = [model.cell_shift(constellation, block) for block in range(8)]
    assert shifts == tables.CELL_SHIFTS[constellation]
    assert model.cell_shift(constellation, 0) == 0
    positions = model.cell_positions(constellation, 5)
    assert np.array_equal(positions, (basic + shifts[5]) % ncells)


def test_cell_shift_skips_out_of_range():
    # 2700 cells, Nd = 12: counter 3 reverses to 3072 and is skipped
    assert [model.cell_shift(2, block) for block in range(4)] == [0, 2048, 1024, 512]


# FULL PIPELINE

@pytest.mark.parametrize("rate", RATES)
@pytest.mark.parametrize("constellation", CONSTELLATIONS)
def test_position_map_matches_encoder(rate, constellation):
    stages = model.encode_stages(rate, constellation, 2, random_frame(rate, 3))
    eta = tables.CONSTELLATIONS[constellation][1]
    mapping = model.block_position_map(rate, constellation, 2)
    expected = stages["ldpc"][mapping]
    observed = (stages["output_cells"][:, None] >> np.arange(eta)) & 1
    assert np.array_equal(observed, expected)
    assert len(stages["beats"]) == model.OUTPUT_BEATS


# PORTS

@pytest.mark.parametrize("rate", RATES)
def test_baseband_round_trip(rate):
    frame = random_frame(rate, 21)
    words = model.pack_baseband(rate, frame)
    kbch = tables.CODES[rate][0]
    assert len(words) == -(-kbch // 32)
    assert baseband_round_trips(rate, frame, words)
    used_bytes = model.last_beat_bytes(rate)
    assert words[-1] >> (8 * used_bytes) == 0


@pytest.mark.parametrize("rate", RATES)
@pytest.mark.parametrize("beat", [0, -1])
def test_baseband_check_rejects_damaged_beat(rate, beat):
    frame = random_frame(rate, 22)
    words = model.pack_baseband(rate, frame)
    words[beat] ^= 0x80
    assert not baseband_round_trips(rate, frame, words)


def test_baseband_bit_placement():
    frame = np.zeros(tables.CODES[0][0], dtype=np.uint8)
    for bit in (0, 9, 31, 32):
        frame[bit] = 1
    words = model.pack_baseband(0, frame)
    # m = 0 is lane 0 bit 7, m = 9 is lane 1 bit 6, m = 31 is lane 3 bit 0
    assert words[0] == (1 << 7) | (1 << 14) | (1 << 24)
    assert words[1] == 1 << 7


def test_output_bit_placement():
    # 64-QAM cell 5 fills stream bits 30..35
    cells = np.zeros(2700, dtype=np.uint8)
    cells[5] = 0b111111
    words = model.pack_block(2, cells)
    assert words[0] == 0xC0000000
    assert words[1] == 0x0000000F
    assert all(word == 0 for word in words[2:])


@pytest.mark.parametrize("constellation", CONSTELLATIONS)
def test_output_round_trip(constellation):
    ncells = tables.CONSTELLATIONS[constellation][2]
    eta = tables.CONSTELLATIONS[constellation][1]
    cells = np.random.default_rng(constellation).integers(0, 1 << eta, ncells).astype(np.uint8)
    words = model.pack_block(constellation, cells)
    assert len(words) == 507
    assert words[506] >> 8 == 0
    assert np.array_equal(model.unpack_block(constellation, words), cells)
    damaged = list(words)
    damaged[100] ^= 1
    assert not np.array_equal(model.unpack_block(constellation, damaged), cells)


def test_internal_words_round_trip():
    bits = np.random.default_rng(4).integers(0, 2, 16200).astype(np.uint8)
    words = model.bits_to_words(bits)
    assert len(words) == 507
    assert words[0] & 1 == bits[0]
    assert (words[0] >> 31) & 1 == bits[31]
    assert np.array_equal(model.words_to_bits(words, 16200), bits)


def test_output_tuser():
    assert model.output_tuser(1023, 63) == 0xFFFF
    assert model.output_tuser(2, 5) == (2 << 6) | 5


# SCHEDULER

def pipes_from(rows):
    return [model.PipeState(enabled, blocks, deadline) for enabled, blocks, deadline in rows]


SCHEDULER_CASES = [
    ("plain", 0x0100, [(True, 1, 0x0300), (True, 1, 0x0200), (True, 1, 0x0400)], 1),
    ("across wrap", 0xFFF0, [(True, 1, 0x0005), (True, 1, 0xFFF8)], 1),
    ("past due after wrap", 0x0010, [(True, 1, 0x0020), (True, 1, 0xFFE0)], 1),
    ("future beyond wrap", 0xFFF0, [(True, 1, 0x0010), (True, 1, 0x7000)], 0),
    ("tie to lowest", 0x1234, [(False, 1, 0x1000), (True, 2, 0x1300), (True, 1, 0x1300)], 1),
    ("skip empty", 0x0000, [(True, 0, 0x0001), (True, 1, 0x0100)], 1),
    ("skip disabled", 0x0000, [(False, 3, 0x0001), (True, 1, 0x0100)], 1),
    ("nothing eligible", 0x0000, [(False, 3, 0x0001), (True, 0, 0x0100)], None),
]


@pytest.mark.parametrize("name,now,rows,expected", SCHEDULER_CASES, ids=[case[0] for case in SCHEDULER_CASES])
def test_scheduler_choice(name, now, rows, expected):
    pipes = pipes_from(rows)
    assert model.pick_pipe(now, pipes) == expected
    assert expected_pipe(now, pipes) == expected


def choice_is_valid(now, pipes, choice):
    return choice == expected_pipe(now, pipes)


def raw_deadline_pick(now, pipes):
    eligible = [(pipe.deadline, index) for index, pipe in enumerate(pipes) if pipe.enabled and pipe.blocks_left]
    return min(eligible)[1]


def unsigned_slack_pick(now, pipes):
    eligible = [((pipe.deadline - now) & 0xFFFF, index) for index, pipe in enumerate(pipes)
                if pipe.enabled and pipe.blocks_left]
    return min(eligible)[1]


def last_tied_pick(now, pipes):
    eligible = [(signed_slack, -index) for index, pipe in enumerate(pipes)
                if pipe.enabled and pipe.blocks_left
                for signed_slack in [model.signed16(pipe.deadline - now)]]
    return -min(eligible)[1]


WRONG_RULES = [
    ("across wrap", raw_deadline_pick),
    ("past due after wrap", unsigned_slack_pick),
    ("tie to lowest", last_tied_pick),
]


@pytest.mark.parametrize("name,rule", WRONG_RULES, ids=[case[0] for case in WRONG_RULES])
def test_scheduler_check_rejects_wrong_rule(name, rule):
    _, now, rows, _ = next(case for case in SCHEDULER_CASES if case[0] == name)
    pipes = pipes_from(rows)
    assert not choice_is_valid(now, pipes, rule(now, pipes))


def test_scheduler_random_against_reference():
    rng = np.random.default_rng(9)
    for _ in range(2000):
        now = int(rng.integers(0, 1 << 16))
        rows = [(bool(rng.integers(0, 4)), int(rng.integers(0, 3)), int(rng.integers(0, 1 << 16)))
                for _ in range(int(rng.integers(1, 33)))]
        pipes = pipes_from(rows)
        assert model.pick_pipe(now, pipes) == expected_pipe(now, pipes)


def test_scheduler_serves_until_empty():
    scheduler = model.Scheduler(4)
    scheduler.load(0, 2, 0x0040)
    scheduler.load(2, 1, 0xFFF0)
    scheduler.load(3, 5, 0x0010, enabled=False)
    grants = scheduler.run(0xFFE0, 16, 4)
    assert [pipe for _, pipe in grants] == [2, 0, 0, None]
    assert grants[2][0] == 0x0000


# REFRESH PAUSE

def pause_trace(seed, cycles, longest):
    # Runs of e_pause high and low with lengths drawn from 1 to longest
    rng = np.random.default_rng(seed)
    trace = []
    level = int(rng.integers(0, 2))
    while len(trace) < cycles:
        trace += [level] * int(rng.integers(1, longest + 1))
        level ^= 1
    return trace[:cycles]


PAUSE_TRACES = {
    "none": [],
    "short runs": pause_trace(1, 12000, 3),
    "long runs": pause_trace(2, 12000, 60),
    "alternate": [1, 0] * 6000,
    "whole frame": [1] * 9000,
}


def second_write_cycles(writes):
    return {cycle for cycle, _, upper in writes if upper}


def writer_problems(takes, writes, base_writes, pause):
    problems = []
    if [event[1:] for event in writes] != [event[1:] for event in base_writes]:
        problems.append("write order differs from the run without a pause")
    seconds = second_write_cycles(writes)
    firsts = {cycle: cell for cycle, cell, upper in writes if not upper}
    intake = set(takes)
    if len(intake) != len(takes) or takes != sorted(takes):
        problems.append("cells taken out of order")
    for cycle in intake | set(firsts):
        if model.registered_pause(pause, cycle):
            problems.append(f"advance in paused cycle {cycle}")
        if cycle in seconds:
            problems.append(f"advance beside a second write in cycle {cycle}")
    for cycle, cell, upper in writes:
        if upper and firsts.get(cycle - 1) != cell:
            problems.append(f"second write of cell {cell} not in the cycle after its first")
    # Resume: every free cycle with work left advances
    last = max(cycle for cycle, _, _ in writes)
    for cycle in range(last + 1):
        free = not model.registered_pause(pause, cycle) and cycle not in seconds
        work_left = cycle <= takes[-1] or cycle <= max(firsts)
        if free and work_left and cycle not in intake and cycle not in firsts:
            problems.append(f"idle in free cycle {cycle}")
    return problems


def accumulator_problems(windows, base_windows, pause):
    problems = []
    if [event[1:] for event in windows] != [event[1:] for event in base_windows]:
        problems.append("window order differs from the run without a pause")
    previous_cycle = -1
    for cycle, entry, window in windows:
        if window > 0 and cycle != previous_cycle + 1:
            problems.append(f"entry {entry} held before window {window}")
        if window == 0:
            if model.registered_pause(pause, cycle):
                problems.append(f"entry {entry} started in paused cycle {cycle}")
            for free in range(previous_cycle + 1, cycle):
                if not model.registered_pause(pause, free):
                    problems.append(f"entry {entry} not started in free cycle {free}")
                    break
        previous_cycle = cycle
    return problems


@pytest.mark.parametrize("constellation", CONSTELLATIONS)
@pytest.mark.parametrize("trace", sorted(PAUSE_TRACES))
def test_pause_cell_writer_rule(constellation, trace):
    pause = PAUSE_TRACES[trace]
    straddles = model.cell_straddles(constellation, 3)
    _, base_writes = model.cell_writer_schedule(straddles, [])
    takes, writes = model.cell_writer_schedule(straddles, pause)
    assert writer_problems(takes, writes, base_writes, pause) == []


@pytest.mark.parametrize("constellation", CONSTELLATIONS)
@pytest.mark.parametrize("seed", range(3))
def test_pause_keeps_cell_stream(constellation, seed):
    rate = (seed + constellation) % len(RATES)
    block = BLOCKS[seed + 2]
    frame = random_frame(rate, 40 + seed)
    cells = model.encode_stages(rate, constellation, block, frame)["cells"]
    straddles = model.cell_straddles(constellation, block)
    _, base_writes = model.cell_writer_schedule(straddles, [])
    _, writes = model.cell_writer_schedule(straddles, pause_trace(50 + seed, 12000, 40))
    expected = model.encode_block(rate, constellation, block, frame)
    assert model.write_bank(constellation, block, cells, base_writes) == expected
    assert model.write_bank(constellation, block, cells, writes) == expected
    assert writes[-1][0] > base_writes[-1][0]


@pytest.mark.parametrize("rate", RATES)
@pytest.mark.parametrize("trace", sorted(PAUSE_TRACES))
def test_pause_accumulator_rule(rate, trace):
    pause = PAUSE_TRACES[trace]
    entries = len(model.ldpc_entries(rate))
    base_windows = model.accumulator_schedule(entries, [])
    windows = model.accumulator_schedule(entries, pause)
    assert accumulator_problems(windows, base_windows, pause) == []


@pytest.mark.parametrize("rate", RATES)
def test_pause_keeps_parity(rate):
    bch_bits = model.bch_encode(rate, random_frame(rate, 60 + rate))
    entries = len(model.ldpc_entries(rate))
    windows = model.accumulator_schedule(entries, pause_trace(70 + rate, 3000, 40))
    codeword = model.accumulate_windows(rate, bch_bits, windows)
    assert np.array_equal(codeword, model.ldpc_encode(rate, bch_bits))
    assert satisfies_parity_checks(rate, codeword)


def test_pause_whole_frame():
    # Held from the first cycle: the writer takes cell 0 and the accumulator finishes entry 0 first
    length = 9000
    pause = PAUSE_TRACES["whole frame"]
    straddles = model.cell_straddles(2, 0)
    _, base_writes = model.cell_writer_schedule(straddles, [])
    takes, writes = model.cell_writer_schedule(straddles, pause)
    assert takes[:2] == [0, length + 1]
    assert writes[-1][0] - base_writes[-1][0] == length
    base_windows = model.accumulator_schedule(120, [])
    windows = model.accumulator_schedule(120, pause)
    assert [cycle for cycle, _, _ in windows[:16]] == list(range(15)) + [length + 1]
    assert windows[-1][0] - base_windows[-1][0] == length + 1 - model.ENTRY_WINDOWS


def test_pause_first_cycle_after_reset():
    # e_pause high in cycle 0 leaves cycle 0 free and holds cycle 1
    straddles = model.cell_straddles(1, 0)
    takes, _ = model.cell_writer_schedule(straddles, [1])
    assert takes[:3] == [0, 2, 3]
    windows = model.accumulator_schedule(2, [1])
    assert [cycle for cycle, _, window in windows if window == 0] == [0, 15]


def test_pause_entry_boundary():
    # Registered high in cycle 15, the first free cycle for entry 1, and in cycle 16 past it
    starts = [[cycle for cycle, _, window in model.accumulator_schedule(2, pause) if window == 0]
              for pause in ([0] * 14 + [1], [0] * 15 + [1], [0] * 14 + [1, 1])]
    assert starts == [[0, 16], [0, 15], [0, 17]]


def test_pause_interface_example():
    # The interface document's table: cycle 0 there is cycle 10 here, at 16-QAM
    pause = [0] * 11 + [1] * 5
    takes, writes = model.cell_writer_schedule(model.cell_straddles(1, 0), pause)
    taken = {cycle - 10: cell for cell, cycle in enumerate(takes) if 10 <= cycle <= 18}
    issued = {cycle - 10: cell for cycle, cell, _ in writes if 10 <= cycle <= 18}
    windows = {cycle - 10: (entry, window) for cycle, entry, window in model.accumulator_schedule(3, pause)
               if 10 <= cycle <= 18}
    assert taken == {0: 10, 1: 11, 7: 12, 8: 13}
    assert issued == {0: 6, 1: 7, 7: 8, 8: 9}
    assert windows == {0: (0, 10), 1: (0, 11), 2: (0, 12), 3: (0, 13), 4: (0, 14), 7: (1, 0), 8: (1, 1)}
    short = model.accumulator_schedule(3, [0] * 11 + [1] * 3)
    assert [cycle for cycle, _, window in short if window == 0] == [0, 15, 30]


def damaged_writer_schedules(straddles, pause):
    takes, writes = model.cell_writer_schedule(straddles, pause)
    paused = next(cycle for cycle in range(1, len(pause) + 1) if model.registered_pause(pause, cycle))
    resumed = next(cycle for cycle in range(paused, len(pause) + 2) if not model.registered_pause(pause, cycle))
    upper = next(index for index, event in enumerate(writes) if event[2] and model.registered_pause(pause, event[0]))
    first = next(index for index, event in enumerate(writes) if not event[2] and event[0] > paused)

    lost = writes[:first] + writes[first + 1:]
    yield "lost cell", "write order differs", takes, lost

    # The pause gating the whole issue stage drops a pending second write
    dropped = writes[:upper] + writes[upper + 1:]
    yield "second write dropped", "write order differs", takes, dropped

    swapped = list(writes)
    swapped[first] = (writes[first][0], *writes[first + 1][1:])
    swapped[first + 1] = (writes[first + 1][0], *writes[first][1:])
    yield "cells swapped", "write order differs", takes, swapped

    late_takes = [cycle + (cycle >= resumed) for cycle in takes]
    late_writes = [(cycle + (cycle >= resumed), cell, upper) for cycle, cell, upper in writes]
    yield "late resume", f"idle in free cycle {resumed}", late_takes, late_writes

    early = sorted(set(takes) | {paused})
    yield "taken while paused", f"advance in paused cycle {paused}", early, writes


def test_pause_writer_checks_reject_damaged_schedule():
    constellation, block, rate = 2, 1, 3
    frame = random_frame(rate, 80)
    cells = model.encode_stages(rate, constellation, block, frame)["cells"]
    expected = model.encode_block(rate, constellation, block, frame)
    straddles = model.cell_straddles(constellation, block)
    pause = pause_trace(81, 4000, 20)
    _, base_writes = model.cell_writer_schedule(straddles, [])
    for name, problem, takes, writes in damaged_writer_schedules(straddles, pause):
        problems = writer_problems(takes, writes, base_writes, pause)
        assert any(found.startswith(problem) for found in problems), name
    for name, _, _, writes in list(damaged_writer_schedules(straddles, pause))[:2]:
        assert model.write_bank(constellation, block, cells, writes) != expected, name


def test_pause_accumulator_checks_reject_damaged_schedule():
    rate = 4
    entries = len(model.ldpc_entries(rate))
    pause = pause_trace(90, 3000, 20)
    bch_bits = model.bch_encode(rate, random_frame(rate, 91))
    base_windows = model.accumulator_schedule(entries, [])
    windows = model.accumulator_schedule(entries, pause)
    start = next(index for index, event in enumerate(windows)
                 if event[2] == 0 and event[1] > 0 and windows[index - 1][0] + 1 < event[0])
    entry = windows[start][1]

    early = list(windows)
    early[start] = (windows[start - 1][0] + 1, *windows[start][1:])
    middle = [(cycle + (index >= start + 5), *event) for index, (cycle, *event) in enumerate(windows)]
    late = [(cycle + (index >= start), *event) for index, (cycle, *event) in enumerate(windows)]
    lost = windows[:start] + windows[start + 1:]
    cases = [
        ("early start", early, f"entry {entry} started in paused cycle"),
        ("held mid-entry", middle, f"entry {entry} held before window 5"),
        ("late start", late, f"entry {entry} not started in free cycle {windows[start][0]}"),
        ("lost window", lost, "window order differs"),
    ]
    for name, damaged, problem in cases:
        problems = accumulator_problems(damaged, base_windows, pause)
        assert any(found.startswith(problem) for found in problems), name
    codeword = model.accumulate_windows(rate, bch_bits, lost)
    assert not np.array_equal(codeword, model.ldpc_encode(rate, bch_bits))


# VECTORS

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_vectors_match_model():
    inputs = sorted(VECTORS.glob("in_*.hex"))
    outputs = sorted(VECTORS.glob("out_*.hex"))
    assert len(inputs) == 12
    assert len(outputs) == 192
    for path in outputs:
        rate, constellation, block, variant = (int(field) for field in path.stem.split("_")[1:])
        words = read_hex(VECTORS / f"in_{rate}_{variant}.hex")
        frame = model.unpack_baseband(rate, words)
        assert read_hex(path) == model.encode_block(rate, constellation, block, frame), path.name
    for rate in RATES:
        padded = read_hex(VECTORS / f"in_{rate}_1.hex")
        assert padded[-3:] == [0, 0, 0]
