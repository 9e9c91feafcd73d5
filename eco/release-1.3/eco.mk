# release 1.3: STATUS.dropped as a metal-only ECO on the routed top of
# release 1.2.1. The RTL, model and bench stay as they are; eco/ holds the
# change as one patch, applied here to a copy, and the ECO stage script that
# makes the change on the top's final database with its spare cells.

ECO_PATCH := eco/status_dropped.patch
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_TOP := $(ECO)/frontier_builder
ECO_FINAL := $(ECO_TOP)/final

# the files that the patch changes or adds, by their paths in the project
ECO_PATCHED := $(shell sed -n 's|^+++ b/||p' $(ECO_PATCH))
# the top's RTL with the patched files taken from the copy
ECO_TOP_RTL := $(foreach file,$(TOP_RTL),$(if $(filter $(file),$(ECO_PATCHED)),$(ECO_SRC)/$(file),$(file)))

.PHONY: eco-source eco-synth

eco-source: $(ECO_SRC)/applied

# The copy holds the project's sources and the bench; the patch must apply
# cleanly, and the bench's hook that it carries is applied to the locked
# bench's copy.
$(ECO)/src.sha: $(ECO_PATCH) $(TOP_RTL) tb/frontier_builder_tb.sv model/frontier_model.py model/gen_cases.py \
  doc/interface.rst doc/specification.rst FORCE
	$(hash_inputs)
$(ECO_SRC)/applied: $(ECO)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests doc $(ECO_SRC)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_SRC)/patch.log
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_SRC)/eco/bench_dropped.diff >> $(ECO_SRC)/patch.log
	@if grep -q -i "fuzz\|offset\|reject\|fail" $(ECO_SRC)/patch.log; then \
	  cat $(ECO_SRC)/patch.log; echo "the patch does not apply cleanly"; exit 1; fi
	touch $@

# the patched top, synthesized as the base was; its register names are the
# names that the ECO gives the spare registers it uses
eco-synth: $(ECO_TOP)/synth.v

$(ECO_TOP)/synth.sha: $(ECO_SRC)/applied constraints/frontier_builder.func.sdc tools/synth.tcl tools/tools.mk eco.mk FORCE
	$(hash_inputs)
$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.sha | $(PART)/synth.v
	$(call synthesize,frontier_builder,$(ECO_TOP_RTL),constraints/frontier_builder.func.sdc,$@,bank_partition)

# the change on the top's final database, then its GDS, parasitics and timing
# as the base's final stage has them
.PHONY: eco-top
ECO_STAGE := $(ECO_FINAL)/final.odb

eco-top: $(ECO_FINAL)/final.gds $(ECO_FINAL)/timing_SS.rpt $(ECO_FINAL)/timing_FF.rpt

$(ECO_FINAL)/final.sha: eco/status_dropped.tcl eco/status_dropped.cells flow/load.tcl flow/load_corners.tcl \
  flow/frontier_builder/settings.tcl constraints/frontier_builder.func.sdc $(TOP_VIEWS) FORCE
	$(hash_inputs)
$(ECO_FINAL)/final.odb: $(ECO_FINAL)/final.sha $(TOP_FINAL)/final.odb
	$(TOP_STAGE_ENV) $(TOP_SLVT_ENV) STAGE=final INPUT=$(TOP_FINAL)/final.odb OUTPUT=$@ CHANGE=eco/status_dropped.cells \
	  $(call run_stage,eco/status_dropped.tcl,$(ECO_FINAL)/final.log)

$(ECO_FINAL)/gds.sha: scripts/def_to_gds.py $(PART_FINAL)/final.gds eco.mk FORCE
	$(hash_inputs)
$(ECO_FINAL)/final.gds: $(ECO_FINAL)/gds.sha $(ECO_FINAL)/final.odb
	DEF=$(ECO_FINAL)/final.def OUTPUT=$@ GDS_FILES="$(PART_GDS_FILES) $(SLVT_GDS_FILES)" \
	  BLOCK_GDS_FILES=$(PART_FINAL)/final.gds \
	  LEF_FILES="$(LEF_FILES) $(SLVT_LEF_FILES) $(VIEWS)/bank_partition.lef" ABSTRACT_CELLS=fakeram_256x64 \
	  klayout -zz -r scripts/def_to_gds.py > $(ECO_FINAL)/gds.log 2>&1

$(ECO_FINAL)/final.spef: $(ECO_FINAL)/final.odb scripts/extract.tcl
	$(call extract,$(ECO_FINAL)/final.def,$(LEF_FILES) $(SLVT_LEF_FILES) $(VIEWS)/bank_partition.lef,$@)

$(ECO_FINAL)/timing.sha: flow/route_timing.tcl flow/frontier_builder/partition_clocks.tcl flow/clock_report.tcl \
  flow/cell_report.tcl $(VIEWS)/bank_partition_FF.lib FORCE
	$(hash_inputs)
$(ECO_FINAL)/timing_%.rpt: $(ECO_FINAL)/timing.sha $(ECO_FINAL)/final.odb $(ECO_FINAL)/final.spef
	$(TOP_STAGE_ENV) INPUT=$(ECO_FINAL)/final.odb PARASITICS=$(ECO_FINAL)/final.spef \
	  CORNER_LIB_FILES="$(CORNER_LIB_FILES_$*) $(subst _SS_,_$*_,$(SLVT_SLOW_LIB_FILES)) $(VIEWS)/bank_partition_$*.lib" \
	  $(call run_stage,flow/route_timing.tcl,$(ECO_FINAL)/timing_$*.log)

# setup and hold at the registers that the change feeds
ECO_ENDPOINTS := u_phase_control.dropped$$_DFFE_PP_/D u_phase_control.status_word[6]$$_DFFE_PP_/D \
  u_ring_node.core_status[6]$$_DFFE_PP_/D u_ring_node.ring_out_data[10]$$_DFF_P_/D

$(ECO_FINAL)/paths_%.rpt: $(ECO_FINAL)/timing_%.rpt eco/report_paths.tcl
	LEVEL=frontier_builder INPUT=$(ECO_FINAL)/final.odb PARASITICS=$(ECO_FINAL)/final.spef OUTPUT=$@ \
	  ENDPOINTS='$(ECO_ENDPOINTS)' \
	  CORNER_LIB_FILES="$(CORNER_LIB_FILES_$*) $(subst _SS_,_$*_,$(SLVT_SLOW_LIB_FILES)) $(VIEWS)/bank_partition_$*.lib" \
	  $(call run_stage,eco/report_paths.tcl,$(ECO_FINAL)/paths_$*.log)

# release 1.3 bench check: the directed cases of STATUS.dropped, generated into
# the copy by its own model, the ECO's design description, and the checks of
# function on the patched top with the locked runs and the directed ones
.PHONY: eco-cases eco-design eco-bench-check

ECO_CASES := $(ECO_SRC)/tests/cases
ECO_CASES_DONE := $(ECO_SRC)/status_dropped_cases.done
ECO_DESIGN := $(ECO)/design.json
ECO_MODEL_FILES := $(ECO_SRC)/model/gen_status_dropped.py $(ECO_SRC)/model/frontier_model.py $(ECO_SRC)/model/gen_cases.py
ECO_BENCH_FILES := $(ECO_SRC)/tb/frontier_builder_tb.sv $(ECO_SRC)/tb/status_dropped_cases.sv $(ECO_SRC)/eco/bench_dropped.diff
# the sign-off command's cores
ECO_CHECK_CORES ?= 4

eco-cases: $(ECO_CASES_DONE)
eco-design: $(ECO_DESIGN)

# the copy's files come with the copy
$(ECO_MODEL_FILES) $(ECO_BENCH_FILES): $(ECO_SRC)/applied ;

# The hash lies beside the copy, which is made afresh; the cases are written
# again whenever the copy is.
$(ECO)/status_dropped_cases.sha: $(ECO_MODEL_FILES) FORCE
	$(hash_inputs)
$(ECO_CASES_DONE): $(ECO)/status_dropped_cases.sha
	python3 $(ECO_SRC)/model/gen_status_dropped.py --out $(ECO_CASES) > $(ECO_SRC)/status_dropped_cases.log
	touch $@

$(ECO)/design.sha: design.json $(ECO_PATCH) scripts/eco_design.py $(ECO_BENCH_FILES) FORCE
	$(hash_inputs)
$(ECO_DESIGN): $(ECO)/design.sha $(ECO_CASES_DONE)
	python3 scripts/eco_design.py --design design.json --patch $(ECO_PATCH) --src $(ECO_SRC) \
	  --hook eco/bench_dropped.diff --out $@

# the copy holds the sources without scripts/, so only its model tests run there
eco-bench-check: $(ECO_DESIGN)
	signoff run signoff/frontier_builder_eco.toml -j $(ECO_CHECK_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/frontier_builder_eco.bench
	python3 -m pytest -q $(ECO_SRC)/tests/test_model*.py

# the ECO's final netlist against the patched RTL, the partitions at their pins
.PHONY: eco-equiv
eco-equiv: $(ECO_FINAL)/final.odb $(ECO_TOP)/synth.v
	tools/equivalence.sh frontier_builder $(ECO_FINAL)/final.v $(ECO_TOP)/stages $(BUILD)/equivalence/frontier_builder_eco \
	  "$(EQUIV_LIBS)" bank_partition $(ECO_TOP_RTL)

# everything that the ECO's sign-off reads
.PHONY: eco-build
eco-build: eco-top eco-synth eco-design $(ECO_FINAL)/paths_SS.rpt $(ECO_FINAL)/paths_FF.rpt

# The top's own checks on the ECO's layout: the targets of checks.mk, run
# with the top's layout, RTL, sign-off run and hand-off set to the ECO's.
ECO_CHECKS := $(ECO)/checks
ECO_SIGNOFF := $(BUILD)/signoff/frontier_builder_eco.full
# TOP_RTL is set for the RTL check alone: set for a target that reaches the
# base's layout, it would rebuild the base from the patched RTL.
ECO_CHECK_ENV = LAYOUT_TOP=$(ECO_FINAL) CHECKS=$(ECO_CHECKS) SIGNOFF_TOP=$(ECO_SIGNOFF) HANDOFF=$(ECO)/handoff \
  HANDOFF_TOP=$(ECO_FINAL)
.PHONY: eco-scan-shift eco-reset-x eco-flat-timing eco-interface-spread eco-cell-mix eco-ir-split eco-check-spares \
  eco-layers eco-repeat handoff

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top $(ECO_CHECK_ENV)
eco-reset-x:
	$(MAKE) --no-print-directory reset-x $(ECO_CHECK_ENV) TOP_RTL="$(ECO_TOP_RTL)"
eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(ECO_CHECK_ENV)
eco-interface-spread:
	$(MAKE) --no-print-directory interface-spread $(ECO_CHECK_ENV)
eco-cell-mix:
	$(MAKE) --no-print-directory cell-mix-top $(ECO_CHECK_ENV)
eco-ir-split:
	$(MAKE) --no-print-directory ir-split $(ECO_CHECK_ENV)

# the spare groups after the change, the used cells left out of the reach
eco-check-spares: $(ECO_FINAL)/final.odb
	LEF_FILES="$(LEF_FILES) $(SLVT_LEF_FILES) $(VIEWS)/bank_partition.lef" \
	  python3 scripts/check_floorplan.py frontier_builder $(ECO_FINAL)/final.def --spares --used $(ECO_FINAL)/final.spares.tsv

# the nets and layers that the change drew on, from the two DEFs and GDS; it
# may move M2 to M4 and the vias V1 to V3, and M1 only in the enclosures of
# the via cells VIA12; never a base layer, V0, or M5 and above
ECO_LAYERS := M1 M2 M3 M4 V1 V2 V3
# M1 changes only in the enclosures of the via cells VIA12, which must lie
# inside M1 that both layouts hold, so that its mask and V0's stay as they are
ECO_MASKS_KEPT := M1=19/0 V0=18/0
eco-layers: $(ECO_FINAL)/final.gds
	mkdir -p $(ECO_CHECKS)
	python3 scripts/def_net_diff.py $(TOP_FINAL)/final.def $(ECO_FINAL)/final.def $(ECO_CHECKS)/nets_rerouted.tsv
	$(RUN_CHECK) "GDS LAYERS" 1800 $(ECO_CHECKS)/gds_layers.log \
	  $(or $(PYTHON_EXE),python3) scripts/gds_layer_diff.py $(TOP_FINAL)/final.gds $(ECO_FINAL)/final.gds \
	  --top frontier_builder --allow $(ECO_LAYERS) --table $(ECO_CHECKS)/gds_layers.rst
	$(RUN_CHECK) "GDS LAYERS" 1800 $(ECO_CHECKS)/gds_masks.log \
	  $(or $(PYTHON_EXE),python3) scripts/gds_mask_xor.py $(TOP_FINAL)/final.gds $(ECO_FINAL)/final.gds \
	  --top frontier_builder $(foreach layer,$(ECO_MASKS_KEPT),--layer $(layer)) \
	  --same $(foreach layer,$(ECO_MASKS_KEPT),$(firstword $(subst =, ,$(layer))))

# the change drawn over the ECO's layout, for the run record: green where the
# top cell's metal or vias were added, red where they were taken off
.PHONY: picture-eco
picture-eco: $(ECO_FINAL)/final.gds $(TOP_FINAL)/final.gds scripts/eco_picture.py
	mkdir -p doc/pictures
	BASE=$(TOP_FINAL)/final.gds INPUT=$(ECO_FINAL)/final.gds OUTPUT=doc/pictures/frontier_builder_eco.png WIDTH=1400 \
	  LAYER_PROPERTIES=$(PLATFORM_DIR)/KLayout/asap7.lyp klayout -zz -r scripts/eco_picture.py

# a second ECO from the same base must give the same DEF and GDS
ECO_REPEAT := $(ECO)/repeat
eco-repeat: $(ECO_FINAL)/final.gds
	mkdir -p $(ECO_REPEAT)
	$(TOP_STAGE_ENV) $(TOP_SLVT_ENV) STAGE=final INPUT=$(TOP_FINAL)/final.odb OUTPUT=$(ECO_REPEAT)/final.odb \
	  CHANGE=eco/status_dropped.cells $(call run_stage,eco/status_dropped.tcl,$(ECO_REPEAT)/final.log)
	DEF=$(ECO_REPEAT)/final.def OUTPUT=$(ECO_REPEAT)/final.gds GDS_FILES="$(PART_GDS_FILES) $(SLVT_GDS_FILES)" \
	  BLOCK_GDS_FILES=$(PART_FINAL)/final.gds \
	  LEF_FILES="$(LEF_FILES) $(SLVT_LEF_FILES) $(VIEWS)/bank_partition.lef" ABSTRACT_CELLS=fakeram_256x64 \
	  klayout -zz -r scripts/def_to_gds.py > $(ECO_REPEAT)/gds.log 2>&1
	$(RUN_CHECK) "ECO REPEAT" 60 $(ECO_CHECKS)/repeat.log sh -c 'status=0; for file in final.def final.gds; do \
	  sha256sum $(ECO_FINAL)/$$file $(ECO_REPEAT)/$$file; \
	  cmp -s $(ECO_FINAL)/$$file $(ECO_REPEAT)/$$file || { echo "$$file differs"; status=1; }; done; \
	  [ $$status -eq 0 ] && echo "ECO REPEAT PASS"'

# hand-off views of release 1.3: the top with the ECO in, the partition as it was
handoff:
	$(MAKE) --no-print-directory handoff-views $(ECO_CHECK_ENV)

# continuous integration of the ECO: the patch applies, the change routes on
# the base's final database with its timing met, its netlist equals the
# patched RTL, and the patched bench passes on the patched RTL. The spare
# check runs in the sign-off, where its listed misses are read.
.PHONY: eco-ci
eco-ci: eco-top eco-design eco-equiv
	python3 scripts/flow_gate.py frontier_builder eco --hold --electrical --drc $(ECO_FINAL)/final.drc.log \
	  $(ECO_FINAL)/timing_SS.rpt $(ECO_FINAL)/timing_FF.rpt
	signoff run signoff/frontier_builder_eco.toml --only lock,design,bench --out $(BUILD)/signoff/frontier_builder_eco.ci
