#!/usr/bin/env python3
"""Write the STATUS.dropped scenario files tests/cases/status_dropped_*.hex from the reference model."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import frontier_model as fm  # noqa: E402
import gen_cases as gc  # noqa: E402

# lanes that carry the one dropped ID of each level in the latency case
LATENCY_LANES = (0, 3, 6, 9, 12, 15, 5)
# levels of the drain case, each a try at a drop in the first cycle of drain
DRAIN_TRIES = 8


def offer_lanes(model, lanes):
    """Offer the lanes' IDs in the order that play uses."""
    for index in range(max((len(ids) for ids in lanes), default=0)):
        for ids in lanes:
            if index < len(ids):
                model.offer(ids[index])


def finish_sweep(case, level):
    model = case.model
    level.core_base = model.core_base
    case.command(fm.CMD_SWEEP)
    model.finish_phase()
    level.expected = model.expected_sweep()
    if model.finish_phase() != level.expected:
        raise fm.ModelError(f"{case.name}: sweep differs from its expected set")
    level.counters = model.counters.copy()
    case.levels.append(level)


def play_counted(case, level, drops, **options):
    """Play a level and hold it to the number of IDs that the window drops."""
    before = case.model.counters.dropped
    case.play(level, **options)
    if level.counters.dropped - before != drops:
        raise fm.ModelError(f"{case.name}: level {len(case.levels) - 1} drops "
                            f"{level.counters.dropped - before} IDs, planned {drops}")


def kept_lanes(rng, base, count):
    return gc.spread([gc.kept_id(rng, base) for _ in range(count)])


def with_drops(rng, base, lanes, count):
    """Place count dropped IDs at random positions of random lanes."""
    for _ in range(count):
        ids = lanes[rng.randrange(fm.IN_LANES)]
        ids.insert(rng.randrange(len(ids) + 1), gc.dropped_id(rng, base))
    return lanes


def one_drop(rng, base, lane):
    lanes = [[] for _ in range(fm.IN_LANES)]
    lanes[lane] = [gc.dropped_id(rng, base)]
    return lanes


def clear_only(case, base):
    play_counted(case, gc.Level(gc.WRITE_BASE | gc.CLEAR, base), 0)


def case_level():
    case = gc.Case("status_dropped_level")
    rng = random.Random(101)
    base = 0x00D80000

    # the window's first and last offsets are kept
    lanes = kept_lanes(rng, base, 400)
    lanes[0].insert(3, base)
    lanes[15].insert(5, fm.vertex_of(fm.PASS_VERTICES - 1, base))
    play_counted(case, gc.Level(gc.WRITE_BASE | gc.CLEAR | gc.START | gc.SWEEP, base, lanes=lanes), 0)
    return case


def case_lanes():
    case = gc.Case("status_dropped_lanes")
    rng = random.Random(103)
    base = 0x41000000
    clear_only(case, base)
    for lane in range(fm.IN_LANES):
        lanes = kept_lanes(rng, base, 64)
        lanes[lane].insert(2, gc.dropped_id(rng, base))
        play_counted(case, gc.Level(gc.START | gc.SWEEP, base, lanes=lanes), 1)
    return case


def case_drain():
    case = gc.Case("status_dropped_drain")
    rng = random.Random(107)
    base = 0x00280000
    clear_only(case, base)
    for number in range(DRAIN_TRIES):
        play_counted(case, gc.Level(gc.START | gc.SWEEP, base, lanes=one_drop(rng, base, (5 * number) % 16)), 1)
    return case


def case_start():
    case = gc.Case("status_dropped_start")
    rng = random.Random(109)
    base = 0x9000_0000

    # a start written in the sweep is held, and opens the next level
    lanes = with_drops(rng, base, kept_lanes(rng, base, 300), 5)
    play_counted(case, gc.Level(gc.WRITE_BASE | gc.CLEAR | gc.START | gc.SWEEP, base, lanes=lanes), 5,
                 commands_in_sweep=(fm.CMD_START,))
    if case.model.phase != fm.EXPAND:
        raise fm.ModelError(f"{case.name}: the held start did not open expand")
    level = gc.Level(gc.SWEEP, base, lanes=kept_lanes(rng, base, 120))
    offer_lanes(case.model, level.lanes)
    finish_sweep(case, level)

    # a start from idle after a level with drops, then one without
    play_counted(case, gc.Level(gc.START | gc.SWEEP, base, lanes=with_drops(rng, base, kept_lanes(rng, base, 100), 3)), 3)
    play_counted(case, gc.Level(gc.START | gc.SWEEP, base, lanes=kept_lanes(rng, base, 100)), 0)
    return case


def case_keep():
    case = gc.Case("status_dropped_keep")
    rng = random.Random(113)
    base = 0x0123_0000

    # start, clear and nop in expand are discarded or do nothing
    lanes = with_drops(rng, base, kept_lanes(rng, base, 600), 4)
    play_counted(case, gc.Level(gc.WRITE_BASE | gc.CLEAR | gc.START | gc.SWEEP, base, lanes=lanes), 4,
                 commands_in_expand=(fm.CMD_START, fm.CMD_CLEAR, fm.NOP))

    # a clear in idle with a sweep held in it
    level = gc.Level(gc.CLEAR | gc.SWEEP, base)
    case.command(fm.CMD_CLEAR)
    case.command(fm.CMD_SWEEP)
    case.model.finish_phase()
    finish_sweep_held(case, level)

    # a sweep from idle
    play_counted(case, gc.Level(gc.SWEEP, base), 0)
    return case


def finish_sweep_held(case, level):
    """The held sweep has entered drain; finish it."""
    model = case.model
    if model.phase != fm.DRAIN:
        raise fm.ModelError(f"{case.name}: the held sweep did not enter drain")
    level.core_base = model.core_base
    model.finish_phase()
    level.expected = model.expected_sweep()
    if model.finish_phase() != level.expected:
        raise fm.ModelError(f"{case.name}: sweep differs from its expected set")
    level.counters = model.counters.copy()
    case.levels.append(level)


def case_core_reset():
    case = gc.Case("status_dropped_core_reset")
    rng = random.Random(127)
    base = 0x0600_0000
    flags = gc.WRITE_BASE | gc.CLEAR | gc.START | gc.SWEEP

    # a core reset in idle after a level with drops
    play_counted(case, gc.Level(flags, base, lanes=with_drops(rng, base, kept_lanes(rng, base, 200), 6)), 6)
    case.model.assert_core_reset()
    case.model.release_core_reset()
    play_counted(case, gc.Level(flags, base, lanes=kept_lanes(rng, base, 200)), 0)

    # a core reset in expand after a drop
    lanes = with_drops(rng, base, kept_lanes(rng, base, 100), 2)
    case.play(gc.Level(gc.START | gc.RESET_TRAFFIC, base, lanes=lanes))
    play_counted(case, gc.Level(flags, base, lanes=kept_lanes(rng, base, 200)), 0)
    return case


def case_ring_reset():
    case = gc.Case("status_dropped_ring_reset")
    rng = random.Random(131)
    base = 0x7777_0000

    # ring resets in idle and in expand after drops, then in idle without any
    play_counted(case, gc.Level(gc.WRITE_BASE | gc.CLEAR | gc.START | gc.SWEEP, base,
                                lanes=with_drops(rng, base, kept_lanes(rng, base, 200), 3)), 3)
    case.model.ring_reset()
    play_counted(case, gc.Level(gc.START | gc.SWEEP, base, lanes=with_drops(rng, base, kept_lanes(rng, base, 200), 2)), 2)
    case.model.ring_reset()
    play_counted(case, gc.Level(gc.START | gc.SWEEP, base, lanes=kept_lanes(rng, base, 200)), 0)
    case.model.ring_reset()
    return case


def case_latency():
    case = gc.Case("status_dropped_latency")
    rng = random.Random(137)
    base = 0x0001_0000
    clear_only(case, base)
    for lane in LATENCY_LANES:
        play_counted(case, gc.Level(gc.START | gc.SWEEP, base, lanes=one_drop(rng, base, lane)), 1)
    return case


CASES = {
    "status_dropped_level": case_level,
    "status_dropped_lanes": case_lanes,
    "status_dropped_drain": case_drain,
    "status_dropped_start": case_start,
    "status_dropped_keep": case_keep,
    "status_dropped_core_reset": case_core_reset,
    "status_dropped_ring_reset": case_ring_reset,
    "status_dropped_latency": case_latency,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("names", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        case = CASES[name]()
        lines = case.words()
        lines[0] = f"// generated by model/gen_status_dropped.py from model/frontier_model.py, case {name}"
        (out / f"{name}.hex").write_text("\n".join(lines) + "\n")
        print(f"{name}: {len(case.levels)} levels, {len(lines)} lines")


if __name__ == "__main__":
    main()
