THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad

KIT_DIR ?= build/kit
BANK_LIB ?= $(KIT_DIR)/fakeram_256x64.lib
BANK_LEF ?= $(PLATFORM_DIR)/lef/fakeram_256x64.lef
# The flow closes both levels at the 1.2 GHz grade, and signoff judges the
# same layout at that grade and at the 1.125 GHz grade of the requirements.
PERIOD_PS := 833.333
GRADES := -1200

# Hold repair after routing keeps 12 ps at FF at both levels, which covers
# what the full reroute after it moves.
HOLD_MARGIN_PS := 12

export PLATFORM_DIR THREADS BANK_LIB BANK_LEF HOLD_MARGIN_PS
export YOSYS_MAX_THREADS := $(THREADS)
export QT_QPA_PLATFORM := offscreen

TOOL_VERSIONS := $(shell $(YOSYS) -V 2>/dev/null) $(shell $(OPENROAD) -version 2>/dev/null)


.PHONY: all ci ci-slice slice slice-synth slice-floorplan slice-pdn slice-global slice-place \
  slice-cts slice-grt slice-route slice-eco slice-early-views slice-final slice-report handoff xcheck-netlist signoff slice-views top-synth check-floorplan xcheck clean-slice handoff-signoff FORCE
.DELETE_ON_ERROR:

all: slice-views

# content stamps
# A stamp holds the hash of a stage's inputs and settings. It is rewritten only
# when the hash changes, and stages depend on stamps, so they redo on content.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# run time of a stage, appended to its level's log folder
define timed
	@mkdir -p $(2)/logs
	@start=$$(date +%s); $(1) && echo "$(3) $$(( $$(date +%s) - start )) s" >> $(2)/logs/runtime.txt
endef

# bank view
# The kit's bank Liberty carries placeholder power, so both levels use a copy
# without its power groups, timing unchanged.
BANK_LIB_SOURCE := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

$(KIT_DIR)/bank_lib.stamp: FORCE
	$(call stamp,$(BANK_LIB_SOURCE) flow/liberty_without_power.tcl)

$(BANK_LIB): $(KIT_DIR)/bank_lib.stamp
	tclsh flow/liberty_without_power.tcl $(BANK_LIB_SOURCE) $@

# slice
SLICE_DIR ?= build/pqd_slice
TOP_DIR ?= build/pqd_top
SLICE_B_DIR ?= build/pqd_slice_b
TOP_B_DIR ?= build/pqd_top_b
REVISION_B_DIR ?= build/revision_b
SLICE_RTL := $(addprefix rtl/,pqd_slice.sv pqd_issue.sv pqd_bank.sv pqd_scale_lane.sv \
  pqd_layout_table.sv pqd_permute.sv pqd_bist.sv pqd_clock_gate.sv)
SLICE_FUNC_SDC ?= constraints/pqd_slice.func.sdc
SLICE_FUNC_1200_SDC ?= constraints/pqd_slice.func-1200.sdc
SLICE_FLOW_SDCS := $(SLICE_FUNC_1200_SDC) $(SLICE_FUNC_SDC)
SLICE_SHIFT_SDC ?= constraints/pqd_slice.shift.sdc
SLICE_SETTINGS ?= flow/pqd_slice/settings.tcl
SLICE_PLATFORM := flow/platform.tcl flow/vt_swap.tcl flow/by_name.tcl flow/remove_unloaded.tcl $(BANK_LIB) $(BANK_LEF)
SLICE_ENV = OUT_DIR=$(SLICE_DIR) IN_DIR=$(SLICE_DIR) SETTINGS=$(SLICE_SETTINGS) \
  NETLIST=$(SLICE_DIR)/1_synth.v FUNC_SDC=$(SLICE_FUNC_1200_SDC) VIEWS_SDC=$(SLICE_DIR)/pqd_slice.views.sdc
slice_openroad = $(SLICE_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) \
  -log $(SLICE_DIR)/logs/$(1).log -exit flow/pqd_slice/$(2).tcl

slice-synth: $(SLICE_DIR)/1_synth.v
slice-floorplan: $(SLICE_DIR)/2_1_floorplan.odb
slice-pdn: $(SLICE_DIR)/2_2_pdn.odb
slice-global: $(SLICE_DIR)/3_2_place_gp.odb
slice-place: $(SLICE_DIR)/3_place.odb $(SLICE_DIR)/reports/3_place.summary.txt
slice-report: $(SLICE_DIR)/reports/3_place.summary.txt
slice-views: $(SLICE_DIR)/pqd_slice.lef $(SLICE_DIR)/pqd_slice_ss.lib $(SLICE_DIR)/pqd_slice_tt.lib $(SLICE_DIR)/pqd_slice_ff.lib
slice: slice-place slice-views

$(SLICE_DIR)/synth.stamp: $(BANK_LIB) FORCE
	$(call stamp,$(SLICE_RTL) flow/synth.tcl $(BANK_LIB),$(PERIOD_PS) $(TOOL_VERSIONS))

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/synth.stamp
	$(call timed,DESIGN=pqd_slice OUT_DIR=$(SLICE_DIR) RTL_FILES="$(SLICE_RTL)" BLACKBOXES= \
	  PERIOD_PS=$(PERIOD_PS) $(YOSYS) -c flow/synth.tcl -q -l $(SLICE_DIR)/logs/1_synth.log,$(SLICE_DIR),1_synth)

$(SLICE_DIR)/floorplan.stamp: $(SLICE_DIR)/1_synth.v FORCE
	$(call stamp,$< $(SLICE_PLATFORM) $(SLICE_SETTINGS) $(SLICE_FLOW_SDCS) flow/pqd_slice/floorplan.tcl,$(TOOL_VERSIONS))

$(SLICE_DIR)/2_1_floorplan.odb: $(SLICE_DIR)/floorplan.stamp
	$(call timed,$(call slice_openroad,2_1_floorplan,floorplan),$(SLICE_DIR),2_1_floorplan)

$(SLICE_DIR)/shift_sdc.stamp: $(SLICE_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$< $(SLICE_PLATFORM) $(SLICE_SHIFT_SDC) flow/pqd_slice/check_sdc.tcl,$(TOOL_VERSIONS))

$(SLICE_DIR)/reports/shift_sdc.txt: $(SLICE_DIR)/shift_sdc.stamp
	@mkdir -p $(@D)
	$(call timed,MODE_SDC=$(SLICE_SHIFT_SDC) $(call slice_openroad,check_shift_sdc,check_sdc),$(SLICE_DIR),check_shift_sdc)
	@echo "$(SLICE_SHIFT_SDC) matches the design" > $@

$(SLICE_DIR)/pdn.stamp: $(SLICE_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$< $(SLICE_PLATFORM) $(SLICE_SETTINGS) flow/pqd_slice/pdn.tcl,$(TOOL_VERSIONS))

$(SLICE_DIR)/2_2_pdn.odb: $(SLICE_DIR)/pdn.stamp
	$(call timed,$(call slice_openroad,2_2_pdn,pdn),$(SLICE_DIR),2_2_pdn)

$(SLICE_DIR)/global.stamp: $(SLICE_DIR)/2_2_pdn.odb FORCE
	$(call stamp,$< $(SLICE_PLATFORM) $(SLICE_SETTINGS) $(SLICE_FLOW_SDCS) flow/pqd_slice/global_place.tcl,$(TOOL_VERSIONS))

$(SLICE_DIR)/3_2_place_gp.odb: $(SLICE_DIR)/global.stamp
	$(call timed,$(call slice_openroad,3_2_place_gp,global_place),$(SLICE_DIR),3_2_place_gp)

$(SLICE_DIR)/place.stamp: $(SLICE_DIR)/3_2_place_gp.odb FORCE
	$(call stamp,$< $(SLICE_PLATFORM) $(SLICE_SETTINGS) $(SLICE_FLOW_SDCS) flow/spare_cells.tcl flow/pqd_slice/place.tcl,$(TOOL_VERSIONS))

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/place.stamp
	$(call timed,$(call slice_openroad,3_place,place),$(SLICE_DIR),3_place)

$(SLICE_DIR)/report.stamp: $(SLICE_DIR)/3_place.odb FORCE
	$(call stamp,$< $(SLICE_PLATFORM) $(SLICE_SETTINGS) $(SLICE_FLOW_SDCS) flow/pqd_slice/report.tcl,$(TOOL_VERSIONS))

$(SLICE_DIR)/reports/3_place.summary.txt: $(SLICE_DIR)/report.stamp
	$(call timed,STAGE=3_place $(call slice_openroad,3_place_report,report),$(SLICE_DIR),3_place_report)

$(SLICE_DIR)/cts.stamp: $(SLICE_DIR)/3_place.odb FORCE
	$(call stamp,$< $(SLICE_PLATFORM) $(SLICE_SETTINGS) $(SLICE_FLOW_SDCS) flow/clock_tree.tcl flow/pqd_slice/cts.tcl,$(TOOL_VERSIONS))

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/cts.stamp
	@mkdir -p $(SLICE_DIR)/reports
	$(call timed,$(call slice_openroad,4_cts,cts),$(SLICE_DIR),4_cts)

$(SLICE_DIR)/global_route.stamp: $(SLICE_DIR)/4_cts.odb FORCE
	$(call stamp,$< $(SLICE_PLATFORM) $(SLICE_SETTINGS) $(SLICE_FLOW_SDCS) flow/pqd_slice/global_route.tcl,$(TOOL_VERSIONS))

$(SLICE_DIR)/5_1_grt.odb: $(SLICE_DIR)/global_route.stamp
	$(call timed,$(call slice_openroad,5_1_grt,global_route),$(SLICE_DIR),5_1_grt)

$(SLICE_DIR)/detail_route.stamp: $(SLICE_DIR)/5_1_grt.odb FORCE
	$(call stamp,$< $(SLICE_PLATFORM) $(SLICE_SETTINGS) flow/pqd_slice/detail_route.tcl,$(TOOL_VERSIONS))

$(SLICE_DIR)/5_2_route.odb: $(SLICE_DIR)/detail_route.stamp
	$(call timed,$(call slice_openroad,5_2_route,detail_route),$(SLICE_DIR),5_2_route)

$(SLICE_DIR)/eco.stamp: $(SLICE_DIR)/5_2_route.odb FORCE
	$(call stamp,$< $(SLICE_PLATFORM) $(SLICE_SETTINGS) $(SLICE_FLOW_SDCS) flow/eco_route.tcl flow/pqd_slice/eco.tcl,$(HOLD_MARGIN_PS) $(TOOL_VERSIONS))

$(SLICE_DIR)/5_3_eco.odb: $(SLICE_DIR)/eco.stamp
	$(call timed,$(call slice_openroad,5_3_eco,eco),$(SLICE_DIR),5_3_eco)

# fixes after the full reroute
# The level's repair session writes the patched database and DEF and the
# nets to route. Those are routed with every other net held, their wiring is
# encoded into the patched database, whose DEF must equal the spliced one,
# and the result is extracted in a session of its own.
# A held net that a first scratch route finds in a violation, such as a
# wire across a new cell's pin, is added to the routed nets for a second.
# $(1) level folder, $(2) routing layers, $(3) extra LEFs
fix_scratch_route = DEF_IN=$(1)/5_4_patched.def NETS=$(1)/routed_nets.txt DEF_OUT=$(1)/5_4_routed.def LAYERS=$(2) \
  EXTRA_LEFS="$(3)" RELEASE=1 $(OPENROAD) -no_init -no_splash -threads $(THREADS) -log $(1)/logs/$(4).log \
  -exit flow/metal_eco_route.tcl > /dev/null

define route_fix
	if grep -q . $(1)/routed_nets.txt; then \
	  { $(call fix_scratch_route,$(1),$(2),$(3),5_4_route) || \
	    { grep -q . $(1)/5_4_routed.released.txt && \
	      sort -u $(1)/5_4_routed.released.txt $(1)/routed_nets.txt > $(1)/routed_nets.all && \
	      mv $(1)/routed_nets.all $(1)/routed_nets.txt && \
	      $(call fix_scratch_route,$(1),$(2),$(3),5_4_route_again); }; } && \
	  python3 scripts/splice_nets.py $(1)/5_4_patched.def $(1)/5_4_routed.def $(1)/routed_nets.txt $(1)/5_4_spliced.def && \
	  DB_IN=$(1)/5_4_patched.odb DEF=$(1)/5_4_routed.def NETS=$(1)/routed_nets.txt OUT=$(1)/5_4_fix $(OPENROAD) -no_init -no_splash \
	    -threads $(THREADS) -log $(1)/logs/5_4_wires.log -exit flow/metal_eco_wires.tcl > /dev/null && \
	  cmp $(1)/5_4_spliced.def $(1)/5_4_fix.def; \
	else \
	  cp $(1)/5_4_patched.odb $(1)/5_4_fix.odb; \
	fi && \
	DB=$(1)/5_4_fix.odb SPEF=$(1)/5_4_fix.spef $(OPENROAD) -no_init -no_splash -threads $(THREADS) \
	  -log $(1)/logs/5_4_extract.log -exit flow/extract.tcl > /dev/null
endef
ROUTE_FIX_FLOW := flow/route_fix.tcl flow/clock_tree.tcl flow/metal_eco_route.tcl flow/metal_eco_wires.tcl flow/extract.tcl scripts/splice_nets.py

$(SLICE_DIR)/fix.stamp: $(SLICE_DIR)/5_3_eco.odb FORCE
	$(call stamp,$< $(SLICE_DIR)/5_3_eco.after.spef $(SLICE_PLATFORM) $(SLICE_SETTINGS) $(SLICE_FLOW_SDCS) $(ROUTE_FIX_FLOW) flow/pqd_slice/fix.tcl,$(TOOL_VERSIONS))

$(SLICE_DIR)/5_4_fix.odb: $(SLICE_DIR)/fix.stamp
	$(call timed,$(call slice_openroad,5_4_repair,fix) && $(call route_fix,$(SLICE_DIR),M2-M6,),$(SLICE_DIR),5_4_fix)

$(SLICE_DIR)/finish.stamp: $(SLICE_DIR)/5_4_fix.odb FORCE
	$(call stamp,$< $(SLICE_DIR)/5_4_fix.spef $(SLICE_PLATFORM) $(SLICE_SETTINGS) $(SLICE_FLOW_SDCS) flow/fill.tcl flow/slow_drivers.tcl flow/pqd_slice/finish.tcl,$(TOOL_VERSIONS))

$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/finish.stamp
	$(call timed,$(call slice_openroad,6_final,finish),$(SLICE_DIR),6_final)

$(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v: $(SLICE_DIR)/6_final.odb

# layout stream
# KLayout reads the DEF with the platform's technology file, whose LEF list
# is written for each level at run time, and merges the cells' GDS. The banks
# have no GDS in the kit and stay empty cells.
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
PYTHON_EXE ?= /opt/eda/bin/python3

# $(1) level folder, $(2) design, $(3) extra LEFs, $(4) extra GDS
define stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(CELL_LEFS) $(BANK_LEF) $(3) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(4)" -rd seal_file= -rd out_file=$(1)/6_final.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(1)/logs/6_gds.log; exit 1; }
endef

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.odb
	$(call stream,$(SLICE_DIR),pqd_slice,,)

slice-cts: $(SLICE_DIR)/4_cts.odb
slice-grt: $(SLICE_DIR)/5_1_grt.odb
slice-route: $(SLICE_DIR)/5_2_route.odb
slice-eco: $(SLICE_DIR)/5_3_eco.odb
slice-final: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.gds

# slice views for the top
# Each timing view is written in a session with its corner alone, from an SDC
# without driving cells, which write_timing_model would count into every arc.
# scan_en is left free there, so that the views carry the arcs of its pin,
# which the top times in mode shift. The top's mode func holds it low itself.
FREE_SCAN_EN := s/^set_case_analysis 0 \[get_ports {scan_en scan_mode}\]$$/set_case_analysis 0 [get_ports scan_mode]/

$(SLICE_DIR)/pqd_slice.views.sdc: $(SLICE_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< | sed '$(FREE_SCAN_EN)' > $@
	grep -q '^set_case_analysis 0 \[get_ports scan_mode\]$$' $@

SLICE_VIEW_STAGE ?= 6_final
export VIEW_STAGE := $(SLICE_VIEW_STAGE)

$(SLICE_DIR)/views.stamp: $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb $(SLICE_DIR)/pqd_slice.views.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_PLATFORM) flow/clock_arrival.tcl flow/pqd_slice/abstract.tcl flow/pqd_slice/timing_model.tcl,$(TOOL_VERSIONS))

$(SLICE_DIR)/pqd_slice.lef: $(SLICE_DIR)/views.stamp
	$(call timed,$(call slice_openroad,abstract,abstract),$(SLICE_DIR),abstract)

corner_ss := slow
corner_ff := fast
corner_tt := typical

$(SLICE_DIR)/pqd_slice_%.lib: $(SLICE_DIR)/views.stamp
	$(call timed,CORNERS=$(corner_$*) $(call slice_openroad,timing_model_$*,timing_model),$(SLICE_DIR),timing_model_$*)

# early views
# The top's flow up to detailed routing reads views of the globally routed
# slice, so that both levels can run side by side. The top's ECO stage and
# sign-off read the final views above.
SLICE_EARLY_STAGE := 5_1_grt
SLICE_EARLY_DIR := $(SLICE_DIR)/early
slice_view_openroad = $(SLICE_ENV) OUT_DIR=$(SLICE_EARLY_DIR) VIEW_STAGE=$(SLICE_EARLY_STAGE) $(OPENROAD) \
  -no_init -no_splash -threads $(THREADS) -log $(SLICE_EARLY_DIR)/logs/$(1).log -exit flow/pqd_slice/$(2).tcl

$(SLICE_EARLY_DIR)/views.stamp: $(SLICE_DIR)/$(SLICE_EARLY_STAGE).odb $(SLICE_DIR)/pqd_slice.views.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_PLATFORM) flow/clock_arrival.tcl flow/pqd_slice/abstract.tcl flow/pqd_slice/timing_model.tcl,$(TOOL_VERSIONS))

$(SLICE_EARLY_DIR)/pqd_slice.lef: $(SLICE_EARLY_DIR)/views.stamp
	$(call timed,$(call slice_view_openroad,abstract,abstract),$(SLICE_EARLY_DIR),abstract)

$(SLICE_EARLY_DIR)/pqd_slice_%.lib: $(SLICE_EARLY_DIR)/views.stamp
	$(call timed,CORNERS=$(corner_$*) $(call slice_view_openroad,timing_model_$*,timing_model),$(SLICE_EARLY_DIR),timing_model_$*)

slice-early-views: $(SLICE_EARLY_DIR)/pqd_slice.lef $(SLICE_EARLY_DIR)/pqd_slice_ss.lib $(SLICE_EARLY_DIR)/pqd_slice_ff.lib

# pin order
$(SLICE_DIR)/pqd_slice.pins.csv: $(SLICE_DIR)/6_final.odb flow/pin_order.tcl
	DB=$< OUT=$@ $(OPENROAD) -no_init -no_splash -exit flow/pin_order.tcl > $(SLICE_DIR)/logs/pin_order.log 2>&1

# hand-off
# Each level's final layout, abstract, timing views at SS, TT and FF with
# the parasitics they were written from, netlist and constraints. The
# sign-off files of each level list its views, the base's and revision B's
# alike; the hand-off is revision B's, with the spare list of each level and
# the mask layers that revision B changes.
HANDOFF_DIR ?= build/handoff
HANDOFF_REVISION ?= _b
slice_views = $(1)/6_final.gds $(1)/pqd_slice.lef $(1)/6_final.v $(1)/pqd_slice.pins.csv \
  $(foreach view,ss tt ff,$(1)/pqd_slice_$(view).lib)
top_views = $(1)/6_final.gds $(1)/pqd_top.lef $(1)/6_final.v $(foreach view,ss tt ff,$(1)/pqd_top_$(view).lib)
SLICE_CONSTRAINTS := $(SLICE_FUNC_SDC) $(SLICE_FUNC_1200_SDC) $(SLICE_SHIFT_SDC)
TOP_CONSTRAINTS = $(TOP_FUNC_SDC) $(TOP_FUNC_1200_SDC) $(TOP_SHIFT_SDC)
SLICE_HANDOFF := $(call slice_views,$(SLICE_DIR))
TOP_HANDOFF = $(call top_views,$(TOP_DIR))
SLICE_B_HANDOFF := $(call slice_views,$(SLICE_B_DIR))
TOP_B_HANDOFF = $(call top_views,$(TOP_B_DIR))
HANDOFF_SLICE_DIR = $(if $(HANDOFF_REVISION),$(SLICE_B_DIR),$(SLICE_DIR))
HANDOFF_TOP_DIR = $(if $(HANDOFF_REVISION),$(TOP_B_DIR),$(TOP_DIR))
HANDOFF_REPORTS = $(if $(HANDOFF_REVISION),$(SLICE_B_DIR)/reports/spares.csv $(TOP_B_DIR)/reports/spares.csv \
  $(REVISION_B_DIR)/mask_layers.txt,)

handoff: $(call slice_views,$(HANDOFF_SLICE_DIR)) $(call top_views,$(HANDOFF_TOP_DIR)) $(HANDOFF_REPORTS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/pqd_slice $(HANDOFF_DIR)/pqd_top
	cp $(call slice_views,$(HANDOFF_SLICE_DIR)) $(SLICE_CONSTRAINTS) $(HANDOFF_SLICE_DIR)/pqd_slice_*.spef $(HANDOFF_DIR)/pqd_slice/
	cp $(call top_views,$(HANDOFF_TOP_DIR)) $(TOP_CONSTRAINTS) $(HANDOFF_TOP_DIR)/pqd_top_*.spef flow/pqd_top/bumps.toml $(HANDOFF_DIR)/pqd_top/
	cd $(HANDOFF_DIR)/pqd_slice && mv 6_final.gds pqd_slice.gds && mv 6_final.v pqd_slice.v
	cd $(HANDOFF_DIR)/pqd_top && mv 6_final.gds pqd_top.gds && mv 6_final.v pqd_top.v
	if [ -n "$(HANDOFF_REVISION)" ]; then \
	  cp $(SLICE_B_DIR)/reports/spares.csv $(HANDOFF_DIR)/pqd_slice/pqd_slice_spares.csv && \
	  cp $(TOP_B_DIR)/reports/spares.csv $(HANDOFF_DIR)/pqd_top/pqd_top_spares.csv && \
	  cp $(REVISION_B_DIR)/mask_layers.txt $(HANDOFF_DIR)/pqd_top/revision_b_mask_layers.txt; \
	fi
	python3 scripts/manifest.py $(HANDOFF_DIR) $(HANDOFF_DIR)/manifest.rst $(HANDOFF_REVISION)

# sign-off results in the hand-off
# The power-virus activity that the IR analysis read and the static drop of
# each rail, as tables and pictures, come from each level's full signoff run.
outline_pqd_slice := 54 216
outline_pqd_top := 522 250

handoff-signoff: handoff
	@for level in pqd_slice pqd_top; do \
	  for run in $${level}$(HANDOFF_REVISION) $(addprefix $${level}$(HANDOFF_REVISION),$(GRADES)); do \
	    for file in activity/activity.tcl ir/VDD.voltage.csv ir/VSS.voltage.csv; do \
	      test -s build/signoff/$$run/$$file || { echo "handoff-signoff: no build/signoff/$$run/$$file; run signoff on $$run first"; exit 1; }; \
	    done; \
	  done; \
	done
	for pair in "pqd_slice $(outline_pqd_slice)" "pqd_top $(outline_pqd_top)"; do \
	  set -- $$pair; level=$$1; shift; outline="$$*"; \
	  for run in $${level}$(HANDOFF_REVISION) $(addprefix $${level}$(HANDOFF_REVISION),$(GRADES)); do \
	    cp build/signoff/$$run/activity/activity.tcl $(HANDOFF_DIR)/$$level/$${run}_virus_activity.tcl || exit 1; \
	    for rail in VDD VSS; do \
	      cp build/signoff/$$run/ir/$$rail.voltage.csv $(HANDOFF_DIR)/$$level/$${run}_ir_$$rail.csv || exit 1; \
	      python3 scripts/ir_map.py $(HANDOFF_DIR)/$$level/$${run}_ir_$$rail.csv $$rail 0.7 $$outline \
	        $(HANDOFF_DIR)/$$level/$${run}_ir_$$rail.png || exit 1; \
	    done; \
	  done; \
	done
	python3 scripts/manifest.py $(HANDOFF_DIR) $(HANDOFF_DIR)/manifest.rst $(HANDOFF_REVISION)

# full sign-off
# The base and revision B of both levels to GDS and their hand-off views,
# then signoff on each in full at both grades and the project's own checks
# on the final netlists of each. The slice's runs start once the slice is
# built, beside the top's flow, revision B's after the base's, and the two
# grades of one design run side by side, each with its log beside its run
# folder, which a run empties. Every step runs, and the target fails at the
# end if any of them failed.
SIGNOFF_THREADS ?= 7
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff_level = mkdir -p build/signoff; rm -f build/signoff/$(1).failed; pids=""; \
  for grade in "" $(GRADES); do \
    signoff run signoff/$(1).toml -D grade=$$grade -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/signoff/$(1)$$grade.log 2>&1 & \
    pids="$$pids $$!"; \
  done; \
  set -- $$pids; \
  for grade in "" $(GRADES); do \
    wait $$1 || echo "$(1)$$grade" >> build/signoff/$(1).failed; shift; \
    cat build/signoff/$(1)$$grade.log; \
  done

.PHONY: signoff-slice signoff-top signoff-slice-b signoff-top-b
signoff-slice: $(SLICE_HANDOFF) $(SLICE_CONSTRAINTS)
	@$(call signoff_level,pqd_slice)

signoff-top: $(TOP_HANDOFF) $(TOP_CONSTRAINTS) signoff-slice
	@$(call signoff_level,pqd_top)

signoff-slice-b: $(SLICE_B_HANDOFF) signoff-slice
	@$(call signoff_level,pqd_slice_b)

signoff-top-b: $(TOP_B_HANDOFF) signoff-slice-b signoff-top
	@$(call signoff_level,pqd_top_b)

# project checks of both revisions
# Each check reads the base's files by default and is called again with
# revision B's.
REVISION_B_CHECKS := FIGURES_DIR=build/figures_b FIGURES_WORK_DIR=build/figures_b_work \
  SLICE_DB=$(SLICE_B_DIR)/6_final.odb TOP_DB=$(TOP_B_DIR)/6_final.odb \
  SLICE_SIGNOFF_DIR=build/signoff/pqd_slice_b TOP_SIGNOFF_DIR=build/signoff/pqd_top_b \
  SCAN_TOP_NETLIST=$(TOP_B_DIR)/6_final.v SCAN_SLICE_NETLIST=$(SLICE_B_DIR)/6_final.v \
  XCHECK_TOP_NETLIST=$(TOP_B_DIR)/6_final.v XCHECK_SLICE_NETLIST=$(SLICE_B_DIR)/6_final.v \
  XCHECK_NETLIST_DIR=build/xcheck/netlist_b

.PHONY: figures-b scan-b xcheck-netlist-b
figures-b scan-b xcheck-netlist-b:
	$(MAKE) --no-print-directory $(@:-b=) $(REVISION_B_CHECKS)

signoff: signoff-slice signoff-top signoff-slice-b signoff-top-b handoff
	@failed="$$(cat $(foreach run,pqd_slice pqd_top pqd_slice_b pqd_top_b,build/signoff/$(run).failed) 2>/dev/null | tr '\n' ' ')"; \
	for check in figures figures-b scan scan-b xcheck-netlist xcheck-netlist-b spares spares-b revision-b-diff \
	    endpoint-slack mask-layers handoff-signoff; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: no step failed; each run's verdict is the last line of its log"

# 1.2 GHz design files
# Written from the 1.125 GHz ones by scripts/grade_design.py and committed.
# check-grade-designs writes them afresh into the build folder and fails if
# the committed files differ.
GRADE_PERIOD_NS := 0.83334
grade_design = python3 scripts/grade_design.py $(1) $(2) $(GRADE_PERIOD_NS) $(3)

.PHONY: grade-designs check-grade-designs
grade-designs:
	$(call grade_design,design.json,design-1200.json,constraints/pqd_top.func-1200.sdc)
	$(call grade_design,designs/pqd_slice.json,designs/pqd_slice-1200.json,constraints/pqd_slice.func-1200.sdc)

check-grade-designs:
	mkdir -p build/grade_designs
	$(call grade_design,design.json,build/grade_designs/design-1200.json,constraints/pqd_top.func-1200.sdc)
	$(call grade_design,designs/pqd_slice.json,build/grade_designs/pqd_slice-1200.json,constraints/pqd_slice.func-1200.sdc)
	cmp design-1200.json build/grade_designs/design-1200.json
	cmp designs/pqd_slice-1200.json build/grade_designs/pqd_slice-1200.json

# continuous integration
# The slice flow through global placement, which stops on a constraint that
# names nothing, an unconstrained endpoint, an illegal macro or a supply pin
# left unconnected.
ci:
	THREADS=$(THREADS) scripts/ci.sh

# four-state reset check on the RTL
xcheck:
	FLOW_HOME=$(FLOW_HOME) tests/xcheck/run.sh

# TREADY against the core reset, with rst_n sampled one edge late
.PHONY: reset-skew
reset-skew:
	FLOW_HOME=$(FLOW_HOME) tests/reset/run.sh

# four-state reset check on the final netlists
# The platform's models are RVT only, so the scan check's generator writes
# them for every flavour, with the flops' small output delay.
XCHECK_NETLIST_DIR ?= build/xcheck/netlist
STDCELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

XCHECK_TOP_NETLIST ?= $(TOP_DIR)/6_final.v
XCHECK_SLICE_NETLIST ?= $(SLICE_DIR)/6_final.v

xcheck-netlist: $(XCHECK_TOP_NETLIST) $(XCHECK_SLICE_NETLIST)
	mkdir -p $(XCHECK_NETLIST_DIR)
	python3 tests/scan/flavours.py $(XCHECK_NETLIST_DIR)/cells.v $(STDCELL_MODELS)
	FLOW_HOME=$(FLOW_HOME) tests/xcheck/run.sh --netlist $(XCHECK_TOP_NETLIST) --netlist $(XCHECK_SLICE_NETLIST) \
	  --cells $(XCHECK_NETLIST_DIR)/cells.v --out $(XCHECK_NETLIST_DIR)

# scan shift through every chain of the final netlists
.PHONY: scan
SCAN_TOP_NETLIST ?= build/pqd_top/6_final.v
SCAN_SLICE_NETLIST ?= build/pqd_slice/6_final.v

scan:
	FLOW_HOME=$(FLOW_HOME) tests/scan/run.sh --top $(SCAN_TOP_NETLIST) --slice $(SCAN_SLICE_NETLIST)

# figures across the hierarchy
# Flat timing and the clock tree read the netlists and parasitics that signoff
# writes for each level; utilization, channels and SLVT share read the final
# databases. Before routing, a run can point them at earlier netlists and
# databases, with ALLOW_MISSING_PARASITICS=1, and at a database without a
# clock tree with IDEAL_CLOCKS=1 as well. Such figures are marked as no
# sign-off figures.
.PHONY: figures
STA ?= sta
FIGURES_DIR ?= build/figures
FIGURES_WORK_DIR ?= build/figures_work
SLICE_DB ?= $(SLICE_DIR)/6_final.odb
TOP_DB ?= $(TOP_DIR)/6_final.odb
SLICE_SIGNOFF_DIR ?= build/signoff/pqd_slice
TOP_SIGNOFF_DIR ?= build/signoff/pqd_top
SLICE_NETLIST ?= $(SLICE_SIGNOFF_DIR)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF_DIR)/layout/final.v
SLICE_SPEF_SS ?= $(SLICE_SIGNOFF_DIR)/parasitics/SS.spef
SLICE_SPEF_FF ?= $(SLICE_SIGNOFF_DIR)/parasitics/FF.spef
TOP_SPEF_SS ?= $(TOP_SIGNOFF_DIR)/parasitics/SS.spef
TOP_SPEF_FF ?= $(TOP_SIGNOFF_DIR)/parasitics/FF.spef
TOP_SHIFT_SDC ?= constraints/pqd_top.shift.sdc
ALLOW_MISSING_PARASITICS ?= 0
IDEAL_CLOCKS ?= 0
SKEW_LIMIT_PS ?= 100
INSERTION_LIMIT_PS ?= 595
PORT_SPREAD_LIMIT_PS ?= 40
UTILIZATION_LIMIT_PCT ?= 53
CHANNEL_LIMIT_UM ?= 12
SLVT_LIMIT_PCT ?= 32

figures:
	FIGURES_DIR=$(FIGURES_DIR) FIGURES_WORK_DIR=$(FIGURES_WORK_DIR) OPENROAD=$(OPENROAD) STA=$(STA) \
	  SLICE_DB=$(SLICE_DB) TOP_DB=$(TOP_DB) SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
	  SLICE_SPEF_SS=$(SLICE_SPEF_SS) SLICE_SPEF_FF=$(SLICE_SPEF_FF) \
	  TOP_SPEF_SS=$(TOP_SPEF_SS) TOP_SPEF_FF=$(TOP_SPEF_FF) \
	  TOP_FUNC_SDC=$(TOP_FUNC_SDC) TOP_FUNC_1200_SDC=$(TOP_FUNC_1200_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
	  SLICE_FUNC_SDC=$(SLICE_FUNC_SDC) SLICE_FUNC_1200_SDC=$(SLICE_FUNC_1200_SDC) SLICE_SHIFT_SDC=$(SLICE_SHIFT_SDC) \
	  ALLOW_MISSING_PARASITICS=$(ALLOW_MISSING_PARASITICS) IDEAL_CLOCKS=$(IDEAL_CLOCKS) \
	  SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) \
	  PORT_SPREAD_LIMIT_PS=$(PORT_SPREAD_LIMIT_PS) UTILIZATION_LIMIT_PCT=$(UTILIZATION_LIMIT_PCT) \
	  CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  scripts/figures.sh

# hold on the top's inputs
# The stream and credit inputs' hold slack at FF on the database that hold
# repair starts from, and the minimum input delay that would need none. The
# ECO stage writes its database after the balance and before repair, read
# with the extracted wires of the detailed route and the final slice views.
# input-hold-tree reads the tree stage's database on placement estimates, at
# 10 ps, the margin at which the tree stage repaired hold before that repair
# moved to the ECO stage, so that its figures compare with the run records
# of that time.
TREE_HOLD_MARGIN_PS := 10
.PHONY: input-hold input-hold-tree
input_hold = mkdir -p $(TOP_DIR)/reports && DB=$(1) SPEF=$(2) STAGE='$(3)' MARGIN=$(4) FUNC_SDC=$(TOP_FUNC_1200_SDC) \
  SLICE_LIB=$(5) SLICE_LIB_FF=$(6) OUT=$(TOP_DIR)/reports/$(7).txt \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -log $(TOP_DIR)/logs/$(7).log -exit scripts/input_hold.tcl \
  && cat $(TOP_DIR)/reports/$(7).txt

input-hold: $(TOP_DIR)/5_3_eco.odb
	$(call input_hold,$(TOP_DIR)/5_3_eco.balanced.odb,$(TOP_DIR)/5_3_eco.before.spef,ECO stage after the balance before repair,$(HOLD_MARGIN_PS),$(SLICE_FINAL_LIB),$(SLICE_FINAL_LIB_FF),input_hold)

input-hold-tree: $(TOP_DIR)/4_1_cts.odb
	$(call input_hold,$<,,tree stage before repair,$(TREE_HOLD_MARGIN_PS),$(SLICE_LIB),$(SLICE_LIB_FF),input_hold_tree)

# hold buffers by class
# The cells of each level's final database that hold repair added, classed
# by where their chain of hold buffers starts and ends.
.PHONY: hold-buffers
hold_buffers = DB=$(1) OUT=$(2) $(OPENROAD) -no_init -no_splash -exit scripts/hold_buffers.tcl > $(dir $(2))hold_buffers.log 2>&1 \
  || { tail -n 20 $(dir $(2))hold_buffers.log; exit 1; }; cat $(2)

hold-buffers: $(SLICE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	mkdir -p $(SLICE_DIR)/reports $(TOP_DIR)/reports
	$(call hold_buffers,$(SLICE_DIR)/6_final.odb,$(SLICE_DIR)/reports/hold_buffers.txt)
	$(call hold_buffers,$(TOP_DIR)/6_final.odb,$(TOP_DIR)/reports/hold_buffers.txt)

# unit pictures
# The README's block picture and the slice run record's picture, drawn from
# the final DEFs with each unit in a colour of its own.
UNIT_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(BANK_LEF)
.PHONY: unit-pictures
unit-pictures:
	python3 flow/unit_picture.py --slice-only --slice-def $(SLICE_DIR)/6_final.def --lef $(UNIT_LEFS) --out runs/pqd_slice_units.png
	python3 flow/unit_picture.py --top-def $(TOP_DIR)/6_final.def --slice-def $(SLICE_DIR)/6_final.def \
	  --lef $(UNIT_LEFS) $(SLICE_DIR)/pqd_slice.lef --out runs/pqd_top_units.png

ci-slice: $(SLICE_DIR)/3_2_place_gp.odb $(SLICE_DIR)/reports/shift_sdc.txt

# floorplan and scan targets on the legalized slice
# Global placement leaves cells a few nanometres over the bank keep-outs,
# which only legalization clears, so the check reads the placed database.
check-floorplan: $(SLICE_DIR)/3_place.odb
	SETTINGS=$(SLICE_SETTINGS) DB=$< $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

clean-slice:
	rm -rf $(SLICE_DIR)

# top
# The slices are black boxes with the slice RTL's ports. slang still parses
# the slice's units, so their files are read as well.
TOP_RTL := $(addprefix rtl/,pqd_top.sv pqd_lane_queue.sv pqd_config_decoder.sv pqd_tap.sv \
  pqd_bist_ctrl.sv pqd_reset_sync.sv pqd_sync.sv pqd_status_snapshot.sv pqd_tie.sv) $(SLICE_RTL)

top-synth: $(TOP_DIR)/1_synth.v

$(TOP_DIR)/synth.stamp: $(BANK_LIB) FORCE
	$(call stamp,$(TOP_RTL) flow/synth.tcl $(BANK_LIB),$(PERIOD_PS) $(TOOL_VERSIONS))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.stamp
	$(call timed,DESIGN=pqd_top OUT_DIR=$(TOP_DIR) RTL_FILES="$(TOP_RTL)" BLACKBOXES=pqd_slice \
	  PERIOD_PS=$(PERIOD_PS) $(YOSYS) -c flow/synth.tcl -q -l $(TOP_DIR)/logs/1_synth.log,$(TOP_DIR),1_synth)

FORCE:

-include flow/pqd_top/top.mk
-include flow/revision_b.mk
