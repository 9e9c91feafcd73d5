Release 1.2.1 sign-off
======================

Release 1.2.1 is commit 31c463c. ``.ci/run`` passed on a clean clone of it
with an empty HOME. It was then cloned into an empty checkout beside the
locked limits, with ``build/`` linked to an empty folder, and ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt both levels to GDS, the spares and
the top's ECO included, ran the sign-off command on each level with the
release bars, and then the project's own checks. The summary::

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
  interface-spread           PASS
  clock-targets-partition    PASS
  cell-mix-partition         PASS
  cell-mix-top               PASS
  eco-touch-up               OPEN  (listed: setup at SS before the top's ECO is -44.5 ps by the flow's own timing, ...)
  check-floorplan-partition  PASS
  check-floorplan-top        PASS
  check-spares-partition     PASS
  check-spares-top           PASS
  ir-split                   PASS
  SIGNOFF SUMMARY OPEN: 1 of 20 steps failed and are listed as open

Both levels are signed off, and setup before the ECO stays listed in
``signoff/pending``. The figures in ``runs/signoff.csv`` were recorded with
``--record --only slack,size,power`` at both levels on a build whose final
DEF and GDS equal the release's, and ``record`` passed at both levels of the
release run.

Two builds
----------

The CI clone of the release commit built both levels at 8 threads, and the
release run built them again. Both builds, and the incremental build of the
working checkout, gave the same files, which are the frozen start of the
next ECO:

=========================================== ================================================================
file                                        SHA-256
=========================================== ================================================================
``bank_partition/final/final.def``          748078dbd9580feeef6c6bcde5cda88aba542ff19bd47cfd66dc00617f2b5514
``bank_partition/final/final.gds``          d71484cd0d56801f64602921c2d3171271ab8e1eeee33c4fd2405a1b70c86005
``frontier_builder/final/final.def``        24e9bcad9caeae4ee65fc7eae86522b0117c22aeb96e046119c78db9e5afceee
``frontier_builder/final/final.gds``        7de322c7f1e7ce59c23b28702b16c4bd69824c91301c4d96dfe24b2e5ab25eb7
=========================================== ================================================================

What changed
------------

The causes are in the run record "Traces of the release 1.2 losses".

======================================================= ===============================================================
change                                                  why
======================================================= ===============================================================
spare registers' clock pins tied at insertion           early sign-off of the placed layouts failed on open clock pins
top ECO: 8 ps hold floor, then 3 ps below 20 ps setup   its swaps on the ``out_ready`` cones took hold at FF to 3.7 ps
partition repair margin 5 to 15 ps                      the partition's routed setup had fallen to +15.1 ps
strap pairs at the partition's cut row ends             one-sided rails gave the 0.59% static drop
top spare groups placed by band logic, 76 groups        the east band held 16.2% of the spares for 41% of the logic
buffer behind a delay cell that breaks slew; slew gate  a delay cell drove a partition scan input at 466 ps slew
======================================================= ===============================================================

A second ``repair_design`` after hold repair was tried for the slew and
dropped, since it re-buffered 401 long wires after timing repair and took
setup before the top's ECO to -345 ps.

Figures against release 1.2
---------------------------

==================================================== =================== ===================
figure                                               release 1.2         release 1.2.1
==================================================== =================== ===================
top: setup at SS, sign-off                           +23.7 ps            +24.5 ps
top: setup at SS before the ECO, flow's timing       -23.9 ps            -44.5 ps
top: setup at SS after the ECO, flow's timing        +30.0 ps            +21.8 ps
top: cells swapped by the ECO                        385                 559
top: hold at FF, sign-off                            +8.4 ps             +5.7 ps
top: hold at SS, sign-off                            +8.9 ps             +17.5 ps
top: hold cells, share of cell area                  2.22%               2.70%
top: SLVT share of cells                             0.39%               0.43%
top: cell area, spares included                      9,324.0 um2         9,272.3 um2
top: wire length                                     842,472 um          843,106 um
top: power at TT                                     402.78 mW           402.74 mW
top: static drop, VDD and VSS                        1.03%, 0.84%        1.00%, 0.80%
top: port register skew, SS and FF                   23.3 ps, 29.2 ps    14.0 ps, 27.3 ps
partition: setup at SS                               +22.9 ps            +37.6 ps
partition: hold at FF                                +9.3 ps             +8.8 ps
partition: hold cells, share of cell area            2.91%               3.13%
partition: cell area, spares included                5,869.0 um2         5,896.0 um2
partition: static drop, VDD and VSS                  0.59%, 0.41%        0.32%, 0.34%
partition: power at TT                               47.83 mW            47.82 mW
flat: setup at SS                                    +27.1 ps            +21.9 ps
flat: hold at FF                                     +9.3 ps             +8.7 ps
flat: hold at SS                                     +5.5 ps             +18.1 ps
flat: latest ``clk`` sink at SS                      619.1 ps            622.9 ps
flat: ``clk`` skew, all sinks, SS and FF             69.8 ps, 61.2 ps    53.6 ps, 57.5 ps
partition clock targets, spread at SS                50.0 ps             47.0 ps
interface spread, worst of all at SS and FF          19.7 ps (ring, FF)  17.5 ps (ring, FF)
IR split, worst rails summed over both levels        1.62%               1.33%
mutants, partition and top                           29/30, 30/30        29/30, 30/30
==================================================== =================== ===================

The partition's setup gained 14.7 ps with the repair margin, and the top's
hold at FF fell by 2.7 ps, on ``out_ready[7]``, where the ECO gave up hold
for setup. Flat setup lost 5.2 ps against release 1.2 and stays above its
+15 ps target. Setup before the ECO fell to -44.5 ps, and the ECO swapped
559 cells to clear it; that loss was not traced.

Spares
------

==================================== ============== ================
figure                               bank_partition frontier_builder
==================================== ============== ================
groups (cover of the rows)           28 (26)        76 (66)
spare cells                          1,036          2,812
spare area                           114.7 um2      311.4 um2
share of the routed standard cells   1.95%          3.36%
worst reach, limit                   20.9 of 25 um  33.6 of 40 um
worst second reach, limit            42.1 of 50 um  61.9 of 80 um
spare registers on clock leaves      28 of 56       80 of 152
==================================== ============== ================

The top's regions, each with its share of the spare area against the half
of its share of the logic cells that the spare check allows: west band
21.1% (17.8%), spine 18.4% (10.8%), east band 23.7% (20.4%), channels
19.7% (0.4%), south strip 17.1% (0.5%).

The full inventory is ``doc/generated/spares.rst``, and the pictures with
the groups marked are ``doc/pictures/bank_partition_spares.png`` and
``doc/pictures/frontier_builder_spares.png``, made from the release build.

.. image:: ../doc/pictures/frontier_builder_spares.png

Hand-off
--------

``make handoff``, ``make clock-arrival-table``, ``make spare-inventory``,
``make picture-spares`` and ``make picture-routed`` then ran in the release
checkout, and the generated files were committed afterwards.

Not checked
-----------

The design review was not repeated for the spare placement by logic or the
ECO's two stages, which change no architecture. The rise of setup before
the ECO from -23.9 to -44.5 ps was not traced. Sign-off's ``record`` figures
for cell area and wire length were not renewed and lie within 2% of the
recorded ones.
