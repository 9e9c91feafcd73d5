Layout of the reset mends
=========================

The RTL of release 3.0 with the five reset mends (commit 98bf3d2) was laid
out with release 3.0's flow, and then with one change at a time where the
paths showed a cause. The RTL changes are small: three event registers of
each sub-bank take a reset in the partition, and the top's ring node gains
the pending command and snapshot registers and the reset control the flag's
tail and echo synchronizer. Every run used 8 threads or fewer, each build
repeats exactly, and each level took 2 to 4 minutes to GDS. The figures are
the flow's own timing at SS: the partition's after routing, the top's at
global route, and before and after the top's ECO as the ECO reads the
routed top with its extracted wires.

Partition
---------

=== ================================================ ============ ============ ============
run change                                           tree repair  global route routed
=== ================================================ ============ ============ ============
1   none                                             not read     not read     -21.7 ps
2   SRAM clock pins brought within 12 ps of their    -5.0 ps      -57.0 ps     -51.1 ps
    aim where a node in four times the reach allows
3   run 2, and wires split at 30 um                  -4.6 ps      -36.1 ps     -19.0 ps
4   run 1, and wires split at 30 um                  -33.3 ps     -58.2 ps     -37.2 ps
5   run 3, and the word queue gates in ICGx4         -19.2 ps     -33.6 ps     -27.5 ps
6   run 2, and the word queue gates in ICGx4         -3.6 ps      -16.0 ps     +1.4 ps
7   run 6, and the tree held to 75 ps of slew at     not read     not read     +9.2 ps
    register clock pins
=== ================================================ ============ ============ ============

Release 3.0's partition, rebuilt from its commit, gave the same DEF as its
release run (``edc0ce97…``) and -0.6 ps. Run 1 missed by -21.7 ps on the
same class as release 3.0, SRAM read data through the scanner's OR tree into
a word queue entry's count or gate enable, because the visited SRAM of
sub-bank 3 was clocked 49 ps after its aim: the tree builder's nodes within
the 60 um reach all arrived late, and the search doubled the reach only
where no node qualified at all.

::

  g_sub_bank\[3\].u_subbank.u_visited_ram.u_ram behind sram_clock_buffer_7 on clknet_7_7__f_clk, aim 282.8 ps, missed by 70.3
  g_sub_bank\[3\].u_subbank.u_visited_ram.u_ram        clock  344.0  driving flops  11 mean  295.0  lead -49.0

The search now doubles the reach, twice at most, until a node brings the
pin within 12 ps of its aim (run 2). The SRAM clock pins then spread over
22.9 ps in place of 60.1 ps, but the same class missed by -51.1 ps, now on a
word queue gate whose enable ran 44 um from its AND gate (103 ps of slew at
the gate's enable, whose setup then took 69.9 ps). A word queue entry's gate
drives its 72 registers through a buffer tree of its own, so it is clocked
about 145 ps ahead of them, and its enable pays for that. Splitting long
wires (runs 3 to 5) moved the miss between -19 and -37 ps without a
pattern. Run 6 gives the 16 word queue gates of each partition the twin
``ICGx4_ASAP7_75t_L`` before the tree is built, so that fewer tree levels
stand behind each gate: setup met at +1.4 ps after routing, with hold at FF
+9.7 ps and no router violation.

Sign-off of run 6 passed every check of the partition but two. The record
check failed only because the figures had moved from release 3.0's, and
the clock slew at TT failed on one pin:

::

  FAIL  clocks       14 of 16 items passed, 369 s
          fail slew/func/TT: 79.614 ps (at most 60), g_sub_bank[0].u_subbank.u_word_queue.g_entry[3].word_q[6]$_DFF_P_/CLK; 1 of 8968 pins over

The tree builder had put that register, placed 41 um from its 17 siblings
beside the SRAM whose bit it stores, in their leaf cluster behind a
``BUFx8``. Run 7 gives the tree builder sign-off's limit as a slew limit at
register clock pins (``-max_sink_slew 75``, sign-off's 60 ps at TT being
about 68 ps at SS on these wires): the worst register clock pin then read
60.8 ps at SS in place of 90.1 ps, the mean insertion fell from 304.3 to
284.6 ps, and setup after routing rose to +9.2 ps with hold at FF +8.2 ps.
Run 7 is the partition of the release run.

Top
---

=== ================================================ ========== ============= =============== ========
run change                                           top, GR    top, pre-ECO  top, after ECO  hold FF
=== ================================================ ========== ============= =============== ========
1   partition run 1, release 3.0's flow              not read   -100.2 ps     -59.4 ps        2.0 ps
2   partition run 6                                  -128.3 ps  -111.0 ps     -34.3 ps        2.0 ps
3   run 2, and a hold buffer's loads moved ahead of  -128.3 ps  -111.5 ps     -34.9 ps        2.1 ps
    it one by one where each keeps its hold margin
4   run 2, and a buffer behind every delay cell      -81.5 ps   -68.2 ps      -11.4 ps        2.0 ps
    that drives more than one pin
5   run 4, and hold repaired again after them        -81.5 ps   -69.3 ps      -10.9 ps        2.0 ps
6   run 5 on partition run 7                         -152.2 ps  -117.9 ps     -38.9 ps        2.1 ps
7   run 6, and the egress queues' 256 gates in       -57.6 ps   -51.3 ps      +2.2 ps         2.1 ps
    ICGx4
8   run 7, and LVT delay buffers in the clock        -82.0 ps   -63.4 ps      -7.6 ps         2.1 ps
9   run 7, and the west inputs led 10 ps             -75.2 ps   -65.5 ps      -10.7 ps        2.0 ps
=== ================================================ ========== ============= =============== ========

The top's worst paths in every run are the east inputs, ``out_ready`` into
the skid registers of its lane, as in release 3.0. At SS the skid register
is clocked 86 ps before the port's reference register's late arrival, and
at FF 56 ps after its early one, so the path needs about 48 ps of hold delay
at FF, which costs about 140 ps at SS in RVT. Run 2 at global route:

::

  -> 970.3 out_ready[6] (input external delay 333.0 after the reference, 637.3)
     rebuffer6285/Y (BUFx6f_ASAP7_75t_L)       24.5  1064.3
     hold26867/Y (HB1xp67_ASAP7_75t_R)  fanout 13  slew 151.4  100.9  1165.2
     _62940_/Y (AO33x2_ASAP7_75t_L)            95.5  1260.6
  capture u_egress.g_lane[6].u_lane.u_skid.main_data[2] at 551.5 + 666.7, slack -128.3 ps

Hold repair had put one delay cell, the weakest driver of the library, in
front of 13 pins, and its slew cost the gate behind it 65 ps more than its
own delay at SS. Moving single loads ahead of a hold buffer (run 3) moved 2
pins of the level. Run 4 puts a buffer behind each delay cell that drives
more than one pin (347 cells at the top): global route went from -128.3 to
-81.5 ps, but the delay cells then drove their loads faster and hold at SS
fell to -6.2 ps. Run 5 repairs hold once more after the buffers, with
buffers alone (180 of them). Its final report read -19.9 ps at SS after the
ECO, with hold at FF +4.6 ps.

Built on partition run 7, whose views changed with its tree, the top's worst
class at global route became the spine's egress valid into the egress
queues' gate enables, a long wire into a gate clocked 148 ps ahead of the
top's registers (run 6):

::

     g_column[0].u_station.egr_valid[2]$_DFF_P_/CLK                       613.1
     ... ten repeaters across the die ...
     _44454_/Y (NAND2x2_ASAP7_75t_L)                                         1226.4
     u_egress.g_bank[0].u_queue.g_column[2].g_row[0].u_gate.u_icg/ENA       1227.8
  capture clock at the gate 464.8 + 666.7, slack -152.2 ps

These are the same gates as the partition's word queue gates in kind: run 7
gives the 256 egress queue gates the twin ``ICGx4_ASAP7_75t_L`` before the
top's tree is built. Global route rose to -57.6 ps, the ECO took setup from
-51.3 to +2.2 ps, and the final report read -4.7 ps at SS on two east input
endpoints (TNS -7.6 ps), with hold at FF +2.8 ps.

Sign-off of partition run 7 passed (SIGNOFF PASS, 28 checks). Sign-off of
top run 7 passed 26 checks and failed three: setup at SS by -4.65 ps on the
same two endpoints, the +15 ps setup goal with it, and the port registers'
clock skew at FF:

::

  FAIL  clocks       15 of 16 items passed, 1237 s
          fail port_skew/func/FF/clk: 0.042294 ns (at most 0.033335), u_ingress.g_lane[5].u_lane.u_skid.main_data[5]$_DFFE_PP_/CLK at 0.2962, mean 0.3385; 1083 of 1392 port registers over

The west inputs' registers are led 25 ps at SS on a tree of their own, fed
from a tap of the top's tree through delay buffers. Sign-off's arrivals, by
group:

=============================== ========= =========
registers                       SS        FF
=============================== ========= =========
west lanes' skid registers      535.3 ps  301.6 ps
spine stations                  542.8 ps  348.3 ps
east lanes' skid registers      552.3 ps  358.1 ps
=============================== ========= =========

The compact west branch shrinks more from SS to FF than the die-wide tree
does, so a lead of 7 to 17 ps at SS is 47 to 57 ps at FF. Run 8 builds the
clock's delay buffers in LVT, as the tree is, and run 9 leads the west
inputs by 10 ps: run 8 read 37.2 ps of port skew in sign-off, with setup at
-12.4 ps on 47 endpoints, and run 9 read -18.8 ps of setup in the flow, so
neither was taken. Run 7 is the top of the release run, and its port skew
and setup misses are listed in ``signoff/pending``.
