Egress packing and led register groups
======================================

Release 1.0's routed top read -28.7 ps of setup at SS before its ECO, which
closed it with 681 threshold-voltage swaps, and its hold buffers took 6.37%
of its cell area. The 20 worst setup paths before the ECO were of three
kinds::

  -28.7  u_bank_0 -> g_column[0].u_station.egr_offset[55]
  -25.3  g_column[0].u_station.egr_count[0] -> u_egress.g_bank[0].u_queue.count[1]
  -23.6  in_id[66] -> u_ingress.g_lane[2].u_lane.u_skid.spare_data[2]

and the hold buffers sat mostly on the west inputs into the skid registers
(3,438 buffers, 278 um2) and on the partitions' outputs into the stations'
``egr_offset`` registers (1,957 buffers, 158 um2). The runs below were made
at THREADS=8 on the release 1.1 RTL, each through detailed routing, and read
with the routed wires extracted as for sign-off, before the ECO.

Egress packing
--------------

The partition now packs its IDs onto ports 0 to n - 1 ahead of its output
register, and the station only turns them to the queue's columns. The
station paths left the worst 40 endpoints in the first run and did not come
back. The station-to-queue paths (``egr_count`` into ``count``) stayed
within 3.2 ps of met.

Led register groups
-------------------

The first tree script led the west registers by 40 ps and the stations'
capture registers by 20 ps, each on a tree of its own from the clock pin. Its
review found the leads unset (the led registers were keyed by escaped names
and looked up by plain ones) and the partitions' aim then widening them, so
the first run's tree was not judged. The groups are now hung from a node of
the top's tree, through a tap buffer beside a distant node, after the
partitions are aimed.

==================================== ============ ============ ============ ==================
run                                  setup, SS    hold, FF     hold cells   worst paths
==================================== ============ ============ ============ ==================
release 1.0                          -28.7 ps     +8.0 ps      6.37%        stations, west
west 25 ps and stations 20 ps        -12.7 ps     +6.6 ps      3.97%        east inputs, lanes
the same, hold buffer recovery       -14.7 ps     +5.8 ps      about 3.9%   east inputs, lanes
whole ingress led, hold margin 7 ps  -15.6 ps     +7.3 ps      2.06%        east inputs
==================================== ============ ============ ============ ==================

With the skid registers led alone, the lanes' filter registers behind them
took over 1,900 hold buffers, since those short paths lost the common path's
credit, and their setup paths then carried up to 245 ps of hold cells at SS
(``entry_offset[29]`` at -7.3 ps). Leading the lanes with them moved the
crossing to the arbiters' grants, which missed setup by 46 ps at global
route. Leading the whole ingress moved it to the long paths along the spine,
and the hold buffers fell to 2,702.

The recovery at global route took 131 of 206 hold buffers off paths that
missed setup, but the east inputs' paths kept theirs, since each remaining
delay cell was needed for the 10 ps margin. The hold margin is now 7 ps.

East inputs
-----------

Every path that still misses setup before the ECO runs from ``out_ready``
into the east skid buffers::

  370.0  input external delay, from the reference register at 549.4 late
  51.9   rebuffer6214, fanout 32
  55.5   AO32x1 into main_data[1]
  63.8   two HB1xp67 hold cells
  471.8  capture clock, early
  -14.7  slack (VIOLATED)

The hold check on the same cells needs about 85 ps at FF, and every
picosecond of delay at FF is 2.9 ps at SS on this path, so the hold margin
and the cells' steps decide the setup slack. The capture registers of lanes
5 and 6 sit about 25 ps ahead of the reference register, which the hold
check gains and the setup check loses. Leading them back (a third group,
lagged 10 ps) stopped at the tree stage, where no node of the top's tree
then brought the stations' group to half its lead, and it was not pursued.

Setup before the ECO therefore stays under the target of release 1.1 (met
by the flow's own timing), with -15.6 ps on the east inputs. The ECO clears
it with 16 swaps at its old margin of 5 ps, and with 193 swaps at the new
margin of 20 ps, which serves the +15 ps target at sign-off.

Hold at sign-off
----------------

The top's sign-off timing (``--only slack,clocks,electrical``) was run on
each layout below, and each time it read hold at FF a few picoseconds under
the flow:

======================================== ============ ==========================================
layout                                   sign-off     worst hold path at FF
======================================== ============ ==========================================
hold margin 7 ps, ECO margin 20 ps       -4.6 ps      ``out_ready[0]`` into ``emitted``
inputs repaired to 10 ps more            -3.0 ps      ``scan_in[7]`` into an egress queue entry
core scan inputs too, ECO margin 30 ps   -1.2 ps      ingress crossbar into station 0's ``ing_valid``
======================================== ============ ==========================================

Sign-off picks the reference register of the port budgets in a session of
its own, and its pick at FF, a station register with an early arrival of
285.3 ps, lay 8.5 ps ahead of the flow's (293.8 ps). The repair stages and
the ECO now move the minimum delay of the west, east and core scan inputs
10 ps earlier. The last path crosses from the led ingress, fed from the
root, into station 0 beside it, with 11.7 ps of common-path credit, and
sign-off read it about 8 ps under the flow's margin, so the hold margin went
back to 10 ps. With the inputs' 10 ps on top, the ECO ended at +15.9 ps
(537 swaps) short of its 30 ps, so the inputs' extra margin became 5 ps.
The same reference noise moves the port paths' setup: sign-off read +10.7
ps on a west input where the ECO had cleared 20 ps, and the ECO now aims at
30 ps.

The last check of this series read -2.6 ps at FF from ``entry_offset[24]``
to ``entry_offset[8]`` of west lane 0. The second register drives
``scan_out`` as its chain's last flop and had been kept off the group with
the registers that drive output ports. Only functional outputs count for
that now.

The stations' group
-------------------

With one register more in it, the stations' group reached its lead from no
node of the top's tree, since its own tree spans the spine (282 ps), and the
tree stage stopped. Fed straight from the clock pin, it put a wire along
half the spine on the pin's own net, and every register of the top came
about 120 ps later (697 to 741 ps after the tree), with -79.7 ps of setup
before the ECO. A tap beside the pin now feeds a group in that case. A run
with the ingress led alone gave:

==================================== ============ ============ ============
run                                  setup, SS    hold, FF     hold cells
==================================== ============ ============ ============
ingress and stations led             -15.6 ps     +7.3 ps      2.06%
ingress led alone                    -21.4 ps     +9.6 ps      2.42%
==================================== ============ ============ ============

The stations' lead saved 0.36 points of hold buffers and 5.8 ps of setup
before the ECO, but its group is fed from the clock pin and shares no clock
path with the rest of the top, so the release leads the ingress alone, which
hangs from a node of the top's tree. A run with the stations' group fed
through the tap beside the pin was not made. The two worst setup endpoints
of the release's configuration are east inputs (lane 6), as before.
