# ============================================================================
# Makefile : every level from synthesis to GDS and hand-off views
# ============================================================================

PROJECT_DIR := $(abspath .)
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3

PARTITIONS  := checker_tile shared_icache
LEVELS      := $(PARTITIONS) checker_array
STAGES      := synth floorplan place cts grt route final gds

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
PARTITIONS_checker_array := $(PARTITIONS)
VIEW_LEFS_checker_array  := $(foreach level,$(PARTITIONS),$(PROJECT_DIR)/build/$(level)/views/$(level).lef)

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
flow_output  = $(call flow_results,$(1))/$(2)

include tools/equiv/equiv.mk
include eco/eco.mk
include eco/sources.mk
include flow/handoff.mk

.PHONY: all ci check model flat-timing signoff
.PHONY: $(STAGES) views early
.PHONY: $(foreach stage,$(STAGES) views early check,$(addprefix $(stage)-,$(LEVELS)))

all: gds views

$(foreach stage,$(STAGES),$(eval $(stage): $(addprefix $(stage)-,$(LEVELS))))
views: $(addprefix views-,$(PARTITIONS))
early: $(addprefix early-,$(LEVELS))

# The continuous-integration run: every level through detailed routing,
# then the checks of the routed database, and the early sign-off of every
# placed level.
ci: $(addprefix check-,$(LEVELS))

# The test command. The sign-off command's function checks run beside the
# layout, which they do not need, and the two partitions are laid out side
# by side.
check: check-model
	@mkdir -p build
	$(MAKE) --no-print-directory check-function > build/check-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory -j3 check-layout; layout=$$?; \
	wait $$function; function_status=$$?; \
	cat build/check-function.log; \
	echo "layout checks: exit $$layout, function checks: exit $$function_status"; \
	test $$layout -eq 0 && test $$function_status -eq 0

check-model:
	$(PYTHON) -m unittest discover -s model/reference
	$(PYTHON) tests/cases/make_cases.py --check

check-function:
	signoff run signoff/checker_array.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

check-layout: ci early floorplan-check gds
	$(MAKE) --no-print-directory equiv EQUIV_STAGE=final

floorplan-check: $(addprefix floorplan-check-,$(LEVELS))

floorplan-check-%: place-%
	$(PYTHON) scripts/check_floorplan.py $* build/$*/$*_placed.def
	$(PYTHON) scripts/spare_share.py $(addprefix --lef ,$(VIEW_LEFS_$*)) build/$*/$*_placed.def

model:
	$(MAKE) -C model/murphi

# Flat timing of the array from each level's whole sign-off run, at SS and
# FF in both modes (outside continuous integration: about 45 minutes).
flat-timing:
	$(PYTHON) scripts/flat_timing.py --inputs build/signoff --jobs 2 --threads 2 build/flat_timing

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage runs again only when the digest of its inputs has changed: the
# stage before it, the files named here, and the flow settings that the
# stage reads, with every file that a setting names taken by its content.
# $(call stage_rule,LEVEL,STAGE,STAGE BEFORE,INPUT FILES,OUTPUT)
define stage_rule
$(2)-$(1): $(if $(3),$(3)-$(1))
	@mkdir -p build/$(1)
	$(if $(filter synth,$(2)),,@$(call layout,$(1),vars) > build/$(1)/vars.log 2>&1)
	@$(PYTHON) flow/stage.py check $(1) $(2) $(if $(4),--files $(4)) --output $(5) \
	  || $(MAKE) --no-print-directory build-$(2)-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),synth,,constraints/$(level)_func.sdc tools/synth.tcl $(call design_files,$(level)),build/$(level)/synth/netlist.v)))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),floorplan,synth,build/$(level)/synth/netlist.v constraints/$(level)_func.sdc constraints/$(level)_layout.sdc tools/tools.mk,$(call flow_output,$(level),2_floorplan.odb))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),place,floorplan,,$(call flow_output,$(level),3_place.odb))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),cts,place,,$(call flow_output,$(level),4_cts.odb))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),grt,cts,,$(call flow_output,$(level),5_1_grt.odb))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),route,grt,,$(call flow_output,$(level),5_2_route.odb))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),final,route,,$(call flow_output,$(level),6_final.odb))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),gds,final,,$(call flow_output,$(level),6_final.gds))))
$(foreach level,$(PARTITIONS),$(eval $(call stage_rule,$(level),views,gds,,build/$(level)/views/$(level).lef)))

# The top is floorplanned on the routed partitions' views.
floorplan-checker_array: $(addprefix views-,$(PARTITIONS))

# ----------------------------------------------------------------------------
# Stage commands
# ----------------------------------------------------------------------------

define stage_commands
build-synth-$(1):
	$(call synthesize,$(1))
	$(PYTHON) flow/vt_share.py build/$(1)/synth/$(1).v
	cp -p build/$(1)/synth/$(1).v build/$(1)/synth/netlist.v
	$(PYTHON) flow/stage.py record $(1) synth

# The netlist and the layout SDC come in as the flow's own synthesis
# results.
build-floorplan-$(1):
	mkdir -p $(call flow_results,$(1))
	cp -p build/$(1)/synth/netlist.v $(call flow_output,$(1),1_2_yosys.v)
	cp -p constraints/$(1)_layout.sdc $(call flow_output,$(1),1_2_yosys.sdc)
	$(call layout,$(1),do-1_synth do-floorplan)
	$(PYTHON) flow/stage.py record $(1) floorplan

# Placement ends with the flow's timing repair of the placed design. Its
# database becomes 3_place, which the clock tree starts from.
build-place-$(1):
	$(call layout,$(1),do-place do-3_6_place_repair_timing)
	cp -p $(call flow_output,$(1),3_6_place_repair_timing.odb) $(call flow_output,$(1),3_place.odb)
	$(call layout_script,$(1),flow/common/export.tcl,STAGE=3_place NAME=placed)
	$(PYTHON) flow/vt_share.py build/$(1)/$(1)_placed.def
	$(call picture,$(1),placed)
	$(PYTHON) flow/stage.py record $(1) place

build-cts-$(1):
	$(call layout,$(1),do-cts)
	$(call layout_script,$(1),flow/common/clock_report.tcl,STAGE=4_cts CORNER=slow)
	$(call layout_script,$(1),flow/common/clock_report.tcl,STAGE=4_cts CORNER=fast)
	$(PYTHON) flow/stage.py record $(1) cts

build-grt-$(1):
	$(call layout,$(1),do-5_1_grt)
	$(PYTHON) flow/stage.py record $(1) grt

build-route-$(1):
	$(call layout,$(1),do-5_2_route)
	$(PYTHON) flow/stage.py record $(1) route

# Fill cells, the flow's final report, the sign-off DEF and the clocks as
# routed and extracted.
build-final-$(1):
	$(call layout,$(1),do-5_3_fillcell do-5_route do-5_route.sdc do-finish)
	$(call layout_script,$(1),flow/common/export.tcl,STAGE=6_final NAME=final)
	$(call layout_script,$(1),flow/common/clock_report.tcl,STAGE=6_final CORNER=slow)
	$(call layout_script,$(1),flow/common/clock_report.tcl,STAGE=6_final CORNER=fast)
	$(call picture,$(1),final)
	$(PYTHON) flow/stage.py record $(1) final

build-gds-$(1):
	$(call layout,$(1),do-gds)
	$(PYTHON) flow/stage.py record $(1) gds

# Checks of the routed database that continuous integration relies on.
check-$(1): route-$(1)
	$(call layout_script,$(1),flow/common/route_check.tcl,STAGE=5_2_route)

early-$(1): place-$(1)
	signoff run signoff/$(1).toml --early build/$(1)/$(1)_placed.def
endef

$(foreach level,$(LEVELS),$(eval $(call stage_commands,$(level))))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# LEF and one timing view per corner from the routed partition, each corner
# in a session of its own.
define view_commands
build-views-$(1):
	$(call layout_script,$(1),flow/common/abstract.tcl,STAGE=6_final CORNER=slow)
	$(call layout_script,$(1),flow/common/abstract.tcl,STAGE=6_final CORNER=typical)
	$(call layout_script,$(1),flow/common/abstract.tcl,STAGE=6_final CORNER=fast)
	$(PYTHON) flow/stage.py record $(1) views
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_commands,$(level))))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every level is rebuilt to GDS and views, the sign-off command runs whole
# on each level, the partitions side by side and the top after both.
# Revision B's ECO is then made on the new top, proved and signed off, and
# the project's own checks follow, the XOR and spare shares of both
# revisions among them. The partitions' runs take about 60 and
# 20 minutes, the top's about 90. Each step runs even where an earlier one
# failed, so that every step reports, and the target fails at the end if a
# step failed or a level is not SIGNOFF PASS (OPEN exits 0 but is not
# signed off).
SIGNOFF_OUT     := build/signoff
SIGNOFF_LOGS    := $(SIGNOFF_OUT)/logs
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/summary.txt

SIGNOFF_JOBS_checker_tile  := 4
SIGNOFF_JOBS_shared_icache := 3
SIGNOFF_JOBS_checker_array := 12
SIGNOFF_JOBS_checker_array_revb := 12

# Revision B is made from the top that the run has just signed off, proved
# and signed off whole, and then compared level by level below V1.
SIGNOFF_ECO    := eco-sources eco-synth eco-layout eco-equiv
SIGNOFF_CHECKS := $(addprefix scan-shift-,$(LEVELS)) xcheck flat-timing \
                  $(addprefix spare-share-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) figures
SIGNOFF_ECO_CHECKS := $(addprefix eco-xor-,$(LEVELS)) $(addprefix eco-spares-,$(LEVELS))

# Step commands
SIGNOFF_COMMAND_build       = $(MAKE) --no-print-directory -j3 gds views
SIGNOFF_COMMAND_xcheck      = $(MAKE) --no-print-directory xcheck
SIGNOFF_COMMAND_flat-timing = $(MAKE) --no-print-directory flat-timing
SIGNOFF_COMMAND_figures     = $(PYTHON) scripts/figures.py --csv $(SIGNOFF_OUT)/figures.csv
$(foreach level,$(LEVELS),$(eval SIGNOFF_COMMAND_signoff-$(level) = \
  signoff run signoff/$(level).toml --record -j $(SIGNOFF_JOBS_$(level)) --out $(SIGNOFF_OUT)/$(level)))
# The chains are shifted in the routed netlist, as they ship. The simulator
# runs in the scratch folder, so the paths must be absolute.
$(foreach level,$(LEVELS),$(eval SIGNOFF_COMMAND_scan-shift-$(level) = \
  $(PYTHON) scripts/scan_shift.py $(level) --threads 2 \
    --netlist $(PROJECT_DIR)/build/$(level)/$(level)_final.v --def $(PROJECT_DIR)/build/$(level)/$(level)_final.def))
$(foreach level,$(LEVELS),$(eval SIGNOFF_COMMAND_spare-share-$(level) = \
  $(PYTHON) scripts/spare_share.py $(addprefix --lef ,$(VIEW_LEFS_$(level))) build/$(level)/$(level)_final.def))
$(foreach level,$(LEVELS),$(eval SIGNOFF_COMMAND_floorplan-$(level) = \
  $(PYTHON) scripts/check_floorplan.py $(level) build/$(level)/$(level)_placed.def))
$(foreach step,$(SIGNOFF_ECO) $(addprefix eco-xor-,$(LEVELS)),$(eval SIGNOFF_COMMAND_$(step) = \
  $(MAKE) --no-print-directory $(step)))
$(foreach level,$(LEVELS),$(eval SIGNOFF_COMMAND_eco-spares-$(level) = \
  $(MAKE) --no-print-directory -k eco-spares-$(level)-a eco-spares-$(level)-b))
SIGNOFF_COMMAND_signoff-checker_array_revb = signoff run signoff/checker_array_revb.toml --record \
  -j $(SIGNOFF_JOBS_checker_array_revb) --out $(SIGNOFF_OUT)/checker_array_revb

SIGNOFF_STEPS  := $(addprefix signoff-step-,build $(addprefix signoff-,$(LEVELS)) $(SIGNOFF_ECO) \
                  signoff-checker_array_revb $(SIGNOFF_CHECKS) $(SIGNOFF_ECO_CHECKS))

.PHONY: $(SIGNOFF_STEPS) signoff-lane-revision-b signoff-lane-checks

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@: > $(SIGNOFF_SUMMARY)
	@echo "signoff: summary in $(SIGNOFF_SUMMARY)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory signoff-step-build; \
	$(MAKE) --no-print-directory -j2 $(addprefix signoff-step-signoff-,$(PARTITIONS)); \
	$(MAKE) --no-print-directory signoff-step-signoff-checker_array; \
	$(MAKE) --no-print-directory -j2 signoff-lane-revision-b signoff-lane-checks; \
	seconds=$$(( $$(date +%s) - start )); \
	failed=$$(grep -c "^FAIL" $(SIGNOFF_SUMMARY)); \
	steps=$$(grep -c "^pass\|^FAIL" $(SIGNOFF_SUMMARY)); \
	printf "%d steps, %d failed, %dh%02dm in all\n" $$steps $$failed $$((seconds / 3600)) $$((seconds % 3600 / 60)) \
	  >> $(SIGNOFF_SUMMARY); \
	echo; cat $(SIGNOFF_SUMMARY); \
	test $$failed -eq 0 && test $$steps -eq $(words $(SIGNOFF_STEPS))

# Revision B, from the ECO to its XOR, runs beside revision A's own checks.
signoff-lane-revision-b:
	@for step in $(SIGNOFF_ECO) signoff-checker_array_revb; do \
	  $(MAKE) --no-print-directory signoff-step-$$step; \
	done
	@$(MAKE) --no-print-directory -j2 $(addprefix signoff-step-,$(SIGNOFF_ECO_CHECKS))

signoff-lane-checks:
	@$(MAKE) --no-print-directory -j2 $(addprefix signoff-step-,$(SIGNOFF_CHECKS))

# A step always ends with exit 0 and leaves its result in the summary. A
# sign-off run passes only with exit 0 and the verdict SIGNOFF PASS.
$(SIGNOFF_STEPS): signoff-step-%:
	@log=$(SIGNOFF_LOGS)/$*.log; \
	echo "signoff: $* started, log $$log"; \
	start=$$(date +%s); \
	( $(SIGNOFF_COMMAND_$*) ) > $$log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	result=pass; \
	test $$status -eq 0 || result=FAIL; \
	detail="exit $$status"; \
	case $* in signoff-*) \
	  verdict=$$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b" $$log | tail -1); \
	  detail="$${verdict:-no verdict line} (exit $$status)"; \
	  echo "$$verdict" | grep -qE "^SIGNOFF PASS\b" || result=FAIL ;; \
	esac; \
	printf "%-4s  %-28s %4dm%02ds  %s\n" $$result $* $$((seconds / 60)) $$((seconds % 60)) "$$detail" \
	  | tee -a $(SIGNOFF_SUMMARY)
