# revision B
# A functional change made in metal only, on the base's final databases. The
# patch in eco/ is applied to a copy of the RTL and bench, which is then
# synthesized for sign-off's equivalence check. Each level's change is a
# list of spare cell pins and the nets they join, applied by a stage of its
# own on the base's final database. Only the touched nets are routed again,
# in a scratch session that holds every other net's wiring. Their new wiring
# is spliced into the patched DEF, which is compared with the base's, and
# encoded into the patched database, whose DEF must equal the spliced one.
REVISION_B_PATCH := eco/revision_b.patch
REVISION_B_MODULES = $(sort $(patsubst b/rtl/%.sv,%,$(filter b/rtl/%,$(shell sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' $(REVISION_B_PATCH)))))

.PHONY: revision-b revision-b-source revision-b-diff slice-b top-b slice-b-views top-b-views handoff-b

$(REVISION_B_DIR)/source.stamp: FORCE
	$(call stamp,$(REVISION_B_PATCH) $(sort $(wildcard rtl/*.sv)) tb/pqd_tb.sv)

$(REVISION_B_DIR)/patched: $(REVISION_B_DIR)/source.stamp
	rm -rf $(REVISION_B_DIR)/rtl $(REVISION_B_DIR)/tb
	cp -r rtl tb $(REVISION_B_DIR)/
	patch -p1 -s -d $(REVISION_B_DIR) < $(REVISION_B_PATCH)
	touch $@

revision-b-source: $(REVISION_B_DIR)/patched

# modules that the revision changes, and the signals in which they differ
$(REVISION_B_DIR)/revision_diff.txt: $(REVISION_B_DIR)/patched scripts/revision_diff.tcl
	BASE_DIR=rtl REVISED_DIR=$(REVISION_B_DIR)/rtl MODULES="$(REVISION_B_MODULES)" OUT=$@ \
	  $(YOSYS) -q -c scripts/revision_diff.tcl -l $(REVISION_B_DIR)/revision_diff.log
	cat $@

revision-b-diff: $(REVISION_B_DIR)/revision_diff.txt

# synthesis of the patched copy
$(SLICE_B_DIR)/synth.stamp: $(REVISION_B_DIR)/patched $(BANK_LIB) FORCE
	$(call stamp,$(addprefix $(REVISION_B_DIR)/,$(SLICE_RTL)) flow/synth.tcl $(BANK_LIB),$(PERIOD_PS) $(TOOL_VERSIONS))

$(SLICE_B_DIR)/1_synth.v: $(SLICE_B_DIR)/synth.stamp
	$(call timed,DESIGN=pqd_slice OUT_DIR=$(SLICE_B_DIR) RTL_FILES="$(addprefix $(REVISION_B_DIR)/,$(SLICE_RTL))" BLACKBOXES= \
	  PERIOD_PS=$(PERIOD_PS) $(YOSYS) -c flow/synth.tcl -q -l $(SLICE_B_DIR)/logs/1_synth.log,$(SLICE_B_DIR),1_synth)

$(TOP_B_DIR)/synth.stamp: $(REVISION_B_DIR)/patched $(BANK_LIB) FORCE
	$(call stamp,$(addprefix $(REVISION_B_DIR)/,$(TOP_RTL)) flow/synth.tcl $(BANK_LIB),$(PERIOD_PS) $(TOOL_VERSIONS))

$(TOP_B_DIR)/1_synth.v: $(TOP_B_DIR)/synth.stamp
	$(call timed,DESIGN=pqd_top OUT_DIR=$(TOP_B_DIR) RTL_FILES="$(addprefix $(REVISION_B_DIR)/,$(TOP_RTL))" BLACKBOXES=pqd_slice \
	  PERIOD_PS=$(PERIOD_PS) $(YOSYS) -c flow/synth.tcl -q -l $(TOP_B_DIR)/logs/1_synth.log,$(TOP_B_DIR),1_synth)

# metal change
# $(1) level folder, $(2) base folder, $(3) patch, $(4) routing layers,
# $(5) extra LEFs
METAL_ECO_FLOW := flow/platform.tcl flow/metal_eco.tcl flow/metal_eco_route.tcl flow/metal_eco_wires.tcl \
  scripts/splice_nets.py scripts/wiring_compare.py
define metal_eco
	@mkdir -p $(1)/logs $(1)/reports
	@start=$$(date +%s); \
	DB_IN=$(2)/6_final.odb PATCH=$(3) OUT_DIR=$(1) $(OPENROAD) -no_init -no_splash -threads $(THREADS) \
	  -log $(1)/logs/6_1_patch.log -exit flow/metal_eco.tcl > /dev/null && \
	DEF_IN=$(1)/6_1_patched.def NETS=$(1)/routed_nets.txt DEF_OUT=$(1)/6_2_routed.def LAYERS=$(4) EXTRA_LEFS="$(5)" \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -log $(1)/logs/6_2_route.log -exit flow/metal_eco_route.tcl > /dev/null && \
	python3 scripts/splice_nets.py $(1)/6_1_patched.def $(1)/6_2_routed.def $(1)/routed_nets.txt $(1)/6_2_spliced.def && \
	python3 scripts/wiring_compare.py $(2)/6_final.def $(1)/6_2_spliced.def $(1)/touched_nets.txt > $(1)/reports/wiring_compare.txt && \
	DB_IN=$(1)/6_1_patched.odb DEF=$(1)/6_2_routed.def NETS=$(1)/routed_nets.txt OUT=$(1)/6_final $(OPENROAD) -no_init -no_splash \
	  -threads $(THREADS) -log $(1)/logs/6_3_wires.log -exit flow/metal_eco_wires.tcl > /dev/null && \
	cmp $(1)/6_2_spliced.def $(1)/6_final.def && \
	echo "6_metal_eco $$(( $$(date +%s) - start )) s" >> $(1)/logs/runtime.txt
endef

$(SLICE_B_DIR)/eco.stamp: $(SLICE_DIR)/6_final.odb $(SLICE_B_DIR)/1_synth.v FORCE
	$(call stamp,$(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.def eco/pqd_slice_b.eco $(METAL_ECO_FLOW) $(SLICE_PLATFORM),$(TOOL_VERSIONS))

$(SLICE_B_DIR)/6_final.odb: $(SLICE_B_DIR)/eco.stamp
	$(call metal_eco,$(SLICE_B_DIR),$(SLICE_DIR),eco/pqd_slice_b.eco,M2-M6,)

$(SLICE_B_DIR)/6_final.def $(SLICE_B_DIR)/6_final.v: $(SLICE_B_DIR)/6_final.odb

$(SLICE_B_DIR)/6_final.gds: $(SLICE_B_DIR)/6_final.odb
	$(call stream,$(SLICE_B_DIR),pqd_slice,,)

# slice views of revision B, as for the base
slice_b_openroad = $(SLICE_ENV) OUT_DIR=$(SLICE_B_DIR) IN_DIR=$(SLICE_B_DIR) VIEW_STAGE=6_final $(OPENROAD) \
  -no_init -no_splash -threads $(THREADS) -log $(SLICE_B_DIR)/logs/$(1).log -exit flow/pqd_slice/$(2).tcl

$(SLICE_B_DIR)/views.stamp: $(SLICE_B_DIR)/6_final.odb $(SLICE_DIR)/pqd_slice.views.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) $(SLICE_PLATFORM) flow/clock_arrival.tcl flow/pqd_slice/abstract.tcl flow/pqd_slice/timing_model.tcl,$(TOOL_VERSIONS))

$(SLICE_B_DIR)/pqd_slice.lef: $(SLICE_B_DIR)/views.stamp
	$(call timed,$(call slice_b_openroad,abstract,abstract),$(SLICE_B_DIR),abstract)

$(SLICE_B_DIR)/pqd_slice_%.lib: $(SLICE_B_DIR)/views.stamp
	$(call timed,CORNERS=$(corner_$*) $(call slice_b_openroad,timing_model_$*,timing_model),$(SLICE_B_DIR),timing_model_$*)

$(SLICE_B_DIR)/pqd_slice.pins.csv: $(SLICE_B_DIR)/6_final.odb flow/pin_order.tcl
	DB=$< OUT=$@ $(OPENROAD) -no_init -no_splash -exit flow/pin_order.tcl > $(SLICE_B_DIR)/logs/pin_order.log 2>&1

slice-b-views: $(SLICE_B_DIR)/pqd_slice.lef $(foreach view,ss tt ff,$(SLICE_B_DIR)/pqd_slice_$(view).lib)
slice-b: $(SLICE_B_DIR)/6_final.gds slice-b-views

# top of revision B, on the slice's revision B views
$(TOP_B_DIR)/eco.stamp: $(TOP_DIR)/6_final.odb $(TOP_B_DIR)/1_synth.v $(SLICE_B_DIR)/pqd_slice.lef FORCE
	$(call stamp,$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(SLICE_B_DIR)/pqd_slice.lef eco/pqd_top_b.eco $(METAL_ECO_FLOW),$(TOOL_VERSIONS))

$(TOP_B_DIR)/6_final.odb: $(TOP_B_DIR)/eco.stamp
	$(call metal_eco,$(TOP_B_DIR),$(TOP_DIR),eco/pqd_top_b.eco,M2-M7,$(SLICE_B_DIR)/pqd_slice.lef)

$(TOP_B_DIR)/6_final.def $(TOP_B_DIR)/6_final.v: $(TOP_B_DIR)/6_final.odb

$(TOP_B_DIR)/6_final.gds: $(TOP_B_DIR)/6_final.odb $(SLICE_B_DIR)/6_final.gds $(SLICE_B_DIR)/pqd_slice.lef
	$(call stream,$(TOP_B_DIR),pqd_top,$(SLICE_B_DIR)/pqd_slice.lef,$(SLICE_B_DIR)/6_final.gds)

$(TOP_B_DIR)/pqd_top_%.lib: $(TOP_B_DIR)/6_final.odb $(TOP_DIR)/pqd_top.views.sdc $(SLICE_B_DIR)/pqd_slice_%.lib flow/pqd_top/views.tcl
	$(call timed,CORNERS=$(corner_$*) VIEWS_SDC=$(TOP_DIR)/pqd_top.views.sdc SLICE_DIR=$(SLICE_B_DIR) OUT_DIR=$(TOP_B_DIR) \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -log $(TOP_B_DIR)/logs/views_$*.log -exit flow/pqd_top/views.tcl,$(TOP_B_DIR),views_$*)

$(TOP_B_DIR)/pqd_top.lef $(TOP_B_DIR)/pqd_top_ss.spef: $(TOP_B_DIR)/pqd_top_ss.lib

top-b-views: $(foreach view,ss tt ff,$(TOP_B_DIR)/pqd_top_$(view).lib)
top-b: $(TOP_B_DIR)/6_final.gds top-b-views

revision-b: revision-b-diff slice-b top-b

# design files of revision B
# Written from the base's by scripts/revision_design.py and then graded like
# them, and committed. check-revision-b-designs writes them afresh into the
# build folder and fails if the committed files differ.
REVISION_B_TESTS := '+test=credit_share +then=config_behind_stall'
revision_b_design = python3 scripts/revision_design.py $(1) $(2) $(REVISION_B_DIR) $(REVISION_B_TESTS)

.PHONY: revision-b-designs check-revision-b-designs
revision-b-designs:
	$(call revision_b_design,design.json,designs/pqd_top_b.json)
	$(call revision_b_design,designs/pqd_slice.json,designs/pqd_slice_b.json)
	$(call grade_design,designs/pqd_top_b.json,designs/pqd_top_b-1200.json,constraints/pqd_top.func-1200.sdc)
	$(call grade_design,designs/pqd_slice_b.json,designs/pqd_slice_b-1200.json,constraints/pqd_slice.func-1200.sdc)

check-revision-b-designs:
	mkdir -p build/revision_b_designs
	$(call revision_b_design,design.json,build/revision_b_designs/pqd_top_b.json)
	$(call revision_b_design,designs/pqd_slice.json,build/revision_b_designs/pqd_slice_b.json)
	$(call grade_design,build/revision_b_designs/pqd_top_b.json,build/revision_b_designs/pqd_top_b-1200.json,constraints/pqd_top.func-1200.sdc)
	$(call grade_design,build/revision_b_designs/pqd_slice_b.json,build/revision_b_designs/pqd_slice_b-1200.json,constraints/pqd_slice.func-1200.sdc)
	for name in pqd_top_b pqd_top_b-1200 pqd_slice_b pqd_slice_b-1200; do \
	  cmp designs/$$name.json build/revision_b_designs/$$name.json || exit 1; \
	done

# spare cells of each level, and the spare list of the hand-off
SPARE_REACH_UM := 25
spare_check = mkdir -p $(dir $(2)) && DB=$(1) OUT=$(2).txt LIST=$(2).csv REACH=$(SPARE_REACH_UM) \
  $(OPENROAD) -no_init -no_splash -exit scripts/check_spares.tcl > $(2).log 2>&1 || { cat $(2).txt 2>/dev/null; tail -n 20 $(2).log; exit 1; }; \
  cat $(2).txt

.PHONY: spares spares-b endpoint-slack mask-layers check-spares-placed
spares: $(SLICE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	@$(call spare_check,$(SLICE_DIR)/6_final.odb,$(SLICE_DIR)/reports/spares)
	@$(call spare_check,$(TOP_DIR)/6_final.odb,$(TOP_DIR)/reports/spares)

# the slice's spares as placed, in continuous integration
check-spares-placed: $(SLICE_DIR)/3_place.odb
	@$(call spare_check,$<,$(SLICE_DIR)/reports/3_place.spares)

spares-b: $(SLICE_B_DIR)/reports/spares.csv $(TOP_B_DIR)/reports/spares.csv
	@cat $(SLICE_B_DIR)/reports/spares.txt $(TOP_B_DIR)/reports/spares.txt

# slack of every endpoint, base against revision B
# Each level is timed alone on its sign-off netlist and parasitics, setup at
# SS and hold at FF in mode func at 1.125 GHz, and the two lists compared.
ENDPOINTS_DIR ?= build/endpoints
endpoint_slack = LEVEL=$(1) CORNER=$(2) NETLIST=build/signoff/$(3)/layout/final.v SPEF=build/signoff/$(3)/parasitics/$(4).spef \
  SDC=$(5) SLICE_LIB=$(6) OUT=$(ENDPOINTS_DIR)/$(3)_$(4).txt $(STA) -no_init -no_splash -threads 1 -exit scripts/endpoint_slack.tcl \
  > $(ENDPOINTS_DIR)/$(3)_$(4).log 2>&1 || { tail -n 20 $(ENDPOINTS_DIR)/$(3)_$(4).log; exit 1; }

endpoint-slack:
	mkdir -p $(ENDPOINTS_DIR)
	for corner in "slow SS ss" "fast FF ff"; do \
	  set -- $$corner; \
	  for run in pqd_slice pqd_slice_b; do \
	    $(call endpoint_slack,slice,$$1,$${run},$$2,$(SLICE_FUNC_SDC),) || exit 1; \
	  done; \
	  $(call endpoint_slack,top,$$1,pqd_top,$$2,$(TOP_FUNC_SDC),$(SLICE_DIR)/pqd_slice_$$3.lib) || exit 1; \
	  $(call endpoint_slack,top,$$1,pqd_top_b,$$2,$(TOP_FUNC_SDC),$(SLICE_B_DIR)/pqd_slice_$$3.lib) || exit 1; \
	done
	{ for level in slice top; do for code in SS FF; do \
	    python3 scripts/slack_compare.py $(ENDPOINTS_DIR)/pqd_$${level}_$$code.txt $(ENDPOINTS_DIR)/pqd_$${level}_b_$$code.txt "$$level $$code" || exit 1; \
	  done; done; } > $(ENDPOINTS_DIR)/compare.txt
	cat $(ENDPOINTS_DIR)/compare.txt

# mask layers that revision B changes, from the GDS of both revisions
LAYER_TABLE := $(PLATFORM_DIR)/KLayout/asap7.lyp
$(REVISION_B_DIR)/mask_layers.txt: $(SLICE_DIR)/6_final.gds $(SLICE_B_DIR)/6_final.gds $(TOP_DIR)/6_final.gds $(TOP_B_DIR)/6_final.gds scripts/mask_layers.py
	{ echo "pqd_slice"; $(PYTHON_EXE) scripts/mask_layers.py $(SLICE_DIR)/6_final.gds $(SLICE_B_DIR)/6_final.gds $(LAYER_TABLE) && \
	  echo "pqd_top"; $(PYTHON_EXE) scripts/mask_layers.py $(TOP_DIR)/6_final.gds $(TOP_B_DIR)/6_final.gds $(LAYER_TABLE); } > $@.new
	mv $@.new $@

mask-layers: $(REVISION_B_DIR)/mask_layers.txt
	cat $<

$(SLICE_B_DIR)/reports/spares.csv: $(SLICE_B_DIR)/6_final.odb scripts/check_spares.tcl flow/spare_cells.tcl
	@$(call spare_check,$<,$(SLICE_B_DIR)/reports/spares)

$(TOP_B_DIR)/reports/spares.csv: $(TOP_B_DIR)/6_final.odb scripts/check_spares.tcl flow/spare_cells.tcl
	@$(call spare_check,$<,$(TOP_B_DIR)/reports/spares)
