# Metal-only trial on release 2.0's final database
# A template for a real metal-only ECO, built in a folder of its own and not a release.
# flow2/trial.tcl takes a spare buffer into use on a net of one of the worst paths and routes
# the changed nets with the incremental router; make runs it again in a new session after a
# DRT-1231 stop, three runs at most. The trial's layout is extracted, streamed, timed in each
# mode and corner, clocked by the clock script, and judged by its own sign-off configuration,
# whose [frozen] table starts from 2.0's final database.

R2_TRIAL := $(R2)/trial
R2_TRIAL_CONFIG := signoff/kittery_ce_2_0_trial.toml
R2_TRIAL_RUNS := func_ss func_tt func_ff shift_ss shift_ff
.PHONY: r2-trial r2-trial-layout r2-trial-timing r2-trial-clocks r2-trial-signoff

$(STAMPS)/r2_trial: $(R2_PNR)/11_final.odb $(R2_PNR)/11_final.spef FORCE
	$(call stamp,flow/common.tcl flow2/trial.tcl $(R2_PNR)/11_final.odb $(R2_PNR)/11_final.spef $(R2_SDC),$(NUM_CORES))

$(R2_TRIAL)/13_trial.odb: $(STAMPS)/r2_trial
	@mkdir -p $(R2_TRIAL)
	rm -f $@
	$(call timed,r2_trial,for attempt in 1 2 3; do \
	  status=0; env ECO_ATTEMPT=$$attempt TRIAL_DIR=$(R2_TRIAL) TRIAL_START_DB=$(R2_PNR)/11_final.odb \
	    TRIAL_START_SPEF=$(R2_PNR)/11_final.spef $(R2_OPENROAD) flow2/trial.tcl \
	    > $(R2_TRIAL)/13_trial_run$$attempt.log 2>&1 || status=$$?; \
	  [ $$status = 3 ] || break; \
	done; \
	[ $$status = 0 ] || { tail -30 $(R2_TRIAL)/13_trial_run$$attempt.log; exit 1; })
	@cat $(R2_TRIAL)/13_trial.rpt

$(R2_TRIAL)/13_trial.v $(R2_TRIAL)/13_trial.def: $(R2_TRIAL)/13_trial.odb

$(R2_TRIAL)/13_trial.spef: $(R2_TRIAL)/13_trial.odb
	env EXTRACT_DB=$< EXTRACT_SPEF=$@ BUILD_DIR=$(R2) openroad -exit -no_init -threads $(NUM_CORES) flow/extract.tcl \
	  > $(R2_TRIAL)/13_trial_extract.log 2>&1 || { tail -20 $(R2_TRIAL)/13_trial_extract.log; exit 1; }

$(R2_TRIAL)/13_trial.gds: $(R2_TRIAL)/13_trial.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(R2_TRIAL)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(R2_TRIAL)
	env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=kittery_ce \
	  -rd in_def=$< -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(R2_TRIAL)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(R2_TRIAL)/13_gds.log 2>&1 || { tail -20 $(R2_TRIAL)/13_gds.log; exit 1; }

r2-trial-layout: $(R2_TRIAL)/13_trial.gds $(R2_TRIAL)/13_trial.spef $(R2_TRIAL)/13_trial.v

# Timing before and after, each mode and corner in a session of its own
$(R2_TRIAL)/read/%/summary.txt: $(R2_TRIAL)/13_trial.odb $(R2_TRIAL)/13_trial.spef grade/read_timing.tcl
	@mkdir -p $(R2_TRIAL)/read
	env BUILD_DIR=$(R2) READ_DB=$(R2_TRIAL)/13_trial.odb READ_SPEF=$(R2_TRIAL)/13_trial.spef \
	  READ_SDC=constraints/kittery_ce_1_2_$(word 1,$(subst _, ,$*)).sdc READ_CORNER=$(word 2,$(subst _, ,$*)) \
	  READ_OUT=$(R2_TRIAL)/read/$* openroad -exit -no_init -threads 4 grade/read_timing.tcl \
	  > $(R2_TRIAL)/read/$*.log 2>&1 || { tail -20 $(R2_TRIAL)/read/$*.log; exit 1; }

$(R2_TRIAL)/base/%/summary.txt: $(R2_PNR)/11_final.odb $(R2_PNR)/11_final.spef grade/read_timing.tcl
	@mkdir -p $(R2_TRIAL)/base
	env BUILD_DIR=$(R2) READ_DB=$(R2_PNR)/11_final.odb READ_SPEF=$(R2_PNR)/11_final.spef \
	  READ_SDC=constraints/kittery_ce_1_2_$(word 1,$(subst _, ,$*)).sdc READ_CORNER=$(word 2,$(subst _, ,$*)) \
	  READ_OUT=$(R2_TRIAL)/base/$* openroad -exit -no_init -threads 4 grade/read_timing.tcl \
	  > $(R2_TRIAL)/base/$*.log 2>&1 || { tail -20 $(R2_TRIAL)/base/$*.log; exit 1; }

r2-trial-timing: $(foreach run,$(R2_TRIAL_RUNS),$(R2_TRIAL)/base/$(run)/summary.txt $(R2_TRIAL)/read/$(run)/summary.txt)
	@for run in $(R2_TRIAL_RUNS); do \
	  echo "== $$run, 2.0"; head -2 $(R2_TRIAL)/base/$$run/summary.txt; \
	  echo "== $$run, trial"; head -2 $(R2_TRIAL)/read/$$run/summary.txt; \
	done

# Clock targets on the trial's layout, since the router also moves stretches of clock nets
r2-trial-clocks: $(R2_TRIAL)/13_trial.odb $(R2_TRIAL)/13_trial.spef
	$(MAKE) --no-print-directory check-clocks CHECK_SDC=$(R2_SDC) FINAL_DB=$(R2_TRIAL)/13_trial.odb \
	  SPEF_SS=$(R2_TRIAL)/13_trial.spef SPEF_FF=$(R2_TRIAL)/13_trial.spef CHECKS=$(R2_TRIAL)/checks \
	  SKEW_SCHEDULE=$(R2_SCHEDULE) SCHEDULE_REPORT=$(R2_TRIAL)/reports/skew_schedule.csv \
	  SINK_REPORT=$(R2_TRIAL)/reports/clock_sinks.csv UPDATE_SCHEDULE=0

# The trial's sign-off: frozen against 2.0's final database, equivalence with 2.0's
# synthesis and RTL, and timing
r2-trial-signoff: r2-trial-layout
	signoff run $(R2_TRIAL_CONFIG) --only frozen,equiv,rtl,timing --out $(R2_TRIAL)/signoff

r2-trial: r2-trial-layout r2-trial-timing r2-trial-clocks r2-trial-signoff
