from repair import LANES_PER_BYTE, SPARE, narrow_mask


def data_widths(widths, min_width, other):
    union = narrow_mask(widths, min_width) | other
    kept = []
    for first in range(0, len(widths), LANES_PER_BYTE):
        byte = union >> first
        narrow = [lane for lane in range(SPARE) if byte >> lane & 1]
        lanes = widths[first:first + SPARE]

        # healthy byte leaves out the spare
        if not narrow:
            kept.extend(lanes)

        # repairable byte: the spare takes the narrow lane's place
        elif len(narrow) == 1 and not byte >> SPARE & 1:
            kept.extend(width for lane, width in enumerate(lanes) if lane != narrow[0])
            kept.append(widths[first + SPARE])

        # unrepairable byte: its narrow lanes count without an eye
        else:
            kept.extend(0 if byte >> lane & 1 else width for lane, width in enumerate(lanes))
    return kept


def step_figure(widths, min_width, other=0):
    open_widths = [width for width in data_widths(widths, min_width, other) if width > 0]
    return (len(open_widths), min(open_widths) if open_widths else 0)


def best_step(figures):
    best = 0
    for step, figure in enumerate(figures):
        if figure > figures[best]:
            best = step
    return best
