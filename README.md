# Tucana-FBB

Tucana-FBB is the frontier bitmap builder of one tile of a graph-analytics
accelerator. It takes vertex IDs on 16 west lanes, sets their bits in a
next-frontier bitmap held in 64 SRAMs, and at the end of a level sweeps the
bitmap and emits the new frontier, less the vertices already visited, on 8 east
lanes. A register ring on its own clock carries the pass base, the commands and
the counters. It is built on ASAP7 at 1.5 GHz (release 3.1; release 2.0 is the
1.35 GHz part) as a top level, `frontier_builder`, around eight placements
of one hardened partition, `bank_partition`.

![Routed top level](doc/pictures/frontier_builder_routed.png)

The routed top level, drawn on M2 to M5 from the GDS with the eight
partitions merged (`make picture-routed`): the ingress logic in the west
band, the spine stations between the two rows of partitions, the egress
queues and merge in the east band, and in each partition the SRAMs,
which show dark where only their pins and straps are drawn.

## Targets and results

Release 3.1 is commit 496796a: release 3.0's 1.5 GHz grade (`clk` at
666.7 ps) with five reset faults of the RTL mended (ring reset against the
command and snapshot handshakes, commands and `STATUS.core_reset` around
short core resets, the core fields while `core_reset` is set, and the
partitions' counters after a one-edge reset), the locked testbench copied
in again, and both levels laid out anew (run records "Layout of the reset
mends" and "Release 3.1 sign-off"). `make signoff` with `--release` from a
clean clone gave SIGNOFF PASS at `bank_partition` (28 checks) and SIGNOFF
FAIL at `frontier_builder`, on the three misses that `signoff/pending`
lists: setup at SS (-4.65 ps on 2 endpoints), the +15 ps setup goal, and
the port registers' clock skew at FF (42.3 ps against 33.3 ps). `.ci/run`
passed on a clean clone of 496796a with an empty HOME, and the CI build and
the release build gave the same final DEF and GDS (partition `cc38ba56…`,
`259a3153…`; top `de5a24e1…`, `176d97b3…`). Every figure of this README comes from
the release run of 496796a; the commits after it change documents,
generated files and pictures only.

| release 3.1 target | limit | release 3.0 | release 3.1 | status | source |
|---|---|---|---|---|---|
| SIGNOFF PASS with `--release`, both levels | required | FAIL, FAIL | PASS, FAIL | top open, listed | `make signoff` |
| setup at SS, partition | met | -0.6 ps | +9.1 ps | met | partition sign-off |
| setup at SS, top sign-off and flat | +15 ps | +8.2 ps, -0.6 ps | -4.65 ps (2 of 21,132 endpoints), +2.4 ps flat | open, listed | top sign-off; `make flat-timing` |
| setup before the top's ECO | met | -55.3 ps | -51.3 ps | open, listed | `make eco-touch-up` |
| hold at FF, partition, top, flat | met | +8.4, +4.2, +8.4 ps | +8.0, +4.5, +8.8 ps | met | sign-off; flat timing |
| hold at SS, partition, top, flat | met | +30.0, +13.4, +7.4 ps | +23.2, +23.0, +23.0 ps | met | the same |
| port register skew, top | 33.3 ps | 27.1 ps | 42.3 ps at FF | open, listed | top sign-off `clocks` |
| clock slew at register pins, partition | 60 ps at TT | met | 53.0 ps | met | partition sign-off `clocks` |
| power, `bank_partition` (estimate from the SRAMs' abstract view) | 30.4 mW | 28.43 mW | 28.75 mW | met | partition sign-off, goal |
| power, all levels (estimate, as above) | 268.1 mW | 249.91 mW | 253.51 mW | met | top sign-off, goal |
| insertion, flat at SS | 646 ps | 622.3 ps | 604.8 ps | met | flat timing |
| skew across levels; in the partition | 120 ps; 60 ps | 65.5 ps FF; 41.2 ps | 77.4 ps FF (42.7 SS); 34.7 ps | met | flat timing; `make clock-targets-partition` |
| interface spread | 30 ps | 18.5 ps | 16.2 ps (ring, FF) | met | `make interface-spread` |
| hold buffers, partition and top | under 7% | 3.25%, 2.73% | 2.73%, 3.72% | met | `make cell-mix-*` |
| SLVT share, partition and top | 32% | 0%, 2.86% | 0%, 3.74% | met | the same |
| static IR, partition and top; summed | 0.6%, 1.4%; 2% | 0.32%, 0.67%; 0.99% | 0.28%, 0.91%; 1.19% | met | sign-off `ir`; `make ir-split` |
| the locked testbench on the RTL and both netlists | passes | 11 of 12 runs | 12 of 12 runs, both netlists | met | sign-off `bench`, `gatesim`; `make sweep-walk` |
| mutants, partition and top | 26/30 14/20 | not measured | 29/30 19/20, 30/30 19/20 | met | sign-off `mutants`; run record "Surviving mutants" |
| coverage, lines and branches, partition and top | 90% | not measured | 100%, 100%; 98.4%, 97.9% | met | sign-off `coverage` |
| reset and handshake cases | pass | 5 of 6 cases fail | 6 cases pass at 666.7 and 740.7 ps | met | `make reset-cases` |
| spare reach, top and partition | 40 and 25 um | 33.6 um, 20.6 um | 33.5 um, 21.0 um (second reach 63.7, 42.6 um) | met | `make check-spares-*` |
| scan chains | 1,000 flops | at most 888 flops | at most 889 flops (top), 838 (partition) | met | floorplan check |
| IDs a cycle, latencies | 16; 7 and 5 cycles | 16.00; 7, 5 | 16.00; 7, 5 | met | bench; specification |
| cells, all levels | about 295,000 | 279,592 synthesized | 264,926 synthesized; 337,216 placed | | top sign-off `all_levels_cells` |
| same DEF and GDS from two builds | required | met | met | met | CI clone and release clone |

The power figures rest on the kit's abstract SRAM view, which charges a flat
energy to each clock edge, so they are estimates. The partition's tree is
held to sign-off's clock slew and its 16 word queue gates, like the top's
256 egress queue gates, take `ICGx4_ASAP7_75t_L`, which clocks them nearer
their registers (specification, section "Clock tree"; run record "Layout
of the reset mends"). The top's setup miss is the east inputs' class of
release 3.0, whose hold delay at FF costs two to three times as much at SS,
and its port skew comes from the west inputs' led registers, whose compact
branch of the tree shrinks more from SS to FF than the die-wide tree.

Release 3.0 is commit 86a785c, the first layout at 666.7 ps, not signed
off (run record "Release 3.0 sign-off"). ECO scripts and patches that the
current layout does not use are kept in `eco/`: release 1.3's metal-only
ECO of `STATUS.dropped` runs at commit c58743f, and the partition ECO stage
of commit e06f3ab runs at that commit.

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

Release 3.1 is signed off at the partition and not at the top. Closed: the
interface and specification with the reset rules of the mends, the RTL of
both levels, the reference model, the locked testbench on the RTL and both
netlists with coverage and mutants measured, the directed reset and
handshake cases (`make reset-cases`: the five cases of the mended faults
each fail on release 3.0's RTL, and the sixth, on the base of a command that
waits in the top node after a ring reset, passes on both), both levels through routing, ECO and GDS, equivalence of both levels'
final netlists with their RTL, the sign-off checks of layout, decks, power
grid, IR drop, crossings and constraints, the partition's setup and clocks,
the power goals, and every own check but two. Each pending row of the flow
gate and of the sign-off summary now carries the figure it waives, and a
worse figure or another failure under the same key fails the gate.

Open, and listed in `signoff/pending` with their figures and causes:

- The top's setup at SS, -4.65 ps on two east input endpoints, its +15 ps
  setup goal, flat timing's +15 ps target (+2.4 ps), and setup before the
  top's ECO (-51.3 ps): the east inputs' hold delay at FF costs two to three
  times as much at SS, as in release 3.0.
- The top's port register skew at FF, 42.3 ps against 33.3 ps: the west
  inputs' registers, led 25 ps at SS on a branch of their own, arrive 47 to
  57 ps ahead of the other port registers at FF. LVT delay buffers in the
  clock and a 10 ps lead were built and missed (run record "Layout of the
  reset mends").
- Design review X1: the gated SRAM clock pins land 20 to 46 ps after their
  planned 24 ps lead over their driving registers (release 3.0: 19 to 37
  ps), although the tree search now widens its reach until a node brings a
  pin within 12 ps of its aim: no node within four times the reach did, on
  the tree held to sign-off's clock slew. Nothing fails by it.

Every change to the partition rebuilds the top from its placement, and the
top's worst class moved between the east inputs and the egress queues' gate
enables from build to build; of the nine tops built for this release, the
one in the release came closest.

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
