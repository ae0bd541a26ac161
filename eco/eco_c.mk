# Revision C: the 1.20 GHz speed grade (833 ps), by timing ECO on revision B's routed database. Its rounds are
# scripts of their own that start from the database before them. Round 1 swaps Vt alone and writes 7_eco directly;
# a round that moved pins would need the base's post-route route (flow/eco_route.py) in its own folder.
ECO_C := build/eco_c
ECO_C_ROUNDS := 1
ECO_C_FINAL := $(ECO_C)/round$(lastword $(ECO_C_ROUNDS))/7_eco
ECO_C_TIME = /usr/bin/time -a -o $(ECO_C)/stage_times.txt -f "%C | %e s | %M kB"

.PHONY: c-picture c-rounds c-gds signoff-c c-checks c-check-held c-check-held-fault c-check-vt-mix \
	c-check-clock-slew c-check-scan-shift c-check-utilization

# revision B's database timed at 833 ps by path class, with the reach of Vt swaps on each class
c-picture: $(ECO_C)/picture_833.txt

$(ECO_C)/picture_833.txt: $(ECO_FINAL).odb $(ECO_FINAL).spef scripts/raised_clock.tcl constraints/func_833.sdc \
		$(TIMING_SETUP)
	@mkdir -p $(ECO_C)
	ODB=$(ECO_FINAL).odb SPEF=$(ECO_FINAL).spef SDC=constraints/func_833.sdc OUT=$@.new \
		$(ECO_C_TIME) $(OPENROAD) -log $(ECO_C)/picture_833.log scripts/raised_clock.tcl
	mv $@.new $@

c-rounds: $(ECO_C_FINAL).odb $(ECO_C_FINAL)_timing.rpt
c-gds: $(ECO_C_FINAL).gds

$(ECO_C)/round1/edit.stamp: eco/c_round1.tcl eco/c_common.tcl eco/common.tcl $(TIMING_SETUP) constraints/func_833.sdc \
		$(ECO_FINAL).odb $(ECO_FINAL).spef FORCE
	$(stamp_spef)

# Vt swaps alone, which leave every wire as it is
$(ECO_C)/round1/7_eco.odb $(ECO_C)/round1/7_eco.def $(ECO_C)/round1/7_eco.v: $(ECO_C)/round1/edit.stamp
	$(ECO_C_TIME) $(OPENROAD) -log $(ECO_C)/round1/round.log eco/c_round1.tcl

$(ECO_C)/round%/7_eco_timing.rpt $(ECO_C)/round%/7_eco.spef: $(ECO_C)/round%/7_eco.odb eco/c_report.tcl \
		flow/clock_report.tcl
	ROUND=$* $(ECO_C_TIME) $(OPENROAD) -log $(ECO_C)/round$*/report.log eco/c_report.tcl

$(ECO_C)/round%/klayout.lyt: $(KIT)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(ECO_C)/round$*

$(ECO_C)/round%/7_eco.gds: $(ECO_C)/round%/7_eco.def $(ECO_C)/round%/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(ECO_C_TIME) klayout -zz -rd design_name=fde -rd in_def=$< \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(ECO_C)/round$*/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(ECO_C)/round$*/gds.log 2>&1 \
		|| { tail -20 $(ECO_C)/round$*/gds.log; exit 1; }
	! grep -E "Macro not found in LEF|Cannot determine routing layers" $(ECO_C)/round$*/gds.log

# own checks of revision C
C_CHECKS := c-check-held c-check-vt-mix c-check-clock-slew c-check-scan-shift c-check-utilization
c-checks: $(C_CHECKS)

# macros and the supply grid as in the base, and instances touched by B's and C's rounds together within 4%
c-check-held: $(FINAL).odb $(ECO_C_FINAL).odb
	$(OPENROAD_PYTHON) eco/check_held.py $(FINAL).odb $(ECO_C_FINAL).odb

c-check-held-fault: $(FINAL).odb $(ECO_C_FINAL).odb
	$(OPENROAD_PYTHON) tests/eco/damage_held.py $(ECO_C_FINAL).odb $(ECO_C)/damaged.odb
	! $(OPENROAD_PYTHON) eco/check_held.py $(FINAL).odb $(ECO_C)/damaged.odb

c-check-vt-mix: $(ECO_C_FINAL).odb
	$(OPENROAD_PYTHON) scripts/vt_mix.py $(ECO_C_FINAL).odb

c-check-clock-slew: $(ECO_C_FINAL).odb
	status=0; for mode in func_833 shift; do MODE=$$mode ODB=$(ECO_C_FINAL).odb SLEW_OUT=$(ECO_C)/checks/clock_slew \
		$(OPENROAD) scripts/clock_slew.tcl || status=1; done; exit $$status

c-check-scan-shift: $(ECO_C_FINAL).v
	sh scripts/scan_shift_sim.sh $(CURDIR)/$(ECO_C_FINAL).v $(CURDIR)/$(FLOW)/scan_chains.txt $(CURDIR)/$(ECO_C)/checks/scan

c-check-utilization: $(ECO_C_FINAL).odb
	$(OPENROAD_PYTHON) scripts/utilization.py routed $(ECO_C_FINAL).odb

# revision C's sign-off configuration, its own checks and its views
signoff-c: $(ECO_C_FINAL).gds $(ECO_C_FINAL)_timing.rpt
	signoff run signoff/fde_c.toml -j 7; echo $$? > $(ECO_C)/signoff.status
	$(MAKE) -k c-checks check-views-c; echo $$? > $(ECO_C)/c_checks.status
	test "$$(cat $(ECO_C)/signoff.status) $$(cat $(ECO_C)/c_checks.status)" = "0 0"
