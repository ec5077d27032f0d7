include tools/tools.mk

BUILD := build
THREADS ?= 6

# kit
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
kit_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# SRAM: the kit's LEF, and a run-time copy of its typical view without power groups for every corner
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_KIT_LIB := $(LIB_DIR)/fakeram_256x64.lib
SRAM_LIB := $(BUILD)/flow/views/fakeram_256x64.lib
export ADDITIONAL_LEFS := $(SRAM_LEF)
export SLOW_LIB_FILES := $(call kit_libs,SS) $(SRAM_LIB)
export FAST_LIB_FILES := $(call kit_libs,FF) $(SRAM_LIB)
export TYPICAL_LIB_FILES := $(call kit_libs,TT) $(SRAM_LIB)
export THREADS
KIT_LEFS = $(SC_LEF) $(SRAM_LEF)

SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG*

$(SRAM_LIB): $(SRAM_KIT_LIB) flow/common/strip_power.py
	@mkdir -p $(@D)
	python3 flow/common/strip_power.py $< $@

# Content stamps: a stage runs again only when the content of its inputs changes. Each stamp holds the sums
# of the stage's scripts and of the stamp before it; the previous stage's database is an order-only input.
.PHONY: FORCE
FORCE:
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON_TCL := $(addprefix flow/common/,settings.tcl load.tcl scan_swap.tcl scan_stitch.tcl figures.tcl)

# checks of a placed level: each mode's constraints match and time every endpoint, macros are legal and
# every supply pin is on the grid; $(1) level, $(2) results, $(3) constraints of the modes, $(4) settings
define check_placed
	@for sdc in $(3); do \
	  $(call layout_command,flow/common/check_design.tcl,$(2)/logs/check_$$(basename $$sdc .sdc).log,LEVEL=$(1) RESULTS_DIR=$(2) CHECK_DB=$(2)/4_place.odb CHECK_SDC=$$sdc $(4)) || exit 1; \
	done
	@touch $@
endef

# lane
LANE := $(BUILD)/lane
LANE_RTL = rtl/common/lzw_pkg.sv $(filter-out rtl/common/lzw_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/lane/*.sv)
LANE_SDC := constraints/lzw_lane.func.sdc
LANE_MODES := func scan_shift
LANE_SDC_ALL := $(foreach mode,$(LANE_MODES),constraints/lzw_lane.$(mode).sdc)
LANE_SDC_FILES := $(wildcard constraints/lzw_lane.*.sdc)
LANE_SETTINGS = SDC_FILE=$(LANE_SDC) RESULTS_DIR=$(LANE)

$(LANE)/1_synth.sum: $(LANE_RTL) $(LANE_SDC_FILES) $(SRAM_LIB) tools/synth.tcl FORCE
	$(stamp)
$(LANE)/1_synth.v: $(LANE)/1_synth.sum
	$(call run_synthesis,lzw_lane,$(LANE_RTL),$(LANE_SDC),$@,$(LANE)/synth)

$(LANE)/2_floorplan.sum: $(LANE)/1_synth.sum flow/lane/setup.tcl flow/lane/floorplan.tcl $(COMMON_TCL) FORCE
	$(stamp)
$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.sum | $(LANE)/1_synth.v
	$(call run_layout,flow/lane/floorplan.tcl,$(LANE)/logs/2_floorplan.log,NETLIST=$(LANE)/1_synth.v $(LANE_SETTINGS))

$(LANE)/3_pdn.sum: $(LANE)/2_floorplan.sum flow/lane/pdn.tcl FORCE
	$(stamp)
$(LANE)/3_pdn.odb: $(LANE)/3_pdn.sum | $(LANE)/2_floorplan.odb
	$(call run_layout,flow/lane/pdn.tcl,$(LANE)/logs/3_pdn.log,$(LANE_SETTINGS))

$(LANE)/4_place.sum: $(LANE)/3_pdn.sum flow/lane/place.tcl FORCE
	$(stamp)
$(LANE)/4_place.odb: $(LANE)/4_place.sum | $(LANE)/3_pdn.odb
	$(call run_layout,flow/lane/place.tcl,$(LANE)/logs/4_place.log,$(LANE_SETTINGS))

$(LANE)/4_place.checked: $(LANE)/4_place.odb flow/common/check_design.tcl $(LANE_SDC_FILES)
	$(call check_placed,lane,$(LANE),$(LANE_SDC_ALL))

# the lane's abstract for the top: a LEF and a timing view at each corner, each written in a session of its own
VIEW_CORNER_ss := slow
VIEW_CORNER_tt := typical
VIEW_CORNER_ff := fast
$(LANE)/views/lzw_lane_%.lib: $(LANE)/4_place.odb flow/lane/abstract.tcl
	$(call run_layout,flow/lane/abstract.tcl,$(LANE)/logs/5_views_$*.log,VIEW_CORNER=$(VIEW_CORNER_$*) $(LANE_SETTINGS))
$(LANE)/views/lzw_lane.lef: $(LANE)/views/lzw_lane_ss.lib

# clock tree, routing and finish, each from the database of the stage before
$(LANE)/5_cts.sum: $(LANE)/4_place.sum flow/lane/cts.tcl flow/common/sram_clock.tcl $(LAYOUT_HOOKS) FORCE
	$(stamp)
$(LANE)/5_cts.odb: $(LANE)/5_cts.sum | $(LANE)/4_place.checked
	$(call run_layout,flow/lane/cts.tcl,$(LANE)/logs/5_cts.log,$(LANE_SETTINGS))

$(LANE)/6_route.sum: $(LANE)/5_cts.sum flow/lane/route.tcl FORCE
	$(stamp)
$(LANE)/6_route.odb: $(LANE)/6_route.sum | $(LANE)/5_cts.odb
	$(call run_layout,flow/lane/route.tcl,$(LANE)/logs/6_route.log,$(LANE_SETTINGS))

$(LANE)/7_finish.sum: $(LANE)/6_route.sum flow/lane/finish.tcl FORCE
	$(stamp)
$(LANE)/7_finish.odb: $(LANE)/7_finish.sum | $(LANE)/6_route.odb
	$(call run_layout,flow/lane/finish.tcl,$(LANE)/logs/7_finish.log,$(LANE_SETTINGS))
$(addprefix $(LANE)/7_finish.,def v sdc spef): $(LANE)/7_finish.odb

# GDS: a level's DEF with the kit's cell layouts as instances, on the platform's layer map. The SRAM has no
# drawn layout and stays an empty cell. The release layout of each level (final) comes out of the ECO stage.
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# hand-off views of the routed lane: timing views from the extracted layout, each corner in a session of its
# own, the abstract, and the final netlist, parasitics and constraints
ROUTED_VIEWS := $(LANE)/routed_views
$(ROUTED_VIEWS)/lzw_lane_%.lib: $(LANE)/final.odb $(LANE)/final.spef flow/lane/views.tcl
	$(call run_layout,flow/lane/views.tcl,$(LANE)/logs/8_views_$*.log,VIEW_CORNER=$(VIEW_CORNER_$*) VIEWS_DIR=$(ROUTED_VIEWS) $(LANE_SETTINGS))
$(ROUTED_VIEWS)/lzw_lane.lef: $(ROUTED_VIEWS)/lzw_lane_ss.lib
$(addprefix $(ROUTED_VIEWS)/lzw_lane.,v spef sdc): $(ROUTED_VIEWS)/lzw_lane.%: $(LANE)/final.%
	@mkdir -p $(@D)
	cp $(LANE)/final.$* $@

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-views lane-equivalence lane-early
.PHONY: lane-cts lane-route lane-finish lane-routed-views
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn: $(LANE)/3_pdn.odb
lane-place: $(LANE)/4_place.checked
lane-views: $(addprefix $(LANE)/views/lzw_lane,.lef _ss.lib _tt.lib _ff.lib)
lane-cts: $(LANE)/5_cts.odb
lane-route: $(LANE)/6_route.odb
lane-finish: $(LANE)/7_finish.odb
lane-routed-views: $(addprefix $(ROUTED_VIEWS)/lzw_lane,.lef _ss.lib _tt.lib _ff.lib .v .spef .sdc) $(LANE)/final.gds

lane-equivalence: $(LANE)/4_place.odb
	$(call run_equivalence,lzw_lane,$(LANE)/4_place.v,$(LANE)/equivalence,$(LANE)/synth/stages,$(LANE_RTL))

lane-early: $(LANE)/4_place.checked
	signoff run signoff/lzw_lane.toml --early $(LANE)/4_place.def --out $(LANE)/early

# Top, on the routed lane's views: the lanes are hardened blocks with a LEF, a GDS and timing views from their
# extracted layout. The top's clock tree is balanced to the lane's own insertion delay, which only these give.
# LANE_VIEWS=$(LANE)/views takes the placed lane's abstract instead, so that CI reaches the top's placement
# and early sign-off without routing the lane. The top's clock tree refuses them, since they carry no clock
# tree and so no insertion delay.
LANE_VIEWS ?= $(ROUTED_VIEWS)
LANE_LEF := $(LANE_VIEWS)/lzw_lane.lef
LANE_SLOW_LIB := $(LANE_VIEWS)/lzw_lane_ss.lib
LANE_FAST_LIB := $(LANE_VIEWS)/lzw_lane_ff.lib
LANE_TYPICAL_LIB := $(LANE_VIEWS)/lzw_lane_tt.lib
LANE_GDS := $(LANE)/final.gds
TOP_MODES := func lanes_off scan_shift
TOP_SDC := constraints/grebe_lzw.func.sdc
TOP_SDC_ALL := $(foreach mode,$(TOP_MODES),constraints/grebe_lzw.$(mode).sdc)
TOP_SDC_FILES := $(wildcard constraints/grebe_lzw.*.sdc)

# Two top levels share the flow: grebe_lzw with six lanes (build/top, make targets top-*) and the eight-lane
# derivative grebe_lzw8 (build/top8, top8-*). Both take the same constraints, and the layout scripts read the
# level's settings from TOP_LEVEL. The derivative's top module is written from grebe_lzw's source.
TOP_RTL = rtl/common/lzw_pkg.sv $(filter-out rtl/common/lzw_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/top/*.sv)
TOP8_RTL = $(filter-out rtl/top/grebe_lzw.sv,$(TOP_RTL)) rtl/derivative/grebe_lzw8.sv
NUM_LANES ?=
TOP_PARAMETERS := $(if $(NUM_LANES),NUM_LANES=$(NUM_LANES))
TOP8_PARAMETERS :=

rtl/derivative/grebe_lzw8.sv: rtl/top/grebe_lzw.sv scripts/derive_top.py
	python3 scripts/derive_top.py $@

# $(1) the level's variable, $(2) its top module, $(3) its build folder and target prefix
define top_flow
$(1) := $$(BUILD)/$(3)
$(1)_SETTINGS = SDC_FILE=$$(TOP_SDC) RESULTS_DIR=$$($(1)) TOP_LEVEL=$(2) ADDITIONAL_LEFS='$$(SRAM_LEF) $$(LANE_LEF)' \
  SLOW_LIB_FILES='$$(SLOW_LIB_FILES) $$(LANE_SLOW_LIB)' FAST_LIB_FILES='$$(FAST_LIB_FILES) $$(LANE_FAST_LIB)'

$$($(1))/parameters: FORCE
	@mkdir -p $$(@D)
	@echo '$$($(1)_PARAMETERS)' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1))/1_synth.sum: $$($(1)_RTL) $$(TOP_SDC_FILES) $$(LANE_SLOW_LIB) $$($(1))/parameters tools/synth.tcl FORCE
	$$(stamp)
$$($(1))/1_synth.v: $$($(1))/1_synth.sum
	$$(call run_synthesis,$(2),$$($(1)_RTL),$$(TOP_SDC),$$@,$$($(1))/synth,$$(LANE_SLOW_LIB),$$($(1)_PARAMETERS))

$$($(1))/2_floorplan.sum: $$($(1))/1_synth.sum $$(LANE_LEF) flow/top/setup.tcl $$(wildcard flow/top/$(2).tcl) \
  flow/top/floorplan.tcl $$(COMMON_TCL) FORCE
	$$(stamp)
$$($(1))/2_floorplan.odb: $$($(1))/2_floorplan.sum | $$($(1))/1_synth.v
	$$(call run_layout,flow/top/floorplan.tcl,$$($(1))/logs/2_floorplan.log,NETLIST=$$($(1))/1_synth.v $$($(1)_SETTINGS))

$$($(1))/3_pdn.sum: $$($(1))/2_floorplan.sum flow/top/pdn.tcl FORCE
	$$(stamp)
$$($(1))/3_pdn.odb: $$($(1))/3_pdn.sum | $$($(1))/2_floorplan.odb
	$$(call run_layout,flow/top/pdn.tcl,$$($(1))/logs/3_pdn.log,$$($(1)_SETTINGS))

$$($(1))/4_place.sum: $$($(1))/3_pdn.sum $$(LANE_FAST_LIB) flow/top/place.tcl FORCE
	$$(stamp)
$$($(1))/4_place.odb: $$($(1))/4_place.sum | $$($(1))/3_pdn.odb
	$$(call run_layout,flow/top/place.tcl,$$($(1))/logs/4_place.log,$$($(1)_SETTINGS))

$$($(1))/4_place.checked: $$($(1))/4_place.odb flow/common/check_design.tcl $$(TOP_SDC_FILES)
	$$(call check_placed,top,$$($(1)),$$(TOP_SDC_ALL),$$($(1)_SETTINGS))

# clock tree, routing and finish, each from the database of the stage before
$$($(1))/5_cts.sum: $$($(1))/4_place.sum flow/top/cts.tcl flow/top/lane_clock.tcl flow/common/sram_clock.tcl $$(LAYOUT_HOOKS) FORCE
	$$(stamp)
$$($(1))/5_cts.odb: $$($(1))/5_cts.sum | $$($(1))/4_place.checked
	$$(if $$(filter $$(ROUTED_VIEWS),$$(LANE_VIEWS)),,$$(error the top's clock tree needs the routed lane's views, not $$(LANE_VIEWS)))
	$$(call run_layout,flow/top/cts.tcl,$$($(1))/logs/5_cts.log,$$($(1)_SETTINGS))

$$($(1))/6_route.sum: $$($(1))/5_cts.sum flow/top/route.tcl FORCE
	$$(stamp)
$$($(1))/6_route.odb: $$($(1))/6_route.sum | $$($(1))/5_cts.odb
	$$(call run_layout,flow/top/route.tcl,$$($(1))/logs/6_route.log,$$($(1)_SETTINGS))

$$($(1))/7_finish.sum: $$($(1))/6_route.sum flow/top/finish.tcl FORCE
	$$(stamp)
$$($(1))/7_finish.odb: $$($(1))/7_finish.sum | $$($(1))/6_route.odb
	$$(call run_layout,flow/top/finish.tcl,$$($(1))/logs/7_finish.log,$$($(1)_SETTINGS))
$$(addprefix $$($(1))/7_finish.,def v sdc spef): $$($(1))/7_finish.odb

.PHONY: $(3)-synth $(3)-floorplan $(3)-pdn $(3)-place $(3)-early $(3)-cts $(3)-route $(3)-finish
$(3)-synth: $$($(1))/1_synth.v
$(3)-floorplan: $$($(1))/2_floorplan.odb
$(3)-pdn: $$($(1))/3_pdn.odb
$(3)-place: $$($(1))/4_place.checked
$(3)-cts: $$($(1))/5_cts.odb
$(3)-route: $$($(1))/6_route.odb
$(3)-finish: $$($(1))/7_finish.odb

# placed timing of the distributor's and collector's trunks, with their reach from the pins' coordinates
.PHONY: $(3)-trunks
$(3)-trunks: $$($(1))/4_place.odb
	$$(call run_layout,flow/top/trunk_timing.tcl,$$($(1))/logs/4_place_trunks.log,$$($(1)_SETTINGS))
	@cat $$($(1))/reports/4_place_trunks.rpt

$(3)-early: $$($(1))/4_place.checked $$(LANE_TYPICAL_LIB)
	signoff run signoff/$(2).toml --early $$($(1))/4_place.def -D lane_views=$$(LANE_VIEWS) --out $$($(1))/early
endef

$(eval $(call top_flow,TOP,grebe_lzw,top))
$(eval $(call top_flow,TOP8,grebe_lzw8,top8))

# floorplan and scan targets of both placed levels
.PHONY: floorplan-check
floorplan-check: $(LANE)/4_place.checked $(TOP)/4_place.checked $(TOP8)/4_place.checked
	python3 scripts/check_floorplan.py --level lane --settings flow/lane/setup.tcl --def $(LANE)/4_place.def --lef $(KIT_LEFS)
	python3 scripts/check_floorplan.py --level top --settings flow/top/setup.tcl --def $(TOP)/4_place.def --lef $(KIT_LEFS) $(LANE_LEF)
	python3 scripts/check_floorplan.py --level top --settings flow/top/setup.tcl flow/top/grebe_lzw8.tcl \
	  --def $(TOP8)/4_place.def --lef $(KIT_LEFS) $(LANE_LEF)

# The top's scan ports held to copies of its settings that move one chain to another edge or span: the placed
# top must fail each with the fault named.
FLOORPLAN_FAULTS := $(BUILD)/checks/bad/floorplan
FLOORPLAN_EDIT_west_on_east := 's/^  west  clk      left /  west  clk      right/'
FLOORPLAN_SEEN_west_on_east := FAIL  pin sides: .*of chain 24 (west) on the west edge, not east
FLOORPLAN_EDIT_north_span := 's/^  north clk      right north  100  160$$/  north clk      right north  200  260/'
FLOORPLAN_SEEN_north_span := FAIL  pin sides: .*of chain 26 (north) at y .*, outside 600.00 to 660.00
floorplan_check_top = python3 scripts/check_floorplan.py --level top --settings $(1) --def $(TOP)/4_place.def \
  --lef $(KIT_LEFS) $(LANE_LEF) > $(2)

# The derivative's settings with its north-east chain moved to the west edge: its placed top must fail.
FLOORPLAN8_EDIT := 's/^  east_north  clk      right north/  east_north  clk      left  north/'
FLOORPLAN8_SEEN := FAIL  pin sides: .*of chain 36 (east_north) on the east edge, not west

.PHONY: floorplan-check-faults
floorplan-check-faults: $(TOP)/4_place.checked $(TOP8)/4_place.checked
	@mkdir -p $(FLOORPLAN_FAULTS)
	@sed $(FLOORPLAN8_EDIT) flow/top/grebe_lzw8.tcl > $(FLOORPLAN_FAULTS)/grebe_lzw8_east_on_west.tcl
	@if cmp -s flow/top/grebe_lzw8.tcl $(FLOORPLAN_FAULTS)/grebe_lzw8_east_on_west.tcl; then \
	  echo "floorplan-check-faults: grebe_lzw8_east_on_west changed nothing"; exit 1; fi
	@if python3 scripts/check_floorplan.py --level top --settings flow/top/setup.tcl \
	  $(FLOORPLAN_FAULTS)/grebe_lzw8_east_on_west.tcl --def $(TOP8)/4_place.def --lef $(KIT_LEFS) $(LANE_LEF) \
	  > $(FLOORPLAN_FAULTS)/grebe_lzw8_east_on_west.txt; then echo "floorplan-check: passed grebe_lzw8_east_on_west"; exit 1; fi
	@grep -q -e '$(FLOORPLAN8_SEEN)' $(FLOORPLAN_FAULTS)/grebe_lzw8_east_on_west.txt \
	  || { cat $(FLOORPLAN_FAULTS)/grebe_lzw8_east_on_west.txt; echo "floorplan-check: grebe_lzw8_east_on_west failed elsewhere"; exit 1; }
	@echo "grebe_lzw8_east_on_west: $$(grep -m1 -e '$(FLOORPLAN8_SEEN)' $(FLOORPLAN_FAULTS)/grebe_lzw8_east_on_west.txt | cut -c1-160)"
	@mkdir -p $(FLOORPLAN_FAULTS)
	@$(foreach fault,west_on_east north_span,\
	  sed $(FLOORPLAN_EDIT_$(fault)) flow/top/setup.tcl > $(FLOORPLAN_FAULTS)/$(fault).tcl; \
	  if cmp -s flow/top/setup.tcl $(FLOORPLAN_FAULTS)/$(fault).tcl; then echo "floorplan-check-faults: $(fault) changed nothing"; exit 1; fi; \
	  if $(call floorplan_check_top,$(FLOORPLAN_FAULTS)/$(fault).tcl,$(FLOORPLAN_FAULTS)/$(fault).txt); then \
	    echo "floorplan-check: passed $(fault)"; exit 1; fi; \
	  grep -q -e '$(FLOORPLAN_SEEN_$(fault))' $(FLOORPLAN_FAULTS)/$(fault).txt \
	    || { cat $(FLOORPLAN_FAULTS)/$(fault).txt; echo "floorplan-check: $(fault) failed elsewhere"; exit 1; }; \
	  echo "$(fault): $$(grep -m1 -e '$(FLOORPLAN_SEEN_$(fault))' $(FLOORPLAN_FAULTS)/$(fault).txt | cut -c1-160)";)

# pictures, drawn by the open tool from a stage's DEF; $(8) is an area in um, the whole die if empty, and
# $(9) a pattern of instance names to highlight
define draw_picture
	@mkdir -p $(dir $(2))
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(abspath $(2)) PICTURE_LAYERS='$(3)' \
	PICTURE_SUPPLIES=$(4) PICTURE_HEATMAP='$(5)' PICTURE_RESOLUTION=$(6) ADDITIONAL_LEFS='$(7)' PICTURE_AREA='$(8)' \
	PICTURE_HIGHLIGHT='$(9)' \
	timeout 600 openroad -exit -no_splash flow/common/picture.tcl > $(2).log 2>&1 || { tail $(2).log; exit 1; }
endef

$(LANE)/pictures/3_pdn.png: $(LANE)/3_pdn.odb flow/common/picture.tcl
	$(call draw_picture,$(LANE)/3_pdn.def,$@,M4 M5 M6,true,,0.08,$(SRAM_LEF))
$(LANE)/pictures/4_place.png: $(LANE)/4_place.odb flow/common/picture.tcl
	$(call draw_picture,$(LANE)/4_place.def,$@,M1 M2 M3 M4 M5 M6,false,,0.08,$(SRAM_LEF))
$(LANE)/pictures/4_place_congestion.png: $(LANE)/4_place.odb flow/common/picture.tcl
	$(call draw_picture,$(LANE)/4_place.def,$@,M4,false,Estimated Congestion (RUDY),0.08,$(SRAM_LEF))
$(LANE)/pictures/6_route.png: $(LANE)/6_route.odb flow/common/picture.tcl
	$(call draw_picture,$(LANE)/6_route.def,$@,M2 M3 M4 M5 M6,true,,0.2,$(SRAM_LEF))
$(TOP)/pictures/3_pdn.png: $(TOP)/3_pdn.odb flow/common/picture.tcl
	$(call draw_picture,$(TOP)/3_pdn.def,$@,M7 M8 M9,true,,0.5,$(LANE_LEF))
$(TOP)/pictures/4_place.png: $(TOP)/4_place.odb flow/common/picture.tcl
	$(call draw_picture,$(TOP)/4_place.def,$@,M1 M2 M3 M4 M5 M6 M7,false,,0.2,$(LANE_LEF))
$(TOP)/pictures/4_place_congestion.png: $(TOP)/4_place.odb flow/common/picture.tcl
	$(call draw_picture,$(TOP)/4_place.def,$@,M4,false,Estimated Congestion (RUDY),0.4,$(LANE_LEF))
$(TOP)/pictures/6_route.png: $(TOP)/6_route.odb flow/common/picture.tcl
	$(call draw_picture,$(TOP)/6_route.def,$@,M2 M3 M4 M5 M6 M7 M9,true,,1.2,$(LANE_LEF))

# the west end of the channel between lanes 1 and 2, with its repeater rows
$(TOP)/pictures/6_route_channel.png: $(TOP)/6_route.odb flow/common/picture.tcl
	$(call draw_picture,$(TOP)/6_route.def,$@,M2 M3 M4 M5 M6,true,,0.08,$(LANE_LEF),40 480 130 500)

# the release layouts with their spare cells highlighted, and no wires
$(LANE)/pictures/release_spares.png: $(LANE)/final.def flow/common/picture.tcl
	$(call draw_picture,$(LANE)/final.def,$@,,false,,0.3,$(SRAM_LEF),,spare_*)
$(TOP)/pictures/release_spares.png: $(TOP)/final.def flow/common/picture.tcl
	$(call draw_picture,$(TOP)/final.def,$@,,false,,0.5,$(LANE_LEF),,spare_*)

# the top's own scan chains on its release layout, one highlight colour a chain
$(TOP)/pictures/release_chains.png: export PICTURE_CHAINS := own
$(TOP)/pictures/release_chains.png: $(TOP)/final.def flow/common/picture.tcl
	$(call draw_picture,$(TOP)/final.def,$@,,false,,0.5,$(LANE_LEF))

# the eight-lane derivative: its routed layout, its release layout's own chains and its spare cells
$(TOP8)/pictures/6_route.png: $(TOP8)/6_route.odb flow/common/picture.tcl
	$(call draw_picture,$(TOP8)/6_route.def,$@,M2 M3 M4 M5 M6 M7 M9,true,,1.2,$(LANE_LEF))
$(TOP8)/pictures/release_chains.png: export PICTURE_CHAINS := own
$(TOP8)/pictures/release_chains.png: $(TOP8)/final.def flow/common/picture.tcl
	$(call draw_picture,$(TOP8)/final.def,$@,,false,,0.5,$(LANE_LEF))
$(TOP8)/pictures/release_spares.png: $(TOP8)/final.def flow/common/picture.tcl
	$(call draw_picture,$(TOP8)/final.def,$@,,false,,0.5,$(LANE_LEF),,spare_*)

.PHONY: lane-pictures top-pictures top8-pictures spare-pictures chain-picture
top8-pictures: $(addprefix $(TOP8)/pictures/,6_route.png release_chains.png release_spares.png)
chain-picture: $(TOP)/pictures/release_chains.png
spare-pictures: $(LANE)/pictures/release_spares.png $(TOP)/pictures/release_spares.png
lane-pictures: $(addprefix $(LANE)/pictures/,4_place.png 4_place_congestion.png 3_pdn.png 6_route.png)
top-pictures: $(addprefix $(TOP)/pictures/,4_place.png 4_place_congestion.png 3_pdn.png 6_route.png 6_route_channel.png)

include flow/eco.mk

.PHONY: print-%
print-%:
	@echo '$($*)'

# Hold buffers of each level by the endpoint class that they serve, and the hold slack that each repair stage
# estimates against the extracted figure at the fast corner on the same endpoints (scripts/hold_classes.py).
# The fast corner's parasitics and each instance's power are sign-off's own, from a whole run of the level
# (HOLD_SIGNOFF, by default the sign-off folder of make signoff).
HOLD_CLASSES := $(BUILD)/hold
HOLD_SIGNOFF ?= $(BUILD)/signoff
HOLD_STAGES := 5_cts:placement:cts 5_cts:global_routing:ctsgr 6_route:global_routing:gr final:spef:final
hold_level_settings_lane = $(LANE_SETTINGS) HOLD_LEVEL=lane SDC_FILE=$(LANE_SDC)
hold_level_settings_top = $(TOP_SETTINGS) HOLD_LEVEL=top
hold_level_settings_top8 = $(TOP8_SETTINGS) HOLD_LEVEL=top
hold_level_dir_lane = $(LANE)
hold_level_dir_top = $(TOP)
hold_level_dir_top8 = $(TOP8)
hold_level_name_lane = lzw_lane
hold_level_name_top = grebe_lzw
hold_level_name_top8 = grebe_lzw8

# $(1) level tag (lane, top or top8)
define hold_classes_rules
.PHONY: hold-classes-$(1)
hold-classes-$(1):
	@mkdir -p $$(HOLD_CLASSES)
	@for stage in $$(HOLD_STAGES); do \
	  db=$$$${stage%%:*}; rest=$$$${stage#*:}; parasitics=$$$${rest%%:*}; tag=$$$${rest#*:}; \
	  $$(call layout_command,flow/common/hold_classes.tcl,$$(HOLD_CLASSES)/$(1)_$$$$tag.log,\
	    $$(hold_level_settings_$(1)) HOLD_DB=$$(hold_level_dir_$(1))/$$$$db.odb HOLD_PARASITICS=$$$$parasitics \
	    HOLD_SPEF=$$(HOLD_SIGNOFF)/$$(hold_level_name_$(1))/parasitics/FF.spef \
	    HOLD_BUFFERS_OUT=$$(HOLD_CLASSES)/$(1)_$$$${tag}_buffers.tsv HOLD_ENDPOINTS_OUT=$$(HOLD_CLASSES)/$(1)_$$$${tag}_endpoints.tsv) \
	  || exit 1; \
	done
	python3 scripts/hold_classes.py --level $(1) --folder $$(HOLD_CLASSES) --out $$(HOLD_CLASSES)/$(1).txt \
	  --power $$(HOLD_SIGNOFF)/$$(hold_level_name_$(1))/power/instances.tsv
endef
$(foreach level,lane top top8,$(eval $(call hold_classes_rules,$(level))))

.PHONY: hold-classes hold-classes-faults
hold-classes: hold-classes-lane hold-classes-top hold-classes-top8

# the lane's report on a final table with a class that the report does not know: it must stop
HOLD_CLASS_FAULTS := $(BUILD)/checks/bad/hold_classes
hold-classes-faults:
	@mkdir -p $(HOLD_CLASS_FAULTS)
	@for tag in cts ctsgr gr final; do cp $(HOLD_CLASSES)/lane_$${tag}_endpoints.tsv $(HOLD_CLASS_FAULTS)/; done
	@cp $(HOLD_CLASSES)/lane_cts_buffers.tsv $(HOLD_CLASSES)/lane_gr_buffers.tsv $(HOLD_CLASS_FAULTS)/
	@sed '2s/\tscan\t\|\tport\t\|\tsram\t\|\treg\t/\tclock\t/' $(HOLD_CLASSES)/lane_final_buffers.tsv \
	  > $(HOLD_CLASS_FAULTS)/lane_final_buffers.tsv
	@! cmp -s $(HOLD_CLASSES)/lane_final_buffers.tsv $(HOLD_CLASS_FAULTS)/lane_final_buffers.tsv \
	  || { echo "hold-classes-faults: nothing changed"; exit 1; }
	@if python3 scripts/hold_classes.py --level lane --folder $(HOLD_CLASS_FAULTS) --out $(HOLD_CLASS_FAULTS)/lane.txt \
	  > /dev/null 2> $(HOLD_CLASS_FAULTS)/lane.log; then echo "hold-classes: passed an unknown class"; exit 1; fi
	@grep -q "class 'clock'" $(HOLD_CLASS_FAULTS)/lane.log \
	  || { cat $(HOLD_CLASS_FAULTS)/lane.log; echo "hold-classes: the unknown class failed elsewhere"; exit 1; }
	@echo "unknown class: $$(cat $(HOLD_CLASS_FAULTS)/lane.log)"
