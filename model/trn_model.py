from dataclasses import dataclass

from lane_search import search_step
from phy import LANES
from registers import REGISTER_MAP, Registers
from repair import judge_pc, narrow_mask, stored_lanes
from sequencer import READ, WRITE, Sequencer
from step_figure import best_step, step_figure
from words import BANK_WORDS, counter_bank, group_word, lane_fields, result_stream, summary_word

OK = 0x0
BUSY = 0x1
BAD = 0x2

DIRECTIONS = (0, 1)
TRAINED_WORDS = 164
VREF_WORD = 160
REPAIR_WORDS = 128
LOG_WORDS = 256
READ_ONLY = (0x000, 0x001, 0x00E)


@dataclass(frozen=True)
class DirectionResult:
    direction: int
    steps: tuple
    figures: tuple
    best: int
    vref_code: int
    best_fields: tuple
    last_fields: tuple
    counters: tuple
    summary: int
    narrow: int

    @property
    def widths(self):
        return [lane.width for lane in self.steps[self.best].lanes]

    @property
    def probes(self):
        return sum(step.probes for step in self.steps)


def train_direction(phy, registers, pc, direction, starts, other=0):
    steps = []
    for step in range(registers.vref_steps):
        window = phy.window(pc, direction, step, registers.dwell)
        outcome = search_step(starts, window, registers.threshold)
        steps.append(outcome)
        starts = [lane.next_start for lane in outcome.lanes]

    figures = tuple(step_figure([lane.width for lane in step.lanes], registers.min_width, other)
                    for step in steps)
    best = best_step(figures)
    best_widths = [lane.width for lane in steps[best].lanes]
    no_eye = not any(lane.eye for step in steps for lane in step.lanes)
    data_lanes, smallest = figures[best]
    summary = summary_word(direction, pc % 8, best, registers.vref_code(best), data_lanes,
                           smallest, steps[best].coarse, no_eye)
    return DirectionResult(
        direction=direction,
        steps=tuple(steps),
        figures=figures,
        best=best,
        vref_code=registers.vref_code(best),
        best_fields=tuple(lane_fields(lane) for lane in steps[best].lanes),
        last_fields=tuple(lane_fields(lane) for lane in steps[-1].lanes),
        counters=tuple(counter_bank([step.errors for step in steps])),
        summary=summary,
        narrow=narrow_mask(best_widths, registers.min_width),
    )


@dataclass(frozen=True)
class Run:
    pc: int
    directions: int
    from_trained: bool
    mask: int | None
    results: tuple
    repairs: tuple
    log: tuple
    stream: tuple
    duration: int


def direction_list(directions):
    return [direction for direction, bit in zip(DIRECTIONS, (READ, WRITE)) if directions & bit]


def pcs_of(mask, pcs):
    return [pc for pc in range(pcs) if mask >> pc & 1]


class Engine:
    def __init__(self, phy, registers, pcs=32):
        self.phy = phy
        self.pcs = pcs
        self.registers = registers
        self.sequencer = Sequencer(pcs)

        # partition banks
        self.best = {}
        self.last = {}
        self.summary = {}
        self.counters = {}

        # top memories
        self.trained_words = {direction: [None] * VREF_WORD for direction in DIRECTIONS}
        self.trained_vref = {direction: [None] * pcs for direction in DIRECTIONS}
        # Vref valid bits: None until the direction is first granted (undefined since power-up),
        # False from a grant of the direction, True once its summary is written
        self.vref_valid = {direction: [None] * pcs for direction in DIRECTIONS}
        self.repair_map = [None] * REPAIR_WORDS
        self.fail_log = [None] * LOG_WORDS
        self.log_entries = []
        self.fail_count = 0
        self.trained = 0

        # what the PHY holds
        self.phy_codes = {}
        self.phy_vref = {}
        self.phy_repair = {}

        self.time = 0
        self.running = {}
        self.grants = []
        self.finished = []
        self.checkpoints = []

    # requests

    def write_register(self, address, value):
        if address in READ_ONLY or address not in REGISTER_MAP:
            return BAD
        name, lowest, highest = REGISTER_MAP[address]
        if not lowest <= value <= highest:
            return BAD
        if address != 0x002 and not self.sequencer.idle():
            return BUSY
        self.registers = self.registers.changed(**{name: value})
        self.grant()
        return OK

    def status(self):
        busy = sum(1 << pc for pc in range(self.pcs) if self.sequencer.busy(pc))
        return busy | (self.trained << 32)

    def train(self):
        self.sequencer.request(range(self.pcs), READ | WRITE, False)
        self.grant()
        return OK

    def retrain(self, mask, directions):
        if mask == 0 or directions == 0:
            return BAD
        self.sequencer.request(pcs_of(mask, self.pcs), directions, True)
        self.grant()
        return OK

    def restore(self, mask, options):
        if mask == 0 or options == 0:
            return BAD
        pcs = pcs_of(mask, self.pcs)
        if any(self.sequencer.busy(pc) for pc in pcs):
            return BUSY
        valid = [self.vref_valid[direction][pc] for pc in pcs for direction in direction_list(options & 3)]
        if False in valid:
            return BAD
        if None in valid:
            raise ValueError("restore of a direction whose Vref valid bit is undefined since power-up")
        for pc in pcs:
            for direction in direction_list(options & 3):
                words = self.trained_words[direction][5 * pc:5 * pc + 5]
                vref = self.trained_vref[direction][pc]
                if None in words or vref is None:
                    raise ValueError(f"restore of PC {pc} from an unwritten word")
                self.phy_codes[(pc, direction)] = [
                    words[lane // 8] >> (8 * (lane % 8)) & 0x7F for lane in range(LANES)]
                self.phy_vref[(pc, direction)] = vref & 0x3F
            if options & 4:
                for byte in range(4 * pc, 4 * pc + 4):
                    self.phy_repair[byte] = repair_from_word(self.repair_map[byte])
            self.trained |= 1 << pc
        return OK

    def core_reset(self):
        # a run in flight is cut before any of its result words reach the top
        for _, _, run in self.running.values():
            self.cut(run)
        self.running = {}
        self.registers = Registers()
        self.sequencer = Sequencer(self.pcs)
        self.trained = 0
        self.fail_count = 0

    def wait_idle(self):
        while self.running:
            self.finish_next()

    def wait_started(self, pc):
        while pc not in self.running:
            if not self.running:
                raise ValueError(f"PC {pc} is never granted")
            self.finish_next()

    def checkpoint(self):
        self.wait_idle()
        self.checkpoints.append({pc: list(self.counters.get(pc, [0] * BANK_WORDS))
                                 for pc in range(self.pcs)})

    # runs

    def grant(self):
        for grant in self.sequencer.grant(self.registers.max_active):
            for direction in direction_list(grant.directions):
                self.vref_valid[direction][grant.pc] = False
            from_trained = grant.retrain and bool(self.trained >> grant.pc & 1)
            mask = None
            if grant.directions != READ | WRITE:
                mask = self.mask(grant.pc, grant.directions)
            run = self.train_run(grant.pc, grant.directions, from_trained, mask)
            self.running[grant.pc] = (self.time + run.duration, len(self.grants), run)
            self.grants.append(run)

    # The MASK ahead of a run of one direction: the other direction's stored lanes where its
    # Vref valid bit is set, none where it is clear.
    def mask(self, pc, directions):
        other = 1 if directions == READ else 0
        valid = self.vref_valid[other][pc]
        if valid is None:
            raise ValueError(f"PC {pc}: a run of one direction while the other direction's Vref "
                             "valid bit is undefined since power-up")
        if not valid:
            return 0
        words = self.repair_map[4 * pc:4 * pc + 4]
        if None in words:
            raise ValueError(f"PC {pc}: a Vref valid bit set over unwritten repair_map words")
        return stored_lanes(words, other)

    def start_codes(self, pc, direction, from_trained):
        if not from_trained:
            return [self.registers.start_code] * LANES
        if (pc, direction) not in self.best:
            raise ValueError(f"retrain of PC {pc} from an unwritten result bank")
        return [center & 0x7F if center & 0x80 else self.registers.start_code
                for center in (fields["center"] for fields in self.best[(pc, direction)])]

    def train_run(self, pc, directions, from_trained, mask):
        registers = self.registers

        # read of a run of both directions ranks alone, and write on read's best-step lanes
        other = mask or 0
        results = []
        for direction in direction_list(directions):
            starts = self.start_codes(pc, direction, from_trained)
            result = train_direction(self.phy, registers, pc, direction, starts, other)
            results.append((direction, result))
            other = result.narrow
        widths = {direction: result.widths for direction, result in results}

        # Only the PC's own runs write its repair_map words and Vref valid bits, and it has one
        # run at a time, so the mapper at the run's end reads the lanes of the grant's mask.
        repairs, log = judge_pc(pc, widths, registers.min_width, mask or 0)
        window = registers.settle + registers.dwell + 5
        duration = sum(registers.pat_latency + result.probes * window for _, result in results)
        return Run(pc, directions, from_trained, mask, tuple(results), tuple(repairs), tuple(log),
                   tuple(result_stream(pc % 8, results)), duration + 64)

    def finish_next(self):
        pc = min(self.running, key=lambda key: self.running[key][:2])
        end, _, run = self.running.pop(pc)
        self.time = end
        self.apply(run)
        self.sequencer.finish(pc)
        if run.directions == READ | WRITE and any(repair.unrepairable for repair in run.repairs):
            self.sequencer.extra_read(pc)
        self.finished.append(run)
        self.grant()

    def apply(self, run):
        pc = run.pc
        for direction, result in run.results:
            self.best[(pc, direction)] = result.best_fields
            self.last[(pc, direction)] = result.last_fields
            self.summary[(pc, direction)] = result.summary
            self.counters[pc] = list(result.counters)
            for group in range(5):
                self.trained_words[direction][5 * pc + group] = group_word(
                    result.best_fields, "center", group)
            self.trained_vref[direction][pc] = result.vref_code
            self.vref_valid[direction][pc] = True
            self.phy_codes[(pc, direction)] = [fields["center"] & 0x7F
                                               for fields in result.best_fields]
            self.phy_vref[(pc, direction)] = result.vref_code

        for byte, repair in enumerate(run.repairs):
            word = repair.map_word()
            self.repair_map[4 * pc + byte] = word
            self.phy_repair[4 * pc + byte] = repair_from_word(word)

        for entry in run.log:
            self.fail_log[self.fail_count % LOG_WORDS] = entry
            self.fail_count = (self.fail_count + 1) % 2**16
            self.log_entries.append(entry)
        self.trained |= 1 << pc

    def cut(self, run):
        # The top's memories keep the words of the direction's earlier run, and its Vref valid
        # bit stays clear from the grant. The partition's banks and the PHY's codes and Vref of
        # the run's directions are left as the run's probes left them, which the model does not
        # follow, so they are undefined.
        pc = run.pc
        for direction, _ in run.results:
            self.best.pop((pc, direction), None)
            self.last.pop((pc, direction), None)
            self.summary.pop((pc, direction), None)
            self.phy_codes[(pc, direction)] = None
            self.phy_vref[(pc, direction)] = None
        self.counters.pop(pc, None)

    # top memory words

    def trained_memory(self, direction):
        words = list(self.trained_words[direction])
        for word in range(4):
            vref = self.trained_vref[direction][8 * word:8 * word + 8]
            valid = self.vref_valid[direction][8 * word:8 * word + 8]
            if None in vref or None in valid or len(vref) < 8:
                words.append(None)
            else:
                words.append(sum((code | valid[k] << 7) << (8 * k) for k, code in enumerate(vref)))
        return words


def repair_from_word(word):
    enabled = bool(word >> 31 & 1)
    return (enabled, word >> 26 & 0xF if enabled else 0)
