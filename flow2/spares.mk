# Spare cells and the floorplan check of release 2.0

R2_SPARE_MAP := $(R2_PNR)/spares.csv
R2_SPARE_TESTS := $(R2_CHECKS)/spares
R2_FLOORPLAN_TESTS := $(R2_CHECKS)/check_floorplan
R2_SPARE_CENSUS = env SPARE_DB=$(R2_PNR)/5_place.odb SPARE_MAP=$(R2_SPARE_MAP) \
  SPARE_CENSUS=$(R2_PNR)/5_place.spares.txt SCAN_CHAINS=$(R2_PNR)/scan_chains.csv \
  $(CHECK_TOOL) scripts/spare_census.tcl

.PHONY: r2-spare-census r2-spare-census-final r2-spare-census-bad r2-check-floorplan r2-check-floorplan-bad

# Census at insertion
# The map of the inserted spares is what later stages are held to, so it is kept only when
# the census passes.
r2-spare-census: $(R2_PNR)/5_place.odb
	$(R2_SPARE_CENSUS) || { rm -f $(R2_SPARE_MAP); exit 1; }

$(R2_SPARE_MAP): $(R2_PNR)/5_place.odb
	$(R2_SPARE_CENSUS) > $(R2_PNR)/5_place.spares.log 2>&1 || { cat $(R2_PNR)/5_place.spares.log; exit 1; }

# Census of the final layout against the insertion map
r2-spare-census-final: $(R2_PNR)/11_final.odb $(R2_SPARE_MAP)
	@mkdir -p $(R2)/reports
	env SPARE_DB=$(R2_PNR)/11_final.odb SPARE_START_MAP=$(R2_SPARE_MAP) SPARE_MAP=$(R2)/reports/spares_final.csv \
	  SPARE_CENSUS=$(R2)/reports/spares_final.txt SCAN_CHAINS=$(R2_PNR)/scan_chains.csv \
	  $(CHECK_TOOL) scripts/spare_census.tcl

# A copy of the placed design with four groups damaged must fail the census on each
# damage, read at insertion against the good map and a chain table that lists the stitched
# flop. The census must also fail with its database given empty or not at all.
r2-spare-census-bad: $(R2_PNR)/5_place.odb $(R2_SPARE_MAP)
	@mkdir -p $(R2_SPARE_TESTS)
	env SPARE_DB=$(R2_PNR)/5_place.odb SCAN_CHAINS=$(R2_PNR)/scan_chains.csv BAD_DB=$(R2_SPARE_TESTS)/damaged.odb \
	  BAD_CHAINS=$(R2_SPARE_TESTS)/damaged_chains.csv $(CHECK_TOOL) tests/cases/spare_damage.tcl \
	  > $(R2_SPARE_TESTS)/spare_damage.log 2>&1
	if env SPARE_DB=$(R2_SPARE_TESTS)/damaged.odb SPARE_STAGE=insertion SPARE_START_MAP=$(R2_SPARE_MAP) \
	    SCAN_CHAINS=$(R2_SPARE_TESTS)/damaged_chains.csv SPARE_MAP=$(R2_SPARE_TESTS)/damaged.csv \
	    SPARE_CENSUS=$(R2_SPARE_TESTS)/damaged.txt $(CHECK_TOOL) scripts/spare_census.tcl \
	    > $(R2_SPARE_TESTS)/census_damaged.log 2>&1; then \
	  echo "spare_census passed a set of damaged spares"; exit 1; \
	fi
	grep -q "^FAIL  every spare group holds the mix of 18 cells in one region (1 off): .*lacks inv1" \
	  $(R2_SPARE_TESTS)/census_damaged.log
	grep -q "^FAIL  every spare FIRM (1 not): .*_nand0 PLACED" $(R2_SPARE_TESTS)/census_damaged.log
	grep -q "^FAIL  every spare output unloaded (2 loaded): .*_buf0/Y, .*_ff0/QN" $(R2_SPARE_TESTS)/census_damaged.log
	grep -q "^FAIL  every spare input on its own group's tie nets (3 not): .*_inv0/A on .*_buf0_y" \
	  $(R2_SPARE_TESTS)/census_damaged.log
	grep -q "^FAIL  no tie net leaves its group (2 loads outside): .*_lo reaches .*_inv0/A" \
	  $(R2_SPARE_TESTS)/census_damaged.log
	grep -q "^FAIL  every spare flop's D, SI and SE on its tie-low net (2 not)" $(R2_SPARE_TESTS)/census_damaged.log
	grep -q "^FAIL  no spare flop in the chains of damaged_chains.csv (1 listed)" $(R2_SPARE_TESTS)/census_damaged.log
	grep -q "^FAIL  spares as in spares.csv: 1 removed, 0 added, 0 resized, 1 moved, 1 retied" \
	  $(R2_SPARE_TESTS)/census_damaged.log
	grep "^FAIL" $(R2_SPARE_TESTS)/census_damaged.log | sed 's/^/  bad case, failing as it must: /'
	if env SPARE_DB= SPARE_MAP=$(R2_SPARE_TESTS)/empty.csv SPARE_CENSUS=$(R2_SPARE_TESTS)/empty.txt \
	    $(CHECK_TOOL) scripts/spare_census.tcl > $(R2_SPARE_TESTS)/census_empty_db.log 2>&1; then \
	  echo "spare_census passed with its database path given empty"; exit 1; \
	fi
	grep "^FAIL  input SPARE_DB is set but empty" $(R2_SPARE_TESTS)/census_empty_db.log | sed 's/^/  bad case, failing as it must: /'
	if env -u SPARE_DB SPARE_MAP=$(R2_SPARE_TESTS)/none.csv SPARE_CENSUS=$(R2_SPARE_TESTS)/none.txt \
	    $(CHECK_TOOL) scripts/spare_census.tcl > $(R2_SPARE_TESTS)/census_no_db.log 2>&1; then \
	  echo "spare_census passed without a database"; exit 1; \
	fi
	grep "^FAIL  input SPARE_DB is not given" $(R2_SPARE_TESTS)/census_no_db.log | sed 's/^/  bad case, failing as it must: /'
	@echo "spare_census failed on the damaged spares and on a missing database, as it must"

# Floorplan and scan check, with the spare flops kept out of the chains
r2-check-floorplan: $(R2_PNR)/5_place.odb $(R2_SPARE_MAP)
	env FLOORPLAN_DB=$(R2_PNR)/5_place.odb SPARE_MAP=$(R2_SPARE_MAP) $(CHECK_TOOL) scripts/check_floorplan.tcl

# 1.0's two bad cases on 2.0's placed design, and a spare flop stitched into chain 3, must
# each fail the check. So must a database path given empty or not at all.
R2_FLOORPLAN_CHECK = env SPARE_MAP=$(R2_SPARE_MAP) $(CHECK_TOOL) scripts/check_floorplan.tcl
r2-check-floorplan-bad: $(R2_PNR)/5_place.odb $(R2_SPARE_MAP)
	@mkdir -p $(R2_FLOORPLAN_TESTS)
	env FLOORPLAN_DB=$(R2_PNR)/5_place.odb BAD_DB=$(R2_FLOORPLAN_TESTS)/turned_macro.odb \
	  $(CHECK_TOOL) tests/cases/turned_macro.tcl > $(R2_FLOORPLAN_TESTS)/turned_macro.log 2>&1
	if env FLOORPLAN_DB=$(R2_FLOORPLAN_TESTS)/turned_macro.odb $(R2_FLOORPLAN_CHECK) \
	    > $(R2_FLOORPLAN_TESTS)/check_turned_macro.log 2>&1; then \
	  echo "check_floorplan passed a turned macro"; exit 1; \
	fi
	grep -q "^FAIL  lane 2 spectrum pins face east" $(R2_FLOORPLAN_TESTS)/check_turned_macro.log
	grep "^FAIL" $(R2_FLOORPLAN_TESTS)/check_turned_macro.log | sed 's/^/  bad case, failing as it must: /'
	@echo "check_floorplan failed on the turned macro, as it must"
	env SCAN_DB=$(R2_PNR)/5_place.odb SCAN_CHAINS=$(R2_PNR)/scan_chains.csv BAD_DB=$(R2_FLOORPLAN_TESTS)/bypassed_flop.odb \
	  $(CHECK_TOOL) tests/cases/bypassed_scan_flop.tcl > $(R2_FLOORPLAN_TESTS)/bypassed_flop.log 2>&1
	if env FLOORPLAN_DB=$(R2_FLOORPLAN_TESTS)/bypassed_flop.odb $(R2_FLOORPLAN_CHECK) \
	    > $(R2_FLOORPLAN_TESTS)/check_bypassed_flop.log 2>&1; then \
	  echo "check_floorplan passed a chain with a bypassed flop"; exit 1; \
	fi
	grep -q "^FAIL  every scan flop in a chain (1 outside)" $(R2_FLOORPLAN_TESTS)/check_bypassed_flop.log
	grep "^FAIL" $(R2_FLOORPLAN_TESTS)/check_bypassed_flop.log | sed 's/^/  bad case, failing as it must: /'
	@echo "check_floorplan failed on the bypassed scan flop, as it must"
	env SCAN_DB=$(R2_PNR)/5_place.odb SCAN_CHAINS=$(R2_PNR)/scan_chains.csv BAD_DB=$(R2_FLOORPLAN_TESTS)/stitched_spare.odb \
	  $(CHECK_TOOL) tests/cases/stitched_spare.tcl > $(R2_FLOORPLAN_TESTS)/stitched_spare.log 2>&1
	if env FLOORPLAN_DB=$(R2_FLOORPLAN_TESTS)/stitched_spare.odb $(R2_FLOORPLAN_CHECK) \
	    > $(R2_FLOORPLAN_TESTS)/check_stitched_spare.log 2>&1; then \
	  echo "check_floorplan passed a spare flop in a chain"; exit 1; \
	fi
	grep -q "^FAIL  no spare flop in a chain (1 in chains)" $(R2_FLOORPLAN_TESTS)/check_stitched_spare.log
	grep "^FAIL" $(R2_FLOORPLAN_TESTS)/check_stitched_spare.log | sed 's/^/  bad case, failing as it must: /'
	@echo "check_floorplan failed on the stitched spare flop, as it must"
	if env FLOORPLAN_DB= $(R2_FLOORPLAN_CHECK) > $(R2_FLOORPLAN_TESTS)/check_empty_db.log 2>&1; then \
	  echo "check_floorplan passed with its database path given empty"; exit 1; \
	fi
	grep "^FAIL  input FLOORPLAN_DB is set but empty" $(R2_FLOORPLAN_TESTS)/check_empty_db.log | sed 's/^/  bad case, failing as it must: /'
	if env -u FLOORPLAN_DB $(R2_FLOORPLAN_CHECK) > $(R2_FLOORPLAN_TESTS)/check_no_db.log 2>&1; then \
	  echo "check_floorplan passed without a database"; exit 1; \
	fi
	grep "^FAIL  input FLOORPLAN_DB is not given" $(R2_FLOORPLAN_TESTS)/check_no_db.log | sed 's/^/  bad case, failing as it must: /'
	@echo "check_floorplan failed without a database, as it must"
