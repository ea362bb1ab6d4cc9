# ECO 2: leakage recovery by threshold-voltage swaps on release 1.1's routed layout
# Included by the Makefile. ECO 1's final database, in build/eco/pnr, is the
# start, and only this file's sessions read the RVT LEF and Liberty.

ECO2 := $(CURDIR)/build/eco2
ECO2_PNR := $(ECO2)/pnr
ECO2_STAMPS := $(ECO2_PNR)/stamps
ECO2_RUN_NAME ?= eco2-1
ECO2_SIGNOFF_CONFIG := signoff/mmse_precoder_eco2.toml
ECO2_SIGNOFF_OUT := $(CURDIR)/build/signoff/mmse_precoder_eco2
ECO2_STAGE = @mkdir -p $(ECO2_PNR)/logs $(ECO2_PNR)/reports && /usr/bin/time -f '$@: %e s, %M kB' -a -o $(ECO2_PNR)/logs/times.txt
ECO2_RVT_SESSION := openroad -no_init -no_splash -exit eco/eco2_with_rvt.tcl
ECO2_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

# Swap rule and allowances (specification, "ECO 2")
ECO2_GROUPS := logic hold_buffer register
ECO2_SETUP_GUARD_PS := 20
ECO2_SLEW_LIMIT_PS := 300
ECO2_MIN_SETUP_PS := 7.3
ECO2_MIN_HOLD_PS := 2.15
ECO2_MIN_CUT_PCT := 50
ECO2_SETTINGS = ECO2_GROUPS="$(ECO2_GROUPS)" ECO2_SETUP_GUARD_PS=$(ECO2_SETUP_GUARD_PS) \
	ECO2_SLEW_LIMIT_PS=$(ECO2_SLEW_LIMIT_PS) ECO2_MIN_SETUP_PS=$(ECO2_MIN_SETUP_PS) ECO2_MIN_HOLD_PS=$(ECO2_MIN_HOLD_PS)

.PHONY: eco2_picture eco2_swap eco2_finish eco2_views eco2_own_checks eco2_signoff eco2_record eco2_handoff eco2_leakage_release

# Swaps
# The databases of release 1.0 and ECO 1 are hashed before the stage, and the
# own check eco2_sources_unchanged compares them after sign-off.
eco2_swap: $(ECO2_PNR)/5_swapped.odb

$(ECO2_STAMPS)/swap.stamp: eco/eco2_swap.tcl eco/eco2_cells.tcl flow/setup.tcl constraints/func.sdc FORCE
	@mkdir -p $(ECO2_STAMPS) && echo '$(ECO2_SETTINGS)' > $(ECO2_STAMPS)/swap.settings
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO2_STAMPS)/swap.settings

$(ECO2_PNR)/5_swapped.odb: $(ECO_PNR)/6_final.gds $(ECO2_STAMPS)/swap.stamp
	@mkdir -p $(ECO2_PNR)/eco2
	sha256sum $(PNR)/6_final.odb $(ECO_PNR)/6_final.odb > $(ECO2_PNR)/eco2/sources.sha256
	$(ECO2_STAGE) env PNR=$(ECO2_PNR) ECO2_START=$(ECO_PNR)/6_final.odb ECO2_SPEF=$(ECO_PNR)/6_final.spef $(ECO2_SETTINGS) \
		$(OPENROAD) eco/eco2_swap.tcl 2>&1 | tee $(ECO2_PNR)/logs/5_swap.log

# Final views, then timing as routed in both modes at SS and FF
eco2_finish: $(ECO2_PNR)/6_final.gds

ECO2_READINGS := $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO2_PNR)/eco2/readings_$(mode)_$(corner).txt))

$(ECO2_PNR)/6_final.gds: $(ECO2_PNR)/5_swapped.odb eco/eco2_finish.tcl eco/eco2_readings.tcl
	$(ECO2_STAGE) env PNR=$(ECO2_PNR) $(OPENROAD) eco/eco2_finish.tcl 2>&1 | tee $(ECO2_PNR)/logs/6_finish.log
	@failed=0; \
	for mode in func shift; do for corner in SS FF; do \
		env PNR=$(ECO2_PNR) MODE=$$mode CORNER=$$corner $(ECO2_SETTINGS) $(OPENROAD) eco/eco2_readings.tcl \
			> $(ECO2_PNR)/logs/6_readings_$${mode}_$$corner.log 2>&1 || failed=1; \
		grep -E '^(ECO 2|READINGS)' $(ECO2_PNR)/logs/6_readings_$${mode}_$$corner.log; \
	done; done; \
	if [ $$failed = 1 ]; then rm -f $@; exit 1; fi

$(ECO2_PNR)/6_final.odb $(ECO2_PNR)/6_final.v $(ECO2_PNR)/6_final.spef: $(ECO2_PNR)/6_final.gds
	@test -f $@

# Hand-off views, by the release's script with the RVT views read
ECO2_VIEWS := $(ECO2_PNR)/views

eco2_views: $(ECO2_VIEWS)/mmse_precoder.lef $(ECO2_VIEWS)/mmse_precoder_ss.lib $(ECO2_VIEWS)/mmse_precoder_ff.lib

$(ECO2_STAMPS)/views.stamp: flow/views.tcl flow/setup.tcl eco/eco2_with_rvt.tcl constraints/func.sdc FORCE
	@mkdir -p $(ECO2_STAMPS) && echo '$(ECO2_RUN_NAME)' > $(ECO2_STAMPS)/views.run
	@scripts/stamp.sh $@ $(filter-out FORCE,$^) $(ECO2_STAMPS)/views.run

$(ECO2_VIEWS)/mmse_precoder_ss.lib $(ECO2_VIEWS)/mmse_precoder.lef &: $(ECO2_PNR)/6_final.gds $(ECO2_STAMPS)/views.stamp
	env PNR=$(ECO2_PNR) RUN_NAME=$(ECO2_RUN_NAME) VIEW_CORNER=SS ECO2_SCRIPT=flow/views.tcl $(ECO2_RVT_SESSION) \
		2>&1 | tee $(ECO2_PNR)/logs/7_views_ss.log

$(ECO2_VIEWS)/mmse_precoder_ff.lib: $(ECO2_PNR)/6_final.gds $(ECO2_STAMPS)/views.stamp
	env PNR=$(ECO2_PNR) RUN_NAME=$(ECO2_RUN_NAME) VIEW_CORNER=FF ECO2_SCRIPT=flow/views.tcl $(ECO2_RVT_SESSION) \
		2>&1 | tee $(ECO2_PNR)/logs/7_views_ff.log

# Leakage of release 1.1 and its bound
# The bound gives every cell outside the clock tree and the memories its R
# twin, whatever the timing.
eco2_leakage_release: $(ECO_PNR)/6_final.gds
	@mkdir -p $(ECO2_PNR)/reports
	for corner in TT SS FF; do \
		env PNR=$(ECO_PNR) CORNER=$$corner LEAKAGE_ODB=$(ECO_PNR)/6_final.odb \
			LEAKAGE_OUT=$(ECO2_PNR)/reports/leakage_release_$$corner.txt $(OPENROAD) eco/eco2_leakage.tcl \
			> $(ECO2_PNR)/logs/leakage_release_$$corner.log 2>&1 || exit 1; \
		env PNR=$(ECO_PNR) CORNER=$$corner LEAKAGE_ODB=$(ECO_PNR)/6_final.odb LEAKAGE_BOUND=1 \
			LEAKAGE_OUT=$(ECO2_PNR)/reports/leakage_bound_$$corner.txt $(OPENROAD) eco/eco2_leakage.tcl \
			> $(ECO2_PNR)/logs/leakage_bound_$$corner.log 2>&1 || exit 1; \
	done
	@grep -h '^total' $(ECO2_PNR)/reports/leakage_release_*.txt $(ECO2_PNR)/reports/leakage_bound_*.txt

# Own checks on the ECO 2 layout
# The release's scripts run with the RVT views read (eco/eco2_with_rvt.tcl).
# The scan simulation takes its cell models from a folder that holds all
# three flavours, which the release's script then uses as it finds it.
ECO2_OWN_CHECKS := eco2_clock_tree_check eco2_slvt_share eco2_scan_shift_sim eco2_accumulator_paths \
	eco2_reset_xcheck eco2_lef_flavours eco2_leakage eco2_sources_unchanged

.PHONY: $(ECO2_OWN_CHECKS)
eco2_own_checks: $(ECO2_PNR)/6_final.gds
	$(MAKE) --no-print-directory -k -j $(OWN_JOBS) $(ECO2_OWN_CHECKS)

eco2_clock_tree_check: $(ECO2_PNR)/6_final.gds
	CORNER=SS PNR=$(ECO2_PNR) ECO2_SCRIPT=scripts/clock_tree_check.tcl $(ECO2_RVT_SESSION) 2>&1 | tee $(ECO2_PNR)/reports/clock_tree_ss.txt
	CORNER=FF PNR=$(ECO2_PNR) ECO2_SCRIPT=scripts/clock_tree_check.tcl $(ECO2_RVT_SESSION) 2>&1 | tee $(ECO2_PNR)/reports/clock_tree_ff.txt

eco2_slvt_share: $(ECO2_PNR)/6_final.gds
	PNR=$(ECO2_PNR) ECO2_SCRIPT=scripts/slvt_share.tcl $(ECO2_RVT_SESSION) 2>&1 | tee $(ECO2_PNR)/reports/slvt_share.txt

eco2_scan_shift_sim: $(ECO2_PNR)/6_final.gds
	PNR=$(ECO2_PNR) bash eco/eco2_cell_models.sh
	PNR=$(ECO2_PNR) scripts/scan_shift_sim.sh $(ECO2_PNR)/6_final.v

eco2_accumulator_paths: $(ECO2_PNR)/6_final.gds
	CORNER=SS PNR=$(ECO2_PNR) ECO2_SCRIPT=scripts/accumulator_paths.tcl $(ECO2_RVT_SESSION) 2>&1 | tee $(ECO2_PNR)/reports/accumulator_ss.txt
	CORNER=FF PNR=$(ECO2_PNR) ECO2_SCRIPT=scripts/accumulator_paths.tcl $(ECO2_RVT_SESSION) 2>&1 | tee $(ECO2_PNR)/reports/accumulator_ff.txt
	python3 eco/eco2_accumulator_table.py $(ECO2_PNR)/reports --run $(ECO2_RUN_NAME) > $(ECO2_PNR)/reports/accumulator_table.rst

# The function is ECO 1's, so the four-state check reads ECO 1's patched RTL.
eco2_reset_xcheck: $(ECO)/design.json
	python3 -c 'import json; print("\n".join(json.load(open("$(ECO)/design.json"))["files"]))' | xargs cat > $(ECO2)/rtl_joined.sv
	XCHECK_OUT=build/eco2/xcheck scripts/reset_xcheck.sh $(ECO2)/rtl_joined.sv

eco2_lef_flavours: $(ECO2_PNR)/5_swapped.odb
	python3 eco/lef_flavours.py --swaps $(ECO2_PNR)/eco2/swaps.txt \
		--lef R=$(ECO2_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
		--lef L=$(ECO2_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
		--lef SL=$(ECO2_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

eco2_leakage: $(ECO2_PNR)/6_final.gds eco2_leakage_release
	for corner in TT SS FF; do \
		env PNR=$(ECO2_PNR) CORNER=$$corner LEAKAGE_ODB=$(ECO2_PNR)/6_final.odb \
			LEAKAGE_OUT=$(ECO2_PNR)/reports/leakage_eco2_$$corner.txt $(OPENROAD) eco/eco2_leakage.tcl \
			> $(ECO2_PNR)/logs/leakage_eco2_$$corner.log 2>&1 || exit 1; \
	done
	python3 eco/eco2_leakage_table.py $(ECO2_PNR)/reports --run $(ECO2_RUN_NAME) --min-cut $(ECO2_MIN_CUT_PCT) | tee $(ECO2_PNR)/reports/leakage_table.rst

# The databases are compared with their hashes from before the stage, and the
# DEF and netlist of both with those of release 1.0's run signoff-10 and
# ECO 1's layout eco1-2, which every build gives byte for byte.
eco2_sources_unchanged: $(ECO2_PNR)/5_swapped.odb
	sha256sum --check $(ECO2_PNR)/eco2/sources.sha256
	sha256sum --check eco/eco2_sources.sha256

# Sign-off of the ECO 2 layout
eco2_signoff: $(ECO2_PNR)/6_final.gds eco2_views
	@mkdir -p $(ECO2_PNR)/logs
	@failed=0; \
	( signoff run $(ECO2_SIGNOFF_CONFIG) --out $(ECO2_SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) 2>&1 | tee $(ECO2_PNR)/logs/signoff.log ) & \
	signoff_pid=$$!; \
	$(MAKE) --no-print-directory eco2_own_checks > $(ECO2_PNR)/logs/own_checks.log 2>&1 || failed=1; \
	wait $$signoff_pid || failed=1; \
	cat $(ECO2_PNR)/logs/own_checks.log; \
	exit $$failed

eco2_record: $(ECO2_PNR)/6_final.gds eco2_views
	signoff run $(ECO2_SIGNOFF_CONFIG) --out $(CURDIR)/build/signoff/eco2_record -j $(THREADS) --record 2>&1 | tee $(ECO2_PNR)/logs/record.log

# Hand-off of the ECO 2 layout, in a folder of its own
ECO2_HANDOFF ?= $(ECO2)/handoff
ECO2_HANDOFF_FILES := $(addprefix $(ECO2_HANDOFF)/mmse_precoder, .gds .lef _ss.lib _ff.lib .v .spef \
	_func.sdc _shift.sdc _power.txt)

eco2_handoff: $(ECO2_HANDOFF_FILES)
	@ls -l $(ECO2_HANDOFF_FILES)

$(ECO2_HANDOFF)/mmse_precoder.%: $(ECO2_PNR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_HANDOFF)/mmse_precoder%: $(ECO2_VIEWS)/mmse_precoder%
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_HANDOFF)/mmse_precoder_%.sdc: constraints/%.sdc scripts/handoff_reference.tcl scripts/handoff_sdc.tcl \
		$(ECO2_PNR)/6_final.gds $(ECO2_STAMPS)/views.stamp
	@mkdir -p $(@D) $(ECO2_VIEWS) $(ECO2_PNR)/logs
	for corner in SS FF; do \
		PNR=$(ECO2_PNR) MODE=$* CORNER=$$corner REFERENCE_OUT=$(ECO2_VIEWS)/$*_$$corner.references \
			ECO2_SCRIPT=scripts/handoff_reference.tcl $(ECO2_RVT_SESSION) \
			2>&1 | tee $(ECO2_PNR)/logs/7_references_$*_$$corner.log || exit 1; \
	done
	tclsh scripts/handoff_sdc.tcl $* $(ECO2_RUN_NAME) $(ECO2_VIEWS)/$*_SS.references $(ECO2_VIEWS)/$*_FF.references $@

$(ECO2_HANDOFF)/mmse_precoder_power.txt: $(ECO2_SIGNOFF_OUT)/report.json scripts/handoff_power.py $(ECO2_PNR)/6_final.gds \
		signoff/mmse_precoder.limits.toml
	@mkdir -p $(@D)
	python3 scripts/handoff_power.py --report $< --limits signoff/mmse_precoder.limits.toml \
		--odb $(ECO2_PNR)/6_final.odb --netlist $(ECO2_PNR)/6_final.v --run $(ECO2_RUN_NAME) > $@.partial
	mv $@.partial $@

# Picture of the ECO 2 layout: RVT green, LVT blue, SLVT red, clock tree yellow
eco2_picture: $(ECO2_PNR)/reports/vt_layout.png

$(ECO2_PNR)/reports/vt_layout.png: $(ECO2_PNR)/6_final.gds eco/eco2_boxes.tcl eco/eco2_picture.py
	PNR=$(ECO2_PNR) $(OPENROAD) eco/eco2_boxes.tcl > $(ECO2_PNR)/logs/vt_boxes.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -z -r eco/eco2_picture.py -rd boxes_file=$(ECO2_PNR)/reports/vt_boxes.txt -rd png_file=$@
