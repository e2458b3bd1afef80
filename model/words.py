COUNTER_SATURATION = 65535
BANK_WORDS = 256
QUADS = 10
GROUPS = 5
KINDS = ("left", "right", "center")

TYPE_RESULT = 0x1
TYPE_SUMMARY = 0x2
TYPE_DONE = 0x3


def field(code, valid):
    return (code & 0x7F) | (int(valid) << 7)


def lane_fields(outcome):
    return {
        "left": field(outcome.left, outcome.eye),
        "right": field(outcome.right, outcome.eye),
        "center": field(outcome.center, outcome.eye),
    }


def pack(values, width):
    word = 0
    for k, value in enumerate(values):
        word |= value << (width * k)
    return word


def counter_bank(step_errors):
    bank = [0] * BANK_WORDS
    for step, errors in enumerate(step_errors):
        for quad in range(QUADS):
            counts = [min(count, COUNTER_SATURATION) for count in errors[4 * quad:4 * quad + 4]]
            bank[step * QUADS + quad] = pack(counts, 16)
    return bank


def quad_word(fields, kind, quad):
    return pack([fields[lane][kind] for lane in range(4 * quad, 4 * quad + 4)], 8)


def group_word(fields, kind, group):
    return pack([fields[lane][kind] for lane in range(8 * group, 8 * group + 8)], 8)


def result_word(direction, kind, local_pc, quad, fields):
    return ((TYPE_RESULT << 60) | (direction << 59) | (KINDS.index(kind) << 57)
            | (local_pc << 54) | (quad << 50) | quad_word(fields, kind, quad))


def summary_word(direction, local_pc, best, vref_code, data_lanes, smallest, coarse, no_eye):
    return ((TYPE_SUMMARY << 60) | (direction << 59) | (local_pc << 54) | (best << 48)
            | (vref_code << 42) | (data_lanes << 36) | (smallest << 28)
            | (int(coarse) << 27) | (int(no_eye) << 26))


def done_word(local_pc, directions):
    return (TYPE_DONE << 60) | (local_pc << 54) | (directions << 32)


def result_stream(local_pc, directions):
    words = []
    for direction, result in directions:
        for group in range(GROUPS):
            for kind in KINDS:
                for quad in (2 * group, 2 * group + 1):
                    words.append(result_word(direction, kind, local_pc, quad, result.best_fields))
        words.append(result.summary)
    mask = sum(1 << direction for direction, _ in directions)
    words.append(done_word(local_pc, mask))
    return words
