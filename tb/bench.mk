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

# the eight-lane top with the bench's own files
BENCH8_RTL := $(filter-out rtl/top/grebe_lzw.sv,$(BENCH_RTL)) rtl/derivative/grebe_lzw8.sv
BENCH8_FILES := $(BENCH_CELLS) tb/models/fakeram_256x64.v $(BENCH8_RTL) \
  $(filter-out tb/grebe_tb_clock_gate_check.sv,$(BENCH_SOURCES))
BENCH8_DEFINES := +define+GREBE_DUT=grebe_lzw8 +define+GREBE_LANES=8
BENCH8_RESETS := +test=resets +stalled_lane=7 +boundary_lane=6
BENCH8_ISOLATION := +test=isolation +isolated_lane=6

# ID of the eight-lane top read by a bench built for six lanes
BENCH_ID_DEFINES := +define+GREBE_DUT=grebe_lzw8 +define+GREBE_LANES=6
BENCH_ID_MESSAGE := ID reads 4c5a0408, expected 4c5a0406

# lanes beyond the top's count
BENCH_STALLED_RUN := +test=resets +stalled_lane=8 +boundary_lane=6
BENCH_STALLED_MESSAGE := lane resets on lanes 8 and 6, of 8 lanes
BENCH_BOUNDARY_RUN := +test=resets +stalled_lane=7 +boundary_lane=8
BENCH_BOUNDARY_MESSAGE := lane resets on lanes 7 and 8, of 8 lanes
BENCH_ISOLATED_RUN := +test=isolation +isolated_lane=8
BENCH_ISOLATED_MESSAGE := lane 8 isolated, of 8 lanes

# The mixed sets below are strips of the short set, too short to be under way when a reset or an isolation comes.
BENCH_MID_STRIP_CASES := $(BENCH_FAULTS)/short_to_32_bytes
BENCH_MID_STRIP_RUN := $(BENCH8_RESETS) +case_dir=$(BENCH_MID_STRIP_CASES)
BENCH_MID_STRIP_MESSAGE := rst_n alone: lane 7 had no strip under way
BENCH_FINISHED_CASES := $(BENCH_FAULTS)/short_1_to_3_bytes
BENCH_FINISHED_RUN := $(BENCH8_ISOLATION) +case_dir=$(BENCH_FINISHED_CASES)
BENCH_FINISHED_MESSAGE := lane 6 finished its strip before it could be isolated behind a stopped m_axis

# collector whose abort flag never sets
BENCH_ABORT_FAULT := tests/cases/bench/collector_abort_never_set.patch
BENCH_ABORT_RUN := $(BENCH8_ISOLATION)
BENCH_ABORT_MESSAGE := lane 6 was isolated behind a stopped m_axis, and its packet was not closed with TUSER

# BIST control that keeps done and the fail bits through a lane reset
BENCH_BIST_FAULT := tests/cases/bench/bist_done_kept_in_reset.patch
BENCH_BIST_MESSAGE := lane reset after a BIST run: BIST_STATE shows lane 0 done 9 ring_clk cycles after the write
BENCH_BIST_ISOLATE_MESSAGE := isolation after a BIST run: BIST_STATE shows lane 7 done 9 ring_clk cycles after the write

# collector that counts no beat of the output stage as the lane's
BENCH_BUSY_FAULT := tests/cases/bench/collector_output_stage_not_busy.patch
BENCH_BUSY_RESET_MESSAGE := lane reset with the TLAST beat at m_axis: STATUS shows lane 7 idle while its TLAST beat waits
BENCH_BUSY_ISOLATE_MESSAGE := isolation with the TLAST beat at m_axis: STATUS shows lane 6 idle while its TLAST beat waits
BENCH_BUSY_COUNT_MESSAGE := STATUS shows lane 2 idle after its strip, and STRIPS_DONE read on the next ring_clk cycle is 3, not 4

# The status copy check is bound to the bridge of either top and judges the resets that the resets run adds
# with +copy_resets. The bad input is the bridge whose reset clears the word.
BENCH_COPY_CHECK := tb/grebe_tb_status_copy_check.sv
BENCH_COPY_RESETS := +copy_resets=48
BENCH_COPY_LINE := copies taken
BENCH_COPY_FAULT := tests/cases/bench/bridge_status_cleared_by_reset.patch
BENCH_COPY_MESSAGE := u_status_copy_check: clk_status changed as rst_n acted
# a run that asks for resets across the copies and makes none
BENCH_COPY_IDLE_MESSAGE := u_status_copy_check: rst_n acted between the toggle and the take of 0 copies, fewer than 12

# sustained traffic that stops or changes shape before the window ends
BENCH_SUSTAINED_CASES := $(BENCH_FAULTS)/random_from_4000_bytes
BENCH_SUSTAINED_RUN := +test=workload +case_dir=$(BENCH_SUSTAINED_CASES)
BENCH_SUSTAINED_MESSAGE := lane 0 ran out of strips
BENCH_SPARSE_FAULT := tests/cases/bench/sustained_sparse_beats.patch
BENCH_SPARSE_MESSAGE := sustained traffic: lane 6 took a beat with TKEEP
BENCH_GAPS_FAULT := tests/cases/bench/sustained_source_gaps.patch
BENCH_GAPS_MESSAGE := and no beat was offered, before the window ends

# a run on a bad input must end with the bench's verdict and the check's message: $(1) file list, $(2) log,
# $(3) message, $(4) arguments
define bench_expect_failure
	@if $(bench_simulate) $(1) grebe_lzw_tb $(2) $(BENCH_TIME_LIMIT) $(4) > /dev/null; then \
	  echo "$(2): passed on a bad input"; exit 1; fi
	@grep -q '^BENCH FAIL' $(2) && grep -q -F '$(3)' $(2) \
	  || { echo "$(2): failed without '$(3)'"; tail -5 $(2); exit 1; }
	@echo "$(2): failed as expected, $$(grep -m1 -F '$(3)' $(2))"
endef

# a case folder whose set is the strips of another set that an index lists: $(1) index, $(2) folder, $(3) set
# listed, $(4) set written
bench_case_folder = mkdir -p $(2) && cp $(1) $(2)/$(4).idx.hex && cp tests/cases/$(3).in.hex $(2)/$(4).in.hex \
  && cp tests/cases/$(3).out.hex $(2)/$(4).out.hex

# a bench file list with the bench patched: $(1) patch, $(2) file list
bench_patched_list = mkdir -p $(basename $(2)) && patch -s -o - tb/grebe_lzw_tb.sv $(1) > $(basename $(2))/grebe_lzw_tb.sv \
  && printf '%s\n' $(BENCH8_DEFINES) $(subst tb/grebe_lzw_tb.sv,$(basename $(2))/grebe_lzw_tb.sv,$(BENCH8_FILES)) > $(2)

.PHONY: bench-faults bench-faults6 bench-faults8 bench-status-copy bench-cells

bench-cells:
	@mkdir -p $(BENCH_FAULTS)
	python3 tb/gate/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(BENCH_CELLS)

bench-faults: bench-faults6 bench-faults8 bench-status-copy

bench-faults6: bench-cells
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

	patch -s -o - rtl/top/grebe_ring_bridge.sv $(BENCH_COPY_FAULT) > $(BENCH_FAULTS)/grebe_ring_bridge.sv
	@printf '%s\n' $(subst rtl/top/grebe_ring_bridge.sv,$(BENCH_FAULTS)/grebe_ring_bridge.sv,$(BENCH_FILES)) \
	  $(BENCH_COPY_CHECK) > $(BENCH_FAULTS)/bridge.f
	$(call bench_expect_failure,$(BENCH_FAULTS)/bridge.f,$(BENCH_FAULTS)/bridge.log,$(BENCH_COPY_MESSAGE),+test=resets $(BENCH_COPY_RESETS))
	@printf '%s\n' $(BENCH_FILES) $(BENCH_COPY_CHECK) > $(BENCH_FAULTS)/copy.f
	$(call bench_expect_failure,$(BENCH_FAULTS)/copy.f,$(BENCH_FAULTS)/copy_idle.log,$(BENCH_COPY_IDLE_MESSAGE),+test=short $(BENCH_COPY_RESETS))

bench-faults8: bench-cells
	@printf '%s\n' $(BENCH8_DEFINES) $(BENCH8_FILES) > $(BENCH_FAULTS)/design8.f
	@$(bench_simulate) $(BENCH_FAULTS)/design8.f grebe_lzw_tb $(BENCH_FAULTS)/design8_workload.log $(BENCH_TIME_LIMIT) +test=workload
	@$(bench_simulate) $(BENCH_FAULTS)/design8.f grebe_lzw_tb $(BENCH_FAULTS)/design8_short.log $(BENCH_TIME_LIMIT) +test=short
	@$(bench_simulate) $(BENCH_FAULTS)/design8.f grebe_lzw_tb $(BENCH_FAULTS)/design8_resets.log $(BENCH_TIME_LIMIT) \
	  $(BENCH8_RESETS)
	@$(bench_simulate) $(BENCH_FAULTS)/design8.f grebe_lzw_tb $(BENCH_FAULTS)/design8_isolation.log $(BENCH_TIME_LIMIT) \
	  $(BENCH8_ISOLATION)
	@$(bench_simulate) $(BENCH_FAULTS)/design8.f grebe_lzw_tb $(BENCH_FAULTS)/design8_bist.log $(BENCH_TIME_LIMIT) +test=bist
	@$(bench_simulate) $(BENCH_FAULTS)/design8.f grebe_lzw_tb $(BENCH_FAULTS)/design8_ring.log $(BENCH_TIME_LIMIT) +test=ring

	@printf '%s\n' $(BENCH_ID_DEFINES) $(BENCH8_FILES) > $(BENCH_FAULTS)/id.f
	$(call bench_expect_failure,$(BENCH_FAULTS)/id.f,$(BENCH_FAULTS)/id.log,$(BENCH_ID_MESSAGE),+test=short)
	$(call bench_expect_failure,$(BENCH_FAULTS)/design8.f,$(BENCH_FAULTS)/stalled_lane.log,$(BENCH_STALLED_MESSAGE),$(BENCH_STALLED_RUN))
	$(call bench_expect_failure,$(BENCH_FAULTS)/design8.f,$(BENCH_FAULTS)/boundary_lane.log,$(BENCH_BOUNDARY_MESSAGE),$(BENCH_BOUNDARY_RUN))
	$(call bench_expect_failure,$(BENCH_FAULTS)/design8.f,$(BENCH_FAULTS)/isolated_lane.log,$(BENCH_ISOLATED_MESSAGE),$(BENCH_ISOLATED_RUN))

	@$(call bench_case_folder,tests/cases/bench/short_to_32_bytes.idx.hex,$(BENCH_MID_STRIP_CASES),short,mixed)
	$(call bench_expect_failure,$(BENCH_FAULTS)/design8.f,$(BENCH_FAULTS)/mid_strip.log,$(BENCH_MID_STRIP_MESSAGE),$(BENCH_MID_STRIP_RUN))
	@$(call bench_case_folder,tests/cases/bench/short_1_to_3_bytes.idx.hex,$(BENCH_FINISHED_CASES),short,mixed)
	$(call bench_expect_failure,$(BENCH_FAULTS)/design8.f,$(BENCH_FAULTS)/finished.log,$(BENCH_FINISHED_MESSAGE),$(BENCH_FINISHED_RUN))

	patch -s -o - rtl/top/grebe_collector.sv $(BENCH_ABORT_FAULT) > $(BENCH_FAULTS)/grebe_collector.sv
	@printf '%s\n' $(BENCH8_DEFINES) $(subst rtl/top/grebe_collector.sv,$(BENCH_FAULTS)/grebe_collector.sv,$(BENCH8_FILES)) \
	  > $(BENCH_FAULTS)/collector.f
	$(call bench_expect_failure,$(BENCH_FAULTS)/collector.f,$(BENCH_FAULTS)/collector.log,$(BENCH_ABORT_MESSAGE),$(BENCH_ABORT_RUN))

	@$(call bench_case_folder,tests/cases/bench/random_from_4000_bytes.idx.hex,$(BENCH_SUSTAINED_CASES),random,random)
	$(call bench_expect_failure,$(BENCH_FAULTS)/design8.f,$(BENCH_FAULTS)/sustained_set.log,$(BENCH_SUSTAINED_MESSAGE),$(BENCH_SUSTAINED_RUN))
	@$(call bench_patched_list,$(BENCH_SPARSE_FAULT),$(BENCH_FAULTS)/sparse.f)
	$(call bench_expect_failure,$(BENCH_FAULTS)/sparse.f,$(BENCH_FAULTS)/sparse.log,$(BENCH_SPARSE_MESSAGE),+test=workload)
	@$(call bench_patched_list,$(BENCH_GAPS_FAULT),$(BENCH_FAULTS)/gaps.f)
	$(call bench_expect_failure,$(BENCH_FAULTS)/gaps.f,$(BENCH_FAULTS)/gaps.log,$(BENCH_GAPS_MESSAGE),+test=workload)

	patch -s -o - rtl/top/grebe_bist_control.sv $(BENCH_BIST_FAULT) > $(BENCH_FAULTS)/grebe_bist_control.sv
	@printf '%s\n' $(BENCH8_DEFINES) $(subst rtl/top/grebe_bist_control.sv,$(BENCH_FAULTS)/grebe_bist_control.sv,$(BENCH8_FILES)) \
	  > $(BENCH_FAULTS)/bist8.f
	$(call bench_expect_failure,$(BENCH_FAULTS)/bist8.f,$(BENCH_FAULTS)/bist8.log,$(BENCH_BIST_MESSAGE),+test=bist)
	@grep -q -F '$(BENCH_BIST_ISOLATE_MESSAGE)' $(BENCH_FAULTS)/bist8.log \
	  || { echo "$(BENCH_FAULTS)/bist8.log: failed without '$(BENCH_BIST_ISOLATE_MESSAGE)'"; exit 1; }

	patch -s -o - rtl/top/grebe_collector.sv $(BENCH_BUSY_FAULT) > $(BENCH_FAULTS)/grebe_collector_busy.sv
	@printf '%s\n' $(BENCH8_DEFINES) $(subst rtl/top/grebe_collector.sv,$(BENCH_FAULTS)/grebe_collector_busy.sv,$(BENCH8_FILES)) \
	  > $(BENCH_FAULTS)/busy8.f
	$(call bench_expect_failure,$(BENCH_FAULTS)/busy8.f,$(BENCH_FAULTS)/busy8_resets.log,$(BENCH_BUSY_RESET_MESSAGE),$(BENCH8_RESETS))
	$(call bench_expect_failure,$(BENCH_FAULTS)/busy8.f,$(BENCH_FAULTS)/busy8_isolation.log,$(BENCH_BUSY_ISOLATE_MESSAGE),$(BENCH8_ISOLATION))
	$(call bench_expect_failure,$(BENCH_FAULTS)/busy8.f,$(BENCH_FAULTS)/busy8_ring.log,$(BENCH_BUSY_COUNT_MESSAGE),+test=ring)

	patch -s -o - rtl/top/grebe_ring_bridge.sv $(BENCH_COPY_FAULT) > $(BENCH_FAULTS)/grebe_ring_bridge8.sv
	@printf '%s\n' $(BENCH8_DEFINES) $(subst rtl/top/grebe_ring_bridge.sv,$(BENCH_FAULTS)/grebe_ring_bridge8.sv,$(BENCH8_FILES)) \
	  $(BENCH_COPY_CHECK) > $(BENCH_FAULTS)/bridge8.f
	$(call bench_expect_failure,$(BENCH_FAULTS)/bridge8.f,$(BENCH_FAULTS)/bridge8.log,$(BENCH_COPY_MESSAGE),$(BENCH8_RESETS) $(BENCH_COPY_RESETS))

# the status copy check on the design, both tops
bench-status-copy: bench-cells
	@printf '%s\n' $(BENCH_FILES) $(BENCH_COPY_CHECK) > $(BENCH_FAULTS)/copy.f
	@printf '%s\n' $(BENCH8_DEFINES) $(BENCH8_FILES) $(BENCH_COPY_CHECK) > $(BENCH_FAULTS)/copy8.f
	@status=0; \
	$(bench_simulate) $(BENCH_FAULTS)/copy.f grebe_lzw_tb $(BENCH_FAULTS)/copy.log $(BENCH_TIME_LIMIT) \
	  +test=resets $(BENCH_COPY_RESETS) || status=1; \
	grep -q -F '$(BENCH_COPY_LINE)' $(BENCH_FAULTS)/copy.log || { echo "$(BENCH_FAULTS)/copy.log: no copy check"; status=1; }; \
	$(bench_simulate) $(BENCH_FAULTS)/copy8.f grebe_lzw_tb $(BENCH_FAULTS)/copy8.log $(BENCH_TIME_LIMIT) \
	  $(BENCH8_RESETS) $(BENCH_COPY_RESETS) || status=1; \
	grep -q -F '$(BENCH_COPY_LINE)' $(BENCH_FAULTS)/copy8.log || { echo "$(BENCH_FAULTS)/copy8.log: no copy check"; status=1; }; \
	exit $$status
