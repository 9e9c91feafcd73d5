Release 1.3 sign-off
====================

Release 1.3 adds bit 10 of ``STATUS``, ``dropped``, as a metal-only ECO on
the top's final database of release 1.2.1. The frozen RTL, model, testbench
and flow scripts are those of release 1.2.1, and make rebuilds that database
byte for byte (partition DEF ``748078db…``, GDS ``d71484cd…``; top DEF
``24e9bcad…``, GDS ``7de322c7…``). The change is the patch
``eco/status_dropped.patch``, which make applies to a copy under
``build/eco/src``, and the stage script ``eco/status_dropped.tcl``, which
wires the cells of ``eco/status_dropped.cells`` from the top's spares.

The release is commit ``c58743f``. ``.ci/run`` passed on a clean clone of it
with an empty HOME, and ``make signoff`` with ``--release`` ran from another
clean clone. The figures below come from that release run unless a line
names another source. The end of its summary (``build/signoff/summary.txt``):

.. code-block:: text

   sign-off bank_partition        SIGNOFF PASS bank_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off frontier_builder      SIGNOFF PASS frontier_builder: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   sign-off frontier_builder_eco  SIGNOFF PASS frontier_builder_eco: 31 passed; not applicable: antenna, rebuilt, faults
   eco-touch-up                   OPEN  (listed: setup at SS before the top's ECO is -44.5 ps ...)
   eco-check-spares               OPEN  (listed: release 1.3's change took the registers, NOR2 and AND4 cells ...)
   eco-layers                     PASS
   eco-repeat                     PASS
   SIGNOFF SUMMARY OPEN: 2 of 31 steps failed and are listed as open

Every other step, the ECO's scan shift, reset from X, flat timing,
interface spread, cell mix and IR split among them, passed. The ECO's
sign-off gave setup +24.4 ps at SS and hold +5.5 ps at FF (+17.3 ps at SS),
against +24.5 and +5.7 ps for the base top in the same run. Its wire on M5
to M7 is the base's to the micrometre (110,708.8, 171,509.3 and 101,382.2
um). Its DRC ran, as for the base, on 423 of the die's 2,112 windows; the
stage's own check of the router's rules covers the whole layout.

Two builds of the ECO, in the CI clone and in the release clone, gave the
same final DEF (``75433588…``) and GDS (``306a9f08…``), which ``make
eco-repeat`` also gave in each, and both rebuilt release 1.2.1's databases
with the checksums above.

``make handoff`` in the release clone then wrote the hand-off views with the
ECO's top under ``build/eco/handoff`` (exit 0; its MANIFEST ties each file to
a SIGNOFF PASS run and the stand-alone SDC checks pass). Its clock table is
the one committed at ``c58743f``; ``doc/generated/clock_arrivals.rst`` is
written again from the release's flat timing of the ECO in the commit that
records this run, with the partitions' arrivals 1 to 2 ps later at SS.

The change in spare cells
-------------------------

The change is 32 gates and 3 registers, written by hand in the spare group's
kinds from the patched RTL. Every register of the base is an SDFHx1 with only
QN, so most inputs are taken inverted. The stage takes for each cell the
nearest free spare of its kind, near the instance that the line names or the
middle of what it connects to, wires its pins, and gives the three registers
the names that synthesis of the patched RTL gives them. The ring copy's
register took a spare on a ``clk`` leaf 43 um from the ring node and has its
clock brought by metal from ``clknet_leaf_9_ring_clk``. The other two stand
on ``clknet_leaf_21_clk``, the leaf of the rest of the phase control.

=============================== ================================================== =============================================
part of the change              spares                                             groups, or the name taken
=============================== ================================================== =============================================
register ``dropped``            ``spare_g14_register_0``                           ``u_phase_control.dropped$_DFFE_PP_``
register ``status_word[6]``     ``spare_g14_register_1``                           ``u_phase_control.status_word[6]$_DFFE_PP_``
register ``core_status[6]``     ``spare_g16_register_0``                           ``u_ring_node.core_status[6]$_DFFE_PP_``
drop on any lane                5 AND4                                             4, 73, 71, 75 and 2
sticky bit and its clear        AND4, NOR2, 2 NAND2, INV, AND3                     14
status word bit                 XNOR2, AND2, NAND2, AO22, INV                      14 and 16
ring copy                       XOR2, XNOR2, AO22, INV, NOR2                       14 and 8
read of bit 10                  4 NOR2, 2 AND4, 2 AND2, 2 INV, OR2                 16, 12 and 14
=============================== ================================================== =============================================

Every spare but the three registers keeps its name.

``build/eco/frontier_builder/final/final.spares.tsv`` lists every spare used,
by group, kind, spare name and name taken, and the stage's log gives each
cell's place and distance from its target. In all, 35 spares of 9 groups
are used and 2,777 stay free. Group 14, beside the phase control, gave 18 of
its 37 cells. The three new registers are off the scan chains, as the
specification gives no reason to stitch them. The top's chains keep their
10,002 registers, and 3 of the top's 10,005 functional registers and the 32
gates before them are tested only by function.

No hold repair was needed. The endpoints that the change feeds, from the
ECO's own timing on extracted wires (``make`` ``paths_SS.rpt``,
``paths_FF.rpt``):

===================================== ========== ======== ========== ========
endpoint                              setup SS   hold SS  setup FF   hold FF
===================================== ========== ======== ========== ========
``u_phase_control.dropped``           +150.6 ps  +110.5   +482.2     +46.3
``u_phase_control.status_word[6]``    +335.9 ps  +102.0   +533.2     +42.8
``u_ring_node.core_status[6]``        +482.8 ps  +201.7   +625.1     +91.1
``u_ring_node.ring_out_data[10]``     +1572.5 ps +196.5   +2175.8    +86.7
===================================== ========== ======== ========== ========

On M2 to M4 the lanes' OR reaches ``dropped`` 40.8 ps later at SS than it did
when the router could take M5 to M7.

Routing and masks
-----------------

The stage routes the change on M2 to M4 alone, so that no mask above M4 is
cut again. Before the detailed route it holds every net that the change does
not route: the net's wire stands as special wiring, which the router keeps as
it is and routes round, and the net gets its wire back, unchanged, once the
route ends. The 94 nets that the change touched fall into four kinds (the
stage's ``final.nets``):

- 35 new nets, routed on M2 to M4;
- 26 nets with no wire above M4 that only gain a pin: they keep their wires
  and get a branch, except for the pieces that the incremental global route
  takes off 8 of them, which the router routes again on M2 to M4;
- the 16 spare tie nets that lose the spares' inputs, with no wire above M4:
  routed again whole;
- 17 nets with wire above M4. Two of them lose a pin: ``clknet_leaf_26_clk``
  loses the spare register's clock pin, and ``_28440_``, the old D net of
  ``ring_out_data[10]``, loses that register's D pin. Their wires are written again
  without the one path that lands on the lost pin, a via and its enclosure,
  so the rest stays as it was, open at that end. For ``_28440_`` that rest
  is its whole old route, 26 um of dead wire on the driver's side (19.9 um
  of it on M6), which the extraction and the timing below include; taking
  it off would cut the M5 and M6 masks again. The 15 others gain a pin,
  as ``_28440_`` does too: each keeps its whole wire, and the router joins
  the new pin to the old pin nearest to it, while the net's old wire stands
  as its own special wiring.

A held net with a non-default rule (the clock trees' trunks) stands wider
by the rule's extra spacing while the router works, so that new wire keeps
the rule's spacing from it, not only the layer's. After the route the stage
measures the new wire against every such net and stops on any breach
(``final.ndr.rpt``). Without the widening the measure found 4 breaches, such
as ``dropped_all_kept`` 24 nm from ``clk`` on M4 where the rule asks 48, and
the router warned of 5; with it there is none.

No wire above M4 is added or taken off. The incremental global route takes
wire off the nets whose pins changed, and the stage gives the nets that keep
their wires those wires back as they were before it. While the joined nets'
other pins are off their nets and the held trunks stand wider, the router's
last check reports false violations at them (``final.route_drc.rpt``). The stage then checks the router's design
rules on the whole layout as written (``drt::check_drc``), writes its count
to ``final.drc.log`` for the flow's gate, and stops on any violation: it
found none. On a copy with a box of another net laid across a
wire of ``_28440_`` the same check found 7 violations.

95 of the top's 61,889 nets differ from the base in the DEF: the 94 that the
stage touched and ``clknet_leaf_21_clk``, whose pin list names the two
registers by their new names (``nets_rerouted.tsv`` of ``make eco-layers``).
The stage takes about a minute, 16 s of it in the detailed route.

.. figure:: ../doc/pictures/frontier_builder_eco.png
   :width: 100%

   The change in the top cell's metal over the ECO's layout (``make
   picture-eco``): green where M2 to M4 or their vias were added, red where
   they were taken off, in the 122 x 116 um box round every change. The
   lanes' drop registers stand in the west column, at x = 10 to 21 um.

The GDS of the ECO against release 1.2.1's, cell by cell and layer by layer
(``make eco-layers``):

======= =========== ========== =============================
layer   base only   ECO only   via cells placed, base / ECO
======= =========== ========== =============================
M2      184         283        VIA12 113 / 164
M3      69          321        VIA23 65 / 259
M4      13          156        VIA34 17 / 299
======= =========== ========== =============================

No shape differs on the base layers (well, fin, gate, active, select, LIG,
LISD), on V0 or M1, on M5 to M9 or their vias, or in the partition's cell.
The via cells VIA12 hold an M1 enclosure, so the check also flattens M1 and
V0 of both files in a window round each via placement that one file alone
holds (296 windows round 917 placements, ``scripts/gds_mask_xor.py``): they
do not differ, since every enclosure lies inside the pin's own M1. Asked to
hold M2 there too, the same comparison fails with 1.09 um2 of difference.
The masks to be cut again are V1, M2, V2, M3, V3 and M4.

Earlier versions of the stage routed with the base's layers and changed M2
to M7 and V1 to V6 (121 M5, 43 M6 and 27 M7 shapes added). Three attempts to
keep the change on M2 to M4 missed:

- the incremental global route with M2 to M4 as its layers: the detailed
  router still took M5 to M7 for the new nets over about 30 um;
- a full adjustment of M5 to M7 for that global route: no change;
- M4 as the detailed router's top layer: it took every base wire above M4
  as a fault (185,789 violations) and routed the whole top again, 13,897
  nets changed.

A fourth held every untouched wire as special wiring: with M4 as the top
layer the new nets stayed on M2 to M4 and no neighbour changed, but the
router routed the 17 touched nets with wire above M4 anew and took their
upper wire off; with M7 as the top layer the new branches climbed to M7
again. The stage as released adds the trimming and joining above to that
fourth attempt. The layer check allows M1 to M4 and V1 to V3 (M1 for the
via cells' enclosures), and the mask comparison requires M1 and V0 to be
the same; with the earlier layout, a check of M1 to M4 alone failed as it
should ("changes outside M1 M2 M3 M4 V0 V1 V2 V3: M5 M6 M7").

Checks
------

====================================== ================================================ ==============
check                                  result                                           source
====================================== ================================================ ==============
``[frozen]`` against 1.2.1's final DEF ports, base layers, placement, pins, pin order    sign-off
                                       and outline kept; the three renamed registers
                                       are its only exceptions
equivalence with the patched RTL       proved (sign-off ``equiv`` and ``rtl``;          sign-off,
                                       the project's proof also)                        ``make eco-equiv``
crossings                              11 of 11, the new bit under the status word's    sign-off
                                       qualified entry
patched testbench                      12 runs pass on the patched RTL, and on the      sign-off
                                       ECO's netlists from 4 starts (``gatesim``)
coverage, mutants                      100% lines and branches; 30/30 and 20/20         sign-off
directed cases on the unpatched RTL    7 of 8 fail, as they should                      bench run
two ECO builds                         the same DEF and GDS                             ``make eco-repeat``
flat timing                            setup +21.8 ps at SS, hold +8.6 ps at FF and     ``make eco-flat-timing``
                                       +17.9 ps at SS
scan shift, reset from X               pass                                             ``make eco-scan-shift``,
                                                                                        ``make eco-reset-x``
interface spread                       17.5 ps worst (ring, FF), limit 30               ``make eco-interface-spread``
cell mix                               hold cells 2.70%, SLVT 0.43%                     ``make eco-cell-mix``
IR split                               0.336% + 0.996% = 1.33%, limit 2%                ``make eco-ir-split``
spares                                 35 used, 2,777 free; misses by kind, listed      ``make eco-check-spares``
====================================== ================================================ ==============

The spare check now measures the reach of the free spares and, for each kind
that the change used up in a group, the reach of that kind alone. Over whole
groups the reach stays 33.6 um and the second reach 61.9 um. By kind it
misses: a free register is 49.6 um from ``_72603_``, a NOR2 79.8 um and an
AND4 80.6 um from cells between groups 14 and 17, against 40 um, and the
second NOR2 and AND4 lie 99.4 um away, against 80 um. The change needs 8
AND4 and 7 NOR2 cells where a group holds 1 and 2, so it drew on 9 groups.
The miss stands in ``signoff/pending``.

Review
------

The change, its mapping and its timing and crossing plan were reviewed
against the patched RTL by working the netlist's next-state functions and
the read path through every input combination (doc/design_review.rst, W1 to
W5). The review found the upper-layer change (W1, fixed by the route on M2
to M4), the dont_touch flags that the stage lifted and did not set again
(W2, fixed), an incomplete list of rerouted nets (W3, fixed), a gap in the
directed cases for the read select (W4, fixed with five broken copies of the
select each failing), and the spare mix (W5, listed). A second review of the
route on M2 to M4 traced every touched net's wire to its pins in the ECO's
database and found every pin joined and no wire on another net's pin. It
found new wire inside the clock trunks' non-default spacing (W6, fixed), the
dead old route of ``_28440_`` (W7, kept), and two limits of the wire copy
that this layout does not meet (W8).
