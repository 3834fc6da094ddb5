# FLAT TIMING
# Each mode is timed in an sta session of its own, and both run at once.
FLAT_LEVEL ?= ffn_unit
FLAT_DIR := build/checks/flat_timing
FLAT_MODES := func shift
FLAT_STA := sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl

ifeq ($(FLAT_LEVEL),ffn_unit)
FLAT_TOP_NETLIST ?= build/ffn_unit/final.v
FLAT_SLICE_NETLIST ?= $(SLICE_ABSTRACT_DIR)/ffn_slice.v
FLAT_TOP_SPEF ?= build/ffn_unit/final.spef
else
FLAT_TOP_NETLIST ?= build/ffn_slice/final.v
FLAT_SLICE_NETLIST ?=
FLAT_TOP_SPEF ?= build/ffn_slice/final.spef
endif
ifeq ($(FLAT_LEVEL),ffn_unit)
FLAT_SLICE_SPEF ?= $(SLICE_ABSTRACT_DIR)/ffn_slice.spef
else
FLAT_SLICE_SPEF ?= build/ffn_slice/final.spef
endif

# $(1): output folder, $(2): netlists, $(3): top SPEF, $(4): modes, $(5): extra settings
flat_timing_run = mkdir -p $(1) && rm -f $(foreach mode,$(4),$(1)/$(mode)/summary.txt) && pids= && \
	for mode in $(4); do \
		FLAT_LEVEL=$(FLAT_LEVEL) FLAT_MODE=$$mode FLAT_OUT=$(1) FLAT_NETLISTS="$(2)" \
		FLAT_TOP_SPEF=$(3) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) $(5) \
		$(FLAT_STA) > $(1)/$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(4); do \
		if grep -q '^result: PASS' $(1)/$$mode/summary.txt 2>/dev/null; then :; else status=1; fi; \
		if [ -f $(1)/$$mode/summary.txt ]; then cat $(1)/$$mode/summary.txt; \
		else echo "$$mode: no summary, the end of $(1)/$$mode.log reads:"; tail -5 $(1)/$$mode.log; fi; \
		echo; \
	done; \
	exit $$status

.PHONY: flat-timing flat-timing-fails
flat-timing:
	@$(call flat_timing_run,$(FLAT_DIR)/$(FLAT_LEVEL),$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_MODES))

# BAD INPUTS
# Each case plants one fault in a copy of the level's inputs and must fail for that fault. At
# the top, one slice's master is renamed so that it does not link, one slice's SPEF is missing,
# and one is cut after its first net, so that it reads cleanly but annotates almost nothing. In
# the slice, an SRAM's master and the SPEF get the same treatment.
FLAT_BAD := $(FLAT_DIR)/bad_$(FLAT_LEVEL)
FLAT_HOLLOW_SPEF := $(FLAT_BAD)/hollow.spef
FLAT_UNLINKED := $(FLAT_BAD)/unlinked.v
ifeq ($(FLAT_LEVEL),ffn_unit)
FLAT_RENAME := s/^\( *\)ffn_slice u_slice2 /\1ffn_slice_renamed u_slice2 /
FLAT_HOLLOW_SETTING := FLAT_SLICE_SPEFS="u_slice0 $(FLAT_SLICE_SPEF) u_slice1 $(FLAT_SLICE_SPEF) u_slice2 $(FLAT_HOLLOW_SPEF) u_slice3 $(FLAT_SLICE_SPEF)"
FLAT_MISSING_SETTING := FLAT_SLICE_SPEFS="u_slice0 $(FLAT_SLICE_SPEF) u_slice1 $(FLAT_SLICE_SPEF) u_slice2 $(FLAT_BAD)/missing.spef u_slice3 $(FLAT_SLICE_SPEF)"
FLAT_MISSING_TOP := $(FLAT_TOP_SPEF)
FLAT_HOLLOW_TOP := $(FLAT_TOP_SPEF)
FLAT_HOLLOW_SOURCE := $(FLAT_SLICE_SPEF)
else
FLAT_RENAME := 0,/^\( *\)fakeram_256x64 /s//\1fakeram_256x64_renamed /
FLAT_HOLLOW_SETTING :=
FLAT_MISSING_SETTING :=
FLAT_MISSING_TOP := $(FLAT_BAD)/missing.spef
FLAT_HOLLOW_TOP := $(FLAT_HOLLOW_SPEF)
FLAT_HOLLOW_SOURCE := $(FLAT_TOP_SPEF)
endif

flat_expect_fail = if grep -q '^result: FAIL' $(1)/func/summary.txt 2>/dev/null && grep -q '$(2)' $(1)/func/summary.txt; \
	then echo "$(3): rejected as expected"; else echo "$(3): NOT rejected"; exit 1; fi

flat-timing-fails:
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	@sed '$(FLAT_RENAME)' $(FLAT_TOP_NETLIST) > $(FLAT_UNLINKED)
	@if cmp -s $(FLAT_TOP_NETLIST) $(FLAT_UNLINKED); then echo "no instance renamed in $(FLAT_TOP_NETLIST)"; exit 1; fi
	@sed '/^\*END/q' $(FLAT_HOLLOW_SOURCE) > $(FLAT_HOLLOW_SPEF)
	@if [ "$$(grep -c '^\*D_NET' $(FLAT_HOLLOW_SPEF))" != 1 ]; then echo "no hollow SPEF made from $(FLAT_HOLLOW_SOURCE)"; exit 1; fi
	@($(call flat_timing_run,$(FLAT_BAD)/unlinked,$(FLAT_UNLINKED) $(FLAT_SLICE_NETLIST),$(FLAT_TOP_SPEF),func)) || true
	@$(call flat_expect_fail,$(FLAT_BAD)/unlinked,instances not linked,renamed master)
	@($(call flat_timing_run,$(FLAT_BAD)/missing,$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST),$(FLAT_MISSING_TOP),func,$(FLAT_MISSING_SETTING))) || true
	@$(call flat_expect_fail,$(FLAT_BAD)/missing,missing.spef is missing,missing SPEF)
	@($(call flat_timing_run,$(FLAT_BAD)/hollow,$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST),$(FLAT_HOLLOW_TOP),func,$(FLAT_HOLLOW_SETTING))) || true
	@$(call flat_expect_fail,$(FLAT_BAD)/hollow,not fully annotated,hollow SPEF)
