Hold repair with delay cells, and the flat reference
====================================================

The first ``make signoff`` run from a clean checkout, at commit 84dc831,
gave SIGNOFF PASS at ``bank_partition`` and failed at ``frontier_builder``
only on ``record``, because the top's cell area had moved from the recorded
9,470 to 10,033 um2. Three of the project's own checks failed:

::

  cell_mix: hold buffers take 10.14% of cell area
  flat_timing: hold slack -9.4 ps
  scan_shift_bench.py: build/checks/bank_partition/scan_shift_tb.sv: No such file or directory

The scan shift benches had no folder in a fresh build, and the targets now
create it.

Hold buffers
------------

The top held 12,199 hold buffers (1,017.6 um2), of which 4,911 came from
the repair after the tree and 7,283 from the repairs at global route. Before
the first hold repair, 1,786 endpoints missed hold. Most were paths from
``in_id`` to the ingress skid registers (990 at SS, 850 at FF), at up to
-56.4 ps at SS and -51.5 ps at FF::

  550.1  clock network delay (propagated), reference register, early
  602.7  data arrival time (in_id[157], BUFx2, AO32x1)
  641.9  clock network delay (propagated), skid register, late
  8.0    clock uncertainty
  9.2    library hold time
  -56.4  slack (VIOLATED), SS, before hold repair

The input budget's minimum of 0 counts from the reference register's early
arrival, and the skid register is taken at its late one. With 5% OCV on
about 600 ps of insertion at SS and 390 ps at FF, and the skid registers
20 to 30 ps after the mean, each of the 1,088 registers behind the west inputs needs 40 to
55 ps of data delay. Hold repair could use only buffers, since the
flow bars the ``xp`` cells as weak drivers, and a BUFx6f gives about 10 ps
at FF, so each bit took about five. At global route, 1,072 endpoints that
already met hold but lay within the 10 ps margin took another 5,699 buffers,
and the repair still ended at +2.6 ps.

The delay cells HB1xp67 to HB4xp67 give 12 to 34 ps at FF for 0.058 to
0.102 um2, against 11 ps for 0.146 um2 in a BUFx6f. They are now freed for
the hold repair calls only (``hold_cells`` in the top's settings) and barred
again after them. The partition keeps its buffers, since its hold repair
stays at 3.6% of its area.

=================================== ============ ============
figure                              84dc831      delay cells
=================================== ============ ============
hold cells after the tree           4,911        2,475
hold cells at global route          7,283        5,454
hold cells in the routed top        12,199       7,901
their area                          1,017.6 um2  603.3 um2
share of the top's cell area        10.14%       6.37%
top cell area                       10,033 um2   9,475.5 um2
hold at global route, after repair  +2.6 ps      +10.1 ps
setup at SS before the ECO          -39.6 ps     -28.7 ps
setup at SS after the ECO           +5.0 ps      +5.0 ps
cells swapped by the ECO            797          681
hold at FF after the ECO            +2.8 ps      +8.0 ps
=================================== ============ ============

The figures come from ``make final-top`` and ``make cell-mix-top``. The
share is 0.63 points under the limit of 7%, so the input budgets' hold
stays the largest single user of area at the top. Clocking the ingress
registers ahead of the mean would lower it, and was not tried.

Flat timing
-----------

The flat FF miss was on ``out_ready`` paths into the egress skid registers::

  324.6  clock network delay (propagated)   reference, flat mean
  394.2  data arrival time
  403.6  data required time
  -9.4   slack (VIOLATED)

The flat session read the top's constraints, whose helper takes the mean of
every register of the clock that the session holds. Flat, that includes the
64,000 registers of the eight partitions, and the mean lay about 28 ps
earlier than the mean of the top's own registers, which the top's sign-off
and the hand-off constraints count from ("Tucana-FBB integration notes",
Clocks and resets). Flat timing now reads the top's hand-off constraints,
in which the reference is the register that the top's own mean chose. On
the layout of commit 84dc831:

=================== ============== ====================
flat check          flat mean      top's reference
=================== ============== ====================
setup at SS         +5.3 ps        +5.0 ps
hold at SS          +5.5 ps        +29.4 ps
hold at FF          -9.4 ps        +5.1 ps
=================== ============== ====================

Hold inside the partitions is unchanged by the reference. Only port paths
moved.

Sign-off
--------

A whole sign-off run of the top on this layout passed every check, and the
partition's run on the same build passed with its recorded figures::

  PASS  slack   36 of 36 items passed
  setup/func/SS: 0.002398 ns (at least 0), in_valid[13] to u_ingress.g_lane[13].u_lane.u_skid.main_valid$_DFFE_PP_/D
  hold/func/FF: 0.00853 ns (at least 0), out_ready[2] to u_egress.g_lane[2].u_lane.u_skid.main_valid$_DFFE_PP_/D
  drop/VDD: 1.0326 % (at most 1.4), 7.23 mV at u_bank_6 (260.004, 250.83)
  drop/VSS: 0.844 % (at most 1.4), 5.91 mV at u_bank_1 (259.812, 85.05)
  SIGNOFF PASS frontier_builder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The worst setup path is now a west input that carries hold delay cells. The
40 to 55 ps of hold delay at FF is 90 to 120 ps at SS, inside the 419 ps
that the 300 ps input budget leaves, less setup time. The flow's own timing
read +5.0 ps there, sign-off +2.4 ps.
These figures went into ``runs/signoff.csv`` with ``--record``.
