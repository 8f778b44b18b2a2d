import itertools
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors
from sru_model import (
    FIELD,
    LINE_CODE,
    Counter,
    GaloisField,
    Irq,
    ReedSolomon,
    Register,
    Response,
    SruModel,
    decode_entry,
    decode_line,
    encode_entry,
    encode_line,
    encode_log,
    inject,
    line_syndromes,
    log_parity_error,
    syndrome_vector,
)
from sru_model.gf import multiply_plain
from sru_model.rs import from_degrees, split_symbols, to_degrees


def case_lines(name):
    for line in (CASES / name).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            yield line


def mask_of(symbols):
    return sum(1 << s for s in symbols)


def random_errors(rng, codeword, count, positions=range(72)):
    chosen = rng.sample(list(positions), count)
    for s in chosen:
        codeword ^= rng.randrange(1, 256) << (8 * s)
    return codeword, sorted(chosen)


def symbol_distance(a, b):
    return sum(1 for x, y in zip(split_symbols(a, 72), split_symbols(b, 72)) if x != y)


# independent decoder: euclid on the key equation, direct solution of the error values


def polynomial_divide(dividend, divisor):
    remainder = list(dividend)
    quotient = [0] * max(1, len(dividend) - len(divisor) + 1)
    lead_inverse = FIELD.inverse(divisor[-1])
    for shift in range(len(dividend) - len(divisor), -1, -1):
        factor = FIELD.multiply(remainder[shift + len(divisor) - 1], lead_inverse)
        quotient[shift] = factor
        for i, c in enumerate(divisor):
            remainder[shift + i] ^= FIELD.multiply(factor, c)
    return quotient, trim(remainder[: len(divisor) - 1] or [0])


def trim(p):
    p = list(p)
    while len(p) > 1 and p[-1] == 0:
        p.pop()
    return p


def polynomial_add(p, q):
    result = [0] * max(len(p), len(q))
    for i, c in enumerate(p):
        result[i] ^= c
    for i, c in enumerate(q):
        result[i] ^= c
    return trim(result)


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = next((r for r in range(column, size) if rows[r][column]), None)
        if pivot is None:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        inverse = FIELD.inverse(rows[column][column])
        rows[column] = [FIELD.multiply(inverse, x) for x in rows[column]]
        for r in range(size):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [x ^ FIELD.multiply(factor, y) for x, y in zip(rows[r], rows[column])]
    return [row[-1] for row in rows]


def reference_decode(codeword):
    word = to_degrees(codeword)
    syndromes = LINE_CODE.syndromes(word)
    if not any(syndromes):
        return codeword, ()

    previous, remainder = [0] * 8 + [1], trim(syndromes)
    previous_factor, factor = [0], [1]
    while len(remainder) - 1 >= 4 and any(remainder):
        quotient, rest = polynomial_divide(previous, remainder)
        previous, remainder = remainder, rest
        previous_factor, factor = factor, polynomial_add(previous_factor, FIELD.polynomial_multiply(quotient, factor))
    locator = trim(factor)
    degree = len(locator) - 1
    if locator[0] == 0 or degree > 4:
        return None

    roots = [d for d in range(72) if FIELD.polynomial_evaluate(locator, FIELD.alpha(-d)) == 0]
    if len(roots) != degree:
        return None
    matrix = [[FIELD.alpha(d * j) for d in roots] for j in range(degree)]
    values = solve(matrix, syndromes[:degree])
    if values is None:
        return None
    for d, value in zip(roots, values):
        word[d] ^= value
    if any(LINE_CODE.syndromes(word)):
        return None
    corrected = from_degrees(word)
    before = split_symbols(codeword, 72)
    after = split_symbols(corrected, 72)
    return corrected, tuple(s for s in range(72) if before[s] != after[s])


# field


def test_field_tables():
    assert FIELD.exp[0] == 1
    assert FIELD.exp[1] == 0x02
    assert FIELD.exp[8] == 0x1D
    assert FIELD.alpha(255) == 1
    assert sorted(FIELD.exp[:255]) == list(range(1, 256))
    for a in range(256):
        for b in range(256):
            assert FIELD.multiply(a, b) == multiply_plain(a, b, 0x11D)
    for a in range(1, 256):
        assert FIELD.multiply(a, FIELD.inverse(a)) == 1


def test_field_rejects_non_primitive_polynomial():
    with pytest.raises(ValueError):
        GaloisField(0x11B, 0x02)


# known vectors


def test_qr_generator_polynomials():
    for line in case_lines("model_qr_generators.txt"):
        count, exponents = line.split(":")
        code = ReedSolomon(FIELD, 255, int(count), first_root=0)
        expected = [FIELD.alpha(int(e)) for e in exponents.split()]
        assert list(reversed(code.generator)) == expected


def test_qr_symbol_example():
    fields = dict(line.split(":") for line in case_lines("model_qr_symbol.txt"))
    data = [int(x, 16) for x in fields["data"].split()]
    check = [int(x, 16) for x in fields["check"].split()]
    code = ReedSolomon(FIELD, 26, 10, first_root=0)
    word = code.encode(list(reversed(data)))
    assert list(reversed(word)) == data + check

    rng = random.Random(1)
    for count in range(6):
        received = list(word)
        for degree in rng.sample(range(26), count):
            received[degree] ^= rng.randrange(1, 256)
        decoded = code.decode(received)
        assert not decoded.uncorrectable
        assert decoded.word == word


def test_hand_worked_entries():
    for line in case_lines("model_entries.txt"):
        fields = line.split()
        if fields[0] == "table":
            assert encode_entry(int(fields[1], 16)) == int(fields[2], 16)
        else:
            assert encode_log(int(fields[1]), int(fields[2])) == int(fields[3], 16)


# line code


def test_generator_polynomial():
    generator = LINE_CODE.generator
    assert len(generator) == 9
    assert generator[8] == 1
    for j in range(8):
        assert FIELD.polynomial_evaluate(generator, FIELD.alpha(j)) == 0
    assert FIELD.polynomial_evaluate(generator, FIELD.alpha(8)) != 0


def test_symbol_order():
    # data symbol 0 is x^8, so its check symbols are the low coefficients of g(x)
    codeword = encode_line(1)
    assert split_symbols(codeword, 72)[64:] == LINE_CODE.generator[:8]
    assert split_symbols(codeword, 72)[1:64] == [0] * 63
    assert encode_line(0) == 0

    rng = random.Random(2)
    for _ in range(20):
        codeword = encode_line(rng.getrandbits(512))
        symbols = split_symbols(codeword, 72)
        for j in range(8):
            value = 0
            for s in range(64):
                value ^= FIELD.multiply(symbols[s], FIELD.alpha(j * (s + 8)))
            for k in range(8):
                value ^= FIELD.multiply(symbols[64 + k], FIELD.alpha(j * k))
            assert value == 0


def test_syndrome_vector_layout():
    codeword = encode_line(0) ^ 0x01
    syndromes = line_syndromes(codeword)
    assert syndromes == [FIELD.alpha(8 * j) for j in range(8)]
    assert syndrome_vector(codeword) == sum(s << (8 * j) for j, s in enumerate(syndromes))


def test_encoder_is_linear():
    rng = random.Random(3)
    for _ in range(20):
        a = rng.getrandbits(512)
        b = rng.getrandbits(512)
        assert encode_line(a) ^ encode_line(b) == encode_line(a ^ b)


@pytest.mark.parametrize("count", range(5))
def test_correctable_round_trip(count):
    rng = random.Random(10 + count)
    for _ in range(300):
        data = rng.getrandbits(512)
        codeword = encode_line(data)
        received, chosen = random_errors(rng, codeword, count)
        result = decode_line(received)
        assert not result.uncorrectable
        assert result.codeword == codeword
        assert result.data == data
        assert list(result.positions) == chosen


@pytest.mark.parametrize("count", range(1, 5))
def test_correctable_check_symbols_only(count):
    rng = random.Random(20 + count)
    for _ in range(100):
        codeword = encode_line(rng.getrandbits(512))
        received, chosen = random_errors(rng, codeword, count, range(64, 72))
        result = decode_line(received)
        assert result.codeword == codeword
        assert list(result.positions) == chosen


@pytest.mark.parametrize("count", range(5, 9))
def test_beyond_capability_never_returns_a_non_codeword(count):
    rng = random.Random(30 + count)
    for _ in range(300):
        codeword = encode_line(rng.getrandbits(512))
        received, _ = random_errors(rng, codeword, count)
        result = decode_line(received)
        if result.uncorrectable:
            assert result.codeword == received
        else:
            assert not any(line_syndromes(result.codeword))
            assert symbol_distance(result.codeword, received) == result.count <= 4
            assert result.codeword != codeword


def test_decoder_matches_independent_decoder():
    rng = random.Random(40)
    for trial in range(400):
        codeword = encode_line(rng.getrandbits(512))
        received, _ = random_errors(rng, codeword, trial % 9)
        result = decode_line(received)
        reference = reference_decode(received)
        if reference is None:
            assert result.uncorrectable
        else:
            assert (result.codeword, result.positions) == reference


def test_location_outside_the_line():
    # x^d mod g(x) has the syndromes of an error at degree d
    rng = random.Random(50)
    full = ReedSolomon(FIELD, 255, 8, first_root=0)
    for degree in (72, 100, 254):
        for inside in range(4):
            message = [0] * 247
            message[degree - 8] = rng.randrange(1, 256)
            shadow = full.encode(message)[:8]
            received = from_degrees(shadow + [0] * 64)
            received, _ = random_errors(rng, received ^ encode_line(rng.getrandbits(512)), inside, range(8, 72))
            assert decode_line(received).uncorrectable


# table entries and fault log


def test_secded_encoding():
    for data in range(2048):
        entry = encode_entry(data)
        assert entry & 0x7FF == data
        assert bin(entry).count("1") % 2 == 0
        result = decode_entry(entry)
        assert (result.data, result.corrected, result.uncorrectable) == (data, False, False)


def test_secded_single_errors():
    for data in range(2048):
        entry = encode_entry(data)
        for bit in range(16):
            result = decode_entry(entry ^ 1 << bit)
            assert result.corrected and not result.uncorrectable
            assert result.data == data
            assert result.flipped_bit == bit
            assert result.entry == entry


def test_secded_double_errors():
    for data in range(2048):
        entry = encode_entry(data)
        for a, b in itertools.combinations(range(16), 2):
            result = decode_entry(entry ^ 1 << a ^ 1 << b)
            assert result.uncorrectable and not result.corrected


def test_log_parity():
    for owner in range(512):
        for count in (0, 1, 62, 63):
            entry = encode_log(owner, count)
            assert not log_parity_error(entry)
            for bit in range(16):
                assert log_parity_error(entry ^ 1 << bit)


# generated vectors


def test_secded_vectors():
    lines = (ROOT / "tb" / "vectors" / "secded.hex").read_text().splitlines()
    assert lines[0] == gen_vectors.HEADER
    assert [int(x, 16) for x in lines[1:]] == [encode_entry(d) for d in range(2048)]


def test_rs_vectors():
    lines = (ROOT / "tb" / "vectors" / "rs_cases.hex").read_text().splitlines()
    assert lines[0] == gen_vectors.HEADER
    assert len(lines) - 1 >= 240
    per_count = {}
    for line in lines[1:]:
        assert len(line) == 280
        bits = int(line, 16)
        data = bits >> 608
        mask = (bits >> 536) & ((1 << 72) - 1)
        value = (bits >> 528) & 0xFF
        outcome = (bits >> 520) & 0xFF
        rdata = (bits >> 8) & ((1 << 512) - 1)
        assert bits & 0xFF == 0
        assert value != 0
        count = bin(mask).count("1")
        per_count[count] = per_count.get(count, 0) + 1

        received = inject(encode_line(data), mask, value)
        reference = reference_decode(received)
        if reference is None:
            assert outcome == 0xFF
            assert rdata == received & ((1 << 512) - 1)
        else:
            assert outcome == len(reference[1])
            assert rdata == reference[0] & ((1 << 512) - 1)
            if count <= 4:
                assert rdata == data and outcome == count
    for count in range(1, 9):
        assert per_count.get(count, 0) >= 20


# block model


def address(bank, line):
    return line << 1 | bank


def line_data(rng):
    return rng.getrandbits(512)


def set_read_injection(model, bank, symbols, value, row=None):
    control = 0x2 | bank << 3
    control |= 0x4 if row is None else row << 12
    mask = mask_of(symbols)
    model.write_register(Register.INJ_READ_VALUE, value)
    model.write_register(Register.INJ_READ_MASK_LO, mask & 0xFFFFFFFF)
    model.write_register(Register.INJ_READ_MASK_MID, (mask >> 32) & 0xFFFFFFFF)
    model.write_register(Register.INJ_READ_MASK_HI, mask >> 64)
    model.write_register(Register.INJ_CTRL, control)


def arm_write_injection(model, symbols, value):
    mask = mask_of(symbols)
    model.write_register(Register.INJ_WRITE_VALUE, value)
    model.write_register(Register.INJ_WRITE_MASK_LO, mask & 0xFFFFFFFF)
    model.write_register(Register.INJ_WRITE_MASK_MID, (mask >> 32) & 0xFFFFFFFF)
    model.write_register(Register.INJ_WRITE_MASK_HI, mask >> 64)
    model.write_register(Register.INJ_CTRL, 0x1)


def window(model, bank, memory, word, value=None, strobe=0xF):
    model.write_register(Register.MEM_SELECT, bank << 9 | memory << 8 | word)
    if value is None:
        return model.read_register(Register.MEM_DATA)
    model.write_register(Register.MEM_DATA, value, strobe)


def log_entry(model, bank, row):
    word = window(model, bank, 1, row // 2)
    return (word >> (16 * (row % 2))) & 0xFFFF


def test_registers_after_reset():
    model = SruModel()
    assert model.read_register(Register.ID) == 0x53520100
    assert model.read_register(Register.CONFIG) == 0x10A2
    assert model.read_register(Register.CTRL) == 1
    assert model.read_register(Register.SCRUB_INTERVAL) == 256
    assert model.read_register(Register.REMAP_THRESHOLD) == 8
    assert model.read_register(Register.COLUMN_THRESHOLD) == 64
    assert model.read_register(Register.STATUS) == 1
    assert model.read_register(0x03C) == 0
    assert window(model, 0, 0, 0) == encode_entry(0x201) << 16 | encode_entry(0x200)
    assert window(model, 1, 1, 248) == encode_log(511, 0) * 0x10001
    assert window(model, 1, 1, 247) == encode_log(495, 0) << 16 | encode_log(494, 0)


def test_register_writes():
    model = SruModel()
    model.write_register(Register.REMAP_THRESHOLD, 0)
    assert model.read_register(Register.REMAP_THRESHOLD) == 1
    model.write_register(Register.COLUMN_THRESHOLD, 0x1234)
    assert model.read_register(Register.COLUMN_THRESHOLD) == 0x234
    model.write_register(Register.COLUMN_THRESHOLD, 0, strobe=0x1)
    assert model.read_register(Register.COLUMN_THRESHOLD) == 0x200
    model.write_register(Register.SCRUB_INTERVAL, 0xABCD, strobe=0x2)
    assert model.read_register(Register.SCRUB_INTERVAL) == 0xAB00
    model.write_register(Register.ID, 0)
    assert model.read_register(Register.ID) == 0x53520100

    model.read(address(0, 500))
    model.write_register(Register.IRQ_ENABLE, 0xFF)
    model.read(address(0, 3))
    assert not model.irq
    good = window(model, 0, 0, 1)
    window(model, 0, 0, 1, good ^ 0x30000, strobe=0x8)
    model.read(address(0, 3))
    assert model.read_register(Register.IRQ_STATUS) == 1 << Irq.UNCORRECTABLE_ENTRY
    assert model.irq
    model.write_register(Register.IRQ_STATUS, 0xFF, strobe=0x2)
    assert model.irq
    model.write_register(Register.IRQ_STATUS, 1 << Irq.UNCORRECTABLE_ENTRY)
    assert not model.irq
    assert model.read_register(Counter.ADDRESS_ERRORS) == 1
    model.write_register(Register.COUNTER_CLEAR, 0)
    assert model.read_register(Counter.ADDRESS_ERRORS) == 0


def test_write_and_read():
    rng = random.Random(60)
    model = SruModel()
    written = {}
    for _ in range(200):
        where = rng.randrange(992)
        if rng.random() < 0.5:
            written[where] = line_data(rng)
            tag = rng.randrange(256)
            assert model.write(where, written[where], tag) == Response(True, tag)
        else:
            response = model.read(where, tag=7)
            assert response.tag == 7 and not response.write
            assert response.rdata == written.get(where, 0)
            assert not (response.corrected or response.uncorrectable or response.addr_err)


def test_address_errors():
    model = SruModel()
    for where in (992, 993, 1023):
        for write in (False, True):
            response = model.request(write, where, (1 << 512) - 1, 9)
            assert response.addr_err and response.rdata == 0 and response.write == write
            assert not response.corrected and not response.uncorrectable
    assert model.read_register(Counter.ADDRESS_ERRORS) == 6
    assert all(not any(bank.rows) for bank in model.banks)


def test_write_injection():
    rng = random.Random(61)
    model = SruModel()
    data = line_data(rng)

    arm_write_injection(model, [0, 40, 66], 0x3C)
    assert model.read_register(Register.STATUS) == 0x11
    model.write(address(1, 20), data)
    assert model.read_register(Register.STATUS) == 0x01
    response = model.read(address(1, 20))
    assert response.corrected and response.rdata == data
    assert model.read_register(Counter.READS_CORRECTED) == 1
    assert model.read_register(Counter.SYMBOLS_CORRECTED) == 3

    model.write(address(1, 21), data)
    assert not model.read(address(1, 21)).corrected

    arm_write_injection(model, [1, 2, 3, 4, 70], 0x01)
    model.write(address(0, 5), data)
    response = model.read(address(0, 5))
    assert response.uncorrectable and not response.corrected
    assert response.rdata == data ^ 0x0101010100
    assert model.read_register(Register.IRQ_STATUS) == 1 << Irq.UNCORRECTABLE_READ
    assert model.read_register(Counter.READS_UNCORRECTABLE) == 1

    arm_write_injection(model, [9], 0x01)
    model.write(1000, data)
    model.write(address(0, 6), data)
    assert model.read(address(0, 6)).corrected
    model.write(address(0, 7), data)
    assert not model.read(address(0, 7)).corrected


def test_table_entry_errors():
    rng = random.Random(62)
    model = SruModel()
    data = line_data(rng)
    model.write(address(0, 6), data)
    good = window(model, 0, 0, 3)

    window(model, 0, 0, 3, good ^ 0x0020)
    assert model.read(address(0, 6)).rdata == data
    assert model.read_register(Counter.ENTRIES_CORRECTED) == 1
    model.scrub_pass(0)
    assert window(model, 0, 0, 3) == good

    window(model, 0, 0, 3, good ^ 0x0021)
    response = model.write(address(0, 6), 0)
    assert response.uncorrectable and response.write
    response = model.read(address(0, 6))
    assert response.uncorrectable and response.rdata == 0
    assert model.read_register(Register.IRQ_STATUS) == 1 << Irq.UNCORRECTABLE_ENTRY
    window(model, 0, 0, 3, good)
    assert model.read(address(0, 6)).rdata == data

    window(model, 0, 0, 3, encode_entry(6) | good & 0xFFFF0000)
    assert model.read(address(0, 6)).uncorrectable


def test_weak_row_is_moved_once():
    rng = random.Random(63)
    model = SruModel()
    model.write_register(Register.REMAP_THRESHOLD, 4)
    data = line_data(rng)
    model.write(address(0, 37), data)
    model.write(address(0, 0), data ^ 1)
    set_read_injection(model, 0, [3, 70], 0x81, row=37)

    model.scrub_pass(0)
    model.scrub_pass(0)
    assert log_entry(model, 0, 37) == encode_log(37, 4)
    assert model.read_register(Counter.REMAPS_DONE) == 0

    model.scrub_pass(0)
    assert model.read_register(Counter.REMAPS_DONE) == 1
    assert model.read_register(Register.IRQ_STATUS) == 1 << Irq.REMAP_DONE
    assert model.read_register(Register.SPARES) == 1
    assert window(model, 0, 0, 18) >> 16 == encode_entry(496 | 0x600)
    assert log_entry(model, 0, 37) == encode_log(510, 0)
    assert log_entry(model, 0, 496) == encode_log(37, 0)

    for _ in range(3):
        model.scrub_pass(0)
    assert model.read_register(Counter.REMAPS_DONE) == 1
    response = model.read(address(0, 37))
    assert response.rdata == data and not response.corrected
    assert model.read(address(0, 0)).rdata == data ^ 1
    new_data = line_data(rng)
    model.write(address(0, 37), new_data)
    assert model.read(address(0, 37)).rdata == new_data
    assert model.read_register(Counter.PASSES_BANK0) == 6

    # no write-back in the pass that moved the row, one in each other
    assert model.read_register(Counter.SCRUB_CORRECTED) == 5


def test_column_fault_is_reported_once():
    rng = random.Random(64)
    model = SruModel()
    model.write_register(Register.REMAP_THRESHOLD, 1)
    data = line_data(rng)
    model.write(address(1, 300), data)
    set_read_injection(model, 1, [17], 0x40)

    model.scrub_pass(1)
    assert model.read_register(Register.COLUMN_FAULT_1_LO) == 1 << 17
    assert model.read_register(Register.COLUMN_FAULT_0_LO) == 0
    assert model.read_register(Register.IRQ_STATUS) == 1 << Irq.COLUMN_FAULT
    assert model.read_register(Counter.COLUMN_FAULTS) == 1
    assert all((entry >> 9) & 0x3F == 0 for entry in model.banks[1].log)

    model.write_register(Register.IRQ_STATUS, 0xFF)
    for _ in range(3):
        model.scrub_pass(1)
    assert model.read_register(Register.IRQ_STATUS) == 0
    assert model.read_register(Counter.COLUMN_FAULTS) == 1
    assert model.read_register(Counter.REMAPS_DONE) == 0
    assert model.read_register(Register.SPARES) == 0
    assert all((entry >> 9) & 0x3F == 0 for entry in model.banks[1].log)
    response = model.read(address(1, 300))
    assert response.corrected and response.rdata == data


def test_column_in_every_row_retires_no_spare():
    model = SruModel()
    model.write_register(Register.REMAP_THRESHOLD, 1)
    model.write_register(Register.COLUMN_THRESHOLD, 1023)
    set_read_injection(model, 0, [5], 0x10)

    model.scrub_pass(0)
    assert model.read_register(Register.IRQ_STATUS) == 0
    model.scrub_pass(0)
    assert model.read_register(Register.SPARES) == 16
    assert model.read_register(Register.IRQ_STATUS) == 1 << Irq.SPARES_EXHAUSTED | 1 << Irq.REMAP_DONE
    assert model.read_register(Counter.REMAPS_DONE) == 16
    assert model.read_register(Counter.REMAPS_REFUSED) == 0
    for line in range(16):
        assert decode_entry(model.banks[0].table[line]).row == 496 + line
        assert log_entry(model, 0, 496 + line) >> 9 & 0x3F != 0
        assert log_entry(model, 0, 496 + line) & 0x1FF == line

    model.write_register(Register.IRQ_STATUS, 0xFF)
    model.scrub_pass(0)
    assert model.read_register(Register.IRQ_STATUS) == 0
    assert model.read_register(Register.SPARES) == 16


def test_spare_failing_alone_is_retired():
    model = SruModel()
    set_read_injection(model, 1, [9], 0x01, row=496)
    window(model, 1, 1, 20, encode_log(40, 10) | encode_log(41, 0) << 16)

    model.scrub_pass(1)
    assert model.read_register(Register.SPARES) == 2 << 16
    assert model.read_register(Counter.REMAPS_DONE) == 1
    assert model.read_register(Register.IRQ_STATUS) == 1 << Irq.REMAP_DONE
    assert log_entry(model, 1, 496) == encode_log(510, 0)
    assert log_entry(model, 1, 497) == encode_log(40, 0)
    assert log_entry(model, 1, 40) == encode_log(510, 0)
    assert window(model, 1, 0, 20) & 0xFFFF == encode_entry(497 | 0x600)


@pytest.mark.parametrize("stored_error", [True, False])
def test_column_starting_after_the_copy_read_retires_no_spare(stored_error):
    rng = random.Random(26)
    model = SruModel()
    row = 12
    if stored_error:
        arm_write_injection(model, [row], 0x5A)
    data = line_data(rng)
    model.write(address(1, row), data)
    entries = window(model, 1, 1, row // 2)
    window(model, 1, 1, row // 2, (entries & 0xFFFF0000) | encode_log(row, 8))

    # the column starts with the first spare write, after the copy read and before the read-back
    write_row = model.write_row

    def write_and_start_column(bank_index, written_row, codeword):
        if written_row >= 496 and not model.config[Register.INJ_CTRL] & 0x2:
            set_read_injection(model, 1, [50], 0x80)
        write_row(bank_index, written_row, codeword)

    model.write_row = write_and_start_column
    model.scrub_pass(1)
    assert model.read_register(Register.SPARES) == 1 << 16
    assert model.read_register(Counter.REMAPS_DONE) == 1
    assert model.read_register(Register.IRQ_STATUS) & (1 << Irq.SPARES_EXHAUSTED) == 0
    assert window(model, 1, 0, row // 2) & 0xFFFF == encode_entry(496 | 0x600)
    assert log_entry(model, 1, row) == encode_log(510, 0)
    assert log_entry(model, 1, 496) == encode_log(row, 0)
    assert log_entry(model, 1, 497) == encode_log(511, 0)
    response = model.read(address(1, row))
    assert response.corrected and not response.uncorrectable and response.rdata == data


def test_five_error_pattern_of_the_bench_is_uncorrectable():
    # the column run's weak row: four stored errors of 0x21 in symbols 3, 11, 19 and 27 are corrected, and with the
    # column's 0x80 in symbol 45 they read uncorrectable
    stored = inject(encode_line(0), mask_of([3, 11, 19, 27]), 0x21)
    assert decode_line(stored).positions == (3, 11, 19, 27)
    assert decode_line(inject(stored, mask_of([45]), 0x80)).uncorrectable


@pytest.mark.parametrize("kind", ["planted", "first pass", "weak row"])
def test_uncorrectable_row_under_unreported_column_takes_one_spare(kind):
    rng = random.Random(67)
    model = SruModel()
    row = 250 if kind == "first pass" else 60
    column = 45 if kind == "weak row" else 66
    if kind == "weak row":
        arm_write_injection(model, [3, 11, 19, 27], 0x21)
    else:
        arm_write_injection(model, [1, 9, 17, 25, 33, 41], 0x5A)
    data = line_data(rng)
    model.write(address(0, row), data)
    if kind == "first pass":
        model.scrub_pass(0)
        assert log_entry(model, 0, row) == encode_log(row, 63)
    else:
        entries = window(model, 0, 1, row // 2)
        planted = encode_log(row, 63 if kind == "planted" else 8)
        window(model, 0, 1, row // 2, (entries & 0xFFFF0000) | planted)
    set_read_injection(model, 0, [column], 0x80)
    model.write_register(Register.IRQ_STATUS, 0xFF)

    model.scrub_pass(0)
    assert model.read_register(Register.SPARES) == 1
    assert model.read_register(Counter.REMAPS_DONE) == 1
    assert window(model, 0, 0, row // 2) & 0xFFFF == encode_entry(496 | 0x600)
    assert log_entry(model, 0, row) == encode_log(510, 0)
    assert log_entry(model, 0, 496) == encode_log(row, 0)
    assert model.read_register(Register.COLUMN_FAULT_0_LO + 4 * (column // 32)) == 1 << (column % 32)
    if kind != "first pass":
        model.scrub_pass(0)
    assert model.read_register(Register.SPARES) == 1
    assert model.read_register(Register.IRQ_STATUS) == 1 << Irq.COLUMN_FAULT | 1 << Irq.REMAP_DONE
    model.write_register(Register.INJ_CTRL, 0)
    response = model.read(address(0, row))
    if kind == "weak row":
        # with the column's error, the copy read back in the next pass holds four errors and is written back corrected
        assert not response.uncorrectable and not response.corrected and response.rdata == data
    else:
        # the spare holds the copy as read, the column's error included
        assert response.uncorrectable


def test_uncorrectable_line_takes_one_spare():
    rng = random.Random(66)
    model = SruModel()
    data = line_data(rng)
    errors = [1, 9, 17, 25, 33, 41]
    arm_write_injection(model, errors, 0x5A)
    model.write(address(0, 30), data)
    assert model.read(address(0, 30)).uncorrectable

    for _ in range(6):
        model.scrub_pass(0)
    assert model.read_register(Register.SPARES) == 1
    assert model.read_register(Counter.REMAPS_DONE) == 1
    assert window(model, 0, 0, 15) & 0xFFFF == encode_entry(496 | 0x600)
    assert log_entry(model, 0, 30) == encode_log(510, 0)
    assert log_entry(model, 0, 496) == encode_log(30, 0)
    assert model.read(address(0, 30)).uncorrectable

    # rewritten, the spare is counted and moved as any row
    model.write(address(0, 30), data)
    set_read_injection(model, 0, errors, 0x5A, row=496)
    model.scrub_pass(0)
    assert log_entry(model, 0, 496) == encode_log(30, 63)
    model.scrub_pass(0)
    model.write_register(Register.INJ_CTRL, 0)
    model.scrub_pass(0)
    model.scrub_pass(0)
    assert model.read_register(Register.SPARES) == 2
    assert model.read_register(Counter.REMAPS_DONE) == 2
    assert window(model, 0, 0, 15) & 0xFFFF == encode_entry(497 | 0x600)
    assert log_entry(model, 0, 497) == encode_log(30, 0)
    assert model.read(address(0, 30)).uncorrectable


def test_spares_used_by_moves_until_exhausted():
    rng = random.Random(65)
    model = SruModel()
    model.write_register(Register.REMAP_THRESHOLD, 1)
    lines = rng.sample(range(496), 17)
    written = {}
    for line in lines:
        written[line] = line_data(rng)
        arm_write_injection(model, [rng.randrange(72)], rng.randrange(1, 256))
        model.write(address(1, line), written[line])

    model.scrub_pass(1)
    model.scrub_pass(1)
    assert model.read_register(Counter.REMAPS_DONE) == 16
    assert model.read_register(Counter.REMAPS_REFUSED) == 0
    assert model.read_register(Register.SPARES) == 16 << 16
    status = model.read_register(Register.IRQ_STATUS)
    assert status == 1 << Irq.SPARES_EXHAUSTED | 1 << Irq.REMAP_DONE
    last = max(lines)
    assert decode_entry(model.banks[1].table[last]).row == last
    for line, data in written.items():
        response = model.read(address(1, line))
        assert response.rdata == data and not response.corrected

    model.scrub_pass(1)
    assert model.read_register(Counter.REMAPS_DONE) == 16


def test_remap_refused_on_owner_mismatch():
    model = SruModel()
    word = window(model, 1, 1, 20)
    window(model, 1, 1, 20, encode_log(41, 10) | word & 0xFFFF0000, strobe=0x1)
    model.scrub_pass(1)
    assert model.read_register(Counter.REMAPS_REFUSED) == 1
    assert model.read_register(Register.IRQ_STATUS) == 1 << Irq.REMAP_REFUSED
    assert model.read_register(Register.SPARES) == 0
    assert decode_entry(model.banks[1].table[41]).row == 41


def test_pass_end_clear_keeps_parity_errors():
    model = SruModel()
    model.write_register(Register.COLUMN_THRESHOLD, 1)
    arm_write_injection(model, [0], 0x99)
    model.write(address(0, 3), 0)
    for _ in range(100):
        model.scrub_visit(0)
    assert log_entry(model, 0, 3) == encode_log(3, 1)
    window(model, 0, 1, 25, encode_log(50, 7) ^ 0x8000, strobe=0x1)

    model.scrub_pass(0)
    assert model.read_register(Register.COLUMN_FAULT_0_LO) == 1
    assert log_entry(model, 0, 3) == encode_log(3, 0)
    assert log_entry(model, 0, 50) == encode_log(50, 0) ^ 0x8000

    model.scrub_pass(0)
    assert log_entry(model, 0, 50) == encode_log(50, 0)
    assert model.read_register(Counter.LOG_PARITY_ERRORS) == 1


def test_row_owned_by_no_line_is_counted_not_moved():
    model = SruModel()
    model.write_register(Register.REMAP_THRESHOLD, 1)
    window(model, 1, 1, 3, encode_log(500, 0) << 16 | encode_log(6, 0))
    arm_write_injection(model, [30], 0x0F)
    model.write(address(1, 7), 0)
    model.scrub_pass(1)
    assert log_entry(model, 1, 7) == encode_log(500, 1)
    model.scrub_pass(1)
    assert model.read_register(Counter.REMAPS_DONE) == 0
    assert model.read_register(Counter.REMAPS_REFUSED) == 0
    assert model.read_register(Register.SPARES) == 0


def test_log_parity_repair():
    model = SruModel()
    window(model, 0, 1, 6, (encode_log(12, 5) ^ 0x8000) | encode_log(13, 0) << 16)
    window(model, 0, 1, 250, (encode_log(7, 0) ^ 0x0100) | encode_log(511, 0) << 16)
    model.scrub_pass(0)
    assert log_entry(model, 0, 12) == encode_log(12, 0)
    assert log_entry(model, 0, 500) == encode_log(511, 0)
    assert model.read_register(Counter.LOG_PARITY_ERRORS) == 2
    assert model.read_register(Register.IRQ_STATUS) == 1 << Irq.LOG_REPAIRED


def test_write_cancels_scrub_write_back():
    rng = random.Random(66)
    model = SruModel()
    old = line_data(rng)
    new = line_data(rng)
    arm_write_injection(model, [12], 0x55)
    model.write(address(1, 9), old)
    for _ in range(9):
        model.scrub_visit(1)
    model.scrub_visit(1, hold_write_back=True)
    model.write(address(1, 9), new)
    model.complete_write_back(1)
    response = model.read(address(1, 9))
    assert response.rdata == new and not response.corrected
    assert model.read_register(Counter.SCRUB_CORRECTED) == 0

    arm_write_injection(model, [12], 0x55)
    model.write(address(1, 10), old)
    model.scrub_visit(1, hold_write_back=True)
    model.complete_write_back(1)
    response = model.read(address(1, 10))
    assert response.rdata == old and not response.corrected
    assert model.read_register(Counter.SCRUB_CORRECTED) == 1


def test_bist_reports_read_injection_and_initializes():
    rng = random.Random(67)
    model = SruModel()
    model.write(address(1, 100), line_data(rng))
    set_read_injection(model, 1, [20, 71], 0x02, row=100)
    model.write_register(Register.BIST_CTRL, 1)
    assert model.read_register(Register.BIST_STATUS) == 0x3
    assert model.read_register(Register.BIST_FAIL_MAP) == 1 << 11 | 1 << 17
    model.write_register(Register.BIST_FAIL_SELECT, 11)
    assert model.read_register(Register.BIST_FAIL_ADDR) == 100
    model.write_register(Register.BIST_FAIL_SELECT, 10)
    assert model.read_register(Register.BIST_FAIL_ADDR) == 0
    status = model.tap_bist_status()
    assert status & 0xFFFFFF == 0x3 | (1 << 11 | 1 << 17) << 2
    assert (status >> (24 + 9 * 17)) & 0x1FF == 100
    assert status >> 222 == 0
    assert model.read_register(Register.IRQ_STATUS) == 1 << Irq.BIST_DONE

    model.write_register(Register.INJ_CTRL, 0)
    assert model.read(address(1, 100)).rdata == 0
    model.core_reset()
    assert model.read_register(Register.BIST_STATUS) == 0
    assert model.tap_bist_status() == 0
