import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lane_search import probe_passes, search_step
from phy import DEAD, LANES, NO_EYE, Phy, eye, split_eye
from prbs import prbs_bits
from registers import Registers
from repair import judge_byte, judge_pc, narrow_mask
from sequencer import READ, WRITE, Sequencer
from step_figure import best_step, step_figure
from trn_model import BAD, BUSY, OK, Engine, train_direction
from words import counter_bank, summary_word

DWELL = 32
FAIL = 4 * DWELL


def one_lane(lane_eye, start=64, threshold=0):
    def window(codes):
        return [FAIL if not lane_eye.passes(code) else lane_eye.noise for code in codes]
    return search_step([start], window, threshold)


def test_plain_eye():
    step = one_lane(eye(50, 79))
    lane = step.lanes[0]
    assert not step.coarse and step.probes == 16
    assert (lane.eye, lane.left, lane.right, lane.center, lane.width) == (True, 50, 79, 64, 30)
    # fails: left 32 48 49 and the repeat of 49, right 96 80
    assert [codes[0] for codes in step.codes] == [
        64, 32, 48, 56, 52, 50, 49, 49, 96, 80, 72, 76, 78, 79, 79, 64]
    assert step.errors[0] == 6 * FAIL


def test_offset_eye_needs_coarse_scan():
    step = one_lane(eye(70, 110))
    lane = step.lanes[0]
    assert step.coarse and step.probes == 24
    assert (lane.eye, lane.left, lane.right, lane.center) == (True, 70, 110, 90)
    assert lane.next_start == 90
    # fails: start 64, coarse 8 24 40 56 120, left 36 54 63 68 69 69, right 114 112 111 111
    assert step.errors[0] == 16 * FAIL


def test_split_eye_center_fails():
    step = one_lane(split_eye((20, 33), (64, 70)))
    lane = step.lanes[0]
    assert step.codes[-1][0] == 45
    assert (lane.eye, lane.left, lane.right, lane.center) == (False, 64, 64, 64)
    assert lane.next_start == 64


def test_no_eye_keeps_start_code():
    for lane_eye in (NO_EYE, DEAD, eye(10, 20), eye(0, 5)):
        lane = one_lane(lane_eye, start=40).lanes[0]
        assert (lane.eye, lane.left, lane.right, lane.center, lane.width) == (False, 40, 40, 40, 0)


def test_edges_at_code_limits():
    assert one_lane(eye(0, 70)).lanes[0].left == 0
    lane = one_lane(eye(120, 127)).lanes[0]
    assert (lane.eye, lane.left, lane.right, lane.center) == (True, 120, 127, 123)


def test_threshold_rule():
    assert probe_passes(0, 0) and not probe_passes(1, 0)
    assert probe_passes(10, 10) and not probe_passes(11, 10)
    assert probe_passes(254, 254)
    assert not probe_passes(255, 254)
    assert not probe_passes(256, 254)
    assert not probe_passes(300, 255)
    assert one_lane(eye(40, 90, noise=10), threshold=10).lanes[0].eye
    assert not one_lane(eye(40, 90, noise=11), threshold=10).lanes[0].eye


def test_threshold_register_range():
    engine = Engine(Phy(8, 1), Registers(vref_steps=1), pcs=8)
    assert engine.write_register(0x005, 255) == BAD
    assert engine.write_register(0x005, 254) == OK
    assert engine.registers.threshold == 254


def test_best_step_counts_lanes_first():
    step_a = [30] * LANES
    step_b = [50, 50] + [0] * 38
    assert step_figure(step_a, 12) == (36, 30)
    assert step_figure(step_b, 12) == (2, 50)
    assert best_step([step_figure(step_b, 12), step_figure(step_a, 12)]) == 1


def test_best_step_tie_goes_to_earlier_step():
    figures = [(36, 35), (36, 35), (36, 20)]
    assert best_step(figures) == 0


def test_best_step_narrow_spare_alone_is_left_out():
    step_seven = [41] * LANES
    step_seven[3] = 12
    step_seven[9] = 10
    step_eight = [40] * LANES
    assert step_figure(step_seven, 12) == (36, 12)
    assert step_figure(step_eight, 12) == (36, 40)
    assert best_step([step_figure(step_seven, 12), step_figure(step_eight, 12)]) == 1


def test_no_eye_anywhere_picks_step_zero():
    assert best_step([(0, 0), (0, 0)]) == 0


def test_repair_rules():
    wide = [40] * 10
    one = list(wide)
    one[4] = 8
    repair = judge_byte([narrow_mask(one, 12), 0])
    assert repair.repaired and repair.lane == 4 and repair.map_word() == 0x90100000
    two = list(one)
    two[6] = 0
    repair = judge_byte([narrow_mask(two, 12), 0])
    assert repair.unrepairable and not repair.repaired and repair.narrow == (4, 6)
    weak_spare = list(one)
    weak_spare[9] = 6
    repair = judge_byte([narrow_mask(weak_spare, 12), 0])
    assert repair.unrepairable and repair.map_word() == 0x42100000
    spare_only = list(wide)
    spare_only[9] = 10
    repair = judge_byte([0, narrow_mask(spare_only, 12)])
    assert not repair.repaired and not repair.unrepairable and repair.map_word() == 0x00008000
    write_narrow = list(wide)
    write_narrow[7] = 9
    repair = judge_byte([0, narrow_mask(write_narrow, 12)])
    assert repair.lane == 7 and repair.map_word() == 0x9C002000
    edge = list(wide)
    edge[0] = 12
    assert judge_byte([narrow_mask(edge, 12), 0]).narrow == ()


def test_repair_joins_both_directions():
    read = [40] * 10
    read[2] = 5
    write = [40] * 10
    write[9] = 0
    repair = judge_byte([narrow_mask(read, 12), narrow_mask(write, 12)])
    assert repair.unrepairable and repair.narrow == (2, 9)
    assert repair.map_word() == 0x40048000


def test_fail_log_order():
    widths = [40] * LANES
    widths[4] = 8
    widths[16] = 5
    widths[11] = 0
    _, entries = judge_pc(3, {0: widths}, 12)
    assert [entry >> 28 for entry in entries] == [1, 1, 1, 2, 3]
    assert entries[0] == (1 << 28) | (3 << 23) | (0 << 21) | (4 << 17) | (8 << 8)
    assert entries[1] >> 17 & 0xF == 1 and entries[2] >> 17 & 0xF == 6
    assert entries[3] == (2 << 28) | (3 << 23) | (0 << 21) | (4 << 17) | (40 << 8)


def test_words():
    assert counter_bank([[1, 2, 3, 4] + [70000] * 36])[0] == 0x0004000300020001
    assert counter_bank([[0] * 40, [5] * 40])[10] == 0x0005000500050005
    assert summary_word(1, 5, 3, 0x2A, 36, 40, True, False) == (
        0x2 << 60 | 1 << 59 | 5 << 54 | 3 << 48 | 0x2A << 42 | 36 << 36 | 40 << 28 | 1 << 27)


def test_prbs7_from_all_ones():
    bits = prbs_bits(0, 0x7F, 254)
    assert bits[:8] == [0, 0, 0, 0, 0, 0, 1, 0]
    assert bits[:127] == bits[127:]
    assert sum(bits[:127]) == 64


def test_sequencer_round_robin():
    sequencer = Sequencer(32)
    sequencer.request(range(32), READ | WRITE, False)
    assert [grant.pc for grant in sequencer.grant(3)] == [0, 1, 2]
    sequencer.finish(1)
    sequencer.request([0], WRITE, True)
    assert [grant.pc for grant in sequencer.grant(3)] == [3]
    sequencer.finish(0)
    sequencer.finish(2)
    grants = sequencer.grant(3)
    assert [grant.pc for grant in grants] == [4, 5]
    sequencer.finish(3)
    sequencer.finish(4)
    sequencer.finish(5)
    sequencer.request([7], READ, True)
    grants = sequencer.grant(1)
    assert grants[0].pc == 6 and grants[0].directions == 3


def flat_phy(pcs, steps, lane_eye):
    phy = Phy(pcs, steps)
    for pc in range(pcs):
        for direction in (0, 1):
            for lane in range(LANES):
                phy.set_all_steps(pc, direction, lane, lane_eye)
    return phy


def test_engine_dr2_case():
    phy = flat_phy(8, 2, eye(50, 79))
    for lane in range(2, LANES):
        phy.set(0, 0, 0, lane, NO_EYE)
    phy.set(0, 0, 0, 0, eye(40, 89))
    phy.set(0, 0, 0, 1, eye(40, 89))
    registers = Registers(vref_steps=2, vref_start=10, vref_inc=3)
    result = train_direction(phy, registers, 0, 0, [64] * LANES)
    assert result.figures == ((2, 50), (36, 30))
    assert result.best == 1 and result.vref_code == 13
    assert result.summary >> 48 & 0x1F == 1 and result.summary >> 27 & 1 == 0


def test_engine_valid_low():
    phy = flat_phy(8, 1, eye(50, 79))
    phy.valid_low.add(2)
    engine = Engine(phy, Registers(vref_steps=1), pcs=8)
    engine.train()
    engine.wait_idle()
    summary = engine.summary[(2, 1)]
    assert summary >> 26 & 1 and summary >> 27 & 1 and summary >> 36 & 0x3F == 0
    assert engine.counters[2][0] == 0x0C00_0C00_0C00_0C00
    assert all(engine.repair_map[byte] >> 30 & 1 for byte in range(8, 12))

    # the extra read run logs the 40 narrow read lanes and the four bytes again
    assert [(run.directions, run.from_trained) for run in engine.grants if run.pc == 2] == [
        (READ | WRITE, False), (READ, True)]
    assert len([entry for entry in engine.log_entries if entry >> 23 & 0x1F == 2]) == 88


def test_engine_retrain_order_and_start():
    phy = flat_phy(8, 2, eye(50, 79))
    for lane in range(1, LANES):
        phy.set(5, 0, 0, lane, eye(55, 74))
    phy.set(5, 0, 0, 0, split_eye((20, 33), (64, 70)))
    phy.set(5, 0, 1, 0, eye(60, 90))
    engine = Engine(phy, Registers(vref_steps=2), pcs=8)
    engine.train()
    engine.wait_idle()
    assert engine.best[(5, 0)][0]["center"] == 0x80 | 75
    assert engine.write_register(0x002, 1) == OK
    assert engine.retrain(1 << 5 | 1 << 1, READ) == OK
    engine.wait_started(1)
    assert engine.write_register(0x005, 3) == BUSY
    assert engine.retrain(1 << 1, WRITE) == OK
    engine.wait_idle()
    assert [(run.pc, run.directions, run.from_trained) for run in engine.grants[8:]] == [
        (1, READ, True), (5, READ, True), (1, WRITE, True)]
    step_zero = engine.grants[9].results[0][1].steps[0]
    assert step_zero.coarse
    assert (step_zero.lanes[0].left, step_zero.lanes[0].right) == (20, 33)


def test_result_stream_order():
    phy = flat_phy(8, 1, eye(50, 79))
    engine = Engine(phy, Registers(vref_steps=1), pcs=8)
    engine.train()
    engine.wait_idle()
    stream = engine.grants[3].stream
    assert len(stream) == 63
    kinds_and_quads = [(word >> 57 & 3, word >> 50 & 0xF) for word in stream[:6]]
    assert kinds_and_quads == [(0, 0), (0, 1), (1, 0), (1, 1), (2, 0), (2, 1)]
    assert stream[30] >> 60 == 2 and stream[31] >> 59 & 1 == 1
    assert stream[62] == 0x3 << 60 | 3 << 54 | 3 << 32


def test_restore_answers():
    phy = flat_phy(8, 1, eye(50, 79))
    engine = Engine(phy, Registers(vref_steps=1), pcs=8)
    engine.train()
    assert engine.restore(0xFF, 7) == BUSY
    engine.wait_idle()
    engine.core_reset()
    assert engine.status() == 0
    assert engine.restore(0, 7) != OK and engine.restore(0xFF, 0) != OK
    assert engine.restore(0xFF, 7) == OK
    assert engine.status() == 0xFF << 32


def vref_valid_bits(engine, direction):
    words = engine.trained_memory(direction)[160:160 + engine.pcs // 8]
    return sum((word >> (8 * k + 7) & 1) << (8 * index + k)
               for index, word in enumerate(words) for k in range(8))


def test_grant_clears_vref_valid():
    phy = flat_phy(32, 1, eye(50, 79))
    engine = Engine(phy, Registers(vref_steps=1), pcs=32)
    engine.train()
    engine.wait_idle()
    codes = [word & 0x3F3F3F3F3F3F3F3F for word in engine.trained_memory(0)[160:164]]
    assert vref_valid_bits(engine, 0) == vref_valid_bits(engine, 1) == 0xFFFFFFFF

    # the grant clears the valid bits of the run's directions alone, and keeps the codes
    assert engine.retrain(1 << 3, READ) == OK
    assert engine.retrain(1 << 20, READ | WRITE) == OK
    assert sorted(engine.running) == [3, 20]
    assert vref_valid_bits(engine, 0) == 0xFFFFFFFF & ~(1 << 3 | 1 << 20)
    assert vref_valid_bits(engine, 1) == 0xFFFFFFFF & ~(1 << 20)
    assert [word & 0x3F3F3F3F3F3F3F3F for word in engine.trained_memory(0)[160:164]] == codes

    # the summary sets them again
    engine.wait_idle()
    assert vref_valid_bits(engine, 0) == vref_valid_bits(engine, 1) == 0xFFFFFFFF
    assert engine.restore(1 << 3 | 1 << 20, 7) == OK


def test_restore_after_cut_run():
    phy = flat_phy(8, 1, eye(50, 79))
    engine = Engine(phy, Registers(vref_steps=1), pcs=8)
    engine.train()
    engine.wait_idle()
    assert engine.retrain(1 << 1 | 1 << 6, READ) == OK
    assert sorted(engine.running) == [1, 6]
    engine.core_reset()
    assert engine.status() == 0
    assert vref_valid_bits(engine, 0) == 0xBD and vref_valid_bits(engine, 1) == 0xFF

    # a restore of a cut direction is refused, whatever else it asks for, and loads nothing
    held = (dict(engine.phy_codes), dict(engine.phy_vref), dict(engine.phy_repair))
    assert engine.restore(1 << 1, 7) == BAD
    assert engine.restore(1 << 2 | 1 << 6, READ) == BAD
    assert engine.restore(0xFF, READ | WRITE) == BAD
    assert (dict(engine.phy_codes), dict(engine.phy_vref), dict(engine.phy_repair)) == held
    assert engine.status() == 0

    # the other direction, a PC that was not cut and repairs alone are restored
    assert engine.restore(1 << 1, WRITE | 4) == OK
    assert engine.restore(1 << 2, READ) == OK
    assert engine.restore(1 << 6, 4) == OK
    assert engine.status() == (1 << 1 | 1 << 2 | 1 << 6) << 32
    assert engine.phy_codes[(1, 0)] is None and engine.phy_codes[(1, 1)] is not None

    # a busy PC is answered BUSY before its valid bits are looked at
    engine.core_reset()
    assert engine.retrain(1 << 1, READ) == OK
    assert engine.restore(1 << 1 | 1 << 6, READ) == BUSY

    # a later run of the direction that ends marks it again
    engine.wait_idle()
    assert engine.restore(1 << 1, 7) == OK and engine.restore(1 << 6, 7) == BAD
    assert vref_valid_bits(engine, 0) == 0xBF


def test_write_run_keeps_read_repair():
    phy = flat_phy(8, 1, eye(50, 79))
    phy.set(0, 0, 0, 3, eye(62, 65))
    phy.set(0, 0, 0, 21, eye(60, 64))
    phy.set(0, 0, 0, 19, eye(60, 67))
    phy.set(0, 1, 0, 24, eye(62, 67))
    engine = Engine(phy, Registers(vref_steps=1, min_width=12), pcs=8)
    engine.train()
    engine.wait_idle()
    boot_words = engine.repair_map[0:4]
    assert engine.retrain(1 << 0, WRITE) == OK
    engine.wait_idle()
    run = engine.grants[-1]
    assert (run.pc, run.directions) == (0, WRITE)

    # byte 0: lane 3 read 4 wide, write 30, so the spare stays in for the read eye
    assert engine.phy_repair[0] == (True, 3)
    assert boot_words[0] == engine.repair_map[0] == 0x8C080000

    # byte 2: lane 1 read 5 wide and lane 4 write 6 wide, unrepairable in both runs
    assert boot_words[2] == engine.repair_map[2] == 0x40020400
    assert engine.phy_repair[2] == (False, 0)

    # byte 1: lane 9 narrow in the read direction alone, nothing to repair
    assert engine.repair_map[1] == 0x02000000

    # the write run logs its own narrow lane with no read width, then the repaired
    # and unrepairable bytes with the spares' write widths
    assert list(run.log) == [0x10480006, 0x2006001E, 0x3040001E]


# shared spare

def span(width):
    left = 64 - width // 2
    return eye(left, left + width - 1)


def pc_eyes(phy, pc, direction, step, width, lanes=None):
    for lane in range(LANES):
        phy.set(pc, direction, step, lane, span(width))
    for lane, lane_width in (lanes or {}).items():
        phy.set(pc, direction, step, lane, span(lane_width) if lane_width else NO_EYE)


def summary_figure(summary):
    return (summary >> 48 & 0x1F, summary >> 36 & 0x3F, summary >> 28 & 0xFF)


def runs_of(engine, pc):
    return [run for run in engine.grants if run.pc == pc]


def pc_entries(engine, pc):
    return [entry for entry in engine.log_entries if entry >> 23 & 0x1F == pc]


def test_spare_write_retrain_ranks_on_stored_read_lanes():
    # plan case (a): read left lane 3 narrow; write step 7 has lane 5 narrow, step 9 lane 3
    phy = Phy(8, 10)
    for pc in (0, 1):
        for step in range(10):
            pc_eyes(phy, pc, 1, step, 20)
        pc_eyes(phy, pc, 1, 7, 30, {5: 8})
        pc_eyes(phy, pc, 1, 9, 30, {3: 8})
    engine = Engine(phy, Registers(vref_steps=10), pcs=8)
    for pc in (0, 1):
        engine.repair_map[4 * pc:4 * pc + 4] = [0x8C080000, 0, 0, 0]
        engine.vref_valid[1][pc] = True
    engine.vref_valid[0][0] = True
    engine.vref_valid[0][1] = False
    assert engine.retrain(0b11, WRITE) == OK
    engine.wait_idle()

    # PC 0: step 7 leaves byte 0 unrepairable, step 9 is repaired with the spare at 30
    write = runs_of(engine, 0)[0].results[0][1]
    assert write.figures[7] == (34, 30) and write.figures[9] == (36, 30), write.figures
    assert summary_figure(engine.summary[(0, 1)]) == (9, 36, 30)
    assert engine.repair_map[0] == 0x8C080200, hex(engine.repair_map[0])

    # PC 1: its read valid bit is clear, so the mask is empty and the tie goes to step 7
    assert summary_figure(engine.summary[(1, 1)]) == (7, 36, 30)
    assert engine.repair_map[4] == 0x94000800, hex(engine.repair_map[4])
    assert [run.mask for run in engine.grants] == [0x8, 0]


def test_spare_healthy_byte_keeps_its_narrowest_lane():
    # plan case (b), finding A-3: lane 4 at 13 is not narrow at MIN_WIDTH 12
    phy = flat_phy(8, 2, span(30))
    for direction in (0, 1):
        pc_eyes(phy, 0, direction, 0, 20, {4: 13})
        pc_eyes(phy, 0, direction, 1, 16)
    engine = Engine(phy, Registers(vref_steps=2), pcs=8)
    engine.train()
    engine.wait_idle()
    read = runs_of(engine, 0)[0].results[0][1]
    assert read.figures == ((36, 13), (36, 16)), read.figures
    assert summary_figure(engine.summary[(0, 0)]) == (1, 36, 16)
    assert summary_figure(engine.summary[(0, 1)]) == (1, 36, 16)
    assert engine.repair_map[0:4] == [0] * 4


def test_spare_unrepairable_byte_counts_its_narrow_lane_without_eye():
    # plan case (c): at MIN_WIDTH 20, lane 3 at 12 and the spare at 10 leave byte 0 unrepairable
    phy = flat_phy(8, 2, span(30))
    for direction in (0, 1):
        pc_eyes(phy, 0, direction, 0, 41, {3: 12, 9: 10})
        pc_eyes(phy, 0, direction, 1, 40)
    engine = Engine(phy, Registers(vref_steps=2, min_width=20), pcs=8)
    engine.train()
    engine.wait_idle()
    read = runs_of(engine, 0)[0].results[0][1]
    assert read.figures == ((35, 41), (36, 40)), read.figures
    assert summary_figure(engine.summary[(0, 0)]) == (1, 36, 40)
    assert summary_figure(engine.summary[(0, 1)]) == (1, 36, 40)
    assert engine.repair_map[0:4] == [0] * 4
    assert len(runs_of(engine, 0)) == 1


def test_spare_boot_ranks_read_without_stored_lanes():
    # plan case (d), finding A-1: power-up words marking write lane 6 narrow must not move read
    rng = random.Random(23)
    phy = flat_phy(8, 2, span(30))
    for direction in (0, 1):
        pc_eyes(phy, 0, direction, 0, 30, {2: 8, 12: 8, 22: 8, 32: 8})
        pc_eyes(phy, 0, direction, 1, 14)
    outcomes = []
    for scrambled in (False, True):
        engine = Engine(phy, Registers(vref_steps=2), pcs=8)
        if scrambled:
            engine.repair_map[0:32] = [rng.getrandbits(32) | 1 << 12 for _ in range(32)]
            for direction in (0, 1):
                engine.vref_valid[direction] = [True] * 8
        engine.train()
        engine.wait_idle()
        assert summary_figure(engine.summary[(0, 0)]) == (0, 36, 30)
        assert summary_figure(engine.summary[(0, 1)]) == (0, 36, 30)
        assert engine.repair_map[0:4] == [0x88040100] * 4
        outcomes.append((dict(engine.summary), engine.repair_map[0:32], engine.log_entries))
    assert outcomes[0] == outcomes[1]


def extra_read_phy():
    phy = flat_phy(8, 2, span(30))
    pc_eyes(phy, 0, 0, 0, 30, {3: 8})
    pc_eyes(phy, 0, 0, 1, 20)
    phy.set_all_steps(0, 1, 5, span(8))
    return phy


def test_spare_extra_read_run_repairs_the_byte():
    # plan case (e): write has lane 5 narrow at every step, read's best step lane 3
    engine = Engine(extra_read_phy(), Registers(vref_steps=2), pcs=8)
    engine.train()
    engine.wait_idle()
    runs = runs_of(engine, 0)
    assert [(run.directions, run.from_trained) for run in runs] == [
        (READ | WRITE, False), (READ, True)], [(run.directions, run.from_trained) for run in runs]
    first, extra = runs
    assert summary_figure(first.results[0][1].summary) == (0, 36, 30)
    assert summary_figure(first.results[1][1].summary) == (0, 34, 30)
    assert first.repairs[0].unrepairable
    assert summary_figure(engine.summary[(0, 0)]) == (1, 36, 20)
    assert summary_figure(engine.summary[(0, 1)]) == (0, 34, 30)
    assert engine.repair_map[0] == 0x94000800, hex(engine.repair_map[0])
    assert pc_entries(engine, 0) == [0x1006081E, 0x100A1E08, 0x30001E1E, 0x200A1400]
    assert (first.mask, extra.mask) == (None, 0x20)
    assert engine.status() >> 32 == 0xFF


def test_spare_extra_read_run_after_merged_requests():
    # a request that arrives during the run decides the start of the merged run, and every run
    # of both directions brings its own extra read run
    engine = Engine(extra_read_phy(), Registers(vref_steps=2), pcs=8)
    engine.train()
    engine.wait_idle()
    assert engine.retrain(1, READ | WRITE) == OK
    engine.wait_started(0)
    assert engine.retrain(1, WRITE) == OK
    engine.wait_idle()
    runs = runs_of(engine, 0)[2:]
    assert [(run.directions, run.from_trained) for run in runs] == [
        (READ | WRITE, True), (READ | WRITE, True), (READ, True)], [
        (run.directions, run.from_trained) for run in runs]

    assert engine.retrain(1, READ | WRITE) == OK
    engine.wait_started(0)
    assert engine.train() == OK
    engine.wait_idle()
    runs = runs_of(engine, 0)[5:]
    assert [(run.directions, run.from_trained) for run in runs] == [
        (READ | WRITE, True), (READ | WRITE, False), (READ, True)]
    assert engine.repair_map[0] == 0x94000800


def test_spare_unrepairable_byte_ignores_which_lane_is_left_out():
    # finding A-2: read left lanes 3 and 5 narrow; write step 9 is step 7 with lane 3 eyeless
    phy = Phy(8, 10)
    for step in range(10):
        pc_eyes(phy, 0, 1, step, 16)
    pc_eyes(phy, 0, 1, 7, 30, {8: 20})
    pc_eyes(phy, 0, 1, 9, 30, {8: 20, 3: 0})
    engine = Engine(phy, Registers(vref_steps=10), pcs=8)
    engine.repair_map[0:4] = [0x40280000, 0, 0, 0]
    engine.vref_valid[0][0] = engine.vref_valid[1][0] = True
    assert engine.retrain(1, WRITE) == OK
    engine.wait_idle()
    write = engine.grants[0].results[0][1]
    assert write.figures[7] == write.figures[9] == (34, 20), write.figures
    assert write.figures[0] == (34, 16), write.figures
    assert summary_figure(engine.summary[(0, 1)]) == (7, 34, 20)
    assert engine.repair_map[0] == 0x40280000, hex(engine.repair_map[0])
    assert list(engine.grants[0].log) == [0x3000001E]


def test_spare_min_width_register_makes_a_15_code_lane_narrow():
    # finding A-5: at MIN_WIDTH 20 lane 3 at 15 is narrow, so read keeps step 0 with the spare
    # in its place and write ranks against lane 3 as well
    phy = flat_phy(8, 2, span(30))
    pc_eyes(phy, 0, 0, 0, 30, {3: 15, 9: 25})
    pc_eyes(phy, 0, 0, 1, 22)
    pc_eyes(phy, 0, 1, 0, 30, {3: 40, 6: 22})
    pc_eyes(phy, 0, 1, 1, 26)
    engine = Engine(phy, Registers(vref_steps=2), pcs=8)
    assert engine.write_register(0x00D, 20) == OK
    engine.train()
    engine.wait_idle()
    assert summary_figure(engine.summary[(0, 0)]) == (0, 36, 25)
    assert summary_figure(engine.summary[(0, 1)]) == (1, 36, 26), summary_figure(
        engine.summary[(0, 1)])
    assert engine.repair_map[0:4] == [0x8C080000, 0, 0, 0]
    assert pc_entries(engine, 0) == [0x10060F1A, 0x2006191A]


def test_spare_figure_joins_the_other_direction():
    widths = [30] * LANES
    widths[4] = 8
    assert step_figure(widths, 12) == (36, 30)

    # the spare is narrow in the other direction, so byte 0 is unrepairable
    assert step_figure(widths, 12, 1 << 9) == (35, 30)

    # a narrow spare alone leaves the byte healthy, two lanes of the mask do not
    assert step_figure([30] * LANES, 12, 1 << 9) == (36, 30)
    assert step_figure([30] * LANES, 12, 1 << 2 | 1 << 7) == (34, 30)
    assert step_figure([30] * LANES, 12, 1 << 12) == (36, 30)


def test_run_of_one_direction_needs_the_other_valid_bit():
    engine = Engine(flat_phy(8, 1, span(30)), Registers(vref_steps=1), pcs=8)
    try:
        engine.retrain(1, WRITE)
    except ValueError:
        return
    raise AssertionError("a write run over an undefined read valid bit was not refused")


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__} {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
