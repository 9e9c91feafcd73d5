import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import frontier_model as fm  # noqa: E402
import gen_cases  # noqa: E402


def new_pass(base=0):
    model = fm.FrontierModel()
    model.pass_base = base
    assert model.write_command(fm.CMD_CLEAR)
    model.run()
    assert model.write_command(fm.CMD_START)
    return model


def sweep(model):
    assert model.write_command(fm.CMD_SWEEP)
    return model.run()


# address map

def test_offset_fields():
    assert fm.split_offset(0x7FFFF) == (7, 3, 255, 63)
    assert fm.split_offset(0) == (0, 0, 0, 0)
    # 0x234 is word 8: bank 0, sub-bank 1, row 0, bit 52
    assert fm.split_offset(fm.offset_of(0x1234, 0x1000)) == (0, 1, 0, 52)
    # consecutive words go to consecutive partitions
    assert [fm.split_offset(word * 64)[0] for word in range(9)] == [0, 1, 2, 3, 4, 5, 6, 7, 0]
    assert fm.split_offset(fm.join_offset(5, 2, 200, 17)) == (5, 2, 200, 17)


def test_partition_offset_is_row_sub_bank_bit():
    offset = fm.join_offset(3, 2, 0xA5, 0x11)
    assert fm.partition_offset(offset) == (0xA5 << 8) | (2 << 6) | 0x11


def test_offset_outside_pass_has_no_fields():
    with pytest.raises(fm.ModelError):
        fm.split_offset(fm.PASS_VERTICES)


# window

def test_window_wraps_at_pass_base():
    base = 0xFFFC0000
    model = new_pass(base)
    kept = [0xFFFC0000, 0xFFFFFFFF, 0x00000000, 0x0003FFFF]
    dropped = [0x00040000, 0xFFFBFFFF, 0x80000000]
    assert [model.offer(vertex) for vertex in kept] == [0, 0x3FFFF, 0x40000, 0x7FFFF]
    assert all(model.offer(vertex) is None for vertex in dropped)
    assert sweep(model) == sorted(kept)
    assert model.counters.accepted == 7
    assert model.counters.dropped == 3
    assert model.counters.emitted == 4


def test_ids_leave_with_the_base_added_back():
    model = new_pass(0x12345678)
    model.offer(0x12345678 + 0x40001)
    assert sweep(model) == [0x12385679]


# command table

def model_in(phase):
    model = new_pass()
    if phase == fm.EXPAND:
        return model
    assert model.write_command(fm.CMD_SWEEP)
    if phase == fm.SWEEP:
        model.finish_phase()
    elif phase == fm.IDLE:
        model.run()
    elif phase == fm.CLEAR:
        model.run()
        assert model.write_command(fm.CMD_CLEAR)
    assert model.phase == phase
    return model


@pytest.mark.parametrize("phase, code, outcome", [
    (fm.IDLE, fm.CMD_CLEAR, fm.CLEAR),
    (fm.IDLE, fm.CMD_START, fm.EXPAND),
    (fm.IDLE, fm.CMD_SWEEP, fm.DRAIN),
    (fm.EXPAND, fm.CMD_CLEAR, "discarded"),
    (fm.EXPAND, fm.CMD_START, "discarded"),
    (fm.EXPAND, fm.CMD_SWEEP, fm.DRAIN),
    (fm.CLEAR, fm.CMD_CLEAR, "held"),
    (fm.CLEAR, fm.CMD_START, "held"),
    (fm.CLEAR, fm.CMD_SWEEP, "held"),
    (fm.DRAIN, fm.CMD_CLEAR, "held"),
    (fm.DRAIN, fm.CMD_START, "held"),
    (fm.DRAIN, fm.CMD_SWEEP, "held"),
    (fm.SWEEP, fm.CMD_CLEAR, "held"),
    (fm.SWEEP, fm.CMD_START, "held"),
    (fm.SWEEP, fm.CMD_SWEEP, "held"),
])
def test_command_table(phase, code, outcome):
    model = model_in(phase)
    assert model.write_command(code)
    status = model.status()
    if outcome == "discarded":
        assert model.phase == fm.EXPAND
        assert status & (1 << 4)
        assert model.held is None
    elif outcome == "held":
        assert model.phase == phase
        assert status & (1 << 3) and status & (1 << 5)
        # the held command starts when the phase ends, and drain goes on into sweep
        model.finish_phase()
        if phase == fm.DRAIN:
            assert model.phase == fm.SWEEP
            model.finish_phase()
        assert model.phase == {fm.CMD_CLEAR: fm.CLEAR, fm.CMD_START: fm.EXPAND,
                               fm.CMD_SWEEP: fm.DRAIN}[code]
    else:
        assert model.phase == outcome
        assert not status & (1 << 4)


@pytest.mark.parametrize("phase", [fm.IDLE, fm.CLEAR, fm.EXPAND, fm.DRAIN, fm.SWEEP])
def test_nop_is_taken_and_does_nothing(phase):
    model = model_in(phase)
    before = model.status()
    assert model.write_command(fm.NOP)
    assert model.phase == phase
    assert model.status() == before
    assert model.ring_access(0, 0, fm.REG_COMMAND, 0) == (1, fm.NOP)


def test_second_command_is_refused_while_one_is_held():
    model = model_in(fm.SWEEP)
    assert model.write_command(fm.CMD_CLEAR)
    assert not model.write_command(fm.CMD_START)
    assert model.status() & (1 << 6)
    assert model.ring_access(1, 0, fm.REG_STATUS, 1 << 6) == (1, 1 << 6)
    assert not model.status() & (1 << 6)
    # the refused start never runs
    model.finish_phase()
    assert model.phase == fm.CLEAR
    model.finish_phase()
    assert model.phase == fm.IDLE and model.held is None


def test_back_to_back_command_is_refused():
    model = model_in(fm.EXPAND)
    assert model.write_command(fm.CMD_SWEEP)
    assert not model.write_command(fm.CMD_CLEAR, outstanding=True)
    assert model.phase == fm.DRAIN and model.held is None


def test_ingress_is_closed_outside_expand():
    model = model_in(fm.IDLE)
    with pytest.raises(fm.ModelError):
        model.offer(5)


# drops and repeats

def test_drops_are_accepted_and_counted():
    model = new_pass(0x1000)
    for vertex in (0x0FFF, 0x1000 + fm.PASS_VERTICES, 0x1000, 0x1001):
        model.offer(vertex)
    assert (model.counters.accepted, model.counters.dropped) == (4, 2)
    assert sweep(model) == [0x1000, 0x1001]
    taken = sum(counter.taken for bank in model.counters.sub_banks for counter in bank)
    assert taken == 2


def test_one_id_many_times_is_emitted_once():
    model = new_pass()
    vertex = fm.join_offset(4, 1, 33, 7)
    for _ in range(40):
        model.offer(vertex)
    assert sweep(model) == [vertex]
    counter = model.counters.sub_banks[4][1]
    assert (counter.taken, counter.emitted, counter.min_evictions) == (40, 1, 1)
    assert model.counters.emitted == 1


# clear and pass base

def test_emitted_ids_stay_visited_until_a_clear():
    model = new_pass()
    model.offer(100)
    model.offer(200)
    assert sweep(model) == [100, 200]
    assert model.write_command(fm.CMD_START)
    model.offer(100)
    model.offer(300)
    assert sweep(model) == [300]
    assert model.write_command(fm.CMD_CLEAR)
    model.run()
    assert model.write_command(fm.CMD_START)
    model.offer(100)
    assert sweep(model) == [100]


def test_clear_uses_the_base_captured_with_it():
    model = fm.FrontierModel()
    model.ring_access(1, 0, fm.REG_PASS_BASE, 0x40000)
    assert model.write_command(fm.CMD_CLEAR)
    model.ring_access(1, 0, fm.REG_PASS_BASE, 0x90000)
    model.run()
    assert model.core_base == 0x40000
    assert model.write_command(fm.CMD_START)
    assert model.offer(0x40000) == 0
    assert model.offer(0x90000 + 0x50000) is None
    # a base written without a clear does not reach the core
    sweep(model)
    assert model.write_command(fm.CMD_START)
    assert model.offer(0x40005) == 5


def test_clear_empties_both_bitmaps():
    model = new_pass()
    model.offer(7)
    assert model.write_command(fm.CMD_SWEEP)
    model.finish_phase()
    assert model.write_command(fm.CMD_CLEAR)
    assert model.finish_phase() == [7]
    model.run()
    assert model.next.count() == 0 and model.visited.count() == 0


# resets

def test_core_reset_keeps_nothing_but_the_srams():
    model = new_pass(0x5000)
    model.offer(0x5001)
    model.ring_access(1, 0, fm.REG_PASS_BASE, 0x7000)
    model.assert_core_reset()
    assert model.ring_access(1, 0, fm.REG_COMMAND, fm.CMD_CLEAR)[0] == 0
    assert model.ring_access(1, 0, fm.REG_SNAPSHOT, 1)[0] == 0
    assert model.status() & (1 << 7)
    model.release_core_reset()
    status = model.status()
    assert status & 0x7 == fm.IDLE and status & (1 << 8)
    assert model.core_base == 0 and model.counters.accepted == 0
    assert model.pass_base == 0x7000
    # the pending IDs may or may not have landed, so a clear must come first
    assert model.write_command(fm.CMD_SWEEP)
    with pytest.raises(fm.ModelError):
        model.run()


def test_ring_reset_leaves_the_core_alone():
    model = new_pass(0x5000)
    model.offer(0x5001)
    model.snapshot()
    model.ring_reset()
    assert model.ring_access(0, 0, fm.REG_PASS_BASE, 0) == (1, 0)
    assert model.ring_access(0, 0, fm.REG_IDS_ACCEPTED, 0) == (1, 0)
    assert model.phase == fm.EXPAND
    assert sweep(model) == [0x5001]


def test_reset_case_counts_again_before_each_core_reset_around_a_snapshot():
    case = gen_cases.case_reset()
    levels = case.levels[4:]
    assert len(levels) == gen_cases.SNAPSHOT_RESET_LEVELS
    # the testbench checks level 3's counters with the snapshot before the first
    first = case.levels[3].counters
    seen = {(first.accepted, first.dropped, first.emitted)}
    for number, level in enumerate(levels):
        assert level.flags == gen_cases.WRITE_BASE | gen_cases.CLEAR | gen_cases.START | gen_cases.SWEEP
        counters = level.counters
        top = (counters.accepted, counters.dropped, counters.emitted)
        # the counts at the write are not the zeros of a reset, nor those of any snapshot before
        assert min(top) > 0
        assert top not in seen
        seen.add(top)
        # after the first, each level counts from the core reset that ended the one before
        if number > 0:
            assert counters.accepted == sum(len(ids) for ids in level.lanes)
        for bank in counters.sub_banks:
            for sub_bank in bank:
                assert sub_bank.taken > 0 and sub_bank.emitted > 0


# ring

def test_ring_addressing():
    model = new_pass()
    model.offer(fm.join_offset(2, 3, 0, 0))
    sweep(model)
    assert model.ring_access(1, 0, fm.REG_SNAPSHOT, 0) == (1, 0)
    # node 3 is u_bank_2; register 4s + c
    assert model.ring_access(0, 3, 4 * 3 + fm.COUNTER_TAKEN, 0xDEAD) == (1, 1)
    assert model.ring_access(0, 3, 4 * 3 + fm.COUNTER_EMITTED, 0) == (1, 1)
    assert model.ring_access(0, 3, 4 * 2 + fm.COUNTER_TAKEN, 0) == (1, 0)
    assert model.ring_access(0, 3, 4 * 3 + fm.COUNTER_HITS, 0) == (1, None)
    assert model.ring_access(0, 9, 0, 0x55) == (0, 0x55)
    assert model.ring_access(1, 0, fm.REG_PASS_BASE, 0x99, ack=1) == (1, 0x99)
    assert model.pass_base == 0
    assert model.ring_access(1, 0, 12, 0x99) == (1, 0x99)
    assert model.ring_access(0, 0, 12, 0x99) == (1, 0)


def test_partition_counter_rules():
    expected = fm.SubBankCounters()
    expected.taken, expected.emitted = 10, 4
    expected.min_evictions, expected.max_evictions = 4, 6
    assert fm.partition_counter_errors(0, 0, 10, 5, 5, 4, expected) == []
    assert fm.partition_counter_errors(0, 0, 10, 5, 4, 4, expected)
    assert fm.partition_counter_errors(0, 0, 10, 7, 3, 4, expected)
    assert fm.partition_counter_errors(0, 0, 9, 5, 4, 4, expected)
    assert fm.partition_counter_errors(0, 0, 10, 3, 7, 4, expected)


def test_evictions_since_an_earlier_check_keep_to_the_levels_between():
    before = fm.SubBankCounters()
    before.taken, before.min_evictions, before.max_evictions = 6, 2, 6
    expected = fm.SubBankCounters()
    expected.taken, expected.emitted = 10, 4
    expected.min_evictions, expected.max_evictions = 4, 8
    # 5 evictions are within the totals, but the last level allowed exactly 2
    assert fm.partition_counter_errors(0, 0, 10, 5, 5, 4, expected) == []
    assert fm.partition_counter_errors(0, 0, 10, 5, 5, 4, expected, since=(3, before)) == []
    assert fm.partition_counter_errors(0, 0, 10, 5, 5, 4, expected, since=(2, before)) == [
        "u_bank_0 sub-bank 0 evictions 3 since the last check, 2 to 2 allowed"]
    assert fm.partition_counter_errors(0, 0, 10, 6, 4, 4, expected, since=(2, before)) == []


# the throughput schedule of the workload case

def test_schedule_spreads_over_every_sub_bank():
    for cycle in range(0, 40):
        slots = [fm.split_offset(fm.offset_of(gen_cases.schedule_id(0, lane, cycle), 0))
                 for lane in range(fm.IN_LANES)]
        for bank in range(fm.BANKS):
            sub_banks = sorted(slot[1] for slot in slots if slot[0] == bank)
            assert len(sub_banks) == 2 and sub_banks[0] != sub_banks[1]
    # each sub-bank gets one ID every two cycles
    hits = {}
    for cycle in range(8):
        for lane in range(fm.IN_LANES):
            bank, sub_bank, _, _ = fm.split_offset(gen_cases.schedule_id(0, lane, cycle))
            hits.setdefault((bank, sub_bank), []).append(cycle)
    assert len(hits) == 32
    assert all(len(cycles) == 4 and cycles[1] - cycles[0] == 2 for cycles in hits.values())


# eviction bounds

def drain_counters(model, settled):
    if settled:
        model.settle_level()
    sweep(model)
    return model.counters.sub_banks[2][1]


def test_settled_level_evicts_each_row_once():
    model = new_pass()
    for row in range(fm.EVICTION_OCCUPANCY - 1):
        for bit in (1, 2, 3):
            model.offer(fm.join_offset(2, 1, row, bit))
    counter = drain_counters(model, settled=True)
    rows = fm.EVICTION_OCCUPANCY - 1
    assert (counter.taken, counter.min_evictions, counter.max_evictions) == (3 * rows, rows, rows)


def test_busy_or_unsettled_level_may_evict_every_id():
    model = new_pass()
    for row in range(fm.EVICTION_OCCUPANCY):
        model.offer(fm.join_offset(2, 1, row, 0))
        model.offer(fm.join_offset(2, 1, row, 1))
    counter = drain_counters(model, settled=True)
    assert (counter.min_evictions, counter.max_evictions) == (fm.EVICTION_OCCUPANCY, 2 * fm.EVICTION_OCCUPANCY)

    model = new_pass()
    model.offer(fm.join_offset(2, 1, 0, 0))
    model.offer(fm.join_offset(2, 1, 0, 1))
    counter = drain_counters(model, settled=False)
    assert (counter.min_evictions, counter.max_evictions) == (1, 2)


def test_eviction_bounds_add_up_over_levels():
    model = new_pass()
    model.offer(fm.join_offset(2, 1, 7, 0))
    model.offer(fm.join_offset(2, 1, 7, 5))
    drain_counters(model, settled=True)
    assert model.write_command(fm.CMD_START)
    model.offer(fm.join_offset(2, 1, 8, 0))
    model.offer(fm.join_offset(2, 1, 8, 5))
    counter = drain_counters(model, settled=False)
    assert (counter.min_evictions, counter.max_evictions) == (2, 3)


# partition series of the r1 case

def test_partition_series_takes_each_word_once_and_one_partition_per_block():
    levels = gen_cases.partition_series(0)
    assert len(levels) == fm.BANKS * fm.SUB_BANKS
    words = set()
    total = 0
    for number, level in enumerate(levels):
        bank = number // fm.SUB_BANKS
        lengths = {len(ids) for ids in level.lanes}
        assert len(lengths) == 1
        for ids in level.lanes:
            for vertex in ids:
                assert fm.split_offset(vertex)[0] == bank
                words.add(vertex)
                total += 1
        first = number % fm.SUB_BANKS == 0
        last = number % fm.SUB_BANKS == fm.SUB_BANKS - 1
        assert bool(level.flags & gen_cases.CONTINUE) != first
        assert bool(level.flags & gen_cases.STREAM) != last
    # IDs are never repeated, so each sweep emits exactly what its level took
    assert len(words) == total
    # the streamed IDs stay clear of the full rows
    for vertex in words:
        _, _, row, _ = fm.split_offset(vertex)
        assert row < min(gen_cases.SERIES_FULL_ROWS) or row in gen_cases.SERIES_FULL_ROWS


# settled levels of the counters case

def sub_bank_rows(lanes):
    rows = {}
    for lane, ids in enumerate(lanes):
        for vertex in ids:
            bank, sub_bank, row, _ = fm.split_offset(vertex)
            assert bank == lane % fm.BANKS and sub_bank // 2 == lane // fm.BANKS
            rows.setdefault((bank, sub_bank), []).append(row)
    assert len(rows) == fm.BANKS * fm.SUB_BANKS
    return rows.values()


def test_resident_rows_are_back_to_back_or_allocated_first():
    count = gen_cases.RESIDENT_ROWS
    for rows in sub_bank_rows(gen_cases.resident_rows(random.Random(5), 0, interleave=False)):
        assert len(rows) == count * gen_cases.RESIDENT_BITS
        assert rows == sorted(rows, key=rows.index)
        assert len(set(rows)) == count
    for rows in sub_bank_rows(gen_cases.resident_rows(random.Random(5), 0, interleave=True)):
        assert len(rows) == count * gen_cases.RESIDENT_BITS
        assert len(set(rows[:count])) == count
        assert set(rows[count:]) == set(rows[:count])


def test_counters_case_ends_with_exact_levels_that_cover_every_entry():
    case = gen_cases.case_counters()
    for bank in range(fm.BANKS):
        for sub_bank in range(fm.SUB_BANKS):
            before = case.levels[-4].counters.sub_banks[bank][sub_bank]
            allocations = 0
            for level in case.levels[-3:]:
                assert level.settled
                now = level.counters.sub_banks[bank][sub_bank]
                evictions = now.min_evictions - before.min_evictions
                assert evictions == now.max_evictions - before.max_evictions
                assert evictions < now.taken - before.taken
                allocations += evictions
                before = now
            # the allocations go round the circular buffer at least once
            assert allocations >= fm.PENDING_ENTRIES


# drain level of the bound case

def test_drain_level_aims_distinct_rows_of_one_sub_bank():
    case = gen_cases.case_bound()
    level = case.levels[-1]
    assert level.flags & gen_cases.STREAM
    lanes = level.lanes
    assert {len(ids) for ids in lanes} == {gen_cases.DRAIN_IDS_PER_LANE}
    # the arbiter takes the lanes in turn, so this is the order of the write-backs
    order = [fm.split_offset(fm.offset_of(lanes[lane][index], level.base))
             for index in range(gen_cases.DRAIN_IDS_PER_LANE) for lane in range(fm.IN_LANES)]
    assert {(bank, sub_bank) for bank, sub_bank, _, _ in order} == {(2, 1)}
    assert len(set(order)) == len(order)
    last = {}
    for position, (_, _, row, _) in enumerate(order):
        if row in last:
            assert position - last[row] == fm.ROWS
        last[row] = position
    # the testbench writes the sweep after taking twice what the path holds
    assert len(order) > 4 * (fm.IN_LANES * 4 + 16 + 4 + fm.PENDING_ENTRIES + 1)
    assert level.expected == sorted(vertex for ids in lanes for vertex in ids)


# rotation levels of the bound case

def test_rotation_levels_give_each_partition_every_pair_of_lanes():
    seen = set()
    pairs = {bank: set() for bank in range(fm.BANKS)}
    for turn in range(fm.BANKS):
        lanes = gen_cases.rotation_lanes(0, turn)
        assert {len(ids) for ids in lanes} == {gen_cases.ROTATION_IDS_PER_LANE}
        banks_this_turn = set()
        for pair in range(fm.IN_LANES // 2):
            words = [fm.split_offset(vertex) for lane in (2 * pair, 2 * pair + 1) for vertex in lanes[lane]]
            assert len({(bank, sub_bank) for bank, sub_bank, _, _ in words}) == 1
            bank = words[0][0]
            # every ID of the partition costs a write-back, so the lanes fill up
            assert len({row for _, _, row, _ in words}) == len(words)
            assert all(bit % 2 == 1 for _, _, _, bit in words)
            pairs[bank].add(pair)
            banks_this_turn.add(bank)
            seen.update(lanes[2 * pair] + lanes[2 * pair + 1])
        assert banks_this_turn == set(range(fm.BANKS))
    assert len(seen) == fm.BANKS * fm.IN_LANES * gen_cases.ROTATION_IDS_PER_LANE
    assert all(lanes_met == set(range(fm.IN_LANES // 2)) for lanes_met in pairs.values())


def test_bound_case_runs_rotation_levels_between_the_sweep_and_the_drain():
    case = gen_cases.case_bound()
    assert len(case.levels) == 2 + fm.BANKS
    for level in case.levels[1:-1]:
        assert level.flags == gen_cases.START | gen_cases.SWEEP
        assert len(level.expected) == fm.IN_LANES * gen_cases.ROTATION_IDS_PER_LANE
