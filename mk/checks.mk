# inputs
TIMING_CHECKS = $(dir $(BUILD))checks/timing
SIGNOFF_RUNS ?= $(dir $(BUILD))signoff
FLAT_PART_NETLIST ?= $(SIGNOFF_RUNS)/te_part/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_RUNS)/te_top/layout/final.v
FLAT_PART_PARASITICS ?= $(SIGNOFF_RUNS)/te_part/parasitics
FLAT_TOP_PARASITICS ?= $(SIGNOFF_RUNS)/te_top/parasitics
PART_EXCEPTIONS ?= constraints/te_part_exceptions.sdc
# The schedule is one file of both levels, or else the levels' own files
# that the clock tree is built from.
CLOCK_SCHEDULE ?= $(or $(wildcard constraints/skew_schedule.csv),constraints/te_part_skew.csv constraints/te_top_skew.csv)
CELLS_PART_DB ?= $(PART_RESULTS)/6_final.odb
CELLS_TOP_DB ?= $(TOP_RESULTS)/6_final.odb

# FLAT_DRAFT=1 times the netlists without parasitics, for work on a placed
# design. Its figures are no sign-off figures, and every session says so.
FLAT_DRAFT ?= 0

# tools
STA ?= sta
OPENROAD ?= openroad
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 1800

# The flow's own Liberty lists at each corner, with the top's macros and the
# partition's register files. They are asked of the flow only when a recipe
# runs.
FLAT_LIBS_SS = $(filter %.lib %.lib.gz,$(shell $(TOP) print-SLOW_LIB_FILES))
FLAT_LIBS_FF = $(filter %.lib %.lib.gz,$(shell $(TOP) print-FAST_LIB_FILES))

# mode, corner, script, log name
define flat_session
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS='$(FLAT_LIBS_$(2))' FLAT_DRAFT=$(FLAT_DRAFT) \
  FLAT_WORK=$(TIMING_CHECKS) FLAT_EXCEPTIONS=$(PART_EXCEPTIONS) CLOCK_SCHEDULE='$(CLOCK_SCHEDULE)' \
  FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_PART_SPEF=$(FLAT_PART_PARASITICS)/$(2).spef FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(2).spef \
  timeout $(CHECK_TIMEOUT) $(STA) -no_splash -exit -threads $(CHECK_THREADS) $(3) > $(TIMING_CHECKS)/$(4).log 2>&1
endef

FLAT_SUMMARY := ^pass\|^FAIL\|^DRAFT\|^note\|^input\|^boundary\|^crossing\|^insertion\|^sinks\|^schedule\|^extra\|^damage\|^design\|failed$$

.PHONY: flat-timing flat-timing-bad check-clock check-clock-bad check-cells-part check-cells-top check-cells-bad

# flat timing
# Every mode and corner is timed even when an earlier one fails.
flat-timing:
	@mkdir -p $(TIMING_CHECKS)
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF, \
	  echo "flat timing $(mode) $(corner), log $(TIMING_CHECKS)/flat_$(mode)_$(corner).log"; \
	  $(call flat_session,$(mode),$(corner),scripts/flat_timing.tcl,flat_$(mode)_$(corner)) || failed=$$((failed + 1)); \
	  grep -v "^input.*liberty" $(TIMING_CHECKS)/flat_$(mode)_$(corner).log | grep "$(FLAT_SUMMARY)"; \
	  tail -n 3 $(TIMING_CHECKS)/flat_$(mode)_$(corner).log | grep -i "error\|fault\|abort" ;)) \
	echo "flat timing: $$failed of 4 sessions failed"; \
	test $$failed -eq 0

# The bad case sets enc_clk to half its period after the top's constraints,
# and the session must run through and refuse it on setup.
flat-timing-bad:
	@mkdir -p $(TIMING_CHECKS)
	@if FLAT_EXTRA_SDC=tests/cases/flat_timing_bad.sdc \
	  $(call flat_session,func,SS,scripts/flat_timing.tcl,flat_timing_bad); then \
	  echo "flat timing passed the bad case"; exit 1; fi
	@grep "^extra constraints tests/cases/flat_timing_bad.sdc" $(TIMING_CHECKS)/flat_timing_bad.log
	@grep "^FAIL  setup func SS" $(TIMING_CHECKS)/flat_timing_bad.log
	@echo "flat timing refused the tightened period"

# clock tree
check-clock:
	@mkdir -p $(TIMING_CHECKS)
	@status=0; \
	$(call flat_session,func,SS,scripts/check_clock.tcl,check_clock) || status=1; \
	grep -v "^input.*liberty" $(TIMING_CHECKS)/check_clock.log | grep "$(FLAT_SUMMARY)"; \
	tail -n 3 $(TIMING_CHECKS)/check_clock.log | grep -i "error\|fault\|abort"; \
	exit $$status

# The bad case moves every scheduled offset by 60 ps in memory, and the check
# must find the tree off the schedule.
check-clock-bad:
	@mkdir -p $(TIMING_CHECKS)
	@if CHECK_DAMAGE=tests/cases/clock_schedule_bad.tcl \
	  $(call flat_session,func,SS,scripts/check_clock.tcl,check_clock_bad); then \
	  echo "the clock check passed the bad schedule"; exit 1; fi
	@grep "^FAIL  row .* off the schedule" $(TIMING_CHECKS)/check_clock_bad.log
	@echo "the clock check refused the moved schedule"

# cells
# database, damage, log name
define cells_session
CHECK_DB=$(1) CHECK_DAMAGE=$(2) timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -exit -threads 1 \
  scripts/check_cells.tcl > $(TIMING_CHECKS)/$(3).log 2>&1
endef

define cells_check
@mkdir -p $(TIMING_CHECKS)
@status=0; \
$(call cells_session,$(1),,$(2)) || status=1; \
grep "$(FLAT_SUMMARY)" $(TIMING_CHECKS)/$(2).log; \
tail -n 3 $(TIMING_CHECKS)/$(2).log | grep -i "error\|fault\|abort"; \
exit $$status
endef

check-cells-part:
	$(call cells_check,$(CELLS_PART_DB),cells_part)

check-cells-top:
	$(call cells_check,$(CELLS_TOP_DB),cells_top)

# The bad case turns cells into SLVT and renames cells as hold buffers on the
# partition's database in memory, and the check must refuse both.
check-cells-bad:
	@mkdir -p $(TIMING_CHECKS)
	@if $(call cells_session,$(CELLS_PART_DB),tests/cases/cells_bad.tcl,cells_bad); then \
	  echo "the cell check passed the bad database"; exit 1; fi
	@grep "^FAIL  hold buffers" $(TIMING_CHECKS)/cells_bad.log
	@grep "^FAIL  SLVT" $(TIMING_CHECKS)/cells_bad.log
	@echo "the cell check refused the SLVT cells and the hold buffers"
