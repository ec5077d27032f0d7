include tools/tools.mk

# The runs take the top level that CHECK_LEVEL names, with the level's variables of scripts/checks.mk: its
# build folder, RTL, lane count, own scan chains and ID. The benches take the top's module and sizes as
# defines.
FLOW_HOME ?= /opt/orfs/flow
GATE := $(level_sims_$(CHECK_LEVEL))
GATE_LOGS := $(GATE)/logs
GATE_TIME_LIMIT ?= 900
SIM_THREADS ?= 4
export SIM_THREADS SIMULATOR
GATE_DEFINES := +define+GREBE_DUT=$(CHECK_LEVEL) +define+GREBE_LANES=$(CHECK_LANES) \
  +define+GREBE_TOP_CHAINS=$(CHECK_TOP_CHAINS)

# netlists: the top's release netlist once it exists, else its routed or its placed one
GATE_TOP_NETLIST ?= $(firstword $(wildcard $(CHECK_TOP)/final.v $(CHECK_TOP)/7_finish.v) $(CHECK_TOP)/4_place.v)
GATE_LANE_NETLIST ?= build/lane/final.v
GATE_STDCELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

gate_simulate := $(TOOLS_DIR)/simulate.sh
gate_netlist := python3 tb/gate/netlist.py

# run-time files
GATE_CELLS := $(GATE)/cells/asap7_cells.v
GATE_TOP := $(GATE)/netlists/top.v
GATE_LANE := $(GATE)/netlists/lane.v
GATE_CORE := $(GATE)/lzw_lane_core.sv

# sources
GATE_SRAM_MODEL := tb/models/fakeram_256x64.v
GATE_RTL_COMMON := rtl/common/lzw_pkg.sv $(filter-out rtl/common/lzw_pkg.sv,$(wildcard rtl/common/*.sv))
GATE_RTL_LANE := $(wildcard rtl/lane/*.sv)
GATE_RTL_TOP := $(CHECK_RTL)
GATE_BENCH := tb/grebe_tb_pkg.sv tb/gate/gate_supply_pkg.sv tb/gate/gate_top_tb.sv
GATE_SWITCHED_LANE := $(filter-out rtl/lane/lzw_lane.sv,$(GATE_RTL_LANE)) $(GATE_CORE) tb/gate/lzw_lane_switched.sv
GATE_SCAN_BENCH := tb/gate/gate_scan_shifter.sv

# file lists of the runs
GATE_RTL_FILES := $(GATE_CELLS) $(GATE_SRAM_MODEL) $(GATE_RTL_COMMON) $(GATE_RTL_LANE) $(GATE_RTL_TOP) $(GATE_BENCH)
GATE_RTL_OFF_FILES := $(GATE_CELLS) $(GATE_SRAM_MODEL) $(GATE_RTL_COMMON) $(GATE_SWITCHED_LANE) $(GATE_RTL_TOP) $(GATE_BENCH)
GATE_NETLIST_FILES := $(GATE_CELLS) $(GATE_SRAM_MODEL) $(GATE_LANE) $(GATE_TOP) $(GATE_BENCH)
GATE_NETLIST_OFF_FILES := $(GATE_CELLS) $(GATE_SRAM_MODEL) $(GATE_RTL_COMMON) $(GATE_SWITCHED_LANE) $(GATE_TOP) $(GATE_BENCH)
GATE_BIST_FILES := $(GATE_CELLS) $(GATE_SRAM_MODEL) $(GATE_LANE) $(GATE_RTL_COMMON) $(GATE_RTL_TOP) $(GATE_BENCH)
GATE_LANE_SCAN_FILES := $(GATE_CELLS) $(GATE_SRAM_MODEL) $(GATE_LANE) $(GATE_SCAN_BENCH) tb/gate/scan_flush_lane_tb.sv
GATE_TOP_SCAN_FILES := $(GATE_CELLS) $(GATE_SRAM_MODEL) $(GATE_LANE) $(GATE_TOP) $(GATE_SCAN_BENCH) tb/gate/scan_flush_top_tb.sv

# write a file list: $(1) list, $(2) files
gate_file_list = mkdir -p $(dir $(1)) && printf '%s\n' $(GATE_DEFINES) $(2) > $(1)

# a run on a bad input must fail with the bench's message: $(1) list, $(2) bench, $(3) log, $(4) message,
# $(5) arguments
define gate_expect_failure
	@if $(gate_simulate) $(1) $(2) $(3) $(GATE_TIME_LIMIT) $(5) > /dev/null; then \
	  echo "$(3): passed on a bad input"; exit 1; fi
	@grep -q -e '$(4)' $(3) || { echo "$(3): failed without '$(4)'"; tail -5 $(3); exit 1; }
	@echo "$(3): failed as expected, $$(grep -m1 -e '$(4)' $(3))"
endef

.PHONY: sim-gates sim-rtl-known sim-reset-known sim-reset-known-rtl sim-reset-known-netlist sim-lanes-off \
  sim-lanes-off-rtl sim-lanes-off-netlist sim-bist-gates sim-scan-flush sim-faults gate-models gate-netlists

sim-gates: sim-reset-known sim-lanes-off sim-bist-gates sim-scan-flush
sim-reset-known: sim-reset-known-rtl sim-reset-known-netlist
sim-lanes-off: sim-lanes-off-rtl sim-lanes-off-netlist

# the runs that need no netlist
sim-rtl-known: sim-reset-known-rtl sim-lanes-off-rtl

gate-models:
	python3 tb/gate/cell_models.py $(GATE_STDCELL_MODELS) $(GATE_CELLS)
	sed -E 's/^module lzw_lane\b/module lzw_lane_core/' rtl/lane/lzw_lane.sv > $(GATE_CORE)

# The netlists are copied on every run, because the layout may rewrite them at any time.
gate-netlists: gate-models
	@mkdir -p $(GATE)/netlists
	@test -f $(GATE_TOP_NETLIST) || { echo "no top netlist $(GATE_TOP_NETLIST)"; exit 1; }
	@test -f $(GATE_LANE_NETLIST) || { echo "no lane netlist $(GATE_LANE_NETLIST)"; exit 1; }
	$(gate_netlist) strip $(GATE_LANE_NETLIST) $(GATE_LANE)
	$(gate_netlist) strip $(GATE_TOP_NETLIST) $(GATE_TOP)

sim-reset-known-rtl: gate-models
	@$(call gate_file_list,$(GATE)/rtl.f,$(GATE_RTL_FILES))
	@$(gate_simulate) $(GATE)/rtl.f gate_top_tb $(GATE_LOGS)/reset_known_rtl.log $(GATE_TIME_LIMIT) +test=reset_known

sim-reset-known-netlist: gate-netlists
	@$(call gate_file_list,$(GATE)/netlist.f,$(GATE_NETLIST_FILES))
	@$(gate_simulate) $(GATE)/netlist.f gate_top_tb $(GATE_LOGS)/reset_known_netlist.log $(GATE_TIME_LIMIT) +test=reset_known

sim-lanes-off-rtl: gate-models
	@$(call gate_file_list,$(GATE)/rtl_off.f,$(GATE_RTL_OFF_FILES))
	@$(gate_simulate) $(GATE)/rtl_off.f gate_top_tb $(GATE_LOGS)/lanes_off_rtl.log $(GATE_TIME_LIMIT) +test=lanes_off

sim-lanes-off-netlist: gate-netlists
	@$(call gate_file_list,$(GATE)/netlist_off.f,$(GATE_NETLIST_OFF_FILES))
	@$(gate_simulate) $(GATE)/netlist_off.f gate_top_tb $(GATE_LOGS)/lanes_off_netlist.log $(GATE_TIME_LIMIT) +test=lanes_off

sim-bist-gates: gate-netlists
	@$(call gate_file_list,$(GATE)/bist.f,$(GATE_BIST_FILES))
	@$(gate_simulate) $(GATE)/bist.f gate_top_tb $(GATE_LOGS)/bist_gates.log $(GATE_TIME_LIMIT) +test=bist
	@$(call gate_file_list,$(GATE)/bist_netlists.f,$(GATE_NETLIST_FILES))
	@$(gate_simulate) $(GATE)/bist_netlists.f gate_top_tb $(GATE_LOGS)/bist_netlists.log $(GATE_TIME_LIMIT) +test=bist

sim-scan-flush: gate-netlists
	$(gate_netlist) chains --top lzw_lane --cells $(GATE_CELLS) --output $(GATE)/chains_lane.hex $(GATE_LANE)
	@$(call gate_file_list,$(GATE)/lane_scan.f,$(GATE_LANE_SCAN_FILES))
	@$(gate_simulate) $(GATE)/lane_scan.f scan_flush_lane_tb $(GATE_LOGS)/scan_lane.log $(GATE_TIME_LIMIT) \
	  +chains=$(GATE)/chains_lane.hex
	$(gate_netlist) chains --top $(CHECK_LEVEL) --cells $(GATE_CELLS) --output $(GATE)/chains_top.hex $(GATE_TOP) $(GATE_LANE)
	@$(call gate_file_list,$(GATE)/top_scan.f,$(GATE_TOP_SCAN_FILES))
	@$(gate_simulate) $(GATE)/top_scan.f scan_flush_top_tb $(GATE_LOGS)/scan_top.log $(GATE_TIME_LIMIT) \
	  +chains=$(GATE)/chains_top.hex

# ID read through the ring on the release netlist of each top, before and after a write frame
GATE_ID_WORD := $(CHECK_ID)
GATE_ID_RUNS := release
gate_id_netlist_release := $(GATE_TOP_NETLIST)
gate_id_args_release := +id=$(GATE_ID_WORD) +id_after_write=$(GATE_ID_WORD)

.PHONY: sim-id sim-id-faults $(addprefix sim-id-,$(GATE_ID_RUNS))
sim-id: $(addprefix sim-id-,$(GATE_ID_RUNS))
$(addprefix sim-id-,$(GATE_ID_RUNS)): sim-id-%: gate-models
	@test -f $(gate_id_netlist_$*) || { echo "no netlist $(gate_id_netlist_$*)"; exit 1; }
	@test -f $(GATE_LANE_NETLIST) || { echo "no lane netlist $(GATE_LANE_NETLIST)"; exit 1; }
	@mkdir -p $(GATE)/netlists
	$(gate_netlist) strip $(GATE_LANE_NETLIST) $(GATE)/netlists/lane_id.v
	$(gate_netlist) strip $(gate_id_netlist_$*) $(GATE)/netlists/top_$*.v
	@$(call gate_file_list,$(GATE)/id_$*.f,$(subst $(GATE_LANE),$(GATE)/netlists/lane_id.v,$(subst $(GATE_TOP),$(GATE)/netlists/top_$*.v,$(GATE_NETLIST_FILES))))
	@$(gate_simulate) $(GATE)/id_$*.f gate_top_tb $(GATE_LOGS)/id_$*.log $(GATE_TIME_LIMIT) +test=id $(gate_id_args_$*)

# The release netlist read as if it were release 1.4's (version 0x03) must fail, and the derivative's read as
# if it had six lanes.
GATE_ID_FAULT_WORD := $(if $(filter grebe_lzw,$(CHECK_LEVEL)),4C5A0306,$(level_id_grebe_lzw))
GATE_ID_SEEN := $(shell echo $(GATE_ID_WORD) | tr A-F a-f)
sim-id-faults: sim-id-release
	@mkdir -p $(GATE_FAULTS)
	$(call gate_expect_failure,$(GATE)/id_release.f,gate_top_tb,$(GATE_FAULTS)/id.log,ID after reset: register 00 reads $(GATE_ID_SEEN),+test=id +id=$(GATE_ID_FAULT_WORD))

# each check on its bad input, which it must reject; the top's scan case reads the chains of sim-scan-flush, with
# the top's first own chain (24, or 32 in the derivative) given 1,700 flops, more than a lane chain's
GATE_FAULTS := $(GATE)/faults
GATE_SCAN_FAULT_FLOP ?= u_packer.store_count*
GATE_CLAMP_FAULT ?= g_lane?2?.u_east_clamp.g_bit?87?.u_and

sim-faults: gate-netlists
	@mkdir -p $(GATE_FAULTS)
	@$(call gate_file_list,$(GATE_FAULTS)/lanes_off.f,$(GATE_RTL_OFF_FILES))
	$(call gate_expect_failure,$(GATE_FAULTS)/lanes_off.f,gate_top_tb,$(GATE_FAULTS)/lanes_off.log,is unknown,+test=lanes_off +fault=scan_mode)
	$(gate_netlist) break $(GATE_TOP) $(GATE_FAULTS)/top_clamp.v --instance '$(GATE_CLAMP_FAULT)' --pin B --net "1'b1"
	@$(call gate_file_list,$(GATE_FAULTS)/clamp.f,$(subst $(GATE_TOP),$(GATE_FAULTS)/top_clamp.v,$(GATE_NETLIST_OFF_FILES)))
	$(call gate_expect_failure,$(GATE_FAULTS)/clamp.f,gate_top_tb,$(GATE_FAULTS)/clamp.log,is unknown,+test=lanes_off)

	@$(call gate_file_list,$(GATE_FAULTS)/bist.f,$(subst $(GATE_SRAM_MODEL),tests/cases/gate/fakeram_256x64_stuck_bit.v,$(GATE_BIST_FILES)))
	$(call gate_expect_failure,$(GATE_FAULTS)/bist.f,gate_top_tb,$(GATE_FAULTS)/bist.log,lane 2: BIST_FAIL reads 00000200,+test=bist)

	patch -s -o - rtl/top/grebe_distributor.sv tests/cases/gate/startup_count_without_reset.patch \
	  > $(GATE_FAULTS)/grebe_distributor.sv
	@$(call gate_file_list,$(GATE_FAULTS)/reset_known.f,$(subst rtl/top/grebe_distributor.sv,$(GATE_FAULTS)/grebe_distributor.sv,$(GATE_RTL_FILES)))
	$(call gate_expect_failure,$(GATE_FAULTS)/reset_known.f,gate_top_tb,$(GATE_FAULTS)/reset_known.log,s_axis_tready is unknown,+test=reset_known)

	$(gate_netlist) break $(GATE_LANE) $(GATE_FAULTS)/lane_si.v --instance '$(GATE_SCAN_FAULT_FLOP)' --pin SI --net "1'b0"
	@if $(gate_netlist) chains --top lzw_lane --cells $(GATE_CELLS) --output $(GATE_FAULTS)/chains_si.hex $(GATE_FAULTS)/lane_si.v \
	  > $(GATE_FAULTS)/chains_si.log; then echo "chains: a broken chain was counted"; exit 1; fi
	@echo "$(GATE_FAULTS)/chains_si.log: failed as expected, $$(grep -m1 broken $(GATE_FAULTS)/chains_si.log)"
	$(gate_netlist) break $(GATE_LANE) $(GATE_FAULTS)/lane_se.v --instance '$(GATE_SCAN_FAULT_FLOP)' --pin SE --net "1'b0"
	$(gate_netlist) chains --top lzw_lane --cells $(GATE_CELLS) --output $(GATE_FAULTS)/chains_se.hex $(GATE_FAULTS)/lane_se.v > /dev/null
	@$(call gate_file_list,$(GATE_FAULTS)/scan.f,$(subst $(GATE_LANE),$(GATE_FAULTS)/lane_se.v,$(GATE_LANE_SCAN_FILES)))
	$(call gate_expect_failure,$(GATE_FAULTS)/scan.f,scan_flush_lane_tb,$(GATE_FAULTS)/scan.log,wrong bits,+chains=$(GATE_FAULTS)/chains_se.hex)

	@test -f $(GATE)/chains_top.hex || { echo "sim-faults: no $(GATE)/chains_top.hex, run sim-scan-flush first"; exit 1; }
	python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); words = [i for i, line in enumerate(lines) if line and not line.startswith("//")]; \
	  k = words[4 * $(CHECK_LANES)]; lines[k] = "%08x" % (1700 * 2 + int(lines[k], 16) % 2); open(sys.argv[2], "w").write("\n".join(lines))' \
	  $(GATE)/chains_top.hex $(GATE_FAULTS)/chains_top_long.hex
	@! cmp -s $(GATE)/chains_top.hex $(GATE_FAULTS)/chains_top_long.hex || { echo "sim-faults: the top's first chain unchanged"; exit 1; }
	$(call gate_expect_failure,$(GATE)/top_scan.f,scan_flush_top_tb,$(GATE_FAULTS)/scan_top_long.log,sets the shift count,+chains=$(GATE_FAULTS)/chains_top_long.hex)
