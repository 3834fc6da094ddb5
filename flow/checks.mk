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
SHIFT_SLICE = python3 scripts/scan_shift.py --netlist $(SHIFT_SLICE_NETLIST) --chains $(SHIFT_SLICE_CHAINS)

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-fails

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	$(SHIFT_SLICE) --out build/checks/scan_shift_slice

scan-shift-top:
	python3 scripts/scan_shift.py --netlist $(SHIFT_TOP_NETLIST) --chains $(SHIFT_TOP_CHAINS) \
		--slice-netlist $(SHIFT_SLICE_NETLIST) --slice-chains $(SHIFT_SLICE_CHAINS) \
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
