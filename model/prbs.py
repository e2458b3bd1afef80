# mode: (width, first tap, second tap)
GENERATORS = {0: (7, 6, 5), 1: (15, 14, 13), 2: (31, 30, 27)}

BITS_PER_CYCLE = 40


def prbs_bits(mode, seed, count):
    width, first, second = GENERATORS[mode]
    mask = (1 << width) - 1
    state = seed & mask
    bits = []
    for _ in range(count):
        new = ((state >> first) ^ (state >> second)) & 1
        state = ((state << 1) | new) & mask
        bits.append(new)
    return bits


def pattern_cycles(mode, seed, cycles):
    bits = prbs_bits(mode, seed, cycles * BITS_PER_CYCLE)
    words = []
    for cycle in range(cycles):
        word = 0
        for k in range(BITS_PER_CYCLE):
            word |= bits[cycle * BITS_PER_CYCLE + k] << k
        words.append(word)
    return words
