HANDOFF := $(level_handoff_$(CHECK_LEVEL))

# Hand-off views of the lane and the top level that CHECK_LEVEL names, from the final layouts and the whole
# sign-off run of each. Nothing here rebuilds a layout or a run, and a missing input fails the target.
# HANDOFF_BUILD=DIR takes the layouts from DIR/lane and DIR/top (DIR/top8 for the derivative) and the runs
# from DIR/signoff, as another clone's build left them.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_LANE_RUN ?= $(HANDOFF_BUILD)/signoff/lzw_lane
HANDOFF_TOP_RUN ?= $(HANDOFF_BUILD)/signoff/$(CHECK_LEVEL)
HANDOFF_TOP_DIR := $(notdir $(CHECK_TOP))

# Whole paths keep these files clear of the flow's own rules, so make never tries to rebuild them.
handoff_top := $(abspath $(HANDOFF_BUILD)/$(HANDOFF_TOP_DIR))
handoff_lane_views := $(abspath $(HANDOFF_BUILD)/lane/routed_views)
handoff_top_run := $(abspath $(HANDOFF_TOP_RUN))
handoff_sram_lib := $(abspath $(HANDOFF_BUILD)/flow/views/fakeram_256x64.lib)
handoff_libs = $(subst $(SRAM_LIB),$(handoff_sram_lib),$($(1)_LIB_FILES)) $(handoff_lane_views)/lzw_lane_$(2).lib
HANDOFF_VIEWS := $(HANDOFF)/views

# the top's timing views, each corner in a session of its own on the sign-off's parasitics of that corner
HANDOFF_SPEF_ss := SS
HANDOFF_SPEF_tt := TT
HANDOFF_SPEF_ff := FF
HANDOFF_VIEWS_SCRIPT ?= flow/top/views.tcl
handoff_view_settings = VIEW_CORNER=$(VIEW_CORNER_$(1)) VIEWS_DIR=$(HANDOFF_VIEWS) TOP_LEVEL=$(CHECK_LEVEL) \
  VIEW_SPEF=$(handoff_top_run)/parasitics/$(HANDOFF_SPEF_$(1)).spef SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(handoff_top) \
  ADDITIONAL_LEFS='$(SRAM_LEF) $(handoff_lane_views)/lzw_lane.lef' \
  SLOW_LIB_FILES='$(call handoff_libs,SLOW,ss)' TYPICAL_LIB_FILES='$(call handoff_libs,TYPICAL,tt)' \
  FAST_LIB_FILES='$(call handoff_libs,FAST,ff)'

# The stamp holds the sums of every input, so that views made from another build are made again.
$(HANDOFF_VIEWS)/inputs.sum: $(handoff_top)/final.odb $(handoff_top_run)/parasitics/SS.spef \
  $(handoff_top_run)/parasitics/TT.spef $(handoff_top_run)/parasitics/FF.spef \
  $(addprefix $(handoff_lane_views)/lzw_lane,.lef _ss.lib _tt.lib _ff.lib) $(handoff_sram_lib) \
  $(HANDOFF_VIEWS_SCRIPT) $(TOP_SDC_FILES) FORCE
	$(stamp)
$(addprefix $(HANDOFF_VIEWS)/$(CHECK_LEVEL)_,ss.lib tt.lib ff.lib): $(HANDOFF_VIEWS)/$(CHECK_LEVEL)_%.lib: $(HANDOFF_VIEWS)/inputs.sum
	$(call run_layout,$(HANDOFF_VIEWS_SCRIPT),$(HANDOFF)/logs/views_$*.log,$(call handoff_view_settings,$*))
$(HANDOFF_VIEWS)/$(CHECK_LEVEL).lef: $(HANDOFF_VIEWS)/$(CHECK_LEVEL)_ss.lib

# The static drop across the hierarchy, at the power of the specification's limit, 3% at 1.25 times the
# workload's: the top's drop at each lane's supply pins added to the lane's own map. A drop over the limit
# fails ir-column but still goes into the hand-off with its figures, while an input that is missing or
# cannot be read fails both.
IR_LIMIT_PCT := 3.0
IR_POWER_SCALE := 1.25
ir_column = python3 scripts/ir_column.py --top-run $(1) --lane-run $(2) --upf $(UPF) --lanes $(CHECK_LANES) \
  --limit-pct $(IR_LIMIT_PCT) --power-scale $(IR_POWER_SCALE) --out $(3)

# Stand-alone hand-off SDC of each level and mode. A session of the timer reads the sign-off's netlist with its
# parasitics at SS, TT and FF and the project's constraints, helper and all, and writes the constraints back as
# it holds them, each port delay against the register clock pin nearest the mean clock arrival at all three
# corners; scripts/handoff_sdc.py makes a plain SDC of that. Only this session reads the helper. Both top
# levels take grebe_lzw's constraints.
HANDOFF_SDC := $(HANDOFF)/sdc
HANDOFF_LEVELS := lzw_lane $(CHECK_LEVEL)
handoff_run_lzw_lane := $(abspath $(HANDOFF_LANE_RUN))
handoff_run_$(CHECK_LEVEL) := $(handoff_top_run)
handoff_modes_lzw_lane := $(LANE_MODES)
handoff_modes_$(CHECK_LEVEL) := $(TOP_MODES)
handoff_constraints_lzw_lane := lzw_lane
handoff_constraints_$(CHECK_LEVEL) := grebe_lzw
handoff_lefs_lzw_lane := $(TECH_LEF) $(KIT_LEFS)
handoff_lefs_$(CHECK_LEVEL) := $(TECH_LEF) $(KIT_LEFS) $(handoff_lane_views)/lzw_lane.lef
handoff_kit_libs = $(subst $(SRAM_LIB),$(handoff_sram_lib),$($(1)_LIB_FILES))
handoff_libs_lzw_lane = $(call handoff_kit_libs,$(1))
handoff_libs_$(CHECK_LEVEL) = $(call handoff_libs,$(1),$(2))
HANDOFF_SDC_TOLERANCE_PS := 5
HANDOFF_SDC_CORNERS := SS FF
handoff_corner_SS := SLOW ss
handoff_corner_TT := TYPICAL tt
handoff_corner_FF := FAST ff

# $(1) level, $(2) mode
define handoff_sdc_rules
$(HANDOFF_SDC)/$(1).$(2).inputs.sum: $(handoff_run_$(1))/layout/final.v \
  $(foreach corner,SS TT FF,$(handoff_run_$(1))/parasitics/$(corner).spef) \
  $(call handoff_libs_$(1),SLOW,ss) $(call handoff_libs_$(1),TYPICAL,tt) $(call handoff_libs_$(1),FAST,ff) \
  $(handoff_lefs_$(1)) $(wildcard constraints/$(handoff_constraints_$(1)).*.sdc) scripts/handoff_sdc.tcl \
  scripts/handoff_sdc.py FORCE
	$$(stamp)
$(HANDOFF_SDC)/$(1).$(2).sdc: $(HANDOFF_SDC)/$(1).$(2).inputs.sum
	@mkdir -p $(HANDOFF_SDC)/raw
	@echo "hand-off SDC: $(1) $(2) > $(HANDOFF_SDC)/raw/$(1).$(2).log"
	@env HANDOFF_DESIGN=$(1) HANDOFF_LEFS='$(handoff_lefs_$(1))' HANDOFF_NETLIST=$(handoff_run_$(1))/layout/final.v \
	  HANDOFF_SDC=constraints/$(handoff_constraints_$(1)).$(2).sdc HANDOFF_CORNERS='SS TT FF' \
	  HANDOFF_LIBS_SS='$(call handoff_libs_$(1),SLOW,ss)' HANDOFF_LIBS_TT='$(call handoff_libs_$(1),TYPICAL,tt)' \
	  HANDOFF_LIBS_FF='$(call handoff_libs_$(1),FAST,ff)' \
	  $(foreach corner,SS TT FF,HANDOFF_SPEF_$(corner)=$(handoff_run_$(1))/parasitics/$(corner).spef) \
	  HANDOFF_RAW=$(HANDOFF_SDC)/raw/$(1).$(2).sdc HANDOFF_NOTES=$(HANDOFF_SDC)/raw/$(1).$(2).notes \
	  openroad -no_splash -no_init -threads 1 -exit scripts/handoff_sdc.tcl > $(HANDOFF_SDC)/raw/$(1).$(2).log 2>&1 \
	  || { grep -v 'STA-1212\|STA-1111' $(HANDOFF_SDC)/raw/$(1).$(2).log | tail -15; exit 1; }
	python3 scripts/handoff_sdc.py write --raw $(HANDOFF_SDC)/raw/$(1).$(2).sdc \
	  --notes $(HANDOFF_SDC)/raw/$(1).$(2).notes --sdc constraints/$(handoff_constraints_$(1)).$(2).sdc --design $(1) \
	  --mode $(2) --out $$@.new
	@mv $$@.new $$@

# the check at each of SS and FF; its log is kept only when it passed
$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC)/check/$(1).$(2).$(corner).log): \
  $(HANDOFF_SDC)/check/$(1).$(2).%.log: $(HANDOFF_SDC)/$(1).$(2).sdc
	@mkdir -p $$(@D)
	@$$(call handoff_sdc_check,$(1),$(2),$$*,$(HANDOFF_SDC)/$(1).$(2).sdc,$$(@D)/$(1).$(2).$$*) > $$@.new \
	  || { cat $$@.new; exit 1; }
	@mv $$@.new $$@ && tail -1 $$@
endef

# $(1) level, $(2) mode, $(3) corner, $(4) the SDC, $(5) work folder
handoff_sdc_check = python3 scripts/handoff_sdc.py check --sdc $(4) --design $(1) --mode $(2) --corner $(3) \
  --netlist $(handoff_run_$(1))/layout/final.v --spef $(handoff_run_$(1))/parasitics/$(3).spef \
  --libs $(call handoff_libs_$(1),$(word 1,$(handoff_corner_$(3))),$(word 2,$(handoff_corner_$(3)))) --signoff-run $(handoff_run_$(1)) \
  --tolerance-ps $(HANDOFF_SDC_TOLERANCE_PS) --work $(5)

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(handoff_modes_$(level)),\
  $(eval $(call handoff_sdc_rules,$(level),$(mode)))))
HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(handoff_modes_$(level)),\
  $(HANDOFF_SDC)/$(level).$(mode).sdc))

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-faults
handoff-sdc: $(HANDOFF_SDC_FILES)
handoff-sdc-check: $(foreach file,$(HANDOFF_SDC_FILES),$(foreach corner,$(HANDOFF_SDC_CORNERS),\
  $(HANDOFF_SDC)/check/$(basename $(notdir $(file))).$(corner).log))
	@echo "PASS  handoff-sdc-check: $(words $^) checks, each within $(HANDOFF_SDC_TOLERANCE_PS) ps of sign-off"

# The check must refuse the hand-off SDC of release 1.0, which sources the helper by a path of this machine,
# read as the top level's, a missing file, a lane and a top SDC whose delays moved by 10 ps, and one that names
# a pin that the netlist lacks.
HANDOFF_SDC_BAD ?= $(CHECKS)/bad/handoff_sdc
define handoff_sdc_expect
	@if $(call handoff_sdc_check,$(1),$(2),$(3),$(4),$(HANDOFF_SDC_BAD)/$(5)) > $(HANDOFF_SDC_BAD)/$(5).log 2>&1; \
	  then echo "$(5): passed on a bad input"; exit 1; fi
	@grep -q -e '$(6)' $(HANDOFF_SDC_BAD)/$(5).log || { echo "$(5): failed without '$(6)'"; \
	  tail -5 $(HANDOFF_SDC_BAD)/$(5).log; exit 1; }
	@echo "$(5): failed as expected, $$(grep -m1 -e '$(6)' $(HANDOFF_SDC_BAD)/$(5).log)"
endef

handoff-sdc-faults: $(HANDOFF_SDC)/lzw_lane.func.sdc $(HANDOFF_SDC)/$(CHECK_LEVEL).func.sdc
	@rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)
	$(call handoff_sdc_expect,$(CHECK_LEVEL),func,SS,tests/cases/handoff_sdc/release_1_0/grebe_lzw.func.sdc,release_1_0_top,does not stand alone)
	$(call handoff_sdc_expect,lzw_lane,func,FF,tests/cases/handoff_sdc/release_1_0/lzw_lane.func.sdc,release_1_0_lane,does not stand alone)
	$(call handoff_sdc_expect,lzw_lane,func,SS,$(HANDOFF_SDC_BAD)/none.sdc,missing_file,none.sdc: missing)
	sed -E 's/^(set_input_delay) 333.3 /\1 343.3 /' $(HANDOFF_SDC)/lzw_lane.func.sdc > $(HANDOFF_SDC_BAD)/moved.sdc
	$(call handoff_sdc_expect,lzw_lane,func,SS,$(HANDOFF_SDC_BAD)/moved.sdc,moved_10ps,differ by more than)
	sed -E 's/^(set_input_delay) 450 /\1 460 /' $(HANDOFF_SDC)/$(CHECK_LEVEL).func.sdc > $(HANDOFF_SDC_BAD)/top_moved.sdc
	$(call handoff_sdc_expect,$(CHECK_LEVEL),func,SS,$(HANDOFF_SDC_BAD)/top_moved.sdc,top_moved_10ps,differ by more than)
	sed -E 's/(reference_pin \[get_pins \{)/\1no_such_/' $(HANDOFF_SDC)/lzw_lane.func.sdc > $(HANDOFF_SDC_BAD)/unknown_pin.sdc
	$(call handoff_sdc_expect,lzw_lane,func,FF,$(HANDOFF_SDC_BAD)/unknown_pin.sdc,unknown_pin,reading .*unknown_pin.sdc)

.PHONY: handoff ir-column ir-column-faults
handoff: $(addprefix $(HANDOFF_VIEWS)/$(CHECK_LEVEL),.lef _ss.lib _tt.lib _ff.lib) $(HANDOFF_SDC_FILES)
	@rm -rf $(HANDOFF)/lzw_lane $(HANDOFF)/$(CHECK_LEVEL) $(HANDOFF)/ir $(HANDOFF)/MANIFEST.txt
	@mkdir -p $(HANDOFF)/logs
	@status=0; $(call ir_column,$(HANDOFF_TOP_RUN),$(HANDOFF_LANE_RUN),$(HANDOFF)/ir/column) \
	  > $(HANDOFF)/logs/ir_column.log || status=$$?; tail -5 $(HANDOFF)/logs/ir_column.log; \
	  [ $$status -le 1 ] || exit 1
	python3 scripts/ir_map.py --ir-dir $(HANDOFF_LANE_RUN)/ir --nets $(IR_NETS_lane) --upf $(UPF) \
	  --level lane --out $(HANDOFF)/ir/lane > $(HANDOFF)/logs/ir_lane.log || { cat $(HANDOFF)/logs/ir_lane.log; exit 1; }
	python3 scripts/ir_map.py --ir-dir $(HANDOFF_TOP_RUN)/ir --nets $(IR_NETS_top) --upf $(UPF) \
	  --level top --out $(HANDOFF)/ir/top > $(HANDOFF)/logs/ir_top.log || { cat $(HANDOFF)/logs/ir_top.log; exit 1; }
	python3 scripts/handoff.py --build $(HANDOFF_BUILD) --design $(CHECK_LEVEL) --top-dir $(HANDOFF_TOP_DIR) \
	  --lane-run $(HANDOFF_LANE_RUN) --top-run $(HANDOFF_TOP_RUN) --views $(HANDOFF_VIEWS) --ir $(HANDOFF)/ir --upf $(UPF) \
	  --constraints $(HANDOFF_SDC) --out $(HANDOFF)

IR_COLUMN_DIR ?= $(CHECKS)/ir_column
ir-column:
	$(call ir_column,$(IR_RUN_top),$(IR_RUN_lane),$(IR_COLUMN_DIR))

# Each bad copy differs from the good runs in one file, and the check must reject it with the message given.
# The good files are linked, so a bad file must replace its link and never be written through it.
IR_COLUMN_BAD ?= $(CHECKS)/bad/ir_column
define ir_column_copy
	@rm -rf $(IR_COLUMN_BAD)/$(1)
	@for level in top lane; do \
	  if [ $$level = top ]; then run=$(abspath $(IR_RUN_top)); else run=$(abspath $(IR_RUN_lane)); fi; \
	  mkdir -p $(IR_COLUMN_BAD)/$(1)/$$level/ir $(IR_COLUMN_BAD)/$(1)/$$level/layout; \
	  ln -s $$run/report.json $(IR_COLUMN_BAD)/$(1)/$$level/; \
	  ln -s $$run/layout/final.def $(IR_COLUMN_BAD)/$(1)/$$level/layout/; \
	  ln -s $$run/ir/*.voltage.csv $(IR_COLUMN_BAD)/$(1)/$$level/ir/; \
	done
endef

define ir_column_expect_failure
	@if $(call ir_column,$(IR_COLUMN_BAD)/$(1)/top,$(IR_COLUMN_BAD)/$(1)/lane,$(IR_COLUMN_BAD)/$(1)/out) \
	  > $(IR_COLUMN_BAD)/$(1).log 2>&1; then echo "$(1): passed on a bad input"; exit 1; fi
	@grep -q -e '$(2)' $(IR_COLUMN_BAD)/$(1).log || { echo "$(1): failed without '$(2)'"; tail -5 $(IR_COLUMN_BAD)/$(1).log; exit 1; }
	@echo "$(1): failed as expected, $$(grep -m1 -e '$(2)' $(IR_COLUMN_BAD)/$(1).log)"
endef

ir-column-faults:
	$(call ir_column_copy,no_number)
	@rm $(IR_COLUMN_BAD)/no_number/top/ir/VDD_LZ.voltage.csv
	sed '3s/[^,]*$$/x/' $(IR_RUN_top)/ir/VDD_LZ.voltage.csv > $(IR_COLUMN_BAD)/no_number/top/ir/VDD_LZ.voltage.csv
	$(call ir_column_expect_failure,no_number,no number where one is due)

	$(call ir_column_copy,missing_file)
	rm $(IR_COLUMN_BAD)/missing_file/lane/ir/VSS.voltage.csv
	$(call ir_column_expect_failure,missing_file,No such file)

	$(call ir_column_copy,missing_lane)
	@rm $(IR_COLUMN_BAD)/missing_lane/top/ir/VDD_LZ.voltage.csv
	grep -v '^g_lane\\\[3\\\]' $(IR_RUN_top)/ir/VDD_LZ.voltage.csv > $(IR_COLUMN_BAD)/missing_lane/top/ir/VDD_LZ.voltage.csv
	$(call ir_column_expect_failure,missing_lane,no voltage at the top for g_lane\[3\])

	$(call ir_column_copy,other_power)
	@rm $(IR_COLUMN_BAD)/other_power/top/report.json
	sed -E 's/"macro_power_mw": [0-9.e+-]+/"macro_power_mw": 120.0/' $(IR_RUN_top)/report.json \
	  > $(IR_COLUMN_BAD)/other_power/top/report.json
	$(call ir_column_expect_failure,other_power,not $(CHECK_LANES) x)

	$(call ir_column_copy,over_limit)
	@rm $(IR_COLUMN_BAD)/over_limit/lane/ir/VDD_LZ.voltage.csv
	awk -F, -v OFS=, 'NR > 1 {$$6 = sprintf("%.6f", $$6 - 0.004)} 1' $(IR_RUN_lane)/ir/VDD_LZ.voltage.csv \
	  > $(IR_COLUMN_BAD)/over_limit/lane/ir/VDD_LZ.voltage.csv
	$(call ir_column_expect_failure,over_limit,FAIL  ir-column VDD_LZ)

# The hand-off must refuse a build without a file that it takes, and a file other than the one that a
# sign-off run read. Each bad copy links the good files but one.
HANDOFF_BAD ?= $(CHECKS)/bad/handoff
define handoff_bad_build
	@rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD)/$(1)/lane/routed_views
	@ln -s $(handoff_top) $(HANDOFF_BAD)/$(1)/$(HANDOFF_TOP_DIR)
	@ln -s $(abspath $(HANDOFF_BUILD))/lane/final.gds $(HANDOFF_BAD)/$(1)/lane/
	@ln -s $(handoff_lane_views)/* $(HANDOFF_BAD)/$(1)/lane/routed_views/
endef

define handoff_expect_failure
	@if python3 scripts/handoff.py --build $(HANDOFF_BAD)/$(1) --design $(CHECK_LEVEL) --top-dir $(HANDOFF_TOP_DIR) \
	  --lane-run $(HANDOFF_LANE_RUN) --top-run $(HANDOFF_TOP_RUN) --views $(HANDOFF_VIEWS) --ir $(HANDOFF)/ir --upf $(UPF) \
	  --constraints $(HANDOFF_SDC) --out $(HANDOFF_BAD)/$(1)/out > $(HANDOFF_BAD)/$(1).log 2>&1; then \
	  echo "$(1): passed on a bad input"; exit 1; fi
	@grep -q -e '$(2)' $(HANDOFF_BAD)/$(1).log || { echo "$(1): failed without '$(2)'"; tail -5 $(HANDOFF_BAD)/$(1).log; exit 1; }
	@echo "$(1): failed as expected, $$(grep -m1 -e '$(2)' $(HANDOFF_BAD)/$(1).log)"
endef

.PHONY: handoff-faults
handoff-faults: handoff
	$(call handoff_bad_build,missing_view)
	rm $(HANDOFF_BAD)/missing_view/lane/routed_views/lzw_lane_tt.lib
	$(call handoff_expect_failure,missing_view,missing .*lzw_lane_tt.lib)

	$(call handoff_bad_build,changed_view)
	@rm $(HANDOFF_BAD)/changed_view/lane/routed_views/lzw_lane.lef
	{ cat $(handoff_lane_views)/lzw_lane.lef; echo '# changed after sign-off'; } \
	  > $(HANDOFF_BAD)/changed_view/lane/routed_views/lzw_lane.lef
	$(call handoff_expect_failure,changed_view,lzw_lane.lef differs from the file that the top sign-off read)
