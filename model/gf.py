"""Arithmetic in GF(2^9) built on x^9 + x^4 + 1, with element bit b the coefficient of alpha^b."""

DEGREE = 9
POLYNOMIAL = 0x211
ORDER = (1 << DEGREE) - 1


def _tables():
    exp = [0] * (2 * ORDER)
    log = [None] * (1 << DEGREE)
    value = 1
    for k in range(ORDER):
        exp[k] = value
        exp[k + ORDER] = value
        log[value] = k
        value <<= 1
        if value >> DEGREE:
            value ^= POLYNOMIAL
    return exp, log


# exp is doubled so that a sum of two logarithms needs no reduction
EXP, LOG = _tables()


def alpha(k):
    return EXP[k % ORDER]


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^9)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def divide(a, b):
    return multiply(a, inverse(b))


def power(a, n):
    if a == 0:
        return 0 if n else 1
    return EXP[(LOG[a] * n) % ORDER]


def trace(a):
    total = 0
    square = a
    for _ in range(DEGREE):
        total ^= square
        square = multiply(square, square)
    return total


def half_trace(a):
    total = 0
    term = a
    for _ in range((DEGREE + 1) // 2):
        total ^= term
        term = multiply(multiply(term, term), multiply(term, term))
    return total


def solve_quadratic(c):
    """Return one root z of z^2 + z = c (the other is z + 1), or None when Tr(c) = 1."""
    if trace(c):
        return None
    return half_trace(c)
