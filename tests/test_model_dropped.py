import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import frontier_model as fm  # noqa: E402

DROPPED = 1 << fm.STATUS_DROPPED_BIT
BASE = 0x00300000
KEPT = BASE + 0x1234
OUTSIDE = BASE + fm.PASS_VERTICES


def dropped(model):
    return bool(model.status() & DROPPED)


def read_dropped(model):
    ack, value = model.ring_access(0, 0, fm.REG_STATUS, 0)
    assert ack == 1
    return bool(value & DROPPED)


def expand():
    model = fm.FrontierModel()
    model.pass_base = BASE
    assert model.write_command(fm.CMD_CLEAR)
    model.run()
    assert model.write_command(fm.CMD_START)
    return model


def expand_with_drop():
    model = expand()
    model.offer(KEPT)
    assert model.offer(OUTSIDE) is None
    return model


# set and reset values

def test_reset_value_is_zero():
    model = fm.FrontierModel()
    assert not dropped(model)
    assert model.status() & (1 << 8)


def test_kept_ids_leave_it_clear():
    model = expand()
    for offset in (0, 1, fm.PASS_VERTICES - 1):
        model.offer(BASE + offset)
    assert not dropped(model)


@pytest.mark.parametrize("vertex", [BASE - 1, OUTSIDE, BASE + 0x80000000])
def test_one_drop_sets_it(vertex):
    model = expand()
    assert not dropped(model)
    model.offer(vertex)
    assert dropped(model)
    assert model.counters.dropped == 1


def test_ring_read_carries_bit_10():
    model = expand_with_drop()
    assert read_dropped(model)
    assert model.ring_access(0, 0, fm.REG_STATUS, 0)[1] & ~(DROPPED | 0x1FF) == 0


# kept through the rest of the level

def test_kept_through_drain_sweep_and_idle():
    model = expand()
    model.offer(KEPT)
    # the last ID before the sweep command stands for one taken in the first cycle of drain
    model.offer(OUTSIDE)
    assert model.write_command(fm.CMD_SWEEP)
    assert model.phase == fm.DRAIN and dropped(model)
    model.finish_phase()
    assert model.phase == fm.SWEEP and dropped(model)
    assert model.finish_phase() == [KEPT]
    assert model.phase == fm.IDLE and dropped(model)


@pytest.mark.parametrize("code", [fm.NOP, fm.CMD_CLEAR, fm.CMD_SWEEP])
def test_commands_that_do_not_enter_expand_keep_it(code):
    model = expand_with_drop()
    assert model.write_command(fm.CMD_SWEEP)
    model.run()
    assert model.write_command(code)
    model.run()
    assert model.phase == fm.IDLE
    assert dropped(model)


@pytest.mark.parametrize("code", [fm.NOP, fm.CMD_CLEAR, fm.CMD_START])
def test_commands_discarded_in_expand_keep_it(code):
    model = expand_with_drop()
    assert model.write_command(code)
    assert model.phase == fm.EXPAND
    assert dropped(model)


def test_ring_reset_keeps_it():
    model = expand_with_drop()
    model.ring_reset()
    assert read_dropped(model)
    assert model.write_command(fm.CMD_SWEEP)
    model.run()
    model.ring_reset()
    assert read_dropped(model)


def test_status_write_does_not_clear_it():
    model = expand_with_drop()
    assert model.ring_access(1, 0, fm.REG_STATUS, 0xFFFFFFFF) == (1, 0xFFFFFFFF)
    assert dropped(model)


def test_snapshot_leaves_it_alone():
    model = expand_with_drop()
    assert model.ring_access(1, 0, fm.REG_SNAPSHOT, 0)[0] == 1
    assert dropped(model)
    assert model.ring_access(0, 0, fm.REG_IDS_DROPPED, 0) == (1, 1)


# cleared

def test_start_from_idle_clears_it():
    model = expand_with_drop()
    assert model.write_command(fm.CMD_SWEEP)
    model.run()
    assert model.write_command(fm.CMD_START)
    assert model.phase == fm.EXPAND
    assert not dropped(model)
    model.offer(KEPT + 1)
    assert not dropped(model)


@pytest.mark.parametrize("phase", [fm.CLEAR, fm.DRAIN, fm.SWEEP])
def test_held_start_clears_it_when_it_enters_expand(phase):
    model = expand_with_drop()
    assert model.write_command(fm.CMD_SWEEP)
    if phase == fm.SWEEP:
        model.finish_phase()
    elif phase == fm.CLEAR:
        model.run()
        assert model.write_command(fm.CMD_CLEAR)
    assert model.phase == phase
    assert model.write_command(fm.CMD_START)
    assert model.held is not None and dropped(model)
    while model.phase != fm.EXPAND:
        assert dropped(model)
        model.finish_phase()
    assert not dropped(model)


def test_core_reset_clears_it():
    model = expand_with_drop()
    model.assert_core_reset()
    assert model.status() & (1 << 7)
    assert not dropped(model)
    model.release_core_reset()
    assert not dropped(model)


# against a plain statement of the rule

def test_random_sequences_follow_the_rule():
    rng = random.Random(5)
    for _ in range(200):
        model = fm.FrontierModel()
        model.pass_base = BASE
        assert model.write_command(fm.CMD_CLEAR)
        model.run()
        expected = False
        for _ in range(40):
            step = rng.randrange(7)
            if step == 0 and model.phase == fm.EXPAND:
                vertex = rng.choice([KEPT, OUTSIDE, BASE - 1 - rng.randrange(1000)])
                if model.offer(vertex) is None:
                    expected = True
            elif step == 1:
                before = model.phase
                if model.write_command(rng.randrange(4)):
                    if before == fm.IDLE and model.phase == fm.EXPAND:
                        expected = False
            elif step == 2 and model.phase not in (fm.IDLE, fm.EXPAND):
                model.finish_phase()
                if model.phase == fm.EXPAND:
                    expected = False
            elif step == 3:
                model.ring_reset()
            elif step == 4 and rng.random() < 0.2:
                model.assert_core_reset()
                assert not dropped(model)
                model.release_core_reset()
                expected = False
                model.pass_base = BASE
                assert model.write_command(fm.CMD_CLEAR)
                model.run()
            elif step == 5:
                model.ring_access(1, 0, fm.REG_STATUS, rng.getrandbits(32))
            assert dropped(model) == expected
