# Tucana-FBB

Tucana-FBB is the frontier bitmap builder of one tile of a graph-analytics
accelerator. It takes vertex IDs on 16 west lanes, sets their bits in a
next-frontier bitmap held in 64 SRAMs, and at the end of a level sweeps the
bitmap and emits the new frontier, less the vertices already visited, on 8 east
lanes. A register ring on its own clock carries the pass base, the commands and
the counters. It is built on ASAP7 at 1.5 GHz (release 3.0; release 2.0 is the
1.35 GHz part) as a top level, `frontier_builder`, around eight placements
of one hardened partition, `bank_partition`.

![Routed top level](doc/pictures/frontier_builder_routed.png)

The routed top level, drawn on M2 to M5 from the GDS with the eight
partitions merged (`make picture-routed`): the ingress logic in the west
band, the spine stations between the two rows of partitions, the egress
queues and merge in the east band, and in each partition the SRAMs,
which show dark where only their pins and straps are drawn.

## Targets and results

Release 3.0 is commit 86a785c, the 1.5 GHz grade (`clk` at 666.7 ps) of
release 2.0, with the same function, outline, partition, SRAMs, pins,
layers, latencies, throughput and scan, and the locked limits of the new
grade (run records "Timing at 1.5 GHz", "Closing at 1.5 GHz" and "Release
3.0 sign-off"; specification, section "Speed grade"). It is not signed off.
`make signoff` with `--release` from a clean clone gave SIGNOFF FAIL at both
levels, on the misses that `signoff/pending` lists: the locked testbench's
sweep-length check at 666.7 ps (which also leaves coverage and mutants
unmeasured and fails gate-level simulation), the partition's setup at
-0.6 ps on one path, and the top's setup goal of +15 ps. `.ci/run` passed on
a clean clone of 86a785c with an empty HOME. The CI build and the release
build gave the same final DEF and GDS (partition `edc0ce97…`, `7b274bb2…`;
top `351b344a…`, `9077b35d…`). Every figure of this README comes from the
release run of 86a785c. The commits after it change only documents, the
generated files, and the flow gate and sign-off summary with the own rows of
`signoff/pending` that they read. Each own row names the figures that it
waives with their values, and the gates fail on a worse value or on any other
failure of the check.

| release 3.0 target | limit | release 2.0 (740.7 ps) | release 3.0 (666.7 ps) | status | source |
|---|---|---|---|---|---|
| SIGNOFF PASS with `--release`, both levels | required | PASS, PASS | FAIL, FAIL | open, listed | `make signoff` |
| setup at SS, top sign-off and flat | +15 ps | +20.0 ps, +23.4 ps | +8.2 ps, -0.6 ps flat | open, listed | top sign-off; `make flat-timing` |
| setup at SS, partition | met | +30.3 ps | -0.6 ps, 1 of 18,572 endpoints | open, listed | partition sign-off |
| setup before the top's ECO | met | -28.7 ps | -55.3 ps | open, listed | `make eco-touch-up` |
| hold at FF, partition, top, flat | met | +8.1, +5.1, +7.7 ps | +8.4, +4.2, +8.4 ps | met | sign-off; flat timing |
| hold at SS, partition, top, flat | met | +27.0, +19.3, +15.3 ps | +30.0, +13.4, +7.4 ps | met | the same |
| hold at FF without the ECO's setup-floor stage | met | no | no: the ECO's timing read 8.0 ps of hold for +0.5 ps of setup, and 2.2 ps for +12.9 ps | open | run record |
| SRAM clock pins within 10 ps of their lead | 10 ps | 19 to 37 ps late | as release 2.0 | open | specification, "Speed grade" |
| power, `bank_partition` (estimate from the SRAMs' abstract view) | 30.4 mW | 27.04 mW at 1.35 GHz | 28.43 mW | met | partition sign-off, goal |
| power, all levels (estimate, as above) | 268.1 mW | 236.79 mW at 1.35 GHz | 249.91 mW | met | top sign-off, goal |
| insertion, flat at SS | 646 ps | 603.7 ps | 622.3 ps | met | flat timing |
| skew across levels; in the partition | 120 ps; 60 ps | 57.2 ps FF; 39.0 ps | 65.5 ps FF (46.2 SS); 41.2 ps | met | flat timing; `make clock-targets-partition` |
| port register skew, top | 37 ps | 24.6 ps FF | 27.1 ps | met | top sign-off `clocks` |
| interface spread | 30 ps | 15.7 ps | 18.5 ps (ring, FF) | met | `make interface-spread` |
| hold buffers, partition and top | under 7% | 3.05%, 2.26% | 3.25%, 2.73% | met | `make cell-mix-*` |
| SLVT share, partition and top | 32% | 0%, 0.74% | 0%, 2.86% | met | the same |
| static IR, partition and top; summed | 0.6%, 1.4%; 2% | 0.34%, 0.79%; 1.12% | 0.32%, 0.67%; 0.99% | met | sign-off `ir`; `make ir-split` |
| scan chains | 1,000 flops | at most 888 flops | the same chains | met | floorplan check |
| IDs a cycle, latencies | 16; 7 and 5 cycles | 16.00; 7, 5 | 16.00; 7, 5 | met | bench; specification |
| mutants and coverage | 26/30 14/20; 90% | 29/30 19/20, 30/30 20/20; 100% | not measured | open, listed | sign-off `mutants`, `coverage` |
| the locked testbench on the RTL and both netlists | passes | passes | 11 of 12 runs; the commands run stops at its sweep-length check | open, listed | sign-off `bench`, `gatesim`; `make sweep-walk` |
| spare reach, top and partition | 40 and 25 um | 33.6 um, 21.3 um | 33.6 um, 20.6 um (second reach 64.2, 41.3 um) | met | `make check-spares-*` |
| cells, all levels | about 295,000 | 292,613 synthesized | 279,592 synthesized; 349,920 placed | | top sign-off `all_levels_cells` |
| same DEF and GDS from two builds | required | met | met | met | CI clone and release clone |

The power figures rest on the kit's abstract SRAM view, which charges a flat
energy to each clock edge, so they are estimates. The locked testbench fails
at 666.7 ps because its first STATUS read after a sweep command comes 70 ns
after the command, while the sweep starts 9.3 ns after it: the read lags the
sweep by 60.7 ns against an allowance of 35 ns, and the sweep itself lasts
520 cycles, over its 512-cycle walk (`make sweep-walk`, which stands in for
the sweep length only).

Release 2.0 stays the 1.35 GHz part and builds from its commit:

Release 2.0 is commit 4a6aaf7, a full-layer spin at the same clock,
outline, pin plan and limits as release 1.2.1 (run records "Power at release
1.2.1" and "Release 2.0 sign-off"). It puts release 1.3's `STATUS.dropped`
into the sources as ordinary RTL (three registers, scanned, reset and
clocked as their neighbours), and gates each SRAM's clock with its chip
enable, since the SRAM's view charges every edge of its clock pin whether
the SRAM is enabled or not (specification, section "Power"). `.ci/run`
passed on a clean clone of 4a6aaf7 with an empty HOME, and `make signoff`
with `--release` from another clean clone gave SIGNOFF PASS at
`bank_partition` (29 checks) and `frontier_builder` (30). Every own check
passed but the ECO touch-up, which `signoff/pending` lists. The CI build and
the release build gave the same final DEF and GDS (partition `61bd69a4…`,
`81b57d36…`; top `c3f36053…`, `cb178a1a…`).

| release 2.0 target | limit | release 1.2.1 | release 2.0 | source |
|---|---|---|---|---|
| power, `bank_partition` (estimate from the SRAMs' abstract view) | at most 44.24 mW | 47.82 mW | 27.04 mW | partition sign-off `power`, goal |
| power, all levels (estimate, as above) | at most 372.07 mW | 402.74 mW | 236.79 mW | top sign-off `power`, goal |
| setup at SS, top sign-off and flat | +15 ps | +24.5 ps, +21.9 ps | +20.0 ps, +23.4 ps | sign-off; `make flat-timing` |
| setup at SS, partition | met | +37.6 ps | +30.3 ps | partition sign-off |
| hold at FF, partition, top, flat | met | +8.8, +5.7, +8.7 ps | +8.1, +5.1, +7.7 ps | sign-off; flat timing |
| hold at SS, partition, top, flat | met | +27.1, +17.5, +18.1 ps | +27.0, +19.3, +15.3 ps | the same |
| insertion, flat at SS | 646 ps | 622.9 ps | 603.7 ps | flat timing |
| skew across levels; in the partition | 120 ps; 60 ps | 57.5 ps FF; 47.0 ps | 57.2 ps FF; 39.0 ps | flat timing; `make clock-targets-partition` |
| port register skew, top | 37 ps | 27.3 ps FF | 24.6 ps FF | top sign-off `clocks` |
| interface spread | 30 ps | 17.5 ps | 15.7 ps | `make interface-spread` |
| hold buffers, partition and top | under 7% | 3.13%, 2.70% | 3.05%, 2.26% | `make cell-mix-*` |
| SLVT share, partition and top | 32% | 0%, 0.43% | 0%, 0.74% | the same |
| static IR, partition and top; summed | 0.6%, 1.4%; 2% | 0.34%, 1.00%; 1.33% | 0.34%, 0.79%; 1.12% | sign-off `ir`; `make ir-split` |
| scan chains | 1,000 flops | release 1.1's chains | at most 888 flops, the three new registers in | floorplan check |
| IDs a cycle, latencies | 16; 7 and 5 cycles | 16.00; 7, 5 | 16.00; 7, 5 | bench; specification |
| mutants, partition and top | 26/30 14/20 | 29/30 19/20, 30/30 20/20 | the same | sign-off `mutants` |
| spare reach, top and partition | 40 and 25 um | 33.6 um top | 33.6 um, 21.3 um | `make check-spares-*` |
| same DEF and GDS from two builds | required | met | met | CI clone and release clone |

The power figures rest on the kit's abstract SRAM view, which charges a flat
energy to each clock edge, so they are estimates and must be judged again
with a real macro's Liberty. Open in release 2.0: the ECO touch-up
(`signoff/pending`: -28.7 ps before the top's ECO, traced in the run record)
and design review X1 (the gated SRAMs' clock pins land 19 to 37 ps after
their planned 24 ps lead; nothing fails by it). 

Earlier releases build from their commits: release 1.3, commit c58743f,
`STATUS.dropped` as a metal-only ECO on release 1.2.1 ("Release 1.3
sign-off"); release 1.2.1, commit 31c463c ("Release 1.2.1 sign-off");
release 1.2, commit b9e5382 ("Release 1.2 sign-off"); release 1.1, commit
713f4a6 ("Release 1.1 sign-off"); and release 1.0, commit 557bbaa ("Release
1.0 sign-off").

## RTL freeze

The RTL is frozen at commit abc8245, with E = 15. Later RTL changes need a
reason from a report, a review or a failing test. The outlines are fixed:

| level | die (um) | die area (um2) | core (um) | core area (um2) |
|---|---|---|---|---|
| `bank_partition` | 135.486 x 135.540 | 18,364 | 133.326 x 133.380 | 17,783 |
| `frontier_builder` | 659.988 x 319.680 | 210,985 | 657.828 x 317.520 | 208,874 |

## Status

Release 3.0 moves the block to 1.5 GHz and is not signed off. Closed, as in
release 2.0 and rebuilt at 666.7 ps: the interface and specification, the
RTL of both levels, the reference model, both levels through routing, ECO
and GDS, equivalence of both levels' final netlists with their RTL, the
sign-off checks of layout, decks, power grid, IR drop, crossings, clocks and
constraints, the power goals at 1.5 GHz, and the own checks listed in the
release table. New in this release: the constraints and budgets at 666.7 ps
with the new locked limits, the timing of release 2.0 at the new period by
path class (run record "Timing at 1.5 GHz"), the specification's section
"Speed grade", the closing runs (run record "Closing at 1.5 GHz"), the
review Y1 to Y8 (`doc/design_review.rst`), `make sweep-walk`, which times
every sweep inside the design beside the bench, and the flow gate's judgment
of each key once over all of a level's reports.

Open, and listed in `signoff/pending` with their figures and causes:

- The locked testbench's `commands` run fails its sweep-length check at
  666.7 ps on a STATUS read that lags the sweep by 60.7 ns against an
  allowance of 35 ns. The testbench is locked, so the limit stands as it is
  and is listed. It stops the run, so the run's later steps are unchecked at
  1.5 GHz, sign-off's coverage and mutants are not measured, and gate-level
  simulation fails on the same check. `make sweep-walk` stands in for the
  sweep length only: 89 sweeps of the twelve RTL runs, none under the walk.
- The partition's setup at SS, -0.6 ps on one path (SRAM read data into a
  word queue's gate enable), and with it flat timing's +15 ps target.
- The ECO touch-up: setup before the top's ECO is -55.3 ps, on the east
  inputs, whose hold delay at FF costs two to three times as much at SS.
- Design review X1: the gated SRAM clock pins land 19 to 37 ps after their
  planned lead.

Three attempts were built for each of the last three (run record "Closing
at 1.5 GHz"). Every change to the partition rebuilds the top from its
placement, and of the eight tops of this release one met setup after its
ECO, the one in the release.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit
tests, the sign-off command's lock, design, bench, coverage and mutation checks at both levels,
the flow of both levels at full size through routing, the floorplan, scan
and spare check on each placed level, the spare check on each routed level,
the early sign-off run of each placed level,
the equivalence proof of each level's last netlist against its RTL, and a
check that the directed `status_dropped` cases equal their generator's
output (`make cases-check`), the sweep monitor beside every bench run
(`make sweep-walk`), and the directed reset and handshake cases at the top's
ports (`make reset-cases`).

| command | what it does |
|---|---|
| `make place-partition`, `make place-top` | synthesis and layout of a level through placement |
| `make picture-partition`, `make picture-top`, `make picture-routed` | layout pictures under `build/`, the last from the top's merged GDS |
| `make clock-arrival-table` | `doc/generated/clock_arrivals.rst` from the last flat timing run |
| `make check-floorplan-partition`, `make check-floorplan-top` | floorplan, scan and spare targets of each placed level |
| `make equiv-partition`, `make equiv-top` | equivalence of the final netlist with the RTL |
| `make final-partition`, `make final-top` | each level through routing, ECO, fill and GDS |
| `make flat-timing` | both levels timed together at SS and FF, with the clock arrival table |
| `make check-spares-partition`, `make check-spares-top` | the spare groups of each routed level: count, mix, share, reach, second reach and wiring |
| `make scan-shift-partition`, `make scan-shift-top`, `make reset-x`, `make egress-packing`, `make clock-targets-partition`, `make interface-spread`, `make cell-mix-partition`, `make cell-mix-top`, `make eco-touch-up`, `make ir-split` | the project's own checks of the sign-off run, each alone: scan shift, reset from X, egress packing, partition clock targets, each interface's port registers about their mean, hold cells and SLVT share, setup before the top's ECO, IR split |
| `make spare-inventory`, `make picture-spares` | `doc/generated/spares.rst` and the routed pictures of both levels with the spare groups marked, from the final DEFs and GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and stand-alone SDC of both levels, with a manifest, under `build/handoff/` |
| `make signoff` | both levels from an empty `build/`, the sign-off command on each, every own check, and a summary; `SIGNOFF_FLAGS=--release` bars any open item |
| `make cases-check` | the directed `status_dropped` cases written again by `model/gen_status_dropped.py` and compared with `tests/cases` |
| `make sweep-walk` | every bench run at the core's period with a monitor that times each sweep inside the design against the 512-cycle walk |
| `make reset-cases` | the directed cases of `tb/reset_cases_tb.sv` (ring reset and the command and snapshot handshakes, commands around a core reset, short core resets, the core fields while `core_reset` is set, counters after a one-edge reset, the base of a command that waits in the top node after a ring reset) at 666.7 and 740.7 ps |
| `make power-breakdown` | the power tables of both levels under `doc/generated/` from the sign-off runs |
| `make ci` | everything that CI runs |

The project needs the machine's `signoff` command, which is the project's
sign-off, and the tools that `tools/README.rst` lists with their versions and
the step each one runs. `build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels and the common wrappers |
| `tb/`, `model/`, `tests/` | testbench, reference model, model tests and scenario cases |
| `sim/` | simulation models of the SRAM and the clock-gating cell |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages by level |
| `scripts/` | floorplan, cell-mix, clock, IR and flat timing checks, pictures and netlist tools |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and records of the runs that decided something |
| `eco/` | ECO scripts and patches that the current layout does not use, each run at its own commit |
| `tools/` | the tool include, synthesis script, equivalence job and tool notes |
