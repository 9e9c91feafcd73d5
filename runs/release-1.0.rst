Release 1.0 sign-off
====================

Release 1.0 is commit 557bbaa. It was cloned into an empty checkout, with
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
  reset-x                    PASS
  flat-timing                PASS
  clock-targets-partition    PASS
  cell-mix-partition         PASS
  cell-mix-top               PASS
  check-floorplan-partition  PASS
  check-floorplan-top        PASS
  ir-split                   PASS
  SIGNOFF SUMMARY PASS: 15 steps

Both levels' final DEFs were byte for byte those of the build on which the
figures in ``runs/signoff.csv`` were recorded, so ``record`` passed at both
levels. The run took 58 minutes: 5 for the builds at 8 threads, 9 for the
partition's sign-off, 26 for the top's and 18 for the own checks, of which
flat timing took 16.

Figures
-------

=================================== =================== ===================
figure                              ``bank_partition``  ``frontier_builder``
=================================== =================== ===================
setup at SS                         +27.2 ps            +2.4 ps
hold, worst corner (FF)             +5.1 ps             +8.5 ps
static drop, VDD and VSS            0.46%, 0.40%        1.03%, 0.84%
power at TT                         47.8 mW             402.95 mW
cell area                           5,827.1 um2         9,475.5 um2
wire length                         239,806 um          850,433 um
hold cells, share of cell area      3.81%               6.37%
SLVT share of cells                 0%                  0.58%
mutants caught, all and control     29/30, 19/20        30/30, 20/20
scan chains                         9 x 838, 831, 559   10 x 888, 884, 238
=================================== =================== ===================

Flat timing of both levels with sign-off's parasitics, its port budgets
counted from the reference register of the top's hand-off constraints:

=========================== ============ ============
figure                      SS           FF
=========================== ============ ============
setup                       +5.1 ps      +159.4 ps
hold                        +29.4 ps     +5.1 ps
latest ``clk`` sink         623.5 ps     402.1 ps
``clk`` skew, all sinks     77.1 ps      52.9 ps
``ring_clk`` skew           43.2 ps      23.9 ps
=========================== ============ ============

The partition's clock targets read 57.3 ps across its flops and SRAM clock
pins at SS (36.6 ps at FF) against 60 ps, and the IR split 1.49% on VDD and
1.25% on VSS against 2% per rail.

Notes
-----

The top's worst setup path is the west input ``in_valid[13]`` into its skid
register, which carries hold delay cells, and the ECO closed the rest of the
top's setup with 681 threshold-voltage swaps (run record "Hold repair with
delay cells, and the flat reference"). The partition keeps two mutants that
survive its draw, whose reasoning is in ``runs/mutants.rst``. Sign-off's DRC
judged 423 of the top's 2,112 windows, as the command draws them.

``make handoff`` and ``make picture-routed`` then ran in the same checkout,
and ``make clock-arrival-table`` wrote ``doc/generated/clock_arrivals.rst``
from this run's flat timing before the hand-off copied it. The hand-off
manifest therefore names commit 557bbaa with one path differing, that table,
which was committed afterwards. Every hand-off SDC passed its read-back
check, and each view in the manifest names the passing sign-off run of its
level. The SPEF of each level is the same file at SS, TT and FF, because one
set of extraction rules serves every corner, as sign-off also notes.
