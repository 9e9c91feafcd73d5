Timing at 1.5 GHz
=================

Release 2.0 was signed off at 1.35 GHz (740.7 ps). Its routed databases were
timed again at 666.7 ps with nothing changed but the constraints of the
1.5 GHz part: partition core ports 400 ps outside, top west ports 270 ps and
east ports 333 ps, uncertainty 22 ps for setup and 8 ps for hold, and 5% OCV.
The layouts, netlists and parasitics are those of the release build, so every
figure below is release 2.0's routed design at 666.7 ps. Setup is read at SS
and hold at FF, one corner a session in OpenSTA 3.1.0, with at most four
threads.

Three scopes were timed from the sign-off folders of the release build.
The partition alone is ``bank_partition.full/layout/final.v`` with its SS or
FF SPEF. The top alone is ``frontier_builder.full/layout/final.v`` with the
top's SPEF and the partition read as its timing view
(``bank_partition/views/bank_partition_SS.lib`` or ``_FF.lib``). Flat timing
reads both netlists and the top's SPEF, and reads the partition's SPEF once
for each of the eight placements with ``read_spef -path``, as
``scripts/flat_timing.tcl`` does.

The libraries are those of the flow (LVT and RVT of the corner, the SRAM,
and the SLVT cells of the top's ECO for the top and flat scopes). The
constraints are hand-off SDCs written for the new period. The current
``constraints/bank_partition.func.sdc`` and
``constraints/frontier_builder.func.sdc`` were read by
``scripts/handoff_sdc.tcl`` on release 2.0's final DEFs, with the SS, TT and
FF parasitics of the views and the hand-off, as ``handoff.mk`` does. This
fixes each port budget's reference register to the one nearest the mean at
every corner (mean arrival of ``clk`` 278.7 ps in the partition and 551.0 ps
over the top's registers at SS). The partition scope reads the partition's
SDC, and the top and flat scopes read the top's. The read-back check of the
written SDCs was not run.

Each endpoint goes to exactly one class, chosen from its pin name and from
the clocks of its worst path in the order of the table below. Partition
endpoints are matched without their ``u_bank_<p>/`` prefix. In the top scope
the pins of the timing views are the partition-side port registers.

========================================== =====================================================================================
class                                      endpoints
========================================== =====================================================================================
other                                      every ``SI`` pin (scan shift paths), checked first
ring and crossings                         ``ring_clk`` at either end of the worst path, ``u_ring_node.*``, ``*_sync.stage*``, ``ring_*`` ports
partition port registers, partition side   ``u_input_fifo.input_(offset|valid)_q``, ``(reset_n|clear|drain|sweep|snapshot)_q``,
                                           ``u_egress.credit_return_q``, the partition's output ports, the views' pins in the top
pending-buffer hit and merge               ``*.u_pending.*``
SRAM inputs                                ``*.u_(next|visited)_ram.*`` (SRAM pins and the SRAM clock gates)
sub-bank read-modify-write                 ``*.u_controller.*``
SRAM read data into the scanner            ``*.u_word_queue.*``
scanner compaction                         ``u_egress.*`` of the partition (emitters, packing, output registers, credits)
west inputs and skid registers             ``u_ingress.g_lane[*].u_lane.u_skid.*``, ``.accepted``, ``in_ready`` ports
window filter                              ``u_ingress.g_lane[*].u_lane.(entry_*|head_request|dropped)``, ``u_ingress.base_*``,
                                           ``u_ingress.u_accepted``, ``u_ingress.u_dropped``
crossbar and arbiters                      ``u_ingress.g_bank[*].u_arbiter.*``, ``u_ingress.u_crossbar.*``, ``u_ingress.credit_landed``,
                                           ``u_ingress.g_lane[*].u_lane.(stage_*|granted)``
partition port registers, top side         ``g_column[*].u_station.(egr_offset|egr_valid|egr_count|tail_column|ing_credit|drained|walk_idle)``
spine stations                             the other ``g_column[*].u_station.*``
east inputs and outputs                    ``u_egress.g_lane[*].u_lane.u_skid.*`` (behind ``out_ready``), ``out_valid`` and ``out_id`` ports
egress queues and merge                    the other ``u_egress.*`` of the top
other                                      the rest (input FIFO and steering, sub-bank queues, counters, phase and reset control,
                                           status registers, spares, core scan ports) and endpoints without a constrained path
========================================== =====================================================================================

The depth counts the cells between the launching register and the capturing
one. The cell delay includes the launch clock-to-output, the wire delay is the
sum of the net delays, and the skew is the capture clock arrival less the
launch arrival with the CRPR credit added. Port paths count from the
reference register's arrival. All figures are in ps, after the derates.

Results
-------

Partition alone
~~~~~~~~~~~~~~~

The partition has 18,724 endpoints, 26 of them without a constrained path.

======================================== ============ ======= ===== ====================== ===========
class                                    SS setup, ps failing depth skew / cell / wire, ps FF hold, ps
======================================== ============ ======= ===== ====================== ===========
partition port registers, partition side 1.4          0       5     -52.8 / 171.0 / 0.4    22.2
pending-buffer hit and merge             -3.8         11      9     -147.6 / 421.9 / 10.5  13.5
sub-bank read-modify-write               34.0         0       13    -25.4 / 558.7 / 10.7   28.3
SRAM inputs                              50.4         0       6     -14.8 / 494.1 / 35.4   13.5
SRAM read data into the scanner          -37.2        21      12    -31.0 / 477.1 / 151.1  25.1
scanner compaction                       -32.9        89      12    -34.4 / 603.4 / 5.5    24.8
ring and crossings                       490.8        0       1     180.3 / 139.8 / 0.3    16.6
other                                    -33.9        129     15    -41.4 / 504.7 / 102.8  8.1
======================================== ============ ======= ===== ====================== ===========

Top alone
~~~~~~~~~

The top has 21,553 endpoints, 80 of them without a constrained path.

======================================== ============ ======= ===== ====================== ===========
class                                    SS setup, ps failing depth skew / cell / wire, ps FF hold, ps
======================================== ============ ======= ===== ====================== ===========
west inputs and skid registers           -23.0        149     13    -15.8 / 605.0 / 23.7   20.6
window filter                            -43.8        128     16    -16.3 / 630.4 / 9.7    36.2
crossbar and arbiters                    -33.8        22      15    -18.1 / 629.0 / 10.4   23.9
spine stations                           6.8          0       9     -57.0 / 462.9 / 85.2   33.9
partition port registers, top side       -36.7        1       11    224.6 / 864.5 / 7.9    29.1
partition port registers, partition side -43.5        6       7     -340.5 / 358.1 / 57.8  37.9
egress queues and merge                  -44.0        354     14    -24.7 / 621.0 / 22.1   14.1
east inputs and outputs                  -13.6        203     11    -75.4 / 226.8 / 4.6    7.7
ring and crossings                       47.1         0       13    542.2 / 478.8 / 104.1  13.7
other                                    43.1         0       7     -7.1 / 561.7 / 8.7     10.4
======================================== ============ ======= ===== ====================== ===========

In the top scope the split at the views' pins is not that of a register
pair. A path out of a view launches at the partition's clock pin (286 ps), so
its cell delay holds the partition's own insertion. A path into a view is
captured at that clock pin, and the insertion sits in the view's setup time.
The flat figures are the ones to use for the two port classes.

Flat
~~~~

The flat design has 169,553 endpoints, 288 of them without a constrained path.

======================================== ============ ======= ===== ====================== ===========
class                                    SS setup, ps failing depth skew / cell / wire, ps FF hold, ps
======================================== ============ ======= ===== ====================== ===========
west inputs and skid registers           -23.0        149     13    -15.8 / 605.0 / 23.7   20.6
window filter                            -43.8        128     16    -16.3 / 630.4 / 9.7    36.2
crossbar and arbiters                    -33.8        22      15    -18.1 / 629.0 / 10.4   23.9
spine stations                           6.8          0       9     -57.0 / 462.9 / 85.2   33.9
partition port registers, top side       -36.3        1       13    -66.7 / 571.4 / 9.4    29.2
partition port registers, partition side -43.5        6       12    -97.6 / 516.6 / 58.2   67.8
pending-buffer hit and merge             -3.8         88      9     -147.6 / 421.9 / 10.5  13.5
sub-bank read-modify-write               34.0         0       13    -25.4 / 558.7 / 10.7   28.3
SRAM inputs                              50.4         0       6     -14.8 / 494.1 / 35.4   13.5
SRAM read data into the scanner          -37.2        168     12    -31.0 / 477.1 / 151.1  25.1
scanner compaction                       -32.9        712     12    -34.4 / 603.4 / 5.5    24.8
egress queues and merge                  -44.0        354     14    -24.7 / 621.0 / 22.1   14.1
east inputs and outputs                  -13.6        203     11    -75.4 / 226.8 / 4.6    7.7
ring and crossings                       47.1         0       13    542.2 / 478.8 / 104.1  13.7
other                                    -33.9        1032    15    -41.3 / 504.7 / 102.8  8.1
======================================== ============ ======= ===== ====================== ===========

Totals
~~~~~~

=============== ================= ================= ============= =============
scope           setup WNS, SS     setup TNS, SS     hold WNS, SS  hold WNS, FF
=============== ================= ================= ============= =============
partition       -37.2             -2,208.5          27.1          8.1
top             -44.0             -14,907.9         15.3          7.7
flat            -44.0             -32,574.9         15.3          7.7
=============== ================= ================= ============= =============

Hold TNS is zero in every scope and at both corners. Setup fails at 250
endpoints in the partition, 863 in the top and 2,863 flat. At 740.7 ps the
release's flat timing had 23.4 ps of setup slack, so the 74 ps cut of the
period costs about 67 ps at the worst endpoint.

Failing classes
---------------

The worst path of each failing class in the flat scope is listed below, worst
first.

Egress queues and merge (-44.0 ps) run from
``u_egress.g_bank[1].u_queue.read_base[1]`` to
``u_egress.u_merge.merge_offset[121]``. Cells dominate (14 cells, 621.0 ps),
five of them buffers on the read base's fan-out.

The window filter (-43.8 ps) fails from
``u_ingress.g_lane[4].u_lane.head_request[3]`` to
``u_ingress.g_lane[13].u_lane.head_request[6]``, one lane's request to
another's through the arbiters' grant. Cells dominate (16 cells, 630.4 ps).

The partition-side port registers (-43.5 ps) fail from
``g_column[0].u_station.ing_offset[26]`` to
``u_bank_0/u_input_fifo.input_offset_q[26]``. Twelve cells carry the spine
wire, all buffers but one inverter (516.6 ps). The skew is -97.6 ps, because
the station's late arrival is 592.4 ps and the port register's early arrival
494.8 ps, with no common clock path to credit.

SRAM read data into the scanner (-37.2 ps) runs from
``u_bank_2/g_sub_bank[3].u_subbank.u_visited_ram.u_ram/rd_out[49]`` to
``u_word_queue.count_q[2]``. The SRAM's access (239.8 ps) is followed by the
OR reduction of the word and the count adder, with 151.1 ps of wire.

The top-side port registers (-36.3 ps) fail from
``u_bank_3/u_egress.egr_valid_q[1]`` to
``g_column[3].u_station.tail_column[0]``. Cells dominate, and two hold
buffers (``HB2xp67``, 95.8 ps) sit on the path. The skew is -66.7 ps.

Other (-33.9 ps) is the steering from the input FIFO to the sub-bank queues,
from ``u_bank_3/u_input_fifo.g_entry[5].offset_q[7]`` to
``g_sub_bank[0].u_subbank.u_queue.count_q[1]`` (15 cells, 102.8 ps of
wire). It fails at 129 endpoints in every partition.

Crossbar and arbiters (-33.8 ps) run from
``u_ingress.g_lane[2].u_lane.head_request[7]`` to
``u_ingress.g_bank[7].u_arbiter.priority_mask[6]``. Cells dominate (15 cells,
629.0 ps).

Scanner compaction (-32.9 ps) is the emitter's own word update, from
``u_bank_1/u_egress.g_emitter[1].u_emitter.word_q[14]`` to ``word_q[42]``.
Cells dominate (12 cells, 603.4 ps), and 712 endpoints fail.

The west inputs and skid registers (-23.0 ps) fail from
``u_ingress.g_lane[2].u_lane.entry_valid[1]`` to
``u_ingress.g_lane[2].u_lane.u_skid.main_data[4]``. Four hold buffers take
194.3 ps of the 605.0 ps of cells.

The east inputs (-13.6 ps) fail from ``out_ready[4]`` to
``u_egress.g_lane[4].u_lane.u_skid.main_data[28]``. Seven hold buffers behind
the pin take 151.5 ps, and the skid register is clocked 75.4 ps ahead of the
reference register of the budget.

The pending-buffer hit and merge (-3.8 ps) fails from
``u_bank_0/g_sub_bank[3].u_subbank.u_pending.g_entry[4].row_q[7]`` to the
enable of ``g_entry[7].u_gate.u_icg``. The compare is short (9 cells), but the
clock gate is clocked 147.6 ps ahead of the row register.

Not run or not checked
----------------------

* TT and the shift mode were not timed, and neither were recovery, removal,
  pulse width, slew, capacitance or fanout.
* The clock checks of ``scripts/flat_timing.tcl`` (insertion, skew, port
  registers about the mean) were not run at the new period.
* The partition's timing views are those of release 2.0. They do not depend
  on the period, but they were not rebuilt from the new constraints.
* The skew of the ring crossings is not meaningful, since they are bounded
  by ``set_max_delay -ignore_clock_latency``.
* The ``SI`` pins are timed at the functional period in ``other`` and were
  not split out.
* Unannotated drivers were counted (956 in the partition, 2,588 in the top,
  10,236 flat) and none drives a load.

Commands
--------

The hand-off SDCs were written as ``handoff.mk`` writes them, without the
read-back. For the top:

.. code-block:: sh

   env LEVEL=frontier_builder CORNERS="SS TT FF" DEF=$BUILD/frontier_builder/final/final.def \
     LEF_FILES="$LEF_FILES $SLVT_LEF_FILES $BUILD/bank_partition/views/bank_partition.lef" \
     LIB_FILES_SS="..." LIB_FILES_TT="..." LIB_FILES_FF="..." \
     SPEF_SS=$BUILD/handoff/frontier_builder.SS.spef SPEF_TT=... SPEF_FF=... \
     SDC=constraints/frontier_builder.func.sdc OUTPUT=$OUT/sdc/frontier_builder.func.sdc \
     PORTS=$OUT/sdc/frontier_builder.func.ports \
     openroad -no_init -no_splash -exit -threads 4 scripts/handoff_sdc.tcl

The partition's is the same with its DEF, its LEF files, the views' SPEFs
and ``constraints/bank_partition.func.sdc``. The classes of one scope and
corner, here flat at SS:

.. code-block:: sh

   env SCOPE=flat CORNER=SS DESIGN=frontier_builder BLOCK=bank_partition \
     LIB_FILES="$CORNER_LIB_FILES_SS $SLVT_SLOW_LIB_FILES" \
     NETLISTS="$SIGNOFF_PART/layout/final.v $SIGNOFF_TOP/layout/final.v" \
     SPEF=$SIGNOFF_TOP/parasitics/SS.spef BLOCK_SPEF=$SIGNOFF_PART/parasitics/SS.spef \
     SDC=$OUT/sdc/frontier_builder.func.sdc OUTPUT=$OUT/csv/flat_SS.csv PATHS=$OUT/logs/flat_SS.paths \
     sta -no_init -no_splash -exit -threads 4 scripts/path_classes.tcl

The top scope reads the top's netlist alone with the view of the corner
added to ``LIB_FILES``, and the partition scope its own netlist, SPEF and SDC
with ``DESIGN=bank_partition``. The tables come from
``python3 scripts/path_class_table.py $OUT/csv/*.csv``.
