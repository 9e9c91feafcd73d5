Tucana-FBB specification
========================

The frontier bitmap builder sets one bit of a next-frontier bitmap for every
vertex ID that the tile's neighbor-expansion unit sends during a level. At the
end of the level it sweeps the bitmap, drops the vertices already visited, and
emits the IDs of the new frontier. IDs arrive on 16 west lanes and leave on 8
east lanes. The bitmap covers one pass of 524,288 vertices and is held in 64
SRAMs of 256 x 64 bits. The design is built in ASAP7 for a core clock of
1.5 GHz (release 3.3; releases up to 2.0 are the 1.35 GHz part) and is
controlled over a register ring on its own 200 MHz clock.

The ports, the ring registers, the commands and their outcomes are specified
in "Tucana-FBB interface" and are not repeated here.

Design levels
-------------

The design has two levels. The partition is hardened once and placed eight
times.

=========== ==================== ====================== ===================================================== ================================
level       module               instances              contents                                              planned size
=========== ==================== ====================== ===================================================== ================================
top         ``frontier_builder`` 1                      west ingress band, spine stations, east egress band,  31,000 cells
                                                        top ring node, phase control, reset control
partition   ``bank_partition``   ``u_bank_0`` to        input FIFO, steering, four sub-banks, emitters,       33,000 cells and 8 SRAMs each
                                 ``u_bank_7``           counters, ring node
=========== ==================== ====================== ===================================================== ================================

The estimates add up to 8 x 33,000 + 31,000 = 295,000 cells, which is the
planned size of the design as placed.

The top is grouped by floorplan region, so that the layout scripts can find
every object by its instance path.

========================== ==========================================================
top instance               contents
========================== ==========================================================
``u_ingress``              west band: lane skid buffers, filters, arbiters, crossbar, credit counters
``u_spine_station_<c>``    ingress, egress, control and reset stations of column c
``u_egress``               east band: egress queues, merge, base adders, east skid buffers
``u_ring_node``            top ring node, command and status crossings
``u_phase_control``        phase controller, top counters
``u_reset_control``        core reset synchronizer and reset stages, ring reset chain
``u_bank_<p>``             partition p
========================== ==========================================================

Inside the partition, one ``sub_bank`` instance for each sub-bank holds that
sub-bank's logic and its two SRAMs, ``u_next_ram`` and ``u_visited_ram``, so
that the placement can keep each slice together.

Sizing
------

The sizing parameter is ``fbb_pkg::PENDING_ENTRIES`` (E), the number of
entries of each pending-word buffer. It was planned at 16, may be set from
6 to 20, and is 15. E changes the SRAM write traffic only. A smaller buffer coalesces
fewer IDs and writes back more often, but every sub-bank retires one
write-back every two cycles whatever E is, so the ingress rate does not
depend on E.

One entry holds a valid bit, an 8-bit row and a 64-bit mask, which is 73
flops. A partition has four buffers, so every step of E adds 4 x 73 = 292
flops to a partition, together with four row comparators and four clock
gates. Going from E = 16 to E = 20 adds 1,168 flops to each partition.

The sizes are fixed in this order:

1. Both levels are synthesized at E = 16 and their cells are counted.
2. E is set within 6 to 20 so that eight partitions and the top come nearest
   to 295,000 cells.
3. Both levels are synthesized again with that E.
4. The partition outline and the number of scan chains are fixed from that
   netlist, with the area of the scan flops, at 62% starting utilization and
   with at least 10% spare room in every chain.

The outline and the chain count are not fixed before step 4, because a larger
E adds flops to every chain and the scan swap adds area to an outline that is
already set.

The first synthesis at E = 16 gave 32,770 partition cells with its 8 SRAMs and
38,288 top cells, and the placed partition held 34,138 cells without taps.
Eight such partitions and the top come to about 311,000 cells as placed. At
E = 15 the partition synthesizes to 31,098 cells and places as 32,552, about
299,000 in all, which is nearest 295,000, so E is 15. The partition then has
8,373 core flops and 559 ring flops, which give ten core chains of at most
838 flops and one ring chain of 559, and its outline is 135.5 x 135.5 um.
These figures come from the run recorded as "Sizing at the first synthesis".
In the release run of commit 713f4a6 the partition synthesizes to 31,082
cells and the top to 42,285, the routed top holds 60,757 placed cells, and
sign-off counts 290,488 cells over all levels.

Address map
-----------

The address map is specified in "Tucana-FBB interface", section "Address
map". The bank field sits directly above the bit field, so consecutive words
go to consecutive partitions. The partition sees a 16-bit offset
``{row[7:0], sub_bank[1:0], bit[5:0]}``, which is offset bits 18:11, 10:9 and
5:0 of the ID's offset from the pass base. Each partition holds 4 sub-banks of
256 words, which is 65,536 bits of the next bitmap and 65,536 bits of the
visited bitmap. Sub-bank s owns next SRAM s and visited SRAM s.

The kit's simulation model of ``fakeram_256x64`` ORs each write into the old
word. The design never relies on that, and the project's own model of the
SRAM has plain write semantics.

Ingress pipeline
----------------

Every ID passes through the same registers, and every partition gets the same
number of stages whatever its distance from the west edge. Edge 0 is the west
input register, and edge n is n registers behind it.

===== ========================================== ============ ===============================================================
edge  register                                   region       work in the cycle before
===== ========================================== ============ ===============================================================
0     west input register, two-entry skid buffer west band    pin to flop
1     filter register (lane head)                west band    19-bit subtract of the pass base, window test, bank decode
2     lane stage register and slot selects       west band    per-bank round-robin grant of up to two lanes against credit
3     crossbar register, 16 slots                west band    16:1 select for each slot (bank b, slot s)
4     spine ingress station                      spine        wire along the spine to the partition's column
5     partition input register                   partition    boundary wire
6     sub-bank queue                             partition    FIFO bypass or FIFO read, steering by sub-bank
7     pending-word buffer                        partition    merge or allocate
===== ========================================== ============ ===============================================================

``in_ready`` comes from a register and is low in every phase but expand and
during a core reset. The filter subtracts bits 18:0 of the pass base from bits
18:0 of the ID. The ID is in the window when its bits 31:19 equal those of the
pass base, or those plus one where the low subtraction borrows. Both values
are registers of the west band, so the window test is two 13-bit compares
beside the 19-bit subtract. An ID whose offset is 2^19 or more is taken,
counted as dropped and discarded. For each bank a round-robin arbiter grants up to two of the lanes
whose head maps to that bank. Granted heads move into the lane stage
registers, and a one-hot lane select is registered for each slot.

Each bank has a credit counter in the west band that equals the free space of
that partition's input FIFO. It starts at 16, falls by one for every grant and
rises by one for every set bit of the returned ``ing_credit``. The arbiter
never grants more lanes than the counter holds. The credits come back through
a register in the same column station as the IDs, and then through a
register in the west band, because the wire from the far columns does not
fit the same cycle as the counter.

The credit loop closes in 8 cycles. A grant at edge 2 reaches the partition
input register at edge 5. The ID leaves the FIFO bypass into its sub-bank
queue at edge 6, where the partition also registers its ``ing_credit`` bit.
The bit passes the column station at edge 7 and the west-band register at
edge 8 and raises the counter at edge 9, so the next grant against that
credit is registered at edge 10. At two IDs a cycle 2 x 8 = 16 credits are in
flight, which is exactly the 16 entries of the FIFO. No register can be added
to this loop without losing throughput.

An uncontended ID is in its pending-word buffer at edge 7, which meets the
7-cycle latency of the requirement with no cycle to spare.

Partition
---------

Input FIFO and steering
~~~~~~~~~~~~~~~~~~~~~~~

The input register at edge 5 holds ``ing_valid[1:0]`` and the two offsets of
``ing_offset``. Behind it the input FIFO has 16 single-ID entries
(``fbb_pkg::INPUT_FIFO_DEPTH``), takes two writes a cycle and gives up to two
reads a cycle. It is bypassed when it is empty.

The steering moves up to two IDs a cycle into the four sub-bank queues,
taking the FIFO heads or, with the FIFO empty, the input register. An ID moves
only when its sub-bank queue has room, and otherwise the FIFO holds it. The
order between sub-banks is free. Every ID that leaves the FIFO or its bypass
sets one bit of the registered ``ing_credit`` output.

Sub-bank queues
~~~~~~~~~~~~~~~

Each sub-bank has a queue of four entries with its head in a register. The
queue takes up to two IDs a cycle and gives one ID a cycle to its
pending-word buffer.

Pending-word buffer
~~~~~~~~~~~~~~~~~~~

Each sub-bank has a pending-word buffer (``pending_word_buffer``) of E
entries. An entry holds a valid bit, a row and a 64-bit mask, and the buffer
is fully associative on the row. An ID that hits an entry ORs its bit into
that entry's mask in the cycle it arrives. An ID that misses allocates an
entry with a one-hot mask when fewer than E entries are valid. A miss with no
free entry holds the queue.

The entries are used as a circular buffer. Allocation is always at a tail
pointer and eviction always takes the oldest entry, at the head pointer. The
next free entry is therefore the tail register itself, which already excludes
the entry allocated in the current cycle, so two misses in consecutive cycles
never get the same entry. An entry allocated at cycle t is compared at cycle
t+1, so back-to-back IDs of one word coalesce.

The entry that is being evicted in a cycle is excluded from the compare, so an
ID for that row allocates a new entry, and the two write-backs OR together in
the SRAM.

The compare and allocate loop is the partition's critical path. It runs from
the queue head register through E row comparators to the mask, valid, tail
and occupancy registers in one cycle. To keep it there the buffer takes one
ID a cycle, the rows and valid bits stay in flops beside the comparators, and
the miss drives only a select after the compare.

The valid bits are on the ungated clock and take the core reset. The row and
mask registers of each entry sit behind that entry's own ``clock_gate``, which
is enabled by a write of that entry and has ``scan_en`` as its test enable.
They take no reset, since an allocation writes them whole.

Eviction and read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The head entry is evicted when the occupancy is E - 4 or more, or when
``ctl_drain`` is high and any entry is valid, provided the sub-bank controller
can take it. The entry's row and mask move into the eviction register and the
entry is freed at the same edge.

The controller reads the next SRAM at the edge after the eviction register
loads, and writes it with the read data ORed with the mask at the edge after
that. The write data comes combinationally from the SRAM's read data. At the
slow corner this path has 666.7 - 22 - 239.8 - 50 = 354.9 ps for the OR and
its wires, from a cycle of 666.7 ps less 22 ps of uncertainty, 239.8 ps of
access time (218 ps with the SRAM's 10% late derate) and 50 ps of setup. The access and setup times come from the kit's
typical-only SRAM model, so this figure is an estimate.

The SRAM alternates read and write, so one eviction retires every two cycles,
and a later eviction of the same row always reads the word already written.
The SRAM's address and enable pins are driven from flops.

Scanner
~~~~~~~

Each sub-bank has a scanner lane, which runs only when no eviction is pending.

The clear walk writes zero to the next and the visited SRAM of every row, one
row a cycle, and takes 256 cycles.

The sweep walk reads next and visited of row r at one edge. At the next edge
it writes zero to next and next ORed with visited to visited. If next AND NOT
visited is not zero, that word goes with its row into the sub-bank's word
queue of four entries. A walk whose word queue is full pauses. Each row takes
two cycles, so a walk without pauses takes 512 cycles.

Emitters
~~~~~~~~

A partition has four find-first-set emitters, shared by its four sub-banks.
Any free emitter can take the next word of any sub-bank's word queue, and the
sub-bank and row travel with the word. Each queue gives at most one word a
cycle and each emitter takes at most one. Emitter e tries queue e first and
then the others in round-robin order. An emitter that sends the last set bit
of its word can take a new word in the same cycle, so short words do not
lower its rate.

An emitter turns one set bit a cycle into the offset ``{row, sub_bank, bit}``
in its emitter register, which is egress edge 0. It sends only against an
egress credit. The credit counter starts at ``fbb_pkg::EGRESS_QUEUE_DEPTH``
(32), falls by one for every ID sent and rises by one for every set bit of
``egr_credit``, which is registered first. Edge 1 is the partition output
register that drives ``egr_valid[3:0]`` and ``egr_offset[63:0]``. The IDs
sent in one cycle are packed onto ports 0 to n - 1 ahead of that register,
in emitter order, so ``egr_valid`` is always a run of ones from bit 0.

With four words of eight bits from one sub-bank, all four emitters work at
once and the partition emits four IDs a cycle.

Counters, control and status
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each sub-bank has four 32-bit counters in the core domain, reset by the core
reset: IDs taken into the buffer (hits and allocations), hits, evictions and
IDs emitted from that sub-bank's rows. Their ring registers are listed in
"Tucana-FBB interface", section "Register ring".

Every ``ctl_*`` input is registered once on entry. ``ctl_clear`` and
``ctl_sweep`` are one-cycle pulses that start a walk, ``ctl_drain`` is a
level, and ``ctl_snapshot`` is a pulse that copies the counters. The status
outputs are registered.

================= ===================================================================================
status output     high when
================= ===================================================================================
``sts_drained``   the input register, FIFO, sub-bank queues, pending buffers and write-back pipeline are empty
``sts_walk_idle`` no walk is active and the word queues, emitters, emitter and output registers are empty
================= ===================================================================================

The partition registers its ``rst_n`` once and uses that register as its
core reset. All resets are synchronous, because the ASAP7 scan flops have no
asynchronous reset. Datapath registers that need no reset take none.

Egress pipeline
---------------

===== ================================ ============ ================================================================
edge  register                         region       work in the cycle before
===== ================================ ============ ================================================================
0     emitter register                 partition    find the first set bit
1     partition output register        partition    pack the emitters' IDs onto ports 0 to n - 1
2     spine egress station             spine        turn the partition's IDs to the queue's columns
3     egress queue of the partition    east band    spine wire, up to 4 writes a cycle into 32 entries
4     merge register                   east band    up to 8 IDs, at most 4 from one queue, round-robin over partitions
5     east output register             east band    add the pass base and insert the bank at offset bits 8:6
===== ================================ ============ ================================================================

The merge serves the east lanes as two groups of four. In each cycle each
group takes up to four IDs from one queue, and the two queues are chosen
round-robin over the partitions with IDs waiting. A full fill of eight lanes
from any number of queues does not fit one cycle, and the grouped merge
still carries 8 IDs a cycle once two queues hold four or more, which the
32-entry queues reach whenever the east lanes bind. The merge places IDs
only on east lanes with room. Behind the east output
register each lane has a two-entry skid buffer, so ``out_ready`` drives only
that lane's skid control, and ``out_valid`` and ``out_id`` come from
registers. With ``out_ready`` high the egress carries 8 IDs a cycle. An
emitted ID reaches the east output register 5 cycles after the emitter
register, which meets the 5-cycle latency of the requirement.

Each spine station turns the packed IDs of its partition to the columns of
the queue at the east end, with its own copy of that queue's tail column.
Behind the partition's output pins that is one 4-to-1 select by a one-hot
register, and the queue write behind the 480 um spine wire is a plain load.
The packing was at the station up to release 1.0, where its priority chain
behind the partitions' pins set the top's setup before the ECO (-28.7 ps at
SS), so it moved into the partition, whose output register had nothing in
front of it.

Every entry that leaves an egress queue returns one ``egr_credit`` bit to its
partition through the column station. The egress credit loop must close in 8
cycles or less, because a partition's four emitters need 4 x 8 = 32 credits
in flight and the queue has 32 entries. In the planned path an ID sent at
edge 0 enters its queue at edge 3 and leaves it at edge 4 at the earliest. Its
credit bit is registered in the east band with the merge register, passes the
column station at edge 5 and the partition's ``egr_credit`` input register at
edge 6, and raises the counter at edge 7. The next ID against that credit is
sent at edge 8, so the loop takes exactly 8 cycles and no register can be
added to it.

Phases and the register ring
----------------------------

The phase controller holds the core's phase and the held command, and applies
the command table of "Tucana-FBB interface", section "Commands". A held command
starts in the cycle after its phase ends. Start and clear in expand are
discarded and set ``discarded``, and sweep in expand enters drain.

The phase controller drives ``ctl_clear``, ``ctl_sweep`` and ``ctl_snapshot``
as pulses and ``ctl_drain`` as a level to all eight partitions through one
control station per column, so every partition sees a control in the same
cycle. The ``sts_*`` outputs come back through registers of the same depth.
The path from the phase controller's output register to the partition's input
register is three registers, and the status path back is three registers.
Because a status output is still high from before a control takes effect, the
phase controller trusts status only after this fixed round trip has passed
since it issued the control.

=========== ====================================================================================
phase       ends when
=========== ====================================================================================
clear       every ``sts_walk_idle`` is high
drain       every top ingress stage is empty, every ingress credit counter is back at 16 and every ``sts_drained`` is high
sweep       every ``sts_walk_idle`` is high and the top's egress stations, queues, merge, output and skid registers are empty
=========== ====================================================================================

The core's pass base is loaded from the base captured with a clear command
when that clear starts. It changes only in the clear phase, when no ID of the
old pass is in flight. The west band and the east band each keep their own
registered copy, at most two cycles behind, since a single register cannot
reach both bands in one cycle.

The ring nodes are, in ring order, the top node (position 0) and ``u_bank_0``
to ``u_bank_7`` (positions 1 to 8). The ring runs through the south row from
west to east and back through the north row from east to west, so adjacent
nodes are neighbors on the die. The top's ``ring_out_*`` ports are driven by
``u_bank_7``. Nodes have no strap inputs. A node's position follows from its
place in the ring, and the flit rule of "Tucana-FBB interface", section
"Register ring" holds in every node.

A partition node registers its ``ring_rst_n`` once and uses that register as
its ring reset. During the ring reset it ignores flits and drives
``ring_out_valid`` low.

Ring reset chain
~~~~~~~~~~~~~~~~

``ring_rst_n`` is synchronized once at the top node. A chain of ring-clocked
registers then delays it by one ring cycle for each node, and tap k drives
``u_bank_k.ring_rst_n``. If the top node leaves reset at ring edge t0, tap k
releases at t0 + k and the partition's own input register adds one more
cycle, so position k + 1 leaves reset at t0 + k + 1. The reset therefore
moves round the ring at one node a cycle like a flit, and a flit is either
wholly ahead of it or wholly behind it.

Counter snapshot
~~~~~~~~~~~~~~~~

A write of ``SNAPSHOT`` flips a toggle into the core and sets ``snap_busy``.
The core detects the synchronized toggle, copies the three top counters into
holding registers and sends ``ctl_snapshot`` to every partition. The top makes
its copy in the cycle in which the partitions make theirs, delayed by the
depth of the control stations, so that every copy comes from one core cycle.
The count of emitted IDs is copied in the east band, from a capture pulse
sent one cycle early.
Each partition copies its 16 counters into core-domain holding registers and
flips a toggle. Its ring side synchronizes that toggle and loads the ring
copies from the holding registers on the synchronized edge. The holding
registers are stable until the next snapshot, so this is a qualified
crossing. The top's ring side does the same with an acknowledge toggle and
clears ``snap_busy`` when its copies are loaded.

The ring copies read 0 after a ring reset. During a ring reset the ring side's
record of the toggle follows the synchronized toggle instead of being reset,
so that a reset never causes a copy. A node therefore skips a snapshot whose
toggle changes while it is in reset. The reset leaves ``u_bank_7`` 2 x 4 = 8
ring edges after the top node, through the spine stations' chain, and a
snapshot performed at edge W loads the partitions' copies at W + 3 at the
earliest (the core's synchronizer and control stations within one ring
cycle, then the ring side's two synchronizer stages). The top node counts
2 x 4 - 3 = 5 ring edges after its own reset and refuses snapshot writes
until then, so the first one is performed at the eighth edge after the edge
that first samples ``ring_rst_n`` high. A snapshot that waits in the top
node behind one from before the reset goes out no earlier.

The copies must be readable when the ``SNAPSHOT`` flit leaves the ring, which
is 8 ring cycles (40 ns) after the top node performs the write. The planned
path takes about 8 core cycles (5.9 ns) from the toggle to the partitions'
copy: two synchronizer stages, the edge detection, the issue and three
control registers. The ring side's synchronizer and load then take at most
four ring cycles (20 ns), which gives about 26 ns in all.

Status crossing
~~~~~~~~~~~~~~~

A continuous request and acknowledge handshake copies the core's status word
(phase, held, discarded, done and, from release 1.3, dropped) into the ring
domain. The word is stable while a request is open, so this is a qualified
crossing. The core reset flag has its own synchronizer, and the ring node's
synchronized view of it goes back to the core through another. The flag stays
up after the reset until that view has risen, and for at least 10 cycles
after the reset, so that the ring node sees every core reset, however short.

Command crossing and held command
---------------------------------

When the top node accepts a ``COMMAND`` write, its ring side captures the code
and the current ``PASS_BASE`` into a ring-side register, flips a request
toggle and sets busy. The register is held stable while busy, so a later
write of ``PASS_BASE`` cannot change a command on its way.

The core synchronizes the request toggle. Its edge detector follows the
synchronized toggle without acting while the core is in reset and until the
ring node has shown the core reset flag rise and fall, so that no toggle that
the ring flipped before it saw the reset raises a command after it. While the
ring node shows the flag it drops any pending write and holds the request
toggle at 0, and it shows the flag until the command and snapshot
acknowledges have both come back to 0 through the two synchronizers. A
write accepted after the flag clears then finds no open handshake and flips
the toggle at once. A ring reset leaves the handshake running. A detected command
enters the core's one-entry holding register and starts, waits or is
discarded by the command table.

The core flips an acknowledge toggle when its holding register is free again,
because the command has started, was discarded or was a nop. The handshake is
open while the request toggle differs from the synchronized acknowledge
toggle. Busy is an open handshake, or a pending write, that an accepted write
has claimed: every accepted command write sets the claim, and a ring reset or
a core reset clears it. A write accepted while a handshake from before such a
reset is still open waits in a pending register and flips the toggle when the
handshake closes. A second command therefore never overwrites one that is
held. The top node refuses a command write while busy, while a pending write
waits, while the synchronized core reset flag is set and during its own ring
reset. The snapshot request works the same way, with the top node's copies
loaded when its acknowledge returns.

A node that sees a valid flit with hop 0 consumes it and forwards it with hop
15 whether or not it performed the access. A refused write therefore leaves
the ring with ack 0, and no later node can take it.

Clocks, resets and modes
------------------------

=============== =========================== ========== ========================================
clock           pin                         period     use
=============== =========================== ========== ========================================
``clk``         west edge, at the spine     666.7 ps   core, 1.5 GHz  
``ring_clk``    south edge                  5 ns       register ring, asynchronous to ``clk``
=============== =========================== ========== ========================================

In mode ``func`` ``scan_en`` is low and both clocks run at the periods above.
In mode ``shift`` ``scan_en`` is high and both clocks run at 10 ns (100 MHz).
The constraints are written for each mode.

Clock tree
~~~~~~~~~~

The core clock enters at the west edge where the spine meets it, and two
trees leave the pin. The partitions' clock pins hang on a tree of their own
behind a buffer at the pin. Its trunk runs east along the spine, and each
partition pin, at the middle of the partition's spine edge, has a leaf buffer
of its own at its column. The branches to the nearer columns are balanced to
the farthest, so every partition pin sees the trunk's whole delay. The top's
own registers in the bands, the stations, the ring node and the controllers
get a second tree, which the tree builder balances over the die. Delay
buffers then go ahead of whichever tree is early, until the top's registers
are clocked with the partition port registers that they face. ``ring_clk``
enters at the west end of the south edge and is built in the same way.

=============================================== =========== ======================================================================
quantity                                        limit       plan
=============================================== =========== ======================================================================
insertion, ``clk`` pin to any flop or SRAM pin  646 ps      about 280 ps to the partition clock pins and 310 ps inside a partition
skew across the hierarchy                       120 ps      60 ps inside a partition and 60 ps between partitions
skew within a partition                         60 ps       as the limit
port registers of one interface, about the mean 30 ps       at every corner
spine station against the facing port registers none        within about 20 ps
SRAM clock pins against their driving flops     none        24 ps earlier
=============================================== =========== ======================================================================

The insertion is set by the trunk and the partition's own tree, and not by
the size of the top. No partition flop can be clocked before the trunk has
reached the farthest column and the partition's tree has run from its pin.
The tree builder balances the top's registers among themselves, and delay
buffers at the root of their tree hold them back as a whole until those that
face the partitions meet the partitions' port registers. The whole top
therefore lands at about the same insertion as the partitions.

The figures below are at SS with the 5% late derate, as flat timing reads
them. The latest sink comes from flat timing of the release run of commit
31c463c, and the trunk and partition tree figures from the reports of the
layouts built at commit 0138822, which have no newer measurement.

=================================== ================================================================ ==========
part                                derivation                                                       SS
=================================== ================================================================ ==========
trunk, west pin to column 3         0.56 mm of the 0.62 mm from the pin to the east band, six        280 ps
                                    buffers about 0.1 mm apart, about 0.5 ns/mm
column taps                         one leaf buffer for each partition pin, nearer branches          in the 280 ps
                                    balanced to the farthest, pins at 279.1 to 283.0 ps
partition tree                      clock pin to the latest flop, 289 ps on average                  310 ps
sum                                 280 + 310                                                        590 ps
latest sink, flat                   flat timing of the release run                                   621.9 ps
margin left for OCV                 646 - 621.9, beyond the 5% derate                                24.1 ps
top's registers                     balanced to the partitions' port registers at 292 ps, 280 + 292  about 570 ps
=================================== ================================================================ ==========

The latest sink lies 31.9 ps beyond the planned sum (it was 587.1 ps in
release 1.1). Release 1.2 raised it, as the partition's tree grew a level
once the spare groups were placed and the top's tree took a fourth delay
buffer ahead of its root to meet the partitions (run record "Traces of the
release 1.2 losses"). In the layouts of
commit 0138822 the top's registers lay between 554 and 581 ps, 569 ps on
average. At FF the latest sink of the release run's flat timing is at
392.9 ps.

Sign-off and the hand-off constraints take each register midway between its
early and late arrival. The hand-off SDC step of ``make handoff`` measured
these means on the release layouts of commit b168e73, each from the clock's edge at the
level's own pin:

============================================= ============ ======== ======== ========
mean arrival, ps                              clock        SS       TT       FF
============================================= ============ ======== ======== ========
partition, all its registers                  ``clk``      265.04   198.73   161.94
partition, all its registers                  ``ring_clk`` 137.25   99.23    77.67
top, the top's own registers                  ``clk``      557.47   422.61   345.10
top, the top's own registers                  ``ring_clk`` 462.00   350.12   285.30
============================================= ============ ======== ======== ========

The cross-hierarchy skew of 120 ps is shared as 60 ps inside each partition
and 60 ps between the clock pins of the eight partitions and the top's own
registers. The top's tree is balanced against each partition's internal
latency, read from the partition's timing view, and the partition pins are
aimed 15 ps ahead of that point, because the placement's estimate of the two
trees' long wires left them 10 to 25 ps late once routed. The spine stations
and the partition port registers facing them are then clocked within about
20 ps of each other.

================================================ =========== ======================= ===============================================
measured skew                                    budget      SS                      from
================================================ =========== ======================= ===============================================
all ``clk`` sinks across the hierarchy           120 ps      72.2 ps (46.2 at FF)    flat timing of the release run
all ``ring_clk`` sinks across the hierarchy      120 ps      39.1 ps (15.5 at FF)    flat timing of the release run
the eight partition clock pins                   60 ps       3.9 ps                  layouts of commit 0138822
the top's registers                              60 ps       27.0 ps                 layouts of commit 0138822
flops within a partition                         60 ps       35.2 ps                 layouts of commit 0138822
flops and SRAM pins within a partition           60 ps       43.4 ps (29.6 at FF)    ``make clock-targets-partition``, release run
port registers about their mean, partition       30 ps       14.5 ps                 layouts of commit 0138822
port registers about their mean, top             30 ps       24.8 ps (7.4 at FF)     ``make interface-spread``, release run
spine stations against facing port registers     none        12.1 ps (16.3 at FF)    "Clock arrivals at the partitions", ingress and egress means
================================================ =========== ======================= ===============================================

The release run is that of commit b168e73. In flat timing of the release run of commit 31c463c the 77,116 ``clk``
sinks lie between 569.3 and 622.9 ps at SS, and the 4,710 ``ring_clk``
sinks between 517.4 and 544.6 ps. The top's port registers lie within 6.2
ps of their own mean at SS for the 1,088 registers of the west interface,
5.9 ps for the 288 of the east and 12.0 ps for the 158 of the ring; at FF
within 4.4, 6.1 and 17.5 ps ("Registers clocked ahead of the mean" below).

Sign-off read 34.6 ps of skew inside the partition and 20.5 ps at its port
registers in the run recorded as "Partition clock tree, routing and
sign-off", where the SRAM clock pins, which lead their flops by design,
widened the spread to 55.9 ps. The top's sign-off read 17.3 ps at its port
registers (run record "Top sign-off"). With the 30 ps lead of the plan the
spread reached 60.3 ps, just over the 60 ps limit, so the lead is now 24 ps.

Inside a partition the SRAM clock pins are taken off the tree builder's macro
tree and hung on the register tree, each behind a buffer of its own, 24 ps
ahead of the mean arrival at the flops that drive its inputs. The SRAM needs
50 ps of hold on its inputs and the hold uncertainty is 8 ps. With its clock
24 ps early, the flop's clock-to-output delay and wire must cover only
50 + 8 - 24 = 34 ps, which keeps delay chains off most of the SRAM's 74 input
pins (8 address, 64 data, chip enable and write enable). The 50 ps comes from
the typical-only SRAM model and is an estimate. The offset costs the
flop-to-SRAM setup paths 24 ps, which they have to spare, and gains 24 ps on
every path from SRAM read data to a flop. The plan had 30 ps, with which the
spread over every ``clk`` sink of the partition, SRAM pins included, reached
60.3 ps at SS against the 60 ps limit. With 24 ps it is 57.3 ps at SS and
36.6 ps at FF (``make clock-targets-partition`` on the partition's sign-off
parasitics at commit bc53867).

Where no tree node within 60 um brings an SRAM pin within 12 ps of its aim,
the search widens to 120 and then 240 um, and the pin takes the best node
found. The partition's tree builder holds register clock pins to 75 ps of
slew at SS by its own estimate. A register placed far from its siblings can
still share their leaf buffer and see more once routed, so after routing a
flop clock pin over 64 ps at SS (about 58.8 ps at TT, against sign-off's
60 ps) gets its driver's faster twin, which changes no outline or wire. In
the release layout one leaf buffer took its SLVT twin, and its far register
reads 63.3 ps at SS.

A clock gate that drives its registers through a tree of its own is
clocked ahead of them by that tree, and its enable pays for it. The gates
whose enables come late in the cycle take the twin ``ICGx4_ASAP7_75t_L``
before the tree is built, so that fewer levels stand behind them: the 16
word queue gates of each partition, whose enables come from SRAM read data,
and the top's 256 egress queue gates, whose enables come from the spine
stations across the die.

Registers clocked ahead of the mean
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two kinds of register group are clocked ahead of the mean of the top's
other registers, each on a tree of its own:

============================= ========= =========== ===============================================
group                         registers lead at SS  registers
============================= ========= =========== ===============================================
``west_inputs``               3,137     20 ps       every register that ``in_valid`` or ``in_id`` reaches, and every other register of ``u_ingress``
``east_lane_0`` to ``_7``     36 each   16 ps       the registers that the lane's ``out_ready`` reaches: skid buffer valid, ready and main data, and the emitted flag
============================= ========= =========== ===============================================

The tree script finds each group by a query on the netlist, takes its clock
pins off the top's tree, and builds a tree for it behind a buffer at the
middle of the group. The west group's tree is built with the partitions'
feeds, and each lane's in a run of the tree builder of its own, so that a
36-register tree is not stretched toward the west group's (in one run the
lane trees read 230 to 290 ps). Until its feed is chosen, the west group
hangs on the clock pin and every lane from the nearest node of the top's
tree, since a lane's wire across the die on the pin's own net slowed every
register of the top while the feeds were timed. Each group's buffer is then
fed from the node of the top's tree that brings the group nearest its lead
without passing it, or, where none does, from the node that passes it by
least within 8 ps. A tap buffer (``BUFx16f``) beside the node drives the
wire to the group's buffer where the node is farther than 40 um from it, so
that the node's own branch sees one pin more, and LVT delay buffers ahead of
the group's buffer close the rest. Where no node serves, a tap beside the
clock pin feeds the group. The partitions are aimed first, at the facing
registers outside the groups.

Registers that drive the outputs of another interface stay on the top's
tree, since their output hold counts from the mean. Those behind a group's
own outputs (``in_ready``, and each lane's ``out_valid`` and ``out_id``) are
led with it, so that every port register of the interface shares its feed.

A west or east input's hold check counts its minimum input delay of 0 from
the reference register's early arrival, and takes the captured register at
its late arrival. None of the two clock paths is common beyond the pin, so
with the 5% derates and a mean insertion M the check loses 0.1 M. For a
register clocked a lead L ahead of the reference, with a path delay d from
the pin, a hold time t and the 8 ps hold uncertainty, the slack is

    slack = 1.05 L - 0.1 M + d - t - 8

With M = 353 ps at FF, each input needs about 47 - 1.05 L ps of path delay.
The lead at FF is what pays: a picosecond of hold delay at FF costs 1.6 to
2.9 ps at SS, by threshold voltage, on paths that have 333 ps (east) or
270 ps (west) of budget outside. A lead at SS costs the inputs' setup the
same amount.

The rest of the ingress follows the west registers. Led alone, the skid
registers fed the lanes' filter registers across the two trees, whose short
paths then lost the common path's credit and took over 1,900 hold buffers,
and the arbiters' grants into the lanes lost the lead from their setup
(-46 ps at global route). With the whole ingress led, the paths that cross
are the ingress to the spine stations and the controllers' inputs to the
ingress, which are long.

A lead does not keep its size across corners. Each part of a clock path
speeds up from SS to FF by its own factor k: the top's tree runs on long
wires, whose delay the one set of extraction rules keeps equal at both
corners, while a group's feed (tap, delay buffers, the group's buffer and
its short tree) is mostly cell delay. With D_i the parts of the group's path
at SS and k_tree the factor of the tree's path, the lead at FF is

    L_FF = k_tree L_SS + sum over i of (k_tree - k_i) D_i

In release 3.1 the west group's feed was a ``BUFx4`` tap and RVT delay
buffers, and the group ran 36.9 ps ahead of the mean at FF against 10.5 ps
at SS. Its third of the top's registers pulled the mean early at FF, so the
east skid registers lay 19.6 ps after it and their inputs carried about
48 ps of hold delay at FF. The tap and delay buffers are now LVT and the tap
drives its wire hard, and the east lanes are led from nodes near them. The
arrivals of the release layout (its final database, on the flow's
extraction), without derates, about the mean of the top's registers:

=============================== ================ ================
registers                       SS               FF
=============================== ================ ================
west skid registers             +2.3 ps          -10.9 ps
east lanes' registers           -5.4 to -23.0 ps -5.2 to +1.6 ps
egress queues                   +5.2 ps          +9.3 ps
spine stations                  -14.8 ps         -3.3 ps
=============================== ================ ================

Sign-off takes all 1,392 port registers of the top about one mean, with a
limit of 33.3 ps (5% of the period), and reads 21.4 ps at SS and 13.3 ps at
FF. The plan's budget of 30 ps is per interface, each interface's port
registers about their own mean, which ``make interface-spread`` holds from
flat timing.

The flow repairs hold to a 14 ps margin. The inputs' hold counts from the
register nearest the mean at FF, which is sign-off's reference at that
corner, and is repaired to 11.5 ps. The constraints, read with both corners
loaded, take the register whose larger offset over the corners is least,
in the release layout a register of an egress queue (the hand-off
constraints name it).

The costs of the leads:

- The ingress's paths into the rest of the top hold at FF the west group's
  lead at FF, about 11 ps, and the 16 ``in_ready`` outputs take hold
  buffers for it.
- Each lane's registers are clocked 5.4 to 23.0 ps ahead of the mean at SS,
  and the egress queues that feed them 5.2 ps after it, which their setup
  pays.
- Scan hops between two trees keep no common path below the trees' split.
  The ECO raises such a hop's hold at a clock driver of one of its
  registers where it stands under 3 ps; in the release layout it did so for
  four hops.
- The west group lies at the mean at SS (+2.3 ps), so the west inputs' hold
  at SS and TT is thin, and thinner again against the hand-off reference.
  The repair on the global routes takes them 30 ps past the inputs' margin,
  and the ECO's hold step times both references.

The stations' registers behind the partitions' outputs were led 20 ps as
well while the west lead was worked out, on a group whose tree spans the
spine. No node of the top's tree brought it to its lead, and fed from the
clock pin it kept no common clock path with the rest of the top, so the
stations stay on the top's tree.

Clock gates are integrated clock-gating cells behind the ``clock_gate``
wrapper, with the test enable tied to ``scan_en`` so that every gated flop
shifts in mode ``shift``. There is one gate for each pending-buffer entry and
one for each other wide register with an enable.

Resets
~~~~~~

``rst_n`` is synchronized in the top by a two-stage synchronizer and sent
through registered stages to every level as a synchronous reset. The top's
own core logic uses a reset delayed by the same number of stages as the
partitions, counting the partition's own input register, so no level leaves
reset before another. A register that takes a reset is on the ungated clock,
or its clock gate's enable includes the reset.

The ring reset path is described under "Ring reset chain". What each reset
does at the ports is specified in "Tucana-FBB interface", section "Resets".

Scan
----

Scan uses full-scan chains of at most 1,000 flops. Every chain is fixed with
at least 10% spare, so it holds at most 900 flops when its count is set, and
a domain with F flops gets ceil(F / 900) chains. Chains are kept apart by
clock domain, so the core and ring flops of each level are on separate
chains, and the ring chain is the last of each level. The flops are swapped
for scan flops after the floorplan and stitched by location after a first
global placement.

=========== ============ ======== ============== ======== ==========================
level       clock        flops    F / 900        chains   flops a chain
=========== ============ ======== ============== ======== ==========================
partition   ``clk``      8,373    9.30           10       nine of 838 and one of 831
partition   ``ring_clk`` 559      0.62           1        559
top         ``clk``      9,764    10.85          11       ten of 888 and one of 884
top         ``ring_clk`` 238      0.26           1        238
=========== ============ ======== ============== ======== ==========================

``fbb_pkg::PART_SCAN_CHAINS`` is therefore 11 and ``TOP_SCAN_CHAINS`` is 12,
and the top has 12 + 8 x 11 = 100 chains. The longest chains, of 838 flops in
the partition and 888 in the top, leave 16% and 11% of the 1,000-flop limit
spare. The flop counts are those of the netlists at E = 15, and the chain
lengths those of the layouts built at commit 0138822.

The partition declares ``scan_en``, ``scan_in`` and ``scan_out`` of
``fbb_pkg::PART_SCAN_CHAINS`` bits in its RTL, with ``scan_out`` tied to zero
until insertion. At the top, bits
``TOP_SCAN_CHAINS + PART_SCAN_CHAINS * p + i`` of ``scan_in`` and
``scan_out`` connect to chain i of ``u_bank_<p>``, and bits 0 to
``TOP_SCAN_CHAINS - 1`` are the top's own chains. All scan pins are on the
south edge.

Spare cells
-----------

Both levels carry spare cells, so that a late change of function can be made
by a metal-only ECO once the base layers are fixed. The spares come in
groups of one fixed mix, spread over the logic of each level, and every spare
input is tied low through a tie cell of its group. An ECO takes a spare by
cutting its inputs from the tie net and wiring it in on the metal layers.

Group
~~~~~

The mix follows the kinds of late change that this design's logic would
need. A change of a condition adds an enable to a valid, a credit or a write
enable. A change of an address or ID rule adds a compare of a field against a
constant or a register. A counter or a limit gains a bit. The phase
controller or a sub-bank controller decodes one more state. A pipeline or
a status register gains a register bit. Inverters and buffers set polarity
and drive for all of these.

============ ============== ===== ============ ========================================================
name         cell           count area (um2)   use
============ ============== ===== ============ ========================================================
register     SDFHx1 (RVT)   2     0.729        a register bit, the design's own register
select       AO22x1         2     0.262        a load enable or a next-state select ahead of a register
and2         AND2x2         2     0.175        an enable
or2          OR2x2          2     0.175        an enable
nand2        NAND2x1        2     0.175        an enable, a decode
nor2         NOR2x1         2     0.175        an enable, a decode
xnor2        XNOR2x2        4     0.642        a compare, one bit a cell
and4         AND4x1         1     0.102        the reduction of a compare
xor2         XOR2x2         1     0.160        a count bit's sum, a parity
adder        FAx1           1     0.204        a count or an add bit with carry
and3         AND3x1         2     0.175        a state decode
ao21         AO21x1         1     0.087        a state decode
oa21         OA21x2         1     0.102        a state decode
aoi21        AOI21x1        1     0.117        a state decode
oai21        OAI21x1        1     0.117        a state decode
ao32         AO32x1         1     0.117        a state decode, the design's most used complex gate
inverter     INVx1          4     0.175        polarity
inverter_x2  INVx2          1     0.058        polarity with drive
buffer       BUFx2          1     0.073        drive
buffer_x4    BUFx4          1     0.102        drive of a long ECO net
tie          TIELOx1        4     0.175        the group's tie nets, about eight cells each
============ ============== ===== ============ ========================================================

A group holds 31 gates, 2 registers and 4 tie cells, 37 cells in 4.097 um2.
Every cell is RVT, the flavor of most of the logic. None of the gates is on
the placement's list of barred cells, where the scan register stands only so
that repair never adds one. The change that the spares are planned for
is up to about 40 gates and 4 registers in either level. The two groups
nearest to a change hold 62 gates and 4 registers. The nearest lies within
the reach below and the second within twice the reach, which the check holds
at every logic cell. Two groups compare a field of 10 bits. A wider compare,
such as the filter window's 13-bit field, draws on a third group, which no
check holds.

Count and reach
~~~~~~~~~~~~~~~

The spares must take at least 1.5% of each level's standard-cell area, so
the spare area S against the rest A must meet S / (A + S) >= 0.015, which is
S >= 0.01523 A. The partition's standard-cell area was 5,809.7 um2 in release
1.1 and the top's 9,116.4 um2, which needs 22 and 34 groups. The reach asks
for more: every row in use must lie within reach of a group (below), which
takes 26 groups in the partition and 66 at the top. The partition's count
leaves two groups over its cover, so that a small change of the placement
still fits. The top's count is set by the share of its regions (below).

========= =========== ================ ====== ========== ===== ===== ===============
level     cell area   least spare area groups spare area share reach groups to cover
========= =========== ================ ====== ========== ===== ===== ===============
partition 5,809.7 um2 88.5 um2, 22     28     114.7 um2  1.94% 25 um 26
top       9,116.4 um2 138.8 um2, 34    76     311.4 um2  3.30% 40 um 66
========= =========== ================ ====== ========== ===== ===== ===============

Every placed logic cell must lie within the reach of a group, as the
Manhattan distance between its centre and the group's centre (the centroid
of the group's cells). With the platform's signal wire estimate of 32 ohm
and 0.173 fF a micron, an ECO wire of 25 um adds 0.8 kohm and 4.3 fF (about
2 ps of its own Elmore delay) and one of 40 um 1.3 kohm and 6.9 fF (about
4.5 ps), so the spare's gate and its load, not the distance, set the
change's delay. The partition's reach is a fifth of its core's side. The
top's reach spans its west band (45.2 um) and its spine (30.24 um) across.

Placement
~~~~~~~~~

A stage of the flow places the groups after scan stitching and ahead of
detailed placement, at both levels. It covers every row in use and not only
the logic placed so far, because the repairs after it put buffers into rows
that held no logic at that point (slew buffers in the west band and the
south strip at the top, hold buffers beside the SRAMs' input pins in the
partition). The rows are cut into bins of a tenth of the reach, and group
sites are chosen so that every bin lies within 85% of the reach of one, by a
greedy cover that a swap search then shortens. The remaining 15% is left for
the group's own width and for legalization. A site in a bin with logic is
moved onto the logic cell nearest the bin's centre, and no row runs inside a
partition or an SRAM's halo, so no group lands there.

The groups beyond the cover are placed by logic. The top is divided into
regions by the bounding boxes of its placed partitions: the west band lies
west of the partition columns, the east band east of them, the spine between
the two rows, the channels between the columns and the south strip below the
south row. A logic cell counts in the region of its centre and a group in
the region of its centroid. Each group beyond the cover goes to the region
whose share of the groups is the least against its share of the logic cells,
and there to the site that reaches the most logic cells with fewer than two
groups in reach (then three, and so on), at least half the cover reach from
every group placed. Every region's share of the level's spare area must be at
least half its share of the level's logic cells. The spare stage stops on a
region that misses this, and the spare check holds it after placement and on
the routed level. The partition has no bands and is one region, so its
groups beyond the cover still go where its logic is densest.

The cover alone follows the rows and not the logic. On the top's placement
at commit c3359bc it took 13
groups in the west band and 10 in the east band, which hold 36.8% and 44.0%
of the logic cells when the spares are placed. The count is set so that each
band still meets the rule with one group fewer, which allows for a group
that legalization or a small change of the placement moves across a
region's edge, or for a cover that needs one more group. With N groups the
west band then needs 0.184 N + 1 groups and the east band 0.220 N + 1. The
spine, channels and south strip hold more than twice their need from the
cover alone, so every group over the cover goes to a band, and the bands
hold 23 + (N - 66). At N = 75 they would need 15 and 18 and hold 32, and
N = 76 gives exactly 15 and 18. The bands' shares of the logic fall after
placement, as repair and the clock tree add buffers in the spine, so the
shares at the spare stage are the harder case. The routed top places the
groups as follows, where the least share is the half of the logic share that
the rule allows. The cover moves with the placement, and in release 1.2.1
the cover and the groups over it stand as follows:

=========== ====== =========== =========== =========== ===========
region      groups spare share logic cells logic share least share
=========== ====== =========== =========== =========== ===========
west band   16     21.1%       21,255      35.6%       17.8%
spine       14     18.4%       12,890      21.6%       10.8%
east band   18     23.7%       24,425      40.9%       20.4%
channels    15     19.7%       536         0.9%        0.4%
south strip 13     17.1%       653         1.1%        0.5%
=========== ====== =========== =========== =========== ===========

With 68 groups, the cover and two groups at the densest logic of the whole
level, the east band held 11 groups, 16.2% of the spare area against 41.3%
of the logic, under the 20.7% that the rule asks. The groups stand among the
sub-bank controllers, pending buffers, scanner, emitters and counters in the
partition, and along the west band, the spine stations and the east band at
the top. The top's channels and south strip hold few logic cells but take
their own groups, since no group outside them is within reach.

The cover runs in a single file along each band, and the groups over it
stand beside that file where the band's logic is densest. Every logic cell
has its second group within twice the reach, 61.9 um at the most at the top
and 42.1 um in the partition.

Cells are named ``spare_g<NN>_<name>_<i>``, with the group NN from 00 and
the name from the table (``spare_g07_nand2_1``), and the tie nets
``spare_g<NN>_tie_<i>_net``, so that a query on the name finds every spare
and its group. Gates, tie cells and tie nets are marked dont_touch as they
are placed, so no repair, ECO swap or fill step removes, resizes or
reconnects them.

The spare registers' clock pins are tied in their group until the tree is
built. The repair stage after the tree then moves each one to the ungated
``clk`` leaf
net that clocks the design register nearest to it, the led group's leaves
included, as long as that register lies within 10 um in the partition or 20
um at the top. An ECO that uses such a spare adds no sink to the tree, and
its clock arrives with that leaf's other registers. The leaf gains one pin
and at most that wire, about 3.5 fF at 20 um, against its load of about 25
registers. A spare register with no design register that near (in the top's
channels and south strip, where repair buffers but no registers are placed)
keeps its clock pin tied in its group, and an ECO that uses it brings the
clock by metal from the nearest leaf, whose arrival the longer wire delays.
The count of each kind is given in the inventory of spares. Hung on the
``clk`` net ahead of the tree instead, the 56 spare registers of the
partition were sinks of the tree builder, which drew the tree out to their
sites: the partition's mean insertion rose from 290.3 to 319.5 ps and its
spread from 21.6 to 31.1 ps. Hung on the nearest leaf at any distance, they
loaded leaves with wires of up to 179 um and made some design registers up to
56 ps late. The registers are marked dont_touch once their clock pins are
connected, so that no later repair moves them. In release 1.2 (commit
b9e5382) the clock pins were left open until the tree, which early sign-off
of the placed layouts fails as registers without a clock. The tie came after
that release, and release 1.2.1 is the first signed off with it. They have no reset,
since the design resets synchronously through its logic. A change on
``ring_clk`` moves a spare register's clock pin by metal to a ``ring_clk``
leaf, which adds that leaf one sink on a clock with ample slack.

The spares are not on the scan chains. They are placed after the chains are
stitched, so the chains keep the order and lengths given under "Scan". A
spare register that an ECO puts to use is therefore not scanned. For a
change of up to 4 registers that leaves 4 of the level's 8,932 or 10,002
flops off the chains, and the ECO can link the register into the nearest
chain by metal (the chain's net into its SI, its QN onward and its SE onto
``scan_en``) where the coverage needs it. The chain then inverts once more
through the register's QN.

Floorplan
---------

The sizes below are derived from the layout settings and agree with the
layouts built at commit 0138822.

Top
~~~

The top's die is 659.988 x 319.680 um, wide from west to east, and is fixed
at RTL freeze. Its area of 210,985 um2 is within the specification's
211,000 um2. The partitions stand in four columns and two rows with the
spine between the rows. Column c holds ``u_bank_<c>`` in the south row, placed
R0, and ``u_bank_<7-c>`` in the north row, placed MX, so that every
partition's pin edge faces the spine.

================ ====================================================================================
region           contents
================ ====================================================================================
west band        west port registers, filters, arbiters, crossbar and ingress credit counters
spine            one ingress, egress, control and reset station for each column, and the clock trunk
east band        egress queues, merge, base adders, east output registers and skid buffers
south edge       ring and scan pins, and the ring entry and exit of the top node
================ ====================================================================================

The settings give the least widths of the bands (west 40 um, east 30 um)
and of the spine (30 um), and the widest channel between columns (12 um).
The columns stand a whole number of sites and M5 tracks apart, so that every
partition's pins fall on their tracks, and the width that they leave goes
half to each band. The north row is flush with the top of the core, and the south row lies
a whole number of row pairs below the spine.

========================== ==================================================== ==============================
quantity                   derivation                                           result
========================== ==================================================== ==============================
die                        12,182 sites of 0.054 um and 1,176 rows of 0.27 um,  659.988 x 319.680 um
                           with a 1.08 um margin on each side
core                       657.828 x 317.520 um                                 208,874 um2
column pitch               341 x 0.432 um, the least common multiple of the     147.312 um
                           0.054 um site and the 0.048 um M5 track, the most
                           within 135.486 + 12
channels                   147.312 - 135.486                                    11.826 um
columns                    4 x 135.486 + 3 x 11.826                             577.422 um
bands                      657.828 - 577.422 - 40 - 30 = 10.406, half to each    west 45.2 um, east 35.2 um
spine                      30 um rounded up to the row pairs of the south row   30.24 um
south strip                317.52 - 2 x 135.54 - 30.24                          16.20 um
aspect ratio               659.988 / 319.680                                    2.06
partition share of area    8 x 18,364 / 210,985                                 70%
utilization                top cells, partitions and taps over the core         74.4% placed, 75% routed
halo                       rows cut around each partition                       2.16 um
taps                       in every row                                         every 25 um, 13,582 cells
west edge pins             2 + 16 + 16 + 512 on 317.5 um of M4                   546, 0.58 um a pin
east edge pins             8 + 8 + 256 on 317.5 um of M4                         272, 1.17 um a pin
south edge pins            2 + 2 x 43 + 1 + 2 x 100 on 660 um of M5              289, 2.3 um a pin
spine, worst cut           6 x 72 + 2 x 36 signal wires                         504 wires
spine, tracks              30.24 um of M4 (48 nm) and M6 (64 nm)                630 + 472 = 1,102
========================== ==================================================== ==============================

The 16.2 um strip below the south row holds the ring and scan routing along
the south edge. The 2.16 um halos leave 7.5 um of rows in each channel,
25.9 um in the spine, 43.0 um in the west band and 33.0 um in the east band.
The spine, its stations and the bands are not capped.

The west and east lanes are spread over the core's height from south to
north, one lane to an equal share. On the south edge, the ring ports,
``scan_en`` and the top's ring chain take the west 6% (39.6 um), which is
91 pins at 0.42 um. The 44 scan pins of the two partitions of a column stand
below that column. The top's 11 core chains are each stitched from a band of
the die, ordered from west to east, and take equal shares of the rest of the
edge in the same order. The north edge has no pins.

The worst cut through the spine is between columns 2 and 3. The egress buses
of the six partitions west of it (72 wires each, credits included) and the
ingress buses of the two partitions of column 3 (36 wires each) cross it.
These 504 wires use less than half of the 1,102 horizontal tracks of M4 and
M6 over the spine's 30.24 um, and M6 over the partitions adds more.

The top routes signals on M2 to M7 and its clocks on M4 to M7, and only M6
and M7 cross the partitions. M8 and M9 carry only the supply, as described
under "Power grid". The ingress slot buses run point to point from the west
crossbar to the stations on M6 and M7.

Partition
~~~~~~~~~

The partition's die is 135.486 x 135.540 um, and its area of 18,364 um2 is
within the specification's 18,400 um2. In the partition's own orientation the
spine edge is north, and every signal pin is on that edge. From west to east
the edge holds the ring inputs, the scan inputs, ingress and control, the
clock at the middle, egress and status, the scan outputs and the ring
outputs, so ingress is on the west half and egress on the east half. Every
pin keeps 0.072 um clear of the M5 supply straps.

A strip of about 15 um along the pin edge holds the port registers, the input
FIFO, the steering, the emitters and egress stage, the ring node and the
control. Below it stand four sub-bank slices from west to east. The upper
part of a slice, about 30 um deep, holds that sub-bank's queue and
pending-word buffer. Below it the slice's next SRAM stands above its visited
SRAM, with a logic column on the SRAMs' pin edge that holds the eviction
register, the SRAM input and output registers and the scanner lane. The SRAM
pins are on the macro's west edge, so the slices are mirrored in pairs. From
west to east the order is logic 0, SRAMs 0, SRAMs 1, logic 1, logic 2, SRAMs
2, SRAMs 3, logic 3, and every pin edge faces logic. The SRAMs are not rotated,
so their M4 pins keep horizontal access.

The core is the larger of two sizes. The cells of the netlist at E = 15 with
the area that the scan swap adds, and the SRAMs, need a square of 132.5 um at
62% utilization. The column of pin strip, queue band and two stacked SRAMs
with their halos needs 133.32 um, which sets the core.

========================== ================================================ ==============================
quantity                   derivation                                       result
========================== ================================================ ==============================
cells at 62%               (4,621 + 651 + 5,618) / 0.62                     17,564 um2, 132.5 um square
SRAM column                15 + 30 + 2 x 42 + 2.16 + 2 x 1.08               133.32 um
core                       2,469 sites and 494 rows                         133.326 x 133.380 um, 17,783 um2
die                        core and a 1.08 um margin on each side           135.486 x 135.540 um, 18,364 um2
starting utilization       (4,621 + 651 + 5,618) / 17,783                   61.2%
utilization                placed, after the clock tree, routed             62.7%, 64%, 65%
SRAM                       16.72 x 42                                       702.24 um2
SRAM area                  8 x 702.24                                       5,618 um2, 32% of the core
slice width                133.326 / 4                                      33.33 um
logic column width         33.33 - 16.72 - 0.54 / 2                         16.34 um
SRAM pair                  2 x 16.72 + 0.54                                 33.98 um
halo and stack gap         around each SRAM, and between stacked SRAMs      1.08 um and 2.16 um
hold buffer room           soft blockage on each SRAM's pin edge            5 um wide
taps                       in every row                                     every 25 um, 2,884 cells
signal pins                4 + 2 x 43 + 23 + 36 + 72 + 4 + 2                227 on 135.5 um, 0.60 um a pin
========================== ================================================ ==============================

The four clock and reset pins, the 86 ring pins, the 23 scan pins (enable and
11 chains in and out), ingress, egress, control and status make up the
227 signal pins. The 0.06 um that the 494 rows leave above the SRAM column is
rounding to row pairs. The queue and the pending buffer sit above the SRAM
column rather than beside it, because at E = 20 the logic column would
otherwise need about 1,000 um2 of cells in 15 x 90 um, which is 74% before
buffers and taps, while the pin strip stayed nearly empty.

The partition routes signals on M2 to M5 and its clock on M4 and M5. Its
supply pins are M5 straps, which the top meets from M6.

Power grid
~~~~~~~~~~

The supply enters on the top's M9 straps, which are the die's supply pins,
and reaches a partition's cells through the partition's own M5 straps, which
the top's M6 straps cross. VDD and VSS each have one strap of the given
width in every pitch.

=========== ======= ============ =========== ====================================================
level       layer   width um     pitch um    use
=========== ======= ============ =========== ====================================================
top         M1, M2  0.018        0.54        rails of the top's rows
top         M5      0.12         5.4         upright straps over the top's own rows
top         M6      0.288        10.8        across the die, joined to each partition's M5 straps
top         M6      0.288        0.72        bands over each partition's middle row and edges
top         M7      0.544        10.8        across the die
top         M8      1.8          10.8        across the die
top         M9      1.8          10.8        across the die, the supply pins
partition   M1, M2  0.018        0.54        rails
partition   M5      0.12         5.4         supply pins, VDD and VSS 0.072 um apart
=========== ======= ============ =========== ====================================================

Rows that an SRAM halo or the core's east edge cuts can end up to 3.9 um
past the partition's last strap, and their rails are then fed from one end.
The partition's grid stage adds a ``VSS`` and ``VDD`` pair one strap width
inside every row end that lies more than half a pitch from a strap of either
net, over the cut rows only, and fails when a rail ends more than half a
pitch from its last via to the straps. Three such pairs stand in the
partition, at the east end of the rows west of slice 0, at the west end of
the middle column and at the core's east edge. An SRAM clock buffer stands
at the first of these row ends, and two tree buffers stood there in release
1.2, which drew the partition's static drop on ``VDD`` to 0.59%.

The top's M5 straps start a quarter pitch from the edge of the core and its
regular M6 straps 1.98 um from it. The top's rails and M5 straps stop
2.16 um from each partition. The SRAMs' M4 supply stripes meet the
partition's M5 straps that cross them. The V6 and V8 arrays of the top are
cut at a pitch of 0.078 and 0.114 um, because the generated arrays put their
cuts closer than the rule deck allows.

The grid is sized for the top's share of the static drop, 1.4% of the 0.7 V
supply, which is 9.8 mV on each rail. With every M9 strap taken as an ideal
source, the drop lies below M9. A strap set of coverage f (width over
pitch), fed every P um by the layer above, drops about J rho P^2 / 8f at a
current density J. Each partition draws 47.8 mW on 18,364 um2, which is
3.7 uA/um2 at 0.7 V, and M7 and M8 are taken at 0.4 ohm a square.

======== ========= ================================ ========== ================================ ==========
layer    fed by    first grid, P and f              drop       grid now, P and f                drop
======== ========= ================================ ========== ================================ ==========
M8       M9        40 um, 1.6 / 40 = 0.040          7.4 mV     10.8 um, 1.8 / 10.8 = 0.167      0.13 mV
M7       M8        40 um, 0.544 / 21.6 = 0.025      11.8 mV    10.8 um, 0.544 / 10.8 = 0.050    0.43 mV
======== ========= ================================ ========== ================================ ==========

That estimate holds for a current drawn evenly over a partition. The static
IR check of sign-off puts a hardened block's current on the middles of its
supply pin shapes instead. Each partition strap is one long pin shape with a
short stub at either end, so more than half of a partition's 68 mA enters the
top's grid along its middle row and about a fifth along each edge. There the
two V5 cuts of each strap crossing (5.9 ohms) and the M6 strap between M7
straps dominate. The M6 bands at the least pitch put several VDD and VSS
straps within about 1.4 um of each of those rows, and no band strap sits
0.072 um from a regular strap of the other net. The top's own cells draw up
to about 10 uA/um2 under the clock tree's leaf buffers, whose current runs
along the rails to the nearest M5 strap, so the top's M5 pitch is 5.4 um.

In the release run of commit 713f4a6 the top's static drop is 1.03% on VDD
(7.22 mV at ``u_bank_6``) and 0.84% on VSS (5.90 mV at ``u_bank_1``) against
1.4%, and the partition's is 0.39% on VDD and 0.36% on VSS against 0.6%.
Added per rail across the two levels, the drop is 1.42% on VDD and 1.20% on
VSS against 2%. The grid that reaches these figures is the one of the run
record "Top grid closed for static IR".

Power
-----

Power is judged at TT on the bench's workload run, with the clock at its
signed-off period. Each SRAM is allowed a fixed 1.5 mW for its array, which
is 12 mW a partition and 96 mW for the design. Everything else is the
design's own power, and the SRAM's view adds to it the energy of its pins.

The view charges 1.345 pJ to every edge of the SRAM's clock pin, whether the
chip enable is high or not, which is 2 x 1.345 pJ x 1.35 GHz = 3.63 mW for
an SRAM clocked in every cycle at 1.35 GHz and 4.04 mW at 1.5 GHz. That was 29.1 of the partition's 35.8 mW
outside the allowance in release 1.2.1. An edge with the chip enable low
does nothing in the SRAM, so each SRAM stands behind a clock gate of its own
(``u_clock_gate`` in ``sram_256x64``) whose enable is the chip enable. The
gate passes the edge of every cycle that reads or writes and no other, and
its test enable is ``scan_en``, as for every other gate. Contents and read
data are the same as with the free-running clock.

The workload enables a next SRAM in 38% of its cycles, for the write-backs
of the pending buffers and the steps of the clear and sweep walks, and a
visited SRAM in 20%, for the walks' steps. The clock pins then draw
4 x (0.38 + 0.20) x 3.63 = 8.4 mW a partition instead of 29.1 mW.

The view is the kit's abstract SRAM, with one typical corner and one flat
energy for each clock edge whatever the enable, so every figure of this
section is an estimate from that view. The saving is as large as the energy
that a real macro spends on an edge with its enable low, and must be judged
again with the real macro's Liberty. Outside the SRAMs the change saves
about 0.25 mW a partition, in the clock tree.

============================ ============= ================= ===============
partition, mW at TT          release 1.2.1 gated SRAM clocks source
============================ ============= ================= ===============
SRAMs' pins and leakage      30.15         9.63              power breakdown
clock tree                   2.19          1.94              power breakdown
clock gates                  0.05          0.06              power breakdown
registers                    2.89          2.87              power breakdown
hold buffers and other logic 0.53          0.53              power breakdown
total, allowance included    47.82         27.04             sign-off power
============================ ============= ================= ===============

In the partition no other item of the breakdown reaches the 3.6 mW (10% of
the partition's own power) that a second change would have to recover. The
registers behind the existing gates open in 0.01 to 9% of the cycles, and the
clock tree and the hold buffers draw 2.2 mW together. At the top, 10% of the
design's own power is 30.7 mW, more than the 20.2 mW that the top's own
cells draw in all, so the top's target rests on the partitions.

The gate's output drives an SRAM clock pin of 25 fF too slowly (about
330 ps of slew at SS from ICGx1), so the gate feeds the SRAM's clock buffer
and stands beside it. The gate is hung on the tree where the buffer was, at
the node within 160 ps ahead of the pin's aim that brings the SRAM's clock
pin closest to 24 ps ahead of the mean of its driving flops. Gate and buffer
take about 90 ps at SS, and the routed pins lead their flops by 15.9 to
29.3 ps (design review X1). The gate's enable has
the setup of an ICG against a clock that arrives about 90 ps before the
SRAM's, and comes from a register of the sub-bank's controller through two
or three inverters, so it has some 290 ps of slack at SS.

Budgets
-------

=========================== ============================================================= ==========================================
item                        budget                                                        reference
=========================== ============================================================= ==========================================
ingress latency             7 cycles                                                      ingress edge table
egress latency              5 cycles                                                      egress edge table
setup                       SS, 0.63 V, 100 C, 5% OCV, 22 ps uncertainty
hold                        SS and FF, 5% OCV, 8 ps uncertainty
west ports                  270 ps outside the block, ``in_ready`` included               mean clock arrival at the level's registers
east ports                  333 ps outside the block, ``out_ready`` included              mean clock arrival at the level's registers
ring ports                  2.25 ns                                                       mean clock arrival at the level's registers
partition core ports        400 ps outside and 267 ps inside                              60% top and 40% partition of 666.7 ps
partition ring ports        3.0 ns outside and 2.0 ns inside                              60% top and 40% partition of 5 ns
inter-partition hold        fixed on the top's side                                       flat extracted timing at SS and FF
static IR drop              0.6% in the partition and 1.4% in the top, of 2% per rail     1.5 mW per SRAM
hold buffers                under 7% of cell area at each level
threshold voltage           SLVT at most 32% of cells, LVT free
=========================== ============================================================= ==========================================

Every port delay, at both levels, counts from the mean clock arrival over
all rising-edge registers of its clock at that level, SRAMs, partitions and
clock gates left out, as if the neighbor shared that insertion. Read from the
clock pin instead, a 333 ps east output delay would leave
666.7 - 333 - 22 = 312 ps after the pin's edge, while the port registers are
clocked about 570 ps after it, and every east output would fail. Counted from
the mean arrival, the east output register has 312 ps for its clock-to-output
delay and its wire to the pin, less its own distance from the mean, and a west
input has 666.7 - 270 - 22 = 375 ps from the pin to its register, less setup.
The port registers of each interface are clocked within 30 ps of their own
mean at every corner. The hand-off constraints name one register whose
arrival stands for the mean at every corner.

The partition's ports are registered on both sides. The cycle between a spine
station and a partition port register is split 60% to the top and 40% to the
partition, so the partition is constrained with 0.6 x 666.7 = 400 ps of input
and output delay on its core ports and keeps 267 ps for the path between its
pin and its port register. One set of budgets holds for all eight placements,
and flat timing across both levels checks it. Flat timing reads the top's
hand-off constraints, so its port budgets count from the same reference
register as the top's sign-off and the hand-off.

The static IR limit of 2% per rail is shared between the levels, since their
drops add, as 0.6% inside a partition and 1.4% at the top. The estimate uses
1.5 mW for each SRAM, which is 12 mW a partition and 96 mW for the 64 SRAMs.

Hold repair
~~~~~~~~~~~

Every west input of the top needs hold delay. The input budget's minimum
delay of 0 counts from the reference register's early arrival, while the skid
register behind each input is taken at its late arrival. With 5% OCV on
about 600 ps of insertion at SS and 390 ps at FF, each of the 1,088 registers
behind the west inputs needs 40 to 55 ps of hold delay at FF. Repaired with
buffers alone, each bit took about five, and the top held 12,199 hold
buffers, 10.14% of its cell area.

The top's hold repair therefore uses the delay cells ``HB1xp67`` to
``HB4xp67``, which give that delay in one or two cells. The flow bars them
everywhere else as weak drivers. The top's settings list them as
``hold_cells``, and the hold repair calls free them and bar them again
afterwards, so no other repair can place them. The partition repairs its
hold with buffers alone. The figures below come from the release run of
commit 713f4a6, and the comparison with buffers from the run record "Hold
repair with delay cells, and the flat reference".

=========== ==================================================== =========== =====================
level       hold repair                                          hold cells  share of cell area
=========== ==================================================== =========== =====================
partition   buffers                                              2,688       3.64%
top         2,476 delay cells ``HB1xp67`` to ``HB4xp67``, and    3,107       2.42%
            631 buffers
=========== ==================================================== =========== =====================

The top's share is under release 1.1's target of 4% and the limit of 7%.
In release 1.0 it was 6.37% (7,901 cells), before the ingress was led.

The top repairs hold to a margin of 14 ps, and its inputs to 11.5 ps
counted from the register nearest the mean at FF, which is sign-off's
reference at that corner (section "Registers clocked ahead of the mean").

On the top's global routes hold is repaired only where it misses the
margin. The router's hold repair otherwise pads the ends that meet the
margin narrowly, for the wires to come, and the global routes price the
top's tree above its routed wires, the long trunk most: they read the spine
stations about 34 ps later against the partitions' clock pins at FF than
routing does, so that padding there puts delay cells on the partitions'
outputs into the stations that their routed hold does not need, at up to
three times their FF delay in setup at SS (run record "Layout of the
partition outputs' hold"). Routing moves the inputs' hold too: it takes a
median of 28 ps at FF and 41 ps at SS from the west inputs, whose group
lands later against the reference than the global routes read (up to 54
and 72 ps at the lanes at the die's edges), and gives the east inputs 7 to
16 ps at FF. The repair on the global routes therefore takes the west
inputs and the scan inputs, which feed the ingress, 30 ps further than the
inputs' margin, and the east inputs 7 ps less. The tree stage's repair
keeps the padding.

The ECO times the inputs' hold with no margin from both that register and
the hand-off constraints' reference, the register nearest the mean over the
corners, which flat timing reads, so that its hold floors bound both
figures. Once its setup swaps are made, it raises each hold under 3 ps by
swaps too: the path's data cells to their slower twins first, then the
capture register's clock driver to its faster twin or the launch register's
to its slower one, where no other check falls under zero. In the release
layout one AO32 on a west input path went from LVT to RVT, and four leaf
buffers went to RVT: three of the top's tree ahead of scan hops into the
west group and east lane 3's ahead of a scan hop into lane 4.

Sign-off results
~~~~~~~~~~~~~~~~

The release run of commit b168e73 (release 3.3, 666.7 ps) signs off both
levels. The flat column comes from flat timing of the same run. The
partition is release 3.2's layout, the same DEF.

=========================== ==================== ====================== ==================
figure                      ``bank_partition``   ``frontier_builder``   flat, both levels
=========================== ==================== ====================== ==================
setup at SS                 +6.7 ps              +26.3 ps               +13.9 ps
hold at FF                  +9.4 ps              +3.3 ps                +3.3 ps
hold at SS                  +27.5 ps             +8.8 ps                +8.8 ps
hold at TT                  +18.8 ps             +7.7 ps
port registers about mean   11.1 ps at SS        21.4 ps at SS          24.8 ps (ring, SS)
clock slew at TT            59.1 ps              32.2 ps
SLVT, share of cells        one cell             3.83%
hold cells, share of area   2.68%                2.66%
cell area, spares included  5,890.3 um2          9,003.4 um2
power at TT                 28.74 mW             253.18 mW, all levels
=========================== ==================== ====================== ==================

The partition's worst setup paths at SS are its ``ing_offset`` inputs into
the input FIFO, which carry hold buffers for the inputs' hold at FF. The
top's are the east inputs ``out_ready`` into their lanes' skid registers
(section "Speed grade"). Flat timing's worst setup path, +13.9 ps against
its +15 ps target, is a pending entry's gate enable from the sub-bank
controller inside the partitions. The top's setup rests on the ECO for
67.2 ps in the flow's own timing: before it the egress merge's offset
registers, fed from a queue's available count, read -40.2 ps, and the
ECO's threshold-voltage swaps of logic and end registers reached +27.0 ps.
The partitions' outputs into the stations read -6.3 ps at worst before the
ECO (section "Hold repair").

Speed grade
-----------

Release 3.0 is the 1.5 GHz grade of the block, with ``clk`` at 666.7 ps.
Function, outline, partition master and placements, SRAMs, pins, layers,
latencies in cycles, throughput and scan are those of release 2.0, which
stays the 1.35 GHz part. Every port budget keeps its share of the period
(west 270 ps, east 333 ps, partition core ports 400 ps outside and 267 ps
inside), and the ring clock, its ports and scan shift are unchanged.

Release 2.0's routed design, timed at 666.7 ps with nothing else changed
(run record "Timing at 1.5 GHz"), misses setup at SS by 44.0 ps flat over
2,863 endpoints and meets hold at both corners. The classes fall in three
kinds.

=========================================== ========= ===================================== =======================================
class, flat at SS                           slack     what sets it                          fix
=========================================== ========= ===================================== =======================================
window filter, crossbar and arbiters        -43.8 ps  14 to 16 cells, over 90% cell delay   layout repair at the new period
egress queues and merge                     -44.0 ps  14 cells, a queue's pick across the    layout repair, then the top's ECO
                                                      band
scanner compaction, FIFO steering           -33.9 ps  12 to 15 cells                        layout repair
partition ports, both sides                 -43.5 ps  67 to 98 ps of OCV on separate trees  layout repair
SRAM read data into the scanner             -37.2 ps  SRAM access 240 ps, wire 151 ps,       layout repair; SRAM clock lead
                                                      SRAM clock late
pending-buffer and word-queue gate enables  -3.8 ps   gate clocked 148 ps before its         layout repair
                                                      launching register
east inputs (``out_ready``)                 -13.6 ps  75 ps between the reference and the    below
                                                      skid registers, hold delay
west inputs and skid registers              -23.0 ps  hold delay, 194 ps of 605 ps           layout repair
=========================================== ========= ===================================== =======================================

The logic classes were sized for 740.7 ps and need no new structure: the
layout flow run at the new period repairs them by sizing and buffering, and
the partition meets setup once its word queue gates, whose enables come
from SRAM read data, take their ``ICGx4`` twin (section "Clock tree"). No register stage was added or moved, since the
latencies of 7 and 5 cycles, the drain bound and the 512-cycle walk are
counted by the level controller and the testbench.

East inputs
~~~~~~~~~~~

An east input's budget counts from the reference register, the top's
register nearest the mean arrival, and its skid registers are captured on
their own branch. No part of the reference's clock path is common with the
skid register's for the analysis, so the 5% derates act on the whole
insertion. In the top rebuilt at 666.7 ps, with the worst lanes' paths:

=============================================== ========= =========
gap between reference and skid register         SS, setup FF, hold
=============================================== ========= =========
reference, launch                               590.1 ps  320.7 ps
skid register, capture                          507.0 ps  373.7 ps
OCV on the tree both share, to its last node    54.0 ps   33.7 ps
the branches from that node                     29.1 ps   19.3 ps
=============================================== ========= =========

At SS the skid register is captured 83.1 ps before the reference launches,
and at FF 53.0 ps after it. The branches differ as the release 2.0 record
found (the skid branch is early at SS and late at FF), but two thirds of
the gap at both corners is the derate on the shared tree, which no branch
can remove. The path is left 666.7 - 333 - 22 - 23.4 - 83.1 = 205.2 ps at
SS, and its logic takes 177 ps. At FF it needs 53.0 + 8 + 6.7 = 67.7 ps of
delay for sign-off and 15 ps more for the flow's margins, while its logic
gives 57.7 ps, so 10 to 25 ps of hold delay must stand on paths that have
28 ps to spare at SS.

The repair puts that delay in buffers whose delay grows from FF to SS by a
factor that depends on their threshold voltage (the derates counted):

================= ========= ========= ======
hold cell         SS, late  FF, early ratio
================= ========= ========= ======
``BUFx2``, RVT    30.4 ps   10.5 ps   2.9
``HB1xp67``, LVT  20.7 ps   10.8 ps   1.9
``BUFx3``, SLVT   14.3 ps   8.8 ps    1.6
================= ========= ========= ======

Lane 2's setup path at SS carried 81.6 ps of hold cells (two RVT
``BUFx2`` on the trunk and an LVT ``BUFx3`` before the fanout buffer), and
lane 1's hold path at FF 22.1 ps (two RVT ``BUFx2``, one on the trunk), and
the top read -55.3 ps before the ECO. In SLVT buffers, 22 ps at FF would
cost about 35 ps at SS. The ECO then swaps the path's logic to faster twins as far as
hold at FF allows.

The east lanes' registers therefore have a clock of their own. The
registers behind each lane's ``out_ready`` (its skid buffer's valid, ready
and main data registers and its emitted flag, 36 a lane) form a group led
16 ps at SS, hung from a node of the top's tree near the lane (section
"Registers clocked ahead of the mean"). The lead is what the east inputs'
hold at FF needs: in release 3.1 the skid registers lay 19.6 ps after the
mean at FF, since the west group pulled the mean early, and their paths
carried about 48 ps of hold delay at FF, about 140 ps at SS. In the release
layout the lanes lie -5.2 to +1.6 ps about the mean at FF and 5.4 to 23.0 ps
ahead of it at SS. The repair on the global routes takes their inputs 7 ps
short of the inputs' hold margin, since routing gives them 7 to 16 ps of
hold at FF (section "Hold repair"), and the ECO swaps the logic and then the
skid register itself to faster twins as far as hold at FF allows. Sign-off
reads +26.3 ps of setup at SS on these paths, the top's worst.

SRAM clock gates
~~~~~~~~~~~~~~~~

The SRAM read path depends on the SRAM's clock, which the tree stage aims
24 ps ahead of the mean of its driving flops. A gated SRAM's ICGx1 gate and
the buffer behind it take about 90 ps at SS, so the search for its feeding
node tries nodes up to 160 ps ahead of the pin's aim. In the release layout
the routed pins lead their flops by 15.9 to 29.3 ps at SS, between 5.3 ps
ahead of and 8.1 ps after the planned lead (design review X1).

Clock gates on late enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clock gate that drives its registers through a tree of its own is
clocked about 145 ps ahead of them, and its enable pays for that. The gates
whose enables come late take the twin ``ICGx4_ASAP7_75t_L`` before the tree
is built: the 16 word queue gates of each partition, whose enables come
from SRAM read data through the scanner's OR tree, and the top's 256 egress
queue gates, whose enables come from the spine stations across the die.
Neither kind of gate ends a worst path of the release layout: the
partition's worst setup paths at SS are its ``ing_offset`` inputs into the
input FIFO (+6.7 ps in sign-off, with hold buffers for the inputs' hold at
FF), and the top's are its east inputs.

Throughput
----------

The ingress target is 16 IDs a cycle when the IDs are spread over the 32
sub-banks in distinct words. The measured schedule has lane i carry an ID of
word 16k + i at cycle k. Word w goes to bank w mod 8 and sub-bank
floor(w / 8) mod 4, at row floor(w / 32). In cycle k, bank b therefore gets
words 16k + b and 16k + 8 + b, which fall in sub-banks 2k mod 4 and
(2k + 1) mod 4. Every bank takes exactly two lane heads a cycle, so every
lane is granted every cycle, and every sub-bank gets one ID every two cycles
in a new word. That matches the write-back rate of one eviction every two
cycles, the buffer's occupancy stays near E - 4, and the ingress credit loop
needs all 16 of its credits. The block sustains 16 IDs a cycle on this
schedule.

IDs of uniformly random distinct words give less, because a partition takes at
most two lane heads a cycle. If the 16 heads were drawn afresh every cycle,
the number of heads for one bank would be binomial with n = 16 and p = 1/8,
and the expected grants would be 8 x E[min(X, 2)] = 8 x (2 - 2 x 0.118 -
0.270) = 11.95 a cycle. A head that loses its grant stays at the head of its
lane and competes again for the same bank, which lowers the sustained rate to
about 11.4 IDs a cycle. The workload run prints both figures, and only the
scheduled one is held to the target.

Cycle bounds
------------

The tile's level controller ends each phase by counting cycles, so each phase
has a bound, given in "Tucana-FBB interface", section "Cycle bounds". The
derivations below count from the edge at which the phase is entered, with the
planned three control registers out and three status registers back.

Clear
~~~~~

================================================ ===========
step                                             cycles
================================================ ===========
``ctl_clear`` to the partition input register    3
clear walk, one row a cycle                      256
walk end to ``sts_walk_idle`` registered          1
status registers back to the phase controller    3
phase change                                     1
total                                            264
================================================ ===========

The bound of 300 cycles leaves about 36 cycles.

Drain
~~~~~

Drain lasts as long as the write-back of every ID that the block has taken.
A sub-bank writes back one entry every two cycles, so the drain time is
twice the number of write-backs left for the busiest sub-bank, plus about 6
cycles of control and status. The most IDs that can wait for one sub-bank, in
distinct words, are these:

============================================================ ==============
storage                                                      IDs
============================================================ ==============
lane storage ahead of the grant, 16 x (2 skid + 2 filter)     64
between grant and FIFO exit, bounded by the credits          16
sub-bank queue                                               4
pending-word buffer                                          E
eviction register                                            1
total                                                        85 + E
============================================================ ==============

With IDs spread over the sub-banks, the busiest sub-bank holds its buffer, its
queue and its share of the IDs in flight. That takes about
2 x (16 + 4 + 4) + 6 = 54 cycles at E = 16. With every ID in flight aimed at
distinct words of one sub-bank, the drain takes 2 x (85 + E) + 6 cycles, which
is 206 at E = 15. The bound of 220 cycles leaves 14 cycles. At E = 20 the
worst case would be 216 cycles, so a change of E needs the bound derived
again.

Sweep
~~~~~

============================================================ ===========
fixed step                                                   cycles
============================================================ ===========
``ctl_sweep`` to the partition input register                 3
sweep walk without pauses                                    512
last word through the word queue and one emitter, 64 bits    65
emitter register to the east output register, and skid        6
status registers back and phase change                        4
total                                                        590
============================================================ ===========

A walk pauses only when its word queue is full. A queue is full only when all
four emitters of its partition are busy, because a free emitter takes a word
from any queue. In a cycle with a pause the partition either emits four IDs,
or its emitters wait for egress credits because the east lanes are carrying
eight IDs. A partition can emit four IDs in at most ceil(N_p / 4) cycles, and
the east lanes can be full in at most ceil(N / 8) cycles, where N is the
number of IDs of the sweep and N_p those of partition p.

When one partition or one sub-bank holds the IDs, its emitters are the
limit and the pauses stay within ceil(N_p / 4). When the IDs are spread evenly
over the partitions, the east lanes are the limit and the pauses stay within
ceil(N / 8). The sweep then ends within about
590 + max(ceil(N / 8), max over p of ceil(N_p / 4)) cycles.

The round-robin merge gives each busy partition an equal share of the east
lanes, so a partition with many IDs beside seven busy ones emits only one ID a
cycle until the others finish. For example, with 65,536 IDs in partition 0 and
16,384 in each of the other seven, N / 8 is 22,528 and N_0 / 4 is 16,384.
The other partitions finish after 16,384 cycles at one ID a cycle each,
partition 0 has then sent 16,384 and needs 12,288 more cycles at four a
cycle, and the sweep takes about 28,700 cycles, more than the larger of the
two terms allows. The bound of "Tucana-FBB interface", section "Cycle bounds",
therefore adds the two terms, 700 + ceil(N / 8) + max over p of
ceil(N_p / 4), which covers this case and leaves about 110 cycles over the
fixed steps.

Known risks
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - risk
     - what addresses it
     - checked by
   * - The ingress slot buses cross nearly the die's width.
     - Point-to-point buses from the west crossbar, one station per column on M6 and M7, and the same stage count for every partition.
     - sign-off timing of the top, flat extracted timing
   * - SRAM clock pins and flops differ in insertion.
     - SRAM clock pins hang on the register tree 24 ps ahead of their driving flops, each behind a buffer of its own. From release 2.0 each is also behind its clock gate, and the search for its node reaches 160 ps ahead of the aim, so the pins land within 8.1 ps of it (design review X1).
     - sign-off hold, per-instance clock arrival table
   * - Spine stations and partition port registers fight hold at FF.
     - The top's tree is balanced to the partitions' internal latency, and hold is fixed on the top's side.
     - flat extracted timing at SS and FF, hold buffer share
   * - Every west input register needs 40 to 55 ps of hold delay at FF, and buffers alone take the top over 7% of cell area.
     - The top's hold repair uses delay cells, freed for the hold repair calls only. A delay cell that drives more than one pin gets a buffer behind it, since its slew slows the gates behind it at SS by more than its own delay, and hold is then repaired once more with buffers alone.
     - hold buffer share (``make cell-mix-top``), sign-off timing of the top
   * - The west and east inputs carry that hold delay in their setup paths, and at 666.7 ps an east input is the top's worst setup path at sign-off.
     - Each east lane's registers are led on a tree of their own, which takes most of the hold delay off their paths. Any rise of the 270 ps west or 333 ps east budget comes out of those paths' slack.
     - sign-off timing of the top, flat extracted timing
   * - The global routes price the top's tree above its routed wires, unequally by group, so hold repaired there lands elsewhere once routed, and the router's default padding of the ends that meet the margin puts delay cells on the partitions' outputs into the stations that their routed hold does not need.
     - The repair on the global routes pads no end that meets the margin, and repairs the west and scan inputs 30 ps further and the east inputs 7 ps less, by their measured moves. Estimates from the extraction rules read the routed arrivals within 4 ps, but the tree stage then fed five east lanes from the clock pin; they are not used (run record "Layout of the partition outputs' hold").
     - setup before the ECO (``make eco-touch-up``, row ``eco-touch-up``), sign-off timing of the top
   * - The router's repair buffers nets into and over the partitions against crosstalk, and these buffers stood in series on the egress's fanout nets. They are off on the top from the global routes on, and nothing in sign-off or in this project judges crosstalk.
     - The top's wires over the partitions run on M6 and M7 only, with the partitions' own signals on M2 to M5 under them.
     - not checked
   * - The merge loop is the partition's critical path.
     - One ID a cycle per sub-bank, rows and valid bits beside the comparators, a registered tail and a select after the compare.
     - sign-off timing of the partition
   * - The egress credit loop has no spare cycle.
     - The loop is kept at 8 cycles and no register is added to it.
     - ``test=bound``
   * - A drain of one sub-bank's traffic takes up to 206 cycles at E = 15.
     - The drain bound is 220 cycles, which covers 2 x (85 + 15) + 6. The first derivation counted three IDs a lane and gave 200 cycles.
     - ``test=bound``
   * - One heavy partition beside busy ones is slowed by the round-robin merge.
     - The sweep bound adds the east-lane term and the emitter term.
     - ``test=bound``
