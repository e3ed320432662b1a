# Kittery-CE implementation flow

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python
NUM_CORES := 8
BUILD ?= build
ORFS_WORK := $(BUILD)/orfs
SYNTH := $(BUILD)/synth
PNR := $(BUILD)/pnr
STAMPS := $(BUILD)/stamps
TESTS := $(BUILD)/check_floorplan

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC ?= constraints/kittery_ce_func.sdc
CONFIG := signoff/kittery_ce.toml
# The tree is built to the intended offsets only, so achieved figures and the comment lines
# written back into the table do not start it again.
SCHEDULE = $(shell grep -v '^\#' constraints/skew_schedule.csv | cut -d, -f1-3 | sha256sum | cut -c1-16)

# The platform overwrites DONT_USE_CELLS, so the whole list goes on make's command line.
# DFFHQx4 has no scan twin, which leaves every flop a DFFHQN.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS := env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_WORK)) NUM_CORES=$(NUM_CORES) \
  VERILOG_FILES="$(abspath $(RTL))" SDC_FILE=$(abspath $(SDC)) DONT_USE_CELLS='$(DONT_USE)'
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/kittery_ce/base
OPENROAD := env BUILD_DIR=$(BUILD) SDC_FILE=$(SDC) PYTHON_EXE=$(PYTHON_EXE) \
  openroad -exit -no_init -threads $(NUM_CORES)
TIMES := $(BUILD)/times.txt

.PHONY: check-phase-equiv check-phase-equiv-bad
.PHONY: all synth floorplan macros pdn place cts repair grt route eco final gds picture congestion check-floorplan check-floorplan-bad scan-sim scan-sim-bad check-clocks check-clocks-bad \
  check-cells check-cells-bad early bench signoff ci FORCE
all: place

# Content stamps
# A stage is redone when the content of one of its inputs changes, not its date. Each
# stamp holds its inputs' hashes and settings, and is rewritten only when they differ.
# The scratch file has a name of its own, since the two releases' sign-off runs check the
# same stamps at once.
define stamp
	@mkdir -p $(STAMPS)
	@scratch=$$(mktemp $@.XXXXXX); { sha256sum $(1); echo '$(2)'; } > $$scratch; \
	  if cmp -s $$scratch $@; then rm $$scratch; else mv $$scratch $@; fi
endef

define timed
	@mkdir -p $(dir $(TIMES))
	@start=$$(date +%s); $(2); echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(TIMES)
endef

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,flow/config.mk flow/synth_report.tcl design.json $(RTL) $(SDC),$(DONT_USE) $(NUM_CORES) $(FLOW_HOME))

$(SYNTH)/kittery_ce.v: $(STAMPS)/synth
	rm -rf $(ORFS_WORK) $(SYNTH)
	mkdir -p $(SYNTH)
	$(call timed,synth,$(ORFS) synth > $(SYNTH)/orfs.log 2>&1 || { tail -40 $(SYNTH)/orfs.log; exit 1; })
	cp $(ORFS_RESULTS)/1_synth.odb $(SYNTH)/kittery_ce.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	$(OPENROAD) flow/synth_report.tcl > $(SYNTH)/synth_report.log 2>&1 || { tail -20 $(SYNTH)/synth_report.log; exit 1; }
	cat $(SYNTH)/cells.txt

synth: $(SYNTH)/kittery_ce.v

# Placement stages
# Each stage reads the database before it and writes its own, with a report and a picture.
$(STAMPS)/floorplan: $(SYNTH)/kittery_ce.v FORCE
	$(call stamp,flow/common.tcl flow/2_floorplan.tcl $(SYNTH)/kittery_ce.v $(SDC),$(NUM_CORES))
$(STAMPS)/macros: $(PNR)/2_floorplan.odb FORCE
	$(call stamp,flow/common.tcl flow/3_macros.tcl $(PNR)/2_floorplan.odb $(SDC),$(NUM_CORES))
$(STAMPS)/pdn: $(PNR)/3_macros.odb FORCE
	$(call stamp,flow/common.tcl flow/4_pdn.tcl $(PNR)/3_macros.odb $(SDC),$(NUM_CORES))
$(STAMPS)/place: $(PNR)/4_pdn.odb FORCE
	$(call stamp,flow/common.tcl flow/scan.tcl flow/5_place.tcl $(PNR)/4_pdn.odb $(SDC),$(NUM_CORES))

$(PNR)/2_floorplan.odb: $(STAMPS)/floorplan
$(PNR)/3_macros.odb: $(STAMPS)/macros
$(PNR)/4_pdn.odb: $(STAMPS)/pdn
$(PNR)/5_place.odb: $(STAMPS)/place
$(PNR)/%.odb:
	@mkdir -p $(PNR)
	$(call timed,$*,$(OPENROAD) flow/$*.tcl > $(PNR)/$*.log 2>&1 || { tail -30 $(PNR)/$*.log; exit 1; })
	@cat $(PNR)/$*.rpt

$(STAMPS)/6_cts: $(PNR)/5_place.odb FORCE
	$(call stamp,flow/common.tcl flow/6_cts.tcl $(PNR)/5_place.odb $(SDC),$(NUM_CORES) $(SCHEDULE))
$(STAMPS)/7_repair: $(PNR)/6_cts.odb FORCE
	$(call stamp,flow/common.tcl flow/clock_steps.tcl flow/7_repair.tcl $(PNR)/6_cts.odb $(SDC),$(NUM_CORES))
$(STAMPS)/8_grt: $(PNR)/7_repair.odb FORCE
	$(call stamp,flow/common.tcl flow/8_grt.tcl $(PNR)/7_repair.odb $(SDC),$(NUM_CORES))
$(STAMPS)/9_route: $(PNR)/8_grt.odb FORCE
	$(call stamp,flow/common.tcl flow/9_route.tcl $(PNR)/8_grt.odb $(SDC),$(NUM_CORES))
$(STAMPS)/10_eco: $(PNR)/9_route.odb FORCE
	$(call stamp,flow/common.tcl flow/10_eco.tcl flow/extract.tcl $(PNR)/9_route.odb $(SDC),$(NUM_CORES))
$(STAMPS)/11_final: $(PNR)/10_eco.odb FORCE
	$(call stamp,flow/common.tcl flow/11_final.tcl $(PNR)/10_eco.odb $(SDC),$(NUM_CORES))

$(PNR)/6_cts.odb: $(STAMPS)/6_cts
$(PNR)/7_repair.odb: $(STAMPS)/7_repair
$(PNR)/8_grt.odb: $(STAMPS)/8_grt
$(PNR)/9_route.odb: $(STAMPS)/9_route
$(PNR)/10_eco.odb: $(STAMPS)/10_eco
$(PNR)/11_final.odb: $(STAMPS)/11_final

floorplan: $(PNR)/2_floorplan.odb
macros: $(PNR)/3_macros.odb
pdn: $(PNR)/4_pdn.odb
place: $(PNR)/5_place.odb
cts: $(PNR)/6_cts.odb
repair: $(PNR)/7_repair.odb
grt: $(PNR)/8_grt.odb
route: $(PNR)/9_route.odb
eco: $(PNR)/10_eco.odb
final: $(PNR)/11_final.odb

# GDS
# The kit's KLayout technology is written with LEF paths relative to the DEF's folder, since
# a DEF streamed with paths from elsewhere loses its vias with only a warning. The macros
# have no layout of their own and stay empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR)/11_final.gds: $(PNR)/11_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(PNR)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(PNR)
	$(call timed,gds,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=kittery_ce \
	  -rd in_def=$(PNR)/11_final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(PNR)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(PNR)/11_gds.log 2>&1 || { tail -20 $(PNR)/11_gds.log; exit 1; })

gds: $(PNR)/11_final.gds

# Picture of the routing layers of the GDS
$(PNR)/11_final_gds.png: $(PNR)/11_final.gds scripts/layout_picture.py
	klayout -zz -rd gds=$< -rd png=$@ -r scripts/layout_picture.py > $(PNR)/11_final_gds_png.log 2>&1 \
	  || { tail -5 $(PNR)/11_final_gds_png.log; exit 1; }

picture: $(PNR)/11_final_gds.png

# Routing demand per tile from the global-route guides
$(PNR)/8_grt.congestion.png: $(PNR)/8_grt.odb scripts/congestion_map.tcl
	env ROUTED_DB=$< CONGESTION_CSV=$(PNR)/8_grt.congestion.csv CONGESTION_PNG=$@ PYTHON_EXE=$(PYTHON_EXE) \
	  openroad -exit -no_init scripts/congestion_map.tcl > $(PNR)/8_grt.congestion.log 2>&1

congestion: $(PNR)/8_grt.congestion.png

# Checks
check-floorplan: $(PNR)/5_place.odb
	env FLOORPLAN_DB=$(PNR)/5_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

# A copy of the placed design with one spectrum macro turned to face away from its lane
# must fail the check.
check-floorplan-bad: $(PNR)/5_place.odb
	@mkdir -p $(TESTS)
	env FLOORPLAN_DB=$(PNR)/5_place.odb BAD_DB=$(TESTS)/turned_macro.odb \
	  openroad -exit -no_init tests/cases/turned_macro.tcl > $(TESTS)/turned_macro.log 2>&1
	if env FLOORPLAN_DB=$(TESTS)/turned_macro.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	    > $(TESTS)/check_turned_macro.log 2>&1; then \
	  echo "check_floorplan passed a turned macro"; exit 1; \
	fi
	grep -q "^FAIL  lane 2 spectrum pins face east" $(TESTS)/check_turned_macro.log
	grep "^FAIL" $(TESTS)/check_turned_macro.log | sed 's/^/  bad case, failing as it must: /'
	@echo "check_floorplan failed on the turned macro, as it must"
	env SCAN_DB=$(PNR)/5_place.odb SCAN_CHAINS=$(PNR)/scan_chains.csv BAD_DB=$(TESTS)/bypassed_flop.odb \
	  openroad -exit -no_init tests/cases/bypassed_scan_flop.tcl > $(TESTS)/bypassed_flop.log 2>&1
	if env FLOORPLAN_DB=$(TESTS)/bypassed_flop.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	    > $(TESTS)/check_bypassed_flop.log 2>&1; then \
	  echo "check_floorplan passed a chain with a bypassed flop"; exit 1; \
	fi
	grep -q "^FAIL  every scan flop in a chain (1 outside)" $(TESTS)/check_bypassed_flop.log
	grep "^FAIL" $(TESTS)/check_bypassed_flop.log | sed 's/^/  bad case, failing as it must: /'
	@echo "check_floorplan failed on the bypassed scan flop, as it must"

# Clock and cell targets of the final layout
FINAL_DB ?= $(PNR)/11_final.odb
SPEF_SS ?= $(PNR)/11_final.spef
SPEF_FF ?= $(PNR)/11_final.spef
FLOORPLAN_DB ?= $(PNR)/2_floorplan.odb
UPDATE_SCHEDULE ?= 0
CHECKS := $(BUILD)/checks
CHECK_SDC ?= $(SDC)
SKEW_SCHEDULE ?= constraints/skew_schedule.csv
SCHEDULE_REPORT ?= $(BUILD)/reports/skew_schedule.csv
SINK_REPORT ?= $(BUILD)/reports/clock_sinks.csv
CHECK_ENV := env BUILD_DIR=$(BUILD) SDC_FILE=$(CHECK_SDC) FINAL_DB=$(FINAL_DB) SPEF_SS=$(SPEF_SS) SPEF_FF=$(SPEF_FF) \
  FLOORPLAN_DB=$(FLOORPLAN_DB) SKEW_SCHEDULE=$(SKEW_SCHEDULE) SCHEDULE_REPORT=$(SCHEDULE_REPORT) \
  SINK_REPORT=$(SINK_REPORT) UPDATE_SCHEDULE=0
CHECK_TOOL := openroad -exit -no_init -threads 4

check-clocks: $(FINAL_DB) $(SPEF_SS) $(SPEF_FF)
	$(CHECK_ENV) UPDATE_SCHEDULE=$(UPDATE_SCHEDULE) $(CHECK_TOOL) scripts/check_clocks.tcl

check-cells: $(FINAL_DB) $(FLOORPLAN_DB)
	$(CHECK_ENV) $(CHECK_TOOL) scripts/check_cells.tcl

# A copy of the final layout whose last clock buffers above a west port register and a
# spectrum bank are delay cells must fail the insertion, port and skew targets. The check
# must also fail with no FF parasitics file, with one that holds a single net, and with the
# layout's path given empty or not at all (the script once took either as 1.0's layout).
CHECK_BAD_ENV := $(CHECK_ENV) SCHEDULE_REPORT=$(CHECKS)/skew_schedule.csv SINK_REPORT=$(CHECKS)/clock_sinks.csv
check-clocks-bad: $(FINAL_DB) $(SPEF_SS) $(SPEF_FF)
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) BAD_DB=$(CHECKS)/slow_clock_branch.odb $(CHECK_TOOL) tests/cases/slow_clock_branch.tcl \
	  > $(CHECKS)/slow_clock_branch.log 2>&1
	if $(CHECK_BAD_ENV) FINAL_DB=$(CHECKS)/slow_clock_branch.odb \
	    $(CHECK_TOOL) scripts/check_clocks.tcl > $(CHECKS)/check_slow_clock_branch.log 2>&1; then \
	  echo "check_clocks passed a slow clock branch"; exit 1; \
	fi
	grep -q "^FAIL  clk_core latest sink arrival" $(CHECKS)/check_slow_clock_branch.log
	grep -q "^FAIL  clk_core port registers" $(CHECKS)/check_slow_clock_branch.log
	grep -q "^FAIL  clk_core skew outside the schedule" $(CHECKS)/check_slow_clock_branch.log
	grep "^FAIL" $(CHECKS)/check_slow_clock_branch.log | sed 's/^/  bad case, failing as it must: /'
	if $(CHECK_BAD_ENV) SPEF_FF=$(CHECKS)/no_such.spef \
	    $(CHECK_TOOL) scripts/check_clocks.tcl > $(CHECKS)/check_no_spef.log 2>&1; then \
	  echo "check_clocks passed without FF parasitics"; exit 1; \
	fi
	grep "^FAIL  input .*no_such.spef is missing" $(CHECKS)/check_no_spef.log | sed 's/^/  bad case, failing as it must: /'
	awk '/^\*D_NET/ {nets++} nets < 2' $(SPEF_FF) > $(CHECKS)/one_net.spef
	if $(CHECK_BAD_ENV) SPEF_FF=$(CHECKS)/one_net.spef \
	    $(CHECK_TOOL) scripts/check_clocks.tcl > $(CHECKS)/check_one_net.log 2>&1; then \
	  echo "check_clocks passed with FF parasitics of a single net"; exit 1; \
	fi
	grep "^FAIL  .* clock nets without parasitics at ff" $(CHECKS)/check_one_net.log | sed 's/^/  bad case, failing as it must: /'
	if $(CHECK_BAD_ENV) FINAL_DB= \
	    $(CHECK_TOOL) scripts/check_clocks.tcl > $(CHECKS)/check_empty_db.log 2>&1; then \
	  echo "check_clocks passed with its layout path given empty"; exit 1; \
	fi
	grep "^FAIL  input FINAL_DB is set but empty" $(CHECKS)/check_empty_db.log | sed 's/^/  bad case, failing as it must: /'
	if $(CHECK_BAD_ENV) env -u FINAL_DB \
	    $(CHECK_TOOL) scripts/check_clocks.tcl > $(CHECKS)/check_no_db.log 2>&1; then \
	  echo "check_clocks passed with no layout path given"; exit 1; \
	fi
	grep "^FAIL  input FINAL_DB is not given" $(CHECKS)/check_no_db.log | sed 's/^/  bad case, failing as it must: /'
	@echo "check_clocks failed on the slow clock branch, on missing FF parasitics and on an empty or missing layout path, as it must"

# 1.0's schedule table is released and is not written again: the offsets that the clock
# script achieves on the rebuilt layout (its report in build/reports) must equal the table's,
# every line but the comments. A report with one achieved offset moved by 0.1 ps must fail.
SCHEDULE_REPORT_1_0 ?= $(BUILD)/reports/skew_schedule.csv
check-schedule-1.0:
	diff <(grep -v '^#' constraints/skew_schedule.csv) <(grep -v '^#' $(SCHEDULE_REPORT_1_0))
	@echo "1.0's layout achieves the offsets of its released schedule table"

check-schedule-1.0-bad:
	@mkdir -p $(CHECKS)
	awk -F, -v OFS=, '$$1 == "spectrum_clk" { $$4 = sprintf("%.1f", $$4 - 0.1) } 1' $(SCHEDULE_REPORT_1_0) \
	  > $(CHECKS)/moved_offset.csv
	! cmp -s $(SCHEDULE_REPORT_1_0) $(CHECKS)/moved_offset.csv
	if $(MAKE) --no-print-directory check-schedule-1.0 SCHEDULE_REPORT_1_0=$(CHECKS)/moved_offset.csv \
	    > $(CHECKS)/moved_offset.log 2>&1; then \
	  echo "the schedule comparison passed a moved achieved offset"; exit 1; \
	fi
	grep "^> spectrum_clk," $(CHECKS)/moved_offset.log
	@echo "the schedule comparison failed on the moved achieved offset, as it must"

# Hold buffers ahead of most flops and every second cell in SLVT must fail the cell mix,
# and a floorplan with a fifth of its cells taken out must fail the starting utilization. The
# script must also stop with the layout's path given empty or not at all.
check-cells-bad: $(FINAL_DB) $(FLOORPLAN_DB)
	@mkdir -p $(CHECKS)
	$(CHECK_ENV) BAD_DB=$(CHECKS)/extra_hold_and_slvt.odb $(CHECK_TOOL) tests/cases/extra_hold_and_slvt.tcl \
	  > $(CHECKS)/extra_hold_and_slvt.log 2>&1
	$(CHECK_ENV) BAD_DB=$(CHECKS)/shrunk_netlist.odb $(CHECK_TOOL) tests/cases/shrunk_netlist.tcl > $(CHECKS)/shrunk_netlist.log 2>&1
	if $(CHECK_ENV) FINAL_DB=$(CHECKS)/extra_hold_and_slvt.odb FLOORPLAN_DB=$(CHECKS)/shrunk_netlist.odb \
	    $(CHECK_TOOL) scripts/check_cells.tcl > $(CHECKS)/check_bad_cells.log 2>&1; then \
	  echo "check_cells passed the bad cell mix"; exit 1; \
	fi
	grep -q "^FAIL  hold buffers" $(CHECKS)/check_bad_cells.log
	grep -q "^FAIL  SLVT" $(CHECKS)/check_bad_cells.log
	grep -q "^FAIL  starting utilization" $(CHECKS)/check_bad_cells.log
	grep "^FAIL" $(CHECKS)/check_bad_cells.log | sed 's/^/  bad case, failing as it must: /'
	if $(CHECK_ENV) FINAL_DB= $(CHECK_TOOL) scripts/check_cells.tcl > $(CHECKS)/check_cells_empty_db.log 2>&1; then \
	  echo "check_cells passed with its layout path given empty"; exit 1; \
	fi
	grep "^FAIL  input FINAL_DB is set but empty" $(CHECKS)/check_cells_empty_db.log | sed 's/^/  bad case, failing as it must: /'
	if $(CHECK_ENV) env -u FINAL_DB $(CHECK_TOOL) scripts/check_cells.tcl > $(CHECKS)/check_cells_no_db.log 2>&1; then \
	  echo "check_cells passed with no layout path given"; exit 1; \
	fi
	grep "^FAIL  input FINAL_DB is not given" $(CHECKS)/check_cells_no_db.log | sed 's/^/  bad case, failing as it must: /'
	@echo "check_cells failed on the extra hold buffers, the SLVT cells, the shrunk netlist and an empty or missing layout path, as it must"

# Scan shift simulation
SCAN_DB ?= $(PNR)/11_final.odb
SCAN_NETLIST ?= $(PNR)/11_final.v
SCAN_CHAINS ?= $(PNR)/scan_chains.csv
SCAN_SIM := $(BUILD)/scan_sim

$(PNR)/scan_chains.csv: $(PNR)/5_place.odb
$(PNR)/11_final.v $(PNR)/11_final.spef: $(PNR)/11_final.odb

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(call timed,scan_sim,tclsh scripts/scan_shift/scan_shift.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM)/good)

# A netlist of the final database with one flop of chain 3 bypassed must fail the simulation
# on that chain alone.
scan-sim-bad: $(SCAN_DB) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_SIM)/bad
	env SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) BAD_NETLIST=$(SCAN_SIM)/bad/bypassed.v \
	  openroad -exit -no_init tests/cases/bypassed_scan_flop.tcl > $(SCAN_SIM)/bad/bypassed.log 2>&1
	if tclsh scripts/scan_shift/scan_shift.tcl $(SCAN_SIM)/bad/bypassed.v $(SCAN_CHAINS) $(SCAN_SIM)/bad \
	    > $(SCAN_SIM)/bad/scan_shift.log 2>&1; then \
	  echo "scan_shift passed a bypassed flop"; exit 1; \
	fi
	length=$$(grep -c "^3," $(SCAN_CHAINS)); \
	  grep -q "^FAIL  chain 3  clk_core  table $$length flops, stream shows $$((length - 1))," $(SCAN_SIM)/bad/scan_shift.log
	test $$(grep -c "^PASS  chain" $(SCAN_SIM)/bad/scan_shift.log) -eq 9
	grep "^FAIL" $(SCAN_SIM)/bad/scan_shift.log | sed 's/^/  bad case, failing as it must: /'
	@echo "scan_shift failed on the bypassed flop, as it must"

# Proof of u_phase's adder tree and accumulator, RTL against the synthesized netlist, by
# induction. It stood in for the sign-off's rtl check while that item was open (closure runs E
# and F), and proves acc_re[0..4] and acc_im[0..4], whose compare points the check rests on
# random cycles. The sign-off command's equiv check carries the synthesized netlist to the layout.
PHASE_EQUIV := $(CHECKS)/phase_equiv
PHASE_EQUIV_RUN := PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/phase_equiv/phase_equiv.py \
  --design design.json --netlist $(SYNTH)/kittery_ce.v
check-phase-equiv: $(SYNTH)/kittery_ce.v
	@mkdir -p $(PHASE_EQUIV)
	$(PHASE_EQUIV_RUN) --out $(PHASE_EQUIV)/good > $(PHASE_EQUIV)/good.log 2>&1; status=$$?; \
	  cat $(PHASE_EQUIV)/good.log; exit $$status

# The same with total_re[19] of the synthesized netlist fed from the sum's bit 18 must fail on
# total_re alone.
check-phase-equiv-bad: $(SYNTH)/kittery_ce.v
	@mkdir -p $(PHASE_EQUIV)
	if $(PHASE_EQUIV_RUN) --bad --out $(PHASE_EQUIV)/bad > $(PHASE_EQUIV)/bad.log 2>&1; then \
	  echo "phase_equiv passed a rewired flip-flop"; exit 1; \
	fi
	grep -qx "FAIL  1 pairs in the compared registers' fan-in not proved: .st.total_re_gold" $(PHASE_EQUIV)/bad.log
	grep "^FAIL" $(PHASE_EQUIV)/bad.log | sed 's/^/  bad case, failing as it must: /'
	@echo "phase_equiv failed on the rewired flip-flop, as it must"

early: $(PNR)/5_place.odb
	signoff run $(CONFIG) --early $(PNR)/5_place.odb

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# Full sign-off
# make signoff is release 2.0's release run: 2.0 from synthesis to GDS and its views, its own
# checks with their bad cases, the metal-only trial, and 2.0's sign-off run with --record, in
# rounds so that no sign-off run shares the machine with a detailed router (flow2/flow2.mk).
#
# make release-run-1.2 is release run 1.2's make: it rebuilds release 1.0 to GDS and its
# hand-off views, release 1.1's ECO on 1.0's final layout (eco/eco.mk) and release 1.2's ECO
# on 1.1's (grade/grade.mk), and signs off 1.2: the sign-off command with --record, and the
# project's own checks with their bad cases. The three releases' sign-off runs in one make
# would take about five hours, so 1.0 and 1.1 are not signed off here. Their final databases
# and netlists must instead equal those of release run 1.1 (check-releases), and make
# signoff-1.0 and signoff-1.1 keep their sign-off runs. The work runs in four rounds, so
# that no sign-off run shares the machine with a detailed router: 1.0's build; 1.1's build
# beside 1.0's own checks; 1.2's build beside 1.1's own checks; 1.2's sign-off run beside
# 1.2's own checks. Each round's wall time and the machine's peak memory go to
# build/logs/rounds.txt. Every part runs even when another fails, and the target fails if
# any did. The two lines share no database, and together they take longer than a session.
OWN_CHECKS := check-floorplan check-floorplan-bad scan-sim scan-sim-bad check-clocks check-schedule-1.0 \
  check-schedule-1.0-bad check-clocks-bad check-cells check-cells-bad check-phase-equiv check-phase-equiv-bad
LOGS := $(BUILD)/logs
FAILED := $(LOGS)/failed.txt
ROUND := scripts/round.sh
RELEASE_1_0 := $(PNR)/11_final.gds $(PNR)/11_final_gds.png $(PNR)/8_grt.congestion.png views

.PHONY: own-checks signoff-1.0 signoff-1.1 signoff-1.2 check-schedule-1.0 check-schedule-1.0-bad release-run-1.2 \
  signoff-round-1 signoff-round-2 signoff-round-3 signoff-round-4
release-run-1.2:
	@mkdir -p $(LOGS)
	@rm -f $(FAILED) $(LOGS)/rounds.txt
	@touch $(FAILED)
	-@$(ROUND) "1: 1.0 build" $(LOGS)/rounds.txt $(MAKE) --no-print-directory signoff-round-1
	-@$(ROUND) "2: 1.1 build, 1.0 checks" $(LOGS)/rounds.txt $(MAKE) --no-print-directory signoff-round-2
	-@$(ROUND) "3: 1.2 build, 1.1 checks" $(LOGS)/rounds.txt $(MAKE) --no-print-directory signoff-round-3
	-@$(ROUND) "4: 1.2 sign-off and checks" $(LOGS)/rounds.txt $(MAKE) --no-print-directory signoff-round-4
	@cat $(LOGS)/rounds.txt
	@if [ -s $(FAILED) ]; then echo "Failed:$$(tr '\n' ' ' < $(FAILED))"; exit 1; fi
	@echo "Release 1.2: sign-off and the project's own checks passed; releases 1.0 and 1.1 rebuilt as released"

signoff-round-1:
	$(MAKE) --no-print-directory $(RELEASE_1_0) || echo " 1.0:build" >> $(FAILED)

signoff-round-2:
	$(MAKE) --no-print-directory own-checks > $(LOGS)/own-checks-1.0.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory -j2 eco-build || echo " 1.1:build" >> $(FAILED); \
	wait $$checks || echo " 1.0:checks" >> $(FAILED); \
	cat $(LOGS)/own-checks-1.0.log

signoff-round-3:
	$(MAKE) --no-print-directory eco-checks > $(LOGS)/own-checks-1.1.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory -j2 grade-build || echo " 1.2:build" >> $(FAILED); \
	wait $$checks || echo " 1.1:checks" >> $(FAILED); \
	cat $(LOGS)/own-checks-1.1.log; \
	$(MAKE) --no-print-directory check-releases || echo " check-releases" >> $(FAILED); \
	$(MAKE) --no-print-directory check-releases-bad || echo " check-releases-bad" >> $(FAILED)

signoff-round-4:
	$(MAKE) --no-print-directory grade-checks > $(LOGS)/own-checks-1.2.log 2>&1 & checks=$$!; \
	signoff run $(GRADE_CONFIG) --record || echo " 1.2:signoff" >> $(FAILED); \
	wait $$checks || echo " 1.2:checks" >> $(FAILED); \
	cat $(LOGS)/own-checks-1.2.log

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Failed on 1.0:$$failed"; exit 1; fi; \
	echo "1.0: the project's own checks passed"

# Each release alone
signoff-1.0: $(PNR)/11_final.gds $(PNR)/11_final_gds.png $(PNR)/8_grt.congestion.png views
	@failed=""; \
	signoff run $(CONFIG) --record || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "Failed on 1.0:$$failed"; exit 1; fi; \
	echo "1.0: sign-off and the project's own checks passed"

signoff-1.1: $(PNR)/11_final.odb
	@failed=""; \
	$(MAKE) --no-print-directory -j2 eco-build || failed="$$failed build"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed checks"; \
	signoff run $(ECO_CONFIG) --record || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "Failed on 1.1:$$failed"; exit 1; fi; \
	echo "1.1: sign-off and the project's own checks passed"

signoff-1.2: $(ECO_PNR)/13_final.odb
	@failed=""; \
	$(MAKE) --no-print-directory -j2 grade-build || failed="$$failed build"; \
	$(MAKE) --no-print-directory grade-checks || failed="$$failed checks"; \
	signoff run $(GRADE_CONFIG) --record || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "Failed on 1.2:$$failed"; exit 1; fi; \
	echo "1.2: sign-off and the project's own checks passed"

ci:
	.ci/run

include flow/views.mk
include flow/lanes.mk
include eco/eco.mk
include grade/grade.mk
include flow2/flow2.mk
include flow2/spares.mk
include flow2/views.mk
include flow2/trial.mk
