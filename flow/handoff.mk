# ============================================================================
# handoff.mk : hand-off views of both revisions
# ============================================================================
# Included by the top-level Makefile after eco/eco.mk.

HANDOFF_DIR     := build/handoff
HANDOFF_OUT     := $(PROJECT_DIR)/$(HANDOFF_DIR)
HANDOFF_THREADS ?= 2
HANDOFF_RULES   := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_CORNERS := slow typical fast

.PHONY: handoff handoff-revision_a handoff-revision_b
.PHONY: $(foreach level,$(LEVELS),handoff-revision_a-$(level) handoff-revision_b-$(level))

handoff: handoff-revision_a handoff-revision_b

# The sessions of one level share its log file, and the thread budget is
# that of one session.
.NOTPARALLEL: handoff handoff-revision_a handoff-revision_b

# A level's views repeat only at a fixed thread count.
handoff handoff-%: LAYOUT_THREADS = $(HANDOFF_THREADS)
handoff handoff-%: LAYOUT_THREADS_shared_icache = $(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Routed database, GDS and netlist of a level, by revision. Revision B
# changes the top only.
handoff_database_revision_a = $(call flow_results,$(1))/6_final.odb
handoff_gds_revision_a      = $(call flow_results,$(1))/6_final.gds
handoff_netlist_revision_a  = $(PROJECT_DIR)/build/$(1)/$(1)_final.v
handoff_database_revision_b = $(ECO_OUT)/6_final.odb
handoff_gds_revision_b      = $(ECO_OUT)/6_final.gds
handoff_netlist_revision_b  = $(ECO_OUT)/$(1)_final.v

handoff_views      = $(PROJECT_DIR)/build/$(1)/views
handoff_view_files = $(call handoff_views,$(1))/$(1).lef \
                     $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views,$(1))/$(1)_$(corner).lib)

# The top reads the partitions' timing views at every corner.
handoff_inputs = $(call handoff_database_$(1),$(2)) $(call handoff_gds_$(1),$(2)) $(call handoff_netlist_$(1),$(2)) \
                 $(foreach partition,$(PARTITIONS_$(2)) $(filter $(2),$(PARTITIONS)),$(call handoff_view_files,$(partition)))

# $(call handoff_require,FILES,HINT): fails naming every input that is
# missing or empty.
define handoff_require
	@missing=0; \
	for file in $(1); do \
	  test -s $$file || { echo "handoff: input $$file is missing or empty"; missing=1; }; \
	done; \
	test $$missing -eq 0 || { echo "handoff: $(2)"; exit 1; }
endef

handoff_hint_revision_a = build every level first (make gds views)
handoff_hint_revision_b = build revision B's top first (make eco-rtl eco-trial eco-gds)

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

# $(call handoff_session,REVISION,LEVEL,SCRIPT,NAME,ARGUMENTS): one layout
# session, whose log is kept beside the level's work files.
define handoff_session
	$(call layout_script,$(2),$(3),DATABASE=$(call handoff_database_$(1),$(2)) \
	  HANDOFF_OUT=$(HANDOFF_OUT)/$(1)/$(2) HANDOFF_WORK=$(HANDOFF_OUT)/work/$(1)/$(2) \
	  HANDOFF_RULES=$(HANDOFF_RULES) $(5))
	mv build/$(2)/$(notdir $(basename $(3))).log $(HANDOFF_DIR)/work/$(1)/$(2)/$(4).log
endef

# A partition's LEF and Liberty are its own views, on which the top was
# built and timed at sign-off, and the top's are written here, one corner
# a session. Every level gets its SPEF per corner and its SDC per mode. The
# sessions are expanded only when they run, so that they take the hand-off
# thread count. A revision's manifest is removed first, so that none is
# left over from an earlier run if this one fails.
# $(call handoff_level,REVISION,LEVEL,WRITE VIEWS)
define handoff_level
handoff-$(1)-$(2):
	$$(call handoff_require,$(call handoff_inputs,$(1),$(2)),$(handoff_hint_$(1)))
	rm -rf $(HANDOFF_DIR)/$(1)/manifest.txt $(HANDOFF_DIR)/$(1)/$(2) $(HANDOFF_DIR)/work/$(1)/$(2)
	mkdir -p $(HANDOFF_DIR)/$(1)/$(2) $(HANDOFF_DIR)/work/$(1)/$(2) build/$(2)
	cp -p $(call handoff_gds_$(1),$(2)) $(HANDOFF_DIR)/$(1)/$(2)/$(2).gds
	cp -p $(call handoff_netlist_$(1),$(2)) $(HANDOFF_DIR)/$(1)/$(2)/$(2).v
	$(if $(filter 0,$(3)),cp -p $(call handoff_view_files,$(2)) $(HANDOFF_DIR)/$(1)/$(2)/)
	$$(call handoff_session,$(1),$(2),flow/common/handoff.tcl,slow,CORNER=slow HANDOFF_VIEWS=$(3))
	$$(call handoff_session,$(1),$(2),flow/common/handoff.tcl,typical,CORNER=typical HANDOFF_VIEWS=$(3))
	$$(call handoff_session,$(1),$(2),flow/common/handoff.tcl,fast,CORNER=fast HANDOFF_VIEWS=$(3))
	$$(call handoff_session,$(1),$(2),flow/common/handoff_sdc.tcl,func,MODE=func)
	$$(call handoff_session,$(1),$(2),flow/common/handoff_sdc.tcl,shift,MODE=shift)
endef

$(foreach level,$(PARTITIONS),$(eval $(call handoff_level,revision_a,$(level),0)))
$(eval $(call handoff_level,revision_a,checker_array,1))
$(eval $(call handoff_level,revision_b,checker_array,1))

# The partitions are the same in both revisions, so revision B takes
# revision A's files, linked rather than copied.
define handoff_reused
handoff-revision_b-$(1): handoff-revision_a-$(1)
	rm -rf $(HANDOFF_DIR)/revision_b/manifest.txt $(HANDOFF_DIR)/revision_b/$(1)
	mkdir -p $(HANDOFF_DIR)/revision_b/$(1)
	ln $(HANDOFF_DIR)/revision_a/$(1)/* $(HANDOFF_DIR)/revision_b/$(1)/
endef

$(foreach level,$(PARTITIONS),$(eval $(call handoff_reused,$(level))))

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------

# The manifest is written only when every file of every level is there and
# not empty.
handoff-revision_a: $(addprefix handoff-revision_a-,$(LEVELS))
	cp -p flow/handoff_readme.rst $(HANDOFF_DIR)/README.rst
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR)/revision_a --levels $(LEVELS) \
	  --output $(HANDOFF_DIR)/revision_a/manifest.txt

handoff-revision_b: $(addprefix handoff-revision_b-,$(LEVELS))
	cp -p flow/handoff_readme.rst $(HANDOFF_DIR)/README.rst
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR)/revision_b --levels $(LEVELS) \
	  --reused $(PARTITIONS) --reused-from $(HANDOFF_DIR)/revision_a \
	  --output $(HANDOFF_DIR)/revision_b/manifest.txt
