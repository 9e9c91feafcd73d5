Closing at 1.5 GHz
==================

Release 2.0's flow was run at 666.7 ps with the new constraints and no other
change, and then with one change at a time aimed at the classes that the
record "Timing at 1.5 GHz" names. Every run used 8 threads. The figures are
the flow's own timing: global route as the stage reports it, and before and
after the top's ECO as the ECO reads the routed top with its extracted
wires (the inputs' 5 ps port hold margin counted). SRAM gate change means
the partition whose SRAM clock gates are ``ICGx4_ASAP7_75t_L`` driving the
pin alone.

=== ========================================== =========== ========== ============= =============== ===========
run change                                     partition   top, GR    top, pre-ECO  top, after ECO  hold FF
=== ========================================== =========== ========== ============= =============== ===========
1   none (commit 1b5f33b)                      -0.6 ps     -67.8 ps   -55.3 ps      +12.9 ps        2.2 ps
2   SRAM gate change, east band led as one     0.0 ps      -239.5 ps  -203.5 ps     -153.4 ps       stopped
3   SRAM gate change, east lanes led, lanes 0  0.0 ps      -299.0 ps  not run       not run         stopped
    and 1 fed from the clock pin
4   SRAM gate change, east lanes led, own      0.0 ps      -131.1 ps  -87.0 ps      -14.1 ps        2.5 ps
    tree timed from the nearest node
5   SRAM gate change, SLVT in the top's repair 0.0 ps      -64.3 ps   not run       not run         stopped
6   SRAM gate change, hold buffers barred      0.0 ps      -76.8 ps   -62.8 ps      -14.5 ps        2.6 ps
    from RVT and LVT
7   SRAM gate change alone                     0.0 ps      -116.3 ps  -98.9 ps      -8.1 ps         6.9 ps
8   SRAM gate change, LVT clock gates          -0.6 ps     -88.5 ps   -81.5 ps      -15.2 ps        2.1 ps
9   hold in SLVT cells at the top              -0.6 ps     -116.8 ps  -103.2 ps     -25.6 ps        2.8 ps
10  partition ECO (commit e06f3ab)             +0.8 ps     -71.3 ps   -58.2 ps      -1.3 ps         2.0 ps
11  partition ECO, SLVT buffers in the top's   +0.8 ps     -71.5 ps   -73.1 ps      -53.5 ps        7.6 ps
    repair
=== ========================================== =========== ========== ============= =============== ===========

Run 1 is the only top that met setup after its ECO. Its worst paths before
the ECO were the east inputs (-55.3 ps over 272 endpoints), the spine's
egress valid into the egress queues' gate enables (-40.3 ps), and the queues'
own occupancy and pick (-36.8 ps). The same classes led every other run,
with the egress queues and the gate enables between -36 and -103 ps: every
change to the partition changes its views and rebuilds the top from its
placement, and the top's paths across the 30 um east band move by tens of
ps from one build to the next.

Runs 2 to 4 led the east port registers to track the port reference. As
one group, the 288 registers span the east band, their own tree took 276 ps
and no node of the top's tree reached them. Led a lane at a time (36
registers), every lane landed within 10 ps of its aim at the tree stage once
its own tree was timed from the nearest node of the top's tree and not from
the clock pin, whose long wire had given the group's buffer the pin's slew.
Routed, the reference register fell inside a led lane.

Runs 5, 6, 9 and 11 put SLVT cells into the top's repair. With SLVT open to
the whole repair (run 5) the share reached 24.9% of cells at global route
for 3.5 ps. With SLVT for hold alone (run 9), the tree's repair placed 2,020
SLVT delay cells, but setup repair, which guards hold with buffers of its
own, still put RVT buffers on the east trunks (63 cells at global route).
With every repair buffer in SLVT (run 11) the share reached 27.4% and the
ECO found no faster twins left.

Runs 7 and 8 are the SRAM clock gate change of design review X1. In the
partition it did what it was for: the gated SRAM clock pins came within
12.6 ps of their aim at the tree stage (19 to 37 ps after it in run 1), and
the partition's flow met setup (+0.4 ps, on a scan input). Run 10 is the
partition ECO that swapped two word queue gates to LVT. Both were taken
back for the top that they rebuilt.

The partition of run 1 was signed off at commit 0b8d07e: setup at SS
-0.635 ps on ``g_sub_bank[0].u_subbank.u_visited_ram.u_ram/rd_out[11]`` into
``g_sub_bank[0].u_subbank.u_word_queue.g_entry[0].u_gate.u_icg/ENA``, 1 of
18,572 endpoints, and power 28.425 mW against the goal of 30.4 mW.

Not run or not checked
----------------------

- Runs 2, 3 and 5 were stopped at the stage shown.
- Only run 1's partition went through sign-off. No top of this table other
  than the release's went through sign-off.
- No run repeated a build with one change taken out, so the share of each
  run's loss that the change itself caused was not measured.
