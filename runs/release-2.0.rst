Release 2.0 sign-off
====================

Release 2.0 is a full-layer spin of release 1.2.1 at the same clock, outline,
pin plan and limits. It puts release 1.3's ``STATUS.dropped`` into the
sources and gates each SRAM's clock with its chip enable, which the run
record "Power at release 1.2.1" found to be the cause of four fifths of the
partition's own power (specification, section "Power").

The release is commit ``4a6aaf7``. ``.ci/run`` passed on a clean clone of it
with an empty HOME (exit 0, about 35 minutes), and ``make signoff`` with
``--release`` ran from another clean clone. The figures below come from that
release run unless a line names another source. The end of its summary
(``build/signoff/summary.txt``):

.. code-block:: text

   sign-off bank_partition    SIGNOFF PASS bank_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off frontier_builder  SIGNOFF PASS frontier_builder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   eco-touch-up               OPEN  (listed: setup at SS before the top's ECO is -28.7 ps ...)
   ir-split                   PASS
   SIGNOFF SUMMARY OPEN: 1 of 20 steps failed and are listed as open

Every other step passed: scan shift at both levels, egress packing, reset
from X, flat timing, interface spread, partition clock targets, cell mix,
floorplan and spare checks at both levels, and the IR split. The CI clone's
build and the release build gave the same final DEF and GDS at both levels:

================ ==================== ====================
level            DEF (sha256)         GDS (sha256)
================ ==================== ====================
bank_partition   ``61bd69a48bddbf6f…`` ``81b57d365442145d…``
frontier_builder ``c3f360534d19b4c3…`` ``cb178a1a7168d251…``
================ ==================== ====================

``make handoff`` in the release clone then wrote the hand-off views (exit 0;
its MANIFEST ties each file to a SIGNOFF PASS run). ``make power-breakdown``,
``make clock-arrival-table``, ``make spare-inventory`` and the pictures were
written from the same build.

Power
-----

Sign-off's power check at TT on the workload run, configured as in release
1.2.1. The SRAMs' figures come from the kit's abstract view, which charges a
flat 1.345 pJ to each clock edge at one typical corner, so all of them are
estimates, and the saving must be judged again with a real macro's Liberty.

===================================== ============= ============= ==========
mW at TT                              release 1.2.1 release 2.0   target
===================================== ============= ============= ==========
``bank_partition``, total             47.82         27.04         44.24
all levels, at the top                402.74        236.79        372.07
partition, outside the allowance      35.82         15.04
partition, SRAMs' own view            30.15         9.63
partition, clock tree                 2.19          1.94
partition, clock gates                0.05          0.06
partition, registers                  2.89          2.87
partition, hold buffers and logic     0.53          0.53
top's own cells                       20.22         20.44
top, clock tree                       5.89          5.80
top, registers                        9.92          9.93
top, hold buffers and logic           4.27          4.59
===================================== ============= ============= ==========

By unit, the partition's sub-banks fall from 31.25 to 10.73 mW and every
other unit stays within 0.3 mW; at the top, ``u_ingress`` (5.11 mW),
``u_egress`` (2.71), the stations (1.71) and the phase control (0.33) are
as they were. The gated SRAMs' clocks open in 38.2 to 38.7% (next) and
20.5% (visited) of the cycles, the chip enables' duty. The top's own cells
draw 0.22 mW more, from the ECO's 669 threshold swaps (559 in release 1.2.1)
and the three new registers. Outside the SRAMs the change saves 0.25 mW a
partition, in the clock tree, which lost the SRAM clock buffers' loads on
ungated edges. The generated files "Power of bank_partition" and "Power of
frontier_builder" hold the full tables of this run.

Targets
-------

========================================== =================== ========================================= ============================================
target                                     limit               release 1.2.1                             release 2.0
========================================== =================== ========================================= ============================================
setup at SS, top sign-off and flat         +15 ps              +24.5 ps, +21.9 ps                        +20.0 ps, +23.4 ps
setup at SS, partition                     met                 +37.6 ps                                  +30.3 ps
hold at FF, partition, top, flat           met                 +8.8, +5.7, +8.7 ps                       +8.1, +5.1, +7.7 ps
hold at SS, partition, top, flat           met                 +27.1, +17.5, +18.1 ps                    +27.0, +19.3, +15.3 ps
insertion, flat at SS                      646 ps              622.9 ps                                  603.7 ps
skew across levels, flat                   120 ps              53.6 ps SS, 57.5 ps FF                    40.9 ps SS, 57.2 ps FF
skew in the partition                      60 ps               47.0 ps at SS                             39.0 ps at SS
port register skew, top                    37 ps               27.3 ps FF, 14.0 ps SS                    24.6 ps FF, 8.0 ps SS
interface spread                           30 ps               17.5 ps (ring, FF)                        15.7 ps (ring, FF)
hold buffers, partition and top            under 7%            3.13%, 2.70%                              3.05%, 2.26%
SLVT share, partition and top              32%                 0%, 0.43%                                 0%, 0.74%
static IR, partition and top               0.6%, 1.4%          0.32/0.34%, 1.00/0.80%                    0.34/0.26%, 0.79/0.54%
IR, worst rails summed                     2%                  1.33%                                     1.12%
scan chains                                1,000 flops         release 1.1's chains                      at most 888 flops, the three new registers in
IDs a cycle, latency                       16, 7 and 5 cycles  16.00, 7, 5                               16.00, 7, 5
mutants, partition and top                 26/30 and 14/20     29/30 19/20, 30/30 20/20                  29/30 19/20, 30/30 20/20
coverage, lines and branches               90%                 met                                       100%
spare reach and second reach, top          40 and 80 um        33.6 and 61.9 um                          33.6 and 59.9 um
spare reach and second reach, partition    25 and 50 um                                                  21.3 and 40.5 um
same DEF and GDS from two builds           required            met                                       met, CI clone and release clone
========================================== =================== ========================================= ============================================

The top's hold at FF is its thinnest margin, +5.1 ps in sign-off against
+5.7 ps in release 1.2.1 (+5.5 ps at release 1.3). The power change does not
reach the top's paths: the top's worst hold path is ``out_ready`` into an
east skid register, as before. The first top of this release read +14.9 ps
of setup and +6.9 ps of hold at FF in sign-off, short of the +15 ps goal, and
the ECO's setup-floor stage now lets hold at FF fall to 2 ps in its own
timing (the 5 ps port margin counted) where setup would miss, which gave
+20.0 ps of setup and +5.1 ps of hold.

The partition's SRAM clock pins land 19 to 37 ps after their planned lead of
24 ps (design review X1), with leads of -12.6 to +4.9 ps over their driving
flops. A search further up the tree met the lead (misses of 0.7 to 12.3 ps)
and that partition passed sign-off (27.04 mW, +29.4 ps setup, +8.6 ps hold
at FF), but the top rebuilt on its views read -48.5 ps before its ECO and
-2.0 ps after it, so the search was taken back. Nothing fails by the late
SRAM clocks: the worst path from SRAM read data keeps 36.7 ps of setup and
the SRAM inputs at least 13.5 ps of hold at FF.

Setup before the top's ECO
--------------------------

The flow's own timing at SS before the top's ECO was -23.9 ps in release
1.2, -44.5 ps in release 1.2.1 and is -28.7 ps here. The same paths set it
in each build: ``out_ready`` into the east skid registers. Both builds'
routed databases were timed again with the ECO's own setup (12_detail_route
with its parasitics, the port margin of 5 ps counted):

=================================== ======================= =======================
worst path at SS before the ECO     release 1.2.1           release 2.0
=================================== ======================= =======================
input                               ``out_ready[6]``        ``out_ready[4]``
reference register, late at SS      607.4 ps                588.3 ps
skid register's clock at SS         533.0 ps (74.4 ahead)   512.8 ps (75.5 ahead)
hold cells on the path at SS        156.7 ps, 3 cells       190.1 ps, 7 cells
other cells and wire                142.3 ps                92.7 ps
slack                               -44.5 ps                -28.7 ps
=================================== ======================= =======================

At FF the same skid registers are clocked after the reference instead
(64.4 ps after its early arrival here, 65.5 ps in release 1.2.1), so their
hold checks from a 0 ps minimum input delay need about 85 ps of path delay
at FF, about half of it hold delay, which the hold repair gives in delay
cells and buffers that take 2 to 3 times as long at SS. The skid registers' clocking between the corners is
the same in both builds, and so is the hold delay that they need. What
moved between them is how the repair placed that delay and which threshold
voltage it gave the cells: in release 1.2.1 the worst lane carried an RVT
``HB3xp67`` of 78.8 ps and an RVT ``AO32x1`` of 57.7 ps in its data cone,
and a hold buffer of 12 loads (47.7 ps) on its trunk; here the cone is LVT
and the 190 ps of hold delay are seven smaller cells. Release 1.2's build
was not rebuilt, so its -23.9 ps was not traced path by path.

The east skid registers were led as a group of their own, 25 ps ahead, in
one top build of this release. No node of the top's tree near the east band
arrives early enough for the group's short tree, so it was fed from the
clock pin and landed 202.6 ps from its lead, and the run was stopped at the
ECO. The row stays in ``signoff/pending`` while setup before the ECO misses.

Not run or not checked
----------------------

- The SRAMs' saving rests on the abstract view; no real macro view was
  available to check it.
- Sign-off's DRC at the top ran on a sample of its windows, as the command
  draws them.
- The stop of the tree stage on an SRAM pin's miss was seen to fail on a
  bad input (a limit of 1 ps stopped it at the first SRAM) in the reverted
  version only; the version in the release has no such stop.
- The first sign-off run of this release's top failed on the partition's
  missing typical view, which the stage before it had not built; it was run
  again on the checks that had failed.
