from dataclasses import dataclass

LANES = 40


@dataclass(frozen=True)
class LaneEye:
    intervals: tuple = ()
    dead: bool = False
    noise: int = 0

    def passes(self, code):
        if self.dead:
            return False
        return any(left <= code <= right for left, right in self.intervals)


NO_EYE = LaneEye()


def eye(left, right, noise=0):
    return LaneEye(((left, right),), noise=noise)


def split_eye(first, second):
    return LaneEye((tuple(first), tuple(second)))


DEAD = LaneEye(dead=True)


class Phy:
    def __init__(self, pcs, steps):
        self.pcs = pcs
        self.steps = steps
        self.eyes = {}
        self.valid_low = set()

    def set(self, pc, direction, step, lane, lane_eye):
        if not 0 <= step < self.steps:
            raise ValueError(f"step {step} outside the table")
        self.eyes[(pc, direction, step, lane)] = lane_eye

    def set_all_steps(self, pc, direction, lane, lane_eye):
        for step in range(self.steps):
            self.set(pc, direction, step, lane, lane_eye)

    def lane_eye(self, pc, direction, step, lane):
        return self.eyes.get((pc, direction, step, lane), NO_EYE)

    def errors(self, pc, direction, step, lane, code, dwell):
        lane_eye = self.lane_eye(pc, direction, step, lane)
        if pc in self.valid_low or not lane_eye.passes(code):
            return 4 * dwell
        return lane_eye.noise

    def window(self, pc, direction, step, dwell):
        def probe(codes):
            return [self.errors(pc, direction, step, lane, code, dwell)
                    for lane, code in enumerate(codes)]
        return probe
