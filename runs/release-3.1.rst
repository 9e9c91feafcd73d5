Release 3.1 sign-off
====================

Release 3.1 is release 3.0's 1.5 GHz grade with five reset faults of the
RTL mended, the locked testbench copied in again, and both levels laid out
anew with the changes of the run record "Layout of the reset mends". The
mends touch the top's ring node, phase control and reset control and the
partition's counters; function, outline, pins, latencies and scan are
those of release 3.0.

The release is commit ``496796a``. ``make signoff`` with ``--release`` ran
from a clean clone in 54 minutes, and ``.ci/run`` from another clean clone
with an empty HOME once the release run's two sign-off runs had ended. The
partition is signed off. The top
is not: it ends in SIGNOFF FAIL under ``--release`` on the three misses
that ``signoff/pending`` lists. The end of the summary:

.. code-block:: text

   sign-off bank_partition    SIGNOFF PASS bank_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off frontier_builder  SIGNOFF FAIL frontier_builder (not signed off): 27 passed; failed: slack, clocks, goals; ...
   flat-timing                OPEN  (listed: flat setup at SS is +2.4 ps against the +15 ps target, ...)
   eco-touch-up               OPEN  (listed: setup before the top's ECO by the flow's own timing at 666.7 ps, ...)
   SIGNOFF SUMMARY FAIL: 1 of 20 steps failed

The one failed step is the top's sign-off run, whose three failed checks
are rows of ``signoff/pending``; ``--release`` bars them.

The partition passed every check, and the locked testbench passed all
twelve runs on the RTL and on both netlists at both levels. The top failed
setup at SS by -4.65 ps on 2 of 21,132 endpoints (``out_ready[7]`` into its
lane's skid data registers), its +15 ps setup goal with it, and the port
registers' clock skew at FF:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.004654 ns (at least 0), out_ready[7] to u_egress.g_lane[7].u_lane.u_skid.main_data[19]$_DFFE_PP_/D; 2 of 21132 endpoints miss, by 0.007792 ns in all
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/FF/clk: 0.042294 ns (at most 0.033335), u_ingress.g_lane[5].u_lane.u_skid.main_data[5]$_DFFE_PP_/CLK at 0.2962, mean 0.3385; 1083 of 1392 port registers over

Every other own check passed but flat timing's +15 ps setup target
(+2.4 ps) and the ECO touch-up (-51.3 ps before the ECO), which
``signoff/pending`` lists with those figures: scan shift at both levels,
egress packing, reset from X, interface spread, partition clock targets,
cell mix, the floorplan and spare checks of both levels, and the IR split.

The CI clone's build, the release build and the build of the run record's
top run 7 gave the same final DEF and GDS:

================ ===================== =====================
level            DEF (sha256)          GDS (sha256)
================ ===================== =====================
bank_partition   ``cc38ba56594c6d9a…`` ``259a3153fbcefa0b…``
frontier_builder ``de5a24e102a20dc7…`` ``176d97b3b240f1f1…``
================ ===================== =====================

``make handoff`` in the release clone wrote the hand-off views with the SDC
at 666.7 ps (``create_clock -name clk -period 666.7000``), exit 0. Its
MANIFEST names commit 496796a with a clean working tree, the partition's
sign-off as SIGNOFF PASS and the top's as SIGNOFF FAIL. Its SDC step
measured the mean arrivals that the integration notes quote (``clk`` at
545.87, 414.07 and 338.49 ps at the top at SS, TT and FF, 263.19, 197.53
and 160.97 ps in the partition). ``make power-breakdown``, ``make
clock-arrival-table``, ``make spare-inventory`` and the pictures were
written from the same build. ``.ci/run`` took 22.6 minutes and passed
(exit 0).

Targets
-------

========================================== =================== ============================ ============================================
target                                     limit               release 3.0                  release 3.1
========================================== =================== ============================ ============================================
setup at SS, partition                     met                 -0.6 ps, 1 of 18,572         +9.1 ps
setup at SS, top sign-off and flat         +15 ps              +8.2 ps, -0.6 ps             -4.65 ps (2 endpoints), +2.4 ps
setup before the top's ECO                 met                 -55.3 ps                     -51.3 ps
hold at FF, partition, top, flat           met                 +8.4, +4.2, +8.4 ps          +8.0, +4.5, +8.8 ps
hold at SS, partition, top, flat           met                 +30.0, +13.4, +7.4 ps        +23.2, +23.0, +23.0 ps
port registers about their mean, top       33.3 ps             27.1 ps                      42.3 ps at FF
clock slew at register pins, partition     60 ps at TT         met                          53.0 ps
insertion, flat at SS                      646 ps              622.3 ps                     604.8 ps
skew across levels, flat                   120 ps              65.5 ps FF                   77.4 ps FF, 42.7 ps SS
skew in the partition                      60 ps               41.2 ps                      34.7 ps
interface spread                           30 ps               18.5 ps                      16.2 ps (ring, FF)
power, partition and all levels            30.4, 268.1 mW      28.43, 249.91 mW             28.75, 253.51 mW
static IR, partition and top; summed       0.6%, 1.4%; 2%      0.32%, 0.67%; 0.99%          0.28%, 0.91%; 1.19%
hold buffers, partition and top            under 7%            3.25%, 2.73%                 2.73%, 3.72%
SLVT share, partition and top              32%                 0%, 2.86%                    0%, 3.74%
mutants, partition and top                 26/30 14/20         not measured                 29/30 19/20, 30/30 19/20
coverage, partition and top                90%                 not measured                 100%, 100%; 98.4%, 97.9%
cells synthesized, all levels              about 295,000       279,592                      264,926
========================================== =================== ============================ ============================================

Mutants and coverage are measured again now that every run of the locked
testbench passes. The top's survivor lies in the new pending command's base
and cannot be seen at the ports (run record "Surviving mutants"); the
partition's two are those of release 2.0. The top's setup miss is release
3.0's east input class, whose hold delay at FF costs two to three times as
much at SS, and its port skew comes from the west inputs' led registers,
whose compact branch shrinks more from SS to FF than the die-wide tree
(run record "Layout of the reset mends").
