FLOW_HOME ?= /opt/orfs/flow
PROJECT := $(CURDIR)
BUILD := build/flow
STAMPS := $(BUILD)/stamps
NUM_CORES := 8

# DFFHQx4 has no scan twin, and the platform's own list is replaced on the
# command line because its config.mk overwrites any design setting.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile PROJECT=$(PROJECT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

PART_WORK := $(PROJECT)/$(BUILD)/te_part
PART_RESULTS := $(BUILD)/te_part/results/asap7/te_part/base
PART_LOGS := $(BUILD)/te_part/logs/asap7/te_part/base
PART_VIEWS := $(BUILD)/te_part/views
# The top takes the routed partition's views, the same that its sign-off
# reads. CI places the top's pins against the placed partition's views, so
# that it need not wait for the partition's routing.
PART_PLACED_VIEWS := $(BUILD)/te_part/views_placed
TOP_PART_VIEWS ?= $(PART_VIEWS)
PART = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/te_part/config.mk WORK_HOME=$(PART_WORK)
PART_FINISH = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/te_part/finish.mk WORK_HOME=$(PART_WORK)

TOP_WORK := $(PROJECT)/$(BUILD)/te_top
TOP_RESULTS := $(BUILD)/te_top/results/asap7/te_top/base
TOP_LOGS := $(BUILD)/te_top/logs/asap7/te_top/base
TOP_VIEWS := $(BUILD)/te_top/views
TOP = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/te_top/config.mk WORK_HOME=$(TOP_WORK)
TOP_PLACE = $(TOP) PART_VIEWS=$(PROJECT)/$(TOP_PART_VIEWS)
TOP_FINISH = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/te_top/finish.mk WORK_HOME=$(TOP_WORK) \
  PART_VIEWS=$(PROJECT)/$(TOP_PART_VIEWS) ADDITIONAL_GDS=$(PROJECT)/$(PART_RESULTS)/6_final.gds

.PHONY: all part top part-synth part-floorplan part-gp part-place part-cts part-grt part-route \
  part-final part-abstract part-placed-abstract part-report \
  top-synth top-floorplan top-pins top-place top-cts top-grt top-route top-final top-abstract top-report handoff flow-check check-floorplan \
  check-floorplan-top check-pins-top check-floorplan-bad check-floorplan-top-bad \
  check-floorplan-top-outline-bad check-floorplan-top-keepout-bad check-pins-top-early \
  bench early ci ci-flow signoff signoff-part signoff-top clean FORCE

all: part top

part: part-final part-abstract
top: top-final

# A stage reruns when the content of its inputs changes. Each stamp holds a
# hash of its inputs and is rewritten only when the hash differs, so a fresh
# clone, whose files are all new, reuses the build folder it is given.
define stamp
@mkdir -p $(@D)
@{ echo '$(DONT_USE_CELLS) $(NUM_CORES)'; sha256sum $(sort $(1)); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

$(STAMPS)/%.sha: FORCE
	$(call stamp,$(STAMP_$*))

FORCE:

RTL := $(sort $(wildcard rtl/*.sv))
# The partition's sources, as its design description lists them, so that a
# change to the top's modules does not repeat the partition.
PART_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/te_part.json'))['files']))")
PART_SDC := $(sort $(wildcard constraints/te_part_*.sdc))
TOP_SDC := $(sort $(wildcard constraints/te_top_*.sdc))

STAMP_part-synth = $(PART_RTL) flow/te_part/config.mk
STAMP_part-floorplan = $(PART_SDC) flow/te_part/config.mk flow/te_part/macros.tcl \
  flow/te_part/pdn.tcl flow/scripts/core_size.tcl flow/scripts/scan_swap.tcl
STAMP_part-gp = $(PART_SDC) flow/te_part/config.mk flow/te_part/pins.tcl \
  flow/scripts/scan_stitch.tcl flow/scripts/trace.tcl
STAMP_part-place = flow/te_part/config.mk flow/scripts/connect_supplies.tcl
STAMP_part-cts = $(PART_SDC) flow/te_part/finish.mk flow/scripts/clock_pre.tcl flow/scripts/clock_post.tcl \
  flow/scripts/clock_util.tcl flow/scripts/skew.tcl flow/scripts/trace.tcl flow/scripts/scan_reorder.tcl \
  constraints/te_part_skew.csv
STAMP_part-grt = flow/te_part/finish.mk
STAMP_part-route = flow/te_part/finish.mk
STAMP_part-final = flow/te_part/finish.mk flow/scripts/final.tcl
STAMP_part-abstract = $(PART_SDC) flow/scripts/abstract.tcl flow/scripts/clock_util.tcl
STAMP_top-synth = $(RTL) flow/te_top/config.mk
STAMP_top-floorplan = $(TOP_SDC) flow/te_top/config.mk flow/te_top/floorplan.tcl $(TOP_PART_VIEWS)/te_part.lef \
  flow/te_top/pdn.tcl flow/scripts/scan_swap.tcl flow/scripts/trace.tcl
STAMP_top-pins = $(TOP_SDC) flow/te_top/config.mk flow/te_top/pins.tcl
STAMP_top-place = $(TOP_SDC) flow/te_top/config.mk flow/te_top/place_post.tcl flow/te_top/lockup.tcl flow/scripts/scan_stitch.tcl \
  flow/scripts/trace.tcl flow/scripts/connect_supplies.tcl
STAMP_top-cts = $(TOP_SDC) flow/te_top/finish.mk flow/scripts/clock_pre.tcl flow/scripts/clock_post.tcl \
  flow/scripts/clock_util.tcl flow/scripts/skew.tcl flow/te_top/trunk.tcl flow/scripts/scan_reorder.tcl constraints/te_top_skew.csv \
  $(TOP_PART_VIEWS)/te_part_latency.txt flow/scripts/shift_hold.tcl flow/te_top/scan_clock.tcl
STAMP_top-grt = $(TOP_SDC) flow/te_top/finish.mk flow/te_top/port_hold.tcl flow/te_top/hold_cells.tcl
STAMP_top-route = flow/te_top/finish.mk
STAMP_top-final = flow/te_top/finish.mk flow/te_top/layer_rc.tcl flow/scripts/final.tcl $(PART_RESULTS)/6_final.gds
STAMP_top-abstract = $(TOP_SDC) flow/scripts/abstract.tcl flow/scripts/clock_util.tcl

# partition
part-synth: $(PART_RESULTS)/1_2_yosys.v
$(PART_RESULTS)/1_2_yosys.v: $(STAMPS)/part-synth.sha
	$(PART) do-yosys-canonicalize do-yosys

# The constraints are read afresh from the floorplan on, so that a change to
# them does not repeat synthesis.
part-floorplan: $(PART_RESULTS)/2_floorplan.odb
$(PART_RESULTS)/2_floorplan.odb: $(PART_RESULTS)/1_2_yosys.v $(STAMPS)/part-floorplan.sha
	cp constraints/te_part_flow.sdc $(PART_RESULTS)/1_2_yosys.sdc
	$(PART) do-1_synth
	$(PART) run RUN_SCRIPT=$(PROJECT)/flow/scripts/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap
	$(PART) run RUN_SCRIPT=$(PROJECT)/flow/scripts/core_size.tcl RUN_LOG_NAME_STEM=2_0_core_size
	$(PART) do-floorplan

part-gp: $(PART_RESULTS)/3_3_place_gp.odb
$(PART_RESULTS)/3_3_place_gp.odb: $(PART_RESULTS)/2_floorplan.odb $(STAMPS)/part-gp.sha
	$(PART) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

part-place: $(PART_RESULTS)/3_place.odb
$(PART_RESULTS)/3_place.odb: $(PART_RESULTS)/3_3_place_gp.odb $(STAMPS)/part-place.sha
	$(PART) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

part-cts: $(PART_RESULTS)/4_cts.odb
$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb $(STAMPS)/part-cts.sha
	$(PART_FINISH) do-4_1_cts do-4_cts

part-grt: $(PART_RESULTS)/5_1_grt.odb
$(PART_RESULTS)/5_1_grt.odb: $(PART_RESULTS)/4_cts.odb $(STAMPS)/part-grt.sha
	$(PART_FINISH) do-5_1_grt

part-route: $(PART_RESULTS)/5_route.odb
$(PART_RESULTS)/5_route.odb: $(PART_RESULTS)/5_1_grt.odb $(STAMPS)/part-route.sha
	$(PART_FINISH) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

part-final: $(PART_RESULTS)/6_final.gds
$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/5_route.odb $(STAMPS)/part-final.sha
	$(PART_FINISH) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(PART_FINISH) run RUN_SCRIPT=$(PROJECT)/flow/scripts/final.tcl RUN_LOG_NAME_STEM=6_report
	$(PART_FINISH) do-gds

# Each corner's view is written in a session of its own, because with both
# corners loaded the fast view takes the slow clock-to-output delays.
part-abstract: $(PART_VIEWS)/te_part_slow.lib
$(PART_VIEWS)/te_part_slow.lib: $(PART_RESULTS)/6_final.gds $(STAMPS)/part-abstract.sha
	mkdir -p $(PART_VIEWS)
	for corner in fast typical slow; do \
	  $(PART_FINISH) run RUN_SCRIPT=$(PROJECT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(PROJECT)/$(PART_VIEWS) > /dev/null || exit 1; \
	done

part-placed-abstract: $(PART_PLACED_VIEWS)/te_part_slow.lib
$(PART_PLACED_VIEWS)/te_part_slow.lib: $(PART_RESULTS)/3_place.odb $(STAMPS)/part-abstract.sha
	mkdir -p $(PART_PLACED_VIEWS)
	for corner in fast typical slow; do \
	  $(PART) run RUN_SCRIPT=$(PROJECT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=placed_abstract_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(PROJECT)/$(PART_PLACED_VIEWS) VIEW_STAGE=3_place > /dev/null || exit 1; \
	done

# top
top-synth: $(TOP_RESULTS)/1_2_yosys.v
$(TOP_RESULTS)/1_2_yosys.v: $(STAMPS)/top-synth.sha
	$(TOP) do-yosys-canonicalize do-yosys

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_PART_VIEWS)/te_part_slow.lib $(STAMPS)/top-floorplan.sha
	cp constraints/te_top_flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_PLACE) do-1_synth
	$(TOP_PLACE) run RUN_SCRIPT=$(PROJECT)/flow/scripts/scan_swap.tcl RUN_LOG_NAME_STEM=1_3_scan_swap
	$(TOP_PLACE) do-floorplan

top-pins: $(TOP_RESULTS)/3_2_place_iop.odb
$(TOP_RESULTS)/3_2_place_iop.odb: $(TOP_RESULTS)/2_floorplan.odb $(STAMPS)/top-pins.sha
	$(TOP_PLACE) do-3_1_place_gp_skip_io do-3_2_place_iop

top-place: $(TOP_RESULTS)/3_place.odb
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_2_place_iop.odb $(STAMPS)/top-place.sha
	$(TOP_PLACE) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

top-cts: $(TOP_RESULTS)/4_cts.odb
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_PART_VIEWS)/te_part_slow.lib $(STAMPS)/top-cts.sha
	$(TOP_FINISH) do-4_1_cts
	cp constraints/te_top_shift.sdc $(TOP_RESULTS)/4_shift.sdc
	$(TOP_FINISH) run RUN_SCRIPT=$(PROJECT)/flow/scripts/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold

top-grt: $(TOP_RESULTS)/5_1_grt.odb
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(STAMPS)/top-grt.sha
	$(TOP_FINISH) do-5_1_grt
	cp constraints/te_top_func.sdc $(TOP_RESULTS)/5_func.sdc
	cp constraints/te_top_shift.sdc $(TOP_RESULTS)/5_shift.sdc
	for step in func shift; do \
	  $(TOP_FINISH) run RUN_SCRIPT=$(PROJECT)/flow/te_top/port_hold.tcl PORT_HOLD_STEP=$$step \
	    RUN_LOG_NAME_STEM=5_1_port_hold_$$step > /dev/null || exit 1; \
	done
	grep "^port_hold" $(TOP_LOGS)/5_1_port_hold_shift.log

top-route: $(TOP_RESULTS)/5_route.odb
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(STAMPS)/top-route.sha
	$(TOP_FINISH) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final: $(TOP_RESULTS)/6_final.gds
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(PART_RESULTS)/6_final.gds $(STAMPS)/top-final.sha
	$(TOP_FINISH) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(TOP_FINISH) run RUN_SCRIPT=$(PROJECT)/flow/scripts/final.tcl RUN_LOG_NAME_STEM=6_report
	$(TOP_FINISH) do-gds

top-abstract: $(TOP_VIEWS)/te_top_slow.lib
$(TOP_VIEWS)/te_top_slow.lib: $(TOP_RESULTS)/6_final.gds $(PART_VIEWS)/te_part_slow.lib $(STAMPS)/top-abstract.sha
	mkdir -p $(TOP_VIEWS)
	for corner in fast typical slow; do \
	  $(TOP_FINISH) PART_VIEWS=$(PROJECT)/$(PART_VIEWS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(PROJECT)/$(TOP_VIEWS) > /dev/null || exit 1; \
	done

# hand-off views of both levels: layout, abstract, timing views by corner,
# netlist, parasitics, stand-alone constraints by mode and corner, and the
# skew schedule. The constraints take their latencies from sign-off's
# parasitics, so the hand-off follows sign-off.
HANDOFF := build/handoff
HANDOFF_RUN ?= commit $(shell git rev-parse --short HEAD 2>/dev/null)
handoff: $(PART_VIEWS)/te_part_slow.lib $(TOP_VIEWS)/te_top_slow.lib
	rm -rf $(HANDOFF)
	for level in te_part te_top; do \
	  results=$(BUILD)/$$level/results/asap7/$$level/base; views=$(BUILD)/$$level/views; \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp $$views/$$level.lef $$views/$${level}_*.lib $(HANDOFF)/$$level/; \
	  cp constraints/$${level}_skew.csv $(HANDOFF)/$$level/; \
	done
	$(MAKE) --no-print-directory handoff-sdc
	ls -l $(HANDOFF)/*

# placed timing of each mode at both corners, with the committed constraints
part-report: $(PART_RESULTS)/3_place.odb
	for mode in func shift; do \
	  $(PART) run RUN_SCRIPT=$(PROJECT)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=3_report_$$mode \
	    REPORT_DB=$(PROJECT)/$(PART_RESULTS)/3_place.odb REPORT_MODE=$$mode > /dev/null || exit 1; \
	  grep -h "^timing\|^cells" $(PART_LOGS)/3_report_$$mode.log; \
	done

top-report: $(TOP_RESULTS)/3_place.odb
	for mode in func shift; do \
	  $(TOP_PLACE) run RUN_SCRIPT=$(PROJECT)/flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=3_report_$$mode \
	    REPORT_DB=$(PROJECT)/$(TOP_RESULTS)/3_place.odb REPORT_MODE=$$mode > /dev/null || exit 1; \
	  grep -h "^timing\|^cells" $(TOP_LOGS)/3_report_$$mode.log; \
	done

# checks
flow-check: $(PART_RESULTS)/3_place.odb
	$(PART) run RUN_SCRIPT=$(PROJECT)/scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
	  CHECK_DB=$(PROJECT)/$(PART_RESULTS)/3_place.odb

check-floorplan: $(PART_RESULTS)/3_place.odb
	$(PART) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(PROJECT)/$(PART_RESULTS)/3_place.odb CHECK_FLOORPLAN_DB=$(PROJECT)/$(PART_RESULTS)/2_floorplan.odb

check-floorplan-top: $(TOP_RESULTS)/3_place.odb
	$(TOP_PLACE) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DB=$(PROJECT)/$(TOP_RESULTS)/3_place.odb CHECK_FLOORPLAN_DB=$(PROJECT)/$(TOP_RESULTS)/2_floorplan.odb

# The top's floorplan, keep-out and pins as soon as the pins are placed, before
# the long global placement and the scan chains.
check-pins-top: $(TOP_RESULTS)/3_2_place_iop.odb
	$(TOP_PLACE) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_pins \
	  CHECK_DB=$(PROJECT)/$(TOP_RESULTS)/3_2_place_iop.odb CHECK_FLOORPLAN_DB=$(PROJECT)/$(TOP_RESULTS)/2_floorplan.odb \
	  CHECK_CHAINS=0

# The bad case moves a pin, turns a macro and lifts the routing layer on a
# copy in memory, and the check must run through and refuse it.
check-floorplan-bad: $(PART_RESULTS)/3_place.odb
	-$(PART) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CHECK_DB=$(PROJECT)/$(PART_RESULTS)/3_place.odb CHECK_FLOORPLAN_DB=$(PROJECT)/$(PART_RESULTS)/2_floorplan.odb \
	  CHECK_DAMAGE=$(PROJECT)/tests/cases/floorplan_bad.tcl > /dev/null
	@grep "^FAIL" $(PART_LOGS)/check_floorplan_bad.log
	@grep -q "^[1-9][0-9]* failed$$" $(PART_LOGS)/check_floorplan_bad.log
	@echo "the check refused the bad floorplan"

check-floorplan-top-bad: $(TOP_RESULTS)/3_place.odb
	-$(TOP_PLACE) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  CHECK_DB=$(PROJECT)/$(TOP_RESULTS)/3_place.odb CHECK_FLOORPLAN_DB=$(PROJECT)/$(TOP_RESULTS)/2_floorplan.odb \
	  CHECK_DAMAGE=$(PROJECT)/tests/cases/floorplan_top_bad.tcl > /dev/null
	@grep "^FAIL" $(TOP_LOGS)/check_floorplan_bad.log
	@grep -q "^FAIL  channels of" $(TOP_LOGS)/check_floorplan_bad.log
	@echo "the check refused the bad top floorplan"

# The outline's bad case widens the die by 14 um, and the keep-out's moves the
# keep-out to the north-west corner.
check-floorplan-top-outline-bad: $(TOP_RESULTS)/3_place.odb
	-$(TOP_PLACE) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_outline_bad \
	  CHECK_DB=$(PROJECT)/$(TOP_RESULTS)/3_place.odb CHECK_FLOORPLAN_DB=$(PROJECT)/$(TOP_RESULTS)/2_floorplan.odb \
	  CHECK_DAMAGE=$(PROJECT)/tests/cases/floorplan_top_outline_bad.tcl > /dev/null
	@grep "^FAIL" $(TOP_LOGS)/check_floorplan_outline_bad.log
	@grep -q "^FAIL  die .* um2 (limit 87000)" $(TOP_LOGS)/check_floorplan_outline_bad.log
	@grep -q "^FAIL  aspect ratio" $(TOP_LOGS)/check_floorplan_outline_bad.log
	@echo "the check refused the wider die"

check-floorplan-top-keepout-bad: $(TOP_RESULTS)/3_place.odb
	-$(TOP_PLACE) run RUN_SCRIPT=$(PROJECT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_keepout_bad \
	  CHECK_DB=$(PROJECT)/$(TOP_RESULTS)/3_place.odb CHECK_FLOORPLAN_DB=$(PROJECT)/$(TOP_RESULTS)/2_floorplan.odb \
	  CHECK_DAMAGE=$(PROJECT)/tests/cases/floorplan_top_keepout_bad.tcl > /dev/null
	@grep "^FAIL" $(TOP_LOGS)/check_floorplan_keepout_bad.log
	@grep -q "^FAIL  keep-out of" $(TOP_LOGS)/check_floorplan_keepout_bad.log
	@echo "the check refused the moved keep-out"

SIGNOFF := signoff

include mk/scan.mk
include mk/checks.mk
include mk/handoff.mk

bench:
	$(SIGNOFF) run signoff/te_part.toml -j 8 --only lock,design,bench,mutants,coverage
	$(SIGNOFF) run signoff/te_top.toml -j 8 --only lock,design,bench,mutants,coverage

early: $(PART_RESULTS)/3_place.odb $(PART_PLACED_VIEWS)/te_part_slow.lib $(TOP_RESULTS)/1_2_yosys.v
	$(SIGNOFF) run signoff/te_part.toml --early $(PART_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/te_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D views=$(PART_PLACED_VIEWS)

# Every step runs even when an earlier one fails, and the count closes the log.
define run_steps
	@passed=0; failed=0; \
	for step in $(1); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "$@: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# The bench runs beside the partition's placement and the floorplan checks.
# The early sign-off waits for both, because signoff empties its own folder
# at every run.
CI_FLOW_STEPS := part-place flow-check check-floorplan check-floorplan-bad check-pins-top-early

# CI places the top's pins against the placed partition's views.
check-pins-top-early: $(PART_PLACED_VIEWS)/te_part_slow.lib
	$(MAKE) --no-print-directory check-pins-top TOP_PART_VIEWS=$(PART_PLACED_VIEWS)

ci-flow:
	$(call run_steps,$(CI_FLOW_STEPS))
ci:
	@mkdir -p build
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory bench > build/ci_bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$bench; bench_status=$$?; cat build/ci_bench.log; \
	echo "ci: bench $$(test $$bench_status -eq 0 && echo passed || echo FAILED) beside the flow steps"; \
	$(MAKE) --no-print-directory early; early=$$?; \
	echo "ci: early $$(test $$early -eq 0 && echo passed || echo FAILED)"; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	test $$flow -eq 0 -a $$bench_status -eq 0 -a $$early -eq 0

# Sign-off rebuilds both levels to GDS and their views, runs the command at
# each level and then the project's own checks.
SIGNOFF_STEPS := signoff-part signoff-top scan-sim-part scan-sim-top reset-sim shift-exceptions \
  shift-exceptions-top flat-timing check-clock check-cells-part check-cells-top check-floorplan check-floorplan-top \
  handoff

signoff-part: $(PART_RESULTS)/6_final.gds
	$(SIGNOFF) run signoff/te_part.toml -j 8

signoff-top: $(TOP_RESULTS)/6_final.gds $(PART_VIEWS)/te_part_slow.lib
	$(SIGNOFF) run signoff/te_top.toml -j 8

signoff: $(PART_VIEWS)/te_part_slow.lib $(TOP_VIEWS)/te_top_slow.lib
	$(call run_steps,$(SIGNOFF_STEPS))

clean:
	rm -rf $(BUILD)
