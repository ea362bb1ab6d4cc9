# Build targets for mmse_precoder

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

FLOW_WORK ?= $(CURDIR)/build/flow
PNR ?= $(CURDIR)/build/pnr
NETLIST := $(FLOW_WORK)/results/asap7/mmse_precoder/base/1_2_yosys.v
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
VERILOG_FILES ?= $(addprefix $(CURDIR)/,$(RTL))

# The platform resets DONT_USE_CELLS, so synthesis gets its list here. DFFHQx4 has no
# scan twin, and SLVT is left to timing repair.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L *_ASAP7_75t_SL

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
STAGE = @mkdir -p $(PNR)/logs $(PNR)/reports && /usr/bin/time -f '$@: %e s, %M kB' -a -o $(PNR)/logs/times.txt

export FLOW_HOME NETLIST PNR THREADS VERILOG_FILES

# Stages depend on stamps that change only with their inputs' content, so a new
# checkout with new file dates does not redo a stage whose inputs are the same.
STAMPS ?= $(PNR)/stamps
FORCE:

SIGNOFF_CONFIG ?= signoff/mmse_precoder.toml
SIGNOFF_OUT ?= $(CURDIR)/build/signoff/mmse_precoder
# --record renews runs/signoff.csv after a full run
SIGNOFF_FLAGS ?=

.PHONY: synth floorplan place report check_floorplan check_floorplan_bad cases ci views clean eco flavour reset_xcheck own_checks signoff final_picture hold_buffers accumulator_paths lef_pins spare_dry_run leakage short_edge_gaps

# Synthesis
synth: $(NETLIST)

$(STAMPS)/synth.stamp: $(RTL) flow/config.mk FORCE
	@scripts/stamp.sh $@ $(RTL) flow/config.mk

$(NETLIST): $(STAMPS)/synth.stamp
	@mkdir -p $(PNR)/logs
	/usr/bin/time -f 'synth: %e s, %M kB' -a -o $(PNR)/logs/times.txt $(ORFS) synth

# Floorplan, power grid and scan flops
floorplan: $(PNR)/2_floorplan.odb

$(STAMPS)/floorplan.stamp: flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/spares.tcl flow/clock_domain.tcl constraints/func.sdc FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(PNR)/2_floorplan.odb: $(NETLIST) $(STAMPS)/floorplan.stamp
	$(STAGE) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(PNR)/logs/2_floorplan.log

# Global and detailed placement
place: $(PNR)/3_place.odb

$(STAMPS)/place.stamp: flow/place.tcl flow/mirror.tcl constraints/func.sdc FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(PNR)/3_place.odb: $(PNR)/2_floorplan.odb $(STAMPS)/place.stamp
	$(STAGE) $(OPENROAD) flow/place.tcl 2>&1 | tee $(PNR)/logs/3_place.log

# Timing at SS and FF, lane paths and a picture
report: $(PNR)/reports/timing.txt

$(PNR)/reports/timing.txt: $(PNR)/3_place.odb flow/report.tcl flow/picture.py constraints/func.sdc
	$(STAGE) $(OPENROAD) flow/report.tcl 2>&1 | tee $(PNR)/logs/4_report.log
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/picture.py \
		-rd boxes_file=$(PNR)/reports/layout_boxes.txt -rd png_file=$(PNR)/reports/layout.png

# Picture of the routed layout, signal metals only
final_picture: $(PNR)/reports/final_layout.png

$(PNR)/reports/final_layout.png: $(PNR)/6_final.gds flow/final_picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -r flow/final_picture.py -rd gds_file=$(PNR)/6_final.gds \
		-rd layer_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp -rd png_file=$@ -rd width=900 -rd height=608

# Floorplan and scan targets on the placed and stitched designs and the flow's settings
check_floorplan: $(PNR)/3_place.odb $(PNR)/3_scan.odb
	CHECK_DB=$(PNR)/3_place.odb CHECK_SCAN_DB=$(PNR)/3_scan.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Scan chains
scan: $(PNR)/3_scan.odb

$(STAMPS)/scan.stamp: flow/scan_stitch.tcl flow/clock_domain.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(PNR)/3_scan.odb: $(PNR)/3_place.odb $(STAMPS)/scan.stamp
	$(STAGE) $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(PNR)/logs/3_scan.log

# Clock tree and repair
cts: $(PNR)/4_cts.odb

$(STAMPS)/cts.stamp: flow/cts.tcl flow/clock_pads.tcl flow/mirror.tcl flow/clock_leaves.tcl flow/clock_domain.tcl flow/scan_order.tcl constraints/func.sdc FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(PNR)/4_cts.odb: $(PNR)/3_scan.odb $(STAMPS)/cts.stamp
	$(STAGE) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(PNR)/logs/4_cts.log

# Global and detailed routing
route: $(PNR)/5_route.odb

$(STAMPS)/route.stamp: flow/route.tcl flow/droute.tcl constraints/func.sdc FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

# Detailed routing runs in a session of its own, from the global-route database,
# so that a stop there resumes without global routing again.
$(PNR)/5_route.odb: $(PNR)/4_cts.odb $(STAMPS)/route.stamp
	$(STAGE) $(OPENROAD) flow/route.tcl 2>&1 | tee $(PNR)/logs/5_route.log
	$(STAGE) $(OPENROAD) flow/droute.tcl 2>&1 | tee $(PNR)/logs/5_droute.log

# Threshold-voltage swaps on the routed layout, with readings of both modes at
# SS and FF before and after them. Only a layout that passes the readings
# becomes 5_flavour.odb.
flavour: $(PNR)/5_flavour.odb

$(STAMPS)/flavour.stamp: flow/flavour.tcl flow/flavour_readings.tcl flow/setup.tcl constraints/func.sdc constraints/shift.sdc FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(PNR)/5_flavour.odb: $(PNR)/5_route.odb $(STAMPS)/flavour.stamp
	$(STAGE) env READINGS=before $(OPENROAD) flow/flavour_readings.tcl 2>&1 | tee $(PNR)/logs/5_flavour_before.log
	$(STAGE) $(OPENROAD) flow/flavour.tcl 2>&1 | tee $(PNR)/logs/5_flavour.log
	$(STAGE) env READINGS=after $(OPENROAD) flow/flavour_readings.tcl 2>&1 | tee $(PNR)/logs/5_flavour_after.log

# Setup and hold repair on the routed layout with extracted wires; without a
# miss the routed database goes on unchanged
eco: $(PNR)/5_eco.odb

$(STAMPS)/eco.stamp: flow/eco.tcl flow/eco_route.tcl flow/eco_timing.tcl flow/setup.tcl constraints/func.sdc constraints/shift.sdc FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

# The repair session writes 5_eco_edit.odb when it changed anything, and the
# touched nets are then routed in a session of their own.
$(PNR)/5_eco.odb: $(PNR)/5_flavour.odb $(STAMPS)/eco.stamp
	$(STAGE) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(PNR)/logs/5_eco.log
	@if [ -f $(PNR)/5_eco_edit.odb ]; then \
		/usr/bin/time -f '$@ (routing): %e s, %M kB' -a -o $(PNR)/logs/times.txt \
		$(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(PNR)/logs/5_eco_route.log; \
	fi

# Fill, final database, DEF, netlist, GDS and parasitics
finish: $(PNR)/6_final.gds

$(STAMPS)/finish.stamp: flow/finish.tcl flow/gds_undated.py flow/setup.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(PNR)/6_final.gds: $(PNR)/5_eco.odb $(STAMPS)/finish.stamp
	$(STAGE) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(PNR)/logs/6_finish.log

# Own checks on the final layout
clock_tree_check: $(PNR)/6_final.gds
	CORNER=SS openroad -no_init -no_splash -exit scripts/clock_tree_check.tcl 2>&1 | tee $(PNR)/reports/clock_tree_ss.txt
	CORNER=FF openroad -no_init -no_splash -exit scripts/clock_tree_check.tcl 2>&1 | tee $(PNR)/reports/clock_tree_ff.txt

slvt_share: $(PNR)/6_final.gds
	openroad -no_init -no_splash -exit scripts/slvt_share.tcl 2>&1 | tee $(PNR)/reports/slvt_share.txt

scan_shift_sim: $(PNR)/6_final.gds
	scripts/scan_shift_sim.sh $(PNR)/6_final.v

accumulator_paths: $(PNR)/6_final.gds
	CORNER=SS openroad -no_init -no_splash -exit scripts/accumulator_paths.tcl 2>&1 | tee $(PNR)/reports/accumulator_ss.txt
	CORNER=FF openroad -no_init -no_splash -exit scripts/accumulator_paths.tcl 2>&1 | tee $(PNR)/reports/accumulator_ff.txt
	python3 scripts/accumulator_table.py $(PNR)/reports --run $(RUN_NAME) > $(PNR)/reports/accumulator_table.rst

# Leakage of the final layout at TT, SS and FF, by flavour
# Clock network power of a stage's database, a readout before routing
CLOCK_POWER_ODB ?= 4_cts.odb
.PHONY: clock_power
clock_power: $(PNR)/$(CLOCK_POWER_ODB)
	@mkdir -p $(PNR)/reports
	CLOCK_POWER_ODB=$(CLOCK_POWER_ODB) $(OPENROAD) scripts/clock_power.tcl 2>&1 | tee $(PNR)/reports/clock_power.txt

leakage: $(PNR)/6_final.gds
	for corner in TT SS FF; do \
		CORNER=$$corner openroad -no_init -no_splash -exit scripts/leakage.tcl 2>&1 | tee $(PNR)/reports/leakage_$$corner.txt || exit 1; \
	done

# Hold buffers of the tree and global-route stages by the endpoint they serve
hold_buffers: $(PNR)/6_final.gds
	openroad -no_init -no_splash -threads 2 -exit scripts/hold_buffers.tcl 2>&1 | tee $(PNR)/logs/hold_buffers.log

reset_xcheck:
	scripts/reset_xcheck.sh

# The SoC floorplan is drawn on release 1.1's outline and pins, so the abstract must keep them.
# Revision C draws core_clk and core_rst_n one M5 width wide on their nearest tracks,
# since release 1.1's pins, two widths wide, break the kit's M5 width rule.
LEF_PINS_REPLACED := --replaced core_clk 'M5 21.888 0 21.912 0.2' --replaced core_rst_n 'M5 22.848 0 22.872 0.2'

lef_pins: $(PNR)/views/mmse_precoder.lef
	python3 scripts/lef_pins_check.py views/release_1_1/mmse_precoder.lef $(PNR)/views/mmse_precoder.lef \
		$(LEF_PINS_REPLACED) 2>&1 | tee $(PNR)/reports/lef_pins.txt

# ECO 1's holding flops mapped to ring-area spares of the final layout
spare_dry_run: $(PNR)/6_final.gds
	CHECK_DB=$(PNR)/6_final.odb openroad -no_init -no_splash -exit scripts/spare_dry_run.tcl 2>&1 | tee $(PNR)/reports/spare_dry_run.txt

# Gaps at the short edges of M1 to M7 against the design rule manual, which
# sign-off's deck misses (signoff/pending)
short_edge_gaps: $(PNR)/6_final.gds
	@mkdir -p $(PNR)/reports
	python3 scripts/short_edge_gaps.py $(PNR)/6_final.gds --top mmse_precoder 2>&1 | tee $(PNR)/reports/short_edge_gaps.txt

# Every own check runs, and the target fails if any of them failed.
OWN_CHECKS := check_floorplan clock_tree_check slvt_share scan_shift_sim accumulator_paths reset_xcheck hold_buffers \
	lef_pins spare_dry_run short_edge_gaps
OWN_JOBS ?= 4

own_checks: $(PNR)/6_final.gds
	$(MAKE) --no-print-directory -k -j $(OWN_JOBS) $(OWN_CHECKS)

# Sign-off of the whole flow from synthesis to GDS, with the own checks beside it
# The own checks' output goes to a log of its own and is shown once both end.
signoff: $(PNR)/6_final.gds
	@failed=0; \
	( signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(PNR)/logs/signoff.log ) & \
	signoff_pid=$$!; \
	$(MAKE) --no-print-directory own_checks > $(PNR)/logs/own_checks.log 2>&1 || failed=1; \
	wait $$signoff_pid || failed=1; \
	cat $(PNR)/logs/own_checks.log; \
	exit $$failed

clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports
	rm -rf $(PNR)/*.odb $(PNR)/6_final.* $(PNR)/klayout.lyt $(PNR)/scan_shift_sim $(PNR)/logs $(PNR)/reports

# The floorplan check must fail on a spoiled copy of the placed design, and on
# spoiled copies of the flow's chain counts and routing layers
check_floorplan_bad: $(PNR)/3_place.odb $(PNR)/3_scan.odb
	@mkdir -p $(PNR)/bad
	SPOIL_IN=$(PNR)/3_place.odb SPOIL_OUT=$(PNR)/bad/spoiled.odb openroad -no_init -no_splash -exit tests/cases/floorplan_bad/spoil.tcl
	CHECK_DB=$(PNR)/bad/spoiled.odb CHECK_SCAN_DB=$(PNR)/3_scan.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check_floorplan_bad_pin: $(PNR)/3_place.odb $(PNR)/3_scan.odb
	@mkdir -p $(PNR)/bad
	SPOIL_IN=$(PNR)/3_place.odb SPOIL_OUT=$(PNR)/bad/spoiled_pin.odb openroad -no_init -no_splash -exit tests/cases/floorplan_bad/spoil_pin.tcl
	CHECK_DB=$(PNR)/bad/spoiled_pin.odb CHECK_SCAN_DB=$(PNR)/3_scan.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check_floorplan_bad_scan: $(PNR)/3_place.odb $(PNR)/3_scan.odb
	@mkdir -p $(PNR)/bad
	SPOIL_IN=$(PNR)/3_scan.odb SPOIL_OUT=$(PNR)/bad/3_scan.odb openroad -no_init -no_splash -exit tests/cases/floorplan_bad/spoil_scan.tcl
	CHECK_DB=$(PNR)/3_place.odb CHECK_SCAN_DB=$(PNR)/bad/3_scan.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check_floorplan_bad_flow_%: $(PNR)/3_place.odb $(PNR)/3_scan.odb
	tests/cases/floorplan_bad/spoil_flow.sh $* $(PNR)/bad/flow_$*
	CHECK_DB=$(PNR)/3_place.odb CHECK_SCAN_DB=$(PNR)/3_scan.odb CHECK_FLOW=$(PNR)/bad/flow_$* \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Test cases from the reference model
cases:
	python3 model/make_cases.py

# Every check of a landing; the README names this as the test command
ci:
	THREADS=$(THREADS) bash scripts/ci_checks.sh


# Hand-off views
# GDS, netlist and SPEF come from the finish stage. The abstract LEF and a
# Liberty model per corner are written here, one corner a session, and name
# RUN_NAME in their first line. The views in views/ carry the name of the run
# they were taken from, so RUN_NAME changes whenever they are renewed.
RUN_NAME ?= signoff-20
VIEWS := $(PNR)/views

views: $(VIEWS)/mmse_precoder.lef $(VIEWS)/mmse_precoder_ss.lib $(VIEWS)/mmse_precoder_ff.lib

$(STAMPS)/views.stamp: flow/views.tcl flow/setup.tcl constraints/func.sdc FORCE
	@mkdir -p $(STAMPS) && echo '$(RUN_NAME)' > $(STAMPS)/views.run
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(STAMPS)/views.run

$(VIEWS)/mmse_precoder_ss.lib $(VIEWS)/mmse_precoder.lef &: $(PNR)/6_final.gds $(STAMPS)/views.stamp
	@mkdir -p $(PNR)/logs
	RUN_NAME=$(RUN_NAME) VIEW_CORNER=SS $(OPENROAD) flow/views.tcl 2>&1 | tee $(PNR)/logs/7_views_ss.log

$(VIEWS)/mmse_precoder_ff.lib: $(PNR)/6_final.gds $(STAMPS)/views.stamp
	@mkdir -p $(PNR)/logs
	RUN_NAME=$(RUN_NAME) VIEW_CORNER=FF $(OPENROAD) flow/views.tcl 2>&1 | tee $(PNR)/logs/7_views_ff.log

# A whole run builds the views, so that sign-off compares them with views/.
signoff: views

# The record of the main figures (runs/signoff.csv) is written by a sign-off run
# of its own on a built layout: the command refuses --record beside --release,
# since a release compares its figures with the record, and CI cannot record.
.PHONY: record
record: $(PNR)/6_final.gds views
	@mkdir -p $(PNR)/logs
	signoff run $(SIGNOFF_CONFIG) --out $(CURDIR)/build/signoff/record -j $(THREADS) --record 2>&1 | tee $(PNR)/logs/record.log

# Short excerpts of a whole run's timing and accumulator-loop reports for runs/
.PHONY: run_excerpts
run_excerpts:
	python3 scripts/timing_excerpt.py $(SIGNOFF_OUT)/timing/func --run $(RUN_NAME) > runs/$(RUN_NAME)_timing.txt
	python3 scripts/accumulator_excerpt.py $(PNR)/reports --run $(RUN_NAME) > runs/$(RUN_NAME)_accumulator.txt

# Hand-off to chip integration, in one folder
# The power figures come from the sign-off report, which must be of this layout.
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_FILES := $(addprefix $(HANDOFF)/mmse_precoder, .gds .lef _ss.lib _ff.lib .v .spef \
	_func.sdc _shift.sdc _power.txt)

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

# The finish stage writes these with the GDS.
$(PNR)/6_final.odb $(PNR)/6_final.v $(PNR)/6_final.spef: $(PNR)/6_final.gds
	@test -f $@

$(HANDOFF)/mmse_precoder.%: $(PNR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/mmse_precoder%: $(VIEWS)/mmse_precoder%
	@mkdir -p $(@D)
	cp $< $@

# The integration SDC takes its reference registers from one session per corner.
$(HANDOFF)/mmse_precoder_%.sdc: constraints/%.sdc scripts/handoff_reference.tcl scripts/handoff_sdc.tcl \
		$(PNR)/6_final.gds $(STAMPS)/views.stamp
	@mkdir -p $(@D) $(VIEWS) $(PNR)/logs
	for corner in SS FF; do \
		MODE=$* CORNER=$$corner REFERENCE_OUT=$(VIEWS)/$*_$$corner.references $(OPENROAD) scripts/handoff_reference.tcl \
			2>&1 | tee $(PNR)/logs/7_references_$*_$$corner.log || exit 1; \
	done
	tclsh scripts/handoff_sdc.tcl $* $(RUN_NAME) $(VIEWS)/$*_SS.references $(VIEWS)/$*_FF.references $@

$(HANDOFF)/mmse_precoder_power.txt: $(SIGNOFF_OUT)/report.json scripts/handoff_power.py $(PNR)/6_final.gds \
		signoff/mmse_precoder.limits.toml
	@mkdir -p $(@D)
	python3 scripts/handoff_power.py --report $< --limits signoff/mmse_precoder.limits.toml \
		--odb $(PNR)/6_final.odb --netlist $(PNR)/6_final.v --run $(RUN_NAME) > $@.partial
	mv $@.partial $@
