Layout of the snapshot and command mends
========================================

The RTL of release 3.1 with the two mends of commit 71b4650 (the top
node's snapshot refusal after a ring reset, and its hold on the core reset
until both handshakes are back) was laid out with release 3.1's flow, and
then with the changes below, each made for a cause read in the paths or the
clock arrivals. The partition's RTL is unchanged. Every build used 8
threads and repeats exactly. Each level took 2 to 7 minutes to GDS. The
figures are the flow's own timing at SS unless a column names sign-off:
the top's at global route, before and after its ECO, and in its final
report.

Partition
---------

The partition of release 3.1 put its gated SRAM clock pins 20.0 to 45.9 ps
after their planned lead of 24 ps (design review X1). The tree stage had
missed every aim by 19.4 to 42.5 ps:

::

  g_sub_bank\[2\].u_subbank.u_visited_ram.u_ram behind sram_clock_buffer_5 on clknet_5_3_0_clk, aim 268.5 ps, missed by 42.5

A gated pin sits about 90 ps at SS behind its feeding node (the ICGx1 gate
and the BUFx4 behind it), but the search tried only nodes up to 80 ps ahead
of the aim, so every node it could take was late. With nodes up to 160 ps
ahead tried, the misses fell to 0.6 to 6.6 ps.

=============================== =============== =================
figure                          release 3.1     window of 160 ps
=============================== =============== =================
SRAM leads, routed, at SS       -21.9 to +4.0   +15.9 to +29.3 ps
after the planned 24 ps lead    20.0 to 45.9 ps -5.3 to +8.1 ps
setup at SS, routed             +9.2 ps         +6.0 ps
hold at FF, routed              +8.2 ps         +9.4 ps
=============================== =============== =================

Sign-off of that partition failed one item:

::

  fail slew/func/TT: 60.291 ps (at most 60), g_sub_bank[0].u_subbank.u_word_queue.g_entry[3].word_q[6]$_DFF_P_/CLK; 1 of 8968 pins over

The register lies 41 um from the rest of its leaf's cluster, the case that
release 3.1 met with the tree builder's sink slew limit of 75 ps. Here the
tree builder's estimate gave the leaf 36.4 ps at most, so neither that limit
nor a limit of 70 ps changed the tree (the same DEF). Clusters held to a
span of 40 um brought the pin to 36.1 ps at SS, but the rebuilt tree moved
the partition's port reference and its scan outputs missed setup by
-23.3 ps. A stage after routing now gives the driver of each flop clock
pin over 64 ps at SS on the extracted wires its faster twin, which changes
no outline or wire: the leaf's ``BUFx12`` took its SLVT twin and the pin
reads 63.3 ps at SS (65.6 before). A limit of 62 ps stopped the flow, as the
stage does when a pin stays over. The partition's setup at SS reads +6.8 ps,
and its timing views change in the clock's pulse width and the abstract's
SLVT implant layers only; the top built on them routes to the same DEF.

Top
---

=== ======================================================= =========== ========== ========= ============= ==================
run change                                                  GR          before ECO after ECO final         sign-off
=== ======================================================= =========== ========== ========= ============= ==================
1   release 3.1's flow, release 3.1's partition             -128.6 ps   -99.6 ps   -40.3 ps  stopped       not run
2   run 1 on the partition above                            -119.6 ps   -116.0 ps  -42.3 ps  stopped       not run
3   east lanes led 12 ps, west 15 ps, LVT west feed         -91.7 ps    -75.8 ps   -5.1 ps   -6.8 ps       not run
4   run 3 with the east lanes at 20 ps and the west at 20   -101.9 ps   -80.3 ps   -7.8 ps   -10.3 ps      not run
5   run 3 with the east lanes at 16 ps and the west at 20   -101.8 ps   -74.7 ps   +3.1 ps   +1.9 ps       +2.2 ps, hold SS -1.4 ps
6   run 5, inputs' hold from the FF reference, margin 14    -106.3 ps   -64.7 ps   +12.3 ps  +5.0 ps       +14.2 ps, hold SS -0.17 ps
7   run 6, hold uncertainty 16 ps at scan hops in repair    -87.2 ps    -82.2 ps   -4.3 ps   not read      not run
8   run 6 and its ECO's clock swaps, LVT hold cells alone   -111.2 ps   -93.1 ps   -19.9 ps  not read      not run
9   run 6 and its ECO's clock swaps                         -106.3 ps   -64.7 ps   +12.3 ps  +5.1 ps       +14.5 ps, hold SS +1.9 ps
10  run 9 and end registers in the ECO                      -106.3 ps   -64.7 ps   +16.5 ps  +5.8 ps       +18.7 ps, hold SS +1.9 ps
11  run 10 on the partition's clock slew stage, the ECO's   -106.3 ps   -64.7 ps   +16.5 ps  +5.7 ps       +18.5 ps, hold TT +1.1 ps
    clock swaps on scan inputs alone, inputs' hold in the
    ECO without margin
12  run 11, the ECO's hold view with the hand-off           -106.3 ps   -64.7 ps   +16.5 ps  see the       see the release
    reference too, slower data cells for hold                                                release       record
=== ======================================================= =========== ========== ========= ============= ==================

Runs 1 and 2 left their ECO on the east inputs, ``out_ready`` into the
skid registers of its lane, held by the ECO's hold floor, as in release 3.1.
Sign-off's arrivals of release 3.1, about the mean of the top's registers:

=============================== ========= =========
registers                       SS        FF
=============================== ========= =========
west skid registers (led group) -10.5 ps  -36.9 ps
east skid registers             +6.4 ps   +19.6 ps
egress queues                   +7.4 ps   +19.8 ps
=============================== ========= =========

The west group's feed is a BUFx4 tap and RVT delay buffers, cell delay
that speeds up from SS to FF more than the tree's wire, so the group ran
37 ps ahead of the mean at FF. It holds a third of the top's registers, so
it pulled the mean early, and the east skid registers, whose inputs' hold
counts from the mean, then lay 20 ps after it at FF. That cost the east
inputs about 48 ps of hold delay at FF, about 140 ps at SS, and set the
port register skew at FF (42.3 ps against 33.3 ps).

Run 3 leads the registers behind each east lane's ``out_ready`` (36 a
lane) as eight groups of their own, and feeds the west group through a
BUFx16f tap and LVT delay buffers. The first attempts failed at the tree
stage. One group of all 288 registers had a tree of 277.7 ps, and with
eight lane groups in one run of the tree builder, beside the west group,
the lane trees read 230 to 290 ps. Each group's buffer also sat on the
clock pin's net while the feeds were timed, and its wire across the die
slowed every register of the top, so that no node reached lanes 0 and 1,
which were fed from the clock pin 255.9 and 217.7 ps late. Run 3 builds
every group after the first in a run of its own and hangs it from the
nearest node of the tree until its feed is chosen, and a group that no
node reaches takes the node that passes its lead by least, within 8 ps.
Every lane then landed within -7.7 to +9.7 ps of its lead.

Runs 4 and 5 move the leads once each: the west's back toward its planned
25 ps, since run 3 left a scan hop from ``u_phase_control`` into the
ingress at -1.5 ps of hold at SS, and the east lanes' up and down. The
spread of runs 3 to 5 after the ECO (-10.3 to +1.9 ps in the final report)
is within what placement gives from build to build, and run 5 was signed
off for slack and clocks: setup +2.2 ps, port skew met, and one hold miss
at SS on a scan hop between the trees:

::

  fail hold/func/SS: -0.001437 ns (at least 0), u_reset_control.u_echo_sync.stage1$_DFF_P_/QN to u_ingress.u_crossbar.slot_offset[211]$_DFF_P_/SI; 1 of 21134 endpoints miss

The flow's constraints, with both corners loaded, take as the port
reference the register whose larger offset over the corners is least,
which lay 3.2 ps off the mean at SS and 3.5 ps at FF in run 5, while
sign-off takes the register nearest each corner's mean. Run 6 counts the
inputs' hold from the register nearest the mean at FF and repairs it to
11.5 ps, what sign-off read behind the old 10 ps margin and 5 ps for the
reference, and raises the general hold margin to 14 ps for the scan hops.
The ECO then reached +12.3 ps, and sign-off read +14.2 ps with the same hop
at -0.17 ps of hold at SS. Run 7 gave the ends of 193 scan hops between
trees a hold uncertainty of 16 ps in the repair stages; run 8 took the RVT
delay cells out of hold repair. Both moved the placement's outcome, and
neither was taken.

Run 9 adds a step to the ECO: a hold miss left on a path without data
cells is mended at the clock, the capture register's clock driver taking
its faster twin or the launch register's its slower one. Five leaf
buffers of the west group went to SLVT and the hop read +6.7 ps in the
ECO. Run 10 lets the ECO swap the register that ends a failing path, after
the logic, for its shorter setup time: the worst east input ended on
``spare_valid`` in an RVT ``SDFHx2``, whose setup time is 32.6 ps. The ECO
went from +12.3 to +16.5 ps.

A review of runs 9 and 10 (design review Z1 to Z5) found that four of the
five clock swaps of run 9 served west input paths whose hold the flow reads
pessimistically at SS, since their minimum delay counts from the register
nearest the mean at FF at both corners, and that the ECO read the inputs'
hold with the repair's margin of -2.5 ps. Run 11 takes scan inputs alone
for the clock swaps, one swap in this layout, and times the inputs' hold in
the ECO with no margin. Its routed top is run 10's (the same DEF), and its
ECO reaches the same +16.5 ps. Both levels passed sign-off (SIGNOFF PASS,
27 and 28 checks), but flat timing, which reads the hand-off SDC, failed
hold at SS:

::

  in_valid[15] to u_ingress.g_lane[15].u_lane.u_skid.ready: -0.7 ps at SS
  flat_timing: hold slack -0.7 ps

The hand-off SDC keeps the constraints' own reference, the register nearest
the mean over the corners, which here is an east lane register 13 ps ahead
of the mean at SS. With the west group close to the mean at SS, the west
inputs' hold at SS and TT is thin (sign-off read +1.1 ps at TT on the same
path). Run 12's ECO times the inputs' hold from both references, and its
hold step, on every endpoint under zero again, tries the path's data cells
to their slower twins before the clock drivers: 15 data cells of west input
paths went from LVT to RVT and one main-tree leaf buffer to RVT for the scan
hop, with setup at +16.5 ps and hold at +0.6 ps at SS and +4.5 ps at FF in
its view. Run 12 is the layout of the release run.

Sign-off of run 10 (slack and clocks, and of run 9 for clocks, which the
ECO's swaps do not change at the registers):

::

  setup/func/SS  +0.018661 ns    hold/func/SS  +0.001881 ns    hold/func/FF  +0.003538 ns
  port_skew/func/FF/clk: 0.017066 ns (at most 0.033335); 0 of 1392 port registers over
  port_skew/func/SS/clk: 0.018677 ns (at most 0.033335); 0 of 1392 port registers over

Clock arrivals of run 10's routed top at SS and FF, without derates, about
the mean of the top's registers (the flow's extraction):

=============================== ================ ================
registers                       SS               FF
=============================== ================ ================
west skid registers (led group) -1.7 ps          -13.6 ps
east lanes' led registers       -4.5 to -19.2 ps -3.6 to +2.6 ps
egress queues                   +5.7 ps          +9.7 ps
spine stations                  -13.3 ps         -2.4 ps
=============================== ================ ================

What was not met or not read
----------------------------

Setup before the ECO is -64.7 ps in run 10, worse than release 3.1's
-51.3 ps. The worst path runs from ``u_bank_5``'s ``egr_offset`` output
into its station's egress offset register through about 370 ps of RVT
hold cells at SS, for the hold of the partition outputs at FF. No build of
this layout left its routing better than -64.7 ps, and LVT hold cells alone
(run 8) read -93.1 ps. The ECO's swaps take it to +16.5 ps. Runs 7 and 8
were stopped after their ECO, and the lead of each group was set once
from the paths, with no search over values.
