SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

TOP := hic
DESIGN := design.json
BUILD_DIR := build/hic
SDC := constraints/hic_flow.sdc
MODES := func_A func_B scan_shift
CLOCK_PERIOD_PS := 813.8
# runs repeat exactly only at one thread count: placement and repair at 12 threads differ from those at 4,
# 7 or 8. the releases are built at this count.
THREADS := 12
YOSYS_THREADS := 4
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
# the outline, in um, fixed at RTL freeze: 54% utilization of the synthesized logic after scan, the six
# macros and the allowance for repair buffers, at an aspect of 1.2. the die adds 2.16 um on each side.
# empty values let the floorplan derive the outline from the cell area again.
CORE_WIDTH := 192.402
CORE_HEIGHT := 160.38

export TOP BUILD_DIR SDC CLOCK_PERIOD_PS THREADS YOSYS_THREADS RTL_FILES
ifneq ($(CORE_WIDTH),)
export CORE_WIDTH CORE_HEIGHT
endif

OPENROAD := openroad -no_init -exit
TIME := /usr/bin/time -f "%e s, %M kB"
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl flow/checks.tcl

.PHONY: synth floorplan pdn place cts shift-hold grt eco route finish views picture clock-report signoff check-floorplan check-routed clean FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb $(BUILD_DIR)/place.reports
cts: $(BUILD_DIR)/cts.odb $(BUILD_DIR)/cts.reports
shift-hold: $(BUILD_DIR)/shift_hold.odb
grt: $(BUILD_DIR)/grt.odb
eco: $(BUILD_DIR)/eco.odb
route: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.reports
finish: $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/views.done

# content stamps
# a stage's stamp holds a hash of its inputs and of the stamp before it, and is rewritten only when that
# hash changes, so a stage reruns on a change of content and not of date alone.
define stamp
	@mkdir -p $(BUILD_DIR)
	@(echo "$(3)"; cat $(2)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(1) inputs changed"; fi
endef

# run a stage, keep its log and its time and peak memory, and show the log's end on a failure
define run
	@echo "$(1)"
	@$(TIME) -o $(BUILD_DIR)/$(1).time $(2) > $(BUILD_DIR)/$(1).log 2>&1 || { tail -30 $(BUILD_DIR)/$(1).log; exit 1; }
	@cat $(BUILD_DIR)/$(1).time
endef

$(BUILD_DIR)/synth.hash: FORCE
	$(call stamp,synth,$(DESIGN) $(RTL_FILES) flow/synth.tcl)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.hash
	$(call run,synth,yosys -c flow/synth.tcl)

$(BUILD_DIR)/floorplan.hash: $(BUILD_DIR)/synth.hash FORCE
	$(call stamp,floorplan,$< $(SDC) flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON),$(CORE_WIDTH) $(CORE_HEIGHT))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.hash $(BUILD_DIR)/synth.v
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD_DIR)/pdn.hash: $(BUILD_DIR)/floorplan.hash FORCE
	$(call stamp,pdn,$< flow/pdn.tcl $(FLOW_COMMON))

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.hash $(BUILD_DIR)/floorplan.odb
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD_DIR)/place.hash: $(BUILD_DIR)/pdn.hash FORCE
	$(call stamp,place,$< $(SDC) flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON))

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.hash $(BUILD_DIR)/pdn.odb
	$(call run,place,$(OPENROAD) flow/place.tcl)

$(BUILD_DIR)/cts.hash: $(BUILD_DIR)/place.hash FORCE
	$(call stamp,cts,$< $(SDC) flow/cts.tcl $(FLOW_COMMON))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.hash $(BUILD_DIR)/place.odb
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

$(BUILD_DIR)/shift_hold.hash: $(BUILD_DIR)/cts.hash FORCE
	$(call stamp,shift_hold,$< constraints/hic_scan_shift.sdc flow/shift_hold.tcl $(FLOW_COMMON))

$(BUILD_DIR)/shift_hold.odb: $(BUILD_DIR)/shift_hold.hash $(BUILD_DIR)/cts.odb
	$(call run,shift_hold,$(OPENROAD) flow/shift_hold.tcl)

$(BUILD_DIR)/grt.hash: $(BUILD_DIR)/shift_hold.hash FORCE
	$(call stamp,grt,$< $(SDC) flow/global_route.tcl $(FLOW_COMMON))

$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/grt.hash $(BUILD_DIR)/shift_hold.odb
	$(call run,grt,$(OPENROAD) flow/global_route.tcl)

$(BUILD_DIR)/route.hash: $(BUILD_DIR)/grt.hash FORCE
	$(call stamp,route,$< $(SDC) flow/route.tcl $(FLOW_COMMON))

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.hash $(BUILD_DIR)/grt.odb
	$(call run,route,$(OPENROAD) flow/route.tcl)

# timing eco on the routed database: hold in shift, then setup and hold in the flow's constraints, with
# one incremental route
$(BUILD_DIR)/eco.hash: $(BUILD_DIR)/route.hash FORCE
	$(call stamp,eco,$< $(SDC) constraints/hic_scan_shift.sdc flow/eco_shift.tcl flow/eco.tcl $(FLOW_COMMON))

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.hash $(BUILD_DIR)/route.odb
	$(call run,eco_shift,$(OPENROAD) flow/eco_shift.tcl)
	$(call run,eco,$(OPENROAD) flow/eco.tcl)

# the writers put dates into the spef and the gds; they are set to zero so that a rebuild gives the same bytes
$(BUILD_DIR)/final.hash: $(BUILD_DIR)/eco.hash FORCE
	$(call stamp,final,$< flow/final.tcl scripts/fixed_dates.py $(FLOW_COMMON))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.hash $(BUILD_DIR)/eco.odb
	$(call run,final,$(OPENROAD) flow/final.tcl)
	@python3 scripts/fixed_dates.py spef $(BUILD_DIR)/final.spef

$(BUILD_DIR)/gds.hash: $(BUILD_DIR)/final.hash FORCE
	$(call stamp,finish,$< flow/finish.py scripts/fixed_dates.py)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.hash $(BUILD_DIR)/final.odb
	$(call run,finish,klayout -b -r flow/finish.py)
	@python3 scripts/fixed_dates.py gds $(BUILD_DIR)/final.gds

# hand-off views: LEF, netlists, constraints and parasitics in one session, then one Liberty view for each
# mode and corner, each in a session of its own
VIEW_CORNERS := SS TT FF
$(BUILD_DIR)/views.hash: $(BUILD_DIR)/final.hash FORCE
	$(call stamp,views,$< flow/views.tcl scripts/views_sdc.tcl $(foreach mode,$(MODES),constraints/hic_$(mode).sdc) $(FLOW_COMMON))

$(BUILD_DIR)/views.done: $(BUILD_DIR)/views.hash $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
	@rm -rf $(BUILD_DIR)/views
	$(call run,views_abstract,env VIEW=abstract $(OPENROAD) flow/views.tcl)
	@for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "views $$mode $$corner"; \
	  env VIEW="$$mode $$corner" $(OPENROAD) flow/views.tcl > $(BUILD_DIR)/views_$${mode}_$$corner.log 2>&1 \
	    || { tail -30 $(BUILD_DIR)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(call run,views_sdc,$(OPENROAD) scripts/views_sdc.tcl)
	@cp $(BUILD_DIR)/final.gds $(BUILD_DIR)/views/hic.gds
	@ls $(BUILD_DIR)/views > $@

# the picture of the routed layout in the README: cells coloured by unit, macros outlined
picture: $(BUILD_DIR)/final.odb
	DATABASE=$(BUILD_DIR)/final.odb BOXES=$(BUILD_DIR)/boxes.txt $(OPENROAD) scripts/layout_picture.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(BUILD_DIR)/boxes.txt doc/images/hic_layout.png

clock-report: $(BUILD_DIR)/final.odb
	$(OPENROAD) scripts/clock_report.tcl

# the small hand-off views, committed under views/ and held to the rebuilt ones by sign-off ([[rebuilt]]);
# the large ones stay in the build folder and are listed with their SHA-256
SMALL_VIEWS := hic.lef $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),hic_$(mode)_$(corner).lib hic_$(mode)_$(corner).sdc))
LARGE_VIEWS := hic.gds hic.spef hic.v hic_pg.v
.PHONY: handoff-views view-checksums
handoff-views: $(BUILD_DIR)/views.done
	@mkdir -p views
	@for file in $(SMALL_VIEWS); do cp $(BUILD_DIR)/views/$$file views/$$file; done
	@echo "views/: $(SMALL_VIEWS)"

view-checksums: $(BUILD_DIR)/views.done
	@cd $(BUILD_DIR)/views && sha256sum $(LARGE_VIEWS)

# the project's own checks run after sign-off, whatever its verdict, and any failure fails the target
OWN_CHECKS := clock-report clock-duty check-routed clock-spacing sim-scan-shift-routed sim-four-state sim-clock-switch
# SIGNOFF_FLAGS passes --record to the whole run once the views are committed
SIGNOFF_FLAGS ?=
signoff: route finish views
	@signoff run signoff/hic.toml -j $(THREADS) --out build/signoff/full $(SIGNOFF_FLAGS); verdict=$$?; failed=""; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	  echo "own checks passed: $(OWN_CHECKS)"; exit $$verdict

# timing of each mode in a session of its own, as sign-off reads it
$(BUILD_DIR)/%.reports.hash: $(BUILD_DIR)/%.hash FORCE
	$(call stamp,$* reports,$< flow/report.tcl $(foreach mode,$(MODES),constraints/hic_$(mode).sdc) $(FLOW_COMMON))

$(BUILD_DIR)/%.reports: $(BUILD_DIR)/%.reports.hash $(BUILD_DIR)/%.odb
	@for mode in $(MODES); do \
	  echo "$*_$$mode"; \
	  $(TIME) -o $(BUILD_DIR)/$*_$$mode.time env STAGE=$* MODE=$$mode $(OPENROAD) flow/report.tcl \
	    > $(BUILD_DIR)/$*_$$mode.log 2>&1 || { tail -30 $(BUILD_DIR)/$*_$$mode.log; exit 1; }; \
	  cat $(BUILD_DIR)/$*_$$mode.time; \
	done
	@cat $(foreach mode,$(MODES),$(BUILD_DIR)/$*_$(mode).rpt) | grep setup_wns > $@
	@cat $@

check-floorplan: $(BUILD_DIR)/place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# the same targets on the routed database, with the routing layers read from its DEF
check-routed: $(BUILD_DIR)/final.odb
	env CHECK_DB=$(BUILD_DIR)/final.odb CHECK_DEF=$(BUILD_DIR)/final.def $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# model, cases and the checks of continuous integration
.PHONY: vectors model-test check-vectors bench early ci

vectors:
	python3 model/tables.py
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

check-vectors: vectors
	git diff --exit-code -- tests/cases rtl/hic_sine_table.sv rtl/hic_interp_table.sv

bench:
	signoff run signoff/hic.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

early: $(BUILD_DIR)/place.odb
	signoff run signoff/hic.toml --early $(BUILD_DIR)/place.odb

ci:
	bash scripts/ci.sh

# the project's own simulations
.PHONY: sim-clock-switch sim-four-state sim-scan-shift sim-scan-shift-routed

sim-clock-switch:
	tests/clock_switch/run.sh

sim-four-state:
	tests/four_state/run.sh

sim-scan-shift: $(BUILD_DIR)/place.odb
	tests/scan_shift/run.sh $(BUILD_DIR)/place.odb $(BUILD_DIR)/scan_chains.txt

# the same on the routed netlist, whose chains carry the hold buffers of the later stages
sim-scan-shift-routed: $(BUILD_DIR)/final.odb
	tests/scan_shift/run.sh $(BUILD_DIR)/final.odb $(BUILD_DIR)/scan_chains.txt

# hand-off reports and checks of the routed database
# the committed reports are written from the database in BUILD_DIR and name the run given as RUN
.PHONY: clock-duty insertion-report pin-order check-views-sdc sim-clock-switch-sdf
RUN ?= the routed database of commit $(shell git rev-parse --short HEAD)

clock-duty: $(BUILD_DIR)/final.odb
	$(OPENROAD) scripts/clock_duty.tcl

insertion-report: $(BUILD_DIR)/final.odb
	env RUN="$(RUN)" $(OPENROAD) scripts/insertion_report.tcl

pin-order: $(BUILD_DIR)/final.odb
	env RUN="$(RUN)" tclsh scripts/pin_order.tcl

# the hand-off constraints of scripts/views_sdc.tcl, read in clean sessions against the mode constraints
check-views-sdc: $(BUILD_DIR)/views.done
	$(OPENROAD) scripts/check_views_sdc.tcl

# the A to B to A switch on the routed clock path, with the delays of write_sdf at SS, TT and FF
sim-clock-switch-sdf: $(BUILD_DIR)/final.odb
	$(OPENROAD) scripts/clock_path_sdf.tcl
	tests/clock_switch/run_sdf.sh

# signal wires beside a clock wire with a non-default rule, closer than that rule allows
CLOCK_SPACING := $(OPENROAD) -python -threads 1 scripts/clock_spacing.py
.PHONY: clock-spacing clock-spacing-test
clock-spacing-test:
	env CLOCK_SPACING="$(CLOCK_SPACING)" tests/clock_spacing/run.sh

clock-spacing: $(BUILD_DIR)/final.odb
	$(CLOCK_SPACING) $(BUILD_DIR)/final.odb
