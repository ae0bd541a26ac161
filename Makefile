FLOW := build/flow
# the database that the sign-off command and the own checks read
FINAL := $(FLOW)/7_eco
OPENROAD := openroad -no_init -exit
OPENROAD_PYTHON := openroad -no_init -exit -python
# wall time and peak memory of every stage, appended to one file
STAGE_TIME = /usr/bin/time -a -o $(FLOW)/stage_times.txt -f "%C | %e s | %M kB"
CORE_PERIOD ?= 909

RTL := $(sort $(wildcard rtl/*.sv))
# the base's modes; the raised-clock SDC belongs to the ECO and leaves the base's stages alone
CONSTRAINTS := constraints/fde.sdc constraints/func.sdc constraints/shift.sdc
TIMING_SETUP := flow/kit.tcl flow/corners.tcl $(CONSTRAINTS)

.PHONY: synth floorplan pdn global_place place ci ci-function ci-flow check-floorplan check-hold-ring raised own-checks ir-estimate signoff FORCE
.DELETE_ON_ERROR:

synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
global_place: $(FLOW)/4_1_global.odb
place: $(FLOW)/4_place.odb

# a stamp holds the hash of a stage's inputs and changes only when their content does, so a stage never
# reruns because of file dates alone.
define stamp
@mkdir -p $(@D)
@(cat $(filter-out FORCE,$^); echo "$(STAMP_SETTINGS)") | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW)/synth.stamp: STAMP_SETTINGS = period $(CORE_PERIOD)
$(FLOW)/synth.stamp: $(RTL) flow/synth.tcl flow/kit.tcl FORCE
	$(stamp)

$(FLOW)/1_synth.v: $(FLOW)/synth.stamp
	CORE_PERIOD=$(CORE_PERIOD) $(STAGE_TIME) yosys -q -l $(FLOW)/synth.log -c flow/synth.tcl
	grep -E " cells$$" $(FLOW)/synth_stat.txt

$(FLOW)/floorplan.stamp: flow/floorplan.py $(FLOW)/1_synth.v FORCE
	$(stamp)

$(FLOW)/2_floorplan.odb: $(FLOW)/floorplan.stamp
	$(STAGE_TIME) $(OPENROAD_PYTHON) -log $(FLOW)/floorplan.log flow/floorplan.py

$(FLOW)/pdn.stamp: flow/pdn.tcl flow/kit.tcl $(FLOW)/2_floorplan.odb FORCE
	$(stamp)

$(FLOW)/3_pdn.odb: $(FLOW)/pdn.stamp
	$(STAGE_TIME) $(OPENROAD) -log $(FLOW)/pdn.log flow/pdn.tcl

$(FLOW)/global_place.stamp: flow/global_place.tcl $(TIMING_SETUP) $(FLOW)/3_pdn.odb FORCE
	$(stamp)

$(FLOW)/4_1_global.odb: $(FLOW)/global_place.stamp
	$(STAGE_TIME) $(OPENROAD) -log $(FLOW)/global_place.log flow/global_place.tcl
	@! grep -E "^\[WARNING STA-[0-9]+\] .* not found" $(FLOW)/global_place.log

$(FLOW)/place.stamp: flow/place.tcl flow/report.tcl flow/placement_picture.py $(TIMING_SETUP) $(FLOW)/4_1_global.odb FORCE
	$(stamp)

$(FLOW)/4_place.odb: $(FLOW)/place.stamp
	$(STAGE_TIME) $(OPENROAD) -log $(FLOW)/place.log flow/place.tcl
	MODE=shift $(OPENROAD) -log $(FLOW)/place_shift.log flow/report.tcl
	$(OPENROAD_PYTHON) flow/placement_picture.py $(FLOW)/4_place.odb runs/placement.png

check-floorplan: $(FLOW)/4_1_global.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(FLOW)/4_1_global.odb

ci-flow: $(FLOW)/4_1_global.odb check-floorplan
	signoff run signoff/fde.toml -j 8 --early $(FLOW)/4_1_global.odb --out build/signoff/early

ci-function:
	signoff run signoff/fde.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci

# revision C's configuration and its bench at 833 ps
.PHONY: ci-function-c
ci-function-c:
	signoff run signoff/fde_c.toml -j 4 --only lock,design,bench --out build/signoff/ci_c

# The function checks and the flow share the machine, so they run side by side.
ci:
	python3 -m pytest -q model/tests
	$(MAKE) -j 2 ci-function ci-function-c ci-flow check-hold-ring check-ref-port check-freeze check-freeze-fault

# reference port of the channel estimator alone, every request cycle around pilot blocks with short gaps
.PHONY: check-ref-port
check-ref-port:
	tests/unit/ref_port/run.sh

# the hold ring's read index stays within its five entries for every pilot spacing the register file accepts
check-hold-ring:
	sby -f -d build/formal/hold_ring_slot tests/formal/hold_ring_slot.sby

include flow/backend.mk
include eco/eco.mk
include eco/eco_c.mk
include views/views.mk

# own checks of what the sign-off command does not measure
# Each is a target of its own, so that make -k runs all of them and reports every miss.
OWN_CHECKS := check-freeze check-xstate check-utilization check-vt-mix check-clock-slew check-scan-shift ir-estimate \
	check-route-guard-fault
.PHONY: own-checks $(OWN_CHECKS)

own-checks: $(OWN_CHECKS)

check-xstate:
	sh scripts/xstate_sim.sh

# the base's inputs are those of the netlist freeze (signoff/frozen_base.sha256)
.PHONY: check-freeze check-freeze-fault
check-freeze:
	python3 scripts/check_freeze.py

# the same check on a copy with one stage script changed by a comment line, which must fail
check-freeze-fault:
	rm -rf build/freeze_fault && mkdir -p build/freeze_fault/signoff build/freeze_fault/constraints build/freeze_fault/eco
	cp -r rtl flow Makefile build/freeze_fault/
	cp eco/common.tcl build/freeze_fault/eco/
	cp constraints/fde.sdc constraints/func.sdc constraints/shift.sdc build/freeze_fault/constraints/
	cp signoff/frozen_base.sha256 build/freeze_fault/signoff/
	python3 scripts/check_freeze.py --root build/freeze_fault
	echo "# changed" >> build/freeze_fault/flow/pdn.tcl
	! python3 scripts/check_freeze.py --root build/freeze_fault

# the post-route route on a copy of the edits' database with one net's guides removed, which must stop on them
# before it destroys a wire; the timeout keeps a guard that misses from starting the whole route
.PHONY: check-route-guard-fault
check-route-guard-fault: $(FLOW)/7_1_eco.odb
	rm -rf build/route_guard && mkdir -p build/route_guard
	$(OPENROAD_PYTHON) tests/eco/damage_guides.py $< build/route_guard/7_1_eco.odb
	if ECO_OUT=build/route_guard timeout 900 $(OPENROAD_PYTHON) flow/eco_route.py > build/route_guard/route.log 2>&1; \
		then echo "eco_route passed a net without guides"; exit 1; fi
	grep "nets have no route guides" build/route_guard/route.log
	! grep -q "nets lose their wires" build/route_guard/route.log

check-utilization: $(FLOW)/2_floorplan.odb $(FINAL).odb
	$(OPENROAD_PYTHON) scripts/utilization.py floorplan $(FLOW)/2_floorplan.odb
	$(OPENROAD_PYTHON) scripts/utilization.py routed $(FINAL).odb

check-vt-mix: $(FINAL).odb
	$(OPENROAD_PYTHON) scripts/vt_mix.py $(FINAL).odb

# both modes run even when the first fails
check-clock-slew: $(FINAL).odb
	status=0; for mode in func shift; do MODE=$$mode ODB=$(FINAL).odb $(OPENROAD) scripts/clock_slew.tcl || status=1; done; exit $$status

check-scan-shift: $(FINAL).v
	sh scripts/scan_shift_sim.sh $(CURDIR)/$(FINAL).v $(CURDIR)/$(FLOW)/scan_chains.txt

# early static drop on the globally routed database
ir-estimate: $(FLOW)/6_1_grt.odb
	ODB=$(FLOW)/6_1_grt.odb $(OPENROAD) scripts/ir_estimate.tcl

# the final database at the raised clock, by path class
raised: $(FINAL).odb $(FINAL).spef scripts/raised_clock.tcl constraints/func_877.sdc
	@mkdir -p build/raised
	ODB=$(FINAL).odb SPEF=$(FINAL).spef OUT=build/raised/final_877.txt $(OPENROAD) scripts/raised_clock.tcl

# Revisions A, B and C from RTL to GDS, all three sign-off configurations at their release bars, and every own
# check of each. The three sign-off runs go one at a time, since two side by side filled the machine (run 25); B's
# and C's rounds, then the own checks and views, run beside them (scripts/release.sh). make signoff fails if any
# sign-off run or own check does.
signoff: $(FINAL).gds runs/fde_layout.png
	MAKE="$(MAKE)" bash scripts/release.sh
