# The checks judge one top level with the lane: grebe_lzw, or the eight-lane derivative with
# CHECK_LEVEL=grebe_lzw8. Each top level has its own layouts, power intent, sign-off run and results folder,
# so the results of one never overwrite the other's.
CHECK_LEVEL ?= grebe_lzw
CHECK_LEVELS := grebe_lzw grebe_lzw8
ifneq ($(words $(filter $(CHECK_LEVEL),$(CHECK_LEVELS))),1)
$(error CHECK_LEVEL is '$(CHECK_LEVEL)', not one of $(CHECK_LEVELS))
endif

# each level's build folder, results, simulations, hand-off, RTL, lane count, the top's own scan chains
# and ID after reset
level_top_grebe_lzw = $(TOP)
level_top_grebe_lzw8 = $(TOP8)
level_checks_grebe_lzw := $(BUILD)/checks
level_checks_grebe_lzw8 := $(BUILD)/checks8
level_sims_grebe_lzw := $(BUILD)/sims
level_sims_grebe_lzw8 := $(BUILD)/sims8
level_handoff_grebe_lzw := $(BUILD)/handoff
level_handoff_grebe_lzw8 := $(BUILD)/handoff8
level_rtl_grebe_lzw := $(wildcard rtl/top/*.sv)
level_rtl_grebe_lzw8 := $(filter-out rtl/top/grebe_lzw.sv,$(wildcard rtl/top/*.sv)) rtl/derivative/grebe_lzw8.sv
level_lanes_grebe_lzw := 6
level_lanes_grebe_lzw8 := 8
level_top_chains_grebe_lzw := 4
level_top_chains_grebe_lzw8 := 6
level_id_grebe_lzw := 4C5A0406
level_id_grebe_lzw8 := 4C5A0408

CHECK_TOP = $(level_top_$(CHECK_LEVEL))
CHECKS := $(level_checks_$(CHECK_LEVEL))
CHECK_RTL := $(level_rtl_$(CHECK_LEVEL))
CHECK_LANES := $(level_lanes_$(CHECK_LEVEL))
CHECK_TOP_CHAINS := $(level_top_chains_$(CHECK_LEVEL))
CHECK_ID := $(level_id_$(CHECK_LEVEL))
CHECK_HIGHEST_LANE := $(word $(CHECK_LANES),0 1 2 3 4 5 6 7)
CHECK_SIGNOFF_RUN ?= $(BUILD)/signoff/$(CHECK_LEVEL)

# The checks read each level's files where they stand and never rebuild them. Before the top's release
# layout exists, CHECK_TOP_STAGE=4_place points them at the placed top and 7_finish at the routed one.
CHECK_TOP_STAGE ?= final
CHECK_LEFS = $(KIT_LEFS) $(LANE_LEF)

# Flat timing across both levels, each mode at each corner in a session of its own. A whole sign-off run of
# a level can stand in for its flow files: FLAT_LANE_RUN=DIR takes DIR/layout/final.v and
# DIR/parasitics/SS.spef and FF.spef, FLAT_TOP_RUN the same. The placed top is timed with ideal clocks and
# wire estimates from its placement, a routed stage with its own parasitics.
FLAT_MODES := func lanes_off scan_shift
FLAT_CORNERS := slow fast
FLAT_SPEF_CORNER_slow := SS
FLAT_SPEF_CORNER_fast := FF
FLAT_ROUTED_STAGES := final 7_finish
ifdef FLAT_TOP_RUN
flat_top_netlist = $(FLAT_TOP_RUN)/layout/final.v
flat_top_spef = $(FLAT_TOP_RUN)/parasitics/$(FLAT_SPEF_CORNER_$(1)).spef
else ifneq ($(filter $(CHECK_TOP_STAGE),$(FLAT_ROUTED_STAGES)),)
flat_top_netlist = $(CHECK_TOP)/$(CHECK_TOP_STAGE).v
flat_top_spef = $(CHECK_TOP)/$(CHECK_TOP_STAGE).spef
else
flat_top_netlist = $(CHECK_TOP)/$(CHECK_TOP_STAGE).v
flat_top_spef = $(CHECKS)/flat/$(CHECK_TOP_STAGE).spef
endif
ifdef FLAT_LANE_RUN
flat_lane_netlist = $(FLAT_LANE_RUN)/layout/final.v
flat_lane_spef = $(FLAT_LANE_RUN)/parasitics/$(FLAT_SPEF_CORNER_$(1)).spef
else
flat_lane_netlist = $(LANE)/final.v
flat_lane_spef = $(LANE)/final.spef
endif
FLAT_CLOCKS := $(if $(filter $(FLAT_ROUTED_STAGES),$(CHECK_TOP_STAGE))$(FLAT_TOP_RUN),propagated,ideal)
FLAT_SDC_DIR ?= constraints

flat_settings = FLAT_DESIGN=$(CHECK_LEVEL) FLAT_LANES=$(CHECK_LANES) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_SDC=$(FLAT_SDC_DIR)/grebe_lzw.$(1).sdc \
  FLAT_TOP_NETLIST=$(call flat_top_netlist,$(2)) FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
  FLAT_LANE_NETLIST=$(call flat_lane_netlist,$(2)) FLAT_LANE_SPEF=$(call flat_lane_spef,$(2)) \
  FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORT=$(CHECKS)/flat/$(1)_$(2).rpt

.PHONY: flat-timing
flat-timing:
	@rm -f $(CHECKS)/flat/*.rpt
	@if [ -z "$(FLAT_TOP_RUN)" ] && [ -z "$(filter $(FLAT_ROUTED_STAGES),$(CHECK_TOP_STAGE))" ]; then \
	  $(call layout_command,flow/common/placed_parasitics.tcl,$(CHECKS)/flat/logs/$(CHECK_TOP_STAGE)_parasitics.log,PLACED_DB=$(CHECK_TOP)/$(CHECK_TOP_STAGE).odb PLACED_SPEF=$(CHECKS)/flat/$(CHECK_TOP_STAGE).spef) || exit 1; \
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

# Bad inputs, each timed in one session that must fail for its fault: the scan_shift constraints with a 1 ns
# clk at SS, the top netlist with its highest lane of an unknown module, and the top's parasitics cut between
# two nets halfway. The placed top's parasitics are those that flat-timing estimated, so it must run first.
FLAT_FAULTS := $(CHECKS)/bad/flat
FLAT_SEEN_short_clock := FAIL setup -
FLAT_SEEN_unlinked_lane := fault: 1 instances of lzw_lane_unknown are not linked
FLAT_SEEN_cut_parasitics := top drivers with loads have no parasitics
flat_fault_settings_short_clock = $(call flat_settings,scan_shift,slow) FLAT_SDC=$(FLAT_FAULTS)/sdc/grebe_lzw.scan_shift.sdc
flat_fault_settings_unlinked_lane = $(call flat_settings,func,slow) FLAT_TOP_NETLIST=$(FLAT_FAULTS)/unlinked_lane.v
flat_fault_settings_cut_parasitics = $(call flat_settings,func,slow) FLAT_TOP_SPEF=$(FLAT_FAULTS)/cut_parasitics.spef

.PHONY: flat-timing-faults
flat-timing-faults:
	@rm -rf $(FLAT_FAULTS) && mkdir -p $(FLAT_FAULTS)
	@test -f $(call flat_top_spef,slow) || { echo "flat-timing-faults: no $(call flat_top_spef,slow), run flat-timing first"; exit 1; }
	@mkdir -p $(FLAT_FAULTS)/sdc && cp $(FLAT_SDC_DIR)/grebe_lzw.*.sdc $(FLAT_FAULTS)/sdc/
	sed 's/^\(create_clock -name clk -period\) 10000 /\1 1000 /' $(FLAT_SDC_DIR)/grebe_lzw.scan_shift.sdc \
	  > $(FLAT_FAULTS)/sdc/grebe_lzw.scan_shift.sdc
	sed 's/^ lzw_lane \(\\g_lane\[$(CHECK_HIGHEST_LANE)\]\.u_lane \)/ lzw_lane_unknown \1/' \
	  $(call flat_top_netlist,slow) > $(FLAT_FAULTS)/unlinked_lane.v
	head -n $$(( $$(wc -l < $(call flat_top_spef,slow)) / 2 )) $(call flat_top_spef,slow) \
	  | tac | sed -n '/^\*END/,$$p' | tac > $(FLAT_FAULTS)/cut_parasitics.spef
	@! cmp -s $(FLAT_SDC_DIR)/grebe_lzw.scan_shift.sdc $(FLAT_FAULTS)/sdc/grebe_lzw.scan_shift.sdc \
	  || { echo "flat-timing-faults: short_clock changed nothing"; exit 1; }
	@! cmp -s $(call flat_top_netlist,slow) $(FLAT_FAULTS)/unlinked_lane.v \
	  || { echo "flat-timing-faults: unlinked_lane changed nothing"; exit 1; }
	@$(foreach fault,short_clock unlinked_lane cut_parasitics,\
	  if ( $(call layout_command,flow/common/flat_timing.tcl,$(FLAT_FAULTS)/$(fault).log,$(flat_fault_settings_$(fault)) \
	    FLAT_REPORT=$(FLAT_FAULTS)/$(fault).rpt) ) > /dev/null; then echo "flat-timing: passed $(fault)"; exit 1; fi; \
	  grep -q -e '$(FLAT_SEEN_$(fault))' $(FLAT_FAULTS)/$(fault).log \
	    || { tail -5 $(FLAT_FAULTS)/$(fault).log; echo "flat-timing: $(fault) failed elsewhere"; exit 1; }; \
	  echo "$(fault): $$(grep -m1 -e '$(FLAT_SEEN_$(fault))' $(FLAT_FAULTS)/$(fault).log | cut -c1-160)";)

# clamps on every lane output, and no always-on cell in a lane
.PHONY: clamp-check
clamp-check:
	@mkdir -p $(CHECKS)
	python3 scripts/check_clamps.py --top-netlist $(CHECK_TOP)/$(CHECK_TOP_STAGE).v --lane-netlist $(LANE)/final.v \
	  --top-def $(CHECK_TOP)/$(CHECK_TOP_STAGE).def --lane-def $(LANE)/final.def --lef $(CHECK_LEFS) \
	  --faults $(CHECKS)/clamp_faults.txt

# Bad copies of the top, each of which must fail: a clamp gate of the highest lane with one input tied high,
# which leaves it without its clamp register's enable, and the first inverter placed inside the northmost lane.
CLAMP_FAULTS := $(CHECKS)/bad/clamp
CLAMP_FAULT_GATE = g_lane?$(CHECK_HIGHEST_LANE)?.u_east_clamp.g_bit?87?.u_and
CLAMP_SEEN_tied_enable := ^FAIL  clamp enables: enable of g_lane.$(CHECK_HIGHEST_LANE)..u_east_clamp.g_bit.87..u_and does not come
CLAMP_SEEN_inverter_inside := ^FAIL  top placement and supply: .* is placed inside g_lane
clamp_netlist_tied_enable = $(CLAMP_FAULTS)/tied_enable.v
clamp_def_tied_enable = $(CHECK_TOP)/$(CHECK_TOP_STAGE).def
clamp_netlist_inverter_inside = $(CHECK_TOP)/$(CHECK_TOP_STAGE).v
clamp_def_inverter_inside = $(CLAMP_FAULTS)/inverter_inside.def
clamp_check_on = python3 scripts/check_clamps.py --top-netlist $(1) --lane-netlist $(LANE)/final.v --top-def $(2) \
  --lane-def $(LANE)/final.def --lef $(CHECK_LEFS) > $(3)

.PHONY: clamp-check-faults
clamp-check-faults:
	@mkdir -p $(CLAMP_FAULTS)
	python3 tb/gate/netlist.py break $(CHECK_TOP)/$(CHECK_TOP_STAGE).v $(CLAMP_FAULTS)/tied_enable.v \
	  --instance '$(CLAMP_FAULT_GATE)' --pin A --net "1'b1"
	@def=$(CHECK_TOP)/$(CHECK_TOP_STAGE).def; \
	awk 'NR == FNR { if ($$3 == "lzw_lane" && $$8 + 0 >= north) { north = $$8 + 0; x = $$7 } next } \
	  !moved && $$3 ~ /^INVx/ && $$5 == "PLACED" { $$7 = x + 20000; $$8 = north + 20000; moved = 1 } {print}' \
	  $$def $$def > $(CLAMP_FAULTS)/inverter_inside.def
	@$(foreach fault,tied_enable inverter_inside,\
	  if $(call clamp_check_on,$(clamp_netlist_$(fault)),$(clamp_def_$(fault)),$(CLAMP_FAULTS)/$(fault).txt); then \
	    echo "clamp-check: passed $(fault)"; exit 1; fi; \
	  grep -q -e '$(CLAMP_SEEN_$(fault))' $(CLAMP_FAULTS)/$(fault).txt \
	    || { cat $(CLAMP_FAULTS)/$(fault).txt; echo "clamp-check: $(fault) failed elsewhere"; exit 1; }; \
	  echo "$(fault): $$(grep -m1 -e '$(CLAMP_SEEN_$(fault))' $(CLAMP_FAULTS)/$(fault).txt | cut -c1-200)";)

# sizes, SLVT share, lane utilization and channels
.PHONY: level-figures level-figures-faults
level-figures:
	@mkdir -p $(CHECKS)
	python3 scripts/level_figures.py --lane-def $(LANE)/final.def --lane-placed-def $(LANE)/4_place.def \
	  --top-def $(CHECK_TOP)/$(CHECK_TOP_STAGE).def --lef $(CHECK_LEFS) > $(CHECKS)/level_figures.txt; \
	  status=$$?; cat $(CHECKS)/level_figures.txt; exit $$status

# Bad copies of the placed lane: one logic cell in four entered twice (dense) or left out (sparse). The copy
# must fail the utilization check, and the lane as placed must pass it. A copy of the top with its northmost
# lane moved 5 um north must fail the channel check.
LEVEL_FAULTS := $(CHECKS)/bad/level_figures
level_fault_copy = awk -v fault=$(1) '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
  inside && $$1 == "-" && $$3 !~ /^(fakeram|TAPCELL)/ && count++ % 4 == 0 { \
    if (fault == "sparse") next; copy = $$0; sub(/- /, "- copy_", copy); print copy } {print}' \
  $(LANE)/4_place.def > $(LEVEL_FAULTS)/lane_$(1).def
level_figures_on = python3 scripts/level_figures.py --lane-def $(1) --lane-placed-def $(1) \
  --top-def $(or $(3),$(CHECK_TOP)/$(CHECK_TOP_STAGE).def) --lef $(CHECK_LEFS) > $(2)

level-figures-faults:
	@mkdir -p $(LEVEL_FAULTS)
	@$(call level_figures_on,$(LANE)/4_place.def,$(LEVEL_FAULTS)/good.txt) || true
	@grep -q '^PASS  lane utilization' $(LEVEL_FAULTS)/good.txt \
	  || { cat $(LEVEL_FAULTS)/good.txt; echo "level-figures: the lane as placed fails its utilization"; exit 1; }
	@echo "lane as placed: $$(grep '^PASS  lane utilization' $(LEVEL_FAULTS)/good.txt)"
	@for fault in dense sparse; do \
	  $(call level_fault_copy,$$fault) || exit 1; \
	  if $(call level_figures_on,$(LEVEL_FAULTS)/lane_$$fault.def,$(LEVEL_FAULTS)/$$fault.txt); then \
	    echo "level-figures: passed the $$fault lane"; exit 1; fi; \
	  grep -q '^FAIL  lane utilization' $(LEVEL_FAULTS)/$$fault.txt \
	    || { cat $(LEVEL_FAULTS)/$$fault.txt; echo "level-figures: the $$fault lane failed another check"; exit 1; }; \
	  echo "$$fault lane: $$(grep '^FAIL  lane utilization' $(LEVEL_FAULTS)/$$fault.txt)"; \
	done
	@def=$(CHECK_TOP)/$(CHECK_TOP_STAGE).def; \
	awk 'NR == FNR { if ($$3 == "lzw_lane" && $$8 + 0 > north) north = $$8 + 0; next } \
	  $$3 == "lzw_lane" && $$8 + 0 == north { $$8 = north + 5000 } {print}' $$def $$def > $(LEVEL_FAULTS)/top_channel.def
	@if $(call level_figures_on,$(LANE)/4_place.def,$(LEVEL_FAULTS)/top_channel.txt,$(LEVEL_FAULTS)/top_channel.def); then \
	  echo "level-figures: passed the top with a wide channel"; exit 1; fi
	@grep -q '^FAIL  channels' $(LEVEL_FAULTS)/top_channel.txt \
	  || { cat $(LEVEL_FAULTS)/top_channel.txt; echo "level-figures: the wide channel failed another check"; exit 1; }
	@echo "wide channel: $$(grep '^FAIL  channels' $(LEVEL_FAULTS)/top_channel.txt)"

# static drop maps of each supply net from whole sign-off runs
UPF := upf/$(CHECK_LEVEL).upf
IR_LEVELS ?= lane top
IR_RUN_lane ?= $(BUILD)/signoff/lzw_lane
IR_RUN_top ?= $(CHECK_SIGNOFF_RUN)
IR_NETS_lane := VDD_LZ VSS
IR_NETS_top := VDD VDD_LZ VSS
.PHONY: ir-maps
ir-maps:
	@failed=0; \
	$(foreach level,$(IR_LEVELS),python3 scripts/ir_map.py --ir-dir $(IR_RUN_$(level))/ir --nets $(IR_NETS_$(level)) \
	  --upf $(UPF) --level $(level) --out $(CHECKS)/ir || failed=1;) \
	exit $$failed

# Bad copies of the top run's voltage files, each of which must fail: VDD_LZ with a line that has no voltage,
# VDD missing, and a net that the power intent does not name.
IR_MAP_BAD := $(CHECKS)/bad/ir_maps
ir_map_top = python3 scripts/ir_map.py --ir-dir $(1) --nets $(2) --upf $(UPF) --level top --out $(IR_MAP_BAD)/out \
  > $(IR_MAP_BAD)/$(3).txt 2>&1
IR_MAP_SEEN_no_number := FAIL  top VDD_LZ: .*has no number where one is due
IR_MAP_SEEN_missing := FAIL  top VDD: .*No such file
IR_MAP_SEEN_other_net := FAIL  top GND: .*gives no voltage for GND
ir_map_dir_no_number = $(IR_MAP_BAD)/no_number
ir_map_nets_no_number := VDD_LZ
ir_map_dir_missing = $(IR_MAP_BAD)/missing
ir_map_nets_missing := VDD VDD_LZ VSS
ir_map_dir_other_net = $(IR_RUN_top)/ir
ir_map_nets_other_net := GND

.PHONY: ir-maps-faults
ir-maps-faults:
	@rm -rf $(IR_MAP_BAD) && mkdir -p $(IR_MAP_BAD)/no_number $(IR_MAP_BAD)/missing
	sed '3s/[^,]*$$/x/' $(IR_RUN_top)/ir/VDD_LZ.voltage.csv > $(IR_MAP_BAD)/no_number/VDD_LZ.voltage.csv
	ln -s $(abspath $(IR_RUN_top))/ir/VDD_LZ.voltage.csv $(abspath $(IR_RUN_top))/ir/VSS.voltage.csv $(IR_MAP_BAD)/missing/
	@$(foreach fault,no_number missing other_net,\
	  if $(call ir_map_top,$(ir_map_dir_$(fault)),$(ir_map_nets_$(fault)),$(fault)); then \
	    echo "ir-maps: passed $(fault)"; exit 1; fi; \
	  grep -q -e '$(IR_MAP_SEEN_$(fault))' $(IR_MAP_BAD)/$(fault).txt \
	    || { cat $(IR_MAP_BAD)/$(fault).txt; echo "ir-maps: $(fault) failed elsewhere"; exit 1; }; \
	  echo "$(fault): $$(grep -m1 -e '$(IR_MAP_SEEN_$(fault))' $(IR_MAP_BAD)/$(fault).txt | cut -c1-200)";)

# the power intent against the top's synthesized and final netlists
UPF_NETLISTS = $(CHECK_TOP)/1_synth.v $(CHECK_TOP)/$(CHECK_TOP_STAGE).v
upf_check_on = python3 scripts/check_upf.py --upf $(1) --top-netlist $(2) --lane-netlist $(LANE)/final.v \
  --lef $(CHECK_LEFS) --liberty $(call kit_libs,TT) --rtl $(CHECK_RTL) > $(3)

.PHONY: upf-check upf-check-faults
upf-check:
	@mkdir -p $(CHECKS)
	@$(call upf_check_on,$(UPF),$(UPF_NETLISTS),$(CHECKS)/upf_check.txt); \
	  status=$$?; cat $(CHECKS)/upf_check.txt; exit $$status

# Bad copies of the power intent, each read with the synthesized top. The intent as it stands must pass
# there, every copy must fail for its own fault, and so must a run without a netlist. The other top level's
# intent must fail on this level's netlist, since its lanes and domains differ in number.
UPF_FAULTS := $(CHECKS)/bad/upf
UPF_FAULT_NAMES := west_control clamp_one retention vdd_off
UPF_OTHER := upf/$(filter-out $(CHECK_LEVEL),$(CHECK_LEVELS)).upf
UPF_SEEN_other := ^FAIL  domains in .*set_design_top
UPF_EDIT_west_control = 's|g_lane\[3\]\.u_west_clamp/enable|g_lane[3].u_east_clamp/enable|'
UPF_SEEN_west_control = ^FAIL  isolation in .*g_lane.3..u_lane/in_ready enters g_lane.3..u_west_clamp
UPF_EDIT_clamp_one = '/^set_isolation ISO_LANE2_EAST /s/-clamp_value 0/-clamp_value 1/'
UPF_SEEN_clamp_one = ^FAIL  isolation in .*g_lane.2..u_east_clamp.g_bit.*isolated gives
UPF_EDIT_retention = '$$a set_retention RET_LANE0 -domain PD_LANE0 -retention_power_net VDD'
UPF_SEEN_retention = ^FAIL  power intent read: .*command set_retention is not read
UPF_EDIT_vdd_off = -e 's/^add_port_state VDD -state {ON 0.7}$$/& -state {OFF off}/' \
  -e '$$a add_pst_state ALL_OFF -pst $(CHECK_LEVEL)_pst -state {OFF OFF GND}'
UPF_SEEN_vdd_off = ^FAIL  power states: .*turns the top domain PD_TOP off

upf_fault = sed $(UPF_EDIT_$(1)) $(UPF) > $(UPF_FAULTS)/$(1).upf; \
  if cmp -s $(UPF) $(UPF_FAULTS)/$(1).upf; then echo "upf-check-faults: $(1) changed nothing"; exit 1; fi; \
  if $(call upf_check_on,$(UPF_FAULTS)/$(1).upf,$(CHECK_TOP)/1_synth.v,$(UPF_FAULTS)/$(1).txt); then \
    echo "upf-check: passed $(1)"; exit 1; fi; \
  grep -q -e '$(UPF_SEEN_$(1))' $(UPF_FAULTS)/$(1).txt \
    || { cat $(UPF_FAULTS)/$(1).txt; echo "upf-check: $(1) failed elsewhere"; exit 1; }; \
  echo "$(1): $$(grep -m1 -e '$(UPF_SEEN_$(1))' $(UPF_FAULTS)/$(1).txt | cut -c1-200)";

upf-check-faults:
	@mkdir -p $(UPF_FAULTS)
	@$(call upf_check_on,$(UPF),$(CHECK_TOP)/1_synth.v,$(UPF_FAULTS)/good.txt) \
	  || { cat $(UPF_FAULTS)/good.txt; echo "upf-check: the power intent fails on the synthesized top"; exit 1; }
	@echo "power intent: $$(tail -1 $(UPF_FAULTS)/good.txt)"
	@$(foreach fault,$(UPF_FAULT_NAMES),$(call upf_fault,$(fault)))
	@if $(call upf_check_on,$(UPF_OTHER),$(CHECK_TOP)/1_synth.v,$(UPF_FAULTS)/other.txt); then \
	  echo "upf-check: passed $(UPF_OTHER)"; exit 1; fi
	@grep -q -e '$(UPF_SEEN_other)' $(UPF_FAULTS)/other.txt \
	  || { cat $(UPF_FAULTS)/other.txt; echo "upf-check: $(UPF_OTHER) failed elsewhere"; exit 1; }
	@echo "other: $$(grep -m1 -e '$(UPF_SEEN_other)' $(UPF_FAULTS)/other.txt | cut -c1-200)"
	@if $(call upf_check_on,$(UPF),$(UPF_FAULTS)/missing.v,$(UPF_FAULTS)/missing.txt); then \
	  echo "upf-check: passed without a netlist"; exit 1; fi
	@grep -q '^FAIL  check could not run' $(UPF_FAULTS)/missing.txt \
	  || { cat $(UPF_FAULTS)/missing.txt; echo "upf-check: a missing netlist failed elsewhere"; exit 1; }
	@echo "missing: $$(grep -m1 '^FAIL  check could not run' $(UPF_FAULTS)/missing.txt)"

# Slews at SS of the nets that cross the lane column or stand in its channels, on the parasitics of a whole
# sign-off run of the top, as a report: sign-off itself judges every slew against its limit. A routed stage
# before the release layout is read with the flow's own parasitics.
CROSSING_RUN ?= $(CHECK_SIGNOFF_RUN)
CROSSING_LIMIT_PS := 320
crossing_run_spef := $(CROSSING_RUN)/parasitics/SS.spef
crossing_spef = $(if $(filter final,$(CHECK_TOP_STAGE)),$(crossing_run_spef),$(CHECK_TOP)/$(CHECK_TOP_STAGE).spef)

.PHONY: crossing-slews
crossing-slews:
	@mkdir -p $(CHECKS)/crossings
	@$(call layout_command,flow/common/crossing_slews.tcl,$(CHECKS)/crossings/crossing_slews.log,\
	  CROSSING_DB=$(CHECK_TOP)/$(CHECK_TOP_STAGE).odb CROSSING_SPEF=$(crossing_spef) CROSSING_SDC=$(TOP_SDC) \
	  CROSSING_REPORT=$(CHECKS)/crossings/crossing_slews.rpt CROSSING_LIMIT_PS=$(CROSSING_LIMIT_PS) \
	  SLOW_LIB_FILES='$(SLOW_LIB_FILES) $(LANE_SLOW_LIB)')
	@tail -3 $(CHECKS)/crossings/crossing_slews.rpt

# the report on a run without its SS parasitics must stop
CROSSING_FAULTS := $(CHECKS)/bad/crossings
.PHONY: crossing-slews-faults
crossing-slews-faults:
	@mkdir -p $(CROSSING_FAULTS)
	@if ( $(call layout_command,flow/common/crossing_slews.tcl,$(CROSSING_FAULTS)/no_parasitics.log,\
	  CROSSING_DB=$(CHECK_TOP)/$(CHECK_TOP_STAGE).odb CROSSING_SPEF=$(CROSSING_FAULTS)/none/SS.spef CROSSING_SDC=$(TOP_SDC) \
	  CROSSING_REPORT=$(CROSSING_FAULTS)/no_parasitics.rpt CROSSING_LIMIT_PS=$(CROSSING_LIMIT_PS) \
	  SLOW_LIB_FILES='$(SLOW_LIB_FILES) $(LANE_SLOW_LIB)') ) > /dev/null; then \
	  echo "crossing-slews: passed without parasitics"; exit 1; fi
	@grep -q 'missing input .*none/SS.spef' $(CROSSING_FAULTS)/no_parasitics.log \
	  || { tail -5 $(CROSSING_FAULTS)/no_parasitics.log; echo "crossing-slews: failed elsewhere"; exit 1; }
	@echo "no parasitics: $$(grep -m1 'missing input' $(CROSSING_FAULTS)/no_parasitics.log)"

# Each level's final layout against the release's digests: the release build shows here that its DEF and its
# GDS, time stamps aside, are those that the record gives. The lane keeps release 1.4's layout and the tops
# take release 1.5's; older digests stand beside them.
LANE_DIGEST_EXPECT := tests/cases/lane_layout/release_1_4.digest
LANE_DIGEST_FAULTS := $(CHECKS)/bad/lane_digest
lane_digest_on = python3 scripts/layout_digest.py --def $(1) --gds $(2) --expect $(3) > $(4)

.PHONY: lane-unchanged lane-unchanged-faults
lane-unchanged:
	@mkdir -p $(CHECKS)
	@$(call lane_digest_on,$(LANE)/final.def,$(LANE)/final.gds,$(LANE_DIGEST_EXPECT),$(CHECKS)/lane_digest.txt); \
	  status=$$?; cat $(CHECKS)/lane_digest.txt; exit $$status

# grebe_lzw's release layout held to its digests, with the lane's script, seen failing there
TOP_DIGEST_EXPECT := tests/cases/top_layout/release_1_5.digest
TOP_DIGEST_FAULTS := $(BUILD)/checks/bad/top_digest
.PHONY: top-unchanged top-unchanged-faults
top-unchanged:
	@mkdir -p $(BUILD)/checks
	@$(call lane_digest_on,$(TOP)/final.def,$(TOP)/final.gds,$(TOP_DIGEST_EXPECT),$(BUILD)/checks/top_digest.txt); \
	  status=$$?; cat $(BUILD)/checks/top_digest.txt; exit $$status

# grebe_lzw8's release layout held to its own digests, with the same script
TOP8_DIGEST_EXPECT := tests/cases/top8_layout/release_1_5.digest
.PHONY: top8-unchanged
top8-unchanged:
	@mkdir -p $(BUILD)/checks
	@$(call lane_digest_on,$(TOP8)/final.def,$(TOP8)/final.gds,$(TOP8_DIGEST_EXPECT),$(BUILD)/checks/top8_digest.txt); \
	  status=$$?; cat $(BUILD)/checks/top8_digest.txt; exit $$status

# the top's DEF digest with one digit changed must fail
top-unchanged-faults:
	@mkdir -p $(TOP_DIGEST_FAULTS)
	@sed '/^def /s/\(.\)$$/\1x/' $(TOP_DIGEST_EXPECT) > $(TOP_DIGEST_FAULTS)/changed.digest
	@if $(call lane_digest_on,$(TOP)/final.def,$(TOP)/final.gds,$(TOP_DIGEST_FAULTS)/changed.digest,$(TOP_DIGEST_FAULTS)/changed.txt); then \
	  echo "top-unchanged: passed on a changed digest"; exit 1; fi
	@grep -q '^FAIL  def ' $(TOP_DIGEST_FAULTS)/changed.txt \
	  || { cat $(TOP_DIGEST_FAULTS)/changed.txt; echo "top-unchanged: the changed digest failed elsewhere"; exit 1; }
	@echo "changed digest: $$(grep -m1 '^FAIL' $(TOP_DIGEST_FAULTS)/changed.txt | cut -c1-120)"

# The lane held to digests with one digit changed, and to the expected ones with its GDS cut short: both fail.
lane-unchanged-faults:
	@mkdir -p $(LANE_DIGEST_FAULTS)
	@sed '/^gds /s/\(.\)$$/\1x/' $(LANE_DIGEST_EXPECT) > $(LANE_DIGEST_FAULTS)/changed.digest
	@if $(call lane_digest_on,$(LANE)/final.def,$(LANE)/final.gds,$(LANE_DIGEST_FAULTS)/changed.digest,$(LANE_DIGEST_FAULTS)/changed.txt); then \
	  echo "lane-unchanged: passed on a changed digest"; exit 1; fi
	@grep -q '^FAIL  gds ' $(LANE_DIGEST_FAULTS)/changed.txt \
	  || { cat $(LANE_DIGEST_FAULTS)/changed.txt; echo "lane-unchanged: the changed digest failed elsewhere"; exit 1; }
	@echo "changed digest: $$(grep -m1 '^FAIL' $(LANE_DIGEST_FAULTS)/changed.txt | cut -c1-120)"
	@head -c 100000 $(LANE)/final.gds > $(LANE_DIGEST_FAULTS)/cut.gds
	@if $(call lane_digest_on,$(LANE)/final.def,$(LANE_DIGEST_FAULTS)/cut.gds,$(LANE_DIGEST_EXPECT),$(LANE_DIGEST_FAULTS)/cut.txt); then \
	  echo "lane-unchanged: passed on a GDS cut short"; exit 1; fi
	@grep -q '^FAIL  layout digest could not run' $(LANE_DIGEST_FAULTS)/cut.txt \
	  || { cat $(LANE_DIGEST_FAULTS)/cut.txt; echo "lane-unchanged: the cut GDS failed elsewhere"; exit 1; }
	@echo "cut GDS: $$(cut -c1-120 $(LANE_DIGEST_FAULTS)/cut.txt)"

# Hold buffers of each routed level: count, cell area and the most on one path (a report; it fails only when
# it cannot read its inputs)
HOLD_BUFFER_FAULTS := $(CHECKS)/bad/hold_buffers
.PHONY: hold-buffers hold-buffers-faults
hold-buffers:
	@mkdir -p $(CHECKS)
	python3 scripts/hold_buffers.py --def $(LANE)/final.def --lef $(KIT_LEFS) --out $(CHECKS)/hold_buffers_lane.txt
	python3 scripts/hold_buffers.py --def $(CHECK_TOP)/$(CHECK_TOP_STAGE).def --lef $(CHECK_LEFS) --out $(CHECKS)/hold_buffers_top.txt

# the lane with one hold buffer's master renamed to a cell that no LEF gives: the report must stop
hold-buffers-faults:
	@mkdir -p $(HOLD_BUFFER_FAULTS)
	@sed '0,/^\( *- hold[0-9]*\) BUFx2_ASAP7_75t_R /s//\1 NO_SUCH_BUFFER /' \
	  $(LANE)/final.def > $(HOLD_BUFFER_FAULTS)/lane.def
	@! cmp -s $(LANE)/final.def $(HOLD_BUFFER_FAULTS)/lane.def || { echo "hold-buffers-faults: nothing renamed"; exit 1; }
	@if python3 scripts/hold_buffers.py --def $(HOLD_BUFFER_FAULTS)/lane.def --lef $(KIT_LEFS) \
	  --out $(HOLD_BUFFER_FAULTS)/lane.txt 2> $(HOLD_BUFFER_FAULTS)/lane.log; then \
	  echo "hold-buffers: passed a master that no LEF gives"; exit 1; fi
	@grep -q 'no LEF gives NO_SUCH_BUFFER' $(HOLD_BUFFER_FAULTS)/lane.log \
	  || { cat $(HOLD_BUFFER_FAULTS)/lane.log; echo "hold-buffers: the renamed master failed elsewhere"; exit 1; }
	@echo "renamed master: $$(cat $(HOLD_BUFFER_FAULTS)/lane.log)"
