CHECKS := $(BUILD)/checks

# The checks read each level's files where they stand and never rebuild them. Before the top is routed,
# CHECK_TOP_STAGE=4_place points them at the placed top.
CHECK_TOP_STAGE ?= final
CHECK_LEFS = $(KIT_LEFS) $(LANE_LEF)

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
.PHONY: level-figures level-figures-faults
level-figures:
	@mkdir -p $(CHECKS)
	python3 scripts/level_figures.py --lane-def $(LANE)/final.def --lane-placed-def $(LANE)/4_place.def \
	  --top-def $(TOP)/$(CHECK_TOP_STAGE).def --lef $(CHECK_LEFS) > $(CHECKS)/level_figures.txt; \
	  status=$$?; cat $(CHECKS)/level_figures.txt; exit $$status

# Bad copies of the placed lane: one logic cell in four entered twice (dense) or left out (sparse). The copy
# must fail the utilization check, and the lane as placed must pass it.
LEVEL_FAULTS := $(CHECKS)/bad/level_figures
level_fault_copy = awk -v fault=$(1) '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
  inside && $$1 == "-" && $$3 !~ /^(fakeram|TAPCELL)/ && count++ % 4 == 0 { \
    if (fault == "sparse") next; copy = $$0; sub(/- /, "- copy_", copy); print copy } {print}' \
  $(LANE)/4_place.def > $(LEVEL_FAULTS)/lane_$(1).def
level_figures_on = python3 scripts/level_figures.py --lane-def $(1) --lane-placed-def $(1) \
  --top-def $(TOP)/$(CHECK_TOP_STAGE).def --lef $(CHECK_LEFS) > $(2)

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

# the power intent against the top's synthesized and final netlists
UPF := upf/grebe_lzw.upf
UPF_NETLISTS = $(TOP)/1_synth.v $(TOP)/$(CHECK_TOP_STAGE).v
upf_check_on = python3 scripts/check_upf.py --upf $(1) --top-netlist $(2) --lane-netlist $(LANE)/final.v \
  --lef $(CHECK_LEFS) --liberty $(call kit_libs,TT) --rtl $(wildcard rtl/top/*.sv) > $(3)

.PHONY: upf-check upf-check-faults
upf-check:
	@mkdir -p $(CHECKS)
	@$(call upf_check_on,$(UPF),$(UPF_NETLISTS),$(CHECKS)/upf_check.txt); \
	  status=$$?; cat $(CHECKS)/upf_check.txt; exit $$status

# Bad copies of the power intent, each read with the synthesized top. The intent as it stands must pass
# there, every copy must fail for its own fault, and so must a run without a netlist.
UPF_FAULTS := $(CHECKS)/bad/upf
UPF_FAULT_NAMES := west_control clamp_one retention vdd_off
UPF_EDIT_west_control = 's|g_lane\[3\]\.u_west_clamp/enable|g_lane[3].u_east_clamp/enable|'
UPF_SEEN_west_control = ^FAIL  isolation in .*g_lane.3..u_lane/in_ready enters g_lane.3..u_west_clamp
UPF_EDIT_clamp_one = '/^set_isolation ISO_LANE2_EAST /s/-clamp_value 0/-clamp_value 1/'
UPF_SEEN_clamp_one = ^FAIL  isolation in .*g_lane.2..u_east_clamp.g_bit.*isolated gives
UPF_EDIT_retention = '$$a set_retention RET_LANE0 -domain PD_LANE0 -retention_power_net VDD'
UPF_SEEN_retention = ^FAIL  power intent read: .*command set_retention is not read
UPF_EDIT_vdd_off = -e 's/^add_port_state VDD -state {ON 0.7}$$/& -state {OFF off}/' \
  -e '$$a add_pst_state ALL_OFF -pst grebe_lzw_pst -state {OFF OFF GND}'
UPF_SEEN_vdd_off = ^FAIL  power states: .*turns the top domain PD_TOP off

upf_fault = sed $(UPF_EDIT_$(1)) $(UPF) > $(UPF_FAULTS)/$(1).upf; \
  if cmp -s $(UPF) $(UPF_FAULTS)/$(1).upf; then echo "upf-check-faults: $(1) changed nothing"; exit 1; fi; \
  if $(call upf_check_on,$(UPF_FAULTS)/$(1).upf,$(TOP)/1_synth.v,$(UPF_FAULTS)/$(1).txt); then \
    echo "upf-check: passed $(1)"; exit 1; fi; \
  grep -q -e '$(UPF_SEEN_$(1))' $(UPF_FAULTS)/$(1).txt \
    || { cat $(UPF_FAULTS)/$(1).txt; echo "upf-check: $(1) failed elsewhere"; exit 1; }; \
  echo "$(1): $$(grep -m1 -e '$(UPF_SEEN_$(1))' $(UPF_FAULTS)/$(1).txt | cut -c1-200)";

upf-check-faults:
	@mkdir -p $(UPF_FAULTS)
	@$(call upf_check_on,$(UPF),$(TOP)/1_synth.v,$(UPF_FAULTS)/good.txt) \
	  || { cat $(UPF_FAULTS)/good.txt; echo "upf-check: the power intent fails on the synthesized top"; exit 1; }
	@echo "power intent: $$(tail -1 $(UPF_FAULTS)/good.txt)"
	@$(foreach fault,$(UPF_FAULT_NAMES),$(call upf_fault,$(fault)))
	@if $(call upf_check_on,$(UPF),$(UPF_FAULTS)/missing.v,$(UPF_FAULTS)/missing.txt); then \
	  echo "upf-check: passed without a netlist"; exit 1; fi
	@grep -q '^FAIL  check could not run' $(UPF_FAULTS)/missing.txt \
	  || { cat $(UPF_FAULTS)/missing.txt; echo "upf-check: a missing netlist failed elsewhere"; exit 1; }
	@echo "missing: $$(grep -m1 '^FAIL  check could not run' $(UPF_FAULTS)/missing.txt)"

# Slews at SS of the nets that cross the lane column or stand in its channels, on the parasitics of a whole
# sign-off run of the top, as a report: sign-off itself judges every slew against its limit.
CROSSING_RUN ?= $(BUILD)/signoff/grebe_lzw
CROSSING_LIMIT_PS := 320

.PHONY: crossing-slews
crossing-slews:
	@mkdir -p $(CHECKS)/crossings
	@$(call layout_command,flow/common/crossing_slews.tcl,$(CHECKS)/crossings/crossing_slews.log,\
	  CROSSING_DB=$(TOP)/final.odb CROSSING_SPEF=$(CROSSING_RUN)/parasitics/SS.spef CROSSING_SDC=$(TOP_SDC) \
	  CROSSING_REPORT=$(CHECKS)/crossings/crossing_slews.rpt CROSSING_LIMIT_PS=$(CROSSING_LIMIT_PS) \
	  SLOW_LIB_FILES='$(SLOW_LIB_FILES) $(LANE_SLOW_LIB)')
	@tail -3 $(CHECKS)/crossings/crossing_slews.rpt

# The lane's final layout against release 1.1's digests: a release that keeps the lane as it was shows here
# that its DEF and its GDS, time stamps aside, are those of release 1.1.
LANE_DIGEST_EXPECT := tests/cases/lane_layout/release_1_1.digest
LANE_DIGEST_FAULTS := $(CHECKS)/bad/lane_digest
lane_digest_on = python3 scripts/layout_digest.py --def $(1) --gds $(2) --expect $(3) > $(4)

.PHONY: lane-unchanged lane-unchanged-faults
lane-unchanged:
	@mkdir -p $(CHECKS)
	@$(call lane_digest_on,$(LANE)/final.def,$(LANE)/final.gds,$(LANE_DIGEST_EXPECT),$(CHECKS)/lane_digest.txt); \
	  status=$$?; cat $(CHECKS)/lane_digest.txt; exit $$status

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
	python3 scripts/hold_buffers.py --def $(TOP)/$(CHECK_TOP_STAGE).def --lef $(CHECK_LEFS) --out $(CHECKS)/hold_buffers_top.txt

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
