Release 1.2 sign-off
====================

Release 1.2 is commit b9e5382. It was cloned into an empty checkout, with
``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt both levels to GDS, the spares and the
top's ECO included, ran the sign-off command on each level with the release
bars, and then the project's own checks. The summary::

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
  eco-touch-up               OPEN  (listed: setup at SS before the top's ECO is -23.9 ps by the flow's own timing, ...)
  check-floorplan-partition  PASS
  check-floorplan-top        PASS
  check-spares-partition     PASS
  check-spares-top           PASS
  ir-split                   PASS
  SIGNOFF SUMMARY OPEN: 1 of 20 steps failed and are listed as open

Both levels are signed off, and one target, setup before the ECO, stays
listed in ``signoff/pending``. The figures in ``runs/signoff.csv`` were
recorded with ``--record`` on a build of commit 819bd70, whose flow is that
of b9e5382; the top's power was renewed with ``--only power`` once the
partition's run stood where the top's ``levels`` check reads it, since
without it the top's power (20.1 mW) left out the partitions. ``record``
passed at both levels of the release run.

Two builds
----------

A second clone of b9e5382 was built with ``make THREADS=8 final-partition
views-partition final-top`` beside the release run. Both builds, and the
incremental build of the working checkout, gave the same files:

=========================================== ================================================================
file                                        SHA-256
=========================================== ================================================================
``bank_partition/final/final.def``          677d10a7e499a754ac234512d4c1be438861a6026bee03fc02f484b782d6e2d1
``bank_partition/final/final.gds``          6905e82124dac8fe3017a16d8cc57aec663f3dda305472b4a66d9090e7b6b3f2
``frontier_builder/final/final.def``        e902ebb7a4ae3bb97ff3ed18bb5e499755f006771cff2a88a804e5d1fecbd259
``frontier_builder/final/final.gds``        cd4aa6396fa85a8ebf238c084005ccabe362a7299450805263efd1f44af1c3ad
=========================================== ================================================================

Figures against release 1.1
---------------------------

==================================================== =================== ===================
figure                                               release 1.1         release 1.2
==================================================== =================== ===================
top: setup at SS, sign-off                           +30.1 ps            +23.7 ps
top: setup at SS before the ECO, flow's timing       -21.4 ps            -23.9 ps
top: setup at SS after the ECO, flow's timing        +30.0 ps            +30.0 ps
top: cells swapped by the ECO                        325                 385
top: hold at FF, sign-off                            +9.6 ps             +8.4 ps
top: hold at SS, sign-off                            +17.0 ps            +8.9 ps
top: hold cells, share of cell area                  2.42%               2.22%
top: SLVT share of cells                             0.41%               0.39%
top: cell area, spares included                      9,116.4 um2         9,324.0 um2
top: wire length                                     841,769 um          842,472 um
top: power at TT                                     402.07 mW           402.78 mW
top: static drop, VDD and VSS                        1.03%, 0.84%        1.03%, 0.84%
top: port register skew, SS and FF                   13.0 ps, 32.6 ps    23.3 ps, 29.2 ps
partition: setup at SS                               +28.5 ps            +22.9 ps
partition: hold at FF                                +8.0 ps             +9.3 ps
partition: hold cells, share of cell area            3.64%               2.91%
partition: cell area, spares included                5,809.7 um2         5,869.0 um2
partition: static drop, VDD and VSS                  0.39%, 0.36%        0.59%, 0.41%
partition: power at TT                               47.75 mW            47.83 mW
flat: setup at SS                                    +30.1 ps            +27.1 ps
flat: hold at FF                                     +8.0 ps             +9.3 ps
flat: hold at SS                                     +13.7 ps            +5.5 ps
flat: latest ``clk`` sink at SS                      587.1 ps            619.1 ps
flat: ``clk`` skew, all sinks, SS and FF             62.2 ps, 62.2 ps    69.8 ps, 61.2 ps
partition clock targets, SS (FF)                     37.2 ps (30.7 ps)   50.0 ps (32.0 ps)
interface spread, west at FF                         42.7 ps             5.3 ps
interface spread, worst of all at SS and FF          42.7 ps             19.7 ps (ring, FF)
IR split, VDD and VSS summed over both levels        1.42%, 1.20%        1.62%, 1.26%
mutants, partition and top                           29/30, 30/30        29/30, 30/30
==================================================== =================== ===================

Between the releases, which differ by the spares and the led ``in_ready``
registers, the top lost 6.4 ps of setup at sign-off and 8.1 ps of hold at
SS. Its worst setup path now runs from
``out_ready[1]`` into that lane's skid ``ready`` register, and its worst
hold path at SS from ``in_id[500]`` into a led skid register. The partition's
static drop on VDD rose to 0.59% against its 0.6% share, at a clock buffer
near the west edge. Neither was traced further before the release.

Spares
------

==================================== ============== ================
figure                               bank_partition frontier_builder
==================================== ============== ================
groups (cover of the rows)           28 (26)        68 (65)
spare cells                          1,036          2,516
spare area                           114.7 um2      278.6 um2
share of the routed standard cells   1.95%          2.99%
worst reach, limit                   20.9 of 25 um  33.4 of 40 um
worst second reach, limit            42.1 of 50 um  62.9 of 80 um
spare registers on clock leaves      28 of 56       65 of 136
==================================== ============== ================

The full inventory is ``doc/generated/spares.rst``, and the pictures with
the groups marked are ``doc/pictures/bank_partition_spares.png`` and
``doc/pictures/frontier_builder_spares.png``, all made from the build of
commit 819bd70, whose final DEF and GDS are those above.

.. image:: ../doc/pictures/frontier_builder_spares.png

Hand-off
--------

``make handoff``, ``make clock-arrival-table`` and ``make picture-routed``
then ran in the release checkout, and the table and picture were committed
afterwards, so the hand-off manifest names commit b9e5382 with the table's
path differing.

Not checked
-----------

CI was not run on the release commit before its sign-off run. Run on the
commit after this record, its early sign-off of the placed partition failed
the ``constrained`` check: the 56 spare registers' clock pins were open until
the repair after the tree. Commit 3a67dfe ties them at insertion; its
layouts differ from the release's and were not signed off.

The failing endpoints before the ECO were not listed one by one for this
release; the ECO's report names the east skid registers of lanes 1, 2, 4
and 5 among the endpoints that it worked on. The rise in the top's insertion
(587.1 to 619.1 ps) was not traced to its cause.
