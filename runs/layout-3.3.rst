Layout of the partition outputs' hold
=====================================

Release 3.2 (commit f682a2b) left setup before the top's ECO at -64.7 ps in
the flow's own timing, worse than the -51.3 ps listed since release 3.1.
This record traces the delay cells on that path to the hold repair on the
top's global routes, and lays the top out anew. The RTL and the partition
are release 3.2's: every build below routed the same partition DEF. Every
build used 8 threads and repeats exactly; each took 5 to 7 minutes from the
floorplan to the top's GDS. Figures are the flow's own timing at SS unless a
column names sign-off: the top's worst setup after the repair on the global
routes, and before and after the ECO on the routed top with its extracted
wires, the ECO's hold as it reads it (both references, no margin).

The path
--------

Release 3.2's worst path before the ECO:

::

  u_bank_5/clk (bank_partition)                           299.2
  u_bank_5/egr_offset[49] (bank_partition)        409.0   708.2
  hold25126/Y (HB3xp67_ASAP7_75t_R)                99.2   807.4
  hold26886/Y (HB3xp67_ASAP7_75t_R)                82.2   889.6
  hold26375/Y (HB2xp67_ASAP7_75t_R)                59.1   948.8
  hold26375_drive28177/Y (BUFx4_ASAP7_75t_R)       45.0   993.8
  hold15045/Y (HB1xp67_ASAP7_75t_R)                33.1  1026.9
  ...
  g_column[2].u_station.egr_offset[97]$_DFF_P_/D         1210.2   slack -64.7

The routed hold of every path through ``u_bank_5/egr_offset[49]`` was
+153.4 ps at FF, so the three delay cells at its head served no hold check
once routed. They came in at the global routes: before the hold repair
there, the two loads of that pin met the 14 ps margin with 18.5 and 26.5 ps
at FF and had 238 and 275 ps of setup. The router's hold repair also pads ends that
meet the margin narrowly, for the wires to come, and took them to 109 ps.

Over all 1,008 partition outputs, the hold repair on the global routes
(the same placement, repaired three ways from the tree stage's database):

=============================================== =========== ========================== ==========================
hold repair on the global routes                delay cells partition outputs' hold at  partition outputs' setup
                                                added       FF, median                  at SS, worst
=============================================== =========== ========================== ==========================
release 3.2: margin 14 ps, default              2,481       102.6 ps                   +1.0 ps
margin 10 ps, default                           2,449       102.6 ps                   +0.3 ps
margin 14 ps, only the ends that miss it        351         38.7 ps                    +43.1 ps
=============================================== =========== ========================== ==========================

The margin does not decide it, and the inputs' reference register, the
third change of release 3.2's repair, times only the ports. The padding
does. It pads by more where the global routes price the top's tree above
its routed wires. Release 3.2's clock arrivals without derates about the
mean of the top's registers, on the global routes of its tree stage's
database and once routed:

=================================== ============ ============ ============ ============
registers                           GR, SS       routed, SS   GR, FF       routed, FF
=================================== ============ ============ ============ ============
mean of the top's registers         621.4 ps     560.3 ps     394.5 ps     347.0 ps
west group                          -28.1 ps     -0.1 ps      -36.1 ps     -12.9 ps
spine stations                      +7.0 ps      -11.9 ps     +13.5 ps     -1.9 ps
``u_bank_5/clk`` pin                -277.6 ps    -261.1 ps    -192.5 ps    -174.2 ps
=================================== ============ ============ ============ ============

Once routed, the stations come 34 ps earlier at FF against the partitions'
clock pins (206.0 ps after them on the global routes, 172.3 ps routed),
which gives the partition outputs hold, and the west group 23 ps later
against the inputs' reference, which takes it from the west inputs. Release
3.1's layout, rebuilt from commit 496796a (the same -51.3 ps before its
ECO), put its stations 181.1 ps after the partition pins at FF on the
global routes and 174.1 ps routed. Release 3.2's tree, with the east lanes'
taps hung from its nodes, reads later on the global routes than once routed
by 25 ps more than release 3.1's. The partition outputs' hold at FF before
the repair had a median of 54.3 ps in release 3.1 and 36.4 ps in release
3.2, which the repair took to 88.1 and 109.3 ps. Routed, their setup at SS
had a median of 230.5 ps in release 3.1 and 94.5 ps in release 3.2, with the
worst at -7.9 and -64.7 ps.

Builds
------

=== ======================================================= ========= ========== ========= ============== ===================
run change                                                  GR        before ECO after ECO hold after ECO hold repair cells
=== ======================================================= ========= ========== ========= ============== ===================
1   release 3.2's flow (its release build)                  -106.3 ps -64.7 ps   +16.5 ps  +4.5 FF +0.6 SS 5,764
2   hold repair on the global routes only where it misses   -78.1 ps  -54.7 ps   +18.1 ps  -2.5 FF -17.1 SS 2,911
3   run 2, and at the tree stage too                        -98.4 ps  -91.1 ps   +6.7 ps   -5.7 FF -23.3 SS 2,493
4   run 2, west and scan inputs repaired 20 ps further      -77.9 ps  -54.4 ps   +14.0 ps  +3.9 FF +0.8 SS  3,118
5   run 4 without the allowances, estimates from the        -96.6 ps  -165.5 ps  -140.0 ps -208.6 FF      4,311
    extraction rules
6   run 5, partitions aimed with no lead                    -40.0 ps  -133.2 ps  -91.1 ps  -166.4 FF      3,454
7   run 4, crosstalk buffering off from the placement on    -114.0 ps -89.4 ps   -7.1 ps   +2.0 FF +8.2 SS  2,744
8   run 4, crosstalk buffering off from the global routes   -79.3 ps  -48.7 ps   +15.4 ps  +1.7 FF -2.4 SS  3,143
9   run 8, allowances measured: west and scan inputs 30 ps, -72.2 ps  -40.2 ps   +27.0 ps  +1.4 FF +1.1 SS  3,595
    east inputs -7 ps
10  run 9, the ECO raising hold under 3 ps                  -72.2 ps  -40.2 ps   +27.0 ps  +3.3 FF +3.5 SS  3,595
=== ======================================================= ========= ========== ========= ============== ===================

Run 2 repairs hold on the global routes only where it misses the margin:
the partition outputs routed with setup at -6 ps or better, but the west
inputs, whose hold routing takes, missed hold at SS after the ECO
(-17.1 ps, ``in_id[455]`` into lane 14's skid). Run 3 showed the tree
stage's padding to be needed. Run 4 repairs the west inputs and the scan
inputs, which feed the ingress, 20 ps further.

Runs 5 and 6 had the estimates of every stage follow the extraction rules
that sign-off extracts with. The global routes then read every group's
arrival within 4 ps of the routed one (west group +4.6 ps against +0.9 ps,
stations -11.9 against -11.0, ``u_bank_5/clk`` -259.0 against -257.8 at SS),
but the tree stage then found no node for five of the eight east lanes,
which it fed from the clock pin, and the east inputs missed hold at FF by up
to 214 ps. Adopting the rules means reworking the lanes' feed; it was left.

Runs 4 to 9 were limited before the ECO by the egress (queue counts and
available flags from the merge and the stations, the merge's offsets from a
queue's read base and available count) and by the east inputs, all within
-47 to -55 ps in the builds of release 3.2 and here. On the egress paths the
router's repair on the global routes had buffered the fanout nets in series:
five ``BUFx12f`` in a row, each driving 8 to 11 pins, carried a queue's
``read_base[4]`` into the merge in about 120 ps. These buffers are the
repair's cures of nets into and over the partitions against crosstalk:
6,810 buffers on 6,447 nets, and 12 with the cures off. Sign-off does not
judge crosstalk. With the cures off from the placement on (run 7) the
placement moved and lane 1's east inputs read -89.4 ps; off from the global
routes on (run 8) the egress paths read -45 ps or better and the east inputs
-48.7 ps.

Run 8's west inputs still read -14.8 ps of hold at SS before the ECO and
-2.4 ps after. Their hold on the global routes against the routed hold,
path by path (1,139 endpoints at SS, 1,179 at FF):

======= ================ ================ ================ ================
corner  routing takes,   median           95th percentile  most
        least
======= ================ ================ ================ ================
SS      -6.6 ps          41.2 ps          48.5 ps          72.0 ps
FF      -17.5 ps         27.7 ps          33.2 ps          54.4 ps
======= ================ ================ ================ ================

The most is at the lanes at the die's edges (0 and 15). The east inputs,
whose lanes land earlier against the reference once routed, gain 1.9 to
10.5 ps at SS and 6.9 to 15.9 ps at FF. Run 9 repairs the west and scan
inputs 30 ps further (the 95th percentile at FF, 33 ps, less the margin's
11.5 ps, and some ps more) and the east inputs 7 ps less (the least that
any gains at FF). Before the ECO the east inputs read -28.5 ps (-48.7 in
run 8), the west inputs' setup +1.9 ps with hold +8.4 ps at FF and -2.7 ps
at SS, and the partition outputs' worst setup -6.3 ps with a hold median of
72.6 ps at FF. Sign-off read run 9's top (slack alone) at +26.4 ps of setup
and +0.97 ps of hold at SS, on a scan hop from a spine station into the
ingress:

::

  hold/func/SS: 0.000966 ns (at least 0), g_column[0].u_station.ing_offset[22]$_DFF_P_/QN to u_ingress.u_dropped.count[27]$_DFF_P_/SI

The ECO's hold step worked only on misses: in run 9 it took a leaf buffer
of the top's tree ahead of a scan hop into the ingress and an AO32 on a
west input path to RVT. Run 10 has it raise every hold under 3 ps by the
same swaps, which took three more leaf buffers to RVT: two of the top's
tree ahead of scan hops into the ingress, and east lane 3's ahead of a scan
hop into lane 4. Run 10 is the layout of commit e9c91b9.

What was not read
-----------------

Runs 2 to 8 were not signed off. The allowances were set once from run 8's
paths, with no search over values. Crosstalk is not judged by sign-off,
and with the cures off no check of this project looks at it.
