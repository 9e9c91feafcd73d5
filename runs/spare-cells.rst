Spare cells
===========

Three builds of both levels at THREADS=8 decided how the spare groups are
placed and how their registers are clocked. Each ran from the spare stage
(``6_1_spares``) through GDS. Flow timing is the flow's own, on its
extracted wires.

Registers on the clock net ahead of the tree
--------------------------------------------

Commit 91b714b covered the logic cells and ports placed at the spare stage
within 80% of the reach, and put the spare registers' clock pins on the
``clk`` net before the tree was built. The tree builder took the 56 spare
registers of the partition as sinks and drew the tree out to their sites:

================================== ============ ============
figure                             release 1.1  91b714b
================================== ============ ============
partition mean insertion (9_cts)   290.3 ps     319.5 ps
partition flop spread (9_cts)      21.6 ps      31.1 ps
partition setup at SS, flow        +28.3 ps     +21.3 ps
top setup at SS, flow              +26.0 ps     +18.1 ps
top hold at FF, flow               +8.1 ps      +3.7 ps
top setup before its ECO           -21.4 ps     -43.9 ps
cells swapped by the ECO           325          882
================================== ============ ============

The routed top also had 29 slew buffers beyond the 40 um reach, up to 52.9
um from a group. The repairs after the spare stage had placed them in rows
of the west band and the south strip that held no logic when the groups were
placed. The partition's worst cell was 24.4 um from a group, against 25 um.

Registers on the nearest leaf
-----------------------------

The next build covered every row in use within 85% of the reach, left the
spare registers' clock pins open through the tree, and hung each on the
``clk`` leaf of the nearest design register, at any distance. Clock gates
had first been taken for registers, which put spares on nets near the root
(partition clk flops from 183.4 ps at SS); they were then passed over. The
led group's leaves were not offered. Read at the placement with estimated
wires, 366 design registers of the top arrived more than 5 ps later than
after the tree, one 56 ps later with a clock slew of 208 ps, since 38 spare
registers lay more than 100 um from their leaf. In the partition the flops
spread 59.1 ps at SS. No layout of this build was kept.

Leaves within reach, or tied
----------------------------

Commit c60c554 offers every ungated leaf of ``clk``, the led group's
included, and hangs a spare register only where the leaf's register lies
within 10 um (partition) or 20 um (top); the others keep their clock pin on
their tie net. Each group also holds 4 XNOR2.

==================================== ============ ============ ============
figure                               release 1.1  c60c554      target
==================================== ============ ============ ============
spare registers on leaves, partition              28 of 56
spare registers on leaves, top                    65 of 136
partition clk flops at SS                         282.2 to
                                                  312.8 ps
partition setup at SS, flow          +28.3 ps     +23.4 ps     met
partition hold at FF, flow           +8.0 ps      +9.3 ps      met
top setup at SS, flow                +26.0 ps     +23.7 ps     met
top hold at FF, flow                 +8.1 ps      +8.2 ps      met
top setup before its ECO             -21.4 ps     -23.9 ps     0, missed
cells swapped by the ECO             325          385
hold cells, partition                3.64%        2.91%        under 7%
hold cells, top                      2.42%        2.22%        under 4%
spare share, routed                               1.95%, 2.99% 1.5%
worst reach, routed                               20.9, 33.4   25, 40 um
worst second reach, routed                        42.1, 62.9   50, 80 um
router violations                    0            0            0
==================================== ============ ============ ============

The release 1.1 column holds that release's flow figures, the setup before
the ECO and the hold cells; its sign-off figures are in the run record
"Release 1.1 sign-off". The 4d0f5cc build without spares, which led the
``in_ready`` registers with the west interface, read the top's setup before
its ECO at -22.4 ps, so the spares cost it 1.5 ps. Both equivalence checks
passed on this build, the partition's with the 56 unread spare registers
left out of the comparison.
