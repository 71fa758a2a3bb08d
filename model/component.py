"""Component syndromes, packed as {S3, S1} in 18 bits, and the t = 2 component decoder."""

from dataclasses import dataclass

from . import gf

LENGTH = 256
FIELD_MASK = (1 << gf.DEGREE) - 1


def h(position):
    return gf.alpha(3 * position) << gf.DEGREE | gf.alpha(position)


H = [h(k) for k in range(LENGTH)]


def pack(s1, s3):
    return s3 << gf.DEGREE | s1


def unpack(syndrome):
    return syndrome & FIELD_MASK, syndrome >> gf.DEGREE


def syndrome(bits):
    """Syndrome of a 256-bit component, bit k being position k."""
    total = 0
    k = 0
    while bits:
        if bits & 1:
            total ^= H[k]
        bits >>= 1
        k += 1
    return total


@dataclass(frozen=True)
class Outcome:
    kind: str
    positions: tuple = ()
    reason: str = ""


NONE = "none"
ONE = "one"
TWO = "two"
FAILURE = "failure"

S1_ZERO = "s1_zero"
TRACE = "trace"
RANGE = "range"
DIAGONAL = "diagonal"


def _located(component, kind, positions):
    if any(p >= LENGTH for p in positions):
        return Outcome(FAILURE, reason=RANGE)
    if component in positions:
        return Outcome(FAILURE, reason=DIAGONAL)
    return Outcome(kind, tuple(sorted(positions)))


def decode(component, syndrome_value):
    """Decode one component. Positions are returned in ascending order."""
    s1, s3 = unpack(syndrome_value)
    if s1 == 0:
        if s3 == 0:
            return Outcome(NONE)
        return Outcome(FAILURE, reason=S1_ZERO)

    cube = gf.power(s1, 3)
    if s3 == cube:
        return _located(component, ONE, (gf.LOG[s1],))

    z = gf.solve_quadratic(gf.divide(s3 ^ cube, cube))
    if z is None:
        return Outcome(FAILURE, reason=TRACE)
    x1 = gf.multiply(s1, z)
    x2 = x1 ^ s1
    return _located(component, TWO, (gf.LOG[x1], gf.LOG[x2]))
