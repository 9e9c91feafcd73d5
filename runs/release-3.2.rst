Release 3.2 sign-off
====================

Release 3.2 is release 3.1's 1.5 GHz grade with two faults of the RTL
mended and both levels laid out anew with the changes of the run record
"Layout of the snapshot and command mends". The mends touch the top's ring
node only: a snapshot write is refused until the ring reset has passed
``u_bank_7``, and ``core_reset`` stays set until both handshakes are back
at their reset state. Function, outline, pins, latencies and scan are those
of release 3.1.

The release is commit ``f682a2b``. ``make signoff`` with ``--release`` ran
from a clean clone in 55 minutes. Both levels are signed off. The
end of the summary:

.. code-block:: text

   sign-off bank_partition    SIGNOFF PASS bank_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off frontier_builder  SIGNOFF PASS frontier_builder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat-timing                OPEN  (listed: flat setup at SS against the +15 ps target, ...; waived: setup slack 13.9 ps, under the target of 15 ps (SS))
   eco-touch-up               OPEN  (listed: setup before the top's ECO by the flow's own timing at 666.7 ps, ...; waived: setup is -64.7 ps before the ECO, which closes it (SS))
   SIGNOFF SUMMARY OPEN: 2 of 20 steps failed and are listed as open

The two open items are own checks whose figures ``signoff/pending`` lists:
flat timing's +15 ps setup target, which flat timing misses by 1.1 ps on a
clock gate enable inside the partitions, and setup before the top's ECO.

A first release run, of commit 3723772, built the same layouts and passed
every step but one: the partition's clock target check could not read the
partition's SLVT leaf buffer, since its LEF list lacked the SLVT LEF.
Commit f682a2b gives it that LEF, and the run above is of the commit that
follows it.

The partition passed every check, and the locked testbench passed all
twelve runs on the RTL and on both netlists at both levels. The top's
sign-off, against release 3.1's:

.. code-block:: text

   setup/func/SS: 0.016861 ns (at least 0), out_ready[6] to u_egress.g_lane[6].u_lane.u_skid.spare_valid$_DFF_P_/D
   hold/func/FF: 0.003591 ns (at least 0), scan_in[3] to u_ingress.u_crossbar.slot_offset[105]$_DFF_P_/SI
   port_skew/func/FF/clk: 0.015628 ns (at most 0.033335); 0 of 1392 port registers over
   release 3.1:
   fail setup/func/SS: -0.004654 ns (at least 0), out_ready[7] to u_egress.g_lane[7].u_lane.u_skid.main_data[19]$_DFFE_PP_/D
   fail port_skew/func/FF/clk: 0.042294 ns (at most 0.033335); 1083 of 1392 port registers over

The CI clone's build and the release build gave the same final DEF and GDS:

================ ===================== =====================
level            DEF (sha256)          GDS (sha256)
================ ===================== =====================
bank_partition   ``1a9db225bb345b24…`` ``e9fe5b724603c0e3…``
frontier_builder ``1147c521078548d8…`` ``0341ae2a0b783022…``
================ ===================== =====================

``make handoff`` wrote the hand-off views with the SDC at 666.7 ps, in the
clone of the first release run, whose layouts are the same; its working
tree held f682a2b's one-line change to the clock target check. Its SDC step
measured the mean arrivals that the integration notes quote
(``clk`` at 560.34, 424.82 and 346.97 ps at the top at SS, TT and FF,
265.04, 198.73 and 161.94 ps in the partition). ``make power-breakdown``, ``make clock-arrival-table``, ``make
spare-inventory`` and the pictures were written from the same layouts.
``.ci/run`` passed on a clean clone of 3723772 with an empty HOME (exit 0,
32.8 minutes while the first release run shared the machine).

Targets
-------

========================================== =================== ============================ ============================================
target                                     limit               release 3.1                  release 3.2
========================================== =================== ============================ ============================================
setup at SS, partition                     met                 +9.1 ps                      +6.7 ps
setup at SS, top sign-off and flat         +15 ps              -4.65 ps, +2.4 ps            +16.9 ps, +13.9 ps
setup before the top's ECO                 met                 -51.3 ps                     -64.7 ps
hold at FF, partition, top, flat           met                 +8.0, +4.5, +8.8 ps          +9.4, +3.6, +5.0 ps
hold at SS, partition, top, flat           met                 +23.2, +23.0, +23.0 ps       +27.5, +6.9, +5.5 ps
hold at TT, partition, top                 met                 not listed                   +18.8, +6.6 ps
port registers about their mean, top       33.3 ps             42.3 ps at FF                18.8 ps at SS, 15.6 ps at FF
SRAM clock pins after the planned lead     design review X1    20.0 to 45.9 ps              -5.3 to +8.1 ps
clock slew at register pins, partition     60 ps at TT         53.0 ps                      59.1 ps
insertion, flat at SS                      646 ps              604.8 ps                     626.2 ps
skew across levels, flat                   120 ps              77.4 ps FF, 42.7 ps SS       78.2 ps SS, 50.4 ps FF
interface spread                           30 ps               16.2 ps (ring, FF)           24.8 ps (ring, SS)
power, partition and all levels            30.4, 268.1 mW      28.75, 253.51 mW             28.74, 253.92 mW
static IR, partition and top; summed       0.6%, 1.4%; 2%      0.28%, 0.91%; 1.19%          0.33%, 0.72%; 1.05%
hold buffers, partition and top            under 7%            2.73%, 3.72%                 2.68%, 3.71%
SLVT share, partition and top              32%                 0%, 3.74%                    one cell, 4.37%
mutants, partition and top                 26/30 14/20         29/30 19/20, 30/30 19/20     29/30 19/20, 30/30 19/20
coverage, partition and top                90%                 100%, 100%; 98.4%, 97.9%     100%, 100%; 98.4%, 97.9%
cells synthesized, all levels              about 295,000       264,926                      264,711
========================================== =================== ============================ ============================================

The top's setup rests on the ECO for 81.2 ps in the flow's own timing
(-64.7 ps before it, +16.5 ps after), more than release 3.1's 53.5 ps: a
partition output into its station carries about 370 ps of RVT hold cells
at SS for its hold at FF. The east inputs, the worst class of releases 3.0
and 3.1, meet the goal with their lanes led on trees of their own. The
top's hold is the thinnest of the releases at 666.7 ps (+3.6 ps at FF on a
scan input, +6.6 ps at TT and +6.9 ps at SS), and the partition's clock
slew at TT is 0.9 ps under its limit.
