Runs
====

One row for each run that reached a stage, in the order they were made. WNS
and TNS are setup at the slow corner, and hold is the worst hold slack at the
corner named. Placement rows use ideal clocks and wires estimated from the
placement. Area is the cell area without SRAMs, taps and fill where it is
given.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area um2
   * - `Sizing`_, E = 16
     - 8003fed
     - bank_partition
     - placement
     - -66.9
     - -470.9
     - -10.2 SS
     - not run
     - not run
     - 5,694
   * - `Partition placement`_
     - 4e18e17
     - bank_partition
     - placement
     - 0.0
     - 0.0
     - -7.6 SS
     - not run
     - not run
     - 5,510
   * - `Partition route`_
     - 4424a7c
     - bank_partition
     - route, extracted
     - +23.8
     - 0.0
     - +6.8 FF
     - 0
     - 0
     - 5,802
   * - `Top placement`_, first RTL
     - 3241bc7
     - frontier_builder
     - placement
     - -350.2
     - -268,253
     - not judged
     - not run
     - not run
     - 7,097
   * - `Top placement`_, restructured RTL
     - abc8245
     - frontier_builder
     - placement
     - +13.9
     - 0.0
     - +14.4 SS
     - not run
     - not run
     - 8,037

   * - `Top route`_
     - 14e55e1
     - frontier_builder
     - route, extracted
     - -19.2 (sign-off -10.97)
     - -203.1
     - +8.4 FF
     - 0
     - 0
     - 9,363

   * - `Top ECO and sign-off`_
     - 2a425a3
     - frontier_builder
     - ECO, extracted
     - +4.8 (sign-off +5.9)
     - 0.0
     - +8.4 FF (sign-off +9.0)
     - 0
     - 0
     - 9,363
   * - `Flat timing`_ after the ECO
     - 2a425a3
     - both
     - flat, extracted
     - +1.9
     - 0.0
     - +8.9 FF
     - not judged
     - not judged
     - not judged
   * - `Top grid and partition pins`_
     - 28c1cbc
     - frontier_builder
     - ECO, extracted
     - +3.8
     - 0.0
     - +8.8 FF
     - 0
     - 0
     - not read
   * - `Top grid closed for static IR`_
     - bc53867
     - frontier_builder
     - ECO, extracted
     - +3.9
     - 0.0
     - +7.4 FF
     - 1 track
     - 0
     - not read
   * - `Top sign-off on the closed grid`_
     - 7fd02eb
     - frontier_builder
     - sign-off
     - +5.1
     - 0.0
     - +5.3 FF
     - 1 track
     - 0
     - 10,033
   * - `Hold repair with delay cells`_
     - 4323fd8
     - frontier_builder
     - sign-off
     - +2.4
     - 0.0
     - +8.5 FF
     - 1 track
     - 0
     - 9,475.5
   * - `Release 1.0 sign-off`_
     - 557bbaa
     - both
     - make signoff
     - +2.4
     - 0.0
     - +5.1 FF
     - 1 track
     - 0
     - 9,475.5 top

   * - `Egress packing and led register groups`_, ingress led
     - 9cbaecb
     - frontier_builder
     - route, extracted, before the ECO
     - -21.4
     - -65.5
     - +9.6 FF
     - 2 tracks
     - 0
     - 9,116.4
   * - `Release 1.1 sign-off`_
     - 713f4a6
     - both
     - make signoff
     - +28.5 partition, +30.1 top
     - 0.0
     - +8.0 FF
     - 2 tracks
     - 0
     - 9,116.4 top
   * - `Spare cells`_, registers on the clock net
     - 91b714b
     - both
     - route
     - +21.3 partition, +18.1 top
     - 0.0
     - +3.7 FF
     - not read
     - 0
     - 5,897.8 partition, 9,277.7 top
   * - `Spare cells`_, leaves within reach
     - c60c554
     - both
     - route
     - +23.4 partition, +23.7 top
     - 0.0
     - +8.2 FF
     - 3 and 5 tracks
     - 0
     - 5,869.0 partition, 9,324.0 top
   * - `Release 1.2 sign-off`_
     - b9e5382
     - both
     - make signoff
     - +22.9 partition, +23.7 top
     - 0.0
     - +8.4 FF
     - 3 and 5 tracks
     - 0
     - 9,324.0 top
   * - `Traces of the release 1.2 losses`_
     - 6169ffa
     - both
     - route
     - +28.1 partition, +24.3 top
     - 0.0
     - +5.4 FF
     - 6 and 2 tracks
     - 0
     - 5,891.1 partition, 9,258.9 top
   * - `Release 1.2.1 sign-off`_
     - 31c463c
     - both
     - make signoff
     - +37.6 partition, +24.5 top
     - 0.0
     - +5.7 FF
     - 6 and 2 tracks
     - 0
     - 5,896.0 partition, 9,272.3 top
   * - `Release 1.3 sign-off`_
     - c58743f
     - top ECO
     - make signoff
     - +24.4 top
     - 0.0
     - +5.5 FF
     - not run
     - 0
     - 9,272.3 top, 35 spares used

   * - `Power at release 1.2.1`_
     - c58743f
     - both
     - power at TT
     -
     -
     -
     -
     -
     - 47.82 mW partition, 402.74 mW all levels

   * - `Release 2.0 sign-off`_
     - 4a6aaf7
     - both
     - make signoff
     - +20.0 top
     - 0.0
     - +5.1 FF
     - not run
     - 0
     - 27.04 mW partition, 236.79 mW all levels
   * - `Timing at 1.5 GHz`_, release 2.0's routed design at 666.7 ps
     - 0b8d07e
     - flat
     - timing only
     - -44.0
     - -32,574.9
     - +7.7 FF
     - not run
     - not run
     - not read
   * - `Closing at 1.5 GHz`_, release 2.0's flow at 666.7 ps
     - 1b5f33b
     - both
     - top ECO
     - -55.3 before, +12.9 after, top; -0.6 partition
     - not read
     - +2.2 FF top
     - not read
     - 0
     - not read
   * - `Closing at 1.5 GHz`_, ten changes, each its own layout
     - none committed
     - both
     - global route to top ECO
     - -1.3 to -153.4 after the top's ECO
     - not read
     - +2.0 to +7.6 FF top
     - not read
     - not read
     - not read
   * - `Release 3.0 sign-off`_
     - 86a785c
     - both
     - make signoff
     - +8.2 top, -0.6 partition
     - -0.6 partition
     - +4.2 FF top
     - not run
     - 0
     - 28.43 mW partition, 249.91 mW all levels
   * - `Layout of the reset mends`_, partition runs 1 to 7
     - 98bf3d2 to d12f2f6
     - bank_partition
     - route
     - -51.1 to +9.2
     - not read
     - +8.2 FF (run 7)
     - not read
     - 0
     - 5,909.6 (run 7)
   * - `Layout of the reset mends`_, top runs 1 to 9
     - 98bf3d2 to d12f2f6
     - frontier_builder
     - route and ECO
     - -59.4 to +2.2 after the ECO
     - -7.6 (run 7)
     - +2.0 to +4.6 FF
     - not read
     - 0
     - 9,840.7 (run 7)
   * - `Release 3.1 sign-off`_
     - 496796a
     - both
     - make signoff
     - +9.1 partition, -4.65 top
     - -7.8 top
     - +4.5 FF top
     - not run
     - 0
     - 28.75 mW partition, 253.51 mW all levels
   * - `Layout of the snapshot and command mends`_, partition
     - 71b4650 to e6e7677
     - bank_partition
     - route
     - +6.0 to +9.2
     - not read
     - +9.4 FF
     - not read
     - 0
     - 5,890.3
   * - `Layout of the snapshot and command mends`_, top runs 1 to 12
     - 71b4650 to 3723772
     - frontier_builder
     - route and ECO
     - -42.3 to +16.5 after the ECO
     - not read
     - +2.1 to +4.8 FF
     - not read
     - 0
     - not read
   * - `Release 3.2 sign-off`_
     - f682a2b
     - both
     - make signoff
     - +6.7 partition, +16.9 top
     - 0
     - +3.6 FF top
     - not run
     - 0
     - 28.74 mW partition, 253.92 mW all levels

   * - `Layout of the partition outputs' hold`_, top runs 1 to 10
     - f682a2b to e9c91b9
     - frontier_builder
     - route and ECO
     - -140.0 to +27.0 after the ECO; -165.5 to -40.2 before it
     - not read
     - -208.6 to +4.5 FF after the ECO
     - not read
     - 0
     - 9,003.4 (run 10)

   * - `Release 3.3 sign-off`_
     - b168e73
     - both
     - make signoff
     - +6.7 partition, +26.3 top
     - 0
     - +3.3 FF top
     - not run
     - 0
     - 28.74 mW partition, 253.18 mW all levels

   * - `Release 3.3 sign-off`_, no build folder
     - 4590191
     - both
     - make signoff
     - +6.7 partition, +26.3 top
     - 0
     - +3.3 FF top
     - not run
     - 0
     - 28.74 mW partition, 253.18 mW all levels

.. _Sizing: sizing.rst
.. _Partition placement: partition-placement-1.rst
.. _Partition route: partition-route-1.rst
.. _Top placement: top-placement-1.rst
.. _Top route: top-route-1.rst
.. _Top ECO and sign-off: top-signoff.rst
.. _Flat timing: flat-timing-1.rst
.. _Top grid and partition pins: grid-1.rst
.. _Top grid closed for static IR: grid-2.rst
.. _Top sign-off on the closed grid: top-signoff-2.rst
.. _Hold repair with delay cells: hold-cells.rst
.. _Release 1.0 sign-off: release-1.0.rst
.. _Egress packing and led register groups: clock-leads.rst
.. _Release 1.1 sign-off: release-1.1.rst
.. _Spare cells: spare-cells.rst
.. _Release 1.2 sign-off: release-1.2.rst
.. _Traces of the release 1.2 losses: traces-1.2.rst
.. _Release 1.2.1 sign-off: release-1.2.1.rst
.. _Release 1.3 sign-off: release-1.3.rst
.. _Power at release 1.2.1: power-1.2.1.rst
.. _Release 2.0 sign-off: release-2.0.rst
.. _Timing at 1.5 GHz: timing-1.5ghz.rst
.. _Closing at 1.5 GHz: closing-1.5ghz.rst
.. _Release 3.0 sign-off: release-3.0.rst
.. _Layout of the reset mends: layout-3.1.rst
.. _Release 3.1 sign-off: release-3.1.rst
.. _Layout of the snapshot and command mends: layout-3.2.rst
.. _Release 3.2 sign-off: release-3.2.rst
.. _Layout of the partition outputs' hold: layout-3.3.rst
.. _Release 3.3 sign-off: release-3.3.rst
