# levels are built one at a time, each with THREADS threads
THREADS ?= 8

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := L R

# slow corner (SS, 0.63 V, 100 C); macros come last, since the first library sets the units
SLOW_LIB_FILES := $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x64.lib

LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

export PLATFORM_DIR SLOW_LIB_FILES LEF_FILES

# SLVT cells come in only by the top's ECO and the partition's clock slew
# stage, so the stages ahead of them keep to LVT and RVT
SLVT_SLOW_LIB_FILES := $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
SLVT_LEF_FILES := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SLVT_GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

include tools/tools.mk

BUILD := build
COMMON_RTL := rtl/common/fbb_pkg.sv rtl/common/clock_gate.sv rtl/common/synchronizer.sv \
  rtl/common/sram_256x64.sv
PARTITION_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/partition/*.sv))
TOP_RTL := $(PARTITION_RTL) $(sort $(wildcard rtl/top/*.sv))

.PHONY: all synth-partition synth-top place-partition picture-partition check-floorplan-partition \
  views-partition place-top picture-top check-floorplan-top FORCE
all: place-partition

# A .sha file changes its time only when the content of its inputs changes, so
# a stage is redone for an edit and not for a touch.
define hash_inputs
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis

PART := $(BUILD)/bank_partition

synth-partition: $(PART)/synth.v

$(PART)/synth.sha: $(PARTITION_RTL) constraints/bank_partition.func.sdc tools/synth.tcl tools/tools.mk Makefile FORCE
	$(hash_inputs)

$(PART)/synth.v: $(PART)/synth.sha
	$(call synthesize,bank_partition,$(PARTITION_RTL),constraints/bank_partition.func.sdc,$@,)

TOP := $(BUILD)/frontier_builder

synth-top: $(TOP)/synth.v

$(TOP)/synth.sha: $(TOP_RTL) constraints/frontier_builder.func.sdc tools/synth.tcl tools/tools.mk Makefile FORCE
	$(hash_inputs)

# the partition is a black box here; its own run goes first, so that no two
# levels run at once
$(TOP)/synth.v: $(TOP)/synth.sha | $(PART)/synth.v
	$(call synthesize,frontier_builder,$(TOP_RTL),constraints/frontier_builder.func.sdc,$@,bank_partition)

# partition layout, one database a stage

PART_STAGES := 1_floorplan 2_taps 3_power_grid 4_scan_swap 5_global_place 6_scan_stitch 6_1_spares 7_detail_place
PART_FLOW := flow/load.tcl flow/bank_partition/settings.tcl constraints/bank_partition.func.sdc Makefile

place-partition: $(PART)/8_place_timing.rpt
picture-partition: $(PART)/placed.png

$(PART)/1_floorplan.sha: flow/bank_partition/floorplan.tcl $(PART_FLOW) FORCE
	$(hash_inputs)
$(PART)/2_taps.sha: flow/taps.tcl $(PART_FLOW) FORCE
	$(hash_inputs)
$(PART)/3_power_grid.sha: flow/bank_partition/power_grid.tcl $(PART_FLOW) FORCE
	$(hash_inputs)
$(PART)/4_scan_swap.sha: flow/scan_swap.tcl $(PART_FLOW) FORCE
	$(hash_inputs)
$(PART)/5_global_place.sha: flow/global_place.tcl $(PART_FLOW) FORCE
	$(hash_inputs)
$(PART)/6_scan_stitch.sha: flow/scan_stitch.tcl $(PART_FLOW) FORCE
	$(hash_inputs)
$(PART)/6_1_spares.sha: flow/spares.tcl flow/spare_group.txt $(PART_FLOW) FORCE
	$(hash_inputs)
$(PART)/7_detail_place.sha: flow/detail_place.tcl $(PART_FLOW) FORCE
	$(hash_inputs)
$(PART)/8_place_timing.sha: flow/place_timing.tcl $(PART_FLOW) FORCE
	$(hash_inputs)

$(PART)/1_floorplan.odb: $(PART)/1_floorplan.sha $(PART)/synth.v
	LEVEL=bank_partition STAGE=1_floorplan INPUT=$(PART)/synth.v \
	  $(call run_stage,flow/bank_partition/floorplan.tcl,$(PART)/1_floorplan.log)
$(PART)/2_taps.odb: $(PART)/2_taps.sha $(PART)/1_floorplan.odb
	LEVEL=bank_partition STAGE=2_taps INPUT=$(PART)/1_floorplan.odb \
	  $(call run_stage,flow/taps.tcl,$(PART)/2_taps.log)
$(PART)/3_power_grid.odb: $(PART)/3_power_grid.sha $(PART)/2_taps.odb
	LEVEL=bank_partition STAGE=3_power_grid INPUT=$(PART)/2_taps.odb \
	  $(call run_stage,flow/bank_partition/power_grid.tcl,$(PART)/3_power_grid.log)
$(PART)/4_scan_swap.odb: $(PART)/4_scan_swap.sha $(PART)/3_power_grid.odb
	LEVEL=bank_partition STAGE=4_scan_swap INPUT=$(PART)/3_power_grid.odb \
	  $(call run_stage,flow/scan_swap.tcl,$(PART)/4_scan_swap.log)
$(PART)/5_global_place.odb: $(PART)/5_global_place.sha $(PART)/4_scan_swap.odb
	LEVEL=bank_partition STAGE=5_global_place INPUT=$(PART)/4_scan_swap.odb \
	  $(call run_stage,flow/global_place.tcl,$(PART)/5_global_place.log)
$(PART)/6_scan_stitch.odb: $(PART)/6_scan_stitch.sha $(PART)/5_global_place.odb
	LEVEL=bank_partition STAGE=6_scan_stitch INPUT=$(PART)/5_global_place.odb \
	  $(call run_stage,flow/scan_stitch.tcl,$(PART)/6_scan_stitch.log)
$(PART)/6_1_spares.odb: $(PART)/6_1_spares.sha $(PART)/6_scan_stitch.odb
	LEVEL=bank_partition STAGE=6_1_spares INPUT=$(PART)/6_scan_stitch.odb \
	  $(call run_stage,flow/spares.tcl,$(PART)/6_1_spares.log)
$(PART)/7_detail_place.odb: $(PART)/7_detail_place.sha $(PART)/6_1_spares.odb
	LEVEL=bank_partition STAGE=7_detail_place INPUT=$(PART)/6_1_spares.odb \
	  $(call run_stage,flow/detail_place.tcl,$(PART)/7_detail_place.log)
$(PART)/8_place_timing.rpt: $(PART)/8_place_timing.sha $(PART)/7_detail_place.odb
	LEVEL=bank_partition STAGE=8_place_timing INPUT=$(PART)/7_detail_place.odb \
	  $(call run_stage,flow/place_timing.tcl,$(PART)/8_place_timing.log)

$(foreach stage,$(PART_STAGES),$(eval .PHONY: $(stage)-partition))
$(foreach stage,$(PART_STAGES),$(eval $(stage)-partition: $(PART)/$(stage).odb))

# floorplan and scan targets on the placed partition
check-floorplan-partition: $(PART)/7_detail_place.odb
	python3 scripts/check_floorplan.py bank_partition $(PART)/7_detail_place.def

FORCE:

# picture of the placed partition, drawn from its DEF
$(PART)/placed.png: $(PART)/7_detail_place.odb scripts/layout_picture.py
	INPUT=$(PART)/7_detail_place.def OUTPUT=$@ klayout -zz -r scripts/layout_picture.py

# partition back end: clock tree, repair at both corners, routing, fill and
# GDS, then timing on extracted wires with one corner a session
.PHONY: cts-partition route-partition final-partition signoff-partition
FAST_LIB_FILES := $(subst _SS_,_FF_,$(SLOW_LIB_FILES))
PART_CORNERS_FLOW := flow/load_corners.tcl $(ROUTER_HOOKS) $(PART_FLOW)
PART_FINAL := $(PART)/final
PART_GDS_FILES := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

cts-partition: $(PART)/10_cts_repair.odb
route-partition: $(PART)/12_detail_route.odb
# Parasitics of a routed level for the flow's own timing come from its DEF
# and the open extractor that sign-off uses, which reads about 6% more
# capacitance on the top's long wires than the router's own extraction.
# $(call extract,DEF,LEF_FILES,SPEF)
extract = DEF=$(1) LEF_FILES="$(2)" OUTPUT=$(3) openroad -no_init -no_splash -exit -threads $(THREADS) \
  scripts/extract.tcl > $(basename $(3)).extract.log 2>&1

final-partition: $(PART_FINAL)/final.gds $(PART_FINAL)/timing_SS.rpt $(PART_FINAL)/timing_FF.rpt

$(PART)/9_cts.sha: flow/cts.tcl flow/clock_report.tcl $(PART_FLOW) FORCE
	$(hash_inputs)
$(PART)/10_cts_repair.sha: flow/cts_repair.tcl flow/clock_report.tcl flow/cell_report.tcl $(PART_CORNERS_FLOW) FORCE
	$(hash_inputs)
$(PART)/11_global_route.sha: flow/global_route.tcl flow/cell_report.tcl $(PART_CORNERS_FLOW) FORCE
	$(hash_inputs)
$(PART)/12_detail_route.sha: flow/detail_route.tcl $(PART_FLOW) FORCE
	$(hash_inputs)
$(PART_FINAL)/final.sha: flow/final.tcl $(PART_FLOW) FORCE
	$(hash_inputs)
$(PART_FINAL)/gds.sha: scripts/def_to_gds.py Makefile FORCE
	$(hash_inputs)
$(PART_FINAL)/timing.sha: flow/route_timing.tcl flow/clock_report.tcl flow/cell_report.tcl $(PART_FLOW) FORCE
	$(hash_inputs)

$(PART)/9_cts.odb: $(PART)/9_cts.sha $(PART)/7_detail_place.odb
	LEVEL=bank_partition STAGE=9_cts INPUT=$(PART)/7_detail_place.odb \
	  $(call run_stage,flow/cts.tcl,$(PART)/9_cts.log)
$(PART)/10_cts_repair.odb: $(PART)/10_cts_repair.sha $(PART)/9_cts.odb
	LEVEL=bank_partition STAGE=10_cts_repair INPUT=$(PART)/9_cts.odb FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(call run_stage,flow/cts_repair.tcl,$(PART)/10_cts_repair.log)
$(PART)/11_global_route.odb: $(PART)/11_global_route.sha $(PART)/10_cts_repair.odb
	LEVEL=bank_partition STAGE=11_global_route INPUT=$(PART)/10_cts_repair.odb FAST_LIB_FILES="$(FAST_LIB_FILES)" \
	  $(call run_stage,flow/global_route.tcl,$(PART)/11_global_route.log)
$(PART)/12_detail_route.odb: $(PART)/12_detail_route.sha $(PART)/11_global_route.odb
	LEVEL=bank_partition STAGE=12_detail_route INPUT=$(PART)/11_global_route.odb \
	  $(call run_stage,flow/detail_route.tcl,$(PART)/12_detail_route.log)
# register clock pins over the slew limit on the routed wires get their clock
# drivers' faster twins, chosen on extracted wires and applied to the
# database as routed
$(PART)/13_clock_slew.sha: flow/clock_slew.tcl $(PART_FLOW) FORCE
	$(hash_inputs)
$(PART)/12_detail_route.spef: $(PART)/12_detail_route.odb scripts/extract.tcl
	$(call extract,$(PART)/12_detail_route.def,$(LEF_FILES),$@)
$(PART)/13_clock_slew.odb: $(PART)/13_clock_slew.sha $(PART)/12_detail_route.odb $(PART)/12_detail_route.spef
	LEVEL=bank_partition STAGE=13_clock_slew INPUT=$(PART)/12_detail_route.odb PARASITICS=$(PART)/12_detail_route.spef \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(SLVT_SLOW_LIB_FILES)" SLVT_LEF_FILES="$(SLVT_LEF_FILES)" \
	  $(call run_stage,flow/clock_slew.tcl,$(PART)/13_clock_slew.log)
	LEVEL=bank_partition STAGE=13_clock_slew INPUT=$(PART)/12_detail_route.odb SWAPS=$(PART)/13_clock_slew.swaps \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(SLVT_SLOW_LIB_FILES)" SLVT_LEF_FILES="$(SLVT_LEF_FILES)" \
	  $(call run_stage,flow/clock_slew.tcl,$(PART)/13_clock_slew_apply.log)

$(PART_FINAL)/final.odb: $(PART_FINAL)/final.sha $(PART)/13_clock_slew.odb
	LEVEL=bank_partition STAGE=final INPUT=$(PART)/13_clock_slew.odb \
	  SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(SLVT_SLOW_LIB_FILES)" \
	  $(call run_stage,flow/final.tcl,$(PART_FINAL)/final.log)

# the cells keep their own layout, the SRAMs stay abstract
$(PART_FINAL)/final.gds: $(PART_FINAL)/gds.sha $(PART_FINAL)/final.odb
	DEF=$(PART_FINAL)/final.def OUTPUT=$@ GDS_FILES="$(PART_GDS_FILES) $(SLVT_GDS_FILES)" \
	  LEF_FILES="$(LEF_FILES) $(SLVT_LEF_FILES)" ABSTRACT_CELLS=fakeram_256x64 \
	  klayout -zz -r scripts/def_to_gds.py > $(PART_FINAL)/gds.log 2>&1

$(PART_FINAL)/final.spef: $(PART_FINAL)/final.odb scripts/extract.tcl
	$(call extract,$(PART_FINAL)/final.def,$(LEF_FILES) $(SLVT_LEF_FILES),$@)

$(PART_FINAL)/timing_%.rpt: $(PART_FINAL)/timing.sha $(PART_FINAL)/final.odb $(PART_FINAL)/final.spef
	LEVEL=bank_partition STAGE=timing_$* INPUT=$(PART_FINAL)/final.odb PARASITICS=$(PART_FINAL)/final.spef \
	  CORNER_LIB_FILES="$(subst _SS_,_$*_,$(SLOW_LIB_FILES) $(SLVT_SLOW_LIB_FILES))" \
	  $(call run_stage,flow/route_timing.tcl,$(PART_FINAL)/timing_$*.log)

signoff-partition: final-partition
	signoff run signoff/bank_partition.toml --out $(BUILD)/signoff/bank_partition.full

# partition views from its routed database; each timing view is written in a
# session of its own, with only its corner's libraries read
VIEWS := $(PART)/views
VIEW_SOURCE := $(PART_FINAL)/final.odb
VIEW_CORNERS := SS TT FF
CORNER_LIB_FILES_SS := $(SLOW_LIB_FILES)
CORNER_LIB_FILES_TT := $(subst _SS_,_TT_,$(SLOW_LIB_FILES))
CORNER_LIB_FILES_FF := $(subst _SS_,_FF_,$(SLOW_LIB_FILES))

views-partition: $(VIEWS)/bank_partition.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/bank_partition_$(corner).lib)

$(VIEWS)/abstract.sha: flow/abstract.tcl Makefile FORCE
	$(hash_inputs)
$(VIEWS)/timing_model.sha: flow/timing_model.tcl flow/clock_report.tcl $(PART_FLOW) FORCE
	$(hash_inputs)

$(VIEWS)/bank_partition.lef: $(VIEWS)/abstract.sha $(VIEW_SOURCE)
	INPUT=$(VIEW_SOURCE) OUTPUT=$@ $(call run_stage,flow/abstract.tcl,$(VIEWS)/abstract.log)
$(VIEWS)/bank_partition_%.lib: $(VIEWS)/timing_model.sha $(VIEW_SOURCE) $(PART_FINAL)/final.spef
	LEVEL=bank_partition CORNER=$* CORNER_LIB_FILES="$(CORNER_LIB_FILES_$*) $(subst _SS_,_$*_,$(SLVT_SLOW_LIB_FILES))" \
	  INPUT=$(VIEW_SOURCE) OUTPUT=$@ \
	  PARASITICS=$(PART_FINAL)/final.spef \
	  $(call run_stage,flow/timing_model.tcl,$(VIEWS)/timing_model_$*.log)

# top layout, one database a stage, with the partition by its views

TOP_STAGES := 1_floorplan 2_taps 3_power_grid 4_scan_swap 5_global_place 6_scan_stitch 6_1_spares 7_detail_place
TOP_VIEWS := $(VIEWS)/bank_partition.lef $(VIEWS)/bank_partition_SS.lib
TOP_FLOW := flow/load.tcl flow/frontier_builder/settings.tcl constraints/frontier_builder.func.sdc Makefile $(TOP_VIEWS)
TOP_STAGE_ENV = LEVEL=frontier_builder STAGE=$(basename $(notdir $@)) \
  LEF_FILES="$(LEF_FILES) $(VIEWS)/bank_partition.lef" SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(VIEWS)/bank_partition_SS.lib"

place-top: views-partition $(TOP)/8_place_timing.rpt
picture-top: $(TOP)/placed.png

$(TOP)/1_floorplan.sha: flow/frontier_builder/floorplan.tcl $(TOP_FLOW) FORCE
	$(hash_inputs)
$(TOP)/2_taps.sha: flow/taps.tcl $(TOP_FLOW) FORCE
	$(hash_inputs)
$(TOP)/3_power_grid.sha: flow/frontier_builder/power_grid.tcl $(TOP_FLOW) FORCE
	$(hash_inputs)
$(TOP)/4_scan_swap.sha: flow/scan_swap.tcl $(TOP_FLOW) FORCE
	$(hash_inputs)
$(TOP)/5_global_place.sha: flow/frontier_builder/global_place.tcl $(TOP_FLOW) FORCE
	$(hash_inputs)
$(TOP)/6_scan_stitch.sha: flow/scan_stitch.tcl $(TOP_FLOW) FORCE
	$(hash_inputs)
$(TOP)/6_1_spares.sha: flow/spares.tcl flow/spare_group.txt $(TOP_FLOW) FORCE
	$(hash_inputs)
$(TOP)/7_detail_place.sha: flow/detail_place.tcl $(TOP_FLOW) FORCE
	$(hash_inputs)
$(TOP)/8_place_timing.sha: flow/place_timing.tcl $(TOP_FLOW) FORCE
	$(hash_inputs)

# the top's synthesis and the partition's views come first
$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.sha $(TOP)/synth.v
	$(TOP_STAGE_ENV) INPUT=$(TOP)/synth.v \
	  $(call run_stage,flow/frontier_builder/floorplan.tcl,$(TOP)/1_floorplan.log)
$(TOP)/2_taps.odb: $(TOP)/2_taps.sha $(TOP)/1_floorplan.odb
	$(TOP_STAGE_ENV) INPUT=$(TOP)/1_floorplan.odb \
	  $(call run_stage,flow/taps.tcl,$(TOP)/2_taps.log)
$(TOP)/3_power_grid.odb: $(TOP)/3_power_grid.sha $(TOP)/2_taps.odb
	$(TOP_STAGE_ENV) INPUT=$(TOP)/2_taps.odb \
	  $(call run_stage,flow/frontier_builder/power_grid.tcl,$(TOP)/3_power_grid.log)
$(TOP)/4_scan_swap.odb: $(TOP)/4_scan_swap.sha $(TOP)/3_power_grid.odb
	$(TOP_STAGE_ENV) INPUT=$(TOP)/3_power_grid.odb \
	  $(call run_stage,flow/scan_swap.tcl,$(TOP)/4_scan_swap.log)
$(TOP)/5_global_place.odb: $(TOP)/5_global_place.sha $(TOP)/4_scan_swap.odb
	$(TOP_STAGE_ENV) INPUT=$(TOP)/4_scan_swap.odb \
	  $(call run_stage,flow/frontier_builder/global_place.tcl,$(TOP)/5_global_place.log)
$(TOP)/6_scan_stitch.odb: $(TOP)/6_scan_stitch.sha $(TOP)/5_global_place.odb
	$(TOP_STAGE_ENV) INPUT=$(TOP)/5_global_place.odb \
	  $(call run_stage,flow/scan_stitch.tcl,$(TOP)/6_scan_stitch.log)
$(TOP)/6_1_spares.odb: $(TOP)/6_1_spares.sha $(TOP)/6_scan_stitch.odb
	$(TOP_STAGE_ENV) INPUT=$(TOP)/6_scan_stitch.odb \
	  $(call run_stage,flow/spares.tcl,$(TOP)/6_1_spares.log)
$(TOP)/7_detail_place.odb: $(TOP)/7_detail_place.sha $(TOP)/6_1_spares.odb
	$(TOP_STAGE_ENV) INPUT=$(TOP)/6_1_spares.odb \
	  $(call run_stage,flow/detail_place.tcl,$(TOP)/7_detail_place.log)
$(TOP)/8_place_timing.rpt: $(TOP)/8_place_timing.sha $(TOP)/7_detail_place.odb
	$(TOP_STAGE_ENV) INPUT=$(TOP)/7_detail_place.odb \
	  $(call run_stage,flow/place_timing.tcl,$(TOP)/8_place_timing.log)

$(foreach stage,$(TOP_STAGES),$(eval .PHONY: $(stage)-top))
$(foreach stage,$(TOP_STAGES),$(eval $(stage)-top: $(TOP)/$(stage).odb))

# floorplan and scan targets on the placed top
check-floorplan-top: $(TOP)/7_detail_place.odb
	LEF_FILES="$(LEF_FILES) $(VIEWS)/bank_partition.lef" \
	  python3 scripts/check_floorplan.py frontier_builder $(TOP)/7_detail_place.def

# picture of the placed top, with the partitions' outlines and the bands; the
# picture finds its LEF files from the DEF's folder, so their paths are absolute
$(TOP)/placed.png: $(TOP)/7_detail_place.odb scripts/layout_picture.py
	INPUT=$(TOP)/7_detail_place.def OUTPUT=$@ BLOCK=bank_partition \
	  LEF_FILES="$(LEF_FILES) $(abspath $(VIEWS)/bank_partition.lef)" klayout -zz -r scripts/layout_picture.py

# top back end: the tree with a feed to each partition's clock pins, repair
# at both corners, routing, a setup ECO, fill, and the GDS with the
# partition's own layout merged in, then timing on extracted wires with one
# corner a session
.PHONY: cts-top route-top eco-top final-top signoff-top
TOP_FAST_ENV = FAST_LIB_FILES="$(FAST_LIB_FILES) $(VIEWS)/bank_partition_FF.lib"
TOP_CORNERS_FLOW := flow/load_corners.tcl $(ROUTER_HOOKS) $(TOP_FLOW) $(VIEWS)/bank_partition_FF.lib
TOP_FINAL := $(TOP)/final

TOP_SLVT_ENV = SLOW_LIB_FILES="$(SLOW_LIB_FILES) $(SLVT_SLOW_LIB_FILES) $(VIEWS)/bank_partition_SS.lib" \
  FAST_LIB_FILES="$(FAST_LIB_FILES) $(subst _SS_,_FF_,$(SLVT_SLOW_LIB_FILES)) $(VIEWS)/bank_partition_FF.lib" \
  LEF_FILES="$(LEF_FILES) $(SLVT_LEF_FILES) $(VIEWS)/bank_partition.lef" SLVT_LEF_FILES="$(SLVT_LEF_FILES)"

cts-top: $(TOP)/10_cts_repair.odb
route-top: $(TOP)/12_detail_route.odb
eco-top: $(TOP)/13_eco.odb
# the top's sign-off reads the partition's views at every corner, the typical
# one for power, though the layout reads only the slow and fast ones
final-top: $(TOP_FINAL)/final.gds $(TOP_FINAL)/timing_SS.rpt $(TOP_FINAL)/timing_FF.rpt views-partition

$(TOP)/9_cts.sha: flow/frontier_builder/cts.tcl flow/frontier_builder/partition_clocks.tcl flow/clock_report.tcl \
  $(TOP_FLOW) FORCE
	$(hash_inputs)
$(TOP)/10_cts_repair.sha: flow/cts_repair.tcl flow/clock_report.tcl flow/cell_report.tcl $(TOP_CORNERS_FLOW) FORCE
	$(hash_inputs)
$(TOP)/11_global_route.sha: flow/global_route.tcl flow/cell_report.tcl $(TOP_CORNERS_FLOW) FORCE
	$(hash_inputs)
$(TOP)/12_detail_route.sha: flow/detail_route.tcl $(TOP_FLOW) FORCE
	$(hash_inputs)
$(TOP)/13_eco.sha: flow/eco.tcl $(TOP_CORNERS_FLOW) FORCE
	$(hash_inputs)
$(TOP_FINAL)/final.sha: flow/final.tcl $(TOP_FLOW) FORCE
	$(hash_inputs)
$(TOP_FINAL)/gds.sha: scripts/def_to_gds.py $(PART_FINAL)/final.gds Makefile FORCE
	$(hash_inputs)
$(TOP_FINAL)/timing.sha: flow/route_timing.tcl flow/frontier_builder/partition_clocks.tcl flow/clock_report.tcl \
  flow/cell_report.tcl $(TOP_FLOW) $(VIEWS)/bank_partition_FF.lib FORCE
	$(hash_inputs)

$(TOP)/9_cts.odb: $(TOP)/9_cts.sha $(TOP)/7_detail_place.odb
	$(TOP_STAGE_ENV) INPUT=$(TOP)/7_detail_place.odb \
	  $(call run_stage,flow/frontier_builder/cts.tcl,$(TOP)/9_cts.log)
$(TOP)/10_cts_repair.odb: $(TOP)/10_cts_repair.sha $(TOP)/9_cts.odb
	$(TOP_STAGE_ENV) $(TOP_FAST_ENV) INPUT=$(TOP)/9_cts.odb \
	  $(call run_stage,flow/cts_repair.tcl,$(TOP)/10_cts_repair.log)
$(TOP)/11_global_route.odb: $(TOP)/11_global_route.sha $(TOP)/10_cts_repair.odb
	$(TOP_STAGE_ENV) $(TOP_FAST_ENV) INPUT=$(TOP)/10_cts_repair.odb \
	  $(call run_stage,flow/global_route.tcl,$(TOP)/11_global_route.log)
$(TOP)/12_detail_route.odb: $(TOP)/12_detail_route.sha $(TOP)/11_global_route.odb
	$(TOP_STAGE_ENV) INPUT=$(TOP)/11_global_route.odb \
	  $(call run_stage,flow/detail_route.tcl,$(TOP)/12_detail_route.log)
# the ECO chooses its swaps on extracted wires in one session, and applies
# them to the routed database in a second
$(TOP)/12_detail_route.spef: $(TOP)/12_detail_route.odb scripts/extract.tcl
	$(call extract,$(TOP)/12_detail_route.def,$(LEF_FILES) $(SLVT_LEF_FILES) $(VIEWS)/bank_partition.lef,$@)
$(TOP)/13_eco.odb: $(TOP)/13_eco.sha $(TOP)/12_detail_route.odb $(TOP)/12_detail_route.spef
	$(TOP_STAGE_ENV) $(TOP_SLVT_ENV) INPUT=$(TOP)/12_detail_route.odb PARASITICS=$(TOP)/12_detail_route.spef \
	  $(call run_stage,flow/eco.tcl,$(TOP)/13_eco.log)
	$(TOP_STAGE_ENV) $(TOP_SLVT_ENV) INPUT=$(TOP)/12_detail_route.odb ECO_SWAPS=$(TOP)/13_eco.swaps \
	  $(call run_stage,flow/eco.tcl,$(TOP)/13_eco_apply.log)
$(TOP_FINAL)/final.odb: $(TOP_FINAL)/final.sha $(TOP)/13_eco.odb
	$(TOP_STAGE_ENV) $(TOP_SLVT_ENV) INPUT=$(TOP)/13_eco.odb \
	  $(call run_stage,flow/final.tcl,$(TOP_FINAL)/final.log)

# each partition takes its layout from the partition's GDS, and the SRAMs in
# it stay abstract
$(TOP_FINAL)/final.gds: $(TOP_FINAL)/gds.sha $(TOP_FINAL)/final.odb
	DEF=$(TOP_FINAL)/final.def OUTPUT=$@ GDS_FILES="$(PART_GDS_FILES) $(SLVT_GDS_FILES)" \
	  BLOCK_GDS_FILES=$(PART_FINAL)/final.gds \
	  LEF_FILES="$(LEF_FILES) $(SLVT_LEF_FILES) $(VIEWS)/bank_partition.lef" ABSTRACT_CELLS=fakeram_256x64 \
	  klayout -zz -r scripts/def_to_gds.py > $(TOP_FINAL)/gds.log 2>&1

$(TOP_FINAL)/final.spef: $(TOP_FINAL)/final.odb scripts/extract.tcl
	$(call extract,$(TOP_FINAL)/final.def,$(LEF_FILES) $(SLVT_LEF_FILES) $(VIEWS)/bank_partition.lef,$@)

$(TOP_FINAL)/timing_%.rpt: $(TOP_FINAL)/timing.sha $(TOP_FINAL)/final.odb $(TOP_FINAL)/final.spef
	$(TOP_STAGE_ENV) INPUT=$(TOP_FINAL)/final.odb PARASITICS=$(TOP_FINAL)/final.spef \
	  CORNER_LIB_FILES="$(CORNER_LIB_FILES_$*) $(subst _SS_,_$*_,$(SLVT_SLOW_LIB_FILES)) $(VIEWS)/bank_partition_$*.lib" \
	  $(call run_stage,flow/route_timing.tcl,$(TOP_FINAL)/timing_$*.log)

signoff-top: final-top
	signoff run signoff/frontier_builder.toml --out $(BUILD)/signoff/frontier_builder.full

include checks.mk
include handoff.mk
include signoff.mk
