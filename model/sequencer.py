from dataclasses import dataclass

READ = 1
WRITE = 2


@dataclass(frozen=True)
class Grant:
    pc: int
    directions: int
    retrain: bool


class Sequencer:
    def __init__(self, pcs):
        self.pcs = pcs
        self.pending = [0] * pcs
        self.retrain = [False] * pcs
        self.training = set()
        self.last = pcs - 1

    def request(self, pcs, directions, retrain):
        for pc in pcs:
            self.pending[pc] |= directions
            self.retrain[pc] = retrain

    def queued(self, pc):
        return self.pending[pc] != 0

    def busy(self, pc):
        return self.queued(pc) or pc in self.training

    def idle(self):
        return not self.training and not any(self.pending)

    def next_pc(self):
        for offset in range(1, self.pcs + 1):
            pc = (self.last + offset) % self.pcs
            if self.pending[pc] and pc not in self.training:
                return pc
        return None

    def grant(self, max_active):
        grants = []
        while len(self.training) < max_active:
            pc = self.next_pc()
            if pc is None:
                break
            grants.append(Grant(pc, self.pending[pc], self.retrain[pc]))
            self.pending[pc] = 0
            self.training.add(pc)
            self.last = pc
        return grants

    def finish(self, pc):
        self.training.discard(pc)

    # a pending request keeps its own start, else the extra read run starts from the centers
    def extra_read(self, pc):
        if not self.pending[pc]:
            self.retrain[pc] = True
        self.pending[pc] |= READ
