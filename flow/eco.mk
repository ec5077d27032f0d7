# ECO stage: each change set under eco/LEVEL/NAME runs on a routed layout of its level, the full flow's
# (7_finish) or, where its change.tcl sets eco_base_layout to release, the level's release layout (final).
# The release layout of each level is the full flow's with the change set named here.
LANE_RELEASE_ECO := spares
TOP_RELEASE_ECO := spares
LANE_ECOS := $(notdir $(wildcard eco/lane/*))
TOP_ECOS := $(notdir $(wildcard eco/top/*))

eco_setting = $(shell sed -n 's/^set $(2) //p' $(1)/change.tcl)
PYTHON_EXE ?= python3

# GDS of a level: $(1) DEF, $(2) GDS, $(3) log, $(4) top module, $(5) further LEFs, $(6) block GDS
define stream_level
	@echo "stream: $(2)"
	@STREAM_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt STREAM_LEFS='$(TECH_LEF) $(KIT_LEFS) $(5)' \
	STREAM_CELL_GDS='$(CELL_GDS)' STREAM_BLOCK_GDS='$(6)' STREAM_DEF=$(1) STREAM_DESIGN=$(4) STREAM_OUT=$(2).new \
	STREAM_BLACK_BOXES='^fakeram_256x64$$' timeout 1800 python3 flow/common/stream_gds.py > $(3) 2>&1 \
	  || { tail $(3); exit 1; }
	@mv $(2).new $(2)
endef

# $(1) level, $(2) its variable, $(3) change set, $(4) top module, $(5) settings of the level, $(6) further
# LEFs, $(7) block GDS, $(8) equivalence settings, $(9) RTL, $(10) the target's prefix if not $(1); the change
# set's folder is eco/$(1)/$(3) unless $(2)_ECO_SOURCE_$(3) names another
define eco_rules
$(2)_ECO_$(3) := $$($(2))/eco/$(3)
$(2)_ECO_SOURCE_$(3) ?= eco/$(1)/$(3)
$(2)_ECO_MODE_$(3) := $$(call eco_setting,$$($(2)_ECO_SOURCE_$(3)),eco_mode)
ifeq ($$(call eco_setting,$$($(2)_ECO_SOURCE_$(3)),eco_base_layout),release)
$(2)_ECO_BASE_$(3) := $$($(2))/final
$(2)_ECO_BASE_SUM_$(3) := $$($(2))/eco/$$($(2)_RELEASE_ECO)/eco.sum
else
$(2)_ECO_BASE_$(3) := $$($(2))/7_finish
$(2)_ECO_BASE_SUM_$(3) := $$($(2))/7_finish.sum
endif

$$($(2)_ECO_$(3))/eco.sum: $$($(2)_ECO_BASE_SUM_$(3)) $$(wildcard $$($(2)_ECO_SOURCE_$(3))/*) flow/$(1)/eco.tcl \
  flow/common/eco.tcl flow/common/spares.tcl FORCE
	$$(stamp)
$$($(2)_ECO_$(3))/final.odb: $$($(2)_ECO_$(3))/eco.sum | $$($(2)_ECO_BASE_$(3)).odb
	$$(call run_layout,flow/$(1)/eco.tcl,$$($(2)_ECO_$(3))/logs/8_eco.log,$(5) ECO_DIR=$$($(2)_ECO_SOURCE_$(3)) \
	  ECO_BASE_DB=$$($(2)_ECO_BASE_$(3)).odb RESULTS_DIR=$$($(2)_ECO_$(3)))
$$($(2)_ECO_$(3))/final.gds: $$($(2)_ECO_$(3))/final.odb $(7) flow/common/stream_gds.py
	$$(call stream_level,$$($(2)_ECO_$(3))/final.def,$$@,$$($(2)_ECO_$(3))/logs/8_stream.log,$(4),$(6),$(7))

# what the change did, against its base
$$($(2)_ECO_$(3))/eco_report.txt: $$($(2)_ECO_$(3))/final.odb scripts/eco_report.py
	python3 scripts/eco_report.py --base $$($(2)_ECO_BASE_$(3)).def --eco $$($(2)_ECO_$(3))/final.def --out $$@.new \
	  > $$($(2)_ECO_$(3))/logs/eco_report.log || { cat $$($(2)_ECO_$(3))/logs/eco_report.log; exit 1; }
	@mv $$@.new $$@
	@head -12 $$@

# The ECO netlist against the RTL that the change set asks for: the design's own, or a copy with the change
# set's rtl.patch, which is synthesized again for the proof's hints.
$$($(2)_ECO_$(3))/equivalence.ok: $$($(2)_ECO_$(3))/final.odb $(9) $$(wildcard $$($(2)_ECO_SOURCE_$(3))/rtl.patch)
	@rm -f $$@
ifneq ($$(wildcard $$($(2)_ECO_SOURCE_$(3))/rtl.patch),)
	@rm -rf $$($(2)_ECO_$(3))/rtl && mkdir -p $$($(2)_ECO_$(3))/rtl
	@cp --parents $(9) $$($(2)_ECO_$(3))/rtl/
	patch -s -d $$($(2)_ECO_$(3))/rtl -p1 < $$($(2)_ECO_SOURCE_$(3))/rtl.patch
	$$(call run_synthesis,$(4),$$(addprefix $$($(2)_ECO_$(3))/rtl/,$(9)),$$($(1)_synth_sdc),$$($(2)_ECO_$(3))/rtl/1_synth.v,$$($(2)_ECO_$(3))/rtl/synth,$$($(1)_synth_blocks),$$($(1)_synth_parameters))
	$$(call run_equivalence,$(4),$$($(2)_ECO_$(3))/final.v,$$($(2)_ECO_$(3))/equivalence,$$($(2)_ECO_$(3))/rtl/synth/stages,$$(addprefix $$(abspath $$($(2)_ECO_$(3))/rtl)/,$(9)),$(8))
else
	$$(call run_equivalence,$(4),$$($(2)_ECO_$(3))/final.v,$$($(2)_ECO_$(3))/equivalence,$$($(2))/synth/stages,$(9),$(8))
endif
	@touch $$@

# a metal-only change must leave every other layer and every cell as the base has them
$$($(2)_ECO_$(3))/base_layers.txt: $$($(2)_ECO_$(3))/final.gds $$($(2)_ECO_BASE_$(3)).gds scripts/compare_base_layers.py
	$$(PYTHON_EXE) scripts/compare_base_layers.py --base $$($(2)_ECO_BASE_$(3)).gds --eco $$< --top $(4) \
	  --out $$@.new > $$($(2)_ECO_$(3))/logs/base_layers.log 2>&1 \
	  || { tail -20 $$($(2)_ECO_$(3))/logs/base_layers.log; exit 1; }
	@mv $$@.new $$@

.PHONY: $(or $(10),$(1))-eco-$(3)
$(or $(10),$(1))-eco-$(3): $$($(2)_ECO_$(3))/final.gds $$($(2)_ECO_$(3))/eco_report.txt $$($(2)_ECO_$(3))/equivalence.ok \
  $$(if $$(filter metal_only,$$($(2)_ECO_MODE_$(3))),$$($(2)_ECO_$(3))/base_layers.txt)
endef

lane_synth_sdc := $(LANE_SDC)
top_synth_sdc := $(TOP_SDC)
top_synth_blocks = $(LANE_SLOW_LIB)
top_synth_parameters = $(TOP_PARAMETERS)

$(foreach name,$(LANE_ECOS),$(eval $(call eco_rules,lane,LANE,$(name),lzw_lane,$(LANE_SETTINGS),,,,$(LANE_RTL))))
$(foreach name,$(TOP_ECOS),$(eval $(call eco_rules,top,TOP,$(name),grebe_lzw,$(TOP_SETTINGS),$(LANE_LEF),$(LANE_GDS),\
  SLOW_LIB_FILES='$(SLOW_LIB_FILES) $(LANE_SLOW_LIB)' EQUIVALENCE_CLOCKS='clk ring_clk',$(TOP_RTL))))

# The eight-lane derivative takes the top's spare-cell change set on its own routed layout.
TOP8_RELEASE_ECO := spares
$(eval $(call eco_rules,top,TOP8,spares,grebe_lzw8,$(TOP8_SETTINGS),$(LANE_LEF),$(LANE_GDS),\
  SLOW_LIB_FILES='$(SLOW_LIB_FILES) $(LANE_SLOW_LIB)' EQUIVALENCE_CLOCKS='clk ring_clk',$(TOP8_RTL),top8))

# The release layout of each level: the release change set's outputs, once it has proved equal to the RTL.
release_files := odb def v sdc spef gds figures
$(addprefix $(LANE)/final.,$(release_files)): $(LANE)/final.%: $(LANE)/eco/$(LANE_RELEASE_ECO)/final.% \
  | $(LANE)/eco/$(LANE_RELEASE_ECO)/equivalence.ok $(LANE)/eco/$(LANE_RELEASE_ECO)/eco_report.txt
	cp $< $@
$(addprefix $(TOP)/final.,$(release_files)): $(TOP)/final.%: $(TOP)/eco/$(TOP_RELEASE_ECO)/final.% \
  | $(TOP)/eco/$(TOP_RELEASE_ECO)/equivalence.ok $(TOP)/eco/$(TOP_RELEASE_ECO)/eco_report.txt
	cp $< $@
$(LANE)/eco/$(LANE_RELEASE_ECO)/final.def $(LANE)/eco/$(LANE_RELEASE_ECO)/final.v \
  $(LANE)/eco/$(LANE_RELEASE_ECO)/final.sdc $(LANE)/eco/$(LANE_RELEASE_ECO)/final.spef \
  $(LANE)/eco/$(LANE_RELEASE_ECO)/final.figures: $(LANE)/eco/$(LANE_RELEASE_ECO)/final.odb
$(TOP)/eco/$(TOP_RELEASE_ECO)/final.def $(TOP)/eco/$(TOP_RELEASE_ECO)/final.v \
  $(TOP)/eco/$(TOP_RELEASE_ECO)/final.sdc $(TOP)/eco/$(TOP_RELEASE_ECO)/final.spef \
  $(TOP)/eco/$(TOP_RELEASE_ECO)/final.figures: $(TOP)/eco/$(TOP_RELEASE_ECO)/final.odb

$(addprefix $(TOP8)/final.,$(release_files)): $(TOP8)/final.%: $(TOP8)/eco/$(TOP8_RELEASE_ECO)/final.% \
  | $(TOP8)/eco/$(TOP8_RELEASE_ECO)/equivalence.ok $(TOP8)/eco/$(TOP8_RELEASE_ECO)/eco_report.txt
	cp $< $@
$(TOP8)/eco/$(TOP8_RELEASE_ECO)/final.def $(TOP8)/eco/$(TOP8_RELEASE_ECO)/final.v \
  $(TOP8)/eco/$(TOP8_RELEASE_ECO)/final.sdc $(TOP8)/eco/$(TOP8_RELEASE_ECO)/final.spef \
  $(TOP8)/eco/$(TOP8_RELEASE_ECO)/final.figures: $(TOP8)/eco/$(TOP8_RELEASE_ECO)/final.odb

.PHONY: lane-release top-release top8-release
top8-release: $(addprefix $(TOP8)/final.,$(release_files))
lane-release: $(addprefix $(LANE)/final.,$(release_files))
top-release: $(addprefix $(TOP)/final.,$(release_files))

# A change set that adds a cell and moves another, yet claims to be metal-only: the base-layer comparison must
# fail on its GDS and name both cells.
LANE_ECO_SOURCE_claims_metal_only := tests/cases/eco/claims_metal_only
$(eval $(call eco_rules,lane,LANE,claims_metal_only,lzw_lane,$(LANE_SETTINGS),,,,$(LANE_RTL)))
ECO_FAULTS := $(LANE)/eco/claims_metal_only

.PHONY: eco-faults
eco-faults: $(ECO_FAULTS)/final.gds $(LANE)/final.gds
	@status=0; $(PYTHON_EXE) scripts/compare_base_layers.py --base $(LANE)/final.gds --eco $(ECO_FAULTS)/final.gds \
	  --top lzw_lane --out $(ECO_FAULTS)/base_layers.txt > $(ECO_FAULTS)/logs/base_layers.log 2>&1 || status=$$?; \
	  [ $$status -eq 1 ] || { tail $(ECO_FAULTS)/logs/base_layers.log; \
	  echo "eco-faults: the comparison gave exit $$status on a change set that adds and moves a cell, not 1"; exit 1; }
	@grep -q 'only in eco: .*BUFx2_ASAP7_75t_R' $(ECO_FAULTS)/base_layers.txt \
	  || { tail $(ECO_FAULTS)/logs/base_layers.log; echo "eco-faults: failed without naming the added cell"; exit 1; }
	@echo "eco-faults: the metal-only claim of $(LANE_ECO_SOURCE_claims_metal_only) failed as expected"
	@grep -m3 -i 'differ\|added\|moved' $(ECO_FAULTS)/logs/base_layers.log || true
