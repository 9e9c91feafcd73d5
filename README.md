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
their planned 24 ps lead; nothing fails by it). The tables further down
keep releases 1.3 and 1.2.1's figures.

Release 1.3 is commit c58743f. It adds bit 10 of `STATUS`, `dropped`,
which tells the level controller whether the window dropped an ID since the
core last entered expand, as a metal-only ECO on the routed top of
release 1.2.1 (interface, "Register ring", and specification, both as the
patch `eco/status_dropped.patch` gives them). The frozen RTL, model,
testbench and flow of release 1.2.1 stay as they are, and make rebuilds its
databases byte for byte. Make applies the patch to a copy under
`build/eco/src`, and `eco/status_dropped.tcl` wires the change's 32 gates and
3 registers from the top's spare cells and routes only the nets it touched.
The partition does not change. The run record is "Release 1.3 sign-off".
`.ci/run` passed on a clean clone of c58743f with an empty HOME, and its
`make signoff` run from a clean clone, with `--release` at every level, gave
SIGNOFF PASS at `bank_partition` (29 checks), `frontier_builder` (30) and
the ECO's configuration `frontier_builder_eco` (31). Every own check passed
but two that `signoff/pending` lists, the ECO touch-up of release 1.2.1 and
the ECO's spare reach by kind. The CI clone's build and the release build
gave the same final DEF and GDS of the ECO (`75433588…`, `306a9f08…`),
and both rebuilt release 1.2.1's databases byte for byte.

Earlier releases stay buildable from their commits: release 1.2.1, commit
31c463c, the frozen base of release 1.3 (run record "Release 1.2.1
sign-off"); release 1.2, commit b9e5382 ("Release 1.2 sign-off"); release
1.1, commit 713f4a6 ("Release 1.1 sign-off"); and release 1.0, commit
557bbaa ("Release 1.0 sign-off"). The figures below come from the release
runs unless a row names another source.

Targets of release 1.3, at the same clock, outline, pin plan and limits:

| target | release 1.2.1 | release 1.3 | status | source |
|---|---|---|---|---|
| patched testbench passes on the patched RTL and the ECO's netlists | | 12 runs, the directed cases after the `commands` run; `gatesim` from 4 starts | met | ECO sign-off `bench`, `gatesim` |
| coverage and mutants of the patched RTL at the bars | | 100% lines and branches; 30/30 and 20/20 | met | ECO sign-off |
| the locked testbench passes on the base | passes | passes | met | top sign-off, `make ci` |
| metal-only: `[frozen]` keeps ports, base layers, placement, pins, pin order and outline | | passes, with the three renamed spare registers as exceptions | met | ECO sign-off `frozen` |
| the partition's final DEF and GDS unchanged | | byte-identical to release 1.2.1 | met | run record |
| ECO netlist equal to the resynthesized patched RTL, and to the RTL | | proved | met | ECO sign-off `equiv`, `rtl`; `make eco-equiv` |
| SIGNOFF PASS of the ECO's configuration with `--release` | | SIGNOFF PASS, 31 checks | met | `make signoff` |
| setup at SS at least +15 ps, top sign-off and flat | +24.5 ps, +21.9 ps | +24.4 ps, +21.8 ps | met | ECO sign-off; `make eco-flat-timing` |
| hold met at SS and FF, top and flat | +5.7 ps top at FF; flat +8.7 ps at FF, +18.1 ps at SS | +5.5 ps top at FF (+17.3 ps at SS); flat +8.6 ps at FF, +17.9 ps at SS | met | the same |
| spare check counts used and free spares, reach on the free ones | | 35 used, 2,777 free; whole groups 33.6 and 61.9 um; by kind: register 49.6 um, NOR2 79.8 um, AND4 80.6 um | open, listed | `make eco-check-spares` |
| changes on the lower metals only | | M2 to M4 and V1 to V3 changed; the M1 and V0 masks, the base layers and M5 and above kept | met | `make eco-layers`; run record |
| two ECO builds give the same DEF and GDS | | identical, in `make eco-repeat` and between the CI clone and the release build | met | `make eco-repeat`; run record |
| new registers off scan, coverage loss recorded | | 3 of 10,005 registers unscanned; chains unchanged | met | run record |
| own checks on the ECO's layout | | scan shift, reset from X, interface spread 17.5 ps, cell mix 2.70% hold cells, IR split 1.33% pass | met | `make signoff` |
| CI applies the patch and runs the ECO's lock, design and bench checks | | `make eco-ci` in `make ci` | met | `.ci/run` |

The masks to cut again are V1, M2, V2, M3, V3 and M4. The ECO holds every
wire that it does not route as special wiring while it routes on M2 to M4; a
net with wire above M4 that loses a pin loses only the via that lands on it,
and one that gains a pin keeps its wire and is joined to the new pin from its
nearest old pin (run record, "Routing and masks").

The requirements' targets, for the layout of release 1.2.1, which release 1.3
changes only in the top's metal (its figures are in the table above and its
run record):

| target | requirement | release 1.2 | release 1.2.1 | source |
|---|---|---|---|---|
| clock | 740.7 ps (1.35 GHz) at SS, 0.63 V, 100 C | setup +22.9 ps in the partition, +23.7 ps at the top, +27.1 ps flat | setup +37.6 ps in the partition, +24.5 ps at the top, +21.9 ps flat | sign-off runs; flat timing |
| hold | SS and FF, 5% OCV, 8 ps uncertainty | +9.3 ps in the partition and +8.4 ps at the top, both at FF; flat +9.3 ps at FF and +5.5 ps at SS | +8.8 ps in the partition and +5.7 ps at the top, both at FF; flat +8.7 ps at FF and +18.1 ps at SS | sign-off runs; flat timing |
| ingress throughput | 16 IDs a cycle on the spread schedule | 16.00 IDs a cycle; 11.37 on random words | the same | bench run `test=workload` |
| ingress latency | at most 7 cycles to the pending buffer | 7 cycles | 7 cycles | specification, ingress table |
| egress latency | at most 5 cycles to the east output register | 5 cycles | 5 cycles | specification, egress table |
| size | about 295,000 cells and 64 SRAMs as placed | 290,488 cells in all levels before layout, and 10,804 spare cells | 290,488 cells in all levels before layout, and 11,100 spare cells (8 x 1,036 + 2,812) | top sign-off figure `all_levels_cells`; spare inventory |
| insertion | at most 646 ps from `clk` to any flop or SRAM | 619.1 ps at SS | 622.9 ps at SS | flat timing |
| skew | 120 ps across levels, 60 ps in a partition | 69.8 ps across levels at SS, 50.0 ps in the partition at SS | 53.6 ps across levels at SS (57.5 at FF), 47.0 ps in the partition at SS | flat timing; `make clock-targets-partition` |
| port register skew | 37 ps (5% of the period) | 29.2 ps at FF, 23.3 ps at SS | 27.3 ps at FF, 14.0 ps at SS | top sign-off, `clocks` |
| hold buffers | under 7% of cell area | 2.91% in the partition, 2.22% at the top | 3.13% in the partition, 2.70% at the top | `make cell-mix-partition`, `make cell-mix-top` |
| SLVT share | at most 32% of cells | 0% in the partition, 0.39% at the top | 0% in the partition, 0.43% at the top | the same |
| static IR drop | 2% per rail: 0.6% partition, 1.4% top | partition 0.59% VDD and 0.41% VSS; top 1.03% VDD and 0.84% VSS | partition 0.32% VDD and 0.34% VSS; top 1.00% VDD and 0.80% VSS; worst rails summed 1.33% | sign-off runs; `make ir-split` |
| scan | chains of at most 1,000 flops | the chains of release 1.1, spares off them | the same | `scripts/check_floorplan.py`, scan shift runs |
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
handoff`. Release 1.2 added spare cells to both levels for a metal-only ECO
(specification, section "Spare cells"; inventory in
`doc/generated/spares.rst`) and led the west interface's port registers as
one (specification, section "Registers clocked ahead of the mean"). Release
1.2.1 ties the spare registers' clock pins at insertion, places the top's
spare groups by each band's logic, adds strap pairs at the partition's cut
row ends, repairs the partition's setup to 15 ps, holds the top's ECO swaps
above 8 ps of hold where setup allows, and gates the flow on slew and
capacitance. From release 1.2.1 on, its RTL, constraints and flow scripts
stay as they are, so that make rebuilds the frozen database of the next ECO. Release 1.3 adds
`STATUS.dropped` by a metal-only ECO on that database, with its own sign-off
configuration (`signoff/frontier_builder_eco.toml`), the patched testbench
with directed cases, equivalence with the resynthesized patched RTL, and the
own checks on its layout; the reviews of the change and its route are W1 to W8 in
`doc/design_review.rst`.

Open, and listed in `signoff/pending`:

- `eco-touch-up`: setup at SS before the top's ECO is -44.5 ps by the
  flow's own timing (release 1.2: -23.9 ps), on the east inputs `out_ready`
  into their skid registers. Three attempts are recorded in the run record
  "Egress packing and led register groups"; the limit is the hold buffers
  that those inputs' hold check needs at FF. The rise from release 1.2 was
  not traced.
- Release 1.3's ECO used the registers, NOR2 and AND4 cells of groups 12,
  14 and 16 of its layout, so its free spares' reach by kind missed 40 um
  there (register 49.6 um, NOR2 79.8 um, AND4 80.6 um). A new spin places
  fresh spares, so that row is not carried on main.

Margins that stay thin, and findings left as they are:

- The top's hold at FF is +5.7 ps in sign-off (release 1.2: +8.4 ps), on
  `out_ready[7]` into the skid register of lane 7, where the ECO gave up
  hold to bring setup from +6.9 to +21.8 ps in its own view.
- About half of the spare registers are tied: 28 of the partition's 56 and
  72 of the top's 152 have no design register on an ungated `clk` leaf
  within 10 um (partition) or 20 um (top), so an ECO that uses one brings
  the clock by metal from the nearest leaf.
- The west band meets the spare share rule with one group to spare, and a
  change's second group is held within twice the reach, not within the
  reach.
- A compare as wide as the filter window's 13-bit field needs the XNOR2
  cells of three groups, and no check holds the third group's distance.
- The spares are RVT; a late change on a path that needs LVT speed has no
  faster spare, since the threshold voltage is a base layer.
- Sign-off picks the reference register of the port budgets in a session of
  its own, up to 8.5 ps away from the flow's at FF, which is why the flow
  repairs the inputs' hold to 5 ps beyond its 10 ps margin.
- The spine stations' registers behind the partitions' outputs stay on the
  top's tree. Leading them as well saved 0.36 points of hold cells and 5.8 ps
  of setup before the ECO in a run before release 1.1, but their group hung
  from the clock pin with no common clock path; a run with that group fed
  through a tap beside the pin was not made.
- The top's insertion reaches 622.9 ps at SS against 646 ps. It rose in
  release 1.2 with a fourth delay buffer ahead of the top's root, because
  the partition's tree grew a level once the spare groups were placed; that
  cause rests on elimination, and no tree was built without the spares.
- Global routing ends with 6 tracks of overflow in the partition and 2 at
  the top, which detailed routing clears (0 violations).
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
the early sign-off run of each placed level,
the equivalence proof of each level's last netlist against its RTL, and a
check that the directed `status_dropped` cases equal their generator's
output (`make cases-check`).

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
