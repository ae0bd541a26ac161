KIT := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
CELL_LEFS := $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(KIT)/lef/$(macro).lef)

.PHONY: scan cts clock_nets global_route route eco gds picture check-backend

scan: $(FLOW)/5_1_scan.odb
cts: $(FLOW)/5_cts.odb $(FLOW)/cts_clock_slew.txt
clock_nets: $(FLOW)/5_2_clock.odb
global_route: $(FLOW)/6_1_grt.odb
route: $(FLOW)/6_final.odb $(FLOW)/6_final_timing.rpt
eco: $(FLOW)/7_eco.odb $(FLOW)/7_eco_timing.rpt
gds: $(FINAL).gds
picture: runs/fde_layout.png

$(FLOW)/scan.stamp: flow/scan_stitch.py $(FLOW)/4_place.odb FORCE
	$(stamp)

$(FLOW)/5_1_scan.odb $(FLOW)/scan_chains.txt: $(FLOW)/scan.stamp
	$(STAGE_TIME) $(OPENROAD_PYTHON) -log $(FLOW)/scan.log flow/scan_stitch.py

$(FLOW)/cts.stamp: flow/cts.tcl flow/clock_report.tcl $(TIMING_SETUP) $(FLOW)/5_1_scan.odb FORCE
	$(stamp)

$(FLOW)/5_cts.odb: $(FLOW)/cts.stamp
	$(STAGE_TIME) $(OPENROAD) -log $(FLOW)/cts.log flow/cts.tcl

# The slew check has a target of its own, so that a tree over the limit fails make cts but stays on disk to be
# read.
$(FLOW)/cts_clock_slew.txt: $(FLOW)/5_cts.odb scripts/clock_slew.tcl
	for mode in func shift; do MODE=$$mode ODB=$< $(OPENROAD) scripts/clock_slew.tcl || exit 1; done
	cat build/scripts/clock_slew/func.txt build/scripts/clock_slew/shift.txt > $@

$(FLOW)/clock_nets.stamp: flow/clock_nets.tcl $(TIMING_SETUP) $(FLOW)/5_cts.odb FORCE
	$(stamp)

$(FLOW)/5_2_clock.odb: $(FLOW)/clock_nets.stamp
	$(STAGE_TIME) $(OPENROAD) -log $(FLOW)/clock_nets.log flow/clock_nets.tcl
	SECOND_PASS=1 $(STAGE_TIME) $(OPENROAD) -log $(FLOW)/clock_nets_2.log flow/clock_nets.tcl

$(FLOW)/grt.stamp: flow/global_route.tcl flow/clock_report.tcl $(TIMING_SETUP) $(FLOW)/5_2_clock.odb FORCE
	$(stamp)

$(FLOW)/6_1_grt.odb: $(FLOW)/grt.stamp
	$(STAGE_TIME) $(OPENROAD) -log $(FLOW)/global_route.log flow/global_route.tcl

$(FLOW)/route.stamp: flow/detail_route.tcl $(FLOW)/6_1_grt.odb FORCE
	$(stamp)

$(FLOW)/6_route.odb: $(FLOW)/route.stamp
	$(STAGE_TIME) $(OPENROAD) -log $(FLOW)/detail_route.log flow/detail_route.tcl

$(FLOW)/fill.stamp: flow/fill.tcl $(FLOW)/6_route.odb FORCE
	$(stamp)

$(FLOW)/6_final.odb $(FLOW)/6_final.def $(FLOW)/6_final.v: $(FLOW)/fill.stamp
	$(STAGE_TIME) $(OPENROAD) -log $(FLOW)/fill.log flow/fill.tcl

# timing and clocks on extracted parasitics, kept apart from the stage so that a failed report leaves the database
$(FLOW)/%_timing.rpt: $(FLOW)/%.odb flow/final_report.tcl flow/clock_report.tcl
	STAGE=$* $(STAGE_TIME) $(OPENROAD) -log $(FLOW)/$*_report.log flow/final_report.tcl

# The last violations are repaired on the routed database with extracted parasitics (eco.tcl), the block is then
# routed again in full from its route guides, the edits' new guides included (eco_route.py), and closing Vt swaps
# on that routed database meet the margins (vt_close.tcl).
$(FLOW)/eco.stamp: flow/eco.tcl flow/clock_report.tcl $(TIMING_SETUP) $(FLOW)/6_final.odb $(FLOW)/6_final.spef FORCE
	$(stamp)

$(FLOW)/7_1_eco.odb: $(FLOW)/eco.stamp
	$(STAGE_TIME) $(OPENROAD) -log $(FLOW)/eco.log flow/eco.tcl

$(FLOW)/eco_route.stamp: flow/eco_route.py $(FLOW)/7_1_eco.odb FORCE
	$(stamp)

# one detailed route of every net, which fails on any violation or unrouted net left, then fill
$(FLOW)/7_2_route.odb: $(FLOW)/eco_route.stamp
	$(STAGE_TIME) $(OPENROAD_PYTHON) -log $(FLOW)/eco_route.log flow/eco_route.py

# Closing swaps on the routed database, timed on its extracted parasitics (7_2_route.spef): Vt swaps alone, which
# keep every wire, so their slack is the final database's.
$(FLOW)/vt_close.stamp: flow/vt_close.tcl eco/common.tcl $(TIMING_SETUP) $(FLOW)/7_2_route.odb \
		$(FLOW)/7_2_route.spef FORCE
	$(stamp)

$(FLOW)/7_eco.odb $(FLOW)/7_eco.def $(FLOW)/7_eco.v: $(FLOW)/vt_close.stamp
	$(STAGE_TIME) $(OPENROAD) -log $(FLOW)/vt_close.log flow/vt_close.tcl

# The technology file names every LEF by its full path, because KLayout would otherwise look for them beside the
# DEF and stream the layout without its vias.
$(FLOW)/klayout.lyt: $(KIT)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(FLOW)

# The kit's macros are abstracts with no layout, so their cells stay empty in the stream, as in the platform's
# own flow.
$(FLOW)/%.gds: $(FLOW)/%.def $(FLOW)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(STAGE_TIME) klayout -zz -rd design_name=fde -rd in_def=$< \
		-rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
		-rd tech_file=$(FLOW)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(FLOW)/gds.log 2>&1 \
		|| { tail -20 $(FLOW)/gds.log; exit 1; }

# the final database with its cells coloured by unit and the worst setup path drawn over it
$(FLOW)/%.spef: $(FLOW)/%_timing.rpt
	test -s $@

runs/fde_layout.png: $(FINAL).odb $(FINAL).spef flow/worst_path.tcl flow/layout_picture.py $(TIMING_SETUP)
	ODB=$(FINAL).odb SPEF=$(FINAL).spef OUT=$(FINAL)_worst_path.txt $(OPENROAD) -log $(FLOW)/worst_path.log flow/worst_path.tcl
	$(OPENROAD_PYTHON) -log $(FLOW)/layout_picture.log flow/layout_picture.py $(FINAL).odb $(FINAL)_worst_path.txt $@

check-backend: $(FINAL).odb
	for mode in func shift; do MODE=$$mode ODB=$(FINAL).odb $(OPENROAD) scripts/clock_slew.tcl || exit 1; done
	sh scripts/scan_shift_sim.sh $(CURDIR)/$(FINAL).v $(CURDIR)/$(FLOW)/scan_chains.txt
