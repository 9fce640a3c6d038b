# top floorplan, power grid and placement
# The slice's abstract and slow timing view come from the slice flow; both can
# be pointed elsewhere on the command line.
SLICE_LEF ?= $(SLICE_DIR)/pqd_slice.lef
SLICE_LIB ?= $(SLICE_DIR)/pqd_slice_ss.lib
TOP_FUNC_SDC ?= constraints/pqd_top.func.sdc
TOP_FLOW := flow/pqd_top/libraries.tcl
PYTHON_EXE ?= python3

TOP_ENV = OUT_DIR=$(TOP_DIR) NETLIST=$(TOP_DIR)/1_synth.v FUNC_SDC=$(TOP_FUNC_SDC) \
  SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB)
top_openroad = $(TOP_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) \
  -log $(TOP_DIR)/logs/$(1).log -exit flow/pqd_top/$(2).tcl

.PHONY: top-floorplan top-pdn top-place top-bumps

top-floorplan: $(TOP_DIR)/2_1_floorplan.odb
top-pdn: $(TOP_DIR)/2_2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb $(TOP_DIR)/reports/3_place.png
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
	$(call stamp,$(TOP_DIR)/2_2_pdn.odb $(SLICE_LIB) $(TOP_FUNC_SDC) $(TOP_FLOW) flow/pqd_top/place.tcl,$(TOOL_VERSIONS))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/place.stamp
	$(call timed,$(call top_openroad,3_place,place),$(TOP_DIR),3_place)

$(TOP_DIR)/reports/3_place.png: $(TOP_DIR)/3_place.odb flow/pqd_top/picture.py
	$(PYTHON_EXE) flow/pqd_top/picture.py $(TOP_DIR)/3_place.def $@ \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(SLICE_LEF)
