# ECO 1: SUBBANDS read pair, as an ECO on release 1.0's routed database
# Included by the Makefile. Release 1.0's stages, in build/pnr, are the start.

ECO := $(CURDIR)/build/eco
ECO_SRC := $(ECO)/src
ECO_PNR := $(ECO)/pnr
ECO_FLOW := $(ECO)/flow
ECO_STAMPS := $(ECO_PNR)/stamps
ECO_NETLIST := $(ECO_FLOW)/results/asap7/mmse_precoder/base/1_2_yosys.v
ECO_PATCHES := eco/subbands_hold_rtl.patch eco/subbands_hold_bench.patch
ECO_RUN_NAME ?= eco1-2
ECO_SIGNOFF_CONFIG := signoff/mmse_precoder_eco1.toml
ECO_SIGNOFF_OUT := $(CURDIR)/build/signoff/mmse_precoder_eco1
ECO_STAGE = @mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports && /usr/bin/time -f '$@: %e s, %M kB' -a -o $(ECO_PNR)/logs/times.txt
ECO_TREE = $(shell find rtl tb tests model -name __pycache__ -prune -o -type f -print | LC_ALL=C sort) design.json

.PHONY: eco_route_rounds eco_picture eco_source eco_synth eco_edit eco_route eco_finish eco_views eco_frozen_table eco_signoff eco_own_checks eco_record eco_handoff eco_bench

# Patched copy of the tree
# The release's files stay as they are. The copy has both patches, and its
# design file names the copy's sources from the project's root.
eco_source: $(ECO)/design.json

$(ECO_STAMPS)/source.stamp: $(ECO_PATCHES) eco/design_json.py FORCE
	@scripts/stamp.sh $@ $(ECO_PATCHES) eco/design_json.py $(ECO_TREE)

$(ECO)/design.json: $(ECO_STAMPS)/source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py $(ECO_SRC)/design.json build/eco/src > $@.partial
	mv $@.partial $@

# Synthesis of the copy with release 1.0's settings
eco_synth: $(ECO_NETLIST)

$(ECO_STAMPS)/synth.stamp: $(ECO)/design.json flow/config.mk FORCE
	@scripts/stamp.sh $@ $(ECO)/design.json flow/config.mk $(wildcard $(ECO_SRC)/rtl/*.sv)

$(ECO_NETLIST): $(ECO_STAMPS)/synth.stamp
	@mkdir -p $(ECO_PNR)/logs
	VERILOG_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))' | sed 's#build/#$(CURDIR)/build/#g')" \
		/usr/bin/time -f 'eco synth: %e s, %M kB' -a -o $(ECO_PNR)/logs/times.txt \
		$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(ECO_FLOW) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

# Changed cones between the release netlist and the patched one
$(ECO)/patch/release.dump: $(NETLIST) eco/netlist_dump.tcl
	@mkdir -p $(@D)
	DUMP_NETLIST=$(NETLIST) DUMP_OUT=$@ openroad -no_init -no_splash -exit eco/netlist_dump.tcl > $(@D)/release_dump.log 2>&1

$(ECO)/patch/patched.dump: $(ECO_NETLIST) eco/netlist_dump.tcl
	@mkdir -p $(@D)
	DUMP_NETLIST=$(ECO_NETLIST) DUMP_OUT=$@ openroad -no_init -no_splash -exit eco/netlist_dump.tcl > $(@D)/patched_dump.log 2>&1

$(ECO)/patch/patch.tcl: $(ECO)/patch/release.dump $(ECO)/patch/patched.dump eco/cone_patch.py
	python3 eco/cone_patch.py $(ECO)/patch/release.dump $(ECO)/patch/patched.dump --out $@ --report $(ECO)/patch/patch.txt

# Edit, placement and scan on a copy of the routed database
eco_edit: $(ECO_PNR)/5_1_edit.odb

$(ECO_STAMPS)/edit.stamp: eco/eco_edit.tcl flow/setup.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_PNR)/5_1_edit.odb: $(PNR)/5_eco.odb $(ECO)/patch/patch.tcl $(ECO_STAMPS)/edit.stamp
	$(ECO_STAGE) env PNR=$(ECO_PNR) ECO_START=$(PNR)/5_eco.odb ECO_PATCH=$(ECO)/patch/patch.tcl \
		$(OPENROAD) eco/eco_edit.tcl 2>&1 | tee $(ECO_PNR)/logs/5_1_edit.log

# Routing of the edited placement
# Every signal and clock wire is destroyed, and the edited placement, locked,
# is routed from new guides with the release's settings (eco/eco_reroute.tcl).
# The incremental route of the touched nets with every other wire held is
# open (runs/eco1_layout.rst); its rounds stay as the target eco_route_rounds,
# which is not part of the release. The routed database is timed as routed.
eco_route: $(ECO_PNR)/5_eco.odb

ECO_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

$(ECO_STAMPS)/route.stamp: eco/eco_reroute.tcl eco/route_markers.tcl eco/eco_join.tcl flow/setup.tcl flow/eco_timing.tcl \
		constraints/func.sdc constraints/shift.sdc FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO_PNR)/5_eco.odb: $(ECO_PNR)/5_1_edit.odb $(ECO_STAMPS)/route.stamp
	$(ECO_STAGE) env PNR=$(ECO_PNR) $(OPENROAD) eco/eco_reroute.tcl 2>&1 | tee $(ECO_PNR)/logs/5_2_reroute.log
	$(ECO_STAGE) env PNR=$(ECO_PNR) ECO_ROUTED=5_2_rerouted.odb $(OPENROAD) eco/eco_join.tcl 2>&1 | tee $(ECO_PNR)/logs/5_3_join.log

# The incremental route, in rounds (open): the touched nets with every other
# wire held come from the edited layout's DEF; their wiring is copied from the
# scratch DEF into the edited database, which keeps the module hierarchy, and
# checked by the router there; held nets beside a marker are routed with the
# others in the next round. Its result, 5_2_joined.odb, is compared with its
# sources and timed into 5_eco_rounds.odb.
eco_route_rounds: $(ECO_PNR)/5_1_edit.odb
	$(ECO_STAGE) env PNR=$(ECO_PNR) bash eco/route_rounds.sh 2>&1 | tee $(ECO_PNR)/logs/5_2_rounds.log
	$(ECO_STAGE) env PNR=$(ECO_PNR) ECO_ROUTED=5_2_joined.odb $(OPENROAD) eco/eco_join.tcl 2>&1 | tee $(ECO_PNR)/logs/5_3_join_rounds.log

# Fill, final database, netlist, GDS and parasitics, by the release's own stage
eco_finish: $(ECO_PNR)/6_final.gds

$(ECO_PNR)/6_final.gds: $(ECO_PNR)/5_eco.odb $(STAMPS)/finish.stamp
	$(ECO_STAGE) env PNR=$(ECO_PNR) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_PNR)/logs/6_finish.log

$(ECO_PNR)/6_final.odb $(ECO_PNR)/6_final.v $(ECO_PNR)/6_final.spef: $(ECO_PNR)/6_final.gds
	@test -f $@

# Hand-off views of the ECO layout
ECO_VIEWS := $(ECO_PNR)/views

eco_views: $(ECO_VIEWS)/mmse_precoder.lef $(ECO_VIEWS)/mmse_precoder_ss.lib $(ECO_VIEWS)/mmse_precoder_ff.lib

$(ECO_STAMPS)/views.stamp: flow/views.tcl flow/setup.tcl constraints/func.sdc FORCE
	@mkdir -p $(ECO_STAMPS) && echo '$(ECO_RUN_NAME)' > $(ECO_STAMPS)/views.run
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO_STAMPS)/views.run

$(ECO_VIEWS)/mmse_precoder_ss.lib $(ECO_VIEWS)/mmse_precoder.lef &: $(ECO_PNR)/6_final.gds $(ECO_STAMPS)/views.stamp
	env PNR=$(ECO_PNR) RUN_NAME=$(ECO_RUN_NAME) VIEW_CORNER=SS $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_PNR)/logs/7_views_ss.log

$(ECO_VIEWS)/mmse_precoder_ff.lib: $(ECO_PNR)/6_final.gds $(ECO_STAMPS)/views.stamp
	env PNR=$(ECO_PNR) RUN_NAME=$(ECO_RUN_NAME) VIEW_CORNER=FF $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_PNR)/logs/7_views_ff.log

# The ECO's bench alone, on the patched copy, for CI
eco_bench: $(ECO)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(CURDIR)/build/signoff/eco_bench -j $(THREADS)

# Own checks on the ECO layout
# The release's scripts run with PNR at the ECO's folder. The floorplan check
# and the hold-buffer count read the placement and tree stages, which the ECO
# takes over from release 1.0 unchanged.
ECO_OWN_CHECKS := eco_clock_tree_check eco_slvt_share eco_scan_shift_sim eco_accumulator_paths eco_reset_xcheck

.PHONY: $(ECO_OWN_CHECKS)
eco_own_checks: $(ECO_PNR)/6_final.gds
	$(MAKE) --no-print-directory -k -j $(OWN_JOBS) $(ECO_OWN_CHECKS)

eco_clock_tree_check: $(ECO_PNR)/6_final.gds
	CORNER=SS PNR=$(ECO_PNR) openroad -no_init -no_splash -exit scripts/clock_tree_check.tcl 2>&1 | tee $(ECO_PNR)/reports/clock_tree_ss.txt
	CORNER=FF PNR=$(ECO_PNR) openroad -no_init -no_splash -exit scripts/clock_tree_check.tcl 2>&1 | tee $(ECO_PNR)/reports/clock_tree_ff.txt

eco_slvt_share: $(ECO_PNR)/6_final.gds
	PNR=$(ECO_PNR) openroad -no_init -no_splash -exit scripts/slvt_share.tcl 2>&1 | tee $(ECO_PNR)/reports/slvt_share.txt

eco_scan_shift_sim: $(ECO_PNR)/6_final.gds
	PNR=$(ECO_PNR) scripts/scan_shift_sim.sh $(ECO_PNR)/6_final.v

eco_accumulator_paths: $(ECO_PNR)/6_final.gds
	CORNER=SS PNR=$(ECO_PNR) openroad -no_init -no_splash -exit scripts/accumulator_paths.tcl 2>&1 | tee $(ECO_PNR)/reports/accumulator_ss.txt
	CORNER=FF PNR=$(ECO_PNR) openroad -no_init -no_splash -exit scripts/accumulator_paths.tcl 2>&1 | tee $(ECO_PNR)/reports/accumulator_ff.txt
	python3 scripts/accumulator_table.py $(ECO_PNR)/reports --run $(ECO_RUN_NAME) > $(ECO_PNR)/reports/accumulator_table.rst

# The four-state check reads one file for the RTL, so the patched sources are
# joined in the design file's order.
eco_reset_xcheck: $(ECO)/design.json
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO)/design.json"))["files"]))' | xargs cat > $(ECO)/rtl_joined.sv
	XCHECK_OUT=build/eco/xcheck scripts/reset_xcheck.sh $(ECO)/rtl_joined.sv

# Sign-off of the ECO layout
# The [frozen] table's exceptions are generated from the edit record, and the
# committed table must be the one that this edit gives.
eco_frozen_table: $(ECO_PNR)/5_1_edit.odb
	python3 eco/frozen_except.py $(ECO_PNR)/eco/edit.txt | \
		diff - <(sed -n '/^# Generated by eco\/frozen_except.py/,$$p' $(ECO_SIGNOFF_CONFIG))

eco_signoff: $(ECO_PNR)/6_final.gds eco_views
	@mkdir -p $(ECO_PNR)/logs
	@failed=0; \
	$(MAKE) --no-print-directory eco_frozen_table || failed=1; \
	( signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO_PNR)/logs/signoff.log ) & \
	signoff_pid=$$!; \
	$(MAKE) --no-print-directory eco_own_checks > $(ECO_PNR)/logs/own_checks.log 2>&1 || failed=1; \
	wait $$signoff_pid || failed=1; \
	cat $(ECO_PNR)/logs/own_checks.log; \
	exit $$failed

eco_record: $(ECO_PNR)/6_final.gds eco_views
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(CURDIR)/build/signoff/eco_record -j $(THREADS) --record 2>&1 | tee $(ECO_PNR)/logs/record.log

# Hand-off of the ECO layout, in a folder of its own
ECO_HANDOFF ?= $(ECO)/handoff
ECO_HANDOFF_FILES := $(addprefix $(ECO_HANDOFF)/mmse_precoder, .gds .lef _ss.lib _ff.lib .v .spef \
	_func.sdc _shift.sdc _power.txt)

eco_handoff: $(ECO_HANDOFF_FILES)
	@ls -l $(ECO_HANDOFF_FILES)

$(ECO_HANDOFF)/mmse_precoder.%: $(ECO_PNR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/mmse_precoder%: $(ECO_VIEWS)/mmse_precoder%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/mmse_precoder_%.sdc: constraints/%.sdc scripts/handoff_reference.tcl scripts/handoff_sdc.tcl \
		$(ECO_PNR)/6_final.gds $(ECO_STAMPS)/views.stamp
	@mkdir -p $(@D) $(ECO_VIEWS) $(ECO_PNR)/logs
	for corner in SS FF; do \
		PNR=$(ECO_PNR) MODE=$* CORNER=$$corner REFERENCE_OUT=$(ECO_VIEWS)/$*_$$corner.references $(OPENROAD) scripts/handoff_reference.tcl \
			2>&1 | tee $(ECO_PNR)/logs/7_references_$*_$$corner.log || exit 1; \
	done
	tclsh scripts/handoff_sdc.tcl $* $(ECO_RUN_NAME) $(ECO_VIEWS)/$*_SS.references $(ECO_VIEWS)/$*_FF.references $@

$(ECO_HANDOFF)/mmse_precoder_power.txt: $(ECO_SIGNOFF_OUT)/report.json scripts/handoff_power.py $(ECO_PNR)/6_final.gds \
		signoff/mmse_precoder.limits.toml
	@mkdir -p $(@D)
	python3 scripts/handoff_power.py --report $< --limits signoff/mmse_precoder.limits.toml \
		--odb $(ECO_PNR)/6_final.odb --netlist $(ECO_PNR)/6_final.v --run $(ECO_RUN_NAME) > $@.partial
	mv $@.partial $@

# Picture of the ECO region: added cells framed in red, removed gates in black
eco_picture: $(ECO_PNR)/reports/eco_region.png

$(ECO_PNR)/reports/eco_region.png: $(ECO_PNR)/6_final.gds eco/eco_picture.py
	QT_QPA_PLATFORM=offscreen klayout -z -r eco/eco_picture.py -rd gds_file=$(ECO_PNR)/6_final.gds \
		-rd edit_file=$(ECO_PNR)/eco/edit.txt -rd layer_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd lef_files="$(ECO_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(ECO_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef" \
		-rd png_file=$@ -rd width=700 -rd height=700
