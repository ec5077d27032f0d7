ifndef TOOLS_MK
TOOLS_MK := 1

SYNTH := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# the layout tool's own settings, which the layout scripts read through flow/common/settings.tcl
export LAYOUT_HOOKS := $(TOOLS_DIR)/layout_hooks.tcl

# synthesis: $(1) top, $(2) sources, $(3) constraints, $(4) netlist, $(5) report folder, $(6) block views,
# $(7) parameters of the top as NAME=VALUE
define run_synthesis
	@mkdir -p $(dir $(4)) $(5)
	@echo "synthesis: $(1) > $(4)"
	@SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_REPORTS='$(5)' \
	SYNTH_PARAMETERS='$(7)' SYNTH_LIBS='$(SLOW_LIB_FILES) $(6)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH) $(TOOLS_DIR)/synth.tcl > $(5)/synth.log 2>&1 || { tail -20 $(5)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(5)/synth.log
endef

# layout step: $(1) script, $(2) log, $(3) settings for the script
define run_layout
	@mkdir -p $(dir $(2))
	@echo "layout: $(1) > $(2)"
	@$(3) timeout $(LAYOUT_TIME_LIMIT) $(LAYOUT) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# one layout session as a shell command: $(1) script, $(2) log, $(3) settings for the script
layout_command = echo "layout: $(1) > $(2)"; mkdir -p $(dir $(2)); \
	$(3) timeout $(LAYOUT_TIME_LIMIT) $(LAYOUT) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -30 $(2); false; }

# equivalence of a netlist with the RTL: $(1) top, $(2) netlist, $(3) work folder, $(4) synthesis stages, $(5) RTL,
# $(6) further settings, such as the block views in SLOW_LIB_FILES and the clocks in EQUIVALENCE_CLOCKS
define run_equivalence
	@echo "equivalence: $(2) against the RTL of $(1)"
	@THREADS=$(THREADS) EQUIVALENCE_WALL_S=$(EQUIVALENCE_WALL_S) $(6) \
	timeout $$(( $(EQUIVALENCE_WALL_S) + 300 )) $(TOOLS_DIR)/equivalence.sh $(1) $(2) $(3) $(4) $(5) > $(3).log 2>&1 \
	  || { tail -5 $(3).log; exit 1; }
	@tail -1 $(3).log
endef

LAYOUT_TIME_LIMIT ?= 3600
EQUIVALENCE_WALL_S ?= 1500

endif
