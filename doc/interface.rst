Tucana-FBB interface
====================

The frontier bitmap builder takes vertex IDs on 16 west lanes, sets their bits
in a next-frontier bitmap, and at the end of a level emits the new frontier on
8 east lanes. It is controlled over a register ring on its own clock. The
partition ports are given at the end, for integration and for benches of
``bank_partition`` alone.

Parameters
----------

The values are fixed in ``fbb_pkg``.

====================== ====== ==================================================
name                   value  meaning
====================== ====== ==================================================
``PENDING_ENTRIES``    15     entries of each pending-word buffer (E), 6 to 20
``PASS_BITS``          19     offset bits of one pass of 524,288 vertices
``ID_BITS``            32     bits of a vertex ID
``IN_LANES``           16     west lanes
``OUT_LANES``          8      east lanes
``BANKS``              8      partitions
``SUB_BANKS``          4      sub-banks in a partition
``ROWS``               256    words in one SRAM
``INPUT_FIFO_DEPTH``   16     entries of a partition's input FIFO, and its ingress credits
``EGRESS_QUEUE_DEPTH`` 32     entries of a partition's egress queue, and its egress credits
``PART_SCAN_CHAINS``   11     scan chains of one partition
``TOP_SCAN_CHAINS``    12     scan chains of the top's own logic
``SCAN_CHAINS``        100    top-level scan ports, 12 + 8 x 11
====================== ====== ==================================================

The scan chain counts come from the synthesized netlist at E = 15, with
chains of at most 900 flops so that every chain keeps at least 10% spare
below the limit of 1,000. In each level the last chain holds the ``ring_clk``
flops and the others the ``clk`` flops.

Top-level ports
---------------

Core ports are sampled and driven at the rising edge of ``clk``, and ring
ports at the rising edge of ``ring_clk``. The two clocks are asynchronous.
The reset column gives the value while the port's own domain is in reset,
and "none" means the port is not reset.

======================= ===== ====== ============ ====== =====================================================
port                    dir   width  clock        reset  description
======================= ===== ====== ============ ====== =====================================================
``clk``                 in    1                          core clock, 666.7 ps
``rst_n``               in    1      async               core reset, active low
``in_valid``            in    16     ``clk``             lane i offers ``in_id[32i+31:32i]``
``in_ready``            out   16     ``clk``      0      lane i takes its ID at an edge where valid and ready are high
``in_id``               in    512    ``clk``             vertex IDs
``out_valid``           out   8      ``clk``      0      lane j offers ``out_id[32j+31:32j]``
``out_ready``           in    8      ``clk``             lane j is taken at an edge where valid and ready are high
``out_id``              out   256    ``clk``      none   vertex IDs of the next frontier
``ring_clk``            in    1                          ring clock, 5 ns
``ring_rst_n``          in    1      async               ring reset, active low
``ring_in_valid``       in    1      ``ring_clk``        flit present
``ring_in_write``       in    1      ``ring_clk``        1 for a write, 0 for a read
``ring_in_ack``         in    1      ``ring_clk``        access already performed
``ring_in_hop``         in    4      ``ring_clk``        position of the target node
``ring_in_reg``         in    4      ``ring_clk``        register number in that node
``ring_in_data``        in    32     ``ring_clk``        write data, or data to be replaced by a read
``ring_out_valid``      out   1      ``ring_clk`` 0      flit leaving the ring, from ``u_bank_7``
``ring_out_write``      out   1      ``ring_clk`` none   as entered
``ring_out_ack``        out   1      ``ring_clk`` none   1 if some node performed the access
``ring_out_hop``        out   4      ``ring_clk`` none   hop count on leaving, see "Register ring"
``ring_out_reg``        out   4      ``ring_clk`` none   as entered
``ring_out_data``       out   32     ``ring_clk`` none   read data, or the entered data
``scan_en``             in    1      both                scan shift enable, 0 in mode ``func``
``scan_in``             in    100    both                scan chain inputs
``scan_out``            out   100    both         none   scan chain outputs
======================= ===== ====== ============ ====== =====================================================

The rules that count cycles of both clocks hold for ``clk`` periods from
666.7 ps to 740.7 ps with ``ring_clk`` at 5 ns.

``in_ready``, ``out_valid``, ``out_id`` and every ``ring_out_*`` port come
straight from registers. Bits 0 to 11 of ``scan_in`` and ``scan_out`` are the
top's own chains, and bit 12 + 11p + i is chain i of ``u_bank_<p>``. In the
RTL every ``scan_out`` bit is tied to 0 until scan insertion.

A transfer takes place at a rising edge of ``clk`` at which valid and ready
are both high. The block samples ``in_id`` only at such an edge, so a lane
may also change its ID or drop ``in_valid`` while ``in_ready`` is low.
``out_valid`` is never withdrawn while ``out_ready`` is low and ``out_id`` is
stable while it waits, except across a core reset. ``out_ready`` acts only on
its own lane's two-entry skid buffer.

Address map
-----------

The offset of an ID is ``id - pass_base`` modulo 2^32. An ID whose offset is
524,288 or more is taken, counted in ``IDS_DROPPED`` and discarded. A kept
offset is split as follows.

=========== ============ =============================================
field       offset bits  use
=========== ============ =============================================
bit         5:0          bit in the 64-bit word
bank        8:6          partition ``u_bank_<bank>``
sub-bank    10:9         SRAM pair in that partition
row         18:11        SRAM address
=========== ============ =============================================

An ID leaves on the east lanes as ``pass_base + offset`` modulo 2^32, with the
pass base that the core loaded at the last clear.

Phases
------

The core is always in one phase. Commands written on the ring move it between
phases.

=========== ============================== ========= ==========================================
phase code  phase                          ingress   work
=========== ============================== ========= ==========================================
0           idle                           closed    none
1           clear                          closed    zero both bitmaps in every partition
2           expand                         open      IDs set bits in the next bitmap
3           drain                          closed    IDs in flight land, every pending entry is written back
4           sweep                          closed    emit next AND NOT visited, then visited OR next into visited, zero into next
=========== ============================== ========= ==========================================

``in_ready`` follows the phase one cycle late. It rises in the second cycle
of expand and falls after the first cycle of drain, and an ID taken in that
first cycle of drain belongs to the level being drained. Within expand a
lane's ``in_ready`` is low only while both entries of its skid buffer are
full. A core reset enters idle.

Drain is entered by the sweep command and always continues into sweep. Clear
and sweep return to idle when their work has finished. A sweep ends only when
every ID that it found has been taken on the east lanes.

Every set bit of next AND NOT visited is emitted exactly once in a sweep, in
any order and on any lane. An ID written several times in one level, on one
lane or on several, in one cycle or far apart, is emitted once. An ID that was
emitted in an earlier sweep of the same pass is not emitted again until a
clear.

Commands
--------

A command is a write of its code to bits 1:0 of the top node's ``COMMAND``
register. The other data bits are ignored.

===== ========= ==================================================================
code  command   effect
===== ========= ==================================================================
0     nop       acknowledged, no effect on the core
1     clear     load the core's pass base from the one captured with this command, then clear
2     start     enter expand
3     sweep     enter drain, then sweep
===== ========= ==================================================================

When the top node accepts a command write it captures ``PASS_BASE`` with the
code, so a later write of ``PASS_BASE`` does not change a command that is
already on its way. The order for a new pass is therefore ``PASS_BASE``,
clear, start. A clear is required after a core reset and before a change of
pass base, since the visited bitmap belongs to one pass. The builder does not
enforce it.

The core takes a clear, start or sweep into a one-entry holding register and
acts on it according to the phase.

=========== ================= ================= =================
phase       clear             start             sweep
=========== ================= ================= =================
idle        clear now         expand now        drain now
clear       held              held              held
expand      discarded         discarded         drain now
drain       held              held              held
sweep       held              held              held
=========== ================= ================= =================

A held command starts in the cycle after its phase ends, so the core shows
idle for one cycle in between. A discarded command has no effect except to
set ``STATUS.discarded``. A nop never enters the holding register.

A command that the top node performs at ring edge A is in the core's holding
register at the third ``clk`` edge after A, and where the phase allows, the
phase changes at the fourth. Each edge moves one later when a synchronizer
stage resolves late.

The top node refuses a command write, nop included, while ``STATUS.busy`` or
``STATUS.core_reset`` is set, and while a command written before a ring reset
still waits in the top node (see "Resets"). A refused write leaves the ring with ack 0 and
sets ``STATUS.refused``, and the master is expected to write it again. Busy
is set by every accepted command write and cleared within 3 ring cycles after
the command has left the core's holding register, or has been seen by the
core in the case of a nop, so a held command is never overwritten. During its
own ring reset the top node drops flits instead (see "Resets").

Cycle bounds
------------

The tile's level controller ends each phase by counting cycles of ``clk``.
The following bounds hold from the ``clk`` edge at which the phase is
entered, with ``out_ready`` high on every lane. N is the number of IDs emitted
in the sweep, and N_p the number emitted by partition p.

=========== ===========================================================
phase       bound in ``clk`` cycles
=========== ===========================================================
clear       300
drain       220
sweep       700 + ceil(N / 8) + max over p of ceil(N_p / 4)
=========== ===========================================================

The derivations, which give 264 cycles for a clear, are in "Tucana-FBB
specification", section "Cycle bounds".

Register ring
-------------

A flit carries valid, write, ack, a 4-bit hop count, a 4-bit register number
and 32 data bits. The nodes in ring order are the top node (position 0) and
then ``u_bank_0`` to ``u_bank_7`` (positions 1 to 8). Every node registers
the flit for exactly one ``ring_clk`` cycle, so a flit leaves on ``ring_out_*``
9 ring cycles after the top node takes it from ``ring_in_*``.

A node that sees a valid flit with hop 0 consumes it. If ack is 0 and the
node accepts the access, it performs it and sets ack. It forwards the flit
with hop 15 in either case, so no later node can take it. A node that sees
any other valid flit forwards it with the hop decremented. The master
addresses node k with hop k. A flit consumed at node k leaves with hop 7 + k.
A flit with hop 9 or more reaches no node and leaves with its hop less 9,
with ack as it entered. A read returns the register's value in ``data``, and
a write leaves ``data`` unchanged. A flit whose ack is already 1 is never
performed again.

Top node registers (hop 0). The reset values are those of a ring reset. A
core reset changes none of them, apart from the reload of the copies
described under "Resets".

===== ================= ====== ======== ==================================================
reg   name              access reset    description
===== ================= ====== ======== ==================================================
0     ``PASS_BASE``     RW     0        base of the next pass, captured by the next accepted command write
1     ``COMMAND``       RW     0        write a command code in bits 1:0, read the last accepted code
2     ``STATUS``        R, W1C below    fields below, a write of 1 to bit 6 clears ``refused``
3     ``SNAPSHOT``      W      0        any write copies every counter of every node, reads 0
4     ``IDS_ACCEPTED``  R      0        copy: IDs taken on the west lanes, window drops included
5     ``IDS_DROPPED``   R      0        copy: IDs dropped by the window
6     ``IDS_EMITTED``   R      0        copy: IDs taken on the east lanes
7-15  reserved          R      0        read 0
===== ================= ====== ======== ==================================================

A write to a read-only or reserved register is acknowledged and ignored, as
is a write of any ``STATUS`` bit but bit 6.

``STATUS`` fields:

===== ================= ====== ====== ============================================================
bits  name              source reset  meaning
===== ================= ====== ====== ============================================================
2:0   ``phase``         core   0      phase code of the core
3     ``held``          core   0      a command waits in the core's holding register
4     ``discarded``     core   0      the last clear, start or sweep taken was a clear or start in expand
5     ``busy``          ring   0      an accepted command write has not yet been acknowledged by the core
6     ``refused``       ring   0      a command or snapshot write was refused since this bit was last cleared
7     ``core_reset``    core   1      the core is in reset
8     ``done``          core   1      the core is idle and holds no command
9     ``snap_busy``     ring   0      a snapshot is in progress
10    ``dropped``       core   0      the window dropped an ID since the core last entered expand
31:11 zero
===== ================= ====== ====== ============================================================

The reset column gives the core fields during a core reset and the ring
fields after a ring reset. A ring reset leaves the core fields as they were.
``core_reset`` comes through its own synchronizer. The other core fields show
the core's state of at most 6 ring cycles earlier, and read as idle and done
from the time ``core_reset`` is set. ``done`` is therefore 1 after a core
reset and from the end of a clear or sweep until the next clear, start or
sweep is taken, and a nop leaves it set. During a core reset ``busy`` and
``snap_busy`` may read 1, and both read 0 from the time ``core_reset``
clears. A field that changes within N ring cycles is loaded by the N-th ring
edge, so a read sees the change from the next edge.

``dropped`` is present from release 1.3, and bit 10 reads 0 in earlier
releases. An ID that the window drops on any west lane sets it, including an
ID taken in the first cycle of drain. The core clears it when it enters
expand, from a start taken in idle or from a held start, and no other command
or phase changes it. A dropped ID that does not wait behind earlier IDs of its
lane sets the bit at the second ``clk`` edge after the edge at which the lane
takes it. Every drop of a level has set it before the core enters sweep.
``dropped`` and ``phase`` travel in one status word, so a read that shows
expand never shows a drop of an earlier level, and a read that shows the
level's sweep, or ``done`` after it, shows every drop of the level.

Partition node registers (hop 1 + p for ``u_bank_<p>``) are all read-only and
reset to 0 by the ring reset. Register ``4s + c`` holds counter c of
sub-bank s:

===== ================================================================
c     counter
===== ================================================================
0     IDs taken into the pending-word buffer, hits and allocations
1     IDs that hit a valid entry
2     entries evicted and written back to the next bitmap
3     IDs of this sub-bank's rows that left the partition in sweeps
===== ================================================================

Counters are 32 bits, count from the last core reset, and wrap. In a
snapshot taken after a drain has ended, ``IDS_ACCEPTED`` - ``IDS_DROPPED``
equals the sum of counter 0 over all sub-banks, and in one taken after a
sweep has ended, ``IDS_EMITTED`` equals the sum of counter 3. While IDs are moving the sums lag behind, since the partitions
count later than the west lanes and earlier than the east lanes.

The top counts a take on the west or east lanes at the second ``clk`` edge
after it, and a drop at the second edge after the window decides it. A
partition counts an event at the edge after it happens: the ID's entry into
the pending-word buffer for counters 0 and 1, the eviction for counter 2 and
the partition output register for counter 3. With uncontended IDs counter 0
of a snapshot therefore lags ``IDS_ACCEPTED`` by six cycles of takes.

The ring reads a copy made by the last snapshot. A write to ``SNAPSHOT`` makes
the copies of every node from one core cycle. The copies are readable when
the flit that wrote ``SNAPSHOT`` leaves the ring with ack 1. A snapshot write
is refused while ``snap_busy`` or ``core_reset`` is set, and after a ring
reset until the ring reset has passed ``u_bank_7`` (see "Resets"). ``snap_busy``
clears when the top node's copies are loaded. A read in the ring cycle in
which its copy is loaded returns the old copy.

Resets
------

Both resets may be asserted at any time, together or alone. Neither has an
asynchronous path, so its clock must run while it is low, and it must be low
for at least one rising edge of that clock.

Core reset (``rst_n`` low). ``rst_n`` is synchronized by two flops and then
passed to every level through the same number of registers. The core
logic of every level takes its reset at the fifth ``clk`` edge after the edge
that first samples ``rst_n`` low, and leaves it at the fifth edge after the
one that first samples it high. Until then the ports go on working, and IDs
that they take are lost with the rest of the core state.

While the core is in reset every ``in_ready`` and every ``out_valid`` is low,
every queue, buffer, credit and pending entry is emptied, the phase is idle,
the held command is dropped, ``discarded`` is 0, the core's pass base is 0 and
every core counter is 0. The SRAMs keep their contents, so a clear must
follow before the next level. After the reset the core is idle with every
``in_ready`` low until a start is taken.

The ring nodes go on working through a core reset. ``STATUS.core_reset`` is
set within 3 ``clk`` cycles and 3 ring cycles after ``rst_n`` is first sampled
low. It is cleared within 15 ``clk`` cycles and 3 ring cycles after ``rst_n``
is first sampled high, or within 7 ``clk`` cycles and 6 ring cycles after it
is first sampled low if that is later, by which time the core is out of
reset. The core's flag stays up until the top node has shown it, so every
core reset sets ``core_reset`` for at least two ring cycles. The top node
keeps it set until the command and snapshot handshakes have both come back
to their reset state, so the first command or snapshot written after it
clears reaches the core with the timing that "Commands" gives. A command or
snapshot that the core has not acted on when its reset takes effect is lost,
although the top node acknowledged it. This covers every one that the top
node performs after ``rst_n`` falls and before it sees ``core_reset``. No
command is started by the reset or by its release, whatever the ring did
meanwhile. The counter copies keep their values, although a core reset may
load the copies of any node again with the values of the last snapshot that
the core made, and never with values that no snapshot took.

Ring reset (``ring_rst_n`` low). The reset is synchronized at the top node and
then passed from node to node in ring order, one ring cycle a node, so a flit
is either wholly ahead of it or wholly behind it. The top node still performs
flits at the first three ring edges that sample ``ring_rst_n`` low and drops
them from the fourth. A flit that the top node has taken goes on round the
ring ahead of the reset and leaves normally. A node in reset drops every flit
that reaches it, and ``ring_out_valid`` is low while ``u_bank_7`` is in reset.

After a ring reset ``PASS_BASE``, ``COMMAND``, ``refused``, ``busy``,
``snap_busy`` and every counter copy read 0. The core keeps its pass base,
phase and held command, and a ring reset starts and repeats no command. Every
command and snapshot write that the top node performs is carried out,
including those at the edges that sample ``ring_rst_n`` low. Because
``busy`` is cleared while a command may still be held in the core, a command
written after the ring reset is accepted and waits in the top node until the
holding register is free, and ``busy`` reads 1 from its write until the core
acknowledges it. A snapshot written while the last one is still in progress
waits in the same way. If a further ring reset comes while a command or
snapshot waits in the top node, it is still carried out, and writes of its
kind are refused until it has gone to the core. A snapshot that
overlaps a ring reset may load the copies of some nodes and not of others,
and the top node's copies may then hold that snapshot or the previous one, so
a new snapshot should be taken after the ring reset.

The top node takes flits again from the third ring edge after the edge that
first samples ``ring_rst_n`` high. A flit that enters earlier is lost. The
reset is still passing through the partitions' nodes until ``u_bank_7``
leaves it, ten ring edges after that edge, and a node in reset skips a
copy. The top node therefore refuses a snapshot write until the eighth ring
edge after that edge and performs one from that edge on, whose copies load
three edges later at the earliest. A snapshot that waits in the top node
goes to the core no earlier. Every snapshot that the top node performs after
a ring reset loads the copies of every node.

Ordering and contention
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Several lanes carry one ID, or IDs of one word, in one cycle or in different cycles.
     - Every copy is taken and counted in ``IDS_ACCEPTED``. In the sub-bank's pending-word buffer the first allocates an entry, and every later one that meets the entry while it is valid hits it. The bit is set, written back once for each entry, and emitted once.
   * - An ID meets its word's entry in the cycle in which that entry is evicted.
     - The evicted entry is excluded from the compare, so the ID allocates a new entry (counter 0, not counter 1), or waits a cycle if the buffer is full. Both entries are written back, and the later read-modify-write reads the word that the earlier one wrote.
   * - More than two lane heads want one partition in a cycle.
     - The partition's arbiter grants two, or fewer when it holds fewer credits. Lanes are served round-robin, starting after the last lane granted. A lane that is not granted keeps its head and asks again, and the IDs behind it on that lane wait.
   * - Two IDs for one sub-bank reach a partition in one cycle.
     - The input FIFO moves up to two IDs a cycle into the sub-bank queues in order, slot 0 first. Both enter together if the queue has two free entries. The pending-word buffer takes one ID a cycle. An ID whose sub-bank queue is full holds every later ID of its partition.
   * - An eviction and a clear or sweep walk want one sub-bank's SRAM.
     - The eviction goes first and the walk waits. In the command order of "Commands" they do not meet.
   * - Several free emitters and several word queues of one partition.
     - An emitter takes from its own sub-bank's queue first and otherwise from the other queues, in an order that turns every cycle. A queue gives one word a cycle, to the lowest-numbered emitter that asks.
   * - A partition's emitters want more egress credits than it holds.
     - The credits go to the emitters in index order, emitter 0 first.
   * - Several partitions have IDs in their egress queues.
     - Lanes 0 to 3 and lanes 4 to 7 form two groups. In each cycle each group that has a lane with room takes up to four IDs from one queue, and the two queues are chosen round-robin over the partitions with IDs waiting. The k-th lane with room in the group takes the k-th ID of its queue.
   * - Order of IDs on the east lanes, and the lane of an ID.
     - Free.
   * - One east lane is held with ``out_ready`` low.
     - Only that lane stalls, with up to 4 IDs in its merge register, east output register and skid buffer. The merge places IDs only on lanes with room, so the other lanes go on, and the sweep waits for the held lane.
   * - A command write arrives while an earlier one is outstanding (``STATUS.busy``).
     - Refused with ack 0, and ``refused`` is set. Of two command writes in consecutive ring cycles the second is refused.
   * - A command reaches the core in a phase.
     - As in the command table of "Commands".
   * - A command or snapshot write arrives while ``STATUS.core_reset`` is set.
     - Refused with ack 0, and ``refused`` is set.
   * - A snapshot write arrives while ``snap_busy`` is set.
     - Refused with ack 0, and ``refused`` is set.
   * - A command write and a snapshot write in consecutive ring cycles.
     - Independent, both are performed.
   * - ``PASS_BASE`` is written around a command write.
     - A write in an earlier ring cycle is captured by the command. A write in a later ring cycle waits for the next command.
   * - A snapshot is taken while IDs are moving.
     - Every copy of every node holds the counts of one and the same core cycle.
   * - A ring read of a counter copy or of ``STATUS`` in the ring cycle in which it is loaded.
     - The read returns the old value.
   * - A ring write to a counter copy or to a ``STATUS`` field that the core drives.
     - Acknowledged and ignored. Only ``refused`` can be cleared from the ring.
   * - A snapshot or command around a core reset or a ring reset.
     - As in "Resets".

Throughput
----------

Ingress takes 16 IDs a cycle when the IDs are spread over the 32 sub-banks in
distinct words, as in the schedule where lane i carries, at cycle k, an ID of
word 16k + i. Each sub-bank then writes back one entry every two cycles. IDs
of random distinct words give less, since a partition takes at most two lane
heads a cycle. The sweep walk takes 512 cycles. With ``out_ready`` high, a
sweep whose IDs are spread evenly over the rows, with at most 2,048 in a
partition and 4,096 in all, ends within 700 cycles of the edge at which it
is entered.

Latency
-------

An uncontended ID is in its pending-word buffer at the seventh ``clk`` edge
after the edge at which the west lane takes it. An emitted ID reaches the
east output register 5 cycles after the emitter register, and ``out_valid``
one cycle later, behind the lane's skid buffer. The first ID of a sweep can
be taken on the east lanes no earlier than the 16th ``clk`` edge after the
edge at which the core enters sweep.

Partition ports
---------------

``bank_partition`` keeps the top's names for clocks, resets, ring and scan.
Its ``rst_n`` and ``ring_rst_n`` are synchronous resets from the top's reset
stages, not raw pins, and the partition registers each once more before use.
Every output comes from a register, and no input reaches an output without
passing one. An offset on the ``ing_`` and ``egr_`` buses is
``{row[7:0], sub_bank[1:0], bit[5:0]}``.

======================= ===== ====== ======= ===================================================
port                    dir   width  reset   description
======================= ===== ====== ======= ===================================================
``clk``, ``rst_n``      in    1, 1           core clock and synchronous core reset
``ring_clk``            in    1              ring clock
``ring_rst_n``          in    1              synchronous ring reset, delayed for this node's position
``ring_in_*``           in    flit           flit from the previous node
``ring_out_*``          out   flit   valid 0 flit to the next node
``scan_en``             in    1              scan shift enable
``scan_in``             in    11             scan chain inputs
``scan_out``            out   11     none    scan chain outputs, tied to 0 in the RTL
``ing_valid``           in    2              slot s carries an ID, slot 0 ahead of slot 1
``ing_offset``          in    32             slot s is bits 16s+15 to 16s
``ing_credit``          out   2      0       each set bit returns one input FIFO entry
``egr_valid``           out   4      0       port p offers an ID, ports 0 to n - 1 for n IDs
``egr_offset``          out   64     none    port p is bits 16p+15 to 16p
``egr_credit``          in    4              each set bit returns one egress queue entry
``ctl_clear``           in    1              one-cycle pulse, start the clear walk
``ctl_drain``           in    1              level, write back every pending entry
``ctl_sweep``           in    1              one-cycle pulse, start the sweep walk
``ctl_snapshot``        in    1              one-cycle pulse, copy the counters
``sts_drained``         out   1      1       input register, FIFO, queues, pending buffers and write-back empty
``sts_walk_idle``       out   1      1       no walk, word queue, emitter or output register busy
======================= ===== ====== ======= ===================================================

The IDs that a partition sends in one cycle stand on ports 0 to n - 1 in
emitter order, the lowest-numbered sending emitter on port 0, so
``egr_valid`` is 0000, 0001, 0011, 0111 or 1111. The top sends at most as many IDs as it holds credits. A partition starts
with 16 credits of input FIFO, and its emitters share 32 credits of egress
queue at the top.
