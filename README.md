# Tucana-FBB

Tucana-FBB is the frontier bitmap builder of one tile of a graph-analytics
accelerator. It takes vertex IDs on 16 west lanes, sets their bits in a
next-frontier bitmap held in 64 SRAMs, and at the end of a level sweeps the
bitmap and emits the new frontier, less the vertices already visited, on 8 east
lanes. A register ring on its own clock carries the pass base, the commands and
the counters. It is built on ASAP7 at 1.5 GHz (release 3.3; release 2.0 is the
1.35 GHz part) as a top level, `frontier_builder`, around eight placements
of one hardened partition, `bank_partition`.

![Routed top level](doc/pictures/frontier_builder_routed.png)

The routed top level, drawn on M2 to M5 from the GDS with the eight
partitions merged (`make picture-routed`): the ingress logic in the west
band, the spine stations between the two rows of partitions, the egress
queues and merge in the east band, and in each partition the SRAMs,
which show dark where only their pins and straps are drawn.

## Targets and results

Release 3.3 is commit b168e73: release 3.2's RTL and partition with the top
laid out anew, since release 3.2's setup before the top's ECO (-64.7 ps)
was worse than the -51.3 ps listed since release 3.1. The hold repair on the
top's global routes had padded the partitions' outputs into the spine
stations with delay cells that their routed hold did not need. It now
repairs only the ends that miss the margin, with allowances for the inputs
whose hold routing moves, the router's buffering against crosstalk is off on
the top from the global routes on, and the ECO raises any hold left under
3 ps (run records "Layout of the partition outputs' hold" and "Release 3.3
sign-off"). `make signoff` with `--release` from a clean clone gave SIGNOFF
PASS at `bank_partition` (29 checks) and `frontier_builder` (30), and every
own check passed but two that `signoff/pending` lists (`SIGNOFF SUMMARY
OPEN: 2 of 20 steps failed and are listed as open`). `.ci/run` passed on a
clean clone of b168e73 with an empty HOME, and the CI build and the release
build gave the same final DEF and GDS (partition `1a9db225…`, `e9fe5b72…`; top
`ec2ef15e…`, `45ae9ad4…`). Every figure of this README comes from the release run
of b168e73; the commits after it change documents, generated files,
pictures and, at 4590191, `make signoff`'s first step, which now makes the
build folder where a clean checkout has none. `make signoff` with
`--release` from a clean clone of 4590191 with no `build/` at all gave the
same summary, figures, final DEF and GDS (run record "Release 3.3
sign-off", section "From a checkout without a build folder").

| release 3.3 target | limit | release 3.2 | release 3.3 | status | source |
|---|---|---|---|---|---|
| SIGNOFF PASS with `--release`, both levels | required | PASS, PASS | PASS, PASS | met | `make signoff` |
| setup before the top's ECO, no worse than listed | -51.3 ps | -64.7 ps | -40.2 ps | open, listed | `make eco-touch-up` |
| setup at SS, partition | met | +6.7 ps | +6.7 ps | met | partition sign-off |
| setup at SS, top sign-off and flat | +15 ps | +16.9 ps, +13.9 ps | +26.3 ps, +13.9 ps | top met; flat open, listed | top sign-off; `make flat-timing` |
| hold at FF, partition, top, flat | met | +9.4, +3.6, +5.0 ps | +9.4, +3.3, +3.3 ps | met | sign-off; flat timing |
| hold at SS, partition, top, flat | met | +27.5, +6.9, +5.5 ps | +27.5, +8.8, +8.8 ps | met | the same |
| hold at TT, partition, top | met | +18.8, +6.6 ps | +18.8, +7.7 ps | met | sign-off |
| port register skew, top | 33.3 ps | 18.8 ps at SS, 15.6 ps at FF | 21.4 ps at SS, 13.3 ps at FF | met | top sign-off `clocks` |
| SRAM clock pins after their planned 24 ps lead | design review X1 | -5.3 to +8.1 ps | the same partition | met | the partition's clock report |
| clock slew at register pins, partition | 60 ps at TT | 59.1 ps | 59.1 ps | met | partition sign-off `clocks` |
| power, `bank_partition` (estimate from the SRAMs' abstract view) | 30.4 mW | 28.74 mW | 28.74 mW | met | partition sign-off, goal |
| power, all levels (estimate, as above) | 268.1 mW | 253.92 mW | 253.18 mW | met | top sign-off, goal |
| insertion, flat at SS | 646 ps | 626.2 ps | 621.9 ps | met | flat timing |
| skew across levels; in the partition | 120 ps; 60 ps | 78.2 ps SS (50.4 FF); 43.4 ps | 72.2 ps SS (46.2 FF); 43.4 ps | met | flat timing; `make clock-targets-partition` |
| interface spread | 30 ps | 24.8 ps (ring, SS) | 24.8 ps (ring, SS) | met | `make interface-spread` |
| hold buffers, partition and top | under 7% | 2.68%, 3.71% | 2.68%, 2.66% | met | `make cell-mix-*` |
| SLVT share, partition and top | 32% | one cell, 4.37% | one cell, 3.83% | met | the same |
| static IR, partition and top; summed | 0.6%, 1.4%; 2% | 0.33%, 0.72%; 1.05% | 0.33%, 0.74%; 1.07% | met | sign-off `ir`; `make ir-split` |
| the locked testbench on the RTL and both netlists | passes | 12 of 12 runs, both netlists | 12 of 12 runs, both netlists | met | sign-off `bench`, `gatesim`; `make sweep-walk` |
| mutants, partition and top | 26/30 14/20 | 29/30 19/20, 30/30 19/20 | 29/30 19/20, 30/30 19/20 | met | sign-off `mutants` |
| coverage, lines and branches, partition and top | 90% | 100%, 100%; 98.4%, 97.9% | the same | met | sign-off `coverage` |
| reset and handshake cases | pass | 8 cases pass | 8 cases pass | met | `make reset-cases` |
| spare reach, top and partition | 40 and 25 um | 33.2 um, 20.9 um | 33.1 um, 20.9 um (second reach 68.2, 42.6 um) | met | `make check-spares-*` |
| IDs a cycle, latencies | 16; 7 and 5 cycles | 16.00; 7, 5 | 16.00; 7, 5 | met | bench; specification |
| cells, all levels | about 295,000 | 264,711 synthesized | 264,711 synthesized | | top sign-off `all_levels_cells` |
| same DEF and GDS from two builds | required | met | met | met | CI clone and release clone |

The power figures rest on the kit's abstract SRAM view, which charges a flat
energy to each clock edge, so they are estimates. Setup before the top's
ECO stays open in `signoff/pending`, at the -51.3 ps listed since release
3.1, which a worse build fails: the routed top reads -40.2 ps on the egress
merge's offset registers, and the ECO's swaps take it to +27.0 ps. The
partitions' outputs into the stations, which set release 3.2's figure, read
-6.3 ps at worst. The router no longer buffers the top's nets into and over
the partitions against crosstalk, which neither sign-off nor this project
judges (specification, section "Known risks").

Release 3.2 is commit f682a2b: release 3.1 with two faults of the RTL
mended (a snapshot written just after a ring reset, and the first command
after a short core reset) and both levels laid out anew with a new clock
plan at the top, signed off at both levels with setup before the top's ECO
at -64.7 ps (run record "Release 3.2 sign-off").

Release 3.1 is commit 496796a: release 3.0 with five reset faults mended,
signed off at the partition and not at the top (run record "Release 3.1
sign-off").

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

Release 3.3 is signed off at both levels. Closed: the interface and
specification, the RTL of both levels, the reference model, the locked
testbench on the RTL and both netlists with coverage and mutants measured,
the directed reset and handshake cases (`make reset-cases`, eight cases),
both levels through routing, ECO and GDS, equivalence of both levels' final
netlists with their RTL, every sign-off check of both levels, the power
goals, the top's setup goal and port register skew, design review X1, the
partition outputs' delay cells that set release 3.2's setup before the
top's ECO, and every own check but flat timing's setup target and the ECO
touch-up.

Open, and listed in `signoff/pending` with their figures and causes:

- Setup before the top's ECO: -40.2 ps in the flow's timing, within the
  -51.3 ps listed since release 3.1, on the egress merge's offset registers
  from a queue's available count (run record "Layout of the partition
  outputs' hold").
- Flat timing's +15 ps setup target: +13.9 ps on a clock gate's enable
  inside the partitions (the pending entries' gates, fed by the sub-bank
  controller).
- Design review Z2 and Z5, found on release 3.2's clock plan and not
  changed: the lane groups' list of tree nodes holds the other groups'
  buffers, so lane 6's tree took a third level while lane 7 hung from it,
  and a lane's delay buffers can leave it later than the 8 ps allowed to a
  late node.

The top's hold is thin (+3.3 ps at FF on a scan hop between two east
lanes, +7.7 ps at TT and +8.8 ps at SS), and the partition's clock slew at
TT is 59.1 ps against 60 ps. Crosstalk is judged by neither sign-off nor
this project, and the top's flow no longer buffers against it from the
global routes on. The flow's estimates do not follow the extraction rules:
with them the global routes read every group's clock arrival within 4 ps
of the routed one, but the tree stage then fed five east lanes from the
clock pin, so they were left for a change of the lanes' feed. Two of the
router's own commands stand in the layout scripts outside `tools/`
(`tools/README.rst`). Every change to the partition rebuilds the top from
its placement, and the top's worst class moves from build to build by tens
of ps.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit
tests, the sign-off command's lock, design, bench, coverage and mutation checks at both levels,
the flow of both levels at full size through routing, the floorplan, scan
and spare check on each placed level, the spare check on each routed level,
the early sign-off run of each placed level, the first step of `make signoff`
on a missing build folder and on linked ones (`make signoff-empty-build-check`),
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
| `make signoff` | both levels from an empty `build/` (made where a clean checkout has none; a link stays a link), the sign-off command on each, every own check, and a summary; `SIGNOFF_FLAGS=--release` bars any open item |
| `make cases-check` | the directed `status_dropped` cases written again by `model/gen_status_dropped.py` and compared with `tests/cases` |
| `make sweep-walk` | every bench run at the core's period with a monitor that times each sweep inside the design against the 512-cycle walk |
| `make reset-cases` | the directed cases of `tb/reset_cases_tb.sv` (ring reset and the command and snapshot handshakes, commands around a core reset, short core resets, the core fields while `core_reset` is set, counters after a one-edge reset, the base of a command that waits in the top node after a ring reset, the first snapshot after a ring reset, the first command and snapshot after a short core reset) at 666.7 and 740.7 ps |
| `make power-breakdown` | the power tables of both levels under `doc/generated/` from the sign-off runs |
| `make signoff-empty-build-check` | `make signoff`'s first step on three build folders under `/tmp`: none at all, a link to a full folder, a link to a missing folder |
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
| `tools/` | the tool include, synthesis script, equivalence job, the router's options by purpose and tool notes |
