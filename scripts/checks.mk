# SETTINGS

FLOW_DIR ?= build/flow
CHECKS_DIR := build/checks
CHECK_THREADS := 4
CHECK_OPENROAD = FLOW_DIR=$(FLOW_DIR) openroad -exit -no_splash -threads $(CHECK_THREADS)

# Every check reads the final layout unless told otherwise, for example CHECK_DATABASE=build/flow/3_place.odb or
# CLOCK_DATABASE=build/flow/4_1_cts.odb.
CHECK_DATABASE ?= $(FLOW_DIR)/6_final.odb
CLOCK_DATABASE ?= $(CHECK_DATABASE)
FOUR_STATE_NETLIST ?= $(FLOW_DIR)/1_synth.v
SCAN_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.txt

.PHONY: checks check-four-state check-four-state-fault check-scan check-scan-fault check-clock check-vt check-utilization \
	check-views check-views-fault check-spares check-spares-fault spare-table

# The views check reads the clock report, so it comes after check-clock.
checks: check-four-state check-scan check-clock check-vt check-utilization check-views check-spares

# SIMULATION

# Pass FOUR_STATE_NETLIST=build/flow/6_final.v for the final netlist.
check-four-state:
	python3 scripts/four_state_sim.py --netlist $(FOUR_STATE_NETLIST) --out $(CHECKS_DIR)/four_state

# The faulty copy lets the ingress closed flag, on rv_tready's path, keep its value through reset. The check must see rv_tready unknown.
check-four-state-fault:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/four_state_sim.py --netlist $(FOUR_STATE_NETLIST) --out $(CHECKS_DIR)/four_state_fault \
		--drop-reset u_ingress.closed > $(CHECKS_DIR)/four_state_fault.log 2>&1
	grep -q '^FAIL rv_tready X or Z' $(CHECKS_DIR)/four_state_fault.log
	@echo "four_state_sim rejected the netlist whose ingress closed flag has no reset"

check-scan:
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan

# The faulty copy reconnects one SI past the flop before it, so exactly one chain must fail.
check-scan-fault:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan_fault \
		--break-chain > $(CHECKS_DIR)/scan_fault.log 2>&1
	test "$$(grep -c '^FAIL chain [0-7] ' $(CHECKS_DIR)/scan_fault.log)" -eq 1
	test "$$(grep -c '^PASS chain [0-7] ' $(CHECKS_DIR)/scan_fault.log)" -eq 7
	@echo "scan_shift_sim rejected the netlist with a broken chain"

# LAYOUT

# The report holds the measurements. Without it the log's end tells why the session stopped.
check-clock:
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/clock_report.txt
	CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_REPORT=$(CHECKS_DIR)/clock_report.txt \
		$(CHECK_OPENROAD) scripts/clock_report.tcl > $(CHECKS_DIR)/clock_report.log 2>&1; status=$$?; \
		if [ -s $(CHECKS_DIR)/clock_report.txt ]; then cat $(CHECKS_DIR)/clock_report.txt; \
		else tail -n 20 $(CHECKS_DIR)/clock_report.log; status=1; fi; exit $$status

# Liberty warnings about the fakeram views read for two corners are left in the log only.
check-vt:
	mkdir -p $(CHECKS_DIR)
	CHECK_DATABASE=$(CHECK_DATABASE) LEAKAGE_REPORT=$(CHECKS_DIR)/leakage.txt \
		$(CHECK_OPENROAD) scripts/vt_mix.tcl > $(CHECKS_DIR)/vt_mix.log 2>&1; status=$$?; \
		grep -Ev '^\[WARNING STA-(1111|1140|1212)\]' $(CHECKS_DIR)/vt_mix.log; exit $$status

check-utilization:
	mkdir -p $(CHECKS_DIR)
	CHECK_DATABASE=$(CHECK_DATABASE) $(CHECK_OPENROAD) scripts/utilization.tcl

# VIEWS

VIEW_BUILD := $(patsubst %/flow,%,$(FLOW_DIR))
VIEW_FAULT := $(CHECKS_DIR)/view_fault

check-views:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/view_table.py $(VIEW_BUILD) | tee $(CHECKS_DIR)/view_table.txt; test $${PIPESTATUS[0]} -eq 0

# The faulty copy moves rv_tdata[0] from the north edge to the south edge of the LEF. The check must name it.
check-views-fault:
	rm -rf $(VIEW_FAULT)
	mkdir -p $(VIEW_FAULT)/views $(VIEW_FAULT)/flow $(VIEW_FAULT)/checks
	ln -s $(abspath $(VIEW_BUILD))/views/upupa_rvb_slow.lib $(abspath $(VIEW_BUILD))/views/upupa_rvb_fast.lib \
		$(abspath $(VIEW_BUILD))/views/upupa_rvb_views.sdc $(abspath $(VIEW_BUILD))/views/upupa_rvb.func.sdc $(VIEW_FAULT)/views/
	ln -s $(abspath $(FLOW_DIR))/6_final.def $(abspath $(FLOW_DIR))/libraries.tcl $(VIEW_FAULT)/flow/
	ln -s $(abspath $(CHECKS_DIR))/clock_report.txt $(VIEW_FAULT)/checks/
	sed '/^  PIN rv_tdata\[0\]$$/,/^  END rv_tdata\[0\]$$/s/RECT  \([0-9.]*\) 92.1 \([0-9.]*\) 92.34 ;/RECT  \1 0 \2 0.24 ;/' \
		$(VIEW_BUILD)/views/upupa_rvb.lef > $(VIEW_FAULT)/views/upupa_rvb.lef
	! python3 scripts/view_table.py $(VIEW_FAULT) > $(VIEW_FAULT)/view_table.log
	grep -q '^FAIL pin rv_tdata\[0\] on the south edge, north by rule$$' $(VIEW_FAULT)/view_table.log
	@echo "view_table rejected the LEF with rv_tdata[0] on the south edge"

# SPARE CELLS

SPARE_FAULT := $(CHECKS_DIR)/spares_fault
SPARE_RUN ?= unnamed

check-spares:
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/spares.txt
	CHECK_DATABASE=$(CHECK_DATABASE) SPARE_REPORT=$(CHECKS_DIR)/spares.txt $(CHECK_OPENROAD) scripts/check_spares.tcl

# One faulty copy has a spare NAND's input on the output net of the nearest functional cell, the other lacks the first
# island of the plan. The check must name the pin and the island.
check-spares-fault:
	test -s $(CHECK_DATABASE)
	rm -rf $(SPARE_FAULT)
	mkdir -p $(SPARE_FAULT)
	for fault in input island; do \
		CHECK_DATABASE=$(CHECK_DATABASE) SPARE_FAULT=$$fault SPARE_FAULT_OUTPUT=$(SPARE_FAULT)/$$fault.odb \
			$(CHECK_OPENROAD) scripts/spare_fault.tcl > $(SPARE_FAULT)/$$fault.fault.log 2>&1 || exit 1; \
		! CHECK_DATABASE=$(SPARE_FAULT)/$$fault.odb SPARE_REPORT=$(SPARE_FAULT)/$$fault.txt \
			$(CHECK_OPENROAD) scripts/check_spares.tcl > $(SPARE_FAULT)/$$fault.log 2>&1 || exit 1; \
	done
	pin=$$(sed -n 's/^moved \([^ ]*\) to .*/\1/p' $(SPARE_FAULT)/input.fault.log); test -n "$$pin" && \
		grep -q "^FAIL tie_inputs 1 of .*: $$pin on " $(SPARE_FAULT)/input.log
	island=$$(sed -n 's/^removed island \([^ ,]*\),.*/\1/p' $(SPARE_FAULT)/island.fault.log); test -n "$$island" && \
		grep -Eq "^FAIL islands .*(off:|;) $$island inv 0 of " $(SPARE_FAULT)/island.log
	@echo "check_spares rejected the database with a spare input on a logic net and the one without an island"

# The table goes to the document only once docutils reads it without a warning.
spare-table:
	CHECK_DATABASE=$(CHECK_DATABASE) SPARE_RUN="$(SPARE_RUN)" SPARE_TABLE=doc/spare_islands.rst.new \
		$(CHECK_OPENROAD) scripts/spare_table.tcl
	python3 -c 'import sys, docutils.core; docutils.core.publish_doctree(open(sys.argv[1]).read(), \
		settings_overrides={"halt_level": 2, "report_level": 2})' doc/spare_islands.rst.new
	mv doc/spare_islands.rst.new doc/spare_islands.rst
