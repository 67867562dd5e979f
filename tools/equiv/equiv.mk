# ============================================================================
# equiv.mk : equivalence and four-state reset checks
# ============================================================================
# Included by the top-level Makefile after tools/tools.mk.

EQUIV_EXE      ?= eqcheck
REF_EXE        ?= gatesyn
SIM_EXE        ?= poppy
EQUIV_THREADS  ?= 4
EQUIV_STAGE    ?= placed

# The checker refuses paths through a symbolic link, and build/ may be one.
EQUIV_WORK     ?= $(shell readlink -f $(PROJECT_DIR)/build)/equiv

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# The last netlist of the flow at each level. EQUIV_STAGE=final takes the
# routed one.
$(foreach level,$(LEVELS),$(eval EQUIV_NETLIST_$(level) ?= $(PROJECT_DIR)/build/$(level)/$(level)_$(EQUIV_STAGE).v))

# Synthesis stage files guide the search. They are hints only, so stale
# ones slow a proof but cannot make it pass.
$(foreach level,$(LEVELS),$(eval EQUIV_HINTS_$(level) ?= $(shell readlink -f $(PROJECT_DIR)/build)/$(level)/synth/stages))

EQUIV_BUDGET_checker_tile   ?= 3600
EQUIV_BUDGET_shared_icache  ?= 1200
EQUIV_BUDGET_checker_array  ?= 2400

# The netlist must agree whatever an x of the reference holds, also at the
# x defaults of the top's case statements. dont_care would let an x match
# either value.
$(foreach level,$(LEVELS),$(eval EQUIV_GOLDEN_X_$(level) ?= free))

EQUIV_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))
equiv_libs       = $(EQUIV_CELL_LIBS) $(foreach macro,$(MACROS_$(1)),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Physical-only cells of the layout: taps, fillers and decaps
EQUIV_IGNORED  ?= $(foreach vt,R L SL,TAPCELL_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) \
                    $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# A netlist copy with two inputs exchanged on the first gate of a kind that
# feeds a flop must be found unequal. In the tile the gate feeds a fill
# request address flop, which drives a port. A gate deep in the checkers'
# arithmetic took the search 901 s to end with no answer.
EQUIV_FAULT_CELL_checker_tile     ?= AO32x1_ASAP7_75t_R
EQUIV_FAULT_PINS_checker_tile     ?= A1,B1
EQUIV_FAULT_REGISTER_checker_tile ?= u_fill.fill_req_addr
EQUIV_FAULT_CELL                  ?= AO21x1_ASAP7_75t_R
EQUIV_FAULT_PINS                  ?= A1,B
EQUIV_FAULT_REGISTER              ?=
EQUIV_FAULT_INDEX                 ?= 0
$(foreach level,$(LEVELS),$(eval EQUIV_FAULT_CELL_$(level) ?= $(EQUIV_FAULT_CELL)))
$(foreach level,$(LEVELS),$(eval EQUIV_FAULT_PINS_$(level) ?= $(EQUIV_FAULT_PINS)))
$(foreach level,$(LEVELS),$(eval EQUIV_FAULT_REGISTER_$(level) ?= $(EQUIV_FAULT_REGISTER)))

.PHONY: equiv equiv-faults xcheck xcheck-fault xcheck-netlist
.PHONY: $(foreach level,$(LEVELS),equiv-$(level) equiv-fault-$(level) equiv-inputs-$(level))

equiv: $(addprefix equiv-,$(LEVELS))
equiv-faults: $(addprefix equiv-fault-,$(LEVELS))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call equiv_run,FOLDER,EXPECTED EXIT): runs the job in FOLDER, whose
# inputs lie in FOLDER/in, and fails unless the exit status is the one
# expected. Only exit 0 proves equivalence; 2 is no answer.
define equiv_run
	@cd $(1) && start=$$$$(date +%s) ; \
	  $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1 ; status=$$$$? ; \
	  seconds=$$$$(( $$$$(date +%s) - start )) ; \
	  echo "$$$$status $$$$seconds" > status.txt ; \
	  grep -h "Verdict:" eqcheck.out | sed 's/^.*Verdict:/Verdict:/' | cut -c1-300 ; \
	  echo "equiv: $(notdir $(1)) exit $$$$status after $$$$seconds s (expected $(2))" ; \
	  test $$$$status -eq $(2)
endef

# $(call equiv_job,LEVEL,NETLIST,FOLDER): the netlist copy without its scan
# outputs and the job file, beside a reference already in FOLDER/in.
define equiv_job
	@$(PYTHON) tools/equiv/remove_ports.py --top $(1) --port scan_out \
	  $(2) $(3)/in/netlist.v
	@$(PYTHON) tools/equiv/write_job.py --top $(1) \
	  --golden in/ref.v --boxes in/ref.v.boxes --netlist in/netlist.v \
	  $(addprefix --lib ,$(call equiv_libs,$(1))) \
	  --clock clk --constant scan_en=0 \
	  $(addprefix --ignore-cell ,$(EQUIV_IGNORED)) \
	  --golden-x $(EQUIV_GOLDEN_X_$(1)) \
	  --hints $(EQUIV_HINTS_$(1)) \
	  --budget $(EQUIV_BUDGET_$(1)) --threads $(EQUIV_THREADS) \
	  $(3)/job.yaml
endef

# The reference is the level's RTL with the partitions as boxes and the
# scan outputs removed. The netlist copy loses its scan outputs too, and
# scan_en is held low, so the chains are out of the comparison.
define equiv_commands
equiv-inputs-$(1):
	@echo "equiv: $(1) reference, netlist $(EQUIV_NETLIST_$(1))"
	@rm -rf $(EQUIV_WORK)/$(1)
	@mkdir -p $(EQUIV_WORK)/$(1)/in
	@$(REF_EXE) ref --top $(1) --threads $(EQUIV_THREADS) \
	  $(addprefix --lib ,$(call equiv_libs,$(1))) \
	  $(addprefix --blackbox ,$(BLACKBOXES_$(1))) \
	  --remove-port scan_out \
	  --findings $(EQUIV_WORK)/$(1)/in/findings.txt \
	  -o $(EQUIV_WORK)/$(1)/in/ref.v \
	  $(call design_files,$(1)) > $(EQUIV_WORK)/$(1)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_WORK)/$(1)/ref.log; exit 1; }
	$(call equiv_job,$(1),$(EQUIV_NETLIST_$(1)),$(EQUIV_WORK)/$(1))

equiv-$(1): equiv-inputs-$(1)
	$(call equiv_run,$(EQUIV_WORK)/$(1),0)

equiv-fault-$(1): equiv-inputs-$(1)
	rm -rf $(EQUIV_WORK)/$(1)-fault
	mkdir -p $(EQUIV_WORK)/$(1)-fault/in
	cp $(EQUIV_WORK)/$(1)/in/ref.v $(EQUIV_WORK)/$(1)/in/ref.v.boxes $(EQUIV_WORK)/$(1)-fault/in/
	cp $(EQUIV_WORK)/$(1)/job.yaml $(EQUIV_WORK)/$(1)-fault/
	$(PYTHON) tests/swap_gate_pins.py --cell $(EQUIV_FAULT_CELL_$(1)) \
	  --pins $(EQUIV_FAULT_PINS_$(1)) --feeds D --index $(EQUIV_FAULT_INDEX) \
	  $(addprefix --register ,$(EQUIV_FAULT_REGISTER_$(1))) \
	  $(EQUIV_WORK)/$(1)/in/netlist.v $(EQUIV_WORK)/$(1)-fault/in/netlist.v
	$(call equiv_run,$(EQUIV_WORK)/$(1)-fault,1)
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_commands,$(level))))

# ----------------------------------------------------------------------------
# Equivalence with the frozen RTL
# ----------------------------------------------------------------------------

# An RTL change after freeze must keep the function. The reference is then
# written from the RTL of the freeze commit, taken from git with that
# commit's file list, and the level's synthesized netlist is compared with
# it under the same job as above.
EQUIV_FROZEN      ?= 63c840f
EQUIV_FROZEN_WORK ?= $(EQUIV_WORK)/frozen
$(foreach level,$(LEVELS),$(eval EQUIV_FROZEN_NETLIST_$(level) ?= $(PROJECT_DIR)/build/$(level)/synth/netlist.v))

# Registers are matched freely, but by name first. Where vectors were
# renumbered since the freeze, the netlist copy takes the frozen bit names
# from LEVEL.renames. Without it the tile's search ended with no answer.
$(foreach level,$(LEVELS),$(eval EQUIV_FROZEN_RENAMES_$(level) ?= $(wildcard tools/equiv/$(level).renames)))

.PHONY: equiv-frozen equiv-frozen-faults
.PHONY: $(foreach level,$(LEVELS),equiv-frozen-$(level) equiv-frozen-fault-$(level) equiv-frozen-inputs-$(level))

equiv-frozen: $(addprefix equiv-frozen-,$(LEVELS))
equiv-frozen-faults: $(addprefix equiv-frozen-fault-,$(LEVELS))

# The frozen sources lie beside the job folder, not in it.
define frozen_commands
equiv-frozen-inputs-$(1):
	@echo "equiv: $(1) reference from $(EQUIV_FROZEN), netlist $(EQUIV_FROZEN_NETLIST_$(1))"
	@rm -rf $(EQUIV_FROZEN_WORK)/$(1) $(EQUIV_FROZEN_WORK)/$(1)-source
	@mkdir -p $(EQUIV_FROZEN_WORK)/$(1)/in $(EQUIV_FROZEN_WORK)/$(1)-source
	@git -C $(PROJECT_DIR) archive $(EQUIV_FROZEN) designs rtl | tar -x -C $(EQUIV_FROZEN_WORK)/$(1)-source
	@cd $(EQUIV_FROZEN_WORK)/$(1)-source && $(REF_EXE) ref --top $(1) --threads $(EQUIV_THREADS) \
	  $(addprefix --lib ,$(call equiv_libs,$(1))) \
	  $(addprefix --blackbox ,$(BLACKBOXES_$(1))) \
	  --remove-port scan_out \
	  --findings $(EQUIV_FROZEN_WORK)/$(1)/in/findings.txt \
	  -o $(EQUIV_FROZEN_WORK)/$(1)/in/ref.v \
	  $$$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json) \
	  > $(EQUIV_FROZEN_WORK)/$(1)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_FROZEN_WORK)/$(1)/ref.log; exit 1; }
	$(call equiv_job,$(1),$(EQUIV_FROZEN_NETLIST_$(1)),$(EQUIV_FROZEN_WORK)/$(1))
	$(if $(EQUIV_FROZEN_RENAMES_$(1)),@$(PYTHON) tools/equiv/rename_registers.py --rules $(EQUIV_FROZEN_RENAMES_$(1)) \
	  $(EQUIV_FROZEN_WORK)/$(1)/in/netlist.v $(EQUIV_FROZEN_WORK)/$(1)/in/netlist.v)

equiv-frozen-$(1): equiv-frozen-inputs-$(1)
	$(call equiv_run,$(EQUIV_FROZEN_WORK)/$(1),0)

equiv-frozen-fault-$(1): equiv-frozen-inputs-$(1)
	rm -rf $(EQUIV_FROZEN_WORK)/$(1)-fault
	mkdir -p $(EQUIV_FROZEN_WORK)/$(1)-fault/in
	cp $(EQUIV_FROZEN_WORK)/$(1)/in/ref.v $(EQUIV_FROZEN_WORK)/$(1)/in/ref.v.boxes $(EQUIV_FROZEN_WORK)/$(1)-fault/in/
	cp $(EQUIV_FROZEN_WORK)/$(1)/job.yaml $(EQUIV_FROZEN_WORK)/$(1)-fault/
	$(PYTHON) tests/swap_gate_pins.py --cell $(EQUIV_FAULT_CELL_$(1)) \
	  --pins $(EQUIV_FAULT_PINS_$(1)) --feeds D --index $(EQUIV_FAULT_INDEX) \
	  $(addprefix --register ,$(EQUIV_FAULT_REGISTER_$(1))) \
	  $(EQUIV_FROZEN_WORK)/$(1)/in/netlist.v $(EQUIV_FROZEN_WORK)/$(1)-fault/in/netlist.v
	$(call equiv_run,$(EQUIV_FROZEN_WORK)/$(1)-fault,1)
endef

$(foreach level,$(LEVELS),$(eval $(call frozen_commands,$(level))))

# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------

# Revision B's routed top against the patched RTL. The reference is written
# in the patched copy's folder with the top's file list, and the patched
# RTL's own synthesis stage files serve as hints: with revision A's, the
# search paired no registers and ended with no answer. EQUIV_REVB_NETLIST may name another
# netlist, such as revision A's, which must then be found unequal. The
# revision B paths are set by the ECO's make rules, which are read later,
# so the rule reads them when it runs.
EQUIV_REVB_SOURCE   ?= $(PROJECT_DIR)/$(ECO_DIR)
EQUIV_REVB_NETLIST  ?= $(ECO_OUT)/checker_array_final.v
EQUIV_REVB_EXPECTED ?= 0
EQUIV_REVB_WORK     ?= $(EQUIV_WORK)/revision_b
EQUIV_REVB_HINTS    ?= $(shell readlink -f $(PROJECT_DIR)/$(ECO_DIR))/synth/stages

.PHONY: equiv-revision-b

define revision_b_commands
equiv-revision-b:
	@for file in $$(EQUIV_REVB_NETLIST) $$(addprefix $$(EQUIV_REVB_SOURCE)/,$(call design_files,checker_array)); do \
	  test -f $$$$file || { echo "equiv: missing $$$$file"; exit 1; }; \
	done
	@test -d $$(EQUIV_REVB_HINTS) || { echo "equiv: missing $$(EQUIV_REVB_HINTS)"; exit 1; }
	@echo "equiv: revision B reference from $$(EQUIV_REVB_SOURCE), netlist $$(EQUIV_REVB_NETLIST)"
	@rm -rf $(EQUIV_REVB_WORK)
	@mkdir -p $(EQUIV_REVB_WORK)/in
	@cd $$(EQUIV_REVB_SOURCE) && $(REF_EXE) ref --top checker_array --threads $(EQUIV_THREADS) \
	  $(addprefix --lib ,$(call equiv_libs,checker_array)) \
	  $(addprefix --blackbox ,$(BLACKBOXES_checker_array)) \
	  --remove-port scan_out \
	  --findings $(EQUIV_REVB_WORK)/in/findings.txt \
	  -o $(EQUIV_REVB_WORK)/in/ref.v \
	  $(call design_files,checker_array) > $(EQUIV_REVB_WORK)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_REVB_WORK)/ref.log; exit 1; }
	@$(PYTHON) tools/equiv/remove_ports.py --top checker_array --port scan_out \
	  $$(EQUIV_REVB_NETLIST) $(EQUIV_REVB_WORK)/in/netlist.v
	@$(PYTHON) tools/equiv/write_job.py --top checker_array \
	  --golden in/ref.v --boxes in/ref.v.boxes --netlist in/netlist.v \
	  $(addprefix --lib ,$(call equiv_libs,checker_array)) \
	  --clock clk --constant scan_en=0 \
	  $(addprefix --ignore-cell ,$(EQUIV_IGNORED)) \
	  --golden-x $(EQUIV_GOLDEN_X_checker_array) \
	  --hints $$(EQUIV_REVB_HINTS) \
	  --budget $(EQUIV_BUDGET_checker_array) --threads $(EQUIV_THREADS) \
	  $(EQUIV_REVB_WORK)/job.yaml
	$(call equiv_run,$(EQUIV_REVB_WORK),$(EQUIV_REVB_EXPECTED))
endef

$(eval $(call revision_b_commands))

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

XCHECK_WORK    ?= $(EQUIV_WORK)/xcheck
XCHECK_SEEDS   ?= 1 2 3 4
XCHECK_TB      := tests/xcheck/reset_xcheck_tb.sv
XCHECK_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                  $(foreach macro,$(sort $(foreach level,$(LEVELS),$(MACROS_$(level)))),$(FLOW_HOME)/platforms/asap7/verilog/$(macro).v)

# A bad copy: the AXI4-Lite read valid flop without its reset, which idle
# inputs never clear.
XCHECK_FAULT_FILE   ?= rtl/top/lite_regs.sv
XCHECK_FAULT_SIGNAL ?= lite_rvalid

# The lite clock divider and its delayed copy have no reset by design, so
# the lite_clocking module alone starts from random two-state values, drawn
# anew for each seed. Everything else starts unknown.
# $(call xcheck_run,FILE LIST,EXPECTED EXIT)
define xcheck_run
	@for seed in $(XCHECK_SEEDS); do \
	  $(SIM_EXE) sim -f $(1) --top reset_xcheck_tb --seed $$seed \
	    --threads 1 --build-threads 2 -nospecify \
	    --two-state=random:$$seed --two-state-module lite_clocking \
	    > $(dir $(1))/seed$$seed.log 2>&1 ; status=$$? ; \
	  grep -h "xcheck:" $(dir $(1))/seed$$seed.log ; \
	  echo "xcheck: seed $$seed exit $$status (expected $(2))" ; \
	  test $$status -eq $(2) || exit 1 ; \
	done
endef

xcheck:
	@rm -rf $(XCHECK_WORK)/rtl
	@mkdir -p $(XCHECK_WORK)/rtl
	@printf "%s\n" $(addprefix $(PROJECT_DIR)/,$(call design_files,checker_array)) \
	  $(XCHECK_MODELS) $(PROJECT_DIR)/$(XCHECK_TB) > $(XCHECK_WORK)/rtl/files.f
	$(call xcheck_run,$(XCHECK_WORK)/rtl/files.f,0)

xcheck-fault:
	@rm -rf $(XCHECK_WORK)/fault
	@mkdir -p $(XCHECK_WORK)/fault
	$(PYTHON) tests/xcheck/drop_reset.py --signal $(XCHECK_FAULT_SIGNAL) \
	  $(XCHECK_FAULT_FILE) $(XCHECK_WORK)/fault/$(notdir $(XCHECK_FAULT_FILE))
	@printf "%s\n" $(patsubst $(PROJECT_DIR)/$(XCHECK_FAULT_FILE),$(XCHECK_WORK)/fault/$(notdir $(XCHECK_FAULT_FILE)), \
	  $(addprefix $(PROJECT_DIR)/,$(call design_files,checker_array))) \
	  $(XCHECK_MODELS) $(PROJECT_DIR)/$(XCHECK_TB) > $(XCHECK_WORK)/fault/files.f
	@grep -q "^$(XCHECK_WORK)/fault/" $(XCHECK_WORK)/fault/files.f
	$(call xcheck_run,$(XCHECK_WORK)/fault/files.f,1)

# ----------------------------------------------------------------------------
# Four-state reset check of the netlists
# ----------------------------------------------------------------------------

# The whole array from each level's synthesized netlist. The kit models
# its cells in RVT only, so the LVT and SLVT cells are renamed copies.
XCHECK_NETLISTS  ?= $(foreach level,$(LEVELS),$(PROJECT_DIR)/build/$(level)/synth/netlist.v)
XCHECK_CELL_DIR  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_CELLS     := $(wildcard $(XCHECK_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
XCHECK_MACROS    := $(foreach macro,$(sort $(foreach level,$(LEVELS),$(MACROS_$(level)))),$(FLOW_HOME)/platforms/asap7/verilog/$(macro).v)

# The divider and phase flops of the flat netlist start from random values
# as the lite_clocking module does in the RTL.
XCHECK_LITE_FLOPS ?= divider phase_q phase_d

xcheck-netlist:
	@rm -rf $(XCHECK_WORK)/netlist
	@mkdir -p $(XCHECK_WORK)/netlist/cells
	@for file in $(XCHECK_CELLS); do \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(XCHECK_WORK)/netlist/cells/$${vt}_$$(basename $$file) ; \
	  done ; \
	done
	@printf "%s\n" $(XCHECK_NETLISTS) $(XCHECK_CELLS) $(XCHECK_WORK)/netlist/cells/*.v \
	  $(XCHECK_MACROS) $(PROJECT_DIR)/rtl/common/chk_pkg.sv $(PROJECT_DIR)/$(XCHECK_TB) \
	  > $(XCHECK_WORK)/netlist/files.f
	@for seed in $(XCHECK_SEEDS); do \
	  $(SIM_EXE) sim -f $(XCHECK_WORK)/netlist/files.f --top reset_xcheck_tb --seed $$seed \
	    --threads 1 --build-threads 2 -nospecify +define+GATE_LEVEL \
	    --two-state=random:$$seed \
	    $(foreach flop,$(XCHECK_LITE_FLOPS),--two-state-scope 'reset_xcheck_tb.dut.u_lite_clocking.$(flop)$$_DFF_P_') \
	    > $(XCHECK_WORK)/netlist/seed$$seed.log 2>&1 ; status=$$? ; \
	  grep -h "xcheck:" $(XCHECK_WORK)/netlist/seed$$seed.log ; \
	  echo "xcheck-netlist: seed $$seed exit $$status (expected 0)" ; \
	  test $$status -eq 0 || exit 1 ; \
	done
