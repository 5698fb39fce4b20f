# HOLD ECO ON THE RELEASED DATABASE

# The ECO starts from the final database of the frozen design (build/flow/6_final.odb) and writes its own final
# database, GDS and views under build/eco, named as the flow names them, so that every project check runs on either.
ECO_DIR := build/eco
ECO_FLOW := $(ECO_DIR)/flow
ECO_VIEWS := $(ECO_DIR)/views
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_COMMON = flow/common.tcl flow/vt_common.tcl flow/gate.tcl $(ECO_FLOW)/libraries.tcl constraints/upupa_rvb.func.sdc \
	constraints/upupa_rvb.flow.sdc

.PHONY: eco eco-views check-wire-guard-fault

$(ECO_FLOW)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/libraries.tcl $(ECO_FLOW)/reports/scan_chains.txt: $(ECO_FLOW)/%: $(FLOW_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# HOLD BUFFERS AND TWINS

# The frozen design's last ECO round gives the routing violations that the hold ECO's reroute may not exceed.
$(FLOW_DIR)/reports/5_5_eco2.eco.txt: $(FLOW_DIR)/5_5_eco2.odb

$(ECO_FLOW)/stamps/7_1_hold.sum: eco/hold.tcl flow/reroute.tcl eco/wire_guard.tcl $(ECO_COMMON) $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.slow.spef \
	$(FLOW_DIR)/reports/5_5_eco2.eco.txt

$(ECO_FLOW)/7_1_hold.odb: $(ECO_FLOW)/stamps/7_1_hold.sum
	@mkdir -p $(ECO_FLOW)/reports $(ECO_FLOW)/logs
	found=$$(sed -n 's/^left .* \([0-9][0-9]*\) routing violations$$/\1/p' $(FLOW_DIR)/reports/5_5_eco2.eco.txt); \
	test -n "$$found" || { echo "no routing violation count in $(FLOW_DIR)/reports/5_5_eco2.eco.txt"; exit 1; }; \
	FLOW_DIR=$(ECO_FLOW) STAGE_INPUT=$(FLOW_DIR)/6_final.odb STAGE_OUTPUT=$@ STAGE_NAME=7_1_hold \
		EXTRACT_SPEF=$(FLOW_DIR)/6_final.slow.spef ECO_FOUND_VIOLATIONS=$$found \
		openroad -exit -no_splash -threads 8 eco/hold.tcl 2>&1 | tee $(ECO_FLOW)/logs/7_1_hold.log; test $${PIPESTATUS[0]} -eq 0

# FINAL

$(ECO_FLOW)/stamps/6_final.sum: flow/final.tcl flow/extract.tcl $(ECO_COMMON) $(ECO_FLOW)/7_1_hold.odb

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/stamps/6_final.sum
	FLOW_DIR=$(ECO_FLOW) STAGE_INPUT=$(ECO_FLOW)/7_1_hold.odb EXTRACT_SPEF=$(ECO_FLOW)/6_final.slow.spef \
		$(OPENROAD_RUN) flow/extract.tcl > $(ECO_FLOW)/logs/6_final.slow.spef.log 2>&1
	cp $(ECO_FLOW)/6_final.slow.spef $(ECO_FLOW)/6_final.fast.spef
	FLOW_DIR=$(ECO_FLOW) STAGE_INPUT=$(ECO_FLOW)/7_1_hold.odb STAGE_OUTPUT=$@ STAGE_NAME=6_final \
		EXTRACT_SPEF=$(ECO_FLOW)/6_final.slow.spef \
		$(OPENROAD_RUN) flow/final.tcl 2>&1 | tee $(ECO_FLOW)/logs/6_final.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.slow.spef $(ECO_FLOW)/6_final.fast.spef: $(ECO_FLOW)/6_final.odb

$(ECO_FLOW)/stamps/6_final_gds.sum: flow/check_gds.py $(ECO_FLOW)/6_final.odb

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/stamps/6_final_gds.sum
	$(call GDS_RECIPE,$(ECO_FLOW))

# VIEWS

$(ECO_FLOW)/stamps/views.sum: flow/views.tcl $(ECO_COMMON) $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.gds \
	constraints/upupa_rvb.shift.sdc

$(ECO_VIEWS)/upupa_rvb.lef: $(ECO_FLOW)/stamps/views.sum
	$(call VIEWS_RECIPE,$(ECO_FLOW),$(ECO_VIEWS))

eco-views: $(ECO_VIEWS)/upupa_rvb.lef

eco: $(ECO_FLOW)/6_final.gds $(ECO_VIEWS)/upupa_rvb.lef $(ECO_FLOW)/reports/scan_chains.txt

# CHECKS ON THE ECO LAYOUT

# The project's checks read the ECO's database, netlist, views and scan chains through the same variables.
ECO_CHECKS = FLOW_DIR=$(ECO_FLOW) CHECKS_DIR=$(ECO_DIR)/checks FOUR_STATE_NETLIST=$(ECO_FLOW)/6_final.v

# WIRE GUARD FAULT

# The faulty copy takes the wire off the clock trunk's first net after the snapshot, and the guard must name that net.
# It runs on either layout's final database. The target names no file as a prerequisite, since the checks run with
# FLOW_DIR set to the ECO's folder, where the flow's rules would build the whole design again.
check-wire-guard-fault:
	test -s $(FLOW_DIR)/6_final.odb
	mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/wire_guard_fault.txt
	! CHECK_DATABASE=$(FLOW_DIR)/6_final.odb GUARD_REPORT=$(CHECKS_DIR)/wire_guard_fault.txt \
		openroad -exit -no_splash -threads 4 eco/wire_guard_fault.tcl > $(CHECKS_DIR)/wire_guard_fault.log 2>&1
	grep '^unrouted clknet_port' $(CHECKS_DIR)/wire_guard_fault.txt
	grep '^WIRE GUARD FAIL' $(CHECKS_DIR)/wire_guard_fault.txt
	@echo "wire_guard rejected $(FLOW_DIR)/6_final.odb with the clock trunk's wire taken off"
