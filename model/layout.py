"""Frame layout: where each element {a, b} of the upper triangle travels and is stored."""

WORDS = 128
POSITIONS = 256
COMPONENTS = 256
SLICES = 4
BANK_BITS = POSITIONS // SLICES


def fold_index(x):
    return min(x, COMPONENTS - 1 - x)


def pad_position(word):
    return POSITIONS - 1 - word


def row_component(word, position):
    """Row component of a word position, or None for the pad bit."""
    low = word
    high = COMPONENTS - 1 - word
    if position == low:
        return high
    if position == high:
        return None
    if fold_index(position) > word:
        return low if position < 128 else high
    return high if position < 128 else low


def element_location(a, b):
    """Word and position that carry element {a, b}."""
    if a == b:
        raise ValueError(f"element {{{a}, {b}}} lies on the diagonal")
    fa = fold_index(a)
    fb = fold_index(b)
    if fa == fb:
        return fa, fa
    if (a < 128) == (b < 128):
        return min(fa, fb), b if fa < fb else a
    return max(fa, fb), a if fa < fb else b


def storage(a, b):
    """Bank (slice), SRAM address and data bit of element {a, b}."""
    word, position = element_location(a, b)
    return position // BANK_BITS, word, position % BANK_BITS


def elements():
    """Every element as (word, position, row, column), in word and position order."""
    for word in range(WORDS):
        for position in range(POSITIONS):
            row = ROWS[word][position]
            if row is not None:
                yield word, position, row, position


ROWS = [[row_component(w, p) for p in range(POSITIONS)] for w in range(WORDS)]
ELEMENT_COUNT = COMPONENTS * (COMPONENTS - 1) // 2
PAD_BITS = WORDS
