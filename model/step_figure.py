LANES_PER_BYTE = 10


def data_widths(widths):
    kept = []
    for first in range(0, len(widths), LANES_PER_BYTE):
        byte = list(widths[first:first + LANES_PER_BYTE])
        byte.remove(min(byte))
        kept.extend(byte)
    return kept


def step_figure(widths):
    open_widths = [width for width in data_widths(widths) if width > 0]
    return (len(open_widths), min(open_widths) if open_widths else 0)


def best_step(figures):
    best = 0
    for step, figure in enumerate(figures):
        if figure > figures[best]:
            best = step
    return best
