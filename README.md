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

Release 1.0 is commit 557bbaa. Its `make signoff` run from a clean clone,
with `--release` at both levels, gave SIGNOFF PASS at `bank_partition` and
at `frontier_builder`, and every own check passed (run record "Release 1.0
sign-off"). The figures below come from that run unless a row names another.

| target | requirement | measured | source |
|---|---|---|---|
| clock | 740.7 ps (1.35 GHz) at SS, 0.63 V, 100 C | setup +27.2 ps in the partition, +2.4 ps at the top, +5.1 ps flat | sign-off runs; flat timing |
| hold | SS and FF, 5% OCV, 8 ps uncertainty | +5.1 ps in the partition and +8.5 ps at the top, both at FF; flat +5.1 ps at FF and +29.4 ps at SS | sign-off runs; flat timing |
| ingress throughput | 16 IDs a cycle on the spread schedule | 16.00 IDs a cycle; 11.37 on random words | bench run `test=workload` |
| ingress latency | at most 7 cycles to the pending buffer | 7 cycles | specification, ingress table |
| egress latency | at most 5 cycles to the east output register | 5 cycles | specification, egress table |
| size | about 295,000 cells and 64 SRAMs as placed | 291,423 cells in all levels | top sign-off figure `all_levels_cells` |
| insertion | at most 646 ps from `clk` to any flop or SRAM | 623.5 ps at SS | flat timing |
| skew | 120 ps across levels, 60 ps in a partition | 77.1 ps across levels at SS, 57.3 ps in the partition with its SRAM clock pins | flat timing; `make clock-targets-partition` |
| hold buffers | under 7% of cell area | 3.81% in the partition, 6.37% at the top | `make cell-mix-partition`, `make cell-mix-top` |
| SLVT share | at most 32% of cells | 0% in the partition, 0.58% at the top | the same |
| static IR drop | 2% per rail: 0.6% partition, 1.4% top | partition 0.46% VDD and 0.40% VSS; top 1.03% VDD and 0.84% VSS; sum 1.49% and 1.25% | sign-off runs; `make ir-split` |
| scan | chains of at most 1,000 flops | partition 9 x 838, 1 x 831 and 1 x 559 on `ring_clk`; top 10 x 888, 1 x 884 and 1 x 238 on `ring_clk`; every chain shifted at both levels | `scripts/check_floorplan.py`, scan shift runs |
| mutants | 26 of 30 and 14 of 20 caught | partition 29 and 19, top 30 and 20 | mutation checks of the release run |

## RTL freeze

The RTL is frozen at commit abc8245, with E = 15. Later RTL changes need a
reason from a report, a review or a failing test. The outlines are fixed:

| level | die (um) | die area (um2) | core (um) | core area (um2) |
|---|---|---|---|---|
| `bank_partition` | 135.486 x 135.540 | 18,364 | 133.326 x 133.380 | 17,783 |
| `frontier_builder` | 659.988 x 319.680 | 210,985 | 657.828 x 317.520 | 208,874 |

## Status

Closed: the interface and specification, the RTL of both levels, the
reference model and the self-checking testbench, coverage and mutants at both
levels, both levels through routing, ECO and GDS, a whole sign-off run that
passes at each level with `--release`, equivalence of both levels' final
netlists with their RTL, flat timing at both corners with the per-instance
clock arrival table, the project's own scan shift, reset, clock, cell-mix,
floorplan and IR split checks, and the hand-off views of `make handoff`.
`signoff/pending` lists nothing.

Margins that stay thin, and findings left as they are:

- Setup at the top is +2.4 ps at SS in sign-off, on a west input path that
  carries hold delay cells. The west inputs need 40 to 55 ps of hold delay at
  FF, because the input budget's minimum counts from the reference register's
  early arrival and the ingress registers are taken at their late one.
  Clocking the ingress registers ahead of the mean would ease both checks and
  was not tried.
- The top's setup rests on 681 threshold-voltage swaps by the ECO, mostly on
  the spine stations' packing logic (`egr_offset`), which starts at -28.7 ps.
  That logic, a long AO332 and AO21 chain behind the partitions' egress ports,
  was not restructured.
- The hold cells take 6.37% of the top's cell area against the limit of 7%.
- Global routing of the top leaves one track of overflow on one gcell edge
  in the east band, which detailed routing clears (0 violations).
- The testbench's bound on the drain allows about 73 cycles beyond the
  measured worst case.
- Two partition mutants survive the release draw. One is equivalent after the
  first ring reset and the other changes only an order that the
  specification leaves free (`runs/mutants.rst`).
- Sign-off's DRC ran on 423 of the top's 2,112 windows, as the command draws
  them, and reports 284,103 markers in 14 rules that stock blocks break too,
  which it does not judge.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit
tests, the sign-off command's lock, design, bench, coverage and mutation checks at both levels,
the flow of both levels at full size through routing, the floorplan and scan
check on each placed level, the early sign-off run of each placed level, and
the equivalence proof of each level's last netlist against its RTL.

| command | what it does |
|---|---|
| `make place-partition`, `make place-top` | synthesis and layout of a level through placement |
| `make picture-partition`, `make picture-top`, `make picture-routed` | layout pictures under `build/`, the last from the top's merged GDS |
| `make clock-arrival-table` | `doc/generated/clock_arrivals.rst` from the last flat timing run |
| `make check-floorplan-partition`, `make check-floorplan-top` | floorplan and scan targets |
| `make equiv-partition`, `make equiv-top` | equivalence of the final netlist with the RTL |
| `make final-partition`, `make final-top` | each level through routing, ECO, fill and GDS |
| `make flat-timing` | both levels timed together at SS and FF, with the clock arrival table |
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
