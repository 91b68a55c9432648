# gate-level checks of the project, each with a run on a faulty input that must fail
SIM_CHECKS := $(ROOT)/build/simchecks/$(FLOW_VARIANT)
SIM_THREADS ?= 4
SCAN_ODB ?= $(RESULTS)/3_place.odb
FOUR_STATE_NETLIST ?= $(RESULTS)/1_2_yosys.v
FINAL_ODB ?= $(FINAL_RESULTS)/6_final.odb

SCAN_SHIFT = FLOW_HOME=$(FLOW_HOME) CSE_ODB=$(SCAN_ODB) CSE_THREADS=$(SIM_THREADS) \
  openroad -no_init -no_splash -exit $(ROOT)/scripts/scan_shift.tcl
FOUR_STATE = FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit $(ROOT)/scripts/xcheck.tcl

.PHONY: check-scan-shift check-scan-shift-fault
check-scan-shift:
	CSE_WORK=$(SIM_CHECKS)/scan_shift $(SCAN_SHIFT)

check-scan-shift-fault:
	mkdir -p $(SIM_CHECKS)
	! CSE_WORK=$(SIM_CHECKS)/scan_shift_fault CSE_MUTATE=$(ROOT)/tests/cases/scan_chain_faults.tcl \
	  $(SCAN_SHIFT) > $(SIM_CHECKS)/scan_shift_fault.log 2>&1
	grep "^FAIL chain 3:" $(SIM_CHECKS)/scan_shift_fault.log
	grep "^FAIL chain 7:" $(SIM_CHECKS)/scan_shift_fault.log
	test `grep -c "^PASS chain" $(SIM_CHECKS)/scan_shift_fault.log` -eq 14

.PHONY: check-four-state check-four-state-final check-four-state-fault
check-four-state:
	CSE_WORK=$(SIM_CHECKS)/four_state CSE_NETLIST=$(FOUR_STATE_NETLIST) $(FOUR_STATE)

check-four-state-final:
	CSE_WORK=$(SIM_CHECKS)/four_state_final CSE_ODB=$(FINAL_ODB) $(FOUR_STATE)

check-four-state-fault:
	mkdir -p $(SIM_CHECKS)/four_state_fault
	tclsh $(ROOT)/tests/cases/reset_loss.tcl $(FOUR_STATE_NETLIST) $(SIM_CHECKS)/four_state_fault/reset_loss.v
	! CSE_WORK=$(SIM_CHECKS)/four_state_fault CSE_NETLIST=$(SIM_CHECKS)/four_state_fault/reset_loss.v \
	  $(FOUR_STATE) > $(SIM_CHECKS)/four_state_fault.log 2>&1
	grep "^FAIL irq:" $(SIM_CHECKS)/four_state_fault.log
	test `grep -c "^FAIL" $(SIM_CHECKS)/four_state_fault.log` -eq 1

.PHONY: check-gates
check-gates: check-scan-shift check-scan-shift-fault check-four-state check-four-state-fault

# threshold flavours and utilization of the final database
VT_SHARE = CSE_ODB=$(FINAL_ODB) openroad -no_init -no_splash -exit $(ROOT)/scripts/vt_share.tcl

.PHONY: check-vt-share check-vt-share-fault
check-vt-share:
	$(VT_SHARE)

check-vt-share-fault:
	mkdir -p $(SIM_CHECKS)
	! CSE_MUTATE=$(ROOT)/tests/cases/slvt_swap.tcl $(VT_SHARE) > $(SIM_CHECKS)/vt_share_fault.log 2>&1
	grep "^FAIL slvt_share" $(SIM_CHECKS)/vt_share_fault.log
