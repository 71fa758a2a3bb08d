import random
from collections import Counter

import pytest

from model import cases, component, gf, layout
from model.frame import (
    GENERATOR,
    MESSAGE_BITS,
    components,
    decode_frame,
    encode,
    frame_syndromes,
    random_codeword,
    random_elements,
    schedule,
    with_errors,
)


def polynomial_order(polynomial):
    degree = polynomial.bit_length() - 1
    value = 1
    for order in range(1, 1 << degree):
        value <<= 1
        if value >> degree:
            value ^= polynomial
        if value == 1:
            return order
    return 0


def carryless_product(a, b, polynomial=gf.POLYNOMIAL):
    product = 0
    for n in range(gf.DEGREE):
        if b >> n & 1:
            product ^= a << n
    for n in range(2 * gf.DEGREE - 2, gf.DEGREE - 1, -1):
        if product >> n & 1:
            product ^= polynomial << (n - gf.DEGREE)
    return product


def layout_problems(row_component):
    problems = []
    seen = Counter()
    pads = 0
    for word in range(layout.WORDS):
        rows = {row_component(word, p) for p in range(layout.POSITIONS)} - {None}
        if rows != {word, 255 - word}:
            problems.append(f"word {word} carries rows {sorted(rows)}")
        for position in range(layout.POSITIONS):
            row = row_component(word, position)
            if row is None:
                pads += 1
                if position != layout.pad_position(word):
                    problems.append(f"pad at word {word} position {position}")
                continue
            if row == position:
                problems.append(f"diagonal bit at word {word} position {position}")
            seen[min(row, position), max(row, position)] += 1
    if pads != layout.PAD_BITS:
        problems.append(f"{pads} pad bits")
    if len(seen) != layout.ELEMENT_COUNT:
        problems.append(f"{len(seen)} distinct elements")
    problems.extend(f"element {e} appears {n} times" for e, n in seen.items() if n != 1)
    return problems


def decoded_correctly(outcome, errors):
    expected = {0: component.NONE, 1: component.ONE, 2: component.TWO}[len(errors)]
    return outcome.kind == expected and outcome.positions == tuple(sorted(errors))


# field

def test_polynomial_is_primitive():
    assert polynomial_order(gf.POLYNOMIAL) == gf.ORDER
    assert polynomial_order(0x201) != gf.ORDER
    assert polynomial_order(0x203) != gf.ORDER
    assert polynomial_order(0x210) == 0


def test_tables_follow_the_polynomial():
    for k in range(gf.ORDER):
        assert gf.EXP[k + 1] == carryless_product(gf.EXP[k], 2)
        assert gf.LOG[gf.EXP[k]] == k
    assert gf.EXP[gf.ORDER] == 1


def test_multiply_and_inverse():
    rng = random.Random(1)
    for _ in range(5000):
        a = rng.randrange(512)
        b = rng.randrange(512)
        assert gf.multiply(a, b) == carryless_product(a, b)
    for a in range(1, 512):
        assert gf.multiply(a, gf.inverse(a)) == 1
    with pytest.raises(ZeroDivisionError):
        gf.inverse(0)


def test_trace_and_quadratic():
    traces = [gf.trace(c) for c in range(512)]
    assert set(traces) == {0, 1}
    assert traces.count(0) == 256
    for c in range(512):
        z = gf.solve_quadratic(c)
        if traces[c]:
            assert z is None
        else:
            assert gf.multiply(z, z) ^ z == c


# layout

def test_layout_enumerates_the_triangle():
    assert layout_problems(layout.row_component) == []


def test_layout_check_rejects_a_broken_rule():
    def swapped(word, position):
        row = layout.row_component(word, position)
        if word == 5 and position == 200:
            return 255 - row
        return row

    assert layout_problems(swapped) != []


def test_layout_inverse_round_trips():
    banks = Counter()
    for word, position, row, column in layout.elements():
        assert layout.element_location(row, column) == (word, position)
        assert layout.element_location(column, row) == (word, position)
        assert layout.storage(row, column) == (position // 64, word, position % 64)
        banks[position // 64] += 1
    assert banks == {0: 8192, 1: 8192, 2: 8128, 3: 8128}
    with pytest.raises(ValueError):
        layout.element_location(7, 7)


def test_layout_examples():
    assert layout.row_component(0, 0) == 255
    assert layout.row_component(0, 255) is None
    assert layout.row_component(10, 100) == 10
    assert layout.row_component(10, 200) == 245
    assert layout.row_component(55, 3) == 200
    assert layout.row_component(55, 250) == 55
    assert layout.element_location(200, 3) == (55, 3)
    assert layout.storage(3, 200) == (0, 55, 3)
    for word in range(128):
        slices = {layout.row_component(word, word) // 64, word // 64}
        assert slices == ({0, 3} if word < 64 else {1, 2})


# syndromes

def test_h_and_syndromes():
    assert component.H[0] == 0x00201
    assert component.H[1] == 0x01002
    for k in range(component.LENGTH):
        s1, s3 = component.unpack(component.H[k])
        assert s1 == gf.alpha(k)
        assert s3 == gf.power(s1, 3)
        assert component.syndrome(1 << k) == component.H[k]
    rng = random.Random(2)
    for _ in range(100):
        a = rng.getrandbits(256)
        b = rng.getrandbits(256)
        assert component.syndrome(a ^ b) == component.syndrome(a) ^ component.syndrome(b)


# component decoder

@pytest.mark.parametrize("index", [0, 63, 128, 201, 255])
def test_component_decoder_corrects_every_pattern(index):
    positions = [p for p in range(component.LENGTH) if p != index]
    assert decoded_correctly(component.decode(index, 0), ())
    for a in positions:
        assert decoded_correctly(component.decode(index, component.H[a]), (a,))
        for b in positions:
            if b > a:
                syndrome = component.H[a] ^ component.H[b]
                assert decoded_correctly(component.decode(index, syndrome), (a, b))


def test_component_decoder_outcomes():
    index = 77
    counts = Counter()
    for syndrome in range(1 << 18):
        outcome = component.decode(index, syndrome)
        counts[outcome.kind, outcome.reason] += 1
        check = 0
        for p in outcome.positions:
            check ^= component.H[p]
        if outcome.kind != component.FAILURE:
            assert check == syndrome
    assert counts == {
        (component.NONE, ""): 1,
        (component.ONE, ""): 255,
        (component.TWO, ""): 255 * 254 // 2,
        (component.FAILURE, component.S1_ZERO): 511,
        (component.FAILURE, component.DIAGONAL): 1 + 255,
        (component.FAILURE, component.RANGE): 97920,
        (component.FAILURE, component.TRACE): 130816,
    }


def test_component_decoder_failures():
    h = component.H
    beyond = [gf.alpha(k) for k in (256, 300, 510)]

    def failure(index, syndrome):
        outcome = component.decode(index, syndrome)
        assert outcome.kind == component.FAILURE
        assert outcome.positions == ()
        return outcome.reason

    assert failure(9, component.pack(0, 1)) == component.S1_ZERO
    assert failure(9, h[9]) == component.DIAGONAL
    assert failure(9, h[9] ^ h[40]) == component.DIAGONAL
    for x in beyond:
        assert failure(9, component.pack(x, gf.power(x, 3))) == component.RANGE
        y = gf.alpha(40)
        assert failure(9, component.pack(x ^ y, gf.power(x, 3) ^ gf.power(y, 3))) == component.RANGE
    s1 = gf.alpha(5)
    traced = [c for c in range(1, 512) if gf.trace(c)]
    cube = gf.power(s1, 3)
    s3 = cube ^ gf.multiply(traced[0], cube)
    assert failure(9, component.pack(s1, s3)) == component.TRACE


# codewords

def test_generator_polynomial():
    assert GENERATOR.bit_length() - 1 == 18
    assert MESSAGE_BITS == 238
    assert component.syndrome(GENERATOR) == 0


def test_component_codewords():
    rng = random.Random(3)
    for _ in range(200):
        bits = encode(rng.getrandbits(MESSAGE_BITS))
        assert bits >> 256 == 0
        assert component.syndrome(bits) == 0
        assert component.syndrome(bits ^ 1 << rng.randrange(256)) != 0


def test_frame_codewords():
    rng = random.Random(4)
    for _ in range(3):
        words = random_codeword(rng)
        assert any(words)
        assert all(bits >> layout.pad_position(w) & 1 == 0 for w, bits in enumerate(words))
        rows = components(words)
        assert all(rows[c] >> c & 1 == 0 for c in range(256))
        assert all(component.syndrome(bits) == 0 for bits in rows)
        assert not any(frame_syndromes(words))
        padded = [bits | 1 << layout.pad_position(w) for w, bits in enumerate(words)]
        assert components(padded) == rows
        assert not any(frame_syndromes(padded))
        broken = with_errors(words, [(17, 230)])
        syndromes = frame_syndromes(broken)
        assert syndromes == [component.syndrome(bits) for bits in components(broken)]
        assert [c for c in range(256) if syndromes[c]] == [17, 230]


# frame decoder

@pytest.fixture(scope="module")
def codewords():
    rng = random.Random(5)
    return [random_codeword(rng) for _ in range(3)]


def test_schedule():
    assert [len(order) for order in schedule(3)] == [22, 21, 21]
    assert schedule(3)[1][:3] == [1, 4, 7]
    for decoders in (2, 3, 4):
        assert sorted(sum(schedule(decoders), [])) == list(range(64))


@pytest.mark.parametrize("decoders", [2, 3, 4])
def test_frame_decoder_corrects_three_errors(codewords, decoders):
    rng = random.Random(10 + decoders)
    for trial in range(100):
        words = codewords[trial % len(codewords)]
        errors = random_elements(rng, 1 + trial % 3)
        received = with_errors(words, errors)
        result = decode_frame(received, decoders)
        assert received == with_errors(words, errors)
        assert result.words == words
        assert result.syndromes == frame_syndromes(result.words)
        assert sorted(tuple(sorted(c[1:])) for c in result.corrections) == errors
        assert not result.uncorrectable
        assert result.passes <= 2


def three_in_one_component(index, rng, accept):
    others = [c for c in range(256) if c != index]
    while True:
        chosen = rng.sample(others, 3)
        syndrome = 0
        for c in chosen:
            syndrome ^= component.H[c]
        outcome = component.decode(index, syndrome)
        if accept(chosen, outcome):
            return [tuple(sorted((index, c))) for c in chosen]


def miscorrects(chosen, outcome):
    return outcome.kind == component.TWO


def fails(chosen, outcome):
    return outcome.kind == component.FAILURE


@pytest.mark.parametrize("accept", [miscorrects, fails])
@pytest.mark.parametrize("index", [0, 100, 255])
def test_frame_decoder_three_errors_in_one_component(codewords, index, accept):
    errors = three_in_one_component(index, random.Random(index), accept)
    for words in codewords:
        result = decode_frame(with_errors(words, errors))
        assert result.words == words
        assert not result.uncorrectable
        assert result.passes <= 2


def read_order(c, decoders=3):
    local = c % 64
    return local // decoders, c // 64, local % decoders


def second_pass_errors():
    index = 30
    first = read_order(index)

    def late_errors_early_miscorrection(chosen, outcome):
        return (
            outcome.kind == component.TWO
            and all(read_order(c) > first for c in chosen)
            and all(read_order(c) < first for c in outcome.positions)
        )

    return index, three_in_one_component(index, random.Random(7), late_errors_early_miscorrection)


def test_frame_decoder_miscorrection_needs_a_second_pass(codewords):
    index, errors = second_pass_errors()
    words = codewords[0]
    result = decode_frame(with_errors(words, errors))
    assert result.words == words
    assert result.passes == 2
    step, i, j = result.corrections[0]
    assert i == index and tuple(sorted((i, j))) not in errors
    assert decode_frame(with_errors(words, errors), pass_limit=1).uncorrectable
    assert decode_frame(with_errors(words, errors), read_cycles=22).uncorrectable
    assert not decode_frame(with_errors(words, errors), read_cycles=44).uncorrectable


def recorded_reads(monkeypatch):
    reads = []
    decode = component.decode

    def recording(index, syndrome):
        reads.append(index)
        return decode(index, syndrome)

    monkeypatch.setattr(component, "decode", recording)
    return reads


def uncorrectable_clique():
    rng = random.Random(8)
    while True:
        clique = rng.sample(range(256), 4)
        syndromes = [0] * 4
        for n, a in enumerate(clique):
            for b in clique:
                if b != a:
                    syndromes[n] ^= component.H[b]
        outcomes = [component.decode(c, s) for c, s in zip(clique, syndromes)]
        if all(o.kind == component.FAILURE for o in outcomes):
            return clique


def test_frame_decoder_reports_uncorrectable(codewords, monkeypatch):
    clique = uncorrectable_clique()
    errors = [(a, b) for a in clique for b in clique if a < b]
    words = codewords[0]
    reads = recorded_reads(monkeypatch)
    result = decode_frame(with_errors(words, errors))
    assert result.uncorrectable
    assert result.corrections == []
    assert result.passes == 0
    assert result.failures == sum(reads.count(c) for c in clique) == 4
    assert result.words == with_errors(words, errors)
    assert result.syndromes == frame_syndromes(result.words)


@pytest.mark.parametrize("decoders", [2, 3, 4])
def test_frame_decoder_read_order(codewords, monkeypatch, decoders):
    clique = uncorrectable_clique()
    received = with_errors(codewords[0], [(a, b) for a in clique for b in clique if a < b])
    reads = recorded_reads(monkeypatch)
    decode_frame(received, decoders, read_cycles=3)
    expected = [
        64 * s + order[t % len(order)]
        for t in range(3)
        for s in range(4)
        for order in schedule(decoders)
    ]
    assert reads == expected
    assert reads[:2 * decoders] == list(range(decoders)) + list(range(64, 64 + decoders))


def test_frame_decoder_pass_limit(codewords, monkeypatch):
    index, errors = second_pass_errors()
    received = with_errors(codewords[0], errors)
    reads = recorded_reads(monkeypatch)
    assert decode_frame(received, pass_limit=1).uncorrectable
    assert sorted(reads) == list(range(256))

    reads.clear()
    result = decode_frame(received, pass_limit=2)
    assert not result.uncorrectable
    assert result.passes == 2
    assert len(reads) > 256


# generated cases

def test_generated_cases_are_up_to_date():
    text = cases.CODEWORD_FILE.read_text(encoding="ascii")
    assert text == cases.render_codewords(cases.codewords())


def test_generated_cases_are_codewords():
    lines = cases.CODEWORD_FILE.read_text(encoding="ascii").splitlines()
    assert lines[0] == cases.TITLE
    data = lines[1:]
    assert len(data) == 128 * cases.CODEWORDS
    assert all(len(line) == 64 and set(line) <= set("0123456789abcdef") for line in data)
    for n in range(cases.CODEWORDS):
        words = [int(line, 16) for line in data[128 * n:128 * (n + 1)]]
        assert any(words)
        assert not any(frame_syndromes(words))
        assert all(bits >> layout.pad_position(w) & 1 == 0 for w, bits in enumerate(words))
