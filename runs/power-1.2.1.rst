Power at release 1.2.1
======================

The power check of sign-off in the release run of commit c58743f (release
1.3), whose partition and top databases are those of release 1.2.1 byte for
byte, at TT on the workload run (``test=workload``, 5,554 ns, ``clk`` at
0.74 ns), mode ``func``, with the limits' allowance of 1.5 mW for each SRAM.
The breakdown below was made by ``scripts/power_breakdown.py`` from that
run's power and activity folders and each level's final netlist. Its full
tables, with every clock gate, are the generated files "Power of
bank_partition" and "Power of frontier_builder" in ``runs/power-1.2.1/``.

Figures
-------

================================= =============== ==================
mW at TT                          bank_partition  all levels (top)
================================= =============== ==================
total (``power_mw``)              47.82           402.74
internal                          33.08           13.47 top cells
switching                         1.69            6.70 top cells
leakage                           1.05            0.05 top cells
clock                             2.25            6.02 top cells
sequential                        2.88            9.92 top cells
combinational                     0.53            4.27 top cells
macro                             42.15           382.52
SRAMs' allowance                  8 x 1.5 = 12.0  64 x 1.5 = 96.0
outside the allowance             35.82           306.74
================================= =============== ==================

At the top, sign-off counts each partition with the 47.82 mW of its own run,
so the top's own cells draw 402.74 - 8 x 47.82 = 20.22 mW, and the
partitions' own power outside the allowance is 8 x 35.82 = 286.5 mW of the
306.74.

By kind
-------

================================ ======= ========== ======= ==========
kind                             cells   partition  cells   top's own
================================ ======= ========== ======= ==========
SRAMs' Liberty power             8       30.15      0       0
clock tree buffers and inverters 704     2.19       636     5.89
clock gates                      108     0.05       256     0.13
registers                        8,988   2.89       10,154  9.92
hold buffers                     2,330   0.02       3,395   0.12
other logic                      24,738  0.51       48,131  4.15
================================ ======= ========== ======= ==========

The SRAMs' 30.15 mW are 29.12 mW internal and 1.03 mW leakage. Nearly all of
the internal power is the clock pin's: the view charges 1.345 pJ to each
edge, and each SRAM clock pin toggles 2,702.6 million times a second, in every
cycle, which is 3.63 mW an SRAM. Their data and address pins toggle at 81.5
million a second or less, at 0.013 pJ a transition, and draw under 0.01 mW.

================================ ====== ============ ============ ========= ========
SRAMs (4 of each a partition)    mW     ce_in duty   clk (M/s)    ce_in     we_in
================================ ====== ============ ============ ========= ========
``u_next_ram``                   3.771  38.4%        2,702.6      101.6     427.2
``u_visited_ram``                3.768  20.5%        2,702.6      90.4      185.1
================================ ====== ============ ============ ========= ========

By unit
-------

Synthesis leaves the combinational cells without their hierarchy, so a unit
holds its registers, clock gates and SRAMs, and the logic, tree and hold
buffers are one row of their own.

================================= ============ =========================== ==========
partition unit                    mW           top unit                    mW
================================= ============ =========================== ==========
``g_sub_bank[*].u_subbank``       31.25        ``u_ingress``               5.11
flow-inserted cells and logic     2.78         flow-inserted and logic     10.30
``u_counters``                    0.86         ``u_egress``                2.71
``u_egress``                      0.80         ``g_column[*].u_station``   1.71
``u_input_fifo``                  0.11         ``u_phase_control``         0.33
``u_ring_node``                   0.01         ``u_ring_node``             0.06
================================= ============ =========================== ==========

Clock gating
------------

In the partition, 7,304 of 8,988 registers (81.3%) stand behind a clock gate,
and at the top 4,096 of 10,154 (40.3%). The gates open seldom:

=========================================================== ===== ========= ============
gates                                                       count registers open, mean
=========================================================== ===== ========= ============
partition, pending-buffer entries                           60    4,320     0.60%
partition, word-queue entries                               16    1,152     1.29%
partition, counters' holding registers                      4     512       0.013%
partition, ring-node copies (``ring_clk``)                  4     512       1.71%
partition, emitters' staging                                4     296       5.17%
partition, eviction masks                                   4     256       8.96%
partition, input FIFO entries                               16    256       2.24%
top, egress queue rows                                      256   4,096     1.11%
=========================================================== ===== ========= ============

None of the 64 SRAMs stands behind a gate.

Cause
-----

The SRAMs' clock pins draw 8 x 3.63 = 29.1 mW in each partition, 81% of its
35.82 mW outside the allowance, and 233 mW over the design, 76% of 306.74 mW.
The target of release 2.0 asks for 3.58 mW less in the partition and
30.67 mW less over all levels. No other kind reaches that in the partition:
the clock tree draws 2.19 mW, the registers 2.89 mW (whose gated majority
already opens in 0.6 to 9% of cycles), the hold buffers 0.02 mW and the rest
of the logic 0.51 mW. At the top, the 6,058 registers on ungated clocks,
most of them in the ingress band, and the tree that clocks them draw most of
the top's 20.22 mW. That is 6.6% of the design's own power, less than the
target even if it were all recovered.

The SRAM clock pins are gated by their chip enables in release 2.0
(specification, section "Power").
