CHECKS := $(BUILD)/checks

# The checks read each level's files where they stand and never rebuild them. Before the top is routed,
# CHECK_TOP_STAGE=4_place points them at the placed top.
CHECK_TOP_STAGE ?= final
CHECK_LEFS = $(KIT_LEFS) $(ROUTED_VIEWS)/lzw_lane.lef

# Flat timing across both levels, each mode at each corner in a session of its own. A whole sign-off run of
# a level can stand in for its flow files: FLAT_LANE_RUN=DIR takes DIR/layout/final.v and
# DIR/parasitics/SS.spef and FF.spef, FLAT_TOP_RUN the same. The placed top is timed with ideal clocks and
# wire estimates from its placement.
FLAT_MODES := func lanes_off scan_shift
FLAT_CORNERS := slow fast
FLAT_SPEF_CORNER_slow := SS
FLAT_SPEF_CORNER_fast := FF
ifdef FLAT_TOP_RUN
flat_top_netlist = $(FLAT_TOP_RUN)/layout/final.v
flat_top_spef = $(FLAT_TOP_RUN)/parasitics/$(FLAT_SPEF_CORNER_$(1)).spef
else ifeq ($(CHECK_TOP_STAGE),final)
flat_top_netlist = $(TOP)/final.v
flat_top_spef = $(TOP)/final.spef
else
flat_top_netlist = $(TOP)/$(CHECK_TOP_STAGE).v
flat_top_spef = $(CHECKS)/flat/$(CHECK_TOP_STAGE).spef
endif
ifdef FLAT_LANE_RUN
flat_lane_netlist = $(FLAT_LANE_RUN)/layout/final.v
flat_lane_spef = $(FLAT_LANE_RUN)/parasitics/$(FLAT_SPEF_CORNER_$(1)).spef
else
flat_lane_netlist = $(LANE)/final.v
flat_lane_spef = $(LANE)/final.spef
endif
FLAT_CLOCKS := $(if $(filter final,$(CHECK_TOP_STAGE))$(FLAT_TOP_RUN),propagated,ideal)
FLAT_SDC_DIR ?= constraints

flat_settings = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(FLAT_SDC_DIR)/grebe_lzw.$(1).sdc \
  FLAT_TOP_NETLIST=$(call flat_top_netlist,$(2)) FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
  FLAT_LANE_NETLIST=$(call flat_lane_netlist,$(2)) FLAT_LANE_SPEF=$(call flat_lane_spef,$(2)) \
  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORT=$(CHECKS)/flat/$(1)_$(2).rpt

.PHONY: flat-timing
flat-timing:
	@rm -f $(CHECKS)/flat/*.rpt
	@if [ -z "$(FLAT_TOP_RUN)" ] && [ "$(CHECK_TOP_STAGE)" != final ]; then \
	  $(call layout_command,flow/common/placed_parasitics.tcl,$(CHECKS)/flat/logs/$(CHECK_TOP_STAGE)_parasitics.log,PLACED_DB=$(TOP)/$(CHECK_TOP_STAGE).odb PLACED_SPEF=$(CHECKS)/flat/$(CHECK_TOP_STAGE).spef) || exit 1; \
	fi
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  ( $(call layout_command,flow/common/flat_timing.tcl,$(CHECKS)/flat/logs/$(mode)_$(corner).log,$(call flat_settings,$(mode),$(corner))) ) || failed=1;)) \
	echo "mode        corner  setup (ps)  hold (ps)  result"; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  report=$(CHECKS)/flat/$${mode}_$${corner}.rpt; \
	  if ! grep -q '^result ' $$report 2>/dev/null; then echo "$$mode $$corner: no report"; failed=1; continue; fi; \
	  awk -v mode=$$mode -v corner=$$corner '/^setup_wns_ps/ {setup=$$2} /^hold_wns_ps/ {hold=$$2} \
	    /^result/ {sub(/^result /, ""); result=$$0} END {printf "%-11s %-7s %10s %10s  %s\n", mode, corner, setup, hold, result}' $$report; \
	  grep -q '^result PASS$$' $$report || failed=1; \
	done; done; \
	exit $$failed

# clamps on every lane output, and no always-on cell in a lane
.PHONY: clamp-check
clamp-check:
	@mkdir -p $(CHECKS)
	python3 scripts/check_clamps.py --top-netlist $(TOP)/$(CHECK_TOP_STAGE).v --lane-netlist $(LANE)/final.v \
	  --top-def $(TOP)/$(CHECK_TOP_STAGE).def --lane-def $(LANE)/final.def --lef $(CHECK_LEFS) \
	  --faults $(CHECKS)/clamp_faults.txt

# sizes, SLVT share, lane utilization and channels
.PHONY: level-figures
level-figures:
	@mkdir -p $(CHECKS)
	python3 scripts/level_figures.py --lane-def $(LANE)/final.def --top-def $(TOP)/$(CHECK_TOP_STAGE).def \
	  --lef $(CHECK_LEFS) > $(CHECKS)/level_figures.txt; status=$$?; cat $(CHECKS)/level_figures.txt; exit $$status

# static drop maps of each supply net from whole sign-off runs
IR_LEVELS ?= lane top
IR_RUN_lane ?= $(BUILD)/signoff/lzw_lane
IR_RUN_top ?= $(BUILD)/signoff/grebe_lzw
IR_NETS_lane := VDD_LZ VSS
IR_NETS_top := VDD VDD_LZ VSS
.PHONY: ir-maps
ir-maps:
	@failed=0; \
	$(foreach level,$(IR_LEVELS),python3 scripts/ir_map.py --ir-dir $(IR_RUN_$(level))/ir --nets $(IR_NETS_$(level)) \
	  --upf upf/grebe_lzw.upf --level $(level) --out $(CHECKS)/ir || failed=1;) \
	exit $$failed
