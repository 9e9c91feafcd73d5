Tucana-FBB design review
========================

The plan was reviewed against the requirements before design work, by
working concrete cases through it step by step. Every finding below has a
failing case, and the plan was fixed for each. R1 to R9 come from the first
review of the plan and S1 to S5 from a second review of it. T1 comes from a
check of the interface document against the RTL. U1 to U6 come from the
review of release 1.1's changes, the egress packing moved into the partition
and the registers clocked ahead of the mean, which at review covered the
stations' registers behind the partitions' outputs as well. V1 to V7 come
from the review of release 1.2's changes, the spare cells of both levels and
the west interface led as one, which at review hung the spare registers on
the nearest ``clk`` leaf at any distance. W1 to W8 come from the review of
release 1.3's change, ``STATUS.dropped`` in the top's spare cells, its
mapping and its timing and crossing plan, on the routed ECO; W6 to W8 come
from a second review of the stage's route on M2 to M4, which traced every
touched net's wire to its pins in the ECO's database. X1 to X5 come from the review of release 2.0's power plan, the SRAMs' clock gates and their place on the clock tree. Y1 to Y8 come from the review of release 3.0's timing plan at 666.7 ps, the partition's ECO and the stand-in for the locked testbench's sweep-length check. Z1 to Z5 come from the review of the clock plan of release 3.2, the east lanes led on trees of their own, the west group's LVT feed, the inputs' hold counted from the fast corner's reference, and the ECO's register and clock-driver swaps. In release 3.0 the power goals stand in the locked limits, which closes X5. U6's fix is
replaced by the
specification's rule that the ``in_ready`` registers are led with their
interface. Every fix is part of "Tucana-FBB specification" and "Tucana-FBB
interface".

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two misses in consecutive cycles get the same pending-buffer entry, and the first word's bit is lost.
     - medium
     - Circular allocation at a tail register that already excludes the entry allocated in the current cycle.
     - ``test=r1``, ``test=coalesce``
   * - R2
     - A reset of one clock domain alone replays the last ring command.
     - high
     - Command register resets to nop, the core's edge detector follows the toggle without acting during either reset, and command writes are refused while the core is in reset.
     - ``test=reset``, ``test=ring_reset``
   * - R3
     - A command that arrives before its phase ends has no outcome.
     - high
     - One-entry holding register, command table for every phase, sweep ends only with the egress empty, sweep bound stated with ``out_ready`` high.
     - ``test=backpressure``, ``test=commands``
   * - R4
     - A ring reset released at equal depth everywhere cuts flits in flight.
     - medium
     - Ring reset synchronized once at the top node and passed node to node, one ring cycle a node.
     - ``test=ring_reset``
   * - R5
     - A clock-gated entry keeps its valid bit through a synchronous reset.
     - medium
     - Registers that take reset are on the ungated clock or have the reset in their gate's enable. Row and mask registers take no reset.
     - ``test=reset``, sign-off netlist runs
   * - R6
     - 16 IDs a cycle holds only for one input schedule.
     - medium
     - The measured workload is defined as that schedule. The random-spread rate is reported and not held to the target.
     - ``test=workload``
   * - R7
     - Port budgets read from the clock pin fail every east output and every partition output.
     - high
     - Every port delay counts from the mean clock arrival at the port registers. Port registers lie within 30 ps of their mean.
     - sign-off timing at both levels in both modes, flat extracted timing at SS and FF
   * - R8
     - Sub-bank logic columns overfilled while the pin strip stays nearly empty.
     - medium
     - Queue and pending buffer in the upper part of each slice, pin strip about 15 um deep.
     - placement run record in ``runs/``, ``scripts/check_floorplan.py``
   * - R9
     - Outline and chain count fixed before E and the scan swap.
     - medium
     - E set from the first synthesis, then a second synthesis, then outline and chains from that netlist with 10% spare.
     - synthesis run record in ``runs/``, ``scripts/check_floorplan.py``
   * - S1
     - A command that the top node refuses is performed and acknowledged by ``u_bank_0``.
     - high
     - A node that sees hop 0 always consumes the flit and forwards it with hop 15.
     - ``test=commands``, ``test=reset``
   * - S2
     - The core runs a pass with a wrong or torn pass base.
     - high
     - Order ``PASS_BASE``, clear, start. The top node captures ``PASS_BASE`` with the command and holds it while busy. The core loads its copy when the clear starts.
     - ``test=window``
   * - S3
     - A start or clear received in expand blocks the sweep command for ever.
     - high
     - Start and clear in expand are discarded and set ``STATUS.discarded``. Sweep always enters drain.
     - ``test=commands``
   * - S4
     - With one emitter per sub-bank, a sweep whose IDs are all in one sub-bank takes four times too long.
     - medium
     - Any free emitter takes a word from any sub-bank's word queue. The sweep bound counts four IDs a cycle per partition.
     - ``test=bound``
   * - S5
     - Two commands in consecutive ring cycles are both acknowledged, but only one can be held.
     - high
     - Busy is set by every accepted command write and cleared only when the core's holding register is free. Command writes are refused while busy.
     - ``test=commands``
   * - T1
     - Every west lane holds four IDs ahead of its grant, not three, so one sub-bank's drain can take 206 cycles against the drain bound of 200.
     - medium
     - The drain bound is 220 cycles, derived from four IDs a lane.
     - ``test=bound``, drain level
   * - U1
     - The tree script keys the led registers by their database names and looks them up by the timer's names, which differ in escaped brackets, so no led register is recognised, and the partitions' aim then adds delay ahead of the top's tree that widens every lead.
     - high
     - One name on both sides, the partitions aimed before the groups are led, and the stage stops when a group cannot reach its lead.
     - the tree stage's log of each run, sign-off clock check
   * - U2
     - With only the west registers moved 40 ps earlier, the mean of all 1,392 port registers moves 31 ps and the east port registers lie 40 ps from it, against 37 ps.
     - high
     - The west lead is 25 ps at SS. The stations' registers are no longer led.
     - sign-off clock check (port registers) at SS, TT and FF
   * - U3
     - The hold derivation takes the shortest west input path as 45 ps, about 30 ps more than the worst measured path, and leaves out the shift of the reference mean.
     - medium
     - The derivation now starts from the measured worst path and the reference register, and hold repair takes what the lead leaves.
     - sign-off hold at FF, ``make cell-mix-top``
   * - U4
     - Trees of their own from the clock pin share nothing with the top's tree, so every path between a led register and the rest loses the common path's credit, such as the skid buffer to the ingress filter (about -34 ps of hold at FF) and the stations' idle flag.
     - high
     - Each group's tree hangs from the node of the top's tree that brings it to its lead, through a tap buffer where the node is not beside the group's buffer, so that the upper levels stay common. The rest of the ingress is led with the west registers, so the short paths inside the ingress no longer cross. The paths that still cross get hold repair.
     - sign-off hold at SS and FF, ``make cell-mix-top``
   * - U5
     - The lead is set at SS only, and the groups' trees scale unlike the top's tree towards FF.
     - medium
     - The lead is set at SS and measured at FF. Sign-off's port register check and flat timing judge it at every corner.
     - sign-off clock check at FF, flat timing at FF
   * - U6
     - The ``in_ready`` registers are reached by ``in_valid``, so they would be led, and their output hold would lose the lead. Scan chains cross between led and other registers.
     - low
     - Registers that drive an output port stay on the top's tree. The crossing chain links are timed in functional mode and get hold repair.
     - sign-off hold, ``make scan-shift-top``
   * - V1
     - Spare registers far from any register of their leaf net (38 at the top more than 100 um off, 21 on the reset controller's leaf) load it with long wires, and 366 design registers arrive more than 5 ps later, one 56 ps with a 208 ps clock slew. The led group's leaves were not offered.
     - high
     - A spare register hangs only on an ungated ``clk`` leaf, led groups' leaves included, whose register lies within 10 um (partition) or 20 um (top); otherwise its clock pin is tied in its group and an ECO brings the clock by metal.
     - ``make check-spares-partition``, ``make check-spares-top``, ``make flat-timing``, ``make interface-spread``
   * - V2
     - The floorplan check reads only the placed level, before the tree, so a spare clock pin on the root net or far from its leaf passes, and the routed layout's spares are never checked.
     - medium
     - The spare check also runs on each level's final DEF in CI and sign-off, and requires a spare clock pin on a leaf within reach of that leaf's own register, or tied.
     - ``make check-spares-partition``, ``make check-spares-top``, ``tests/test_spare_check.py``
   * - V3
     - A change of 4 registers needs two groups, and only one is within reach of every cell: in the partition the second lies 42.1 um from ``rebuffer1401``, at the top 63.0 um from ``load_slew18510``.
     - medium
     - The plan draws the second group from within twice the reach, and the check holds that distance at every logic cell. The extra groups still go where the logic is densest.
     - ``make check-floorplan-partition``, ``make check-floorplan-top``, the spare inventory
   * - V4
     - The interface spread passes on flat timing with ideal wires, where every arrival is equal, and on a log that lacks an interface.
     - medium
     - The check requires extracted wires and the ``in``, ``out`` and ``ring`` interfaces at both corners.
     - ``tests/test_interface_spread.py``, ``make interface-spread``
   * - V5
     - A compare of one bit a cell finds 6 XNOR2 and XOR2 cells in the two nearest groups, short of the filter window's 13-bit field.
     - low
     - Each group holds 4 XNOR2, so two groups compare 10 bits. A compare as wide as the window's draws on a third group, which no check holds.
     - the specification's group table
   * - V6
     - A spare register linked into a scan chain by its SI and QN alone captures D during shift, since its SE stays tied low.
     - low
     - The ECO moves SE to ``scan_en`` as well, and the chain inverts once more through QN.
     - the specification's rule for linking a spare register
   * - V7
     - The lead's bound counted 1,104 west registers, where flat timing counts 1,088 with the ``ready`` registers among them; the cover counts and the groups in the top's channels and south strip were misstated.
     - low
     - The figures are corrected from the release layout.
     - the release run record
   * - W1
     - The change adds 121 M5, 43 M6 and 27 M7 segments and their vias on 39 nets (``dropped_all_kept``, ``dropped_read_status``, ``clknet_leaf_9_ring_clk`` and more), and removes some on ``_28440_`` and ``clknet_leaf_26_clk``, against a check that allowed M1 to M4 only.
     - high
     - The stage routes the change on M2 to M4 alone. Every wire that it does not route stands as special wiring during the route; a net with wire above M4 that loses a pin loses only the path that lands on it, and one that gains a pin keeps its wire and is joined from its nearest old pin. (M4 as the router's top layer alone took every base wire above as a fault and routed the whole top again; a layer range for the incremental global route alone changed nothing.) The masks to be cut again are V1, M2, V2, M3, V3 and M4: the layer check allows M1 to M4 and V1 to V3, and a flattened comparison round every changed via requires M1 and V0 to be the same.
     - ``make eco-layers``, the release 1.3 run record
   * - W2
     - The ECO lifts dont_touch from the spares and tie nets it edits and never sets it again: 16 tie nets lose it, with free spares still on them.
     - medium
     - The ECO sets the flag again on every cell and net it lifted it from, and its log gives the count.
     - the ECO's log
   * - W3
     - The list of nets that the ECO routes misses four nets that the router changed beside them (``_27790_``, ``_09728_``, ``_26613_``, ``net12279``).
     - low
     - The record's list of rerouted nets comes from a comparison of every net in the two DEFs.
     - ``make eco-layers`` (``nets_rerouted.tsv``)
   * - W4
     - The directed cases never send a STATUS flit with ack 1, a STATUS write whose data has bit 10 clear, a read of a reserved register or a STATUS read that passes the node, so a read select of bit 10 that ignored ``ack``, ``write``, ``reg[3]`` or the hop count would pass them.
     - low
     - ``test_status_dropped_keep`` sends each of them while the bit reads 1 and checks the data as the interface gives it. Five broken copies of the RTL's read select each fail the run.
     - the patched testbench's ``commands`` run
   * - W5
     - The change needs 8 AND4 and 7 NOR2 cells where a group holds 1 and 2, so it draws on 9 groups, and three cells stand 61 to 62 um from their targets, beyond twice the reach.
     - low
     - None in the layout, which is frozen. The spare check now measures the reach of the free spares by kind and lists the misses that the change leaves, and the limit of the group's mix for wide AND and NOR terms goes to the next change of the plan.
     - ``make eco-check-spares`` (listed in ``signoff/pending``)
   * - W6
     - The ECO's route on M2 to M4 held the clock trunks as plain special wiring, so new wire kept only the layer's spacing from them: ``dropped_all_kept`` ran 24 nm from ``clk`` on M4 where the trunk's non-default rule asks 48, and four more places alike.
     - medium
     - A held net with a non-default rule stands wider by the rule's extra spacing during the route, and the stage measures every new wire against those nets afterwards and stops on a breach. Without the widening the measure finds 4 breaches.
     - the ECO stage's ``final.ndr.rpt``; run record "Release 1.3 sign-off"
   * - W7
     - Trimming ``_28440_`` at the pin that it lost leaves its whole old route, 26 um with 19.9 um on M6, as dead wire on the driver's side, while its new branch runs 60.5 um from the driver.
     - low
     - None: taking the old route off would cut the M5 and M6 masks again, and the dead wire hangs on a driver, not a gate, so it carries no antenna risk. Its capacitance is in the extraction and the ECO's timing.
     - the ECO's sign-off ``slack``; ``make eco-flat-timing``
   * - W8
     - The stage's copy of a wire carries no mask colours, and the joined nets' other pins are taken off and put back without lifting dont_touch from their cells.
     - low
     - None for this layout, which has no coloured wire, and whose joined pins sit on cells that may be edited. On another design the copy would drop colours without a warning, and a dont_touch cell would stop the stage with an error.
     - not covered; listed here
   * - X1
     - With each SRAM behind its gate and buffer (about 90 ps at SS), the tree stage tried only nodes 80 ps or less ahead of the pin's aim, so every SRAM clock pin landed 19 to 37 ps after it and the leads fell from +5.6 to +24.4 ps to -12.6 to +4.9 ps; the worst SRAM read path lost 14 ps of setup, and no check held the lead.
     - medium
     - Fixed. The search tries nodes up to 160 ps ahead of the pin's aim, which covers the gate and buffer, and the tree stage brings every pin within 6.6 ps of its aim. The routed partition's pins lead their flops by 15.9 to 29.3 ps at SS, between 5.3 ps ahead of and 8.1 ps after the planned 24 ps (run record "Layout of the snapshot and command mends"). The top built on that partition's views signs off with the east lanes led on trees of their own.
     - the tree stage's log; partition sign-off slack at SS and FF; the run record
   * - X2
     - The saving rests on the kit's abstract SRAM view, which charges a flat 1.345 pJ to each clock edge at one typical corner, while the power figures were given as sign-off power without saying so.
     - medium
     - The specification's section "Power" and the run records mark the SRAM figures, the totals and the 10% claim as estimates from that view, to be judged again with a real macro's Liberty, and give the saving outside the SRAMs apart.
     - review of the documents; a power run with a real macro view, when one exists (not run)
   * - X3
     - The section "Power" gave the gated registers' open share as 0.6 to 9% (the counters' holding registers open in 0.013%), argued the top's target against the partition's bar, and understated the gate's slew and the enable's path.
     - low
     - Corrected to 0.01 to 9%, the top argued against its own 30.7 mW, about 330 ps of slew, and the enable's inverters and slack.
     - review of the documents
   * - X4
     - The SRAM wrapper opened with a header comment that cited the specification.
     - low
     - One short comment at the gate.
     - none
   * - X5
     - The power targets stand in the sign-off configurations, not in the locked limits, so the lock check does not guard them.
     - low
     - None: the limits are locked and cannot be changed by the project, and release 2.0's targets are set as goals in each level's configuration. A change of either goal shows in the configuration's history.
     - sign-off goals at both levels
   * - Y1
     - ``make sweep-walk`` judged only the commands run, which the locked testbench stops at 666.7 ps at its sweep-length check, so it saw 5 of the run's 46 sweeps and passed on the monitor's line while the bench had failed.
     - high
     - The check runs the monitor beside all twelve bench runs and passes only where every sweep lasts the walk, every run ends in BENCH PASS and the commands run stops on that one listed check (89 sweeps). The commands run's later steps stay unchecked at 666.7 ps, as signoff/pending says.
     - ``make sweep-walk``, which fails without the listed stop and on a missing log
   * - Y2
     - Gate-level simulation fails on the same sweep-length check at both netlists, and no row listed it.
     - medium
     - Listed in signoff/pending with the cause; the stand-in simulates the RTL only, which the row says.
     - sign-off ``gatesim`` at both levels, open
   * - Y3
     - After the partition ECO met setup, its listed setup miss failed the flow gate.
     - medium
     - The partition ECO was taken back for the top that it rebuilt, so the partition's -0.6 ps and its row stand again.
     - ``make flow-gate-partition``
   * - Y4
     - The partition ECO aimed at 3 ps, while flat timing must keep +15 ps, and paths inside the partition count in flat timing.
     - medium
     - Open. The partition's own setup is under +15 ps in every build of this release (-0.6 ps in the release's), so flat timing misses its target, which signoff/pending lists with its figure. The 15 ps target is 2% of 740.7 ps and is kept at 666.7 ps, as the comment now says.
     - ``make flat-timing``
   * - Y5
     - The ECO'd partition had not been signed off, and the checks that read the partition's sign-off folder timed the netlist without its swapped gates.
     - medium
     - The partition ECO was taken back. Every figure of the release comes from one ``make signoff`` of a clean clone, which builds and signs off both levels before the checks that read their folders.
     - the release run
   * - Y6
     - The top's ECO report came from an earlier run than its log, since a failing ECO stopped before it wrote the report; the report's hold at SS read -8.1 ps after the ECO.
     - medium
     - The ECO now writes its report and swap list before it stops on a shortfall. Hold at SS is judged by sign-off at every level, and the release record gives it.
     - top sign-off hold at SS; the ECO's report against its log
   * - Y7
     - The east trunk's hold cells in "Speed grade" (81.6 ps at SS for 22.1 ps at FF) mixed two lanes' paths and did not follow from the cells named.
     - low
     - Restated as lane 2's setup path and lane 1's hold path, each with its own cells.
     - review of the path reports
   * - Y8
     - The read-modify-write budget used the SRAM's access time without its 10% late derate.
     - low
     - Restated as 666.7 - 22 - 239.8 - 50 = 354.9 ps.
     - review of the documents
   * - Z1
     - With the SRAM clock search widened, one word queue register of the partition, 41 um from the rest of its leaf's cluster, read 60.291 ps of clock slew at TT against 60 ps, while the tree builder's estimate gave the leaf 36 ps.
     - high
     - After routing, a flop clock pin over 64 ps at SS gets its clock driver's faster twin (the partition's clock slew stage). The leaf buffer took its SLVT twin and the pin reads 63.3 ps at SS.
     - partition sign-off ``clocks``; the stage stops on a pin still over
   * - Z2
     - The list of tree nodes from which a lane group hangs until it is fed, and from which it is then fed, holds the other groups' buffers too. Lane 7 hung from lane 6's buffer while lane 6's tree was built, so lane 6's tree took 72 sinks and three levels (an own tree of 132.4 ps against 87.7 to 106.3 ps for the other lanes).
     - medium
     - Open. Collecting the top tree's nodes before the group buffers exist changes the tree and rebuilds the top, and the top of this layout meets its limits. Lane 6's registers spread over 4.3 ps at SS, against 0.4 to 1.5 ps for lanes 0 to 5.
     - not covered; a check that each lane's tree run reports 36 sinks would catch it
   * - Z3
     - The ECO's clock-driver swaps for hold took any endpoint under zero, and four of five served west input paths whose hold the flow reads from the register nearest the mean at FF at both corners (sign-off read them at +10.4 to +25.3 ps).
     - medium
     - The ECO times the inputs' hold from both that register and the hand-off constraints' reference, which flat timing reads and which lay 13 ps ahead of the mean at SS, since flat timing failed hold at SS by -0.7 ps on one of those paths once the step was held to scan inputs. The step tries the path's data cells to slower twins before the clock drivers. In the release layout it makes 15 data-cell swaps and one clock-driver swap.
     - the ECO's log; top sign-off ``slack``; ``make flat-timing``
   * - Z4
     - The ECO read the inputs' hold with the repair's port margin of -2.5 ps, so its hold floors let an input fall 2.5 ps under them in sign-off.
     - low
     - The ECO times the inputs' hold with no margin (Z3).
     - top sign-off ``slack`` at FF
   * - Z5
     - A lane fed from an early node takes delay buffers that may leave it later than its lead by more than the 8 ps allowed to a late node (lane 4 at 9.8 ps after one buffer).
     - low
     - Open. Lane 4 lies 3.2 ps ahead of the mean at SS, and its inputs' hold at FF is +7.2 ps in sign-off.
     - not covered

Also checked and found sound: the address map both ways, the 7-cycle ingress
and 5-cycle egress latencies, the read-modify-write on the single-port SRAM,
the 512-cycle sweep walk and 256-cycle clear, the ingress credit round trip,
ring addressing by position, the outline and its aspect ratio, the edge pin
counts against the track pitch, the spine's worst cut, the insertion split,
the merge loop depth, the 30 ps SRAM clock offset, the partition's IR share,
the SLVT share, the range of E, and the size of each level against the
sign-off machine. In the review of release 1.1 the packed egress ports were
worked through every one of the 15 patterns of sending emitters, the egress
credits, the per-sub-bank emitted counters, the idle flags, the station's
tail column and the 5-cycle latency, and release 1.0 and 1.1 RTL gave the
same cycles at the east lanes and station registers over seven bench runs.

The review of release 1.2 also found sound: the group's area from the cell
library and each level's spare share and least group count, the spare
register being the design's own SDFHx1, the tie nets' fanout (12 to 23 pins
a tie cell), every spare surviving the repairs, the ECO and fill to the
routed layouts, the spare check's binned reach search, the lead's factors and
its sum at FF (35.9 ps against 35.8 ps read), and the interface spread
script's choice of registers, with the ``in_ready`` drivers in the west
interface and the ``out_ready`` registers in the east.

The review of release 1.3 also found sound: the next state of ``dropped``,
``status_word[6]`` and ``core_status[6]`` taken from the ECO's netlist with
QN polarity against the patched RTL over every control combination, the read
path of ``ring_out_data[10]`` over all 2^18 combinations of its inputs, the
decoding of the start into expand (a start discarded in expand keeps the
bit), the new status bit behind the same load enable and handshake as bits 0
to 5 with 482 ps of slack on its crossing at SS, the ring copy's clock on a
buffer-only ``ring_clk`` leaf, the resets, the spare registers' SE and SI on
their tie, and the interface text's latency, reset and priorities.

R1: double allocation
---------------------

The buffer is empty and the sub-bank queue holds rows 5 and 9. Row 5 misses
at cycle t and takes entry 0. If the free entry for t+1 is chosen from cycle
t's state, entry 0 still looks free, row 9 overwrites it and the bit of row 5
is lost. The evenly spread workload misses only every other cycle and does
not show it. The entries are now a circular buffer whose tail register is the
next free entry. ``test=r1`` drives misses in consecutive cycles into an
empty buffer and into a buffer one entry short of full, and checks that every
bit is emitted.

R2: command replay after a one-domain reset
-------------------------------------------

After clear, start and sweep the ring-side toggle is 1. A core reset alone
clears the core's detector to 0, and on release it would see a change and
run sweep again on stale SRAMs. A ring reset alone is the mirror case. Now
neither detector acts during either reset, and the top node refuses command
writes while the core is in reset. ``test=reset`` and
``test=ring_reset`` apply each reset alone in mid-traffic and after a sweep,
check that no ID appears and no phase changes without a new command, and
make an access in the first cycle after each reset ends.

R3: early commands
------------------

A sweep of 2,048 IDs runs while the east neighbor holds ``out_ready`` low for
1,000 cycles. The level controller's count runs out and it writes the next
command. Obeying it would zero or reopen SRAMs that the scanner has not
walked, and ignoring it would lose the next level. The command now waits in
the holding register until the phase ends. ``test=backpressure`` stalls
``out_ready`` in mid-sweep and writes the next command early, and checks that
each ID is emitted once and that the next level is correct. ``test=commands``
covers every command in every phase.

R4: ring reset across the ring
------------------------------

With every node leaving reset after the same number of stages, a flit that
enters a cycle early is dropped at one node, and a write just before the
reset is lost further round. The ring reset now travels node to node like a
flit. ``test=ring_reset`` asserts the ring reset in mid-flit and makes a ring
access in the first ring cycle allowed after it.

R5: gated registers and the synchronous reset
---------------------------------------------

Entry 5 holds row 17 and sees no enable during a 20-cycle core reset. Its
clock gate stays closed, the valid bit survives, and the next drain writes a
stale bit that the sweep emits. The valid bits are now on the ungated clock.
``test=reset`` keeps entries resident across a core reset and then runs
clear, start and sweep, checking that nothing stale is emitted. The sign-off
runs of the testbench on the netlists repeat it.

R6: the throughput schedule
---------------------------

Uniformly random distinct words on 16 lanes that are always valid give about
11.4 IDs a cycle, because a partition takes two lane heads a cycle. Only a
schedule such as lane i carrying word 16k + i at cycle k reaches 16.
``test=workload`` drives that schedule, prints the rate that the sign-off
goal holds to at least 16.0, and prints the random-spread rate as a separate
figure.

R7: the reference of port budgets
---------------------------------

Read from the clock pin, a 370 ps east output delay leaves 349 ps after the
``clk`` edge, while every register is clocked about 600 ps down the tree, so
every east output and every partition output would fail. The constraints now
count every port delay from the mean clock arrival at the port registers, and
``out_ready`` drives only a two-entry skid buffer per east lane. Sign-off
timing at both levels in both modes and the flat extracted timing run at SS
and FF cover it.

R8: partition placement density
-------------------------------

The four SRAM columns take 67 um of the partition's 135 um width. At E = 20 a
logic column of 15 x 90 um would need about 1,000 um2 of cells, which is 74%
before buffers and taps, while the 45 um band at the pin edge held about 15%.
The queue and pending buffer now sit above each SRAM column. The placement
run record gives the density map and the global-route congestion, and
``scripts/check_floorplan.py`` checks the utilization.

R9: order of sizing
-------------------

The estimates give exactly 295,000 cells at E = 16, so a short first
synthesis would raise E. E = 20 adds 1,168 flops to a partition, which
overfills chains sized beforehand, and the scan swap adds about 3 points of
utilization to an outline fixed before it. The sizes are now fixed from the
second synthesis. The synthesis run record gives both cell counts and E, and
``scripts/check_floorplan.py`` checks the chain lengths and the utilization
after the swap.

S1: refused command performed by the next node
----------------------------------------------

The top node refuses a command write and forwards the flit with hop 0 and
ack 0. ``u_bank_0`` sees hop 0 and ack 0, takes the access as its own and
acknowledges it, so the master takes a refused command as done.
Every node that sees hop 0 now consumes the flit and forwards it with hop 15,
acknowledged or not. ``test=commands`` sends refused writes through the whole
ring with the core busy and in reset, and ``test=reset`` repeats it
across a core reset.

S2: torn pass base
------------------

The core loaded its pass base from the ring register when the clear started,
and the ring could change that register at the same time. The top node now
captures ``PASS_BASE`` with the command write it accepts and holds it stable
while busy, and the core loads its copy from it when the clear starts.
``test=window`` writes ``PASS_BASE`` around clear commands and checks the
window of every ID.

S3: early start or clear blocks the sweep
-----------------------------------------

A start or clear written in expand was held until expand ended, but expand
ends only with a sweep command, which was then refused because a command was
held. The level could never end. Start and clear in expand are now discarded
and flagged, and sweep always enters drain. ``test=commands`` writes every
command in every phase.

S4: sweep length with one dense sub-bank
----------------------------------------

With one emitter per sub-bank, a sweep whose IDs are all in one sub-bank
emits one ID a cycle instead of four. The four emitters are now shared by the
sub-banks, and the sweep bound counts four IDs a cycle per partition.
``test=bound`` fills one sub-bank and checks the bound.

S5: two commands in consecutive ring cycles
-------------------------------------------

Two command writes in consecutive ring cycles were both acknowledged before
the first reached the core, and only one could be held. The top node now sets
busy on every accepted command write and refuses command writes until the
core's holding register is free. ``test=commands`` writes commands in
consecutive ring cycles and checks that the second is refused.

T1: drain bound
---------------

The drain bound counted two skid entries and a head entry in each west lane.
The lane holds two skid entries and two filter entries, so the IDs that can
wait for one sub-bank are 85 + E, and a drain of distinct words in one
sub-bank takes up to 2 x (85 + 15) + 6 = 206 cycles. The bound is now 220
cycles. The drain level of ``test=bound`` holds every lane valid with IDs of
one sub-bank and checks the drain against the bound. Its check reads the
phase over the ring, which allows about 73 cycles for the command and status
crossings, so it fails only on a drain well past the bound.
