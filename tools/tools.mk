# ============================================================================
# tools.mk : commands of the synthesis and layout tools
# ============================================================================
# Included by the top-level Makefile. Nothing outside tools/ names a tool.

SYNTH_EXE      ?= gatesyn
LAYOUT_EXE     ?= /usr/local/bin/laypnr
PICTURE_EXE    ?= openroad
SYNTH_THREADS  ?= 6
LAYOUT_THREADS ?= 8

# The cache is laid out beside the tile, so it takes fewer threads. A
# level's results repeat only at its own thread count.
LAYOUT_THREADS_shared_icache ?= 4
layout_threads = $(or $(LAYOUT_THREADS_$(1)),$(LAYOUT_THREADS))
SYNTH_EFFORT   ?= medium

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,LEVEL[,FOLDER,FILES]): netlist, register record and
# reports under build/LEVEL/synth, or FOLDER. Partition macros and black
# boxes come from the level's flow settings, and the sources from its
# design file unless FILES are given (revision B's patched copy, say).
define synthesize
	mkdir -p $(or $(2),build/$(1)/synth)
	SYNTH_TOP=$(1) \
	SYNTH_OUT=$(abspath $(or $(2),build/$(1)/synth)) \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_SDC=constraints/$(1)_func.sdc \
	SYNTH_FILES="$(or $(3),$(call design_files,$(1)))" \
	SYNTH_MACROS="$(MACROS_$(1))" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	$(SYNTH_EXE) tools/synth.tcl > $(or $(2),build/$(1)/synth)/synth.log 2>&1 \
	  || { tail -20 $(or $(2),build/$(1)/synth)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-046" $(or $(2),build/$(1)/synth)/synth.log
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The flow runs its OpenROAD steps in the layout tool. The synthesized
# netlist and SDC are copied in as the flow's own synthesis results, and -o
# keeps the flow from synthesizing again. The flow's steps must run in
# order, so it gets one job whatever the calling make was given.
flow_results = $(PROJECT_DIR)/build/$(1)/results/asap7/$(1)/base

# The repair's price of speed in area: about 1.6% of area for 1% of the
# period was the rate at the tile's clock tree stage, where the repair
# stopped with room to spare. Ends that can still meet are closed too.
export PNR_AREA_PER_PERIOD = 20
export PNR_CLOSE_REACHABLE = 1

define layout
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	  PROJECT_DIR=$(PROJECT_DIR) \
	  OPENROAD_EXE=$(LAYOUT_EXE) \
	  NUM_CORES=$(call layout_threads,$(1)) \
	  -o $(call flow_results,$(1))/1_2_yosys.v \
	  -o $(call flow_results,$(1))/1_2_yosys.sdc \
	  $(2)
endef

# $(call layout_script,LEVEL,SCRIPT,ARGUMENTS): one of the project's
# OpenROAD scripts, run in the layout tool with the level's variables.
define layout_script
	cd build/$(1) && LEVEL=$(1) PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
	  MACROS="$(MACROS_$(1))" PARTITIONS="$(PARTITIONS_$(1))" $(3) \
	  $(LAYOUT_EXE) -exit -no_init -threads $(call layout_threads,$(1)) \
	  $(PROJECT_DIR)/$(2) > $(notdir $(basename $(2))).log 2>&1 \
	  || { tail -20 $(notdir $(basename $(2))).log; exit 1; }
endef

# $(call picture,LEVEL,NAME): the layout tool draws no picture, so the
# stage's DEF goes to OpenROAD.
define picture
	cd build/$(1) && LEVEL=$(1) NAME=$(2) PROJECT_DIR=$(PROJECT_DIR) VIEW_LEFS="$(VIEW_LEFS_$(1))" QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -exit -no_init -threads 2 \
	  $(PROJECT_DIR)/flow/common/picture.tcl > picture.log 2>&1 \
	  || { tail -20 picture.log; exit 1; }
endef
