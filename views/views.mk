VIEWS := build/views
VIEW_REVISIONS := base eco c
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SETUP := views/corners.tcl flow/kit.tcl

# inputs of each revision: the stem of its database, netlist, parasitics and stream, and the SDC of each mode
VIEWS_base := $(FINAL)
VIEWS_base_func := constraints/func.sdc
VIEWS_base_shift := constraints/shift.sdc
VIEWS_eco := $(ECO_FINAL)
VIEWS_eco_func := constraints/func_877.sdc
VIEWS_eco_shift := constraints/shift.sdc
VIEWS_c := $(ECO_C_FINAL)
VIEWS_c_func := constraints/func_833.sdc
VIEWS_c_shift := constraints/shift.sdc

.PHONY: views check-views $(foreach revision,$(VIEW_REVISIONS),views-$(revision) check-views-$(revision) \
	check-views-shifted-$(revision))

views: $(addprefix views-,$(VIEW_REVISIONS))
check-views: $(addprefix check-views-,$(VIEW_REVISIONS))

define view_rules
views-$(1): $(addprefix $(VIEWS)/$(1)/,fde.gds fde.lef fde.v fde_physical.v) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/fde_$(corner).lib $(VIEWS)/$(1)/fde_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/fde_$(mode).sdc)

$(VIEWS)/$(1)/fde.gds: $(VIEWS_$(1)).gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The kit has one set of extraction rules, with a single model and no corner variants, so the flow extracts once
# and every corner's SPEF is that extraction.
$(VIEWS)/$(1)/fde_%.spef: $(VIEWS_$(1)).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/fde.lef $(VIEWS)/$(1)/fde.v $(VIEWS)/$(1)/fde_physical.v &: $(VIEWS_$(1)).odb views/abstract.tcl
	@mkdir -p $(VIEWS)/$(1)/work
	ODB=$(VIEWS_$(1)).odb OUT=$(VIEWS)/$(1) $(call view_time,$(1)) $(OPENROAD) -log $(VIEWS)/$(1)/work/views.log \
		views/abstract.tcl

# write_sdc puts every set_driving_cell on a line of its own. The timing models are written without them, because
# write_timing_model adds the clock port's driving cell to every arc.
$(VIEWS)/$(1)/work/model.sdc: $(VIEWS)/$(1)/fde_func.sdc
	grep -v '^set_driving_cell' $$< > $$@

$(VIEWS)/$(1)/fde_%.lib: $(VIEWS)/$(1)/work/model.sdc $(VIEWS_$(1)).odb $(VIEWS_$(1)).spef views/timing_model.tcl \
	$(VIEW_SETUP)
	CORNER=$$* ODB=$(VIEWS_$(1)).odb SPEF=$(VIEWS_$(1)).spef SDC=$$< OUT=$$@ $(call view_time,$(1)) \
		$(OPENROAD) -log $(VIEWS)/$(1)/work/model_$$*.log views/timing_model.tcl

check-views-$(1): views-$(1)
	$(call view_time,$(1)) python3 scripts/check_views.py $(VIEWS)/$(1) --odb $(VIEWS_$(1)).odb \
		--netlist $(VIEWS_$(1)).v

# the check must reject a copy of the slow Liberty view with one setup arc moved by 20 ps
check-views-shifted-$(1): views-$(1)
	if python3 scripts/check_views.py $(VIEWS)/$(1) --odb $(VIEWS_$(1)).odb --netlist $(VIEWS_$(1)).v \
		--shift-arc 20 > $(VIEWS)/$(1)/work/shifted.txt; then \
		cat $(VIEWS)/$(1)/work/shifted.txt; echo "check_views passed a shifted arc"; exit 1; fi
	cat $(VIEWS)/$(1)/work/shifted.txt
	grep -q "FAIL: slow: setup" $(VIEWS)/$(1)/work/shifted.txt
endef

define view_mode_rule
$(VIEWS)/$(1)/fde_$(2).sdc: $(VIEWS_$(1)_$(2)) constraints/fde.sdc $(VIEWS_$(1)).odb $(VIEWS_$(1)).spef \
	views/sdc.tcl $(VIEW_SETUP)
	@mkdir -p $(VIEWS)/$(1)/work
	ODB=$(VIEWS_$(1)).odb SPEF=$(VIEWS_$(1)).spef SDC=$(VIEWS_$(1)_$(2)) OUT=$$@ $(call view_time,$(1)) \
		$(OPENROAD) -log $(VIEWS)/$(1)/work/sdc_$(2).log views/sdc.tcl
endef

# wall time and peak memory of every step, one file for each revision
view_time = /usr/bin/time -a -o $(VIEWS)/$(1)/times.txt -f "%C | %e s | %M kB"

$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_rules,$(revision))))
$(foreach revision,$(VIEW_REVISIONS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode_rule,$(revision),$(mode)))))
