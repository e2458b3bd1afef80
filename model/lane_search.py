from dataclasses import dataclass

COARSE_CODES = (8, 24, 40, 56, 72, 88, 104, 120)
EDGE_PROBES = 7
TOP_CODE = 127
PROBE_SATURATION = 255


def probe_passes(errors, threshold):
    count = min(errors, PROBE_SATURATION)
    return count <= threshold and count < PROBE_SATURATION


@dataclass(frozen=True)
class LaneOutcome:
    start: int
    eye: bool
    left: int
    right: int
    center: int

    @property
    def width(self):
        return self.right - self.left + 1 if self.eye else 0

    @property
    def next_start(self):
        return self.center if self.eye else self.start


@dataclass(frozen=True)
class StepOutcome:
    lanes: tuple
    coarse: bool
    errors: tuple
    codes: tuple

    @property
    def probes(self):
        return len(self.codes)


class Lockstep:
    def __init__(self, starts, window, threshold):
        self.current = list(starts)
        self.errors = [0] * len(starts)
        self.codes = []
        self.window = window
        self.threshold = threshold

    def probe(self, codes):
        found = self.window(codes)
        for lane, errors in enumerate(found):
            self.errors[lane] += errors
        self.current = list(codes)
        self.codes.append(tuple(codes))
        return [probe_passes(errors, self.threshold) for errors in found]


def search_step(starts, window, threshold):
    lanes = range(len(starts))
    run = Lockstep(starts, window, threshold)

    # start probe
    started = run.probe(list(starts))
    origin = [starts[lane] if started[lane] else None for lane in lanes]
    coarse = not all(started)

    # coarse scan
    if coarse:
        for code in COARSE_CODES:
            codes = [run.current[lane] if started[lane] else code for lane in lanes]
            passed = run.probe(codes)
            for lane in lanes:
                if origin[lane] is None and passed[lane]:
                    origin[lane] = code

    # left edge
    low = [0 for lane in lanes]
    high = [origin[lane] if origin[lane] is not None else 0 for lane in lanes]
    for _ in range(EDGE_PROBES):
        active = [origin[lane] is not None and low[lane] < high[lane] for lane in lanes]
        codes = [(low[lane] + high[lane]) // 2 if active[lane] else run.current[lane]
                 for lane in lanes]
        passed = run.probe(codes)
        for lane in lanes:
            if not active[lane]:
                continue
            if passed[lane]:
                high[lane] = codes[lane]
            else:
                low[lane] = codes[lane] + 1
    left = high

    # right edge
    low = [origin[lane] if origin[lane] is not None else 0 for lane in lanes]
    high = [TOP_CODE for lane in lanes]
    for _ in range(EDGE_PROBES):
        active = [origin[lane] is not None and low[lane] < high[lane] for lane in lanes]
        codes = [(low[lane] + high[lane] + 1) // 2 if active[lane] else run.current[lane]
                 for lane in lanes]
        passed = run.probe(codes)
        for lane in lanes:
            if not active[lane]:
                continue
            if passed[lane]:
                low[lane] = codes[lane]
            else:
                high[lane] = codes[lane] - 1
    right = low

    # center probe
    center = [(left[lane] + right[lane]) // 2 for lane in lanes]
    codes = [center[lane] if origin[lane] is not None else run.current[lane] for lane in lanes]
    passed = run.probe(codes)

    outcomes = []
    for lane in lanes:
        start = starts[lane]
        if origin[lane] is not None and passed[lane]:
            outcomes.append(LaneOutcome(start, True, left[lane], right[lane], center[lane]))
        else:
            outcomes.append(LaneOutcome(start, False, start, start, start))
    return StepOutcome(tuple(outcomes), coarse, tuple(run.errors), tuple(run.codes))
