Release 3.3 sign-off
====================

Release 3.3 is release 3.2's RTL and partition with the top laid out anew
by the changes of the run record "Layout of the partition outputs' hold":
the hold repair on the top's global routes pads no end that meets the
margin, and repairs the west and scan inputs 30 ps further and the east
inputs 7 ps less; the router's buffering of nets into and over the
partitions against crosstalk is off on the top from the global routes on;
and the ECO raises any hold left under 3 ps. Function, outline, pins,
latencies, scan and the partition's layout are those of release 3.2.

The release is commit ``b168e73``. ``make signoff`` with ``--release`` ran
from a clean clone in 54 minutes. Both levels are signed off. The end
of the summary:

.. code-block:: text

   sign-off bank_partition    SIGNOFF PASS bank_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off frontier_builder  SIGNOFF PASS frontier_builder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat-timing                OPEN  (listed: flat setup at SS is +13.9 ps against the +15 ps target, ...; waived: setup slack 13.9 ps, under the target of 15 ps (SS))
   eco-touch-up               OPEN  (listed: setup before the top's ECO by the flow's own timing at 666.7 ps, ...; waived: setup is -40.2 ps before the ECO, which closes it (SS))
   SIGNOFF SUMMARY OPEN: 2 of 20 steps failed and are listed as open

The two open items are own checks whose figures ``signoff/pending`` lists:
flat timing's +15 ps setup target, which flat timing misses by 1.1 ps on a
clock gate enable inside the partitions, as in release 3.2, and setup
before the top's ECO, at -40.2 ps within the -51.3 ps that the row waives.
On release 3.2's layout the same row fails the summary:

.. code-block:: text

   eco-touch-up  FAIL  (...: setup is -64.7 ps before the ECO, which closes it, worse than the row eco-touch-up, which waives setup at SS -51.3 ps)
   SIGNOFF SUMMARY FAIL: 1 of 1 steps failed

The partition passed every check, and the locked testbench passed all
twelve runs on the RTL and on both netlists at both levels. The top's
sign-off, against release 3.2's:

.. code-block:: text

   setup/func/SS: 0.026334 ns (at least 0), out_ready[6] to u_egress.g_lane[6].u_lane.u_skid.main_data[24]$_DFFE_PP_/D
   hold/func/FF: 0.003341 ns (at least 0), u_egress.g_lane[5].u_lane.emitted$_DFF_P_/QN to u_egress.g_lane[7].u_lane.result_id[11]$_DFFE_PP_/SI
   hold/func/SS: 0.008758 ns (at least 0), u_reset_control.u_sync.stage2$_DFF_P_/QN to u_ingress.u_accepted.count[0]$_DFF_P_/SI
   port_skew/func/SS/clk: 0.021379 ns (at most 0.033335); 0 of 1392 port registers over
   release 3.2:
   setup/func/SS: 0.016861 ns (at least 0), out_ready[6] to u_egress.g_lane[6].u_lane.u_skid.spare_valid$_DFF_P_/D
   hold/func/FF: 0.003591 ns (at least 0), scan_in[3] to u_ingress.u_crossbar.slot_offset[105]$_DFF_P_/SI

The CI clone's build, the release build and the build of the project's
checkout gave the same final DEF and GDS; the partition's are release
3.2's:

================ ===================== =====================
level            DEF (sha256)          GDS (sha256)
================ ===================== =====================
bank_partition   ``1a9db225bb345b24…`` ``e9fe5b724603c0e3…``
frontier_builder ``ec2ef15e18e0a60c…`` ``45ae9ad45c2af101…``
================ ===================== =====================

``make handoff``, ``make power-breakdown``, ``make clock-arrival-table``,
``make spare-inventory`` and the pictures were written in the project's
checkout at commit e9c91b9, whose layouts are the release's (the same final
DEF and GDS; the commits between change the sign-off record and documents).
The hand-off SDC step measured the mean arrivals that the integration notes
quote (``clk`` at 557.47, 422.61 and 345.10 ps at the top at SS, TT and FF,
265.04, 198.73 and 161.94 ps in the partition). ``.ci/run`` passed on a
clean clone of b168e73 with an empty HOME in 28.3 minutes, while the
release run shared the machine.

From a checkout without a build folder
--------------------------------------

``make signoff`` emptied ``build/`` with ``find``, which fails where there
is no ``build/``, as in a clean checkout; the run above had ``build/`` made
first as a link to a cache folder. Commit ``4590191`` makes the folder that
``build/`` names before emptying it. ``make signoff`` with ``--release``
from a clean clone of 4590191 with no ``build/`` ran in 112 minutes while
``.ci/run`` ran beside it for 50, and ended:

.. code-block:: text

   sign-off bank_partition    SIGNOFF PASS bank_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   sign-off frontier_builder  SIGNOFF PASS frontier_builder: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF SUMMARY OPEN: 2 of 20 steps failed and are listed as open

That clone stood where the sign-off command finds no locked limits, so its
lock check was not applicable (28 and 29 checks, against 29 and 30 above).
The lock check, run alone with ``--only lock`` on the project's checkout at
4590191, passed at both levels (3 of 3 items each). The two open steps are
the same rows at the same figures (flat setup +13.9 ps at SS, setup before
the top's ECO -40.2 ps), the sign-off figures equal the release run's (top
setup +26.334 ps at SS, hold +3.341 ps at FF, 253.18 mW), and the final DEF
and GDS of both levels, in that clone and in the CI clone, are those of the
table above. ``.ci/run`` passed on a clean clone of 4590191 with an empty
HOME (exit 0), with the new check of the sign-off's first step
(``EMPTY BUILD PASS``).

Targets
-------

========================================== =================== ============================ ============================================
target                                     limit               release 3.2                  release 3.3
========================================== =================== ============================ ============================================
setup before the top's ECO                 -51.3 ps, listed    -64.7 ps                     -40.2 ps
setup at SS, partition                     met                 +6.7 ps                      +6.7 ps
setup at SS, top sign-off and flat         +15 ps              +16.9 ps, +13.9 ps           +26.3 ps, +13.9 ps
hold at FF, partition, top, flat           met                 +9.4, +3.6, +5.0 ps          +9.4, +3.3, +3.3 ps
hold at SS, partition, top, flat           met                 +27.5, +6.9, +5.5 ps         +27.5, +8.8, +8.8 ps
hold at TT, partition, top                 met                 +18.8, +6.6 ps               +18.8, +7.7 ps
port registers about their mean, top       33.3 ps             18.8 ps at SS, 15.6 ps at FF 21.4 ps at SS, 13.3 ps at FF
SRAM clock pins after the planned lead     design review X1    -5.3 to +8.1 ps              the same partition
clock slew at register pins, partition     60 ps at TT         59.1 ps                      59.1 ps
insertion, flat at SS                      646 ps              626.2 ps                     621.9 ps
skew across levels, flat                   120 ps              78.2 ps SS, 50.4 ps FF       72.2 ps SS, 46.2 ps FF
interface spread                           30 ps               24.8 ps (ring, SS)           24.8 ps (ring, SS)
power, partition and all levels            30.4, 268.1 mW      28.74, 253.92 mW             28.74, 253.18 mW
static IR, partition and top; summed       0.6%, 1.4%; 2%      0.33%, 0.72%; 1.05%          0.33%, 0.74%; 1.07%
hold buffers, partition and top            under 7%            2.68%, 3.71%                 2.68%, 2.66%
SLVT share, partition and top              32%                 one cell, 4.37%              one cell, 3.83%
cell area of the top, spares included      none                9,901.7 um2                  9,003.4 um2
mutants, partition and top                 26/30 14/20         29/30 19/20, 30/30 19/20     29/30 19/20, 30/30 19/20
coverage, partition and top                90%                 100%, 100%; 98.4%, 97.9%     100%, 100%; 98.4%, 97.9%
cells synthesized, all levels              about 295,000       264,711                      264,711
========================================== =================== ============================ ============================================

The top's setup rests on the ECO for 67.2 ps in the flow's own timing
(-40.2 ps before it, +27.0 ps after), against release 3.2's 81.2 ps. Every
figure of release 3.2 that met its limit or goal still meets it. The top's
hold at FF is 0.3 ps thinner than release 3.2's (+3.3 ps, on a scan hop
between two east lanes' trees), and flat hold at FF 1.7 ps thinner; hold at
SS and TT is thicker. Crosstalk is judged by neither sign-off nor this
project, and the top's flow no longer buffers against it from the global
routes on.
