include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
BENCH_FAULTS ?= build/bench/faults
BENCH_TIME_LIMIT ?= 900
SIM_THREADS ?= 4
export SIM_THREADS SIMULATOR

bench_simulate := $(TOOLS_DIR)/simulate.sh

BENCH_CELLS := $(BENCH_FAULTS)/asap7_cells.v
BENCH_RTL := rtl/common/lzw_pkg.sv $(filter-out rtl/common/lzw_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/lane/*.sv) $(wildcard rtl/top/*.sv)
BENCH_SOURCES := tb/grebe_tb_pkg.sv tb/grebe_tb_traffic_pkg.sv tb/grebe_tb_axis_check.sv tb/grebe_tb_ring_check.sv \
  tb/grebe_lzw_tb.sv tb/grebe_tb_clock_gate_check.sv
BENCH_FILES := $(BENCH_CELLS) tb/models/fakeram_256x64.v $(BENCH_RTL) $(BENCH_SOURCES)

# the gated clock of lane 5's T2 valid-bit group 25 rising at the falling edge of clk
BENCH_GATE_FAULT := tests/cases/bench/clock_gate_inverted.patch
BENCH_GATE_MESSAGE := g_lane[5].u_lane.u_engine.u_lookup.u_t2_valid.g_group[25].u_gate.u_icg.u_clock_gate_check rose

.PHONY: bench-faults

bench-faults:
	@mkdir -p $(BENCH_FAULTS)
	python3 tb/gate/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(BENCH_CELLS)

	@printf '%s\n' $(BENCH_FILES) > $(BENCH_FAULTS)/design.f
	@$(bench_simulate) $(BENCH_FAULTS)/design.f grebe_lzw_tb $(BENCH_FAULTS)/design.log $(BENCH_TIME_LIMIT) +test=short

	patch -s -o - rtl/common/lzw_clock_gate.sv $(BENCH_GATE_FAULT) > $(BENCH_FAULTS)/lzw_clock_gate.sv
	@printf '%s\n' $(subst rtl/common/lzw_clock_gate.sv,$(BENCH_FAULTS)/lzw_clock_gate.sv,$(BENCH_FILES)) \
	  > $(BENCH_FAULTS)/clock_gate.f
	@if $(bench_simulate) $(BENCH_FAULTS)/clock_gate.f grebe_lzw_tb $(BENCH_FAULTS)/clock_gate.log $(BENCH_TIME_LIMIT) \
	  +test=short > /dev/null; then echo "$(BENCH_FAULTS)/clock_gate.log: passed on a bad input"; exit 1; fi
	@grep -q -F '$(BENCH_GATE_MESSAGE)' $(BENCH_FAULTS)/clock_gate.log \
	  || { echo "$(BENCH_FAULTS)/clock_gate.log: failed without '$(BENCH_GATE_MESSAGE)'"; exit 1; }
	@echo "$(BENCH_FAULTS)/clock_gate.log: failed as expected, $$(grep -m1 '^BENCH FAIL' $(BENCH_FAULTS)/clock_gate.log)"
