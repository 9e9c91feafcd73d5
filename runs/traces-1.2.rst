Traces of the release 1.2 losses
================================

Release 1.2 (commit b9e5382) was signed off, but four of its figures moved
without a cause found, and the spare clock tie after it (commit 3a67dfe)
moved two more. Each was traced on the builds of release 1.1, release 1.2 and
commit c3359bc before the flow was changed. The flow's own figures below come
from ``final/timing_SS.rpt`` and ``final/timing_FF.rpt`` of each level, and
the drop figures from the sign-off command's ``ir`` check.

Top hold at FF
--------------

The flow's final hold at FF at the top fell from +8.2 ps in the release 1.2
build to +3.7 ps at c3359bc. The worst endpoints are the east skid data
registers of lane 4, behind ``out_ready[4]``::

  318.0  clock network delay (propagated), reference register
  389.8  data arrival time (input12354, _62005_, hold14905, hold22369, _62006_, rebuffer6128, _62084_)
  372.2  clock network delay (propagated), u_skid.main_data[22]
    3.7  slack (MET)

The loss came in two steps. Before the top's ECO, the ECO's view read hold at
FF of 9.6 ps in release 1.2 and 8.3 ps at c3359bc, the spare clock tie's share
of 1.3 ps through the rebuilt tree. The ECO then took it to 7.5 ps in 1.2
and to 4.0 ps at c3359bc. Its swaps to SLVT on the cone of ``out_ready[4]``
(``input12354``, ``_62005_``, ``_62006_``, ``rebuffer6128`` and the hold
buffer ``hold14905``, all from L to SL) cleared setup into the lane's skid
``ready`` register and took the same delay out of the skid data registers'
hold paths. The ECO refused a swap only under 3 ps of hold. Its two-corner
session reads the reference register at 323.3 ps at FF where the final
one-corner session reads 318.0 ps, and the inputs' port hold margin of 5 ps
covers that difference, so the ECO's 4.0 ps was 3.7 ps in the final timing.
The tree without the spare registers as sinks and the repair after the tree
were ruled out, since hold before the ECO moved by 1.3 ps only.

The floor is now a setting of the top, ``eco_hold_floor``, at 8 ps. The ECO
then left ``rebuffer6128``, ``_62006_``, ``input12354`` and the like at
their L masters, and the flow's final hold at FF was +8.0 ps with setup at
SS +20.7 ps (commit 2dbc231). With the spare groups placed by logic
(below) the layout moved again, and at the 8 ps floor the east skid
register of lane 7 kept only +6.9 ps of setup in the ECO's view, since its
``out_ready[7]`` cone carries three hold buffers (``hold22513``,
``hold14215``, ``hold22577``, 84 ps at SS) and captures 71 ps ahead of the
reference register. The ECO therefore works in two stages: to its 30 ps aim
at the 8 ps floor, and then, on the endpoints still under 20 ps of setup
(the +15 ps target and 5 ps for sign-off's choice of reference register),
at a floor of 3 ps. Hold gives way only on that cone::

  pass 7: 36 endpoints under 30.0 ps, hold floor 8.0 ps, 0 cells swapped, setup 6.9 ps at SS, hold 8.1 ps at FF
  pass 8: 2 endpoints under 20.0 ps, hold floor 3.0 ps, 2 cells swapped, setup 12.7 ps at SS, hold 7.0 ps at FF
  pass 10: 1 endpoints under 20.0 ps, hold floor 3.0 ps, 2 cells swapped, setup 21.8 ps at SS, hold 3.2 ps at FF

Partition setup at SS
---------------------

The partition's setup at SS by the flow fell from +23.4 ps in the release 1.2
build (sign-off +22.9 ps) to +15.1 ps at c3359bc. Three endpoints lay under
+19 ps:

=================================================================== ========= =========
endpoint                                                            1.2       c3359bc
=================================================================== ========= =========
``u_egress.credit_return_q[3]`` from ``egr_credit[3]``              +35.5 ps  +15.1 ps
``g_sub_bank[2].u_subbank.u_queue.count_q[2]``                      +28.4 ps  +16.6 ps
``g_sub_bank[2].u_subbank.u_queue.entry_q[36]``                     +70.7 ps  +18.9 ps
=================================================================== ========= =========

The input path carries three hold buffers (``hold2474``, ``hold2475``,
``hold4782``, 111 ps at SS) that the repair after the tree put in, while its
hold at FF ends at +32.0 ps. The two queue paths carry no hold buffer. Their
data arrives 21 ps later than in 1.2 through the same logic, which was placed
and sized afresh once the spare clock pins were tied. The partition has no
ECO, and its repair after the tree and at global route aimed at 5 ps of
setup. The routed figure reads about 5 ps above the global route's (+17.5 to
+23.4 ps in 1.2, +9.9 to +15.1 ps at c3359bc), so its margin over +10 ps
was left to chance. The repair margin is now 15 ps, and hold buffers on the
paths under it are bypassed at global route where hold allows.

Partition static drop
---------------------

Sign-off's ``ir`` check of the partition read on ``VDD``:

============ ======== ============================================= ==================================
build        drop     worst node                                    what stands there
============ ======== ============================================= ==================================
release 1.1  0.39%    ``sram_clock_buffer_1`` (16.011, 44.010)      the SRAM clock buffer of slice 0
release 1.2  0.59%    ``clkbuf_4_1__f_clk`` (15.606, 81.810)        two BUFx16f tree buffers, 33 uW
c3359bc      0.39%    ``sram_clock_buffer_1`` (16.011, 44.010)      as in release 1.1
============ ======== ============================================= ==================================

Every worst node lies at the east end of the rows west of the slice 0 SRAM
column. Those rows end at x = 16.308 um, 3.94 um past the last ``VDD``
strap, so their rails are fed from one end, and a one-sided stub drops about
three times what a span fed from both ends does. The SRAM clock buffer
stands there in every build, which sets the 0.39% floor. In release 1.2 the
tree builder also put two BUFx16f buffers on that stub, because the spare
groups had changed the placement that the tree was built on, and the spare
clock tie moved them off again. The spare groups, ties and taps near the
node draw almost nothing in sign-off's power list. Two other row ends are
alike: the west end of the middle column (3.08 um) and the core's east edge
(3.23 um).

The grid stage now adds a ``VSS`` and ``VDD`` pair one strap width inside
every row end more than half a pitch from a strap, over the cut rows only,
and fails when a rail ends more than half a pitch from its last via. It
failed on the old grid with "the VDD rail of row ROW_1_1 ends 3.94 um", and
on a first try with the pair flush with the row end with "the VSS rail of
row ROW_3_3 ends 2.89 um", because a strap flush with a rail's end got no
vias there. The partition's sign-off run on commit e4efaa5 passed with
0.32% on ``VDD`` at ``clkbuf_leaf_15_clk`` (58.428, 127.710) and 0.34% on
``VSS``, and the top's run on the same partition passed DRC, LVS and its
own ``ir`` check with the new supply pins.

Top insertion and setup, release 1.1 to 1.2
-------------------------------------------

The latest ``clk`` sink at SS is a top register behind an egress queue clock
gate in both releases (587.1 ps in 1.1; 619.1 ps in 1.2 at
``u_egress.g_bank[1].u_queue.g_column[3].g_row[0].stored[8]``, which was
579.8 ps in 1.1). The top's tree stage aims its registers at the partition
pins' mean arrival plus the partition's port register latency from its
timing view plus the 15 ps partition lead, and makes up the difference with
delay buffers ahead of ``clkbuf_0_clk``. Its log reads "after 3 delay
buffers" in 1.1 and "after 4 delay buffers" in 1.2, +40.9 ps for every top
register, of which the rebuilt tree gave part back:

========================================================= ========= =========
figure at SS                                              1.1       1.2
========================================================= ========= =========
partition port registers, mean (timing view)              266.0 ps  284.0 ps
partition flops, latest                                   283.0 ps  305.3 ps
partition ``clk`` pins at the top, mean of 8              284.8 ps  291.4 ps
delay buffers ahead of the root                           97.8 ps   138.7 ps
top flops, mean                                           567.9 ps  591.8 ps
latest ``clk`` sink                                       587.1 ps  619.1 ps
========================================================= ========= =========

The partition's tree gained one level on its short branches (leaf buffers
493 to 531). Its layout is byte-identical between the releases up to scan
stitching, and its netlist and tree script did not change, so the spare
stage and the detailed placement after it are the only changed inputs. This
cause rests on that elimination, since no tree was rebuilt without the
spares. Spares loading the leaves (the mean moves by 0.0 ps from the tree to
the repair after it), the led group's feed (+1.1 ps) and longer trunk wires
(the top's clock wire got shorter, 16,048 to 15,427 um) were ruled out. The
feed of the eight partition pins also lost its spread of 19.7 ps, which
raised the pins' mean by 6.6 ps. The insertion stays under its 646 ps limit,
so no change was made for it.

Sign-off's setup at the top fell from +30.1 to +23.7 ps. The 1.1 figure was
an internal ``head_request`` path, which reads +31.9 ps in 1.2. The new
worst path, ``out_ready[1]`` into the lane's skid ``ready`` register, had
+42.8 ps in 1.1. The shared rise of the insertion cancels, since the input
budget counts from a register near the mean, and the loss lies in the
capture register's place in the spread and in its setup time:

============================================= ========= ========= ============
term                                          1.1       1.2       slack change
============================================= ========= ========= ============
reference register, late arrival              565.3 ps  593.0 ps  -27.7 ps
skid ``ready`` register, early arrival        484.9 ps  500.8 ps  +15.9 ps
data, port to D                               201.7 ps  203.3 ps  -1.6 ps
library setup time                            23.8 ps   29.5 ps   -5.7 ps
============================================= ========= ========= ============

The setup time grew because a BUFx2 (``load_slew20960``) now drives D with a
49 ps slew, where a delay cell did before. The east band's inputs stay the
limit of setup before the ECO (``signoff/pending``).

Spares by logic
---------------

The top's cover of the rows put 11 of its 68 groups in the east band, 16.2%
of the spare area against 41.3% of the logic cells, while the channels and
the south strip held 25 groups for 2.2% of the logic. The groups beyond the
cover now go one at a time to the region whose share of the groups falls
furthest under its share of the logic, at its densest logic, and the top
has 76 groups (derived in the specification, section "Spare cells"). The
spare check fails when a region's share of the spare area is under half its
share of the logic. On the routed top of c3359bc it reported "the east band
holds 11 spare groups, 16.2% of the spare area, under half its 41.3% of the
logic cells (24266)", and the new tests failed on the old check. The
partition's spare stage gave a byte-identical layout.

Not checked
-----------

No run isolated the spare groups' effect on the partition's tree. The top's
hold at SS and the partition's hold at FF were read from the flow's reports
only until the release run.
