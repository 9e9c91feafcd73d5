# Tucana-FBB

Tucana-FBB is the frontier bitmap builder of one tile of a graph-analytics
accelerator. It takes vertex IDs on 16 west lanes, sets their bits in a
next-frontier bitmap held in 64 SRAMs, and at the end of a level sweeps the
bitmap and emits the new frontier, less the vertices already visited, on 8 east
lanes. A register ring on its own clock carries the pass base, the commands and
the counters. It is built on ASAP7 at 1.35 GHz as a top level,
`frontier_builder`, around eight placements of one hardened partition,
`bank_partition`.

![Routed top level](doc/pictures/frontier_builder_routed.png)

The routed top level, drawn on M2 to M5 from the GDS with the eight
partitions merged (`make picture-routed`): the ingress logic in the west
band, the spine stations between the two rows of partitions, the egress
queues and merge in the east band, and in each partition the SRAMs,
which show dark where only their pins and straps are drawn.

## Targets and results

Release 1.2 is commit b9e5382. Commit 3a67dfe, after it, ties the spare
registers' clock pins until the clock tree is built, because early sign-off
of the placed layouts, which CI runs, failed on them as registers without a
clock; its layouts differ from the release's (partition setup at SS +15.1
ps and top hold at FF +3.7 ps by the flow's own timing) and have not been
through sign-off, so every figure below is the release's. Its `make signoff` run from a clean clone,
with `--release` at both levels, gave SIGNOFF PASS at `bank_partition` (29
checks) and at `frontier_builder` (30 checks); every own check passed but
the ECO touch-up, which is listed in `signoff/pending` (run record "Release
1.2 sign-off"). A second clean build of the same commit at 8 threads gave
byte-identical final DEF and GDS at both levels; the checksums are in that
record. Release 1.1 is commit 713f4a6 (run record "Release 1.1 sign-off")
and release 1.0 is commit 557bbaa (run record "Release 1.0 sign-off"); both
stay buildable from their commits. The figures below come from the release
runs unless a row names another source.

Targets of release 1.2, at the same clock, outline, function, pin plan and
limits:

| target | release 1.1 | release 1.2 | status | source |
|---|---|---|---|---|
| spare cells at least 1.5% of each level's standard-cell area | none | 1.95% in the partition, 2.99% at the top (routed) | met | `make check-spares-partition`, `make check-spares-top` |
| every logic cell within 25 um (partition) and 40 um (top) of a spare group | none | 20.9 um and 33.4 um at most (routed) | met | the same, and `make check-floorplan-*` after placement |
| each interface's port registers within 30 ps of their mean at SS and FF | west 42.7 ps at FF | at most 10.3 ps at SS and 19.7 ps at FF (ring) | met | `make interface-spread` |
| setup at SS at least +15 ps in the top's sign-off | +30.1 ps | +23.7 ps | met | top sign-off |
| setup at SS at least +15 ps in flat timing | +30.1 ps | +27.1 ps | met | `make flat-timing` |
| hold met at SS and FF at both levels and flat | met | partition +9.3 ps, top +8.4 ps, flat +9.3 ps at FF; flat +5.5 ps at SS | met | sign-off runs; flat timing |
| hold cells under 4% of the top's cell area | 2.42% | 2.22% | met | `make cell-mix-top` |
| setup at SS met before the top's ECO, by the flow's timing | -21.4 ps | -23.9 ps | open, listed | `make eco-touch-up` |
| cells swapped by the top's ECO | 325 | 385 | given | ECO report |
| the same final DEF and GDS from two builds | not asked | identical | met | run record "Release 1.2 sign-off" |
| every earlier target, SIGNOFF PASS at both levels | met | met | met | release runs |

Setup before the ECO stays open after the three attempts of release 1.1
(run record "Egress packing and led register groups"): the east skid
registers behind `out_ready` carry the hold buffers of the inputs' hold
check at FF on their setup paths.

The requirements' targets:

| target | requirement | release 1.1 | release 1.2 | source |
|---|---|---|---|---|
| clock | 740.7 ps (1.35 GHz) at SS, 0.63 V, 100 C | setup +28.5 ps in the partition, +30.1 ps at the top, +30.1 ps flat | setup +22.9 ps in the partition, +23.7 ps at the top, +27.1 ps flat | sign-off runs; flat timing |
| hold | SS and FF, 5% OCV, 8 ps uncertainty | +8.0 ps in the partition and +9.6 ps at the top, both at FF; flat +8.0 ps at FF and +13.7 ps at SS | +9.3 ps in the partition and +8.4 ps at the top, both at FF; flat +9.3 ps at FF and +5.5 ps at SS | sign-off runs; flat timing |
| ingress throughput | 16 IDs a cycle on the spread schedule | 16.00 IDs a cycle; 11.37 on random words | the same | bench run `test=workload` |
| ingress latency | at most 7 cycles to the pending buffer | 7 cycles | 7 cycles | specification, ingress table |
| egress latency | at most 5 cycles to the east output register | 5 cycles | 5 cycles | specification, egress table |
| size | about 295,000 cells and 64 SRAMs as placed | 290,488 cells in all levels | 290,488 cells in all levels before layout, and 10,804 spare cells (8 x 1,036 + 2,516) | top sign-off figure `all_levels_cells`; spare inventory |
| insertion | at most 646 ps from `clk` to any flop or SRAM | 587.1 ps at SS | 619.1 ps at SS | flat timing |
| skew | 120 ps across levels, 60 ps in a partition | 62.2 ps across levels, 37.2 ps in the partition at SS | 69.8 ps across levels at SS, 50.0 ps in the partition at SS (32.0 at FF) | flat timing; `make clock-targets-partition` |
| port register skew | 37 ps (5% of the period) | 32.6 ps at FF | 29.2 ps at FF, 23.3 ps at SS | top sign-off, `clocks` |
| hold buffers | under 7% of cell area | 3.64% in the partition, 2.42% at the top | 2.91% in the partition, 2.22% at the top | `make cell-mix-partition`, `make cell-mix-top` |
| SLVT share | at most 32% of cells | 0% in the partition, 0.41% at the top | 0% in the partition, 0.39% at the top | the same |
| static IR drop | 2% per rail: 0.6% partition, 1.4% top | partition 0.39% VDD and 0.36% VSS; top 1.03% VDD and 0.84% VSS | partition 0.59% VDD and 0.41% VSS; top 1.03% VDD and 0.84% VSS; sum 1.62% and 1.26% | sign-off runs; `make ir-split` |
| scan | chains of at most 1,000 flops | partition 9 x 838, 1 x 831 and 1 x 559 on `ring_clk`; top 10 x 888, 1 x 884 and 1 x 238 | the same chains, spares off them; every chain shifted at both levels | `scripts/check_floorplan.py`, scan shift runs |
| mutants | 26 of 30 and 14 of 20 caught | partition 29 and 19, top 30 and 20 | the same | mutation checks of the release runs |

## RTL freeze

The RTL is frozen at commit abc8245, with E = 15. Later RTL changes need a
reason from a report, a review or a failing test. The outlines are fixed:

| level | die (um) | die area (um2) | core (um) | core area (um2) |
|---|---|---|---|---|
| `bank_partition` | 135.486 x 135.540 | 18,364 | 133.326 x 133.380 | 17,783 |
| `frontier_builder` | 659.988 x 319.680 | 210,985 | 657.828 x 317.520 | 208,874 |

## Status

Closed: the interface and specification, the RTL of both levels, the
reference model and the self-checking testbench (locked since release 1.0),
coverage and mutants at both levels, both levels through routing, ECO and
GDS, a whole sign-off run that passes at each level with `--release`,
equivalence of both levels' final netlists with their RTL, flat timing at
both corners with the per-instance clock arrival table, the project's own
scan shift, reset, egress packing, clock, interface spread, cell-mix,
floorplan, spare and IR split checks, and the hand-off views of `make
handoff`. Release 1.2 adds spare cells to both levels for a metal-only ECO
(specification, section "Spare cells"; inventory in
`doc/generated/spares.rst`) and leads the west interface's port registers
as one, so that every interface keeps within 30 ps of its own mean at SS and
FF (specification, section "Registers clocked ahead of the mean").

Open:

- The layouts of the current flow (commit 3a67dfe, spare clock pins tied
  at insertion) have not been through sign-off; the signed-off layouts are
  those of release 1.2, commit b9e5382, whose placed layouts fail CI's early
  sign-off run on the spare registers' open clock pins.

Open, and listed in `signoff/pending`:

- `eco-touch-up`: setup at SS before the top's ECO is -23.9 ps by the
  flow's own timing (release 1.1: -21.4 ps), on the east inputs `out_ready`
  into their skid registers. Three attempts are recorded in the run record
  "Egress packing and led register groups"; the limit is the hold buffers
  that those inputs' hold check needs at FF.

Margins that stay thin, and findings left as they are:

- Half of the spare registers are tied: 28 of the partition's 56 and 71 of
  the top's 136 have no design register on an ungated `clk` leaf within 10
  um (partition) or 20 um (top), so their clock pin is tied in their group
  and an ECO that uses one brings the clock by metal from the nearest leaf.
- The top's spare groups cover the rows in a single file along each band,
  so the east band, which holds 40.9% of the top's logic, has 11 of the 68
  groups, and 26 stand in the channels and the south strip, which hold 2.1%
  of the logic but need their own groups for the reach. A change's second
  group is held within twice the reach (62.9 um at most at the top), not
  within the reach.
- A compare as wide as the filter window's 13-bit field needs the XNOR2
  cells of three groups, and no check holds the third group's distance.
- The spares are RVT; a late change on a path that needs LVT speed has no
  faster spare, since the threshold voltage is a base layer.
- Sign-off's port register check at FF reads the led west interface against
  the east registers, 29.2 ps against 37 ps (release 1.1: 32.6 ps). The lead at FF (about 35
  ps against the east interface) comes from the share of cell delay in the
  led group's clock path against the share of wire in the top's tree, not
  from the threshold voltage of its delay buffers (specification, section
  "Registers clocked ahead of the mean").
- Sign-off picks the reference register of the port budgets in a session of
  its own, up to 8.5 ps away from the flow's at FF, which is why the flow
  repairs the inputs' hold to 5 ps beyond its 10 ps margin.
- The spine stations' registers behind the partitions' outputs stay on the
  top's tree. Leading them as well saved 0.36 points of hold cells and 5.8 ps
  of setup before the ECO in a run before release 1.1, but their group hung
  from the clock pin with no common clock path; a run with that group fed
  through a tap beside the pin was not made.
- The partition's static drop on VDD is 0.59% against its 0.6% share
  (release 1.1: 0.39%), at a clock buffer of the tree near the west edge;
  the sum over both levels stays at 1.62% of 2%.
- The top's insertion reaches 619.1 ps at SS against 646 ps (release 1.1:
  587.1 ps), and the top's setup at sign-off fell from +30.1 to +23.7 ps,
  its worst path now `out_ready[1]` into its skid register.
- Global routing ends with 3 tracks of overflow in the partition and 5 at the
  top, which detailed routing clears (0 violations).
- The testbench's bound on the drain allows about 73 cycles beyond the
  measured worst case.
- Two partition mutants survive the release draw. One is equivalent after the
  first ring reset and the other changes only an order that the
  specification leaves free (`runs/mutants.rst`).
- Sign-off's DRC ran on a sample of the top's windows, as the command draws
  them, and reports markers in rules that stock blocks break too, which it
  does not judge.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit
tests, the sign-off command's lock, design, bench, coverage and mutation checks at both levels,
the flow of both levels at full size through routing, the floorplan, scan
and spare check on each placed level, the spare check on each routed level,
the early sign-off run of each placed level, and
the equivalence proof of each level's last netlist against its RTL.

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
| `tools/` | the tool include, synthesis script, equivalence job and tool notes |
