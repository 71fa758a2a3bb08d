"""Frames of 128 words of 256 bits, the frame decoder and the half-product codeword builder."""

from dataclasses import dataclass, field

from . import gf
from . import component
from .layout import COMPONENTS, ROWS, SLICES, WORDS, element_location

LOCAL_COMPONENTS = COMPONENTS // SLICES
MAX_PASSES = 64


def _set_bits(value):
    while value:
        low = value & -value
        yield low.bit_length() - 1
        value ^= low


def frame_syndromes(words):
    syndromes = [0] * COMPONENTS
    h = component.H
    for word, bits in enumerate(words):
        rows = ROWS[word]
        for position in _set_bits(bits):
            row = rows[position]
            if row is None:
                continue
            syndromes[row] ^= h[position]
            syndromes[position] ^= h[row]
    return syndromes


def components(words):
    """Bits of every component as a 256-bit value, bit k being position k."""
    rows = [0] * COMPONENTS
    for word, bits in enumerate(words):
        for position in _set_bits(bits):
            row = ROWS[word][position]
            if row is None:
                continue
            rows[row] |= 1 << position
            rows[position] |= 1 << row
    return rows


def flip(words, a, b):
    word, position = element_location(a, b)
    words[word] ^= 1 << position


def schedule(decoders):
    """Local components visited by each decoder of a slice, in order."""
    return [list(range(d, LOCAL_COMPONENTS, decoders)) for d in range(decoders)]


@dataclass
class DecodeResult:
    """Outcome of a frame decode, with the passes that decoder 0 had started by the last correction."""

    words: list
    syndromes: list
    corrections: list = field(default_factory=list)
    failures: int = 0
    reads: int = 0
    passes: int = 0

    @property
    def uncorrectable(self):
        return any(self.syndromes)


def decode_frame(words, decoders=3, pass_limit=0, read_cycles=None):
    """Decode a frame in the component schedule.

    Step t holds the reads that every decoder of every slice makes in window cycle t.
    They are taken in slice and then decoder order, and each correction flips its bit and
    folds into both syndromes before the next read. Decoding ends when every syndrome is
    zero, after read_cycles steps (MAX_PASSES passes of decoder 0 when None), or when a
    whole pass of every decoder has changed nothing. A decoder stops reading after
    pass_limit passes of its own list unless the limit is 0.
    """
    words = list(words)
    syndromes = frame_syndromes(words)
    lists = schedule(decoders)
    if read_cycles is None:
        read_cycles = MAX_PASSES * len(lists[0])
    result = DecodeResult(words, syndromes)
    h = component.H
    longest = max(len(order) for order in lists)
    quiet = 0
    step = 0

    while step < read_cycles and quiet < longest and any(syndromes):
        corrected = False
        for slice_index in range(SLICES):
            for order in lists:
                if pass_limit and step >= pass_limit * len(order):
                    continue
                i = slice_index * LOCAL_COMPONENTS + order[step % len(order)]
                outcome = component.decode(i, syndromes[i])
                if outcome.kind == component.FAILURE:
                    result.failures += 1
                for j in outcome.positions:
                    flip(words, i, j)
                    syndromes[i] ^= h[j]
                    syndromes[j] ^= h[i]
                    result.corrections.append((step, i, j))
                    corrected = True
        quiet = 0 if corrected else quiet + 1
        step += 1

    if result.corrections:
        result.reads = result.corrections[-1][0] + 1
    result.passes = -(-result.reads // len(lists[0]))
    return result


def _minimal_polynomial(power):
    conjugates = []
    k = power % gf.ORDER
    while k not in conjugates:
        conjugates.append(k)
        k = 2 * k % gf.ORDER
    coefficients = [1]
    for k in conjugates:
        root = gf.alpha(k)
        shifted = [0] + coefficients
        for n, c in enumerate(coefficients):
            shifted[n] ^= gf.multiply(c, root)
        coefficients = shifted
    if any(c > 1 for c in coefficients):
        raise ArithmeticError("minimal polynomial is not binary")
    return sum(c << n for n, c in enumerate(coefficients))


def _polynomial_product(a, b):
    product = 0
    for n in _set_bits(b):
        product ^= a << n
    return product


def _polynomial_remainder(value, divisor):
    degree = divisor.bit_length() - 1
    while value.bit_length() - 1 >= degree:
        value ^= divisor << (value.bit_length() - 1 - degree)
    return value


MINIMAL_1 = _minimal_polynomial(1)
MINIMAL_3 = _minimal_polynomial(3)
GENERATOR = _polynomial_product(MINIMAL_1, MINIMAL_3)
PARITY_BITS = GENERATOR.bit_length() - 1
MESSAGE_BITS = component.LENGTH - PARITY_BITS


def encode(message):
    """Systematic shortened BCH codeword: message in positions 18 to 255, parity below."""
    if message >> MESSAGE_BITS:
        raise ValueError("message wider than 238 bits")
    shifted = message << PARITY_BITS
    return shifted ^ _polynomial_remainder(shifted, GENERATOR)


def random_component(rng):
    return encode(rng.getrandbits(MESSAGE_BITS))


def symmetric_sum(pairs):
    """Rows of the sum of a b^T + b a^T over the pairs (a, b), as 256-bit values."""
    rows = [0] * COMPONENTS
    for a, b in pairs:
        for r in _set_bits(a):
            rows[r] ^= b
        for r in _set_bits(b):
            rows[r] ^= a
    return rows


def frame_from_rows(rows):
    """Upper triangle of a symmetric matrix as frame words, pad bits zero."""
    words = []
    for word in range(WORDS):
        bits = 0
        for position, row in enumerate(ROWS[word]):
            if row is not None and rows[row] >> position & 1:
                bits |= 1 << position
        words.append(bits)
    return words


def random_codeword(rng, pairs=128):
    pairs = [(random_component(rng), random_component(rng)) for _ in range(pairs)]
    return frame_from_rows(symmetric_sum(pairs))


def random_elements(rng, count):
    """Distinct elements {a, b} with a < b, drawn uniformly from the triangle."""
    chosen = set()
    while len(chosen) < count:
        a, b = sorted(rng.sample(range(COMPONENTS), 2))
        chosen.add((a, b))
    return sorted(chosen)


def with_errors(words, elements):
    words = list(words)
    for a, b in elements:
        flip(words, a, b)
    return words
