# checks on the built levels, and the continuous-integration sequence

EQUIV_LIBS = $(SLOW_LIB_FILES) $(SLVT_SLOW_LIB_FILES)

.PHONY: equiv-partition equiv-top model-tests cases-check sram-gate-check bench-check early-partition early-top flow-gate-partition \
  flow-gate-top check-spares-partition check-spares-top ci

# the partition's last layout netlist against its RTL
equiv-partition: $(PART_FINAL)/final.odb
	$(call prove_equal,bank_partition,$(PART_FINAL)/final.v,$(BUILD)/equivalence/bank_partition,,$(PARTITION_RTL))

# the top's last layout netlist against its RTL, the partitions compared at their pins
equiv-top: $(TOP_FINAL)/final.odb
	$(call prove_equal,frontier_builder,$(TOP_FINAL)/final.v,$(BUILD)/equivalence/frontier_builder,bank_partition,$(TOP_RTL))

model-tests:
	python3 -m pytest -q tests

# the directed cases of STATUS.dropped are generated files: written again by
# their generator, they must equal the committed ones
CASES_AGAIN := $(BUILD)/cases
cases-check:
	rm -rf $(CASES_AGAIN)
	mkdir -p $(CASES_AGAIN)
	python3 model/gen_status_dropped.py --out $(CASES_AGAIN) > $(CASES_AGAIN)/gen.log
	@status=0; for file in tests/cases/status_dropped_*.hex; do \
	  cmp -s $$file $(CASES_AGAIN)/$$(basename $$file) || { echo "$$file differs from its generator's output"; status=1; }; done; \
	  [ $$(ls $(CASES_AGAIN)/*.hex | wc -l) -eq $$(ls tests/cases/status_dropped_*.hex | wc -l) ] || \
	  { echo "the generator writes $$(ls $(CASES_AGAIN)/*.hex | wc -l) cases, tests/cases holds $$(ls tests/cases/status_dropped_*.hex | wc -l)"; status=1; }; \
	  [ $$status -eq 0 ] && echo "CASES PASS: $$(ls tests/cases/status_dropped_*.hex | wc -l) status_dropped cases equal their generator's output"

# the locked limits, design description, testbench, coverage and mutants, at
# both levels
bench-check:
	signoff run signoff/bank_partition.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bank_partition.bench
	signoff run signoff/frontier_builder.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/frontier_builder.bench

early-partition: $(PART)/7_detail_place.odb
	signoff run signoff/bank_partition.toml --early $(PART)/7_detail_place.def --out $(BUILD)/signoff/bank_partition.early

early-top: $(TOP)/7_detail_place.odb views-partition
	signoff run signoff/frontier_builder.toml --early $(TOP)/7_detail_place.def --out $(BUILD)/signoff/frontier_builder.early

# the flow of each level as far as it goes, held to its slack and router
# violations but for the misses that signoff/pending waives
flow-gate-partition: final-partition
	python3 scripts/flow_gate.py bank_partition route --hold --electrical --drc $(PART)/12_detail_route.log \
	  SS=$(PART_FINAL)/timing_SS.rpt FF=$(PART_FINAL)/timing_FF.rpt

flow-gate-top: final-top
	python3 scripts/flow_gate.py frontier_builder route --hold --electrical --drc $(TOP)/12_detail_route.log \
	  SS=$(TOP_FINAL)/timing_SS.rpt FF=$(TOP_FINAL)/timing_FF.rpt

# the spare groups of each routed level, their clock pins on the tree's leaves
check-spares-partition: final-partition
	LEF_FILES="$(LEF_FILES) $(SLVT_LEF_FILES)" python3 scripts/check_floorplan.py bank_partition $(PART_FINAL)/final.def --spares

check-spares-top: final-top
	LEF_FILES="$(LEF_FILES) $(SLVT_LEF_FILES) $(VIEWS)/bank_partition.lef" \
	  python3 scripts/check_floorplan.py frontier_builder $(TOP_FINAL)/final.def --spares

ci: signoff-empty-build-check model-tests cases-check sram-gate-check sweep-walk reset-cases bench-check egress-packing flow-gate-partition check-floorplan-partition check-spares-partition \
  early-partition equiv-partition flow-gate-top check-floorplan-top check-spares-top early-top equiv-top

# own checks of the targets that sign-off does not measure; each ends its log
# with NAME PASS or NAME FAIL
.PHONY: scan-shift-partition scan-shift-top egress-packing reset-x reset-x-netlist clock-targets-partition \
  cell-mix-partition cell-mix-top eco-touch-up ir-split flat-timing interface-spread

CHECKS := $(BUILD)/checks
CHECK_THREADS := 4
RUN_CHECK := scripts/run_check.sh
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
SIM_CACHE := $(CHECKS)/cache
SIGNOFF_PART := $(BUILD)/signoff/bank_partition.full
SIGNOFF_TOP := $(BUILD)/signoff/frontier_builder.full

# each level's last layout netlist and DEF, the routed ones once they exist;
# LAYOUT_TOP names another routed top for the top's own checks
LAYOUT_TOP ?= $(TOP_FINAL)
PART_NETLIST := $(firstword $(wildcard $(PART_FINAL)/final.v) $(PART)/7_detail_place.v)
TOP_NETLIST := $(firstword $(wildcard $(LAYOUT_TOP)/final.v) $(TOP)/7_detail_place.v)
PART_LAST_DEF := $(firstword $(wildcard $(PART_FINAL)/final.def $(PART)/12_detail_route.def \
  $(PART)/11_global_route.def $(PART)/10_cts_repair.def $(PART)/9_cts.def) $(PART)/7_detail_place.def)
TOP_LAST_DEF := $(firstword $(wildcard $(LAYOUT_TOP)/final.def) $(TOP)/7_detail_place.def)

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(PLATFORM_DIR) $@

# scan shift through every chain of a layout netlist
scan-shift-partition: $(CELL_MODELS)
	mkdir -p $(CHECKS)/bank_partition
	python3 scripts/scan_shift_bench.py bank_partition $(PART_NETLIST) $(PART)/scan_chains.txt \
	  $(CHECKS)/bank_partition/scan_shift_tb.sv
	$(RUN_CHECK) "SCAN SHIFT" 900 $(CHECKS)/bank_partition/scan_shift.log \
	  $(call simulate,scan_shift_tb,$(CHECKS)/bank_partition/scan_shift_tb.sv $(PART_NETLIST) $(CELL_MODELS) sim/fakeram_256x64.v,$(SIM_CACHE))

scan-shift-top: $(CELL_MODELS)
	mkdir -p $(CHECKS)/frontier_builder
	python3 scripts/scan_shift_bench.py frontier_builder $(TOP_NETLIST) $(TOP)/scan_chains.txt \
	  $(CHECKS)/frontier_builder/scan_shift_tb.sv bank_partition:$(PART_NETLIST):$(PART)/scan_chains.txt
	$(RUN_CHECK) "SCAN SHIFT" 1800 $(CHECKS)/frontier_builder/scan_shift.log \
	  $(call simulate,scan_shift_tb,$(CHECKS)/frontier_builder/scan_shift_tb.sv $(TOP_NETLIST) $(PART_NETLIST) $(CELL_MODELS) sim/fakeram_256x64.v,$(SIM_CACHE))

# the partition's egress packing in a unit bench of its own, three seeds
EGRESS_PACKING_FILES := $(strip $(file < tests/egress_packing.f))

egress-packing:
	$(RUN_CHECK) "EGRESS PACKING" 600 $(CHECKS)/egress_packing/run.log sh -c 'for seed in 1 2 3; do \
	  $(call simulate,egress_packing_tb,$(EGRESS_PACKING_FILES),$(SIM_CACHE)/egress_packing) +seed=$$seed || exit 1; \
	  done; echo "EGRESS PACKING PASS"'

# control outputs known after both resets, from an all-X start
reset-x:
	$(RUN_CHECK) "RESET X" 600 $(CHECKS)/reset_x/rtl.log \
	  $(call simulate,reset_x_tb,$(TOP_RTL) sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v tb/reset_x_tb.sv,$(SIM_CACHE))

reset-x-netlist: $(CELL_MODELS)
	$(RUN_CHECK) "RESET X" 1800 $(CHECKS)/reset_x/netlist.log \
	  $(call simulate,reset_x_tb,rtl/common/fbb_pkg.sv tb/reset_x_tb.sv $(TOP_NETLIST) $(PART_NETLIST) $(CELL_MODELS) sim/fakeram_256x64.v,$(SIM_CACHE))

# insertion, skew and port register spread of the partition's tree, one corner
# a session, on the signed-off layout and its parasitics once they exist, and
# before that on the last DEF with wires estimated from the placement
PART_SIGNED := $(wildcard $(SIGNOFF_PART)/parasitics/SS.spef)
PART_CLOCK_DEF := $(if $(PART_SIGNED),$(SIGNOFF_PART)/layout/final.def,$(PART_LAST_DEF))

clock-targets-partition:
	status=0; $(foreach corner,SS FF,$(RUN_CHECK) "CLOCK TARGETS" 900 $(CHECKS)/bank_partition/clock_targets_$(corner).log \
	  env CORNER=$(corner) SKEW_LIMIT=60 LEF_FILES="$(LEF_FILES) $(SLVT_LEF_FILES)" \
	  LIB_FILES="$(CORNER_LIB_FILES_$(corner)) $(subst _SS_,_$(corner)_,$(SLVT_SLOW_LIB_FILES))" DEF=$(PART_CLOCK_DEF) \
	  SDC=constraints/bank_partition.func.sdc SPEF=$(if $(PART_SIGNED),$(SIGNOFF_PART)/parasitics/$(corner).spef) \
	  SETTINGS=flow/bank_partition/settings.tcl REPORT=$(CHECKS)/bank_partition/clock_targets_$(corner).rpt \
	  openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/clock_targets.tcl || status=1;) exit $$status

# hold buffer area and SLVT share of each level's last DEF
cell-mix-partition:
	$(RUN_CHECK) "CELL MIX" 300 $(CHECKS)/bank_partition/cell_mix.log \
	  python3 scripts/cell_mix.py $(PART_LAST_DEF) --lef $(LEF_FILES) $(SLVT_LEF_FILES) --log $(wildcard $(PART)/*.log $(PART_FINAL)/*.log)

# setup met by the flow's own timing on the routed top, ahead of its ECO
eco-touch-up:
	$(RUN_CHECK) "ECO TOUCH-UP" 60 $(CHECKS)/frontier_builder/eco_touch_up.log \
	  python3 scripts/eco_touch_up.py $(TOP)/13_eco.rpt

# release 1.1 aims the top's hold buffers under 4% of its cell area
TOP_HOLD_TARGET := 4.0

cell-mix-top:
	$(RUN_CHECK) "CELL MIX" 300 $(CHECKS)/frontier_builder/cell_mix.log \
	  python3 scripts/cell_mix.py $(TOP_LAST_DEF) --lef $(LEF_FILES) $(SLVT_LEF_FILES) $(VIEWS)/bank_partition.lef \
	  --log $(wildcard $(TOP)/*.log $(TOP)/final/*.log $(LAYOUT_TOP)/*.log) --hold-target $(TOP_HOLD_TARGET)

# the partition's static drop and the top's, added per rail
ir-split:
	$(RUN_CHECK) "IR SPLIT" 60 $(CHECKS)/ir_split.log \
	  python3 scripts/ir_split.py $(SIGNOFF_PART)/report.json $(SIGNOFF_TOP)/report.json

# the top's port registers of each interface about their own mean, from
# flat timing at both corners
INTERFACE_SPREAD_LIMIT := 30

interface-spread:
	$(RUN_CHECK) "INTERFACE SPREAD" 60 $(CHECKS)/interface_spread.log \
	  python3 scripts/interface_spread.py $(INTERFACE_SPREAD_LIMIT) in,out,ring \
	  SS=$(CHECKS)/flat/flat_timing_SS.log FF=$(CHECKS)/flat/flat_timing_FF.log

# setup, hold and clock arrivals across both levels, one corner a session;
# until both levels are routed, the placed netlists are timed with ideal wires
FLAT_ROUTED := $(and $(wildcard $(SIGNOFF_TOP)/parasitics/SS.spef),$(wildcard $(SIGNOFF_PART)/parasitics/SS.spef))
FLAT_TOP_NETLIST := $(if $(FLAT_ROUTED),$(SIGNOFF_TOP)/layout/final.v,$(TOP)/7_detail_place.v)
FLAT_PART_NETLIST := $(if $(FLAT_ROUTED),$(SIGNOFF_PART)/layout/final.v,$(PART)/7_detail_place.v)
# Routed, the top's port budgets count from the reference register that its
# hand-off constraints name. Read flat, the constraints' own mean would take in
# the partitions' registers, which the top's budgets leave out.
FLAT_SDC = $(if $(FLAT_ROUTED),$(HANDOFF)/sdc/frontier_builder.func.sdc,constraints/frontier_builder.func.sdc)

# setup across both levels is aimed at +15 ps (2% of 740.7 ps, kept at
# 666.7 ps, where 2% would be 13.3 ps)
FLAT_SETUP_TARGET := 15

flat-timing:
	status=0; $(foreach corner,SS FF,$(RUN_CHECK) "FLAT TIMING" 3600 $(CHECKS)/flat/flat_timing_$(corner).log \
	  env CORNER=$(corner) SETUP_TARGET=$(FLAT_SETUP_TARGET) LIB_FILES="$(CORNER_LIB_FILES_$(corner)) $(subst _SS_,_$(corner)_,$(SLVT_SLOW_LIB_FILES))" TOP=frontier_builder BLOCK=bank_partition \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) BLOCK_NETLIST=$(FLAT_PART_NETLIST) SDC=$(FLAT_SDC) \
	  TOP_SPEF=$(if $(FLAT_ROUTED),$(SIGNOFF_TOP)/parasitics/$(corner).spef) \
	  BLOCK_SPEF=$(if $(FLAT_ROUTED),$(SIGNOFF_PART)/parasitics/$(corner).spef) \
	  TABLE=$(CHECKS)/flat/clock_arrivals_$(corner).csv \
	  sta -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/flat_timing.tcl || status=1;) exit $$status

SRAM_GATE = $(CHECKS)/sram_gate
SRAM_GATE_WRAPPER ?= rtl/common/sram_256x64.sv
SRAM_GATE_FILES = rtl/common/clock_gate.sv $(SRAM_GATE_WRAPPER) sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v \
  tb/sram_gate_tb.sv
SRAM_GATE_MUTANTS := opens_late closes_early opens_early closes_late

# the SRAM wrapper's clock gate in a unit bench: the wrapper's own enable
# passes, and each mutant of the gate's enable fails on a mismatch. The bench
# forces the gate's latch for a mutant, so "same", the force with the enable
# unchanged, must pass as well; a mutant caught by the force alone proves
# nothing.
sram-gate-check:
	$(RUN_CHECK) "SRAM GATE" 900 $(SRAM_GATE)/run.log sh -c 'status=0; \
	  for run in good same $(SRAM_GATE_MUTANTS); do \
	    log=$(SRAM_GATE)/$$run.log; \
	    if [ $$run = good ]; then plusarg=; else plusarg=+mutant=$$run; fi; \
	    timeout 300 $(call simulate,sram_gate_tb,$(SRAM_GATE_FILES),$(SIM_CACHE)/sram_gate) $$plusarg > $$log 2>&1; \
	    code=$$?; \
	    first=$$(grep -m 1 -o "cycle [0-9]*: [a-z_]* mismatch.*" $$log); \
	    case $$run in \
	      good|same) \
	        if [ $$code -eq 0 ] && grep -qx "SRAM GATE PASS" $$log; then \
	          echo "$$run: passed, $$(grep -m 1 "^cycles " $$log)"; \
	        else \
	          echo "$$run: failed (exit $$code, log $$log)"; status=1; \
	        fi ;; \
	      *) \
	        if [ $$code -eq 124 ]; then \
	          echo "$$run: no result after 300 s (log $$log)"; status=1; \
	        elif [ $$code -ne 0 ] && [ -n "$$first" ]; then \
	          echo "$$run: caught, $$first"; \
	        else \
	          echo "$$run: not caught (exit $$code, log $$log)"; status=1; \
	        fi ;; \
	    esac; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "SRAM GATE PASS"; else echo "SRAM GATE FAIL"; exit 1; fi'

# where each level's power goes, by kind, unit, clock gate and SRAM, from its
# sign-off run
.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(CHECKS)
	python3 scripts/power_breakdown.py bank_partition $(SIGNOFF_PART) $(PART_FINAL)/final.v \
	  --limits signoff/bank_partition.limits.toml --out doc/generated/power_bank_partition.rst \
	  --json $(CHECKS)/power_bank_partition.json
	python3 scripts/power_breakdown.py frontier_builder $(SIGNOFF_TOP) $(TOP_FINAL)/final.v \
	  --limits signoff/bank_partition.limits.toml --partition-run $(SIGNOFF_PART) \
	  --out doc/generated/power_frontier_builder.rst --json $(CHECKS)/power_frontier_builder.json

# every sweep of every bench run at the core's period, from the phase
# controller's entry to done and over the partitions' walk, held to the
# 512-cycle walk; the monitor also times the STATUS reads that show it
SWEEP_WALK = $(CHECKS)/sweep_walk
SWEEP_WALK_PERIOD ?= $(shell python3 -c 'import json; print([c for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"][0]["period_ns"])')
SWEEP_WALK_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v tb/frontier_builder_tb.sv tb/sweep_walk_monitor.sv +incdir+tb
SWEEP_WALK_RUNS := $(shell python3 -c 'import json; print(" ".join(f"run_{index}" for index in range(len(json.load(open("design.json"))["bench"]["plusargs"]))))')

.PHONY: sweep-walk
sweep-walk:
	rm -rf $(SWEEP_WALK)
	mkdir -p $(SWEEP_WALK)
	$(RUN_CHECK) "SWEEP WALK" 1800 $(SWEEP_WALK)/run.log sh -c '\
	  for run in $(SWEEP_WALK_RUNS); do \
	    args=$$(python3 scripts/bench_plusargs.py $${run#run_}) || exit 1; \
	    echo "$$run: $$args"; \
	    $(call simulate,frontier_builder_tb,$(SWEEP_WALK_FILES),$(SIM_CACHE)/sweep_walk) \
	      $$args +period_ns=$(SWEEP_WALK_PERIOD) $(SWEEP_WALK_ARGS) > $(SWEEP_WALK)/$$run.log 2>&1 \
	      || echo "$$run: simulator exit $$?" >> $(SWEEP_WALK)/$$run.log; \
	  done; \
	  python3 scripts/sweep_walk_judge.py \
	    $(foreach run,$(SWEEP_WALK_RUNS),$(SWEEP_WALK)/$(run).log)'

# the reset and handshake cases of the top's ports, each at both ends of the
# clk period range; RESET_CASES_RTL names another copy of the RTL to run them on
RESET_CASES ?= $(CHECKS)/reset_cases
RESET_CASES_RTL ?= rtl
RESET_CASES_NAMES := ring_reset lost_command short_core_reset core_fields counter_reset pending_base ring_reset_snapshot reset_first_command
RESET_CASES_PERIODS := 0.6667 0.7407
RESET_CASES_FILES = $(shell python3 -c 'import json; print(" ".join(f.replace("rtl/", "$(RESET_CASES_RTL)/", 1) for f in json.load(open("design.json"))["files"]))') \
  sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v tb/reset_cases_tb.sv

.PHONY: reset-cases
reset-cases:
	rm -rf $(RESET_CASES)
	mkdir -p $(RESET_CASES)
	$(RUN_CHECK) "RESET CASES" 3600 $(RESET_CASES)/run.log sh -c 'status=0; \
	  for period in $(RESET_CASES_PERIODS); do \
	    for name in $(RESET_CASES_NAMES); do \
	      log=$(RESET_CASES)/$$name.$$period.log; \
	      start=$$(date +%s); \
	      timeout 900 $(call simulate,reset_cases_tb,$(RESET_CASES_FILES),$(RESET_CASES)/cache) \
	        +test=$$name +period_ns=$$period > $$log 2>&1; \
	      code=$$?; \
	      seconds=$$(( $$(date +%s) - start )); \
	      verdict=$$(grep -m 1 "^RESET CASE $$name " $$log); \
	      if [ $$code -eq 0 ] && [ "$$verdict" = "RESET CASE $$name PASS" ]; then \
	        echo "$$name at $$period ns: passed in $$seconds s, $$(grep -c ": pass" $$log) scenarios"; \
	      elif [ $$code -eq 124 ]; then \
	        echo "$$name at $$period ns: no result after 900 s (log $$log)"; status=1; \
	      elif [ -n "$$verdict" ]; then \
	        echo "$$name at $$period ns: $$verdict"; status=1; \
	      else \
	        echo "$$name at $$period ns: no verdict (exit $$code, log $$log)"; status=1; \
	      fi; \
	    done; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "RESET CASES PASS"; else echo "RESET CASES FAIL"; exit 1; fi'
