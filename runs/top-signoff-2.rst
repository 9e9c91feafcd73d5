Top sign-off on the closed grid, and the flow's parasitics
==========================================================

The whole sign-off run of the top at commit bc53867 (the grid of "Top grid
closed for static IR", the partition with its 24 ps SRAM clock lead) passed
every check but two::

  FAIL  slack   35 of 36 items passed
        fail setup/func/SS: -0.01255 ns (at least 0), g_column[0].u_station.egr_valid[7]$_DFF_P_/QN
             to u_egress.g_bank[7].u_queue.g_column[3].g_row[2].u_gate.u_icg/ENA; 7 of 21044 endpoints miss
  FAIL  levels  0 of 1 items passed
        fail bank_partition: build/signoff/bank_partition.full/report.json says FAIL
  PASS  ir      2 of 2 items passed
  PASS  drc     3 of 3 items passed
  PASS  lvs     7 of 7 items passed

``levels`` failed only because the partition's last run had read the
``bank_partition:record`` row that was removed while it ran, and so reported
FAIL with nothing failing.

The setup miss runs from the station of column 0 to the clock gates of the
egress queues in the east band, about 560 um through ten buffers. The flow's
ECO had left it at +7.6 ps. The same path, timed in the flow's own session
and in sign-off's report, differed in every part:

====================== ========== ==========
part of the path       flow       sign-off
====================== ========== ==========
launch clock           567.3 ps   590.0 ps
data path              447.3 ps   464.8 ps
capture clock          430.3 ps   449.0 ps
slack                  +7.6 ps    -12.6 ps
====================== ========== ==========

The router's own extraction read 10.68 fF on one net of that path where
sign-off read 11.35 fF, and setting the cut resistances on the technology's
layers before it changed nothing in its SPEF. OpenROAD's extraction of the
same DEF, with the kit's cut resistances and the same rules, gave sign-off's
SPEF byte for byte. The flow's ECO, its final timing and both levels' timing
views now read a SPEF from that extraction (``scripts/extract.tcl``).

On those parasitics the ECO started at -39.6 ps and with hold at FF already
at 2.8 ps, under its 3 ps floor, so it first refused every swap. Its floor is
now the lower of 3 ps and the starting hold. It then closed at +5.0 ps with
797 swaps to a faster threshold voltage (564 on the old parasitics). The
slack check of sign-off on that layout (``--only slack``) read:

============= ============= =============
figure        before        after
============= ============= =============
setup at SS   -12.6 ps      +5.1 ps
hold          +6.6 ps       +5.3 ps
swaps         564           797
============= ============= =============

The swaps sit mostly on the stations' packing logic (``egr_offset``), whose
setup before the ECO is -39.6 ps. That logic was not restructured. Its cause,
a long AO332 and AO21 chain ahead of each station register fed from the
partitions' egress ports, is still the thinnest part of the top.
