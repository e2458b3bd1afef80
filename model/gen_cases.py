import random
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from phy import DEAD, LANES, NO_EYE, Phy, eye, split_eye
from prbs import pattern_cycles
from registers import CONFIG_ORDER, Registers, address_of
from repair import SPARE
from sequencer import READ, WRITE
from trn_model import Engine, pcs_of
from words import BANK_WORDS, QUADS

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

SEND = 0
CORE_RESET = 1
CHECKPOINT = 2
SCRAMBLE = 3

IDLE = 0
AFTER_RESPONSE = 1
AFTER_START = 2

OPCODES = {"REG_WR": 0x1, "TRAIN": 0x4, "RETRAIN": 0x5, "RESTORE": 0x6}
ALL_PCS = 0xFFFFFFFF
PATTERN_CYCLES = 64


@dataclass
class Request:
    action: int
    when: int
    opcode: int = 0
    address: int = 0
    data: int = 0


def register_write(name, value, when=IDLE):
    return Request(SEND, when, OPCODES["REG_WR"], address_of(name), value)


def train(when=IDLE):
    return Request(SEND, when, OPCODES["TRAIN"])


def retrain(mask, directions, when=IDLE):
    return Request(SEND, when, OPCODES["RETRAIN"], data=directions << 32 | mask)


def restore(mask, options, when=IDLE):
    return Request(SEND, when, OPCODES["RESTORE"], data=options << 32 | mask)


def core_reset():
    return Request(CORE_RESET, IDLE)


def checkpoint():
    return Request(CHECKPOINT, IDLE)


def scramble(seed):
    return Request(SCRAMBLE, IDLE, data=seed)


@dataclass
class Case:
    name: str
    registers: Registers
    phy: Phy
    requests: list = field(default_factory=lambda: [train(), checkpoint()])
    read_counters: tuple = ()
    read_results: tuple = ()
    read_summaries: tuple = ()
    ignored_masks: dict = field(default_factory=dict)


# eye builders

def clipped_eye(center, width):
    left = max(0, min(127 - width + 1, round(center - width / 2)))
    return eye(left, left + width - 1)


def realistic(phy, rng, pcs=None, centers=(50, 78)):
    for pc in pcs if pcs is not None else range(phy.pcs):
        for direction in (0, 1):
            for lane in range(LANES):
                center = rng.uniform(*centers)
                slope = rng.uniform(-5, 5)
                width = rng.randint(28, 60)
                peak = rng.uniform(0, phy.steps - 1)
                shrink = rng.uniform(2, 6)
                for step in range(phy.steps):
                    step_width = max(20, round(width - shrink * abs(step - peak)))
                    phy.set(pc, direction, step, lane,
                            clipped_eye(center + slope * (step - peak), step_width))


def fill(phy, pc, direction, step, lane_eye):
    for lane in range(LANES):
        phy.set(pc, direction, step, lane, lane_eye)


# lane patterns shared by several cases

EYE_SHAPES = {
    5: eye(70, 110),
    12: split_eye((20, 33), (64, 70)),
    23: eye(10, 20),
    31: eye(0, 70),
    36: eye(120, 127),
    39: eye(0, 127),
}

# per step: the eye of every lane, then lanes that differ from it
STEP_RANKINGS = {
    "lanes_first": [(NO_EYE, {0: eye(40, 89), 1: eye(40, 89)}), (eye(50, 79), {}),
                    (eye(52, 77), {})],
    "tie": [(eye(45, 79), {}), (eye(50, 84), {}), (eye(47, 76), {})],
    "narrowest_of_ten": [(eye(52, 76), {}), (eye(44, 84), {3: eye(58, 69), 9: eye(59, 68)}),
                         (eye(44, 83), {})],
}


def eye_shapes(phy, pc, directions):
    for direction in directions:
        for lane, lane_eye in EYE_SHAPES.items():
            phy.set_all_steps(pc, direction, lane, lane_eye)


def step_ranking(phy, pc, name, steps):
    for step, (fill_eye, lanes) in enumerate(STEP_RANKINGS[name][step] for step in steps):
        for direction in (0, 1):
            fill(phy, pc, direction, step, fill_eye)
            for lane, lane_eye in lanes.items():
                phy.set(pc, direction, step, lane, lane_eye)


def noisy_lanes(phy, rng, pc, steps):
    for direction in (0, 1):
        for lane in rng.sample(range(LANES), 4):
            for step in range(steps):
                base = phy.lane_eye(pc, direction, step, lane)
                phy.set(pc, direction, step, lane,
                        eye(*base.intervals[0], noise=rng.randint(1, 6)))


def both_directions(phy, pc, lanes):
    for direction in (0, 1):
        for lane, lane_eye in lanes.items():
            phy.set_all_steps(pc, direction, lane, lane_eye)


# cases the partition testbench reads

def workload_case(name, pcs, seed, pattern, dwell=32, steps=3, centers=(50, 78)):
    rng = random.Random(seed)
    phy = Phy(pcs, steps)
    realistic(phy, rng, centers=centers)
    narrow = [(1, 0, 14), (6, 1, 3), (pcs - 1, 0, 27), (pcs // 2, 1, 38), (pcs // 2 + 1, 0, 9)]
    for pc, direction, lane in narrow:
        width = rng.randint(6, 10)
        phy.set_all_steps(pc, direction, lane, clipped_eye(64, width))
    mode, pattern_seed = pattern
    registers = Registers(dwell=dwell, vref_steps=steps, vref_start=20, vref_inc=4,
                          pat_mode=mode, pat_seed=pattern_seed, max_active=32)
    return Case(name, registers, phy)


def counts_case():
    rng = random.Random(11)
    phy = Phy(32, 3)
    realistic(phy, rng)
    for pc in range(32):
        noisy_lanes(phy, rng, pc, 3)
    for pc in range(0, 32, 4):
        phy.set_all_steps(pc, pc // 4 % 2, rng.randrange(LANES), DEAD)
    registers = Registers(dwell=32, settle=24, threshold=4, vref_steps=3, vref_start=5,
                          vref_inc=7, pat_mode=0, pat_seed=0x3B, pat_latency=6)
    requests = [train(), checkpoint(), retrain(ALL_PCS, READ), checkpoint()]
    return Case("counts", registers, phy, requests)


def best_step_case():
    rng = random.Random(12)
    phy = Phy(32, 3)
    realistic(phy, rng)
    for name, pcs in (("lanes_first", (0, 17)), ("tie", (1, 26)), ("narrowest_of_ten", (2, 11))):
        for pc in pcs:
            step_ranking(phy, pc, name, range(3))
    registers = Registers(vref_steps=3, vref_start=40, vref_inc=5, min_width=20,
                          pat_mode=1, pat_seed=0x1234)
    return Case("best_step", registers, phy)


def eyes_case():
    rng = random.Random(13)
    phy = Phy(32, 2)
    realistic(phy, rng)
    for pc, directions in ((0, (0, 1)), (13, (0,)), (22, (1,))):
        eye_shapes(phy, pc, directions)
    registers = Registers(vref_steps=2, vref_start=33, vref_inc=9, pat_seed=0x2468ACE)
    return Case("eyes", registers, phy)


def threshold_case(name, threshold, dwell, lanes):
    rng = random.Random(15 + threshold)
    phy = Phy(32, 2)
    realistic(phy, rng)
    for pc in (0, 19):
        both_directions(phy, pc, lanes)
    registers = Registers(dwell=dwell, threshold=threshold, vref_steps=2, vref_start=20,
                          vref_inc=11)
    return Case(name, registers, phy)


def valid_low_case():
    rng = random.Random(16)
    phy = Phy(32, 2)
    realistic(phy, rng)
    phy.valid_low.update({3, 17})
    registers = Registers(vref_steps=2, vref_start=2, vref_inc=30, pat_seed=0x0F0F0F0F)
    return Case("valid_low", registers, phy)


# read eyes of a PC whose lane 0 has two intervals at step 0 and a wide eye later
def split_eye_retrain(phy, pc, steps):
    fills = [eye(55, 74), eye(50, 79), eye(52, 77)]
    for step in range(steps):
        fill(phy, pc, 0, step, fills[step])
        phy.set(pc, 0, step, 0, eye(60, 90) if step else split_eye((20, 33), (64, 70)))


def retrain_case():
    rng = random.Random(17)
    phy = Phy(32, 3)
    realistic(phy, rng)
    split_eye_retrain(phy, 5, 3)
    registers = Registers(vref_steps=3, vref_start=12, vref_inc=3, pat_seed=0x3C5A7E1)
    requests = [
        train(),
        register_write("max_active", 1),
        retrain(1 << 5 | 1 << 9 | 1 << 20, READ, AFTER_RESPONSE),
        retrain(1 << 5, WRITE, AFTER_START),
        retrain(1 << 20, READ, AFTER_RESPONSE),
        checkpoint(),
    ]
    return Case("retrain", registers, phy, requests)


def saturation_case():
    rng = random.Random(19)
    phy = Phy(32, 1)
    realistic(phy, rng)
    phy.valid_low.add(6)
    for direction in (0, 1):
        phy.set_all_steps(25, direction, 17, DEAD)
    registers = Registers(dwell=683, vref_steps=1, vref_start=31, pat_seed=0x1)
    return Case("saturation", registers, phy)


# Each sweep step leaves four of lanes 0 to 8 of every byte without an eye, and each spare has no
# eye at one step. Every byte is then unrepairable with five data lanes open, so all steps have 20
# data lanes with an eye and one eyeless lane counted as open changes the best step or its
# summary. The position is the lane of the byte shifted by PC and byte.
SWEEP_DEAD = ({0, 1, 2, 3}, {4, 5, 6, 7}, {8, 0, 1, 2})


def sweep_case():
    steps = len(SWEEP_DEAD)
    phy = Phy(8, steps)
    registers = Registers(vref_steps=steps, vref_start=7, vref_inc=23, pat_mode=1,
                          pat_seed=0x5A3C)
    for pc in range(8):
        for direction in (0, 1):
            best = (pc + 1) % steps
            starts = [registers.start_code] * LANES
            for step in range(steps):
                base = 30 if step == best else 18 + (step + pc) % 4
                for lane in range(LANES):
                    byte, slot = divmod(lane, 10)
                    if slot == SPARE:
                        position = None
                        eyeless = step == (pc + byte) % steps
                    else:
                        position = (slot - pc - byte) % SPARE
                        eyeless = position in SWEEP_DEAD[step]
                    if eyeless:
                        phy.set(pc, direction, step, lane, DEAD if lane % 2 else NO_EYE)
                        continue
                    width = base + (7 * lane + 3 * step + direction) % 6
                    start = starts[lane]

                    # positions 3 and 7 keep their start code at the last step
                    if position in (3, 7) and step == steps - 1:
                        left = min(max(0, start - width // 3), 128 - width)
                    else:
                        rotation = (3 * lane + 5 * step + pc + 4 * direction) % 8
                        for k in range(8):
                            left = 2 + 13 * ((rotation + k) % 8)
                            if left + width <= 128 and not left <= start < left + width:
                                break
                    phy.set(pc, direction, step, lane, eye(left, left + width - 1))
                    starts[lane] = left + (width - 1) // 2
    return Case("sweep", registers, phy)


# shared spare: every lane of the PC at one width, then lanes of one byte that differ

def span(width):
    left = 64 - width // 2
    return eye(left, left + width - 1)


def spare_step(phy, pc, direction, step, width, lanes=None, byte=0):
    for lane in range(LANES):
        phy.set(pc, direction, step, lane, span(width))
    for lane, lane_width in (lanes or {}).items():
        phy.set(pc, direction, step, 10 * byte + lane, span(lane_width) if lane_width else NO_EYE)


def both_steps(phy, pc, direction, width, lanes=None, byte=0):
    for step in range(2):
        spare_step(phy, pc, direction, step, width, lanes, byte)


# read leaves lane 3 narrow; write has lane 5 narrow at step 0 and lane 3 at step 1
def stored_read_lanes(phy, pc, byte):
    both_steps(phy, pc, 0, 30, {3: 8}, byte)
    spare_step(phy, pc, 1, 0, 30, {5: 8}, byte)
    spare_step(phy, pc, 1, 1, 30, {3: 8}, byte)


# lane 4 just above MIN_WIDTH among wide lanes, then every lane a little wider than lane 4
def healthy_byte(phy, pc, min_width):
    for direction in (0, 1):
        spare_step(phy, pc, direction, 0, min_width + 8, {4: min_width + 1})
        spare_step(phy, pc, direction, 1, min_width + 4)


def narrow_spare_and_lane(phy, pc):
    for direction in (0, 1):
        spare_step(phy, pc, direction, 0, 41, {3: 12, 9: 10})
        spare_step(phy, pc, direction, 1, 40)


# lane 2 of every byte narrow at the wide step, so a mask of lane 6 would move the choice
def boot_ranking(phy, pc, min_width):
    for direction in (0, 1):
        spare_step(phy, pc, direction, 0, 30)
        for byte in range(4):
            phy.set(pc, direction, 0, 10 * byte + 2, span(8))
        spare_step(phy, pc, direction, 1, min_width + 2)


def extra_read(phy, pc, byte):
    spare_step(phy, pc, 0, 0, 30, {3: 8}, byte)
    spare_step(phy, pc, 0, 1, 24)
    both_steps(phy, pc, 1, 30, {5: 8}, byte)


def unrepairable_write(phy, pc, byte, lane_eight):
    both_steps(phy, pc, 0, 30, {3: 8, 5: 0}, byte)
    spare_step(phy, pc, 1, 0, 30, {8: lane_eight}, byte)
    spare_step(phy, pc, 1, 1, 30, {8: lane_eight, 3: 0}, byte)


# at MIN_WIDTH 20 read keeps step 0 only if lane 3 at 15 is narrow
def fifteen_code_lane(phy, pc):
    spare_step(phy, pc, 0, 0, 30, {3: 15, 9: 25})
    spare_step(phy, pc, 0, 1, 22)
    spare_step(phy, pc, 1, 0, 30, {3: 40, 6: 22})
    spare_step(phy, pc, 1, 1, 26)


LANE_SIX = sum(1 << (10 * byte + 6) for byte in range(4))


def spare_partition_case():
    rng = random.Random(24)
    phy = Phy(8, 2)
    realistic(phy, rng, pcs=(7,))
    stored_read_lanes(phy, 0, 1)
    healthy_byte(phy, 1, 20)
    narrow_spare_and_lane(phy, 2)
    boot_ranking(phy, 3, 20)
    extra_read(phy, 4, 2)
    unrepairable_write(phy, 5, 3, 28)
    fifteen_code_lane(phy, 6)
    registers = Registers(vref_steps=2, vref_start=14, vref_inc=17, min_width=20, pat_mode=1,
                          pat_seed=0x6D1)
    requests = [
        train(),
        checkpoint(),
        retrain(1 << 0 | 1 << 5, WRITE),
        checkpoint(),
    ]
    return Case("spare_partition", registers, phy, requests, ignored_masks={3: LANE_SIX})


# cases of the top testbench, several findings on the PCs of one training

def top_workload_case():
    case = workload_case("workload", 32, 1, (2, 0x5A5A5A5), dwell=200, steps=1, centers=(52, 76))
    return replace(case, read_counters=(1,), read_summaries=(1, 6, 31))


def wide_writes(phy, pc, flip):
    # spans of 64 and up in the write direction; the two PCs of a pair differ in each low bit
    for lane in range(LANES):
        low = (lane * 23 + 11) % 63
        span = 64 + (low ^ 63 if flip else low)
        left = 63 - span // 2
        phy.set_all_steps(pc, 1, lane, eye(left, left + span))


def search_case():
    rng = random.Random(21)
    phy = Phy(32, 2)
    realistic(phy, rng)
    for name, pcs, steps in (("lanes_first", (0, 17), (0, 1)), ("tie", (1, 26), (0, 1)),
                             ("narrowest_of_ten", (2, 11), (1, 2))):
        for pc in pcs:
            step_ranking(phy, pc, name, steps)
    for pc, directions in ((4, (0, 1)), (13, (0,)), (22, (1,))):
        eye_shapes(phy, pc, directions)
    split_eye_retrain(phy, 5, 2)
    for pc in (3, 8, 14, 20, 29, 31):
        noisy_lanes(phy, rng, pc, 2)
    for pc, direction in ((8, 0), (20, 1), (31, 0)):
        phy.set_all_steps(pc, direction, rng.randrange(LANES), DEAD)
    for pc, flip in ((9, False), (10, True), (18, False), (19, True)):
        wide_writes(phy, pc, flip)
    registers = Registers(threshold=4, vref_steps=2, vref_start=5, vref_inc=7, pat_mode=0,
                          pat_seed=0x3B, pat_latency=6)

    # with every lane narrow, each lane's write width reaches the fail log
    requests = [train(), checkpoint(), retrain(1 << 5 | 1 << 8 | 1 << 31, READ), checkpoint(),
                register_write("min_width", 128), retrain(0x000C0600, WRITE), checkpoint()]
    return Case("search", registers, phy, requests, read_counters=(8,), read_results=(4,),
                read_summaries=(0, 2, 5, 13, 17, 22))


def service_case():
    rng = random.Random(22)
    phy = Phy(32, 1)
    realistic(phy, rng)

    # repairs: one byte repaired, two unrepairable and a narrow spare alone
    for pc in (0, 30):
        both_directions(phy, pc, {4: eye(60, 67), 11: eye(61, 66), 16: NO_EYE, 23: eye(60, 69),
                                  29: eye(61, 66), 39: eye(60, 69)})
    phy.set_all_steps(1, 0, 7, eye(44, 83))
    phy.set_all_steps(1, 1, 7, eye(60, 68))
    both_directions(phy, 1, {28: DEAD})
    both_directions(phy, 2, {0: eye(58, 69), 10: eye(59, 69)})
    phy.set_all_steps(7, 1, 19, eye(60, 67))

    # repairs of one-direction runs
    phy.set_all_steps(5, 0, 3, eye(62, 65))
    phy.set_all_steps(5, 1, 3, eye(50, 79))
    phy.set_all_steps(5, 0, 21, eye(60, 64))
    phy.set_all_steps(5, 1, 24, eye(62, 67))
    phy.set_all_steps(5, 1, 31, eye(60, 68))
    phy.set_all_steps(5, 0, 39, eye(61, 65))
    phy.set_all_steps(12, 0, 15, eye(45, 80))
    phy.set_all_steps(12, 1, 15, eye(58, 64))

    # thresholds 254 (boot), 0 and 10 (retrains)
    both_directions(phy, 27, {0: DEAD, 11: eye(44, 84, noise=254), 22: eye(44, 84, noise=255),
                              33: eye(44, 84, noise=200)})
    both_directions(phy, 19, {0: DEAD, 11: eye(44, 84, noise=1), 22: eye(44, 84)})
    both_directions(phy, 29, {0: DEAD, 11: eye(44, 84, noise=10), 22: eye(44, 84, noise=11)})

    # restored repair and eyeless lane
    both_directions(phy, 4, {14: eye(60, 67)})
    both_directions(phy, 21, {3: NO_EYE})
    phy.valid_low.add(17)

    registers = Registers(dwell=64, threshold=254, vref_steps=1, vref_start=50, vref_inc=6,
                          pat_mode=1, pat_seed=0x1234)
    requests = [
        train(),
        restore(ALL_PCS, 7, AFTER_RESPONSE),
        checkpoint(),
        register_write("dwell", 32),
        register_write("threshold", 0),
        retrain(1 << 5, WRITE),
        retrain(1 << 12, READ, AFTER_RESPONSE),
        retrain(1 << 19, READ, AFTER_RESPONSE),
        checkpoint(),
        register_write("threshold", 10),
        register_write("max_active", 2),
        retrain(1 << 24 | 1 << 26 | 1 << 29, READ),
        retrain(1 << 24, WRITE, AFTER_START),
        retrain(1 << 29, READ, AFTER_RESPONSE),
        checkpoint(),
        core_reset(),
        restore(0, 7),
        restore(0x0000FFFF, 3),
        restore(0xFFFF0000, 5, AFTER_RESPONSE),
        restore(0xFFFF0000, 2, AFTER_RESPONSE),
        restore(0x0000FFFF, 4, AFTER_RESPONSE),
        checkpoint(),
    ]
    return Case("service", registers, phy, requests, read_counters=(27,),
                read_summaries=(0, 1, 2, 4, 5, 12, 17, 19, 21, 29))


def spare_case():
    rng = random.Random(25)
    phy = Phy(32, 2)
    realistic(phy, rng)
    boot_ranking(phy, 0, 12)
    healthy_byte(phy, 2, 12)
    stored_read_lanes(phy, 9, 1)
    extra_read(phy, 13, 2)
    extra_read(phy, 20, 0)
    unrepairable_write(phy, 22, 3, 20)
    narrow_spare_and_lane(phy, 27)
    fifteen_code_lane(phy, 31)
    registers = Registers(vref_steps=2, vref_start=9, vref_inc=21, pat_mode=1, pat_seed=0x2D6B)
    requests = [
        scramble(0x5EED0C0FFEE5EED5),
        train(),
        checkpoint(),
        retrain(1 << 9 | 1 << 22, WRITE),
        retrain(1 << 13, READ | WRITE, AFTER_RESPONSE),
        retrain(1 << 13, WRITE, AFTER_START),
        checkpoint(),
        register_write("min_width", 20),
        retrain(1 << 27 | 1 << 31, READ | WRITE, AFTER_RESPONSE),
        checkpoint(),
    ]
    return Case("spare", registers, phy, requests, read_counters=(13,), read_results=(13,),
                read_summaries=(0, 2, 9, 13, 20, 22, 27, 31))


def all_cases():
    return [
        top_workload_case(),
        workload_case("workload_partition", 8, 2, (2, 0x2C0F1E5)),
        counts_case(),
        best_step_case(),
        eyes_case(),
        threshold_case("threshold_0", 0, 32, {0: DEAD, 11: eye(44, 84, noise=1),
                                              22: eye(44, 84)}),
        threshold_case("threshold_254", 254, 64, {0: DEAD, 11: eye(44, 84, noise=254),
                                                  22: eye(44, 84, noise=255),
                                                  33: eye(44, 84, noise=200)}),
        valid_low_case(),
        retrain_case(),
        saturation_case(),
        sweep_case(),
        search_case(),
        service_case(),
        spare_case(),
        spare_partition_case(),
    ]


# model run

# The PHY model can only show as many errors as a window has UI, so a noisy lane must never
# train with a shorter window than its noise count needs.
def check_noise(case, pcs, dwell):
    for (pc, _, _, lane), lane_eye in case.phy.eyes.items():
        if pc in pcs and lane_eye.noise > 4 * dwell:
            raise ValueError(f"{case.name}: PC {pc} lane {lane} trains with noise "
                             f"{lane_eye.noise} at DWELL {dwell}")


# The testbench fills repair_map and the Vref valid bits at random, which the model does not
# follow. Every choice stays independent of them only if the next request is a TRAIN.
def check_scramble(case, index):
    following = case.requests[index + 1:index + 2]
    train_next = [(request.action, request.opcode) for request in following] == [
        (SEND, OPCODES["TRAIN"])]
    if case.requests[index].when != IDLE or not train_next:
        raise ValueError(f"{case.name}: request {index} scrambles without a TRAIN next")


def play(case):
    engine = Engine(case.phy, case.registers, case.phy.pcs)
    statuses = []
    previous_mask = 0
    for index, request in enumerate(case.requests):
        if request.when == IDLE:
            engine.wait_idle()
        elif request.when == AFTER_START:
            engine.wait_started(min(pc for pc in range(32) if previous_mask >> pc & 1))
        status = 0
        if request.action == SCRAMBLE:
            check_scramble(case, index)
        elif request.action == CORE_RESET:
            engine.core_reset()
        elif request.action == CHECKPOINT:
            engine.checkpoint()
        elif request.opcode == OPCODES["REG_WR"]:
            status = engine.write_register(request.address, request.data)
        elif request.opcode == OPCODES["TRAIN"]:
            check_noise(case, range(engine.pcs), engine.registers.dwell)
            status = engine.train()
        elif request.opcode == OPCODES["RETRAIN"]:
            check_noise(case, pcs_of(request.data & ALL_PCS, engine.pcs), engine.registers.dwell)
            status = engine.retrain(request.data & ALL_PCS, request.data >> 32 & 3)
        elif request.opcode == OPCODES["RESTORE"]:
            status = engine.restore(request.data & ALL_PCS, request.data >> 32 & 7)
        statuses.append(status)
        if request.opcode in (OPCODES["RETRAIN"], OPCODES["RESTORE"]):
            previous_mask = request.data & ALL_PCS
    if case.requests[-1].action != CHECKPOINT:
        raise ValueError(f"{case.name}: the last request must be a checkpoint")
    return engine, statuses


def check_phy_state(case, engine):
    for pc in range(engine.pcs):
        for direction in (0, 1):
            centers = [fields["center"] & 0x7F for fields in engine.best[(pc, direction)]]
            assert engine.phy_codes[(pc, direction)] == centers, (case.name, pc, direction)
            assert engine.phy_vref[(pc, direction)] == engine.summary[(pc, direction)] >> 42 & 0x3F
    for byte in range(4 * engine.pcs):
        word = engine.repair_map[byte]
        assert engine.phy_repair[byte] == (bool(word >> 31), word >> 26 & 0xF if word >> 31 else 0)


# files

def hex_lines(values, digits):
    return [f"{value:0{digits}x}" for value in values]


def eye_word(lane_eye):
    if len(lane_eye.intervals) > 2:
        raise ValueError("an eye has at most two intervals")
    word = 0
    for k, (left, right) in enumerate(lane_eye.intervals):
        word |= (left | 0x80 | right << 8) << (16 * k)
    return word | int(lane_eye.dead) << 31 | lane_eye.noise << 32


def request_line(index, request, status):
    header = request.opcode << 60 | (index & 0xFF) << 52 | request.address
    if request.action != SEND:
        header, status = 0, 0
    return request.action << 136 | request.when << 132 | status << 128 | header << 64 | request.data


def write(folder, name, case, lines):
    text = f"// generated by model/gen_cases.py, case {case.name}\n" + "\n".join(lines) + "\n"
    (folder / name).write_text(text)


def grant_lines(case, engine):
    ignored = dict(case.ignored_masks)
    lines = []
    for run in engine.grants:
        mask = run.mask
        if run.pc in ignored:
            if run.mask is not None:
                raise ValueError(f"{case.name}: PC {run.pc} starts with a run of one direction")
            mask = ignored.pop(run.pc)
        line = run.pc | run.directions << 8 | int(run.from_trained) << 12
        if mask is not None:
            line |= 1 << 13 | mask << 16
        lines.append(line)
    return lines


def write_case(case):
    codes = [case.registers.vref_code(step) for step in range(case.registers.vref_steps)]
    if len(set(codes)) != len(codes):
        raise ValueError(f"{case.name}: two steps share a Vref code")
    engine, statuses = play(case)
    check_phy_state(case, engine)
    pcs, steps = engine.pcs, case.registers.vref_steps
    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)

    # the fail log is a top memory, so only the cases of 32 PCs must fit it
    if pcs == 32 and len(engine.log_entries) >= 256:
        raise ValueError(f"{case.name}: the fail log wraps")
    valid_low = sum(1 << pc for pc in case.phy.valid_low)
    config = [getattr(case.registers, name) for name in CONFIG_ORDER]
    config += [pcs, valid_low, len(case.requests), len(engine.grants), len(engine.log_entries),
               engine.fail_count, len(engine.checkpoints), engine.status()]
    write(folder, "config.hex", case, hex_lines(config, 16))

    write(folder, "requests.hex", case, hex_lines(
        [request_line(index, request, status)
         for index, (request, status) in enumerate(zip(case.requests, statuses))], 35))
    write(folder, "grants.hex", case, hex_lines(grant_lines(case, engine), 14))

    eyes = [eye_word(case.phy.lane_eye(pc, direction, step, lane))
            for pc in range(pcs) for direction in (0, 1)
            for step in range(steps) for lane in range(LANES)]
    write(folder, "eyes.hex", case, hex_lines(eyes, 12))

    for name, bank in (("best.hex", engine.best), ("last.hex", engine.last)):
        fields = [bank[(pc, direction)][lane]
                  for pc in range(pcs) for direction in (0, 1) for lane in range(LANES)]
        write(folder, name, case, hex_lines(
            [item["left"] | item["right"] << 8 | item["center"] << 16 for item in fields], 6))
    write(folder, "summary.hex", case, hex_lines(
        [engine.summary[(pc, direction)] for pc in range(pcs) for direction in (0, 1)], 16))

    counters = []
    for snapshot in engine.checkpoints:
        for pc in range(pcs):
            bank = snapshot[pc]
            if any(bank[steps * QUADS:BANK_WORDS]):
                raise ValueError(f"{case.name}: counts above the last step")
            counters.extend(bank[:steps * QUADS])
    write(folder, "counters.hex", case, hex_lines(counters, 16))

    stream = [word for run in engine.grants for word in run.stream]
    write(folder, "stream.hex", case, hex_lines(stream, 16))
    write(folder, "pattern.hex", case, hex_lines(
        pattern_cycles(case.registers.pat_mode, case.registers.pat_seed, PATTERN_CYCLES), 10))

    if pcs == 32:
        for name, direction in (("trained_rd.hex", 0), ("trained_wr.hex", 1)):
            words = engine.trained_memory(direction)
            if None in words:
                raise ValueError(f"{case.name}: {name} has unwritten words")
            write(folder, name, case, hex_lines(words, 16))
        write(folder, "repair_map.hex", case, hex_lines(engine.repair_map, 8))
        write(folder, "fail_log.hex", case, hex_lines(
            [entry for run in engine.grants for entry in run.log], 8))
    readback = (case.read_counters, case.read_results, case.read_summaries)
    if any(readback):
        write(folder, "focus.hex", case, hex_lines([sum(1 << pc for pc in pcs)
                                                     for pcs in readback], 8))
    return engine


def main():
    for case in all_cases():
        engine = write_case(case)
        print(f"{case.name}: {len(engine.grants)} runs, {len(engine.log_entries)} log entries")


if __name__ == "__main__":
    main()
