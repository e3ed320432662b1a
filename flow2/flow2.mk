# Release 2.0: the 1.25 GHz grade laid out at speed, with spare cells
# 2.0 is the function of rtl/ with 1.1's erasure mark (the patched copy, as in 1.2)
# synthesized, placed, clocked, repaired and routed afresh with clk_core at 800 ps on 1.0's
# floorplan, with spare groups for metal-only ECOs. It has its own build folder, and shares no
# database with 1.0, 1.1 or 1.2. Its stages run release 1.0's scripts (flow/) where they serve
# unchanged and 2.0's own (flow2/) where 2.0 differs.

R2 := $(BUILD)/2.0
R2_SRC := $(R2)/src
R2_SYNTH := $(R2)/synth
R2_PNR := $(R2)/pnr
R2_CHECKS := $(R2)/checks
R2_CONFIG := signoff/kittery_ce_2_0.toml
R2_SDC := constraints/kittery_ce_1_2_func.sdc
R2_SHIFT_SDC := constraints/kittery_ce_1_2_shift.sdc
R2_SCHEDULE := constraints/skew_schedule_2_0.csv
R2_RTL = $(addprefix $(R2_SRC)/,$(RTL))
R2_OPENROAD := env BUILD_DIR=$(R2) SDC_FILE=$(R2_SDC) PYTHON_EXE=$(PYTHON_EXE) \
  openroad -exit -no_init -threads $(NUM_CORES)
# Each stage runs 2.0's script where there is one, and 1.0's otherwise.
r2_script = $(firstword $(wildcard flow2/$(1).tcl) flow/$(1).tcl)

.PHONY: r2-src r2-synth r2-floorplan r2-place r2-read r2-cts r2-repair r2-grt r2-route r2-eco r2-final

# Source: 1.1's patched copy, in 2.0's folder, and 2.0's design description (clk_core at
# 0.8 ns, the bench without a plusarg of its own, the flow's SDC 1.2's)
$(STAMPS)/r2_src: FORCE
	$(call stamp,design.json eco/patched_design.py grade/grade_design.py $(ECO_PATCHES) $(RTL) \
	  $(wildcard tb/*.sv models/*.v) scripts/lanes_bench.tcl $(R2_SDC),)

$(R2)/design.json: $(STAMPS)/r2_src
	rm -rf $(R2_SRC)
	mkdir -p $(R2_SRC)/scripts
	cp -r rtl tb models design.json $(R2_SRC)/
	cp scripts/lanes_bench.tcl $(R2_SRC)/scripts/
	for patch in $(ECO_PATCHES); do patch -s -d $(R2_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	python3 eco/patched_design.py design.json $(R2_SRC) $(R2)/patched_design.json
	python3 grade/grade_design.py $(R2)/patched_design.json $(R2_SDC) $@

r2-src: $(R2)/design.json

# Synthesis for 800 ps
# 1.0's synthesis settings (flow/config.mk: LVT and RVT, adders through ABC) with the grade's
# SDC, so that ABC maps for 800 ps.
R2_ORFS = env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(R2)/orfs) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(abspath $(R2_RTL))" SDC_FILE=$(abspath $(R2_SDC)) DONT_USE_CELLS='$(DONT_USE)'

$(STAMPS)/r2_synth: $(R2)/design.json FORCE
	$(call stamp,flow/config.mk flow/synth_report.tcl $(R2_RTL) $(R2_SDC),$(DONT_USE) $(NUM_CORES) $(FLOW_HOME))

$(R2_SYNTH)/kittery_ce.v: $(STAMPS)/r2_synth
	rm -rf $(R2)/orfs $(R2_SYNTH)
	mkdir -p $(R2_SYNTH)
	$(call timed,r2_synth,$(R2_ORFS) synth > $(R2_SYNTH)/orfs.log 2>&1 || { tail -40 $(R2_SYNTH)/orfs.log; exit 1; })
	cp $(R2)/orfs/results/asap7/kittery_ce/base/1_2_yosys.v $@
	env BUILD_DIR=$(R2) SDC_FILE=$(R2_SDC) openroad -exit -no_init -threads $(NUM_CORES) flow/synth_report.tcl \
	  > $(R2_SYNTH)/synth_report.log 2>&1 || { tail -20 $(R2_SYNTH)/synth_report.log; exit 1; }
	cat $(R2_SYNTH)/cells.txt

r2-synth: $(R2_SYNTH)/kittery_ce.v

# Placement stages
R2_STAGE_INPUTS = flow/common.tcl $(call r2_script,$(1)) $(if $(wildcard flow2/$(1).tcl),$(wildcard flow/$(1).tcl)) $(R2_SDC)
$(STAMPS)/r2_2_floorplan: $(R2_SYNTH)/kittery_ce.v FORCE
	$(call stamp,$(call R2_STAGE_INPUTS,2_floorplan) $(R2_SYNTH)/kittery_ce.v,$(NUM_CORES))
$(STAMPS)/r2_3_macros: $(R2_PNR)/2_floorplan.odb FORCE
	$(call stamp,$(call R2_STAGE_INPUTS,3_macros) $(R2_PNR)/2_floorplan.odb,$(NUM_CORES))
$(STAMPS)/r2_4_pdn: $(R2_PNR)/3_macros.odb FORCE
	$(call stamp,$(call R2_STAGE_INPUTS,4_pdn) $(R2_PNR)/3_macros.odb,$(NUM_CORES))
$(STAMPS)/r2_5_place: $(R2_PNR)/4_pdn.odb FORCE
	$(call stamp,$(call R2_STAGE_INPUTS,5_place) flow/scan.tcl flow2/spares.tcl $(R2_PNR)/4_pdn.odb,$(NUM_CORES))
$(STAMPS)/r2_6_cts: $(R2_PNR)/5_place.odb $(R2_PNR)/5_read.rpt FORCE
	$(call stamp,$(call R2_STAGE_INPUTS,6_cts) $(R2_PNR)/5_place.odb,$(NUM_CORES) $(SCHEDULE))
$(STAMPS)/r2_7_repair: $(R2_PNR)/6_cts.odb FORCE
	$(call stamp,$(call R2_STAGE_INPUTS,7_repair) flow/clock_steps.tcl $(R2_PNR)/6_cts.odb,$(NUM_CORES))
$(STAMPS)/r2_8_grt: $(R2_PNR)/7_repair.odb FORCE
	$(call stamp,$(call R2_STAGE_INPUTS,8_grt) $(R2_PNR)/7_repair.odb,$(NUM_CORES))
$(STAMPS)/r2_9_route: $(R2_PNR)/8_grt.odb FORCE
	$(call stamp,$(call R2_STAGE_INPUTS,9_route) $(R2_PNR)/8_grt.odb,$(NUM_CORES))
$(STAMPS)/r2_10_eco: $(R2_PNR)/9_route.odb FORCE
	$(call stamp,$(call R2_STAGE_INPUTS,10_eco) flow/extract.tcl $(R2_PNR)/9_route.odb,$(NUM_CORES))
$(STAMPS)/r2_10_eco_late: $(R2_PNR)/10_eco_pass2.odb FORCE
	$(call stamp,flow/common.tcl flow2/10_eco_late.tcl flow/extract.tcl $(R2_SDC) $(R2_PNR)/10_eco_pass2.odb,$(NUM_CORES))
$(STAMPS)/r2_11_final: $(R2_PNR)/10_eco.odb FORCE
	$(call stamp,$(call R2_STAGE_INPUTS,11_final) $(R2_PNR)/10_eco.odb,$(NUM_CORES))

$(R2_PNR)/2_floorplan.odb: $(STAMPS)/r2_2_floorplan
$(R2_PNR)/3_macros.odb: $(STAMPS)/r2_3_macros
$(R2_PNR)/4_pdn.odb: $(STAMPS)/r2_4_pdn
$(R2_PNR)/5_place.odb: $(STAMPS)/r2_5_place
$(R2_PNR)/6_cts.odb: $(STAMPS)/r2_6_cts
$(R2_PNR)/7_repair.odb: $(STAMPS)/r2_7_repair
$(R2_PNR)/8_grt.odb: $(STAMPS)/r2_8_grt
$(R2_PNR)/9_route.odb: $(STAMPS)/r2_9_route
$(R2_PNR)/11_final.odb: $(STAMPS)/r2_11_final
$(R2_PNR)/%.odb:
	@mkdir -p $(R2_PNR)
	$(call timed,r2_$*,$(R2_OPENROAD) $(call r2_script,$*) > $(R2_PNR)/$*.log 2>&1 || { tail -30 $(R2_PNR)/$*.log; exit 1; })
	@cat $(R2_PNR)/$*.rpt

# Placed read: the tree stage starts only when it passes (flow2/5_read.tcl).
$(STAMPS)/r2_5_read: $(R2_PNR)/5_place.odb FORCE
	$(call stamp,flow/common.tcl flow2/5_read.tcl $(R2_PNR)/5_place.odb $(R2_SDC),$(NUM_CORES) $(PLACED_READ_TOLERANCE_PS))
PLACED_READ_TOLERANCE_PS ?= 40
$(R2_PNR)/5_read.rpt: $(STAMPS)/r2_5_read
	@mkdir -p $(R2_PNR)
	rm -f $@
	$(call timed,r2_5_read,status=0; env PLACED_READ_TOLERANCE_PS=$(PLACED_READ_TOLERANCE_PS) $(R2_OPENROAD) \
	  flow2/5_read.tcl > $(R2_PNR)/5_read.log 2>&1 || status=$$?; \
	  cat $@ 2>/dev/null || tail -30 $(R2_PNR)/5_read.log; \
	  if [ $$status != 0 ]; then mv -f $@ $@.failed 2>/dev/null; exit 1; fi)

# ECO stage, in four passes, each in sessions of its own: the second reads the first one's
# result extracted again and mends the hold that rerouted wires took; the third reads the
# second's result one corner a session, as the sign-off does, and buffers the hold endpoints
# and splits the clock leaves that are still under their goals, and the fourth does the same
# on the third's result, for the registers whose clock the third moved (flow2/10_eco_late.tcl).
# A run that ends with status 3 has listed a pin without access, and make runs that pass
# again in a new session, three runs in all at most. Passes 1 and 2 share a stamp, and passes
# 3 and 4 another, so that a change to the late passes starts from pass 2's database.
$(R2_PNR)/10_eco_pass2.odb: $(STAMPS)/r2_10_eco
	@mkdir -p $(R2_PNR)
	rm -f $@ $(R2_PNR)/10_eco_pass*.odb
	$(call timed,r2_10_eco,for pass in 1 2; do \
	  for attempt in 1 2 3; do \
	    status=0; env ECO_PASS=$$pass ECO_ATTEMPT=$$attempt $(R2_OPENROAD) flow2/10_eco.tcl \
	      > $(R2_PNR)/10_eco_pass$${pass}_run$$attempt.log 2>&1 || status=$$?; \
	    [ $$status = 3 ] || break; \
	  done; \
	  [ $$status = 0 ] || { tail -30 $(R2_PNR)/10_eco_pass$${pass}_run$$attempt.log; exit 1; }; \
	done)
	@cat $(R2_PNR)/10_eco_pass1.rpt $(R2_PNR)/10_eco_pass2.rpt

$(R2_PNR)/10_eco.odb: $(STAMPS)/r2_10_eco_late
	rm -f $@ $(R2_PNR)/10_eco_pass3.odb $(R2_PNR)/10_eco_pass4.odb
	$(call timed,r2_10_eco_late,for pass in 3 4; do \
	  for attempt in 1 2 3; do \
	    status=0; env ECO_PASS=$$pass ECO_ATTEMPT=$$attempt $(R2_OPENROAD) flow2/10_eco_late.tcl \
	      > $(R2_PNR)/10_eco_pass$${pass}_run$$attempt.log 2>&1 || status=$$?; \
	    [ $$status = 3 ] || break; \
	  done; \
	  [ $$status = 0 ] || { tail -30 $(R2_PNR)/10_eco_pass$${pass}_run$$attempt.log; exit 1; }; \
	done)
	cat $(foreach pass,1 2 3 4,$(R2_PNR)/10_eco_pass$(pass).rpt) > $(R2_PNR)/10_eco.rpt
	cp $(R2_PNR)/10_eco_pass4.odb $@
	@cat $(R2_PNR)/10_eco_pass3.rpt $(R2_PNR)/10_eco_pass4.rpt

$(R2_PNR)/11_final.v $(R2_PNR)/11_final.def $(R2_PNR)/11_final.spef: $(R2_PNR)/11_final.odb

r2-floorplan: $(R2_PNR)/4_pdn.odb
r2-place: $(R2_PNR)/5_place.odb
r2-read: $(R2_PNR)/5_read.rpt
r2-cts: $(R2_PNR)/6_cts.odb
r2-repair: $(R2_PNR)/7_repair.odb
r2-grt: $(R2_PNR)/8_grt.odb
r2-route: $(R2_PNR)/9_route.odb
r2-eco: $(R2_PNR)/10_eco.odb
r2-final: $(R2_PNR)/11_final.odb

# GDS of 2.0, streamed as 1.0's is
$(R2_PNR)/11_final.gds: $(R2_PNR)/11_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(R2_PNR)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(R2_PNR)
	$(call timed,r2_gds,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=kittery_ce \
	  -rd in_def=$(R2_PNR)/11_final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(R2_PNR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(R2_PNR)/11_gds.log 2>&1 || { tail -20 $(R2_PNR)/11_gds.log; exit 1; })

r2-gds: $(R2_PNR)/11_final.gds

# Routing demand per tile from the global-route guides
$(R2_PNR)/8_grt.congestion.png: $(R2_PNR)/8_grt.odb scripts/congestion_map.tcl
	env ROUTED_DB=$< CONGESTION_CSV=$(R2_PNR)/8_grt.congestion.csv CONGESTION_PNG=$@ PYTHON_EXE=$(PYTHON_EXE) \
	  openroad -exit -no_init scripts/congestion_map.tcl > $(R2_PNR)/8_grt.congestion.log 2>&1

# Inputs of releases 1.0, 1.1 and 1.2
# Every file that their databases, netlists and views are built from, with its hash at
# release 1.2's commit (flow2/release_inputs.sha256, written by make release-inputs-list). The
# check fails on any file that changed or went missing. A copy of the inputs with one
# character of 1.0's tree stage changed must fail. The RTL and constraints have changed
# since, so the check passes only up to commit d90337f and is no longer run.
RELEASE_1_2_COMMIT := b00481e
RELEASE_INPUTS := flow2/release_inputs.sha256
RELEASE_INPUT_PATHS := flow eco grade rtl tb models design.json constraints/kittery_ce_func.sdc \
  constraints/kittery_ce_shift.sdc constraints/kittery_ce_1_2_func.sdc constraints/kittery_ce_1_2_shift.sdc \
  constraints/skew_schedule.csv constraints/skew_schedule_1_1.csv constraints/skew_schedule_1_2.csv \
  scripts/lanes_bench.tcl scripts/gen_sincos.py
.PHONY: release-inputs-list check-release-inputs check-release-inputs-bad
release-inputs-list:
	{ echo "# Generated by make release-inputs-list from commit $(RELEASE_1_2_COMMIT) (release 1.2)"; \
	  git ls-tree -r $(RELEASE_1_2_COMMIT) --name-only $(RELEASE_INPUT_PATHS) | while read -r path; do \
	    echo "$$(git show $(RELEASE_1_2_COMMIT):$$path | sha256sum | cut -d' ' -f1)  $$path"; \
	  done; } > $(RELEASE_INPUTS)

RELEASE_INPUTS_ROOT ?= .
check-release-inputs:
	cd $(RELEASE_INPUTS_ROOT) && grep -v '^#' $(abspath $(RELEASE_INPUTS)) | sha256sum --check --strict --quiet -
	@echo "The $$(grep -vc '^#' $(RELEASE_INPUTS)) files that releases 1.0, 1.1 and 1.2 build from are as released"

check-release-inputs-bad:
	rm -rf $(R2_CHECKS)/release_inputs_bad
	mkdir -p $(R2_CHECKS)/release_inputs_bad
	grep -v '^#' $(RELEASE_INPUTS) | cut -c67- | tar -cf - -T - | tar -xf - -C $(R2_CHECKS)/release_inputs_bad
	sed -i '0,/BUFx12f_ASAP7_75t_SL/s//BUFx16f_ASAP7_75t_SL/' $(R2_CHECKS)/release_inputs_bad/flow/6_cts.tcl
	if $(MAKE) --no-print-directory check-release-inputs RELEASE_INPUTS_ROOT=$(R2_CHECKS)/release_inputs_bad \
	    > $(R2_CHECKS)/release_inputs_bad.log 2>&1; then \
	  echo "the input comparison passed a changed tree stage"; exit 1; \
	fi
	grep "^flow/6_cts.tcl: FAILED" $(R2_CHECKS)/release_inputs_bad.log
	@echo "the input comparison failed on the changed tree stage, as it must"

# The phase unit's proof, on 2.0's source and synthesis
R2_PHASE_EQUIV := PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/phase_equiv/phase_equiv.py \
  --design $(R2_SRC)/design.json --netlist $(R2_SYNTH)/kittery_ce.v
.PHONY: r2-phase-equiv r2-phase-equiv-bad r2-early r2-bench
r2-phase-equiv: $(R2)/design.json $(R2_SYNTH)/kittery_ce.v
	@mkdir -p $(R2_CHECKS)/phase_equiv
	$(R2_PHASE_EQUIV) --out $(R2_CHECKS)/phase_equiv/good > $(R2_CHECKS)/phase_equiv/good.log 2>&1; status=$$?; \
	  cat $(R2_CHECKS)/phase_equiv/good.log; exit $$status

r2-phase-equiv-bad: $(R2)/design.json $(R2_SYNTH)/kittery_ce.v
	@mkdir -p $(R2_CHECKS)/phase_equiv
	if $(R2_PHASE_EQUIV) --bad --out $(R2_CHECKS)/phase_equiv/bad > $(R2_CHECKS)/phase_equiv/bad.log 2>&1; then \
	  echo "phase_equiv passed a rewired flip-flop"; exit 1; \
	fi
	grep -qx "FAIL  1 pairs in the compared registers' fan-in not proved: .st.total_re_gold" $(R2_CHECKS)/phase_equiv/bad.log
	@echo "phase_equiv failed on the rewired flip-flop, as it must"

r2-early: $(R2_PNR)/5_place.odb
	signoff run $(R2_CONFIG) --early $(R2_PNR)/5_place.odb

r2-bench: $(R2)/design.json
	signoff run $(R2_CONFIG) --only lock,design,bench,coverage,mutants --out $(R2)/bench_signoff

# Timing of the final layout, each mode and corner in a session of its own, with the
# sign-off's reading of the clock gates; the summaries give leakage at each corner.
R2_READ_RUNS := func_ss func_tt func_ff shift_ss shift_ff
$(R2)/read/%/summary.txt: $(R2_PNR)/11_final.odb $(R2_PNR)/11_final.spef grade/read_timing.tcl
	@mkdir -p $(R2)/read
	env BUILD_DIR=$(R2) READ_DB=$(R2_PNR)/11_final.odb READ_SPEF=$(R2_PNR)/11_final.spef \
	  READ_SDC=constraints/kittery_ce_1_2_$(word 1,$(subst _, ,$*)).sdc READ_CORNER=$(word 2,$(subst _, ,$*)) \
	  READ_OUT=$(R2)/read/$* READ_WORST=20 openroad -exit -no_init -threads 4 grade/read_timing.tcl \
	  > $(R2)/read/$*.log 2>&1 || { tail -20 $(R2)/read/$*.log; exit 1; }

.PHONY: r2-final-read
r2-final-read: $(foreach run,$(R2_READ_RUNS),$(R2)/read/$(run)/summary.txt)
	@for run in $(R2_READ_RUNS); do echo "== $$run"; cat $(R2)/read/$$run/summary.txt; done

# Project checks on the layout of 2.0
# The same scripts as 1.x's, on 2.0's database, netlist, parasitics, SDC and chains, each
# writing into 2.0's folder. The clock script writes the achieved offsets into 2.0's own
# schedule table, whose header names the run (make r2-checks R2_RUN="...").
R2_RUN ?= an unnamed run
R2_CHECK_VARS = CHECK_SDC=$(R2_SDC) FINAL_DB=$(R2_PNR)/11_final.odb SPEF_SS=$(R2_PNR)/11_final.spef \
  SPEF_FF=$(R2_PNR)/11_final.spef FLOORPLAN_DB=$(R2_PNR)/2_floorplan.odb CHECKS=$(R2_CHECKS) \
  SKEW_SCHEDULE=$(R2_SCHEDULE) SCHEDULE_REPORT=$(R2)/reports/skew_schedule.csv \
  SINK_REPORT=$(R2)/reports/clock_sinks.csv SCHEDULE_COMMAND="make r2-checks" \
  SCHEDULE_LAYOUT="the routed layout of $(R2_RUN), 2.0's flow from synthesis," \
  SCAN_DB=$(R2_PNR)/11_final.odb SCAN_NETLIST=$(R2_PNR)/11_final.v SCAN_CHAINS=$(R2_PNR)/scan_chains.csv \
  SCAN_SIM=$(R2)/scan_sim SPARE_MAP=$(R2_PNR)/spares.csv
R2_OWN_CHECKS := check-clocks check-clocks-bad check-cells check-cells-bad scan-sim scan-sim-bad
R2_CHECKS_HERE := r2-scan-sim-no-map r2-xcheck r2-phase-equiv r2-phase-equiv-bad \
  r2-check-floorplan r2-check-floorplan-bad r2-spare-census r2-spare-census-bad r2-spare-census-final \
  r2-schedule-intent r2-schedule-intent-bad r2-port-arcs r2-port-arcs-bad r2-lef-pins r2-lef-pins-bad r2-final-read

.PHONY: r2-xcheck r2-schedule-intent r2-schedule-intent-bad r2-layout r2-build r2-checks r2-scan-sim-no-map

# The scan simulation of 2.0's final netlist without its spare map must fail on the spare
# flops, which sit in no chain.
r2-scan-sim-no-map: $(R2_PNR)/11_final.v $(R2_PNR)/scan_chains.csv
	@mkdir -p $(R2_CHECKS)/scan_no_map
	if env -u SPARE_MAP tclsh scripts/scan_shift/scan_shift.tcl $(R2_PNR)/11_final.v $(R2_PNR)/scan_chains.csv \
	    $(R2_CHECKS)/scan_no_map > $(R2_CHECKS)/scan_no_map.log 2>&1; then \
	  echo "scan_shift passed 2.0's netlist without its spare map"; exit 1; \
	fi
	flops=$$(grep -c ',SDFH' $(R2_PNR)/spares.csv); \
	  grep "^FAIL  $$flops scan flops of the netlist are in no chain" $(R2_CHECKS)/scan_no_map.log | sed 's/^/  bad case, failing as it must: /'
	@echo "scan_shift failed on the spare flops without the spare map, as it must"

r2-xcheck: $(R2)/design.json
	tests/xcheck/run.sh $(abspath $(R2_SRC))/rtl

# 2.0 keeps 1.2's schedule groups and intended offsets.
r2-schedule-intent:
	diff <(grep -v '^#' $(GRADE_SCHEDULE) | cut -d, -f1-3) <(grep -v '^#' $(R2_SCHEDULE) | cut -d, -f1-3)
	@echo "2.0's schedule table keeps 1.2's groups and intended offsets"

# A copy of 2.0's table with one intended offset moved by 5 ps must fail.
r2-schedule-intent-bad:
	@mkdir -p $(R2_CHECKS)
	sed '0,/^spectrum_clk,\([^,]*\),-60,/s//spectrum_clk,\1,-55,/' $(R2_SCHEDULE) > $(R2_CHECKS)/moved_intent.csv
	if $(MAKE) --no-print-directory r2-schedule-intent R2_SCHEDULE=$(R2_CHECKS)/moved_intent.csv \
	    > $(R2_CHECKS)/moved_intent.log 2>&1; then \
	  echo "the schedule comparison passed a moved intended offset"; exit 1; \
	fi
	grep -q '^> spectrum_clk,.*,-55$$' $(R2_CHECKS)/moved_intent.log
	@echo "the schedule comparison failed on the moved intended offset, as it must"

r2-layout: $(R2_PNR)/11_final.gds $(R2_PNR)/11_final_gds.png $(R2_PNR)/8_grt.congestion.png
r2-build: $(R2)/design.json r2-layout r2-views

r2-checks: $(R2)/design.json r2-layout
	@failed=""; \
	for check in $(R2_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(R2_CHECK_VARS) UPDATE_SCHEDULE=1 || failed="$$failed $$check"; \
	done; \
	for check in $(R2_CHECKS_HERE); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Failed on 2.0:$$failed"; exit 1; fi; \
	echo "The project's own checks passed on 2.0"

# Picture of the routing layers, with the spare groups marked
$(R2_PNR)/11_final_gds.png: $(R2_PNR)/11_final.gds $(R2)/views/kittery_ce_spares.csv flow2/marked_picture.py
	klayout -zz -rd gds=$< -rd spares=$(R2)/views/kittery_ce_spares.csv -rd png=$@ -r flow2/marked_picture.py \
	  > $(R2_PNR)/11_final_gds_png.log 2>&1 || { tail -5 $(R2_PNR)/11_final_gds_png.log; exit 1; }

# Release run of 2.0 (make signoff)
# Four rounds, so that no sign-off run shares the machine with a detailed router: 2.0's
# build to GDS and views; 2.0's own checks beside the trial's layout; 2.0's sign-off run
# with --record beside the trial's timing and clock reads; the trial's sign-off run. Each
# round's wall time and the machine's peak memory go to build/logs/rounds.txt. Every part
# runs even when another fails, and the target fails if any did.
.PHONY: signoff r2-round-1 r2-round-2 r2-round-3 r2-round-4
signoff:
	@mkdir -p $(LOGS)
	@rm -f $(FAILED) $(LOGS)/rounds.txt
	@touch $(FAILED)
	-@$(ROUND) "1: 2.0 build" $(LOGS)/rounds.txt $(MAKE) --no-print-directory r2-round-1
	-@$(ROUND) "2: 2.0 checks, trial layout" $(LOGS)/rounds.txt $(MAKE) --no-print-directory r2-round-2
	-@$(ROUND) "3: 2.0 sign-off, trial reads" $(LOGS)/rounds.txt $(MAKE) --no-print-directory r2-round-3
	-@$(ROUND) "4: trial sign-off" $(LOGS)/rounds.txt $(MAKE) --no-print-directory r2-round-4
	@cat $(LOGS)/rounds.txt
	@if [ -s $(FAILED) ]; then echo "Failed:$$(tr '\n' ' ' < $(FAILED))"; exit 1; fi
	@if [ -s signoff/pending ]; then \
	  echo "Release 2.0: every round passed, with these items open in signoff/pending:"; \
	  sed 's/^/  /' signoff/pending; \
	else \
	  echo "Release 2.0: sign-off, the project's own checks and the metal-only trial passed"; \
	fi

r2-round-1:
	$(MAKE) --no-print-directory r2-build || echo " 2.0:build" >> $(FAILED)

r2-round-2:
	$(MAKE) --no-print-directory r2-checks > $(LOGS)/own-checks-2.0.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory r2-trial-layout || echo " trial:layout" >> $(FAILED); \
	wait $$checks || echo " 2.0:checks" >> $(FAILED); \
	cat $(LOGS)/own-checks-2.0.log

r2-round-3:
	$(MAKE) --no-print-directory r2-trial-timing r2-trial-clocks > $(LOGS)/trial-reads.log 2>&1 & reads=$$!; \
	signoff run $(R2_CONFIG) --record || echo " 2.0:signoff" >> $(FAILED); \
	wait $$reads || echo " trial:reads" >> $(FAILED); \
	cat $(LOGS)/trial-reads.log

r2-round-4:
	$(MAKE) --no-print-directory r2-trial-signoff || echo " trial:signoff" >> $(FAILED)

# Pins of the placed database against 1.2's abstract LEF, so that a change of the outline or
# of any pin shows before routing (CI); r2-lef-pins compares the final views.
$(R2_PNR)/5_place_pins.lef: $(R2_PNR)/5_place.odb scripts/pins_lef.tcl
	env PINS_DB=$< PINS_LEF=$@ openroad -exit -no_init scripts/pins_lef.tcl > $(R2_PNR)/5_place_pins.log 2>&1 \
	  || { tail -5 $(R2_PNR)/5_place_pins.log; exit 1; }

.PHONY: r2-placed-pins
r2-placed-pins: $(R2_PNR)/5_place_pins.lef
	python3 scripts/lef_pins.py $< views/1.2/kittery_ce.lef
