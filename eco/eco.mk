# ============================================================================
# eco.mk : revision B sources, trial ECO, GDS and XOR
# ============================================================================
# Included by the top-level Makefile after tools/tools.mk.

ECO_DIR      ?= build/revision_b
ECO_BASE     ?= $(PROJECT_DIR)/build/checker_array/results/asap7/checker_array/base
ECO_VIEWS    ?= $(foreach level,$(PARTITIONS),$(PROJECT_DIR)/build/$(level)/views)
ECO_GDS_A    ?= $(ECO_BASE)/6_final.gds
ECO_PART_GDS ?= $(foreach level,$(PARTITIONS),$(PROJECT_DIR)/build/$(level)/results/asap7/$(level)/base/6_final.gds)
ECO_OUT      := $(PROJECT_DIR)/$(ECO_DIR)/checker_array
ECO_CHANGES  ?=
ECO_TOP_LAYER := $(shell sed -n "s/^export MAX_ROUTING_LAYER *= *//p" flow/checker_array/config.mk)
ECO_PYTHON   ?= $(or $(PYTHON_EXE),$(PYTHON))
ECO_PDK      := $(FLOW_HOME)/platforms/asap7
ECO_SEED     := $(shell sed -n "s/^export OR_SEED *= *//p" flow/common/settings.mk)

.PHONY: eco-rtl eco-trial eco-gds eco-xor

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

eco-rtl:
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 -s -d $(ECO_DIR) < eco/revision_b.patch

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Reads the routed revision A database and writes revision B's database,
# DEF, netlist, router report and timing of the touched paths.
eco-trial:
	mkdir -p build/checker_array $(ECO_OUT)
	$(call layout_script,checker_array,flow/eco/respin.tcl,ECO_BASE=$(ECO_BASE) ECO_OUT=$(ECO_OUT) MAX_ROUTING_LAYER=$(ECO_TOP_LAYER) ECO_VIEWS="$(ECO_VIEWS)" OR_SEED=$(ECO_SEED) ECO_CHANGES="$(ECO_CHANGES)")

# The merge takes the kit's cell GDS and the partitions' own GDS, with a
# layer file made as the flow makes its own.
ECO_LEFS := $(ECO_PDK)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(ECO_PDK)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(foreach view,$(ECO_VIEWS),$(wildcard $(view)/*.lef))
ECO_CELL_GDS := $(foreach flavour,R L SL,$(ECO_PDK)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

eco-gds:
	$(ECO_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PDK)/KLayout/asap7.lyt \
	  --output $(ECO_OUT)/klayout.lyt --lef-files $(ECO_LEFS) --reference-dir $(ECO_OUT)
	cd $(ECO_OUT) && GDS_ALLOW_EMPTY="fakeram.*" QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=checker_array \
	  -rd in_def=$(ECO_OUT)/checker_array_final.def \
	  -rd in_files="$(ECO_CELL_GDS) $(ECO_PART_GDS)" \
	  -rd seal_file="" -rd out_file=$(ECO_OUT)/6_final.gds \
	  -rd tech_file=$(ECO_OUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_OUT)/merge.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/merge.log; exit 1; }

# ----------------------------------------------------------------------------
# XOR below V1
# ----------------------------------------------------------------------------

eco-xor:
	$(ECO_PYTHON) scripts/xor_below_v1.py --top checker_array \
	  --csv $(ECO_OUT)/xor_below_v1.csv $(ECO_GDS_A) $(ECO_OUT)/6_final.gds
