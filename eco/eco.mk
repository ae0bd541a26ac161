# Timing ECO for the raised clock (877 ps) on the frozen base's routed database. Each round is a script of its
# own that starts from the database before it. Round 1 swaps Vt alone and routes nothing; a round that moved pins
# would need the base's post-route route and closing swaps in its own folder.
ECO := build/eco
ECO_ROUNDS := 1
ECO_FINAL := $(ECO)/round$(lastword $(ECO_ROUNDS))/7_eco
ECO_TIME = /usr/bin/time -a -o $(ECO)/stage_times.txt -f "%C | %e s | %M kB"

.PHONY: eco-rounds eco-gds signoff-eco eco-checks check-held check-held-fault eco-check-vt-mix \
	eco-check-clock-slew eco-check-scan-shift eco-check-utilization

eco-rounds: $(ECO_FINAL).odb $(ECO_FINAL)_timing.rpt
eco-gds: $(ECO_FINAL).gds

# The rounds' content stamps leave out each SPEF's date line: extraction writes the time into it, so a report
# written again (its rule goes by file dates, and a fresh checkout dates every script anew) would otherwise redo
# every round after it with the same result.
define stamp_spef
@mkdir -p $(@D)
@(for f in $(filter-out FORCE,$^); do case $$f in *.spef) grep -av '^\*DATE ' $$f;; *) cat $$f;; esac; done; \
	echo "$(STAMP_SETTINGS)") | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO)/round1/edit.stamp: eco/round1.tcl eco/common.tcl $(TIMING_SETUP) constraints/func_877.sdc \
		$(FINAL).odb $(FINAL).spef FORCE
	$(stamp_spef)

# Vt swaps alone, which leave every wire as it is
$(ECO)/round1/7_eco.odb $(ECO)/round1/7_eco.def $(ECO)/round1/7_eco.v: $(ECO)/round1/edit.stamp
	$(ECO_TIME) $(OPENROAD) -log $(ECO)/round1/round.log eco/round1.tcl

$(ECO)/round%/7_eco_timing.rpt $(ECO)/round%/7_eco.spef: $(ECO)/round%/7_eco.odb eco/report.tcl flow/clock_report.tcl
	ROUND=$* $(ECO_TIME) $(OPENROAD) -log $(ECO)/round$*/report.log eco/report.tcl

# The technology file gives the LEFs relative to the folder of the DEF, so each round has its own; with the base's,
# the stream lost every via and cell layout with warnings only.
$(ECO)/round%/klayout.lyt: $(KIT)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(ECO)/round$*

$(ECO)/round%/7_eco.gds: $(ECO)/round%/7_eco.def $(ECO)/round%/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(ECO_TIME) klayout -zz -rd design_name=fde -rd in_def=$< \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(ECO)/round$*/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/round$*/gds.log 2>&1 \
		|| { tail -20 $(ECO)/round$*/gds.log; exit 1; }
	! grep -E "Macro not found in LEF|Cannot determine routing layers" $(ECO)/round$*/gds.log

# own checks of the ECO revision
ECO_CHECKS := check-held eco-check-vt-mix eco-check-clock-slew eco-check-scan-shift eco-check-utilization
eco-checks: $(ECO_CHECKS)

# macros and the supply grid as in the base, and instances touched across all rounds within 4%
check-held: $(FINAL).odb $(ECO_FINAL).odb
	$(OPENROAD_PYTHON) eco/check_held.py $(FINAL).odb $(ECO_FINAL).odb

# the same check on a copy with one macro moved and one strap removed, which must fail
check-held-fault: $(FINAL).odb $(ECO_FINAL).odb
	$(OPENROAD_PYTHON) tests/eco/damage_held.py $(ECO_FINAL).odb $(ECO)/damaged.odb
	! $(OPENROAD_PYTHON) eco/check_held.py $(FINAL).odb $(ECO)/damaged.odb

eco-check-vt-mix: $(ECO_FINAL).odb
	$(OPENROAD_PYTHON) scripts/vt_mix.py $(ECO_FINAL).odb

# each revision's checks write to a folder of their own, since make signoff runs them side by side
eco-check-clock-slew: $(ECO_FINAL).odb
	status=0; for mode in func_877 shift; do MODE=$$mode ODB=$(ECO_FINAL).odb SLEW_OUT=$(ECO)/checks/clock_slew \
		$(OPENROAD) scripts/clock_slew.tcl || status=1; done; exit $$status

eco-check-scan-shift: $(ECO_FINAL).v
	sh scripts/scan_shift_sim.sh $(CURDIR)/$(ECO_FINAL).v $(CURDIR)/$(FLOW)/scan_chains.txt $(CURDIR)/$(ECO)/checks/scan

eco-check-utilization: $(ECO_FINAL).odb
	$(OPENROAD_PYTHON) scripts/utilization.py routed $(ECO_FINAL).odb

# the ECO revision's sign-off configuration, its own checks and both revisions' views
signoff-eco: $(ECO_FINAL).gds $(ECO_FINAL)_timing.rpt
	signoff run signoff/fde_eco.toml -j 8; echo $$? > $(ECO)/signoff.status
	$(MAKE) -k eco-checks check-views-base check-views-eco; echo $$? > $(ECO)/eco_checks.status
	test "$$(cat $(ECO)/signoff.status) $$(cat $(ECO)/eco_checks.status)" = "0 0"
