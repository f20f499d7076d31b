# inputs
HANDOFF_SDC_DIR ?= build/handoff
HANDOFF_WORK ?= $(dir $(BUILD))checks/handoff
HANDOFF_PART_DB ?= $(PART_RESULTS)/6_final.odb
HANDOFF_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_PART_PARASITICS ?= $(dir $(BUILD))signoff/te_part/parasitics
HANDOFF_TOP_PARASITICS ?= $(dir $(BUILD))signoff/te_top/parasitics
HANDOFF_PART_VIEWS ?= $(PART_VIEWS)
# The run that the databases and parasitics come from, which every file
# names on its first line (r11, for example). It has no default.
HANDOFF_RUN ?=

# tools
OPENROAD ?= openroad
HANDOFF_THREADS ?= 3
HANDOFF_TIMEOUT ?= 3600

# Liberty lists as the flat timing sessions take them. The top's flow times
# the slow and fast corners only, so without a typical list of its own the
# kit's typical libraries and the flow's macro views are taken.
HANDOFF_LIBS_SS = $(FLAT_LIBS_SS)
HANDOFF_LIBS_FF = $(FLAT_LIBS_FF)
HANDOFF_LIBS_TT = $(or $(filter %.lib %.lib.gz,$(shell $(TOP) print-TYPICAL_LIB_FILES)), \
  $(filter %.lib %.lib.gz,$(shell $(TOP) print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS)))
HANDOFF_ROLE_SS = slow
HANDOFF_ROLE_TT = typical
HANDOFF_ROLE_FF = fast
HANDOFF_DB_te_part = $(HANDOFF_PART_DB)
HANDOFF_DB_te_top = $(HANDOFF_TOP_DB)
HANDOFF_PARASITICS_te_part = $(HANDOFF_PART_PARASITICS)
HANDOFF_PARASITICS_te_top = $(HANDOFF_TOP_PARASITICS)

# level, mode, corner, step, constraints file, log name
define handoff_session
HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_STEP=$(4) HANDOFF_RUN='$(HANDOFF_RUN)' \
  HANDOFF_LIBS='$(HANDOFF_LIBS_$(3)) $(if $(filter te_top,$(1)),$(HANDOFF_PART_VIEWS)/te_part_$(HANDOFF_ROLE_$(3)).lib)' \
  HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_SPEF=$(HANDOFF_PARASITICS_$(1))/$(3).spef \
  HANDOFF_SDC=$(5) HANDOFF_WORK=$(HANDOFF_WORK) \
  timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) \
  flow/scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(6).log 2>&1
endef

HANDOFF_SUMMARY := ^wrote\|^first line\|^pass\|^compared\|failed$$

.PHONY: handoff-sdc handoff-sdc-bad

# stand-alone constraints
# Every level, mode and corner is written and checked even when an earlier
# one fails.
handoff-sdc:
	@test -n "$(HANDOFF_RUN)" || { echo "name the run of the databases: make handoff-sdc HANDOFF_RUN=r11"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@failed=0; \
	$(foreach level,te_part te_top,$(foreach mode,func shift,$(foreach corner,SS TT FF, \
	  name=$(level)_$(mode)_$(corner); \
	  echo "hand-off constraints $$name, logs $(HANDOFF_WORK)/$${name}_write.log and _check.log"; \
	  if $(call handoff_session,$(level),$(mode),$(corner),write,$(HANDOFF_SDC_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc,$${name}_write); then \
	    $(call handoff_session,$(level),$(mode),$(corner),check,$(HANDOFF_SDC_DIR)/$(level)/$(level)_$(mode)_$(corner).sdc,$${name}_check) \
	      || failed=$$((failed + 1)); \
	    grep -m 20 "^FAIL" $(HANDOFF_WORK)/$${name}_check.log; \
	    grep "$(HANDOFF_SUMMARY)" $(HANDOFF_WORK)/$${name}_write.log $(HANDOFF_WORK)/$${name}_check.log | sed 's/^[^:]*://'; \
	  else \
	    failed=$$((failed + 1)); \
	    tail -n 5 $(HANDOFF_WORK)/$${name}_write.log; \
	  fi;))) \
	echo "hand-off constraints: $$failed of 12 failed"; \
	test $$failed -eq 0

# The bad cases are the partition's functional constraints at SS. One copy
# has the setup budget of retire_valid raised by 20 ps, and the other is
# written without the clock latency. The check must refuse the first at that
# port alone and the second at every port with a reference pin.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-sdc-bad: HANDOFF_RUN := $(or $(HANDOFF_RUN),bad-case)
handoff-sdc-bad:
	@mkdir -p $(HANDOFF_BAD)
	@$(call handoff_session,te_part,func,SS,write,$(HANDOFF_BAD)/te_part_func_SS_good.sdc,bad_write) \
	  || { tail -n 5 $(HANDOFF_WORK)/bad_write.log; exit 1; }
	@awk -f tests/cases/handoff_sdc_bad.awk $(HANDOFF_BAD)/te_part_func_SS_good.sdc > $(HANDOFF_BAD)/te_part_func_SS_damaged.sdc
	@cp $(HANDOFF_WORK)/te_part_func_SS_good.slacks $(HANDOFF_WORK)/te_part_func_SS_damaged.slacks
	@if $(call handoff_session,te_part,func,SS,check,$(HANDOFF_BAD)/te_part_func_SS_damaged.sdc,bad_damaged_check); then \
	  echo "the hand-off check passed a budget moved by 20 ps"; exit 1; fi
	@grep "^FAIL\|^compared\|failed$$" $(HANDOFF_WORK)/bad_damaged_check.log
	@grep -q "^FAIL  retire_valid setup, hart_clk setup: .* with the hand-off$$" $(HANDOFF_WORK)/bad_damaged_check.log
	@grep -q "^1 failed$$" $(HANDOFF_WORK)/bad_damaged_check.log
	@HANDOFF_ADD_LATENCY=0 $(call handoff_session,te_part,func,SS,write,$(HANDOFF_BAD)/te_part_func_SS_no_latency.sdc,bad_no_latency_write) \
	  || { tail -n 5 $(HANDOFF_WORK)/bad_no_latency_write.log; exit 1; }
	@if $(call handoff_session,te_part,func,SS,check,$(HANDOFF_BAD)/te_part_func_SS_no_latency.sdc,bad_no_latency_check); then \
	  echo "the hand-off check passed budgets without the clock latency"; exit 1; fi
	@grep -m 5 "^FAIL" $(HANDOFF_WORK)/bad_no_latency_check.log
	@grep "^compared\|failed$$" $(HANDOFF_WORK)/bad_no_latency_check.log
	@grep -q "^FAIL  retire_valid setup, hart_clk setup: .* with the hand-off$$" $(HANDOFF_WORK)/bad_no_latency_check.log
	@grep -q "^FAIL  link_valid hold, enc_clk output hold: .* with the hand-off$$" $(HANDOFF_WORK)/bad_no_latency_check.log
	@echo "the hand-off check refused the moved budget and the budgets without latency"
