# ============================================================================
# eco.mk : revision B sources, layout, proof, XOR and spare shares
# ============================================================================
# Included by the top-level Makefile after tools/tools.mk.

ECO_DIR      ?= build/revision_b
ECO_BASE     ?= $(PROJECT_DIR)/build/checker_array/results/asap7/checker_array/base
ECO_VIEWS    ?= $(foreach level,$(PARTITIONS),$(PROJECT_DIR)/build/$(level)/views)
ECO_PART_GDS ?= $(foreach level,$(PARTITIONS),$(PROJECT_DIR)/build/$(level)/results/asap7/$(level)/base/6_final.gds)
ECO_OUT      := $(PROJECT_DIR)/$(ECO_DIR)/checker_array
ECO_CHANGES  ?=
ECO_TOP_LAYER := $(shell sed -n "s/^export MAX_ROUTING_LAYER *= *//p" flow/checker_array/config.mk)
ECO_PYTHON   ?= $(or $(PYTHON_EXE),$(PYTHON))
ECO_PDK      := $(FLOW_HOME)/platforms/asap7
ECO_SEED     := $(shell sed -n "s/^export OR_SEED *= *//p" flow/common/settings.mk)

# Each level's GDS and DEF in both revisions. Revision B changes the top
# alone, so a partition's revision B files are its revision A files.
ECO_GDS_A_checker_array := $(ECO_BASE)/6_final.gds
ECO_GDS_B_checker_array := $(ECO_OUT)/6_final.gds
ECO_DEF_A_checker_array := $(PROJECT_DIR)/build/checker_array/checker_array_final.def
ECO_DEF_B_checker_array := $(ECO_OUT)/checker_array_final.def
$(foreach level,$(PARTITIONS),$(eval ECO_GDS_A_$(level) := $(PROJECT_DIR)/build/$(level)/results/asap7/$(level)/base/6_final.gds))
$(foreach level,$(PARTITIONS),$(eval ECO_GDS_B_$(level) := $(ECO_GDS_A_$(level))))
$(foreach level,$(PARTITIONS),$(eval ECO_DEF_A_$(level) := $(PROJECT_DIR)/build/$(level)/$(level)_final.def))
$(foreach level,$(PARTITIONS),$(eval ECO_DEF_B_$(level) := $(ECO_DEF_A_$(level))))

# $(call uc,a): the revision's letter as the variable names write it
uc = $(subst a,A,$(subst b,B,$(1)))

# $(call eco_require,FILES): stops with the first file that is missing
eco_require = @for file in $(1); do test -f $$file || { echo "eco: missing $$file"; exit 1; }; done

.PHONY: eco eco-rtl eco-synth eco-layout eco-trial eco-gds eco-equiv eco-xor eco-spares
.PHONY: $(addprefix eco-xor-,$(LEVELS)) $(foreach level,$(LEVELS),eco-spares-$(level)-a eco-spares-$(level)-b)

# Revision B from revision A's routed top: sources, layout, proof, XOR and
# spare shares, in that order.
eco:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory eco-equiv
	$(MAKE) --no-print-directory eco-xor
	$(MAKE) --no-print-directory eco-spares

# ----------------------------------------------------------------------------
# Patched RTL and its synthesis
# ----------------------------------------------------------------------------

eco-rtl:
	$(call eco_require,eco/revision_b.patch $(call design_files,checker_array))
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 -s -d $(ECO_DIR) < eco/revision_b.patch

# The sign-off's equivalence check compares the ECO's netlist with this one.
eco-synth: eco-rtl
	$(call synthesize,checker_array,$(ECO_DIR)/synth,$(addprefix $(ECO_DIR)/,$(call design_files,checker_array)))
	cp -p $(ECO_DIR)/synth/checker_array.v $(ECO_DIR)/synth/netlist.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

ECO_INPUTS := $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc \
              $(foreach view,$(ECO_VIEWS),$(foreach corner,slow fast,$(view)/$(notdir $(patsubst %/views,%,$(view)))_$(corner).lib))

# Revision B's database, DEF, netlist and GDS
eco-layout:
	$(MAKE) --no-print-directory eco-trial
	$(MAKE) --no-print-directory eco-gds

# Reads the routed revision A database and writes revision B's database,
# DEF, netlist, router report and timing of the touched paths. Each change
# is a script of its own; ECO_CHANGES may name one alone.
eco-trial:
	$(call eco_require,$(ECO_INPUTS))
	mkdir -p build/checker_array $(ECO_OUT)
	$(call layout_script,checker_array,flow/eco/respin.tcl,ECO_BASE=$(ECO_BASE) ECO_OUT=$(ECO_OUT) MAX_ROUTING_LAYER=$(ECO_TOP_LAYER) ECO_VIEWS="$(ECO_VIEWS)" OR_SEED=$(ECO_SEED) ECO_CHANGES="$(ECO_CHANGES)")

# The merge takes the kit's cell GDS and the partitions' own GDS, with a
# layer file made as the flow makes its own.
ECO_LEFS := $(ECO_PDK)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(ECO_PDK)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(foreach view,$(ECO_VIEWS),$(wildcard $(view)/*.lef))
ECO_CELL_GDS := $(foreach flavour,R L SL,$(ECO_PDK)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

eco-gds:
	$(call eco_require,$(ECO_OUT)/checker_array_final.def $(ECO_PART_GDS) $(ECO_CELL_GDS))
	$(ECO_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PDK)/KLayout/asap7.lyt \
	  --output $(ECO_OUT)/klayout.lyt --lef-files $(ECO_LEFS) --reference-dir $(ECO_OUT)
	rm -f $(ECO_OUT)/6_final.gds
	cd $(ECO_OUT) && GDS_ALLOW_EMPTY="fakeram.*" QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=checker_array \
	  -rd in_def=$(ECO_OUT)/checker_array_final.def \
	  -rd in_files="$(ECO_CELL_GDS) $(ECO_PART_GDS)" \
	  -rd seal_file="" -rd out_file=$(ECO_OUT)/6_final.gds \
	  -rd tech_file=$(ECO_OUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_OUT)/merge.log 2>&1 \
	  || { tail -20 $(ECO_OUT)/merge.log; exit 1; }
	test -s $(ECO_OUT)/6_final.gds

# ----------------------------------------------------------------------------
# Equivalence with the patched RTL
# ----------------------------------------------------------------------------

# Exits non-zero unless the proof holds; no answer fails too. The patched
# synthesis (eco-synth) must have run, since its stage files guide the proof.
eco-equiv:
	$(MAKE) --no-print-directory equiv-revision-b

# ----------------------------------------------------------------------------
# XOR below V1
# ----------------------------------------------------------------------------

ECO_XOR_DIR := $(ECO_DIR)/xor

eco-xor: $(addprefix eco-xor-,$(LEVELS))

# A partition's two files are one, which the script reports. Its result
# shows only that revision B ships that GDS as it stands.
$(foreach level,$(LEVELS),$(eval eco-xor-$(level): ; \
  @mkdir -p $(ECO_XOR_DIR) && \
  $(if $(filter $(level),$(PARTITIONS)),echo "eco: revision B leaves $(level) unchanged and ships revision A's GDS" && ) \
  $(ECO_PYTHON) scripts/xor_below_v1.py --top $(level) --csv $(ECO_XOR_DIR)/$(level).csv \
    $(ECO_GDS_A_$(level)) $(ECO_GDS_B_$(level))))

# ----------------------------------------------------------------------------
# Spare shares
# ----------------------------------------------------------------------------

# Both revisions count a spare that an ECO rewired as logic, so revision B's
# top counts the spares of its ECO as used.
ECO_SPARES_DIR := $(ECO_DIR)/spares

eco-spares: $(foreach level,$(LEVELS),eco-spares-$(level)-a eco-spares-$(level)-b)

$(foreach level,$(LEVELS),$(foreach revision,a b,$(eval eco-spares-$(level)-$(revision): ; \
  @mkdir -p $(ECO_SPARES_DIR) && \
  $(if $(filter $(level)-b,$(addsuffix -$(revision),$(PARTITIONS))),echo "eco: revision B leaves $(level) unchanged and counts revision A's DEF" && ) \
  $(PYTHON) scripts/spare_share.py --rewired-used $(addprefix --lef ,$(VIEW_LEFS_$(level))) \
    $(ECO_DEF_$(call uc,$(revision))_$(level)) > $(ECO_SPARES_DIR)/$(level)_$(revision).txt; \
  status=$$$$?; cat $(ECO_SPARES_DIR)/$(level)_$(revision).txt; exit $$$$status)))
