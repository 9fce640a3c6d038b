# top floorplan, power grid and placement
# The slice's abstract and timing views come from the slice flow. The stages
# up to detailed routing read the views of the globally routed slice, so that
# the top can start while the slice is routed; the ECO stage reads the final
# views. All can be pointed elsewhere on the command line.
SLICE_LEF ?= $(SLICE_EARLY_DIR)/pqd_slice.lef
SLICE_LIB ?= $(SLICE_EARLY_DIR)/pqd_slice_ss.lib
SLICE_LIB_FF ?= $(SLICE_EARLY_DIR)/pqd_slice_ff.lib
SLICE_LATENCY ?= $(SLICE_EARLY_DIR)/pqd_slice_ss.insertion.txt
SLICE_FINAL_LIB ?= $(SLICE_DIR)/pqd_slice_ss.lib
SLICE_FINAL_LIB_FF ?= $(SLICE_DIR)/pqd_slice_ff.lib
SLICE_FINAL_LATENCY ?= $(SLICE_DIR)/pqd_slice_ss.insertion.txt
TOP_FUNC_SDC ?= constraints/pqd_top.func.sdc
TOP_FUNC_1200_SDC ?= constraints/pqd_top.func-1200.sdc
TOP_FLOW_SDCS := $(TOP_FUNC_1200_SDC) $(TOP_FUNC_SDC)
TOP_FLOW := flow/pqd_top/libraries.tcl flow/by_name.tcl flow/remove_unloaded.tcl
PYTHON_EXE ?= python3

TOP_ENV = OUT_DIR=$(TOP_DIR) NETLIST=$(TOP_DIR)/1_synth.v FUNC_SDC=$(TOP_FUNC_1200_SDC) \
  SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB) SLICE_LIB_FF=$(SLICE_LIB_FF) SLICE_LATENCY=$(SLICE_LATENCY)
# A third argument sets variables after TOP_ENV, so that they win over it.
top_openroad = $(TOP_ENV) $(3) $(OPENROAD) -no_init -no_splash -threads $(THREADS) \
  -log $(TOP_DIR)/logs/$(1).log -exit flow/pqd_top/$(2).tcl

.PHONY: top-floorplan top-pdn top-place top-cts top-grt top-route top-final top-eco top-bumps

top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-pdn: $(TOP_DIR)/2_2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb $(TOP_DIR)/reports/3_place.png
top-cts: $(TOP_DIR)/4_cts.odb
top-bumps: flow/pqd_top/bumps.tcl flow/pqd_top/bumps.toml

# bump map, committed with its generator
flow/pqd_top/bumps.tcl flow/pqd_top/bumps.toml &: flow/pqd_top/bumps.py
	$(PYTHON_EXE) $<

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/1_synth.v $(SLICE_LEF) $(SLICE_LIB) FORCE
	$(call stamp,$(TOP_DIR)/1_synth.v $(SLICE_LEF) $(SLICE_LIB) $(TOP_FLOW) flow/pqd_top/floorplan.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call timed,$(call top_openroad,2_1_floorplan,floorplan),$(TOP_DIR),2_1_floorplan)

$(TOP_DIR)/pdn.stamp: $(TOP_DIR)/2_1_floorplan.odb flow/pqd_top/bumps.tcl FORCE
	$(call stamp,$(TOP_DIR)/2_1_floorplan.odb $(SLICE_LIB) $(TOP_FLOW) flow/pqd_top/bumps.tcl flow/pqd_top/pdn.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/2_2_pdn.odb: $(TOP_DIR)/pdn.stamp
	$(call timed,$(call top_openroad,2_2_pdn,pdn),$(TOP_DIR),2_2_pdn)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/2_2_pdn.odb FORCE
	$(call stamp,$(TOP_DIR)/2_2_pdn.odb $(SLICE_LIB) $(TOP_FLOW_SDCS) $(TOP_FLOW) flow/spare_cells.tcl flow/pqd_top/place.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.stamp
	$(call timed,$(call top_openroad,3_place,place),$(TOP_DIR),3_place)

$(TOP_DIR)/reports/3_place.png: $(TOP_DIR)/3_place.odb flow/pqd_top/picture.py flow/lef_sizes.py
	$(PYTHON_EXE) flow/pqd_top/picture.py $(TOP_DIR)/3_place.def $@ \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(SLICE_LEF)

$(SLICE_LATENCY): $(SLICE_LIB)

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/3_place.odb $(SLICE_LIB_FF) $(SLICE_LATENCY) FORCE
	$(call stamp,$(TOP_DIR)/3_place.odb $(SLICE_LIB) $(SLICE_LIB_FF) $(SLICE_LATENCY) $(TOP_FLOW_SDCS) flow/pqd_top/corners.tcl flow/vt_swap.tcl \
	  flow/by_name.tcl flow/remove_unloaded.tcl flow/clock_tree.tcl flow/clock_arrival.tcl flow/pqd_top/cts.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/cts.stamp
	$(call timed,$(call top_openroad,4_cts,cts),$(TOP_DIR),4_cts)

$(TOP_DIR)/global_route.stamp: $(TOP_DIR)/4_cts.odb FORCE
	$(call stamp,$(TOP_DIR)/4_cts.odb $(SLICE_LIB) $(SLICE_LIB_FF) $(TOP_FLOW_SDCS) flow/pqd_top/corners.tcl flow/vt_swap.tcl flow/pqd_top/global_route.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/global_route.stamp
	$(call timed,$(call top_openroad,5_1_grt,global_route),$(TOP_DIR),5_1_grt)

$(TOP_DIR)/detail_route.stamp: $(TOP_DIR)/5_1_grt.odb FORCE
	$(call stamp,$(TOP_DIR)/5_1_grt.odb flow/pqd_top/detail_route.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/detail_route.stamp
	$(call timed,$(call top_openroad,5_2_route,detail_route),$(TOP_DIR),5_2_route)

$(SLICE_FINAL_LATENCY): $(SLICE_FINAL_LIB)

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/5_2_route.odb $(SLICE_FINAL_LIB) $(SLICE_FINAL_LIB_FF) $(SLICE_FINAL_LATENCY) FORCE
	$(call stamp,$(TOP_DIR)/5_2_route.odb $(SLICE_FINAL_LIB) $(SLICE_FINAL_LIB_FF) $(SLICE_FINAL_LATENCY) $(TOP_FLOW_SDCS) \
	  flow/pqd_top/corners.tcl flow/vt_swap.tcl flow/clock_arrival.tcl flow/eco_route.tcl flow/hold_report.tcl flow/by_name.tcl flow/pqd_top/clock_balance.tcl flow/pqd_top/eco.tcl,$(HOLD_MARGIN_PS) $(TOOL_VERSIONS))

$(TOP_DIR)/5_3_eco.odb: $(TOP_DIR)/eco.stamp
	$(call timed,$(call top_openroad,5_3_eco,eco,SLICE_LIB=$(SLICE_FINAL_LIB) SLICE_LIB_FF=$(SLICE_FINAL_LIB_FF) \
	  SLICE_LATENCY=$(SLICE_FINAL_LATENCY)),$(TOP_DIR),5_3_eco)

# fixes after the full reroute, as in the slice
$(TOP_DIR)/fix.stamp: $(TOP_DIR)/5_3_eco.odb FORCE
	$(call stamp,$(TOP_DIR)/5_3_eco.odb $(TOP_DIR)/5_3_eco.after.spef $(SLICE_FINAL_LIB) $(SLICE_FINAL_LIB_FF) $(SLICE_LEF) \
	  $(TOP_FLOW_SDCS) flow/pqd_top/corners.tcl flow/vt_swap.tcl $(ROUTE_FIX_FLOW) flow/pqd_top/fast_reference.tcl flow/pqd_top/fix.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/5_4_fix.odb: $(TOP_DIR)/fix.stamp
	$(call timed,$(call top_openroad,5_4_repair,fix,SLICE_LIB=$(SLICE_FINAL_LIB) SLICE_LIB_FF=$(SLICE_FINAL_LIB_FF)) \
	  && $(call route_fix,$(TOP_DIR),M2-M7,$(SLICE_LEF)),$(TOP_DIR),5_4_fix)

$(TOP_DIR)/finish.stamp: $(TOP_DIR)/5_4_fix.odb FORCE
	$(call stamp,$(TOP_DIR)/5_4_fix.odb flow/fill.tcl flow/pqd_top/finish.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/finish.stamp
	$(call timed,$(call top_openroad,6_final,finish),$(TOP_DIR),6_final)

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.gds $(SLICE_LEF)
	$(call stream,$(TOP_DIR),pqd_top,$(SLICE_LEF),$(SLICE_DIR)/6_final.gds)

top-grt: $(TOP_DIR)/5_1_grt.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-eco: $(TOP_DIR)/5_3_eco.odb
top-final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds

# hand-off views of the top
# As for the slice, each timing view comes from a session with its corner
# alone and an SDC without driving cells.
$(TOP_DIR)/pqd_top.views.sdc: $(TOP_FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< | sed '$(FREE_SCAN_EN)' > $@
	grep -q '^set_case_analysis 0 \[get_ports scan_mode\]$$' $@

$(TOP_DIR)/pqd_top_%.lib: $(TOP_DIR)/6_final.odb $(TOP_DIR)/pqd_top.views.sdc $(SLICE_DIR)/pqd_slice_%.lib flow/pqd_top/views.tcl
	$(call timed,CORNERS=$(corner_$*) VIEWS_SDC=$(TOP_DIR)/pqd_top.views.sdc SLICE_DIR=$(SLICE_DIR) \
	  $(call top_openroad,views_$*,views),$(TOP_DIR),views_$*)

$(TOP_DIR)/pqd_top.lef $(TOP_DIR)/pqd_top_ss.spef: $(TOP_DIR)/pqd_top_ss.lib

top-views: $(foreach view,ss tt ff,$(TOP_DIR)/pqd_top_$(view).lib)
