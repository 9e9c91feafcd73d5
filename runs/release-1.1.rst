Release 1.1 sign-off
====================

Release 1.1 is commit 713f4a6. It was cloned into an empty checkout, with
``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt both levels to GDS, the top's ECO
included, ran the sign-off command on each level with the release bars, and
then the project's own checks. The checkout lay beside the locked limits, so
the ``lock`` check ran at both levels. The summary::

  final-partition            PASS
  views-partition            PASS
  final-top                  PASS
  sign-off bank_partition    SIGNOFF PASS bank_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  sign-off frontier_builder  SIGNOFF PASS frontier_builder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  scan-shift-partition       PASS
  scan-shift-top             PASS
  egress-packing             PASS
  reset-x                    PASS
  flat-timing                PASS
  clock-targets-partition    PASS
  cell-mix-partition         PASS
  cell-mix-top               PASS
  eco-touch-up               OPEN  (listed: setup at SS before the top's ECO is -21.4 ps by the flow's own timing, ...)
  check-floorplan-partition  PASS
  check-floorplan-top        PASS
  ir-split                   PASS
  SIGNOFF SUMMARY OPEN: 1 of 17 steps failed and are listed as open

Both levels are signed off. One target of release 1.1 is missed and listed
in ``signoff/pending``: setup before the ECO (section "Before the ECO"
below). The figures in ``runs/signoff.csv`` were recorded with ``--record``
on a build of commit a383b64 in another checkout, whose flow and RTL are
those of 713f4a6, and committed in 713f4a6; the release run's final DEFs of
both levels were byte for byte those of that build, and ``record`` passed at
both levels. The run took 60 minutes: 5 for the builds at 8 threads, 10 for
the partition's sign-off, 27 for the top's and 17 for the own checks, of
which flat timing took 16.

Figures against release 1.0
---------------------------

The 1.0 column is the release run of commit 557bbaa (run record "Release 1.0
sign-off").

=================================================== =================== ===================
figure                                              release 1.0         release 1.1
=================================================== =================== ===================
top: setup at SS, sign-off                          +2.4 ps             +30.1 ps
top: setup at SS before the ECO, flow's timing      -28.7 ps            -21.4 ps
top: setup at SS after the ECO, flow's timing       +5.0 ps             +30.0 ps
top: cells swapped by the ECO                       681                 325
top: hold at FF, sign-off                           +8.5 ps             +9.6 ps
top: hold at SS, sign-off                           +31.6 ps            +17.0 ps
top: hold cells, share of cell area                 6.37%               2.42% (3,107 cells)
top: SLVT share of cells                            0.58%               0.41%
top: cell area                                      9,475.5 um2         9,116.4 um2
top: synthesis cells                                43,022              42,285
top: wire length                                    850,433 um          841,769 um
top: power at TT                                    402.95 mW           402.07 mW
top: static drop, VDD and VSS                       1.03%, 0.84%        1.03%, 0.84%
top: port register skew (sign-off, worst corner)    not recorded        32.6 ps (FF)
partition: setup at SS                              +27.2 ps            +28.5 ps
partition: hold at FF                               +5.1 ps             +8.0 ps
partition: hold cells, share of cell area           3.81%               3.64%
partition: cell area                                5,827.1 um2         5,809.7 um2
partition: static drop, VDD and VSS                 0.46%, 0.40%        0.39%, 0.36%
partition: power at TT                              47.8 mW             47.75 mW
flat: setup at SS                                   +5.1 ps             +30.1 ps
flat: hold at FF                                    +5.1 ps             +8.0 ps
flat: hold at SS                                    +29.4 ps            +13.7 ps
flat: latest ``clk`` sink at SS                     623.5 ps            587.1 ps
flat: ``clk`` skew, all sinks, SS                   77.1 ps             62.2 ps
partition clock targets, SS (FF)                    57.3 ps (36.6 ps)   37.2 ps (30.7 ps)
IR split, VDD and VSS summed over both levels       1.49%, 1.25%        1.42%, 1.20%
mutants, partition and top                          29/30, 30/30        29/30, 30/30
all levels' cells                                   291,423             290,488
=================================================== =================== ===================

The top's hold at SS fell from +31.6 to +17.0 ps because the ingress is now
clocked ahead of the rest: its worst path at SS runs from the reset
controller's ``station_rst_n`` into a led ingress register's scan input.

The port register skew, judged by sign-off at each corner, comes out at FF.
Read on the routed top at each corner, a led west skid register is clocked
at 552.1 ps at SS and 313.7 ps at FF, the lane's ``ready`` register on the
top's tree at 555.0 and 355.5 ps, and the east skid registers at 558 to 562
and 358 to 362 ps: the lead against the neighbouring port registers is 3 to
9 ps at SS and about 42 ps at FF. The group's feed holds three RVT delay
buffers (of four, 170 ps at SS), which speed up more at FF than the tree's
LVT buffers, and the rest of the tree runs on longer wires, whose delay is
the same at both corners. The specification's plan of 30 ps about the mean
of one interface's port registers is therefore not met at FF for the west
interface, whose 16 ``ready`` registers lie about 35 ps after its led ones;
no check judges that budget, and sign-off's 37 ps over all 1,392 port
registers passes at 32.6 ps.

Before the ECO
--------------

The routed top before its ECO, timed at SS on the extracted wires with the
flow's own constraints, has 13 endpoints under zero, all in the east skid
buffers, from ``out_ready`` of lanes 3, 5 and 6::

  -21.4  out_ready[6] -> u_egress.g_lane[6].u_lane.u_skid.main_data[3]
  -18.7  out_ready[6] -> u_egress.g_lane[6].u_lane.u_skid.spare_valid
   -5.2  out_ready[3] -> u_egress.g_lane[3].u_lane.u_skid.main_data[11]
   -4.7  out_ready[3] -> u_egress.g_lane[3].u_lane.u_skid.main_data[12]
   -3.7  out_ready[3] -> u_egress.g_lane[3].u_lane.u_skid.main_data[22]
   ...
   -0.0  out_ready[5] -> u_egress.g_lane[5].u_lane.u_skid.main_data[25]

Release 1.0's two kinds of worst path are gone. The stations' worst
endpoint, once -28.7 ps on ``egr_offset``, is now ``tail_column[5]`` of
column 1 at +10.9 ps, with the packing moved into the partition. The west
inputs' worst is ``in_valid[6]`` into its skid buffer's ``ready`` register
at +0.5 ps, where release 1.0's west inputs carried 90 to 120 ps of hold
cells at SS into their skid registers. The worst path::

  565.5  reference register's late arrival, then 370.0 of input delay
   48.2  input buffer, inverter, AND2, a buffer of the flow's repair
   67.9  hold25757, BUFx2 driving 34 pins (17.6 fF, 111 ps slew)
   65.8  hold25805, BUFx4
   26.1  AO22 of the skid buffer's data select
   26.2  hold16854, BUFx2
  481.2  capture clock, early; 22.0 uncertainty, 22.4 setup
  -21.4  slack

It carries 160 ps of hold buffers at SS. The input's hold check counts its
minimum delay of 0 from the reference register's early arrival at FF, and
the flow repairs it to 10 ps of hold margin plus the inputs' 5 ps, so each
picosecond of that margin costs about 2.9 ps here at SS. The first of the
three hold buffers sits ahead of the lane's 34 data selects and is kept for
the others' hold, so the recovery step at global route cannot take it out
(it took 39 of 144 hold buffers off paths that missed setup). The three
attempts on this target are in the run record "Egress packing and led
register groups"; the target stays open with -21.4 ps as its best figure.

After the ECO
-------------

The ECO swapped 325 cells and ended at +30.0 ps in the flow's timing.
Sign-off's worst setup paths at SS::

  +30.1  u_ingress.g_lane[5].u_lane.head_request[5] -> u_ingress.g_lane[15].u_lane.head_request[1]
  +30.2  u_bank_6 -> g_column[1].u_station.tail_column[7]
  +30.4  in_valid[4] -> u_ingress.g_lane[4].u_lane.u_skid.ready
  +30.4  in_valid[12] -> u_ingress.g_lane[12].u_lane.u_skid.ready
  +30.5  u_ingress.g_lane[5].u_lane.head_request[5] -> u_ingress.g_lane[15].u_lane.head_request[0]

and its worst hold path at FF, +9.6 ps, runs from ``main_valid`` of east
lane 6's skid buffer into ``spare_data[2]``'s scan input.

Hand-off
--------

``make clock-arrival-table``, ``make handoff`` and ``make picture-routed``
then ran in the same checkout. The table in
``doc/generated/clock_arrivals.rst`` and the picture in
``doc/pictures/frontier_builder_routed.png`` were copied from it and
committed afterwards, so the hand-off manifest names commit 713f4a6 with the
table's path differing.

.. image:: ../doc/pictures/frontier_builder_routed.png
