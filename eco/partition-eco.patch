commit e06f3ab27e49029e388ad92ceef2287260c8978b
Author: Tucana-FBB maintainers <maintainers@users.noreply.tucana-fbb.example>
Date:   Thu Dec 24 16:55:09 2026 +0000

    Give the partition an ECO on its routed database
    
    At 666.7 ps the partition's routed setup at SS was -0.6 ps on one path,
    SRAM read data through the scanner's OR tree into a word queue entry's gate
    enable, whose cells are all LVT already. The partition now ends with the
    same two-session ECO as the top, kept to LVT and RVT and aimed at 3 ps, and
    a clock gate whose enable ends a missing path may take its LVT twin, whose
    enable setup at SS is about 15 ps shorter. Two word queue gates were
    swapped, and setup went from -0.6 to +0.8 ps with hold at FF at 8.4 ps in
    the ECO's timing.

diff --git a/Makefile b/Makefile
index 1b1ec26..f8c4395 100644
--- a/Makefile
+++ b/Makefile
@@ -159,6 +159,8 @@ $(PART)/11_global_route.sha: flow/global_route.tcl flow/cell_report.tcl $(PART_C
 	$(hash_inputs)
 $(PART)/12_detail_route.sha: flow/detail_route.tcl $(PART_FLOW) FORCE
 	$(hash_inputs)
+$(PART)/13_eco.sha: flow/eco.tcl $(PART_CORNERS_FLOW) FORCE
+	$(hash_inputs)
 $(PART_FINAL)/final.sha: flow/final.tcl $(PART_FLOW) FORCE
 	$(hash_inputs)
 $(PART_FINAL)/gds.sha: scripts/def_to_gds.py Makefile FORCE
@@ -178,8 +180,17 @@ $(PART)/11_global_route.odb: $(PART)/11_global_route.sha $(PART)/10_cts_repair.o
 $(PART)/12_detail_route.odb: $(PART)/12_detail_route.sha $(PART)/11_global_route.odb
 	LEVEL=bank_partition STAGE=12_detail_route INPUT=$(PART)/11_global_route.odb \
 	  $(call run_stage,flow/detail_route.tcl,$(PART)/12_detail_route.log)
-$(PART_FINAL)/final.odb: $(PART_FINAL)/final.sha $(PART)/12_detail_route.odb
-	LEVEL=bank_partition STAGE=final INPUT=$(PART)/12_detail_route.odb \
+# the ECO chooses its swaps on extracted wires in one session, and applies
+# them to the routed database in a second
+$(PART)/12_detail_route.spef: $(PART)/12_detail_route.odb scripts/extract.tcl
+	$(call extract,$(PART)/12_detail_route.def,$(LEF_FILES),$@)
+$(PART)/13_eco.odb: $(PART)/13_eco.sha $(PART)/12_detail_route.odb $(PART)/12_detail_route.spef
+	LEVEL=bank_partition STAGE=13_eco INPUT=$(PART)/12_detail_route.odb PARASITICS=$(PART)/12_detail_route.spef \
+	  FAST_LIB_FILES="$(FAST_LIB_FILES)" $(call run_stage,flow/eco.tcl,$(PART)/13_eco.log)
+	LEVEL=bank_partition STAGE=13_eco INPUT=$(PART)/12_detail_route.odb ECO_SWAPS=$(PART)/13_eco.swaps \
+	  FAST_LIB_FILES="$(FAST_LIB_FILES)" $(call run_stage,flow/eco.tcl,$(PART)/13_eco_apply.log)
+$(PART_FINAL)/final.odb: $(PART_FINAL)/final.sha $(PART)/13_eco.odb
+	LEVEL=bank_partition STAGE=final INPUT=$(PART)/13_eco.odb \
 	  $(call run_stage,flow/final.tcl,$(PART_FINAL)/final.log)
 
 # the cells keep their own layout, the SRAMs stay abstract
diff --git a/flow/bank_partition/settings.tcl b/flow/bank_partition/settings.tcl
index c6dd0ba..8108789 100644
--- a/flow/bank_partition/settings.tcl
+++ b/flow/bank_partition/settings.tcl
@@ -80,13 +80,23 @@ set sram_clock_window 80
 
 # repair after the tree; flat timing across the levels reads hold inside a
 # partition up to 6 ps worse than the partition alone
-# The partition has no ECO, and its routed setup at SS reads about 5 ps
-# better than at global route, so a repair to 5 ps left its paths near
+# The partition's routed setup at SS reads about 5 ps better than at global
+# route, so a repair to 5 ps left its paths near
 # +10 ps against the +15 ps that flat timing must keep. Hold buffers on the
 # paths under this margin are also bypassed where hold allows.
 set setup_margin 15
 set hold_margin 10
 
+# ECO on the routed partition. Its cells stay LVT and RVT, and a clock gate
+# whose enable misses takes the LVT gate, whose enable setup at SS is about
+# 15 ps shorter. The aim is small, so that the swaps stay on the few paths
+# inside the partition that miss and its timing views keep their arcs.
+set eco_faster {R L}
+set eco_clock_gates 1
+set eco_setup_margin 3
+set eco_least_setup 0
+set eco_hold_floor 8
+
 # global route
 set routing_adjustment 0.25
 
