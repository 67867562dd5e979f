# ============================================================================
# Makefile : synthesis, floorplan and placement of every level
# ============================================================================

PROJECT_DIR := $(abspath .)
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3

PARTITIONS  := checker_tile shared_icache
LEVELS      := $(PARTITIONS) checker_array

include tools/tools.mk

export FLOW_HOME

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

MACROS_checker_tile      := fakeram_256x128 fakeram7_256x32
MACROS_shared_icache     := fakeram_256x128 fakeram7_64x21
MACROS_checker_array     :=
BLACKBOXES_checker_tile  :=
BLACKBOXES_shared_icache :=
BLACKBOXES_checker_array := $(PARTITIONS)
SLOW_VIEWS_checker_array := $(foreach level,$(PARTITIONS),$(PROJECT_DIR)/build/$(level)/views/$(level)_slow.lib)
VIEW_LEFS_checker_array  := $(foreach level,$(PARTITIONS),$(PROJECT_DIR)/build/$(level)/views/$(level).lef)

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: all synth floorplan place abstract early model
.PHONY: $(foreach step,synth floorplan place cts route gds abstract early,$(addprefix $(step)-,$(LEVELS)))

all: place

synth:     $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place:     $(addprefix place-,$(LEVELS))
abstract:  $(addprefix abstract-,$(PARTITIONS))
early:     $(addprefix early-,$(LEVELS))

model:
	$(MAKE) -C model/murphi

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.SECONDEXPANSION:
build/%/synth/netlist.v: designs/%.json constraints/%_func.sdc tools/synth.tcl $$(call design_files,$$*)
	$(call synthesize,$*)
	$(PYTHON) flow/vt_share.py build/$*/synth/$*.v
	cp -p build/$*/synth/$*.v $@

$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/synth/netlist.v))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A new netlist restarts the level's layout from the floorplan.
define level_rules
$(call flow_results,$(1))/1_2_yosys.v: build/$(1)/synth/netlist.v constraints/$(1)_func.sdc
	rm -rf build/$(1)/results build/$(1)/logs build/$(1)/reports build/$(1)/objects
	mkdir -p $(call flow_results,$(1))
	cp -p build/$(1)/synth/netlist.v $(call flow_results,$(1))/1_2_yosys.v
	cp -p constraints/$(1)_func.sdc $(call flow_results,$(1))/1_2_yosys.sdc

floorplan-$(1): $(call flow_results,$(1))/1_2_yosys.v
	$(call layout,$(1),floorplan)

# Placement ends with the flow's timing repair of the placed design.
place-$(1): $(call flow_results,$(1))/1_2_yosys.v
	$(call layout,$(1),place place_repair_timing)
	$(call layout_script,$(1),flow/common/export.tcl,STAGE=3_6_place_repair_timing)
	$(PYTHON) flow/vt_share.py build/$(1)/$(1)_placed.def
	$(call picture,$(1))

cts-$(1) route-$(1) gds-$(1): $(call flow_results,$(1))/1_2_yosys.v
	$(call layout,$(1),$$(patsubst %-$(1),%,$$@))

early-$(1):
	signoff run signoff/$(1).toml --early build/$(1)/$(1)_placed.def
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The top places the partitions from their placed abstracts.
floorplan-checker_array place-checker_array: abstract

define abstract_rules
abstract-$(1): place-$(1)
	$(call layout_script,$(1),flow/common/abstract.tcl,STAGE=3_6_place_repair_timing CORNER=slow)
	$(call layout_script,$(1),flow/common/abstract.tcl,STAGE=3_6_place_repair_timing CORNER=typical)
	$(call layout_script,$(1),flow/common/abstract.tcl,STAGE=3_6_place_repair_timing CORNER=fast)
endef

$(foreach level,$(PARTITIONS),$(eval $(call abstract_rules,$(level))))
