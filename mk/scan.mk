SCAN_WORK := build/checks/scan
SCAN_MACROS := $(sort $(wildcard sim/macros/*.v))
SCAN_SDC := constraints/te_part_shift.sdc
SCAN_PYTHON := python3 -B

# A netlist is a Verilog file, or a database from which one is written.
NETLIST ?= $(firstword $(wildcard $(PART_RESULTS)/6_final.v) $(PART_RESULTS)/6_final.odb)
TOP_NETLIST ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.v) $(TOP_RESULTS)/6_final.odb)

# Each target writes its own copy, so that targets can run in parallel.
scan_verilog = $(if $(filter %.odb,$(1)),$(SCAN_WORK)/netlists/$@/$(2).v,$(1))

define scan_netlist
@test -f $(1) || { echo "no netlist $(1)"; exit 1; }
$(if $(filter %.odb,$(1)),mkdir -p $(SCAN_WORK)/netlists/$@ && NETLIST_DB=$(1) NETLIST_OUT=$(SCAN_WORK)/netlists/$@/$(2).v \
  openroad -no_init -exit -threads 1 scripts/scan/write_netlist.tcl > $(SCAN_WORK)/netlists/$@/$(2).log 2>&1 \
  || { echo "openroad did not write $(2).v from $(1): see $(SCAN_WORK)/netlists/$@/$(2).log"; exit 1; })
endef

# Liberty files as the flow reads them
$(SCAN_WORK)/te_part.libs: flow/te_part/config.mk
	@mkdir -p $(@D)
	$(PART) print-LIB_FILES | sed -n 's/^LIB_FILES: //p' > $@
	@test -s $@

$(SCAN_WORK)/te_top.libs: flow/te_top/config.mk
	@mkdir -p $(@D)
	$(TOP) print-LIB_FILES | sed -n 's/^LIB_FILES: //p' > $@
	@test -s $@

SCAN_SIM = $(SCAN_PYTHON) scripts/scan_sim.py --macros $(SCAN_MACROS) --sdc $(SCAN_SDC)

.PHONY: scan-sim-part scan-sim-top scan-sim-bad reset-sim reset-sim-bad shift-exceptions shift-exceptions-top \
  shift-exceptions-bad

# scan shift
scan-sim-part: $(SCAN_WORK)/te_part.libs
	$(call scan_netlist,$(NETLIST),te_part)
	$(SCAN_SIM) --netlist $(call scan_verilog,$(NETLIST),te_part) --chains 4 \
	  --liberty $$(cat $<) --work $(SCAN_WORK)/part

scan-sim-top: $(SCAN_WORK)/te_top.libs
	$(call scan_netlist,$(TOP_NETLIST),te_top)
	$(call scan_netlist,$(NETLIST),te_part)
	$(SCAN_SIM) --netlist $(call scan_verilog,$(TOP_NETLIST),te_top) $(call scan_verilog,$(NETLIST),te_part) \
	  --chains 18 --liberty $$(cat $<) --work $(SCAN_WORK)/top

# The bad case leaves the scan input of one flop open in a copy of the
# partition, and the check must find the broken chain.
scan-sim-bad: $(SCAN_WORK)/te_part.libs
	$(call scan_netlist,$(NETLIST),te_part)
	@mkdir -p $(SCAN_WORK)/bad
	$(SCAN_PYTHON) tests/cases/scan_damage.py $(call scan_verilog,$(NETLIST),te_part) $(SCAN_WORK)/bad/te_part_open_si.v \
	  --instance 'u_decode.*' --cut-si
	-$(SCAN_SIM) --netlist $(SCAN_WORK)/bad/te_part_open_si.v --chains 4 \
	  --liberty $$(cat $<) --work $(SCAN_WORK)/bad/scan > $(SCAN_WORK)/bad/scan.log
	@grep "FAIL scan_out is X" $(SCAN_WORK)/bad/scan.log
	@grep -q "^SCAN FAIL$$" $(SCAN_WORK)/bad/scan.log
	@echo "the scan sim refused the netlist with an open scan input"

# four-state reset
reset-sim: $(SCAN_WORK)/te_part.libs $(SCAN_WORK)/te_top.libs
	$(SCAN_PYTHON) scripts/reset_sim.py --top te_part --bench scripts/scan/reset_part_tb.sv \
	  --liberty $$(cat $(SCAN_WORK)/te_part.libs) --macros $(SCAN_MACROS) --work $(SCAN_WORK)/reset_part
	$(SCAN_PYTHON) scripts/reset_sim.py --top te_top --bench scripts/scan/reset_top_tb.sv \
	  --liberty $$(cat $(SCAN_WORK)/te_top.libs) --macros $(SCAN_MACROS) --work $(SCAN_WORK)/reset_top

# The bad case removes the reset of the link queue's valid flags in a copy of
# the RTL, and link_valid must be seen unknown.
reset-sim-bad: $(SCAN_WORK)/te_part.libs
	@mkdir -p $(SCAN_WORK)/bad
	-$(SCAN_PYTHON) scripts/reset_sim.py --top te_part --bench scripts/scan/reset_part_tb.sv \
	  --liberty $$(cat $<) --macros $(SCAN_MACROS) --work $(SCAN_WORK)/bad/reset \
	  --patch tests/cases/reset_bad.sed > $(SCAN_WORK)/bad/reset.log 2>&1
	@grep "^link_valid .*FAIL" $(SCAN_WORK)/bad/reset.log
	@grep -q "^RESET FAIL$$" $(SCAN_WORK)/bad/reset.log
	@echo "the reset sim refused the RTL without the valid reset"

# shift-mode hold exceptions
shift-exceptions: $(SCAN_WORK)/te_part.libs
	$(call scan_netlist,$(NETLIST),te_part)
	$(SCAN_PYTHON) scripts/shift_exceptions.py --netlist $(call scan_verilog,$(NETLIST),te_part) \
	  --liberty $$(cat $<) --sdc $(SCAN_SDC)

# At the top the same exceptions hold inside each of the four partitions, with
# scan_en from the top's port.
shift-exceptions-top: $(SCAN_WORK)/te_top.libs
	$(call scan_netlist,$(TOP_NETLIST),te_top)
	$(call scan_netlist,$(NETLIST),te_part)
	$(SCAN_PYTHON) scripts/shift_exceptions.py --netlist $(call scan_verilog,$(TOP_NETLIST),te_top) \
	  $(call scan_verilog,$(NETLIST),te_part) --liberty $$(cat $<) --sdc $(SCAN_SDC)

# The bad case takes one group register flop's scan enable from test_mode,
# which the shift simulation cannot tell apart, and the proof must refuse it.
shift-exceptions-bad: $(SCAN_WORK)/te_part.libs
	$(call scan_netlist,$(NETLIST),te_part)
	@mkdir -p $(SCAN_WORK)/bad
	$(SCAN_PYTHON) tests/cases/scan_damage.py $(call scan_verilog,$(NETLIST),te_part) $(SCAN_WORK)/bad/te_part_test_se.v \
	  --instance 'u_intake.item*' --se-from test_mode
	-$(SCAN_PYTHON) scripts/shift_exceptions.py --netlist $(SCAN_WORK)/bad/te_part_test_se.v \
	  --liberty $$(cat $<) --sdc $(SCAN_SDC) > $(SCAN_WORK)/bad/exceptions.log
	@grep "^FAIL .*comes from port test_mode" $(SCAN_WORK)/bad/exceptions.log
	@grep -q "^EXCEPTIONS FAIL$$" $(SCAN_WORK)/bad/exceptions.log
	@echo "the proof refused the scan enable from test_mode"
