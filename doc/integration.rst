============================
Tucana-FBB integration notes
============================

Each tile holds one frontier bitmap builder. The block is a hard macro of
659.988 x 319.680 um, wide from west to east, whose outline is fixed at RTL
freeze. It takes vertex IDs from the tile's neighbor-expansion unit on its
west edge, sends the next frontier across the tile router from its east edge,
and is controlled by the tile's level controller over the register ring on
its south edge. Inside it, eight placements of one hardened partition,
``bank_partition``, stand in two rows around a spine. The ports, ring
registers, commands and cycle bounds are specified in "Tucana-FBB
interface".

Neighbors
=========

================================= ====== ==========================================================================
neighbor                          edge   what the block needs from it
================================= ====== ==========================================================================
neighbor-expansion unit           west   16 lanes of valid, ready and 32-bit ID, ``clk`` and ``rst_n``
east neighbor, across the router  east   8 lanes of valid, ready and 32-bit ID
level controller and ring master  south  ring flits on ``ring_clk``, ``ring_rst_n``, and the command order below
scan controller                   south  ``scan_en``, ``scan_in`` and ``scan_out`` in mode ``shift``
================================= ====== ==========================================================================

The block samples an ID only at a ``clk`` edge with ``in_valid`` and
``in_ready`` both high, so the west unit may change or withdraw an offered ID
while ``in_ready`` is low. ``in_ready`` comes from a register and is low
outside expand and during a core reset, so the west unit can keep its lanes
valid at all times. IDs outside the current pass are taken and dropped, so
the west unit needs no window filter of its own.

The east neighbor may hold ``out_ready`` low on any lane for any time. A held
lane stalls only that lane, with up to 4 IDs in its merge register, east
output register and skid buffer, and, through the egress queues, the sweep. The order of IDs and the lane of each ID are free. The sweep bound
holds only with ``out_ready`` high, so time that the east neighbor holds a
lane back adds to the sweep.

Commands for a level
====================

The level controller writes the ring registers of the top node, at hop 0. A
search over one pass of 524,288 vertices uses this order:

1. Write ``PASS_BASE`` with the first vertex of the pass.
2. Write ``COMMAND`` with clear, and count the clear bound.
3. For every level, write ``COMMAND`` with start, let the west unit send the
   level's IDs, then write ``COMMAND`` with sweep, and count the drain bound
   and the sweep bound.

A clear is needed after every core reset and before every change of the pass
base, because the visited bitmap belongs to one pass. The block does not
enforce it. A command write that comes back with ack 0 was refused and must
be written again. A write is refused while an earlier command is still
waiting in the core, while the core is in reset and during the ring reset.
``STATUS.refused`` records a refusal until it is cleared.

A command that arrives before its phase has ended waits in the core and
starts when the phase ends, so the level controller may write the next
command as soon as its count runs out. ``STATUS.done`` shows the end of a
clear or a sweep for a controller that polls instead of counting. The bounds
are in "Tucana-FBB interface", section "Cycle bounds".

Counters are read after a write of ``SNAPSHOT``, once that flit has come
back with ack 1.

Floorplan and pins
==================

Partition placements
--------------------

The top's floorplan places the partitions in four columns and two rows, with
a spine of 30.24 um between the rows. Column c holds ``u_bank_<c>`` in the
south row, placed R0, and ``u_bank_<7-c>`` in the north row, placed MX. MX
mirrors the partition about its horizontal axis, so its pins keep their west
to east order and its pin edge faces south. Every partition's pin edge
therefore faces the spine. The columns stand 147.312 um apart, which leaves
channels of 11.826 um. The origin is the lower-left corner of the placed
partition, in um from the lower-left corner of the die.

============ ======= ====== ========== ========== ============= ===========
instance     column  row    x          y          orientation   pin edge at
============ ======= ====== ========== ========== ============= ===========
``u_bank_0`` 0       south  46.320     17.280     R0            y = 152.820
``u_bank_1`` 1       south  193.632    17.280     R0            y = 152.820
``u_bank_2`` 2       south  340.944    17.280     R0            y = 152.820
``u_bank_3`` 3       south  488.256    17.280     R0            y = 152.820
``u_bank_4`` 3       north  488.256    183.060    MX            y = 183.060
``u_bank_5`` 2       north  340.944    183.060    MX            y = 183.060
``u_bank_6`` 1       north  193.632    183.060    MX            y = 183.060
``u_bank_7`` 0       north  46.320     183.060    MX            y = 183.060
============ ======= ====== ========== ========== ============= ===========

The layout writes R0 as N and MX as FS in DEF. The north row is flush with
the top of the core at 318.600 um, and the south row leaves a strip of
16.2 um along the south edge for the ring and scan routing. The west band is
45.2 um and the east band 35.2 um wide, measured from the core's edge.

Top pins
--------

The top routes its signals on M2 to M7 and only on M6 and M7 over the
partitions. Pins on the west and east edges are on M4 and pins on the south
edge on M5. No pin is on the north edge.

=============================================== ====== ===== ======================================================================
ports                                           edge   layer place
=============================================== ====== ===== ======================================================================
``clk``                                         west   M4    y = 167.964 um, the middle of the spine
``rst_n``                                       west   M4    1 to 3 um above ``clk``
``in_valid[i]``, ``in_ready[i]``,               west   M4    lane i in the i-th of 16 equal shares of the core's height, lane 0
``in_id[32i+31:32i]``                                        at the south end
``out_valid[j]``, ``out_ready[j]``,             east   M4    lane j in the j-th of 8 equal shares of the core's height, lane 0 at
``out_id[32j+31:32j]``                                       the south end
``ring_clk``, ``ring_rst_n``, ``ring_in_*``,    south  M5    x = 1.08 to 39.60 um, the west 6% of the edge, where the ring
``ring_out_*``, ``scan_en``                                  leaves the spine for the south row
``scan_in``, ``scan_out`` bit 11                south  M5    with the ring ports
``scan_in``, ``scan_out`` bits 0 to 10          south  M5    bit k in the k-th of 11 equal shares of x = 39.60 to 659.99 um
``scan_in``, ``scan_out`` of ``u_bank_<p>``     south  M5    below the partition's column, for both rows
``VDD``, ``VSS``                                above  M9    supply straps, see "Power"
=============================================== ====== ===== ======================================================================

Partition pins
--------------

The partition is 135.486 x 135.540 um and routes on M1 to M5 only. In its
own orientation every signal pin is on the north edge, on M5. The pins are
grouped in shares of the edge from west to east, and every pin keeps
0.072 um clear of the supply strap pairs.

=========================================== ========================
ports                                       x from the west edge, um
=========================================== ========================
``ring_clk``, ``ring_rst_n``, ``ring_in_*`` 2.710 to 18.968
``scan_en``, ``scan_in``                    18.968 to 27.097
``rst_n``, ``ctl_*``, ``ing_*``             27.097 to 63.678
``clk``                                     67.740, the middle of the edge
``egr_*``, ``sts_*``                        71.808 to 108.389
``scan_out``                                108.389 to 116.518
``ring_out_*``                              116.518 to 132.776
``VDD``, ``VSS``                            M5 straps over the whole height, and three pairs over the rows cut by an SRAM halo or the core edge
=========================================== ========================

Clocks and resets
=================

=============== ===== ===== =========== ============ ========================================================
pin             edge  layer func        shift        note
=============== ===== ===== =========== ============ ========================================================
``clk``         west  M4    666.7 ps    10 ns        core clock, 1.5 GHz in mode ``func``
``rst_n``       west  M4    none        none         core reset, active low, sampled on ``clk``
``ring_clk``    south M5    5 ns        10 ns        register ring, asynchronous to ``clk``
``ring_rst_n``  south M5    none        none         ring reset, active low, sampled on ``ring_clk``
=============== ===== ===== =========== ============ ========================================================

Both resets are synchronized inside the block and may be asserted at any
time, together or alone. Neither has an asynchronous path, so each reset's
clock must run while it is low. The time after a reset before the first transfer is
given in "Tucana-FBB interface", section "Resets". Each reset pin is
constrained only by a maximum delay of one period of its clock from the pin
to the first stage of its synchronizer, and it has no hold check.

Behind each clock pin of the top, the top's own registers have one tree, and
the clock pins of the eight partitions hang on a second tree behind a buffer
at the pin. Delay buffers go ahead of whichever side is early, so that each
partition's port registers and the top's registers that face them are
clocked together. The ingress is clocked 20 ps at SS ahead of the rest of
the top's registers, and each east lane's port registers 16 ps, each group
on a tree of its own hung from a node of the top's tree ("Tucana-FBB
specification", section "Registers clocked ahead of the mean").

The specification's limit on the insertion from the ``clk`` pin to any flop
or SRAM clock pin is 646 ps at SS, and the limit on skew across both levels
is 120 ps. Flat timing of the release run of commit b168e73 read these late
arrivals over every sink of each clock, from the clock's edge at the top's
pin:

============ ====== ======== ======== ======== ======== ========
clock        corner sinks    min      mean     max      skew
============ ====== ======== ======== ======== ======== ========
``clk``      SS     77,194   549.6 ps 586.0 ps 621.9 ps 72.2 ps
``clk``      FF     77,194   346.7 ps 370.7 ps 392.9 ps 46.2 ps
``ring_clk`` SS     4,754    455.2 ps 464.8 ps 494.3 ps 39.1 ps
``ring_clk`` FF     4,754    292.4 ps 297.5 ps 307.9 ps 15.5 ps
============ ====== ======== ======== ======== ======== ========

The latest ``clk`` sink at SS leaves 24.1 ps to the insertion limit. The
``clk`` sinks include the spare registers that hang on the tree's leaves.
The top's port registers lie within 21.4 ps of the mean of the top's
registers at SS and 13.3 ps at FF in the top's sign-off, against 33.3 ps.
The flat arrivals at each placement's port registers and SRAM clock pins
are in the clock arrival table, under "Clock arrivals at the partitions".

The port budgets count from the mean clock arrival over all rising-edge
registers of a clock at one level, after the edge at that level's own clock
pin. Each register's arrival is taken midway between its early and late
arrival, as the constraints measure it. Macros and clock gates are left out
at either level, so the SRAMs do not count in the partition, and at the top
only the top's own registers count. The hand-off SDC step of ``make
handoff`` measured these means on the release layouts of commit b168e73:

=================================== ============ ========= ========= =========
level                               clock        SS        TT        FF
=================================== ============ ========= ========= =========
top, the top's own registers        ``clk``      557.47 ps 422.61 ps 345.10 ps
top, the top's own registers        ``ring_clk`` 462.00 ps 350.12 ps 285.30 ps
partition, all its registers        ``clk``      265.04 ps 198.73 ps 161.94 ps
partition, all its registers        ``ring_clk`` 137.25 ps 99.23 ps  77.67 ps
=================================== ============ ========= ========= =========

For the budgets to hold as written, the chip's tree must clock the west and
east neighbors' registers at the top's ``clk`` mean after the edge at the
``clk`` pin, and the ring master's at the top's ``ring_clk`` mean after the
edge at the ``ring_clk`` pin. The Liberty views carry the insertion behind
each clock pin as clock tree path arcs, so a chip tree builder that reads
them can balance the pin against its neighbors directly.

Port budgets
============

Reference
---------

Every input and output delay counts from the mean arrival of its clock at
that level, as defined under "Clocks and resets", and not from the clock's
edge at the pin. The mean covers every rising-edge register of the clock,
not only those on the port's paths. A neighbor that keeps to its side of a budget must be clocked at the
reference, or the difference is charged to the neighbor's side. Read from
the clock pin instead, a 333 ps east output delay would leave
666.7 - 333 - 22 = 312 ps after the pin's edge, while the top's registers
are clocked 557.47 ps after it on average at SS.

The constraints find the reference with ``at_mean_arrival``, a procedure
that the sign-off command provides for SDC. With ideal clocks, before the
tree is built, it gives the clock alone, so the delays count from the
clock's edge. After the tree it measures every register of the clock at
every corner loaded in the timer, and picks the rising-edge register whose largest
offset from the mean over those corners is least. The delays are then set
with ``-reference_pin`` on that register's clock pin, so they count from its
arrival, which differs from the mean by that offset.

The hand-off SDC step of ``make handoff`` reads each level's routed layout
with its parasitics at SS, TT and FF in one timer run, so that the chosen
register is the nearest to the mean at all three corners. It adds
``set_propagated_clock`` and writes the constraints out with ``write_sdc``,
where each call of the procedure has become a plain ``set_input_delay`` or
``set_output_delay`` with ``-reference_pin [get_pins ...]`` naming that clock
pin. The written file sources nothing and calls no procedure of the sign-off
command. A second timer run then reads it alone on the same layout and must report the same slack at
every port, corner and check as the original constraints, and the file must
write back to itself unchanged.

Common terms
------------

Both levels and both modes use the same uncertainty, derates and boundary
conditions.

=============================== =================================================
item                            value
=============================== =================================================
setup uncertainty               22 ps
hold uncertainty                8 ps
derate, cells and nets          0.95 early, 1.05 late
derate, SRAM cells              0.90 early, 1.10 late, from the typical-only model
input driver                    ``BUFx4_ASAP7_75t_R`` at every input
output load                     4 fF at every output
minimum input and output delay  0 ps at every port
clock crossings                 at most 666.7 ps without clock latency and no hold check, from ``clk`` to ``ring_clk`` and, at the top, also back
=============================== =================================================

Top
---

Maximum delays in ps outside the block, against the reference of the port's
clock at the top. ``scan_en`` carries no delay, because each mode holds it
constant by case analysis.

================================================= ===== ============== ====================== ======================
ports                                             dir   clock          ``func``               ``shift``
================================================= ===== ============== ====================== ======================
``in_valid``, ``in_id``                           in    ``clk``        270                    300
``in_ready``                                      out   ``clk``        270                    300
``out_ready``                                     in    ``clk``        333                    370
``out_valid``, ``out_id``                         out   ``clk``        333                    370
``ring_in_*``                                     in    ``ring_clk``   2,250                  2,250
``ring_out_*``                                    out   ``ring_clk``   2,250                  2,250
``scan_in``, ``scan_out`` of the ``clk`` chains   both  ``clk``        100                    3,000
``scan_in``, ``scan_out`` of the ring chains      both  ``ring_clk``   2,250                  3,000
``rst_n``                                         in    ``clk``        0, at most 666.7 ps    0, at most 666.7 ps
                                                                       to the synchronizer    to the synchronizer
``ring_rst_n``                                    in    ``ring_clk``   0, at most 5,000 ps    0, at most 5,000 ps
                                                                       to the synchronizer    to the synchronizer
``scan_en``                                       in    none           held at 0              held at 1
================================================= ===== ============== ====================== ======================

The ring chains are bit 11 and, for each ``u_bank_<p>``, bit 22 + 11p.
Every other bit is a ``clk`` chain. In mode ``func`` the ``clk`` chain ends
carry no data, and those of the north row cross a partition to reach the
edge, so they take 100 ps only to stay timed. Mode ``shift`` gives them 30%
of the 10 ns period.

In the release run of commit 86a785c the top's worst setup paths at SS ran
from ``out_ready`` into the skid registers. The minimum input delay
of 0 counts from the reference register's early arrival, while the register
behind an input is taken at its late one, so hold repair puts delay behind
the inputs. The ingress is clocked 25 ps at SS ahead of the top's other
registers, which takes most of that delay off the west inputs; the east
inputs' skid buffers still carry up to 160 ps of hold buffers at SS on their
``out_ready`` paths. That delay lies on the inputs' setup paths, so each
neighbor must keep within its budget. The top's sign-off margins are in "Tucana-FBB
specification", section "Sign-off results".

Partition
---------

One set of budgets holds for all eight placements. The cycle between a
spine station and a partition port register is split 60% to the top and 40%
to the partition, so the partition has 267 ps of the 666.7 ps cycle between
its pin and its port register, and 2.0 ns of the 5 ns ring cycle. Mode
``shift`` leaves 60% of the 10 ns period outside. Delays are maximum delays
in ps outside the partition, against the reference of the port's clock
inside the partition.

================================================================== ===== ============== ========== ===========
ports                                                              dir   clock          ``func``   ``shift``
================================================================== ===== ============== ========== ===========
``rst_n``, ``ing_valid``, ``ing_offset``, ``egr_credit``,          in    ``clk``        400        6,000
``ctl_*``, ``scan_in[9:0]``
``ing_credit``, ``egr_valid``, ``egr_offset``, ``sts_*``,          out   ``clk``        400        6,000
``scan_out[9:0]``
``ring_rst_n``, ``ring_in_*``, ``scan_in[10]``                     in    ``ring_clk``   3,000      6,000
``ring_out_*``, ``scan_out[10]``                                   out   ``ring_clk``   3,000      6,000
``scan_en``                                                        in    none           held at 0  held at 1
================================================================== ===== ============== ========== ===========

The IDs that a partition sends in one cycle stand on ``egr_valid`` and
``egr_offset`` ports 0 to n - 1, in emitter order, so ``egr_valid`` is
always a run of ones from bit 0. Up to release 1.0 each emitter had its own
port and the spine station packed them.

The partition's ``rst_n`` and ``ring_rst_n`` come from the top's reset
pipelines and are timed as synchronous inputs. The same budgets hold in
every placement because the top's tree delays each partition's clock pins
until the partition's port registers meet the top registers that face them.
The clock arrival table gives the difference of the two means for every
placement and interface, and flat timing across both levels checks the
paths themselves.

Flat timing reads the top's hand-off SDC, so that its port budgets count
from the same reference register as the top's sign-off and the hand-off.
Read flat, the constraints' own mean helper would average in the 64,000
registers of the partitions. That mean lay about 28 ps earlier than the
mean of the top's own registers, which gave -9.4 ps of hold at FF on the
``out_ready`` paths (run record "Hold repair with delay cells, and the flat
reference"). Flat timing of the release layouts of commit b168e73, with
sign-off's extracted parasitics at both levels, gave these slacks:

========== ============ ============
check      SS           FF
========== ============ ============
setup      +13.9 ps     +138.4 ps
hold       +8.8 ps      +3.3 ps
========== ============ ============

Power
=====

The top's supply pins ``VDD`` and ``VSS`` are its M9 straps, which the chip's
grid or bumps meet from above. The M6 to M8 straps also run to the die edge,
so the layout shows short pin shapes of those layers on the outline, but the
grid is drawn with M9 as its pin layer. The partition's supply pins are its
M5 straps, which run over its whole height in pairs of ``VDD`` and ``VSS``.

The top's M6 straps cross every partition. The top's grid gives each
partition a grid of its own, with a halo of 2.16 um, that puts a via at every
crossing of a top M6 strap with a partition M5 strap of the same net. Bands
of M6 straps at the least pitch run over each partition's middle row and
along its edges, where the static IR check puts a hardened block's current.
The partition uses no layer above M5, so M6 and up belong to the top over
the partitions.

========= ========= ================================================== ========= =========
level     layer     use                                                width um  pitch um
========= ========= ================================================== ========= =========
top       M1, M2    cell rails                                         0.018     0.54
top       M5        straps over the top's own cells                    0.12      5.4
top       M6        straps across the die, meeting the partitions' M5  0.288     10.8
top       M6        bands over each partition's middle row and edges   0.288     0.72
top       M7        straps across the die                              0.544     10.8
top       M8        straps across the die                              1.8       10.8
top       M9        straps across the die, supply pins                 1.8       10.8
partition M1, M2    cell rails                                         0.018     0.54
partition M5        straps and supply pins, 0.072 um between the       0.12      5.4
                    ``VDD`` and ``VSS`` strap of a pair
========= ========= ================================================== ========= =========

The top's M5, M7, M8 and M9 straps start a quarter of their pitch from the
core's edge, its regular M6 straps 1.98 um from it, and the partition's first
strap pair 0.3 um from its core's west edge. The partition adds a pair one
strap width inside each row end that lies more than half a pitch from a
strap, over the rows cut there, and these are supply pins too. The M6 to M7 vias are drawn at
a cut pitch of 0.078 um and the M8 to M9 vias at 0.114 um, because the
generated arrays break the kit's spacing rules.

The static IR drop from the top's supply pins to any cell is at most 2% per
rail in total. The drops of the two levels add, so the specification's
limits give the top 1.4% and each partition 0.6%. The release run of commit
b168e73 measured:

======================================== ======== ========================================
case                                     limit    measured
======================================== ======== ========================================
partition                                0.6%     0.33% on ``VDD``, 0.29% on ``VSS``
top                                      1.4%     0.62% on ``VDD`` (4.34 mV at a buffer of the west group's tree),
                                                  0.74% on ``VSS`` (5.15 mV at east lane 7's tree root)
both levels, per rail                    2%       0.95% on ``VDD``, 1.02% on ``VSS``
======================================== ======== ========================================

In the same run the sign-off command's power check gave 253.18 mW for the
block at TT on the testbench's workload run, 229.92 mW of it in the eight
partitions at 28.74 mW each from the partition's own run, of which 22.36 mW
is its eight SRAMs. The SRAM figure rests on the kit's typical-only SRAM
model, which charges a flat energy to each clock edge, and is an estimate,
so the drop and the power are estimates too.

Scan
====

======== ============= ===================================================
mode     ``scan_en``   clocks
======== ============= ===================================================
func     low           ``clk`` at 666.7 ps, ``ring_clk`` at 5 ns
shift    high          both at 10 ns (100 MHz)
======== ============= ===================================================

``scan_in`` and ``scan_out`` have ``fbb_pkg::SCAN_CHAINS`` = 100 bits, all
on the south edge. Bits 0 to 11 are the top's own chains
(``TOP_SCAN_CHAINS`` = 12), and bit 12 + 11p + i is chain i of
``u_bank_<p>`` (``PART_SCAN_CHAINS`` = 11). Every chain lies in one clock
domain and holds at most 1,000 flops. The counts were set with at least 10%
spare, so no chain held more than 900 flops when they were fixed. Clock
gates are open in mode ``shift``, because their test enable is ``scan_en``.

``scan_en`` is held constant in each mode and has no timing budget. Its tree
spans the die and is not repaired for slew, so it must settle before the
first shift or capture edge after it changes.

The chains of the layouts at commit 0138822, from the scan stitch stage's
chain report of each level:

=========== ========= ============ =======
level       chains    clock        flops
=========== ========= ============ =======
partition   0 to 8    ``clk``      838
partition   9         ``clk``      831
partition   10        ``ring_clk`` 559
top         0 to 9    ``clk``      888
top         10        ``clk``      884
top         11        ``ring_clk`` 238
=========== ========= ============ =======

The longest chain therefore holds 888 flops. Every scan flop passes its scan
data on from an inverted output, so a chain inverts once for each flop. The
chain reports are not part of the hand-off views, and the chains can be
traced in the netlist.

Hand-off views
==============

``make handoff`` gathers the views from the final routed layouts of both
levels under ``build/handoff/``.

=================== ============================================ =============================================================
view                files                                        content
=================== ============================================ =============================================================
GDS                 ``gds/frontier_builder.gds``,                top with the eight partitions merged in from the partition's
                    ``gds/bank_partition.gds``                   GDS, and the partition alone
LEF                 ``lef/frontier_builder.lef``,                abstracts with signal and supply pins
                    ``lef/bank_partition.lef``
Liberty             ``lib/<level>_<corner>.lib``                 timing views of both levels at SS, TT and FF
netlist             ``netlist/frontier_builder.v``,              the whole block in one file, and the partition alone
                    ``netlist/bank_partition.v``
SPEF                ``spef/<level>.<corner>.spef``               parasitics of both levels at SS, TT and FF
SDC                 ``sdc/<level>.<mode>.sdc``                   stand-alone constraints of both levels for ``func`` and ``shift``
clock arrivals      ``clock/clock_arrivals.rst``                 the per-instance clock arrival table
MANIFEST            ``MANIFEST``                                 hash, commit and sign-off state of every view
=================== ============================================ =============================================================

GDS
  Both files hold the SRAMs as empty cells named ``fakeram_256x64``, so the
  chip must bring the SRAM's own layout. The standard cells come from the
  kit's GDS, with the SLVT cells that the top's ECO added. The time fields
  of the GDS headers are cleared, so the same layout always gives the same
  file.

LEF
  Every layer that a level uses is an obstruction over its whole outline.
  The level above reaches the pins only from the edge and crosses above the
  block. The partition's abstract closes M1 to M5.

Liberty
  Each view is written by a timer run of its own with only its corner's
  libraries loaded, because with several corners loaded every view takes the
  slow corner's clock-to-output, which hides hold misses at the level above.
  The top's view reads the partition's view of the same corner. The clocks
  are propagated through the built tree, so every arc from or to a clock
  pin includes the insertion, and each clock pin carries its insertion as
  minimum and maximum clock tree path arcs. The views are written from the
  ``func`` constraints without their ``set_driving_cell`` lines, so no arc
  holds a driver's delay and the chip times its own drivers. No view is
  written for mode ``shift``.

Netlist
  ``frontier_builder.v`` holds the top's final netlist followed by the
  partition's, so one file describes the whole block with its scan chains.
  The SRAM is left to a model of its own. The kit's simulation model ORs
  each write into the old word, which the design never relies on, and the
  project's model has plain write semantics.

SPEF
  Each file covers its own level, and the top's file stops at the
  partitions' pins. Timing the whole block flat needs the partition's file
  once for each of the eight placements. Each corner's file is extracted
  with the kit's one set of extraction rules in the run that writes the
  Liberty view of that corner.

SDC
  The files are the constraints of each level and mode after the tree,
  written by the timer with the references resolved as described under
  "Port budgets" and read back alone to the same port slacks. They keep
  ``set_driving_cell`` and ``set_load``. Each names a register clock pin
  inside its level, so it applies to that level's netlist and SPEF and not
  to the Liberty views. The top's file is resolved with the partitions as
  their Liberty views.

Clock arrival table
  The table comes from the flat timing run of both levels at SS and FF, one
  corner a run, from extracted parasitics, and is quoted in full below.
  For each placement, interface and clock, a row gives the number of the
  partition's registers on that interface's pins (or its SRAM clock pins)
  with their least, mean and greatest late arrival from the clock's edge at
  the top's pin, then the same for the top registers that face them, and the
  partition's mean less the facing mean.

MANIFEST
  Every view is listed with its sha256 and the commit that was checked out,
  with a note where the working tree differed from it. Each level's views
  carry the verdict of that level's sign-off run, with a warning where that
  run read another layout than the views were made from. The SDC files carry
  the result of their read-back check, and the clock arrival table the last
  lines of the flat timing logs.

The hand-off of release 3.3 is made from the layouts of commit b168e73, on
which both levels pass sign-off (run record "Release 3.3 sign-off"). The
views of release 2.0, the 1.35 GHz part, come from commit 4a6aaf7. The
layouts of release 3.3 hold spare
cells for a metal-only ECO, whose inputs are tied and outputs open
("Tucana-FBB specification", section "Spare cells").

.. include:: generated/clock_arrivals.rst
