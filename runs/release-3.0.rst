Release 3.0 sign-off
====================

Release 3.0 is the 1.5 GHz grade of the block: ``clk`` at 666.7 ps with the
new locked limits, and the function, outline, partition, SRAMs, pins,
layers, latencies and scan of release 2.0, which stays the 1.35 GHz part.
The layout is release 2.0's flow run at the new period (specification,
section "Speed grade"). The changes tried on it are in the run record
"Closing at 1.5 GHz", and none of them is in the release.

The release is commit ``86a785c``. ``.ci/run`` passed on a clean clone of it
with an empty HOME (exit 0), and ``make signoff`` with ``--release`` ran
from another clean clone at the same time. The release is not signed off:
both levels end in SIGNOFF FAIL under ``--release``, which bars every open
item. The end of its summary:

.. code-block:: text

   sign-off bank_partition    SIGNOFF FAIL bank_partition (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, slack
   sign-off frontier_builder  SIGNOFF FAIL frontier_builder (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, slack, levels, goals
   flat-timing                OPEN  (listed: flat setup at SS cannot reach the +15 ps target ...)
   eco-touch-up               OPEN  (listed: setup at SS before the top's ECO is -55.3 ps ...)
   SIGNOFF SUMMARY FAIL: 2 of 20 steps failed

Every failed sign-off check is one of the rows of ``signoff/pending``: the
locked testbench's sweep-length check in the ``commands`` run, which stops
that run and with it coverage, mutants and the netlists' runs; the
partition's setup at -0.635 ps on one path, and the minimum period that its
view carries to the top (-0.574 ps); the top's setup goal; and the top's
``levels`` check, which reads the partition's FAIL. Every other own check
passed: scan shift at both levels, egress packing, reset from X, interface
spread, partition clock targets, cell mix, the floorplan and spare checks of
both levels, and the IR split. The first summary stopped on the flow gate's
row ``bank_partition_route_setup``, which the summary script did not know;
the script now leaves the flow gate's rows to ``make ci``, and the summary
was written again from the same steps.

The CI clone's build and the release build gave the same final DEF and GDS:

================ ===================== =====================
level            DEF (sha256)          GDS (sha256)
================ ===================== =====================
bank_partition   ``edc0ce97bce2c03f…`` ``7b274bb2d8e94bae…``
frontier_builder ``351b344a684e1516…`` ``9077b35d59a789aa…``
================ ===================== =====================

``make handoff`` in the release clone wrote the hand-off views with the SDC
at 666.7 ps (``create_clock -name clk -period 666.7000``), exit 0; its
MANIFEST names both levels' sign-off runs as SIGNOFF FAIL. ``make
power-breakdown``, ``make clock-arrival-table``, ``make spare-inventory``
and the pictures were written from the same build.

Targets
-------

========================================== =================== ============================ ============================================
target                                     limit               release 2.0, 740.7 ps        release 3.0, 666.7 ps
========================================== =================== ============================ ============================================
setup at SS, top sign-off and flat         +15 ps              +20.0 ps, +23.4 ps           +8.2 ps, -0.6 ps (the partition's path)
setup at SS, partition                     met                 +30.3 ps                     -0.6 ps, 1 of 18,572 endpoints
setup before the top's ECO                 met                 -28.7 ps                     -55.3 ps
hold at FF, partition, top, flat           met                 +8.1, +5.1, +7.7 ps          +8.4, +4.2, +8.4 ps
hold at SS, partition, top, flat           met                 +27.0, +19.3, +15.3 ps       +30.0, +13.4, +7.4 ps
insertion, flat at SS                      646 ps              603.7 ps                     622.3 ps
skew across levels, flat                   120 ps              40.9 ps SS, 57.2 ps FF       46.2 ps SS, 65.5 ps FF
skew in the partition                      60 ps               39.0 ps at SS                41.2 ps at SS
port register skew, top                    37 ps               24.6 ps FF                   27.1 ps
interface spread                           30 ps               15.7 ps (ring, FF)           18.5 ps (ring, FF)
hold buffers, partition and top            under 7%            3.05%, 2.26%                 3.25%, 2.73%
SLVT share, partition and top              32%                 0%, 0.74%                    0%, 2.86%
static IR, partition and top; summed       0.6%, 1.4%; 2%      0.34%, 0.79%; 1.12%          0.32%, 0.67%; 0.99%
power, partition (estimate)                30.4 mW             27.04 mW at 1.35 GHz         28.43 mW
power, all levels (estimate)               268.1 mW            236.79 mW at 1.35 GHz        249.91 mW
IDs a cycle, latency                       16, 7 and 5 cycles  16.00, 7, 5                  16.00, 7, 5
mutants and coverage                       26/30 14/20, 90%    29/30 19/20, 30/30 20/20     not measured, the bench run stops
spare reach and second reach, top          40 and 80 um        33.6 and 59.9 um             33.6 and 64.2 um
spare reach and second reach, partition    25 and 50 um        21.3 and 40.5 um             20.6 and 41.3 um
cells, all levels, synthesized             about 295,000       292,613                      279,592
cells, all levels, placed                                      359,846                      349,920
same DEF and GDS from two builds           required            met                          met
========================================== =================== ============================ ============================================

The top's ECO read -55.3 ps before it and +12.9 ps after 2,357 swaps in
its own timing. Its first stage, which keeps hold at FF above 8 ps, reached
+0.5 ps with hold at 8.0 ps, and its setup-floor stage let hold fall to
2.2 ps for the rest, so the trade of release 2.0 stands and is larger.
Sign-off read +8.2 ps of setup and +4.2 ps of hold at FF at the top.
Hold at SS after the ECO read -8.1 ps in the ECO's own timing, with the 5 ps
port margin counted, and +13.4 ps in sign-off.

The synthesized cell count fell by 13,021 from release 2.0, and a
partition's by 1,703, in synthesis against the shorter period.

Path classes before and after
-----------------------------

The path classes of the run record "Timing at 1.5 GHz" were timed again on
the release build, flat at SS and FF with hand-off SDCs written from it, by
the same scripts (``scripts/path_classes.tcl``, ``scripts/path_class_table.py``).
"Before" is release 2.0's routed design at 666.7 ps, "after" the release's.
Skew, cell and wire are those of each class's worst path, in ps.

======================================== ===================== ===================== ============ ======================= ============
class                                    SS setup, release 2.0 SS setup, release 3.0 failing, 3.0 skew / cell / wire, 3.0 FF hold, 3.0
======================================== ===================== ===================== ============ ======================= ============
west inputs and skid registers           -23.0 ps              30.1 ps               0            -76.2 / 242.5 / 4.1     19.4 ps
window filter                            -43.8 ps              30.2 ps               0            -16.8 / 570.4 / 11.5    35.0 ps
crossbar and arbiters                    -33.8 ps              32.6 ps               0            -13.7 / 557.0 / 4.2     26.2 ps
spine stations                           6.8 ps                31.3 ps               0            -41.2 / 452.0 / 87.2    38.1 ps
partition port registers, top side       -36.3 ps              30.3 ps               0            -4.3 / 580.1 / 8.5      36.7 ps
partition port registers, partition side -43.5 ps              30.7 ps               0            -92.6 / 420.0 / 74.4    38.4 ps
pending-buffer hit and merge             -3.8 ps               12.5 ps               0            -57.0 / 558.1 / 2.4     18.1 ps
sub-bank read-modify-write               34.0 ps               58.3 ps               0            -34.2 / 507.1 / 16.6    35.3 ps
SRAM inputs                              50.4 ps               89.8 ps               0            -17.3 / 465.0 / 22.6    14.9 ps
SRAM read data into the scanner          -37.2 ps              -0.6 ps               8            -105.9 / 466.9 / 17.6   21.3 ps
scanner compaction                       -32.9 ps              28.6 ps               0            -24.4 / 567.9 / 3.1     25.1 ps
egress queues and merge                  -44.0 ps              21.8 ps               0            -84.4 / 361.6 / 107.4   11.1 ps
east inputs and outputs                  -13.6 ps              12.9 ps               0            -83.1 / 187.9 / 3.2     9.8 ps
ring and crossings                       47.1 ps               110.1 ps              0            516.5 / 419.7 / 116.8   23.5 ps
other                                    -33.9 ps              14.3 ps               0            -11.6 / 587.2 / 3.2     8.4 ps
======================================== ===================== ===================== ============ ======================= ============

The only class that still misses flat is the SRAM read into the scanner
(8 endpoints, one path in each partition), which is the partition's -0.6 ps.
The east inputs and the egress queues are the top's thinnest classes flat
(+12.9 and +21.8 ps, with -83.1 and -84.4 ps of skew); the top's own
sign-off, with its own reference register, reads the east inputs at +8.2 ps.
The partition and top scopes were timed as well and are not copied here.

Power
-----

Sign-off's power check at TT on the workload run at 666.7 ps, against the
locked goals (release 2.0's energy a cycle outside the SRAMs' allowance,
scaled to 1.5 GHz with 10% for faster cells, plus the allowance). The SRAMs'
figures come from the kit's abstract view, so every figure is an estimate.
The tables of this run are in the generated files "Power of bank_partition"
and "Power of frontier_builder".

===================================== ===================== ============= ==========
mW at TT                              release 2.0, 1.35 GHz release 3.0   goal
===================================== ===================== ============= ==========
``bank_partition``, total             27.04                 28.43         30.4
all levels, at the top                236.79                249.91        268.1
partition, outside the allowance      15.04                 16.43
partition, SRAMs' own view            9.63                  10.36
partition, clock tree                 1.94                  2.20
partition, clock gates                0.06                  0.07
partition, registers                  2.87                  3.19
partition, hold buffers and logic     0.53                  0.61
top's own cells                       20.44                 22.51
top, clock tree                       5.80                  6.33
top, registers                        9.93                  11.04
top, hold buffers and logic           4.59                  4.99
===================================== ===================== ============= ==========

The partition's own power outside the allowance rose 9.2% for a clock 11.1%
faster. At the top, the own cells draw 22.51 mW, of which the registers take
11.04 mW: ``u_ingress`` 5.69 mW (3,137 registers, the west lanes' skid and
window registers), ``u_egress`` 3.01 mW, the stations 1.90 mW and the phase
control 0.36 mW; 40.3% of the top's registers stand behind a clock gate, the
egress queues' entries among them. Gating at the top was judged and not
added: the ingress registers that draw most of it load in nearly every
cycle of the workload, which sustains 16 IDs a cycle on the west lanes, and
the partitions' 227.4 mW (91% of the total) leave the top's registers 4.4%
of the design's power. SLVT at the top rose from 0.74% to 2.86% of cells
with the ECO's 2,357 swaps, and the top's leakage stays at 0.08 mW.

Not run or not checked
----------------------

- Coverage and mutants were not measured at either level, since the locked
  testbench's ``commands`` run fails at 666.7 ps. The run's steps after its
  first timed sweep, 41 of its 46 sweeps among them, are unchecked at the
  new period on the RTL and on both netlists.
- ``make sweep-walk`` times the sweeps of the RTL runs only.
- The power figures rest on the kit's abstract SRAM view and are estimates.
- Sign-off's DRC at the top ran on a sample of its windows, as the command
  draws them.
