# A broken copy must end in a failed check (exit 1). A run that could not start (exit 2) does
# not count as caught.
caught_failure = $(1); status=$$?; \
	if [ $$status -eq 1 ]; then echo "$(2): caught"; else echo "$(2): not caught (exit $$status)"; exit 1; fi

# SCAN SHIFT
# The netlists and chain listings are read as they stand, so the stages that write them are
# not rerun from here. Other netlists can be named on make's command line.
SHIFT_SLICE_NETLIST ?= build/ffn_slice/final.v
SHIFT_SLICE_CHAINS ?= build/ffn_slice/scan_chains.txt
SHIFT_TOP_NETLIST ?= build/ffn_unit/final.v
SHIFT_TOP_CHAINS ?= build/ffn_unit/scan_chains.txt

# The top's run reads the slice's netlist and listing from the views that the top was built
# on, so that a later slice build cannot change them.
SHIFT_TOP_SLICE_NETLIST ?= $(SLICE_ABSTRACT_DIR)/ffn_slice.v
SHIFT_TOP_SLICE_CHAINS ?= $(SLICE_ABSTRACT_DIR)/scan_chains.txt
SHIFT_SLICE = python3 scripts/scan_shift.py --netlist $(SHIFT_SLICE_NETLIST) --chains $(SHIFT_SLICE_CHAINS)

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-fails

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	$(SHIFT_SLICE) --out build/checks/scan_shift_slice

scan-shift-top:
	python3 scripts/scan_shift.py --netlist $(SHIFT_TOP_NETLIST) --chains $(SHIFT_TOP_CHAINS) \
		--slice-netlist $(SHIFT_TOP_SLICE_NETLIST) --slice-chains $(SHIFT_TOP_SLICE_CHAINS) \
		--out build/checks/scan_shift_top

scan-shift-fails:
	@$(call caught_failure,$(SHIFT_SLICE) --swap 1:400 2:400 --out build/checks/scan_shift_swap,scan inputs swapped between chains 1 and 2)
	@$(call caught_failure,$(SHIFT_SLICE) --cut 3:200 --out build/checks/scan_shift_cut,scan input cut in chain 3)

# FOUR-STATE SIMULATION
# The sources are the union of both levels' synthesis lists, with the SRAM models.
FOUR_STATE_SOURCES = $(sort $(call top_orfs_var,VERILOG_FILES) $(call slice_orfs_var,VERILOG_FILES)) \
	$(sort $(wildcard tb/macros/*.v))

.PHONY: four-state four-state-fails

four-state:
	python3 scripts/four_state.py --out build/checks/four_state $(FOUR_STATE_SOURCES)

# The copy leaves hreadyout out of the fabric reset, so it stays unknown.
four-state-fails:
	@$(call caught_failure,python3 scripts/four_state.py --out build/checks/four_state_fault \
		--drop-line rtl/ffn_ahb_slave.sv "hreadyout <= 1'b1;" $(FOUR_STATE_SOURCES),unreset hreadyout)

# CORE RESET IN MID-DISCARD
# The copy leaves the ingress's discard flag out of the core reset. The reset cases' random group
# starts with an over-long token, so the reset 200 cycles in falls while its excess beats are
# dropped, and the first token after the reset is then lost. The run must be one of the bench's.
RESET_DISCARD_RUN := +test=core_reset +cases=tests/reset_cases

.PHONY: reset-discard-fails
reset-discard-fails:
	@grep -qF '"$(RESET_DISCARD_RUN)"' design.json || { echo "design.json has no run $(RESET_DISCARD_RUN)"; exit 1; }
	@$(call caught_failure,python3 scripts/bench_assertions.py --out build/checks/reset_discard_fault \
		--run "$(RESET_DISCARD_RUN)" --drop-line rtl/ffn_ingress.sv "discard <= 1'b0;",discard flag kept through a core reset)

# CELL BREAKDOWN
# Each level's routed database and synthesized netlist, by class of cell. The netlist is linked
# against the LEFs of its level's flow settings. Other inputs can be named on make's command line.
BREAKDOWN_DIR := build/checks/cell_breakdown
BREAKDOWN_SLICE_DB ?= $(SLICE)/final.odb
BREAKDOWN_SLICE_SYNTH ?= $(SLICE)/synth.v
BREAKDOWN_SLICE_ENV ?= $(SLICE)/flow.env
BREAKDOWN_TOP_DB ?= $(TOP)/final.odb
BREAKDOWN_TOP_SYNTH ?= $(TOP)/synth.v
BREAKDOWN_TOP_ENV ?= $(TOP)/flow.env

# $(1): design, $(2): input, $(3): flow settings or nothing, $(4): report path without extension
cell_breakdown = ($(if $(3),. $(3) && )FFN_DESIGN=$(1) FFN_IN=$(2) FFN_OUT=$(4).txt \
	openroad -no_init -no_splash -threads 1 -exit scripts/cell_breakdown.tcl) > $(4).log 2>&1

breakdown_show = if [ -f $(1).txt ]; then cat $(1).txt; \
	else echo "no report, the end of $(1).log reads:"; tail -n 5 $(1).log; fi; echo

.PHONY: cell-breakdown cell-breakdown-fails

cell-breakdown:
	@rm -rf $(BREAKDOWN_DIR) && mkdir -p $(BREAKDOWN_DIR) && status=0; \
	$(call cell_breakdown,ffn_slice,$(BREAKDOWN_SLICE_SYNTH),$(BREAKDOWN_SLICE_ENV),$(BREAKDOWN_DIR)/slice_synth) || status=1; \
	$(call cell_breakdown,ffn_slice,$(BREAKDOWN_SLICE_DB),,$(BREAKDOWN_DIR)/slice_routed) || status=1; \
	$(call cell_breakdown,ffn_unit,$(BREAKDOWN_TOP_SYNTH),$(BREAKDOWN_TOP_ENV),$(BREAKDOWN_DIR)/top_synth) || status=1; \
	$(call cell_breakdown,ffn_unit,$(BREAKDOWN_TOP_DB),,$(BREAKDOWN_DIR)/top_routed) || status=1; \
	for name in slice_synth slice_routed top_synth top_routed; do $(call breakdown_show,$(BREAKDOWN_DIR)/$$name); done; \
	exit $$status

# The copy renames one synthesized gate, so that it matches no rule.
BREAKDOWN_BAD := build/checks/cell_breakdown_bad

cell-breakdown-fails:
	@rm -rf $(BREAKDOWN_BAD) && mkdir -p $(BREAKDOWN_BAD)
	@sed '0,/^\( *[ABMNOX][A-Za-z0-9]*_ASAP7_75t_[A-Z]\) _\([0-9]*\)_ (/s//\1 unnamed_\2 (/' \
		$(BREAKDOWN_SLICE_SYNTH) > $(BREAKDOWN_BAD)/renamed.v
	@if cmp -s $(BREAKDOWN_SLICE_SYNTH) $(BREAKDOWN_BAD)/renamed.v; then echo "no gate renamed in $(BREAKDOWN_SLICE_SYNTH)"; exit 1; fi
	@$(call caught_failure,$(call cell_breakdown,ffn_slice,$(BREAKDOWN_BAD)/renamed.v,$(BREAKDOWN_SLICE_ENV),$(BREAKDOWN_BAD)/renamed),renamed gate)
	@grep FAIL $(BREAKDOWN_BAD)/renamed.txt

# SLACK GATE OF THE ECO REPAIR
# A report with one failing slack item must make the gate run the repair.
.PHONY: slack-passed-fails
slack-passed-fails:
	@$(call caught_failure,python3 scripts/slack_passed.py tests/cases/slack_failed.json,failing setup item)
