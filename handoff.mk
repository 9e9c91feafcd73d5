# hand-off views for chip integration: GDS, LEF, Liberty, netlist, SPEF and
# SDC of both levels, the flat clock arrival tables and the spare inventory

HANDOFF ?= $(BUILD)/handoff
HANDOFF_TOP ?= $(TOP_FINAL)
HANDOFF_CORNERS := SS TT FF
TOP_VIEW_LIBS_SS := $(CORNER_LIB_FILES_SS) $(SLVT_SLOW_LIB_FILES) $(VIEWS)/bank_partition_SS.lib
TOP_VIEW_LIBS_TT := $(CORNER_LIB_FILES_TT) $(subst _SS_,_TT_,$(SLVT_SLOW_LIB_FILES)) $(VIEWS)/bank_partition_TT.lib
TOP_VIEW_LIBS_FF := $(CORNER_LIB_FILES_FF) $(subst _SS_,_FF_,$(SLVT_SLOW_LIB_FILES)) $(VIEWS)/bank_partition_FF.lib

HANDOFF_MODES := func shift
HANDOFF_SDC := $(foreach level,bank_partition frontier_builder,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level).$(mode).sdc))
HANDOFF_SDC_CHECKS := $(CHECKS)/handoff_sdc

.PHONY: handoff handoff-views clock-arrival-table

handoff: handoff-views

handoff-views: final-partition views-partition $(HANDOFF_TOP)/final.gds \
  $(HANDOFF)/frontier_builder.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/frontier_builder_$(corner).lib) \
  $(HANDOFF_SDC)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/clock
	cp $(PART_FINAL)/final.gds $(HANDOFF)/gds/bank_partition.gds
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF)/gds/frontier_builder.gds
	cp $(VIEWS)/bank_partition.lef $(HANDOFF)/frontier_builder.lef $(HANDOFF)/lef/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/bank_partition_$(corner).lib $(HANDOFF)/frontier_builder_$(corner).lib) $(HANDOFF)/lib/
	cat $(HANDOFF_TOP)/final.v $(PART_FINAL)/final.v > $(HANDOFF)/netlist/frontier_builder.v
	cp $(PART_FINAL)/final.v $(HANDOFF)/netlist/bank_partition.v
	cp $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/bank_partition.$(corner).spef $(HANDOFF)/frontier_builder.$(corner).spef) $(HANDOFF)/spef/
	cp doc/generated/clock_arrivals.rst $(HANDOFF)/clock/
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF)/MANIFEST \
	  --run bank_partition $(SIGNOFF_PART) $(PART_FINAL)/final.def \
	  --run frontier_builder $(SIGNOFF_TOP) $(HANDOFF_TOP)/final.def \
	  $(foreach level,bank_partition frontier_builder,$(foreach mode,$(HANDOFF_MODES), \
	    --check sdc/$(level).$(mode).sdc $(HANDOFF_SDC_CHECKS)/$(level).$(mode).check.log)) \
	  --check 'clock/*' $(CHECKS)/flat/flat_timing_SS.log --check 'clock/*' $(CHECKS)/flat/flat_timing_FF.log
	cat $(HANDOFF)/MANIFEST

# the per-instance clock arrival table, from the tables of the last flat
# timing run, which must have read the signed-off parasitics
clock-arrival-table:
	python3 scripts/clock_arrival_table.py doc/generated/clock_arrivals.rst $(CHECKS)/flat SS FF

# the spare cells of both levels, from their final DEFs
.PHONY: spare-inventory
spare-inventory:
	LEF_FILES="$(LEF_FILES) $(SLVT_LEF_FILES) $(VIEWS)/bank_partition.lef" python3 scripts/spare_inventory.py doc/generated/spares.rst \
	  bank_partition=$(PART_FINAL)/final.def frontier_builder=$(HANDOFF_TOP)/final.def

# the top's own views, one corner a session, with the partition by its view of
# the same corner
$(HANDOFF)/frontier_builder.lef: $(HANDOFF_TOP)/final.odb flow/abstract.tcl
	mkdir -p $(HANDOFF)
	INPUT=$(HANDOFF_TOP)/final.odb OUTPUT=$@ $(call run_stage,flow/abstract.tcl,$(HANDOFF)/abstract.log)

$(HANDOFF)/frontier_builder_%.lib: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef flow/timing_model.tcl \
  $(VIEWS)/bank_partition_%.lib
	mkdir -p $(HANDOFF)
	LEVEL=frontier_builder CORNER=$* CORNER_LIB_FILES="$(TOP_VIEW_LIBS_$*)" INPUT=$(HANDOFF_TOP)/final.odb OUTPUT=$@ \
	  PARASITICS=$(HANDOFF_TOP)/final.spef \
	  LEF_FILES="$(LEF_FILES) $(SLVT_LEF_FILES) $(VIEWS)/bank_partition.lef" \
	  $(call run_stage,flow/timing_model.tcl,$(HANDOFF)/timing_model_$*.log)

# stand-alone SDC of each level and mode. The constraints are read on the
# routed layout at every hand-off corner in one session, so that each port
# budget's reference register is the one nearest the mean at all corners, and
# written out with that register named. A fresh session then reads the written
# file alone and must give the same slack at every port and corner.
HANDOFF_SDC_RUN := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/handoff_sdc.tcl
PART_SDC_ENV := LEVEL=bank_partition CORNERS="$(HANDOFF_CORNERS)" DEF=$(PART_FINAL)/final.def LEF_FILES="$(LEF_FILES) $(SLVT_LEF_FILES)" \
  $(foreach corner,$(HANDOFF_CORNERS),LIB_FILES_$(corner)="$(CORNER_LIB_FILES_$(corner)) $(subst _SS_,_$(corner)_,$(SLVT_SLOW_LIB_FILES))" \
  SPEF_$(corner)=$(VIEWS)/bank_partition.$(corner).spef)
TOP_SDC_ENV := LEVEL=frontier_builder CORNERS="$(HANDOFF_CORNERS)" DEF=$(HANDOFF_TOP)/final.def \
  LEF_FILES="$(LEF_FILES) $(SLVT_LEF_FILES) $(VIEWS)/bank_partition.lef" \
  $(foreach corner,$(HANDOFF_CORNERS),LIB_FILES_$(corner)="$(TOP_VIEW_LIBS_$(corner))" \
  SPEF_$(corner)=$(HANDOFF)/frontier_builder.$(corner).spef)

# $(call handoff_sdc,LEVEL,MODE,ENV)
define handoff_sdc
	mkdir -p $(HANDOFF)/sdc $(HANDOFF_SDC_CHECKS)
	env $(3) SDC=constraints/$(1).$(2).sdc OUTPUT=$(HANDOFF_SDC_CHECKS)/$(1).$(2).sdc \
	  PORTS=$(HANDOFF_SDC_CHECKS)/$(1).$(2).ports $(HANDOFF_SDC_RUN) > $(HANDOFF_SDC_CHECKS)/$(1).$(2).log 2>&1
	$(RUN_CHECK) "HANDOFF SDC" 3600 $(HANDOFF_SDC_CHECKS)/$(1).$(2).check.log \
	  env $(3) SDC=$(HANDOFF_SDC_CHECKS)/$(1).$(2).sdc EXPECT=$(HANDOFF_SDC_CHECKS)/$(1).$(2).ports \
	  PORTS=$(HANDOFF_SDC_CHECKS)/$(1).$(2).readback $(HANDOFF_SDC_RUN)
	cp $(HANDOFF_SDC_CHECKS)/$(1).$(2).sdc $@
endef

$(HANDOFF)/sdc/bank_partition.%.sdc: constraints/bank_partition.%.sdc scripts/handoff_sdc.tcl $(PART_FINAL)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/bank_partition_$(corner).lib)
	$(call handoff_sdc,bank_partition,$*,$(PART_SDC_ENV))

$(HANDOFF)/sdc/frontier_builder.%.sdc: constraints/frontier_builder.%.sdc scripts/handoff_sdc.tcl $(HANDOFF_TOP)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/frontier_builder_$(corner).lib)
	$(call handoff_sdc,frontier_builder,$*,$(TOP_SDC_ENV))

# flat timing reads the top's hand-off constraints once both levels are routed
flat-timing: $(if $(FLAT_ROUTED),$(HANDOFF)/sdc/frontier_builder.func.sdc)

# picture of the routed top from its merged GDS, M2 to M5, for the README
.PHONY: picture-routed
picture-routed: $(HANDOFF_TOP)/routed.png

$(HANDOFF_TOP)/routed.png: $(HANDOFF_TOP)/final.gds scripts/gds_picture.py
	LAYERS="20 30 40 50" INPUT=$(HANDOFF_TOP)/final.gds LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyp OUTPUT=$@ \
	  klayout -zz -r scripts/gds_picture.py

# pictures of both routed levels with a dot at the centre of each spare group,
# magenta for the level's own groups and white for the partitions' groups in
# the top; they are drawn from the final DEF and GDS as they stand
.PHONY: picture-spares
SPARE_PICTURE = LAYERS="20 30 40 50" LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyp klayout -zz -r scripts/gds_picture.py

picture-spares:
	mkdir -p doc/pictures
	SPARES=$(PART_FINAL)/final.def INPUT=$(PART_FINAL)/final.gds WIDTH=1000 \
	  OUTPUT=doc/pictures/bank_partition_spares.png $(SPARE_PICTURE)
	SPARES="$(HANDOFF_TOP)/final.def $(PART_FINAL)/final.def" INPUT=$(HANDOFF_TOP)/final.gds WIDTH=1600 \
	  OUTPUT=doc/pictures/frontier_builder_spares.png $(SPARE_PICTURE)
