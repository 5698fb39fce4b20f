# SETTINGS

SHELL := /bin/bash
FLOW_DIR ?= build/flow
FLOW_THREADS := 4
OPENROAD_RUN = openroad -exit -no_splash -threads $(FLOW_THREADS)
PYTHON_EXE ?= python3
ORFS_WORK = $(abspath $(FLOW_DIR))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/upupa_rvb/base
# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command line. DFFHQx4 and DFFLQx4 have no scan twin.
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*" \
	$(if $(RTL_FILES),RTL_FILES="$(RTL_FILES)")

RTL_FILES ?=
SYNTH_INPUTS = $(if $(RTL_FILES),$(RTL_FILES),design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)) \
	flow/config.mk constraints/upupa_rvb.func.sdc $(FLOW_DIR)/stamps/synth_command.txt
STAGE_COMMON = flow/common.tcl $(FLOW_DIR)/libraries.tcl constraints/upupa_rvb.func.sdc constraints/upupa_rvb.flow.sdc

export FLOW_DIR

.PHONY: synth floorplan place route views ci-place check-floorplan check-floorplan-fault flow-clean FORCE
FORCE:

# CONTENT STAMPS

# A stamp is rewritten only when the hash of its inputs changes, so stages follow content and not dates.
$(FLOW_DIR)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS

synth: $(FLOW_DIR)/1_synth.odb

# The synthesis command line counts as an input, since it carries the dont-use list.
$(FLOW_DIR)/stamps/synth_command.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(ORFS_MAKE)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/stamps/synth.sum: $(SYNTH_INPUTS)

$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/stamps/synth.sum
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	$(ORFS_MAKE) clean_synth
	$(ORFS_MAKE) synth
	$(ORFS_MAKE) print-SLOW_LIB_FILES print-FAST_LIB_FILES | sed -n 's/^\(SLOW\|FAST\)_LIB_FILES: \(.*\)/set \L\1\E_libraries {\2}/p' > $(FLOW_DIR)/libraries.tcl
	@grep -q slow_libraries $(FLOW_DIR)/libraries.tcl && grep -q fast_libraries $(FLOW_DIR)/libraries.tcl
	grep -v "^Found gzip magic" $(ORFS_WORK)/reports/asap7/upupa_rvb/base/synth_stat.txt > $(FLOW_DIR)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(FLOW_DIR)/libraries.tcl: $(FLOW_DIR)/1_synth.odb

# PLACEMENT STAGES

# stage name, script, input database, threads if not the usual
define STAGE
$(FLOW_DIR)/stamps/$(1).sum: flow/$(2).tcl $(STAGE_COMMON) $(FLOW_DIR)/$(3).odb

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/stamps/$(1).sum
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	STAGE_INPUT=$(FLOW_DIR)/$(3).odb STAGE_OUTPUT=$$@ STAGE_NAME=$(1) \
		openroad -exit -no_splash -threads $(or $(4),$(FLOW_THREADS)) flow/$(2).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call STAGE,2_1_floorplan,floorplan,1_synth))
$(eval $(call STAGE,2_2_pins,pins,2_1_floorplan))
$(eval $(call STAGE,2_3_pdn,pdn,2_2_pins))
$(eval $(call STAGE,2_4_scan,scan_swap,2_3_pdn))
$(eval $(call STAGE,3_1_global_place,global_place,2_4_scan))
# Spare cells for metal-only ECOs go in after global placement (flow/spares.tcl), before the repairs see the design.
$(FLOW_DIR)/stamps/3_1_spares.sum: flow/spare_plan.tcl
$(eval $(call STAGE,3_1_spares,spares,3_1_global_place))
$(eval $(call STAGE,3_2_repair,repair,3_1_spares))
$(eval $(call STAGE,3_place,detail_place,3_2_repair))

floorplan: $(FLOW_DIR)/2_4_scan.odb $(FLOW_DIR)/reports/check_2_4_scan.txt

place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/reports/placed.png $(FLOW_DIR)/reports/check_3_place.txt

ci-place: $(FLOW_DIR)/3_1_spares.odb $(FLOW_DIR)/reports/check_3_1_global_place.txt

# ROUTING STAGES

$(eval $(call STAGE,3_3_stitch,scan_stitch,3_place))
$(eval $(call STAGE,4_1_cts,clock_tree,3_3_stitch))
$(eval $(call STAGE,5_1_grt,global_route,4_1_cts))
# Detailed routing alone gets twelve threads: it runs with nothing beside it, and took about 13 GB at eight.
$(eval $(call STAGE,5_2_route,detail_route,5_1_grt,12))

# Stages with a gate (flow/gate.tcl) count it among their inputs.
$(FLOW_DIR)/stamps/5_1_grt.sum $(FLOW_DIR)/stamps/5_2_route.sum $(FLOW_DIR)/stamps/5_4_eco.sum $(FLOW_DIR)/stamps/5_5_eco2.sum: flow/gate.tcl

$(FLOW_DIR)/reports/scan_chains.txt: $(FLOW_DIR)/4_1_cts.odb

# Extraction runs in a session of its own before each stage that times the routed design.
EXTRACT = STAGE_INPUT=$(1) EXTRACT_SPEF=$(2) $(OPENROAD_RUN) flow/extract.tcl > $(FLOW_DIR)/logs/$(notdir $(2)).log 2>&1

# Vt repair, then leakage recovery on the timing-clean database, with TT leakage reported before and after recovery.
# Swaps keep footprints and pins, so both stages read the extraction of the routed database.
VT_COMMON = flow/vt_common.tcl flow/extract.tcl $(STAGE_COMMON)

$(FLOW_DIR)/stamps/5_3_vt.sum: flow/vt_repair.tcl $(VT_COMMON) $(FLOW_DIR)/5_2_route.odb

$(FLOW_DIR)/5_3_vt.odb: $(FLOW_DIR)/stamps/5_3_vt.sum
	$(call EXTRACT,$(FLOW_DIR)/5_2_route.odb,$(FLOW_DIR)/5_2_route.spef)
	STAGE_INPUT=$(FLOW_DIR)/5_2_route.odb STAGE_OUTPUT=$@ STAGE_NAME=5_3_vt EXTRACT_SPEF=$(FLOW_DIR)/5_2_route.spef \
		$(OPENROAD_RUN) flow/vt_repair.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_3_vt.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/stamps/5_3_leakage.sum: flow/vt_swap.tcl flow/leakage.tcl $(VT_COMMON) $(FLOW_DIR)/5_3_vt.odb

$(FLOW_DIR)/5_3_leakage.odb: $(FLOW_DIR)/stamps/5_3_leakage.sum
	STAGE_INPUT=$(FLOW_DIR)/5_3_vt.odb LEAKAGE_LABEL=before $(OPENROAD_RUN) flow/leakage.tcl > $(FLOW_DIR)/logs/leakage_before.log 2>&1
	STAGE_INPUT=$(FLOW_DIR)/5_3_vt.odb STAGE_OUTPUT=$@ STAGE_NAME=5_3_leakage EXTRACT_SPEF=$(FLOW_DIR)/5_2_route.spef \
		$(OPENROAD_RUN) flow/vt_swap.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_3_leakage.log; test $${PIPESTATUS[0]} -eq 0
	STAGE_INPUT=$@ LEAKAGE_LABEL=after $(OPENROAD_RUN) flow/leakage.tcl > $(FLOW_DIR)/logs/leakage_after.log 2>&1
	cat $(FLOW_DIR)/reports/leakage_before.txt $(FLOW_DIR)/reports/leakage_after.txt > $(FLOW_DIR)/reports/leakage.txt
	awk '{print $$3}' $(FLOW_DIR)/reports/leakage.txt | paste -s | awk '{printf "cell leakage at TT %+.1f %%\n", 100 * ($$2 - $$1) / $$1}' >> $(FLOW_DIR)/reports/leakage.txt

$(FLOW_DIR)/reports/vt_mix.txt $(FLOW_DIR)/reports/leakage.txt: $(FLOW_DIR)/5_3_leakage.odb

# ECO round on the routed database: Vt twins for the last setup, hold and slew misses, then, with ECO_REROUTE=1, stronger
# drivers or buffers with incremental routing. Should the reroute fail or leave more routing violations than it found,
# the stage runs once more without it and passes the Vt-only result on, its gate file naming what is left. A reroute
# that the wire guard rejects counts as failed. On run full-2's database the reroute left 104 violations where it found
# 6 (trial eco-1), on run full-6's 118 where it found none (trial eco-2), and on run full-7's it cleared two but opened
# the clock trunk (trial eco-5). On run full-10's it sized two drivers of the one setup miss and routed their 6 nets
# clean (trial eco-6), so it is on by default.
$(FLOW_DIR)/stamps/5_4_eco.sum: flow/eco.tcl flow/reroute.tcl eco/wire_guard.tcl $(VT_COMMON) $(FLOW_DIR)/5_3_leakage.odb

ECO_REROUTE ?= 1
# Eight threads, since the reroute runs the detailed router over the whole block.
ECO_RUN = STAGE_INPUT=$(FLOW_DIR)/5_3_leakage.odb STAGE_OUTPUT=$@ STAGE_NAME=5_4_eco EXTRACT_SPEF=$(FLOW_DIR)/5_3_leakage.spef
ECO_OPENROAD = openroad -exit -no_splash -threads 8

$(FLOW_DIR)/5_4_eco.odb: $(FLOW_DIR)/stamps/5_4_eco.sum
	$(call EXTRACT,$(FLOW_DIR)/5_3_leakage.odb,$(FLOW_DIR)/5_3_leakage.spef)
	rm -f $@
	$(ECO_RUN) ECO_REROUTE=$(ECO_REROUTE) $(ECO_OPENROAD) flow/eco.tcl > $(FLOW_DIR)/logs/5_4_eco.log 2>&1 || \
		{ rm -f $@; echo "ECO reroute refused (see $(FLOW_DIR)/logs/5_4_eco.log): the stage runs again without it"; }
	test -s $@ || { $(ECO_RUN) ECO_NO_ROUTE=1 $(ECO_OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_4_eco_vt.log; test $${PIPESTATUS[0]} -eq 0; }

# Second ECO round, on the extraction of the first round's database. The first round's reroutes change wires whose
# delays it read from the extraction before them: in trial spare-6 a net rerouted after a cell moved off a strap pair
# came out 10 ps over the slew limit at sign-off. This round times the new wires, takes Vt twins for what they break,
# and reroutes only for what the twins leave. It counts the routing violations that the first round left and does not
# route their nets again.
$(FLOW_DIR)/stamps/5_5_eco2.sum: flow/eco.tcl flow/reroute.tcl eco/wire_guard.tcl $(VT_COMMON) $(FLOW_DIR)/5_4_eco.odb

ECO2_RUN = STAGE_INPUT=$(FLOW_DIR)/5_4_eco.odb STAGE_OUTPUT=$@ STAGE_NAME=5_5_eco2 EXTRACT_SPEF=$(FLOW_DIR)/5_4_eco.spef \
	ECO_DRC_REPORT=$(FLOW_DIR)/reports/5_4_eco.drc.rpt ECO_ROUTE_VIOLATIONS=0

$(FLOW_DIR)/5_5_eco2.odb: $(FLOW_DIR)/stamps/5_5_eco2.sum
	$(call EXTRACT,$(FLOW_DIR)/5_4_eco.odb,$(FLOW_DIR)/5_4_eco.spef)
	rm -f $@
	$(ECO2_RUN) ECO_REROUTE=$(ECO_REROUTE) $(ECO_OPENROAD) flow/eco.tcl > $(FLOW_DIR)/logs/5_5_eco2.log 2>&1 || \
		{ rm -f $@; echo "ECO reroute refused (see $(FLOW_DIR)/logs/5_5_eco2.log): the stage runs again without it"; }
	test -s $@ || { $(ECO2_RUN) ECO_NO_ROUTE=1 $(ECO_OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_5_eco2_vt.log; test $${PIPESTATUS[0]} -eq 0; }

# FINAL

# ASAP7 has one set of extraction rules, so the fast SPEF is a copy of the slow one.
$(FLOW_DIR)/stamps/6_final.sum: flow/final.tcl flow/extract.tcl $(STAGE_COMMON) $(FLOW_DIR)/5_5_eco2.odb

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/stamps/6_final.sum
	$(call EXTRACT,$(FLOW_DIR)/5_5_eco2.odb,$(FLOW_DIR)/6_final.slow.spef)
	cp $(FLOW_DIR)/6_final.slow.spef $(FLOW_DIR)/6_final.fast.spef
	STAGE_INPUT=$(FLOW_DIR)/5_5_eco2.odb STAGE_OUTPUT=$@ STAGE_NAME=6_final EXTRACT_SPEF=$(FLOW_DIR)/6_final.slow.spef \
		$(OPENROAD_RUN) flow/final.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_final.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.slow.spef $(FLOW_DIR)/6_final.fast.spef: $(FLOW_DIR)/6_final.odb

# The layer map is the platform's .lyt, written into the build with its LEF paths counted from the DEF's folder.
# Streamed with paths from anywhere else, the GDS loses its vias with only a warning.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
STREAM_GDS = $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FLOW_DIR)/stamps/6_final_gds.sum: flow/check_gds.py $(FLOW_DIR)/6_final.odb

# flow folder
define GDS_RECIPE
mkdir -p $(1)/stream
rm -f $(1)/6_final.new.gds
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--output $(1)/stream/asap7.lyt --lef-files $(STREAM_LEFS) --reference-dir $(1)
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=upupa_rvb -rd in_def=$(1)/6_final.def \
	-rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$(1)/6_final.new.gds -rd tech_file=$(1)/stream/asap7.lyt \
	-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_final_gds.log 2>&1
$(PYTHON_EXE) flow/check_gds.py $(1)/6_final.new.gds $(1)/6_final.def 2>&1 | tee -a $(1)/logs/6_final_gds.log; test $${PIPESTATUS[0]} -eq 0
mv $(1)/6_final.new.gds $(1)/6_final.gds
endef

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/stamps/6_final_gds.sum
	$(call GDS_RECIPE,$(FLOW_DIR))

# The project's clock report on the tree and on the global route, kept as a record of the stage. Misses stand in the
# report; the check itself (make check-clock) reads the final layout.
$(foreach stage,4_1_cts 5_1_grt,$(eval $(FLOW_DIR)/stamps/clock_$(stage).sum: scripts/clock_report.tcl $(FLOW_DIR)/$(stage).odb))

$(FLOW_DIR)/reports/%.clock_report.txt: $(FLOW_DIR)/stamps/clock_%.sum
	rm -f $@.new
	CLOCK_DATABASE=$(FLOW_DIR)/$*.odb CLOCK_REPORT=$@.new $(OPENROAD_RUN) scripts/clock_report.tcl > $(FLOW_DIR)/logs/$*.clock_report.log 2>&1 || true
	test -s $@.new
	mv $@.new $@

route: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/reports/routed.png $(FLOW_DIR)/reports/5_1_grt.congestion.png \
	$(FLOW_DIR)/reports/4_1_cts.clock_report.txt $(FLOW_DIR)/reports/5_1_grt.clock_report.txt

# VIEWS

VIEW_DIR = build/views

$(FLOW_DIR)/stamps/views.sum: flow/views.tcl $(STAGE_COMMON) $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds \
	constraints/upupa_rvb.shift.sdc

# flow folder, views folder
# Each Liberty view is written in a session with its corner alone.
define VIEWS_RECIPE
mkdir -p $(2) $(1)/logs
for corner in slow fast; do \
	FLOW_DIR=$(1) STAGE_INPUT=$(1)/6_final.odb VIEW_CORNER=$$corner VIEW_DIR=$(2) EXTRACT_SPEF=$(1)/6_final.$$corner.spef \
		$(OPENROAD_RUN) flow/views.tcl > $(1)/logs/views_$$corner.log 2>&1 || exit 1; \
done
cp $(1)/6_final.gds $(2)/upupa_rvb.gds
cp $(1)/6_final.v $(2)/upupa_rvb.v
cp $(1)/6_final.slow.spef $(2)/upupa_rvb.slow.spef
cp $(1)/6_final.fast.spef $(2)/upupa_rvb.fast.spef
cp constraints/upupa_rvb.func.sdc constraints/upupa_rvb.shift.sdc $(2)/
test -s $(2)/upupa_rvb_slow.lib && test -s $(2)/upupa_rvb_fast.lib && test -s $(2)/upupa_rvb.lef
endef

$(VIEW_DIR)/upupa_rvb.lef: $(FLOW_DIR)/stamps/views.sum
	$(call VIEWS_RECIPE,$(FLOW_DIR),$(VIEW_DIR))

views: $(VIEW_DIR)/upupa_rvb.lef

# CHECKS AND PICTURE

$(foreach stage,2_4_scan 3_1_global_place 3_place,$(eval $(FLOW_DIR)/stamps/check_$(stage).sum: scripts/check_floorplan.tcl $(FLOW_DIR)/$(stage).odb))

$(FLOW_DIR)/reports/check_%.txt: $(FLOW_DIR)/stamps/check_%.sum
	CHECK_DATABASE=$(FLOW_DIR)/$*.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl 2>&1 | tee $@.log; test $${PIPESTATUS[0]} -eq 0
	mv $@.log $@

check-floorplan: $(FLOW_DIR)/reports/check_3_place.txt

$(FLOW_DIR)/stamps/picture.sum: flow/picture.tcl flow/picture.py $(FLOW_DIR)/3_place.odb
$(FLOW_DIR)/stamps/routed_picture.sum: flow/picture.tcl flow/picture.py $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/stamps/congestion_picture.sum: flow/picture.py $(FLOW_DIR)/5_1_grt.odb

$(FLOW_DIR)/reports/placed.png: $(FLOW_DIR)/stamps/picture.sum
	STAGE_INPUT=$(FLOW_DIR)/3_place.odb PICTURE_BOXES=$(FLOW_DIR)/reports/placed.boxes \
		$(OPENROAD_RUN) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/reports/placed.boxes $@ >> $(FLOW_DIR)/logs/picture.log 2>&1
	test -s $@

$(FLOW_DIR)/reports/routed.png: $(FLOW_DIR)/stamps/routed_picture.sum
	STAGE_INPUT=$(FLOW_DIR)/6_final.odb PICTURE_BOXES=$(FLOW_DIR)/reports/routed.boxes \
		$(OPENROAD_RUN) flow/picture.tcl > $(FLOW_DIR)/logs/routed_picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/reports/routed.boxes $@ >> $(FLOW_DIR)/logs/routed_picture.log 2>&1
	test -s $@

$(FLOW_DIR)/reports/5_1_grt.congestion.png: $(FLOW_DIR)/stamps/congestion_picture.sum
	$(PYTHON_EXE) flow/picture.py $(FLOW_DIR)/reports/5_1_grt.congestion.boxes $@ > $(FLOW_DIR)/logs/congestion_picture.log 2>&1
	test -s $@

# The faulty copy turns BEV2 by 90 degrees and moves clk to the north edge. The check must fail on both.
check-floorplan-fault: $(FLOW_DIR)/3_1_global_place.odb
	mkdir -p $(FLOW_DIR)/fault
	STAGE_INPUT=$< STAGE_OUTPUT=$(FLOW_DIR)/fault/faulty.odb $(OPENROAD_RUN) flow/fault.tcl > $(FLOW_DIR)/fault/fault.log 2>&1
	! CHECK_DATABASE=$(FLOW_DIR)/fault/faulty.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/fault/check.log 2>&1
	grep -q '^FAIL macro BEV2 .* orientation R90' $(FLOW_DIR)/fault/check.log
	grep -q '^FAIL pin clk ' $(FLOW_DIR)/fault/check.log
	@echo "check_floorplan rejected the faulty database"

flow-clean:
	rm -rf $(FLOW_DIR)
