Top grid and partition pins
===========================

The locked limits of the top no longer name an SRAM power, so the top's power
and IR checks run. On the routed top of commit 2f70fb0 (``--only power,ir``)
the top drew 401.46 mW, each partition counted at its own 47.66 mW, and the
static drop was::

  fail drop/VDD: 5.196 % (at most 1.4), 36.4 mV at u_bank_7 (112.692, 250.83)
  fail drop/VSS: 5.1746 % (at most 1.4), 36.2 mV at u_bank_2 (407.124, 85.05)
  note: static, with ideal supplies: VDD over its 48 pin shapes on M9

On the same grid the project's own drop analysis of the top
(``scripts/top_ir.tcl`` of commit 09ec3ca) had read 11.09% on VDD and 9.87%
on VSS. It fed each rail from bumps at a 50 um pitch on the M9 straps, where
sign-off's check feeds every M9 pin shape as an ideal supply, so the own
figure carried the drop along M9 between bumps that sign-off does not see,
and came out about twice sign-off's. With sign-off's IR check running at the
top, the own script was removed (commit f5740a4), and only the IR split,
which adds both levels' sign-off figures per rail, still stands in.

With every M9 strap a source, the drop lies below M9. A strap set of coverage
f, fed every P um by the layer above, drops about J rho P^2 / 8f at a current
density J. At the partitions' 3.7 uA/um2 and 0.4 ohm a square this gives
7.4 mV in M8 and 11.8 mV in M7 for the old grid, which matches the measured
figure once edges are allowed for. M8 at 1.8 um on a 10.8 um pitch, M9 at
1.8 um on 21.6 um and M7 at 10.8 um bring the two terms under 1 mV each.

=========================== =============== ===============
figure                      old grid        new grid
=========================== =============== ===============
M7 resource in global route 4,167,904       3,858,218
global route overflow       0               0
router violations           0               0
setup at SS after the ECO   +4.8 ps         +3.8 ps (own timing)
drop, top cells alone       not run         1.60% VDD, VSS under 1.4%
=========================== =============== ===============

The last row comes from a run in which the partitions' power was not taken
from their report, so it shows the top's own 20.1 mW only: 11.2 mV at a clock
buffer in the east band. The cell rails and the M5 straps at a 10.8 um pitch
carry that current, so a grid with M5 and M6 at 5.4 um was tried; it left the
ECO 39 ps short of setup and was not kept. The drop with the partitions' power
on the committed grid has not been measured.

The partition now keeps its pins clear of the supply straps in its
floorplan, so global route moves none. Its whole sign-off run on that
floorplan passes every check but ``record``: setup +25.3 ps at SS, hold +0.5 ps
at FF, wire length 239,620 um against 234,810 recorded.

Hold repair that keeps 30 ps of setup slack (``-setup_margin`` on the hold
call) was tried to keep hold buffers off the stations' shared packing logic.
It made the repair at global route give up its sizing and end 395 ps short,
so it was dropped.
