# ECO 3: STATUS bits 1 and 2 by spare cells, a metal-only change of release 2.0's routed layout
# Included by the Makefile. Release 2.0's stages, in build/pnr, are the start.

ECO3 := build/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PNR := $(CURDIR)/$(ECO3)/pnr
ECO3_FLOW := $(CURDIR)/$(ECO3)/flow
ECO3_STAMPS := $(ECO3_PNR)/stamps
ECO3_NETLIST := $(ECO3_FLOW)/results/asap7/mmse_precoder/base/1_2_yosys.v
ECO3_PATCHES := eco/status_bits_rtl.patch eco/status_bits_bench.patch
ECO3_RUN_NAME ?= eco3-2
ECO3_SIGNOFF_CONFIG := signoff/mmse_precoder_eco3.toml
ECO3_SIGNOFF_OUT := $(CURDIR)/build/signoff/mmse_precoder_eco3
ECO3_STAGE = @mkdir -p $(ECO3_PNR)/logs $(ECO3_PNR)/reports && /usr/bin/time -f '$@: %e s, %M kB' -a -o $(ECO3_PNR)/logs/times.txt
ECO3_TREE = $(shell find rtl tb tests model -name __pycache__ -prune -o -type f -print | LC_ALL=C sort) design.json

.PHONY: eco3_source eco3_synth eco3_bench eco3_dry_run eco3_mapping_table eco3_null eco3_route_full eco3_route eco3_finish \
	eco3_views eco3_own_checks eco3_signoff eco3_record eco3_handoff eco3_picture

# Patched copy of the tree
# The release's files stay as they are. The copy has both patches, and its
# design file names the copy's sources and cases from the project's root.
eco3_source: $(ECO3)/design.json

$(ECO3_STAMPS)/source.stamp: $(ECO3_PATCHES) eco/design_json.py FORCE
	@scripts/stamp.sh $@ $(ECO3_PATCHES) eco/design_json.py $(ECO3_TREE)

$(ECO3)/design.json: $(ECO3_STAMPS)/source.stamp
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb tests model design.json $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -s -p1 -d $(ECO3_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py $(ECO3_SRC)/design.json $(ECO3_SRC) > $@.partial
	mv $@.partial $@

# The bench alone, on the patched copy, for CI
eco3_bench: $(ECO3)/design.json
	signoff run $(ECO3_SIGNOFF_CONFIG) --only lock,design,bench --out $(CURDIR)/build/signoff/eco3_bench -j $(THREADS)

# Synthesis of the copy with release 2.0's settings, for the equivalence check
eco3_synth: $(ECO3_NETLIST)

$(ECO3_STAMPS)/synth.stamp: $(ECO3)/design.json flow/config.mk FORCE
	@scripts/stamp.sh $@ $(ECO3)/design.json flow/config.mk $(wildcard $(ECO3_SRC)/rtl/*.sv)

$(ECO3_NETLIST): $(ECO3_STAMPS)/synth.stamp
	@mkdir -p $(ECO3_PNR)/logs
	VERILOG_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO3)/design.json"))["files"]))' | sed 's#build/#$(CURDIR)/build/#g')" \
		/usr/bin/time -f 'eco3 synth: %e s, %M kB' -a -o $(ECO3_PNR)/logs/times.txt \
		$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(ECO3_FLOW) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth

# Dry run: every gate and the flop mapped to a spare of release 2.0's layout
# The table is committed as eco/eco3_mapping.txt, and the layout must give the
# same one, since the goals were set from it.
eco3_dry_run: $(ECO3_PNR)/dry_run/mapping.tcl

$(ECO3_STAMPS)/dry_run.stamp: eco/eco3_map.tcl eco/eco3_change.tcl flow/scan_order.tcl flow/clock_domain.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO3_PNR)/dry_run/mapping.tcl: $(PNR)/6_final.gds $(ECO3_STAMPS)/dry_run.stamp
	$(ECO3_STAGE) env ECO3_START=$(PNR)/6_final.odb ECO3_OUT=$(ECO3_PNR)/dry_run \
		openroad -no_init -no_splash -exit eco/eco3_map.tcl 2>&1 | tee $(ECO3_PNR)/logs/6_0_dry_run.log
	@grep -q '^ECO3 DRY RUN PASS' $(ECO3_PNR)/logs/6_0_dry_run.log

eco3_mapping_table: $(ECO3_PNR)/dry_run/mapping.tcl
	diff eco/eco3_mapping.txt $(ECO3_PNR)/dry_run/mapping.txt && echo "ECO3 MAPPING PASS the dry run gives the committed table"

# Null ECO: release 2.0's routed database, unchanged, routed in a fresh session
# It must end with no marker and with every net as release 2.0 routed it. The
# router's checker reads the whole layout here and needs about 41 GB, so the
# null ECO is a target of its own and not part of make signoff.
eco3_null: $(ECO3_PNR)/reports/null_nets.txt

$(ECO3_STAMPS)/null.stamp: eco/eco3_route.tcl eco/def_nets_diff.py flow/setup.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO3_PNR)/reports/null_nets.txt: $(PNR)/6_final.gds $(ECO3_STAMPS)/null.stamp
	$(ECO3_STAGE) env PNR=$(ECO3_PNR) ECO3_START=$(PNR)/6_final.odb ECO3_EDIT=0 ECO3_OUT=6_0_null \
		$(OPENROAD) eco/eco3_route.tcl 2>&1 | tee $(ECO3_PNR)/logs/6_0_null.log || true
	python3 eco/def_nets_diff.py $(PNR)/6_final.def $(ECO3_PNR)/6_0_null.def --list $@.partial || true
	mv $@.partial $@

# Edit and route: the mapped spares rewired on release 2.0's database, every
# cell, master and fill cell left in place, and the layout routed. Every net
# that the router changed is listed against the dry run's nets.
eco3_route: $(ECO3_PNR)/6_1_route.odb

$(ECO3_STAMPS)/route.stamp: eco/eco3_route.tcl eco/eco3_change.tcl eco/def_nets_diff.py flow/setup.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

# The edit, with the access points of every pin found while all nets are
# regular, in a session of its own
$(ECO3_PNR)/6_1_route_access.odb: $(ECO3_PNR)/dry_run/mapping.tcl $(ECO3_STAMPS)/route.stamp
	$(ECO3_STAGE) env PNR=$(ECO3_PNR) ECO3_START=$(PNR)/6_final.odb ECO3_EDIT=1 ECO3_ACCESS_ONLY=1 ECO3_OUT=6_1_route \
		ECO3_MAPPING=$(ECO3_PNR)/dry_run/mapping.tcl $(OPENROAD) eco/eco3_route.tcl 2>&1 | tee $(ECO3_PNR)/logs/6_1_access.log

# Attempt 3, the incremental route and the release's: a first round of four
# passes with every untouched net held as special shapes and, if markers are
# left, a repair round that routes again only the nets that they name. It
# ends with no marker of the router's, but sign-off's routing check and deck
# find corner-spacing faults between new and held wires (signoff/pending).
# ECO 1's fallback below missed setup and slew, so this is the best routed
# database and the one that the release takes.
ECO3_HOLD_ROUTE := ECO3_HOLD=1 ECO3_ROUNDS=1 ECO3_EDIT=0

$(ECO3_PNR)/6_1_route.odb: $(ECO3_PNR)/6_1_route_access.odb
	$(ECO3_STAGE) env PNR=$(ECO3_PNR) $(ECO3_HOLD_ROUTE) ECO3_END_ITER=3 ECO3_ALLOW_MARKERS=1 \
		ECO3_START=$(ECO3_PNR)/6_1_route_access.odb ECO3_TOUCHED=$(ECO3_PNR)/eco/6_1_route_touched.txt ECO3_OUT=6_1_route_r1 \
		$(OPENROAD) eco/eco3_route.tcl 2>&1 | tee $(ECO3_PNR)/logs/6_1_route_r1.log
	if [ -s $(ECO3_PNR)/eco/6_1_route_r1_named.txt ]; then \
		/usr/bin/time -f '$@ (repair): %e s, %M kB' -a -o $(ECO3_PNR)/logs/times.txt \
		env PNR=$(ECO3_PNR) $(ECO3_HOLD_ROUTE) ECO3_END_ITER=6 ECO3_REPAIR=1 ECO3_START=$(ECO3_PNR)/6_1_route_r1.odb \
			ECO3_TOUCHED=$(ECO3_PNR)/eco/6_1_route_r1_named.txt ECO3_OUT=6_1_route \
			$(OPENROAD) eco/eco3_route.tcl 2>&1 | tee $(ECO3_PNR)/logs/6_1_route.log; \
	else \
		cp $(ECO3_PNR)/6_1_route_r1.odb $(ECO3_PNR)/6_1_route.odb && cp $(ECO3_PNR)/6_1_route_r1.def $(ECO3_PNR)/6_1_route.def; \
	fi
	python3 eco/def_nets_diff.py $(PNR)/6_final.def $(ECO3_PNR)/6_1_route.def --expect $(ECO3_PNR)/dry_run/nets.txt \
		--list $(ECO3_PNR)/reports/route_nets.txt > $(ECO3_PNR)/reports/route_nets_summary.txt || true
	tail -2 $(ECO3_PNR)/reports/route_nets_summary.txt

# ECO 1's fallback (not part of the release): the edited layout routed again
# with every signal wire destroyed (eco/eco3_reroute.tcl), which changes most
# nets. Without repair, which would add cells, run eco3-3 missed setup by
# 27.9 ps in func at SS and slew on five pins.
$(ECO3_STAMPS)/reroute.stamp: eco/eco3_reroute.tcl flow/setup.tcl constraints/func.sdc FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

eco3_route_full: $(ECO3_PNR)/6_1_route_access.odb $(ECO3_STAMPS)/reroute.stamp
	$(ECO3_STAGE) env PNR=$(ECO3_PNR) ECO3_START=$(ECO3_PNR)/6_1_route_access.odb ECO3_OUT=6_1_route_full \
		$(OPENROAD) eco/eco3_reroute.tcl 2>&1 | tee $(ECO3_PNR)/logs/6_1_route_full.log
	python3 eco/def_nets_diff.py $(PNR)/6_final.def $(ECO3_PNR)/6_1_route_full.def --expect $(ECO3_PNR)/dry_run/nets.txt \
		--list $(ECO3_PNR)/reports/route_full_nets.txt > $(ECO3_PNR)/reports/route_full_nets_summary.txt || true
	tail -2 $(ECO3_PNR)/reports/route_full_nets_summary.txt

# Final database, DEF, netlist, GDS and parasitics, with release 2.0's fill
eco3_finish: $(ECO3_PNR)/6_final.gds

$(ECO3_STAMPS)/finish.stamp: eco/eco3_finish.tcl flow/gds_undated.py flow/setup.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)

$(ECO3_PNR)/6_final.gds: $(ECO3_PNR)/6_1_route.odb $(ECO3_STAMPS)/finish.stamp
	$(ECO3_STAGE) env PNR=$(ECO3_PNR) ECO3_ROUTED=$(ECO3_PNR)/6_1_route.odb $(OPENROAD) eco/eco3_finish.tcl \
		2>&1 | tee $(ECO3_PNR)/logs/6_finish.log

$(ECO3_PNR)/6_final.odb $(ECO3_PNR)/6_final.v $(ECO3_PNR)/6_final.spef: $(ECO3_PNR)/6_final.gds
	@test -f $@

# Hand-off views of the ECO layout
ECO3_VIEWS := $(ECO3_PNR)/views

eco3_views: $(ECO3_VIEWS)/mmse_precoder.lef $(ECO3_VIEWS)/mmse_precoder_ss.lib $(ECO3_VIEWS)/mmse_precoder_ff.lib

$(ECO3_STAMPS)/views.stamp: flow/views.tcl flow/setup.tcl constraints/func.sdc FORCE
	@mkdir -p $(ECO3_STAMPS) && echo '$(ECO3_RUN_NAME)' > $(ECO3_STAMPS)/views.run
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO3_STAMPS)/views.run

$(ECO3_VIEWS)/mmse_precoder_ss.lib $(ECO3_VIEWS)/mmse_precoder.lef &: $(ECO3_PNR)/6_final.gds $(ECO3_STAMPS)/views.stamp
	env PNR=$(ECO3_PNR) RUN_NAME=$(ECO3_RUN_NAME) VIEW_CORNER=SS $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO3_PNR)/logs/7_views_ss.log

$(ECO3_VIEWS)/mmse_precoder_ff.lib: $(ECO3_PNR)/6_final.gds $(ECO3_STAMPS)/views.stamp
	env PNR=$(ECO3_PNR) RUN_NAME=$(ECO3_RUN_NAME) VIEW_CORNER=FF $(OPENROAD) flow/views.tcl 2>&1 | tee $(ECO3_PNR)/logs/7_views_ff.log

# Own checks on the ECO layout
# The release's scripts run with PNR at the ECO's folder. The floorplan check,
# the hold-buffer count and the spare dry run of ECO 1 read the placement and
# tree stages, which the ECO takes over from release 2.0 unchanged.
ECO3_OWN_CHECKS := eco3_clock_tree_check eco3_slvt_share eco3_scan_shift_sim eco3_accumulator_paths eco3_reset_xcheck \
	eco3_lef_pins eco3_mapping_table

.PHONY: $(ECO3_OWN_CHECKS)
eco3_own_checks: $(ECO3_PNR)/6_final.gds
	$(MAKE) --no-print-directory -k -j $(OWN_JOBS) $(ECO3_OWN_CHECKS)

eco3_clock_tree_check: $(ECO3_PNR)/6_final.gds
	CORNER=SS PNR=$(ECO3_PNR) openroad -no_init -no_splash -exit scripts/clock_tree_check.tcl 2>&1 | tee $(ECO3_PNR)/reports/clock_tree_ss.txt
	CORNER=FF PNR=$(ECO3_PNR) openroad -no_init -no_splash -exit scripts/clock_tree_check.tcl 2>&1 | tee $(ECO3_PNR)/reports/clock_tree_ff.txt

eco3_slvt_share: $(ECO3_PNR)/6_final.gds
	PNR=$(ECO3_PNR) openroad -no_init -no_splash -exit scripts/slvt_share.tcl 2>&1 | tee $(ECO3_PNR)/reports/slvt_share.txt

eco3_scan_shift_sim: $(ECO3_PNR)/6_final.gds
	PNR=$(ECO3_PNR) scripts/scan_shift_sim.sh $(ECO3_PNR)/6_final.v

eco3_accumulator_paths: $(ECO3_PNR)/6_final.gds
	CORNER=SS PNR=$(ECO3_PNR) openroad -no_init -no_splash -exit scripts/accumulator_paths.tcl 2>&1 | tee $(ECO3_PNR)/reports/accumulator_ss.txt
	CORNER=FF PNR=$(ECO3_PNR) openroad -no_init -no_splash -exit scripts/accumulator_paths.tcl 2>&1 | tee $(ECO3_PNR)/reports/accumulator_ff.txt
	python3 scripts/accumulator_table.py $(ECO3_PNR)/reports --run $(ECO3_RUN_NAME) > $(ECO3_PNR)/reports/accumulator_table.rst

# The four-state check reads one file for the RTL, so the patched sources are
# joined in the design file's order.
eco3_reset_xcheck: $(ECO3)/design.json
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO3)/design.json"))["files"]))' | xargs cat > $(ECO3)/rtl_joined.sv
	XCHECK_OUT=$(ECO3)/xcheck scripts/reset_xcheck.sh $(ECO3)/rtl_joined.sv

# The ECO's abstract must equal release 2.0's in size, pins and layers.
eco3_lef_pins: $(ECO3_VIEWS)/mmse_precoder.lef
	python3 scripts/lef_pins_check.py views/mmse_precoder.lef $(ECO3_VIEWS)/mmse_precoder.lef 2>&1 | tee $(ECO3_PNR)/reports/lef_pins.txt

eco3_null_check: $(ECO3_PNR)/reports/null_nets.txt
	@grep -q '^ECO 3 route 6_0_null: 0 markers, 0 nets without wires' $(ECO3_PNR)/logs/6_0_null.log \
		|| { echo "ECO3 NULL FAIL the null ECO left markers or unrouted nets"; exit 1; }
	@test ! -s $(ECO3_PNR)/reports/null_nets.txt \
		|| { echo "ECO3 NULL FAIL the null ECO changed $$(wc -l < $(ECO3_PNR)/reports/null_nets.txt) nets"; exit 1; }
	@echo "ECO3 NULL PASS no marker and no net changed"

# Sign-off of the ECO layout
eco3_signoff: $(ECO3_PNR)/6_final.gds eco3_views eco3_synth
	@mkdir -p $(ECO3_PNR)/logs
	@failed=0; \
	( signoff run $(ECO3_SIGNOFF_CONFIG) --out $(ECO3_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO3_PNR)/logs/signoff.log ) & \
	signoff_pid=$$!; \
	$(MAKE) --no-print-directory eco3_own_checks > $(ECO3_PNR)/logs/own_checks.log 2>&1 || failed=1; \
	wait $$signoff_pid || failed=1; \
	cat $(ECO3_PNR)/logs/own_checks.log; \
	exit $$failed

eco3_record: $(ECO3_PNR)/6_final.gds eco3_views eco3_synth
	signoff run $(ECO3_SIGNOFF_CONFIG) --out $(CURDIR)/build/signoff/eco3_record -j $(THREADS) --record 2>&1 | tee $(ECO3_PNR)/logs/record.log

# Hand-off of the ECO layout, in a folder of its own
ECO3_HANDOFF ?= $(CURDIR)/$(ECO3)/handoff
ECO3_HANDOFF_FILES := $(addprefix $(ECO3_HANDOFF)/mmse_precoder, .gds .lef _ss.lib _ff.lib .v .spef \
	_func.sdc _shift.sdc _power.txt)

eco3_handoff: $(ECO3_HANDOFF_FILES)
	@ls -l $(ECO3_HANDOFF_FILES)

$(ECO3_HANDOFF)/mmse_precoder.%: $(ECO3_PNR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO3_HANDOFF)/mmse_precoder%: $(ECO3_VIEWS)/mmse_precoder%
	@mkdir -p $(@D)
	cp $< $@

$(ECO3_HANDOFF)/mmse_precoder_%.sdc: constraints/%.sdc scripts/handoff_reference.tcl scripts/handoff_sdc.tcl \
		$(ECO3_PNR)/6_final.gds $(ECO3_STAMPS)/views.stamp
	@mkdir -p $(@D) $(ECO3_VIEWS) $(ECO3_PNR)/logs
	for corner in SS FF; do \
		PNR=$(ECO3_PNR) MODE=$* CORNER=$$corner REFERENCE_OUT=$(ECO3_VIEWS)/$*_$$corner.references $(OPENROAD) scripts/handoff_reference.tcl \
			2>&1 | tee $(ECO3_PNR)/logs/7_references_$*_$$corner.log || exit 1; \
	done
	tclsh scripts/handoff_sdc.tcl $* $(ECO3_RUN_NAME) $(ECO3_VIEWS)/$*_SS.references $(ECO3_VIEWS)/$*_FF.references $@

$(ECO3_HANDOFF)/mmse_precoder_power.txt: $(ECO3_SIGNOFF_OUT)/report.json scripts/handoff_power.py $(ECO3_PNR)/6_final.gds \
		signoff/mmse_precoder.limits.toml
	@mkdir -p $(@D)
	python3 scripts/handoff_power.py --report $< --limits signoff/mmse_precoder.limits.toml \
		--odb $(ECO3_PNR)/6_final.odb --netlist $(ECO3_PNR)/6_final.v --run $(ECO3_RUN_NAME) > $@.partial
	mv $@.partial $@

# Picture of the ECO's region for runs/
eco3_picture: $(ECO3_PNR)/6_final.gds
	ECO3_FINAL=$(ECO3_PNR)/6_final.odb BOXES_OUT=$(ECO3_PNR)/reports/picture_boxes.txt \
		openroad -no_init -no_splash -exit eco/eco3_picture_boxes.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -r eco/eco3_picture.py -rd boxes_file=$(ECO3_PNR)/reports/picture_boxes.txt \
		-rd def_file=$(ECO3_PNR)/6_final.def -rd nets_file=$(ECO3_PNR)/dry_run/nets.txt -rd png_file=runs/eco3_region.png
