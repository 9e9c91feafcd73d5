# the whole sign-off from an empty build/: both levels to GDS, the sign-off
# command on each level, then the project's own checks, and a summary

.PHONY: signoff signoff-summary signoff-empty-build signoff-empty-build-check

# a release run passes --release, which bars any open item
SIGNOFF_FLAGS ?=

SIGNOFF_STEPS := $(BUILD)/signoff/steps
SIGNOFF_BUILDS := final-partition views-partition final-top
SIGNOFF_LEVELS := bank_partition frontier_builder
SIGNOFF_OWN_CHECKS := scan-shift-partition scan-shift-top egress-packing reset-x flat-timing interface-spread clock-targets-partition \
  cell-mix-partition cell-mix-top eco-touch-up check-floorplan-partition check-floorplan-top check-spares-partition \
  check-spares-top ir-split

# Each step runs in a make of its own, so that the checks' file lists are read
# after the build. A failed step leaves its exit status and log behind and the
# next step still runs; only the summary decides.
signoff: signoff-empty-build
	mkdir -p $(SIGNOFF_STEPS)

	for target in $(SIGNOFF_BUILDS); do \
	  $(MAKE) --no-print-directory $$target > $(SIGNOFF_STEPS)/$$target.log 2>&1; \
	  echo $$? > $(SIGNOFF_STEPS)/$$target.exit; \
	  echo "$$target: exit $$(cat $(SIGNOFF_STEPS)/$$target.exit)"; \
	done

	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$level.full > $(SIGNOFF_STEPS)/$$level.log 2>&1; \
	  echo $$? > $(SIGNOFF_STEPS)/$$level.exit; \
	  echo "$$level: $$(tail -n 1 $(SIGNOFF_STEPS)/$$level.log)"; \
	done

	for target in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target > $(SIGNOFF_STEPS)/$$target.log 2>&1; \
	  echo $$? > $(SIGNOFF_STEPS)/$$target.exit; \
	  echo "$$target: exit $$(cat $(SIGNOFF_STEPS)/$$target.exit)"; \
	done

	$(MAKE) --no-print-directory signoff-summary

# Empties the build folder, and makes it where a clean checkout has none. A
# build/ that links to a folder elsewhere stays a link, and the folder that it
# names is made if it is missing.
signoff-empty-build:
	mkdir -p "$$(readlink -m $(BUILD))"
	find $(BUILD)/ -mindepth 1 -delete

# the step above on a missing build folder, on a link to a full folder and on a
# link to a missing folder, each in a folder of its own under /tmp
signoff-empty-build-check:
	$(RUN_CHECK) "EMPTY BUILD" 300 $(CHECKS)/empty_build.log scripts/empty_build_check.sh

# the summary alone, from the steps' statuses and the checks' logs that are there
signoff-summary:
	python3 scripts/signoff_summary.py $(SIGNOFF_STEPS) $(BUILD)/signoff/summary.txt --pending signoff/pending \
	  $(foreach target,$(SIGNOFF_BUILDS),--build $(target)) \
	  $(foreach level,$(SIGNOFF_LEVELS),--level $(level)) \
	  --check scan-shift-partition "SCAN SHIFT" $(CHECKS)/bank_partition/scan_shift.log \
	  --check scan-shift-top "SCAN SHIFT" $(CHECKS)/frontier_builder/scan_shift.log \
	  --check egress-packing "EGRESS PACKING" $(CHECKS)/egress_packing/run.log \
	  --check reset-x "RESET X" $(CHECKS)/reset_x/rtl.log \
	  --check flat-timing "FLAT TIMING" $(CHECKS)/flat/flat_timing_SS.log $(CHECKS)/flat/flat_timing_FF.log \
	  --check interface-spread "INTERFACE SPREAD" $(CHECKS)/interface_spread.log \
	  --check clock-targets-partition "CLOCK TARGETS" \
	    $(CHECKS)/bank_partition/clock_targets_SS.log $(CHECKS)/bank_partition/clock_targets_FF.log \
	  --check cell-mix-partition "CELL MIX" $(CHECKS)/bank_partition/cell_mix.log \
	  --check cell-mix-top "CELL MIX" $(CHECKS)/frontier_builder/cell_mix.log \
	  --check eco-touch-up "ECO TOUCH-UP" $(CHECKS)/frontier_builder/eco_touch_up.log \
	  --check check-floorplan-partition "check_floorplan bank_partition:" \
	  --check check-floorplan-top "check_floorplan frontier_builder:" \
	  --check check-spares-partition "check_spares bank_partition:" \
	  --check check-spares-top "check_spares frontier_builder:" \
	  --check ir-split "IR SPLIT" $(CHECKS)/ir_split.log
