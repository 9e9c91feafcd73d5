Top grid closed for static IR
=============================

The grid of commit 28c1cbc was measured with the partitions' power for the
first time (``signoff run --only power,ir`` on the routed top, each partition
counted at the 47.8 mW of its own sign-off run)::

  fail drop/VDD: 2.9614 % (at most 1.4), 20.7 mV at u_bank_6 (260.004, 250.83)
  fail drop/VSS: 3.0466 % (at most 1.4), 21.3 mV at u_bank_1 (259.812, 85.05)

Both worst points lie on the middle row of a partition. The segment currents
in ``ir/VDD.current.csv`` show why. Sign-off puts a hardened block's current
on the middles of its supply pin shapes. Each partition strap is one long pin
shape with a short stub at either end, so 39 of the 68.3 mA of ``u_bank_1``
entered the top's grid through the M5 to M6 vias of the one M6 strap at the
partition's middle row, and about 14 mA through the M6 straps next to each
edge. Along the worst path, from the middle of a partition strap to M9, the
drop divides as follows (current from the report, resistance from the kit's
sheet and cut values):

================================================ ========= ========= =========
element                                          current   ohms      drop
================================================ ========= ========= =========
M5 pin, middle to the M6 strap 0.27 um away      1.51 mA   1.04      1.6 mV
V5, two cuts of 11.8 ohms                        1.35 mA   5.9       7.9 mV
M6, 2.42 um to the next M7 strap                 1.41 mA   3.2       4.5 mV
V6, 28 cuts                                      2.6 mA    0.29      0.8 mV
M8 between M9 straps 21.6 um apart               about 0.29 mA/um    3.8 mV
================================================ ========= ========= =========

Three changes followed, each taken from that table.

* Bands of M6 straps at the least pitch (0.288 um straps 0.072 um apart)
  over each partition's middle row and along both edges, on the phase of the
  regular M6 straps. Every partition strap then meets several VDD and VSS
  straps within about 1.4 um of its middle, which divides the V5 and M6
  terms. pdngen silently drops a band strap that lies 0.072 um from a strap
  of the other net laid by another call, so the bands leave those positions
  out, and the regular M6 straps moved from 2.7 to 1.98 um off the core's
  edge, so that neither middle row sits on a regular strap.
* M9 at a 10.8 um pitch instead of 21.6 um, which quarters the M8 term.
* With the partitions fixed, the worst point moved to a clock buffer in the
  east band, at 10.6 mV. Its current runs along the M1 and M2 rails for up to
  5 um to the next M5 strap. The top's M5 straps went from a 10.8 to a
  5.4 um pitch, which halves that distance and the current of each strap.

=============================== ============ ============ ============
figure                          28c1cbc      bands, M9    and M5 5.4
=============================== ============ ============ ============
drop VDD                        2.96%        1.51%        1.03%
worst VDD point                 u_bank_6     east band    u_bank_6
drop VSS                        3.05%        1.21%        0.84%
drop at the partitions' pins    20.7 mV      7.2 mV       7.2 mV
drop in the east band (VDD)     not read     10.6 mV      3.2 mV
drop in the west band (VDD)     not read     8.8 mV       5.1 mV
top power                       402.56 mW    402.56 mW    402.14 mW
setup at SS before the ECO      -40.8 ps     -36.7 ps     +2.8 ps
setup at SS after the ECO       +3.8 ps      +5.1 ps      +5.2 ps
global route overflow           0            0            0
router violations               0            0            0
=============================== ============ ============ ============

The setup and route rows come from the flow's own extraction. Setup before
the ECO moves with placement, which every strap change disturbs, and the ECO
closes it in each run. The 5.4 um M5 pitch takes 4.4% of M5 in the top's rows,
and global route still found no overflow.

With the last grid the top reads 1.03% on VDD and 0.84% on VSS against
1.4%, and the partition reads 0.42% against 0.6%, so each rail drops at most
1.45% across the two levels against 2%.

The way sign-off places a partition's current is coarser than a real
partition's, whose cells draw over its whole area. The bands are cheap,
since M6 carries few signals over the partitions, and they add strength
exactly where the check puts the current. They are not needed for a
uniformly drawn current, for which the earlier estimate in "Top grid and
partition pins" stands.

The last column was measured on the partition of commit 0138822. The
partition was then rebuilt with its SRAM clock lead cut from 30 to 24 ps, and
the top with it: the ECO went from -37.7 to +5.0 ps, the flow's own timing
read +3.9 ps of setup at SS and +7.4 ps of hold at FF, detailed routing
found no violation, and global route left one track of overflow on one
M5 edge of the east band at (638, 158), which detailed routing cleared.
