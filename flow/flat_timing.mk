# FLAT TIMING
# Each mode is timed in an sta session of its own, and both run at once.
FLAT_LEVEL ?= ffn_unit
FLAT_DIR := build/checks/flat_timing
FLAT_MODES := func shift
FLAT_STA := sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl

# Parasitics are the sign-off runs' extraction, one file a corner (CORNER stands for SS, TT and
# FF), the top's from FLAT_SIGNOFF_RUN and each slice's from the slice's run.
# FLAT_PARASITICS=flow reads the flow's own extraction instead, one file for every corner.
FLAT_PARASITICS ?= signoff
FLAT_SIGNOFF_SLICE := build/signoff/ffn_slice/parasitics/CORNER.spef
ifeq ($(FLAT_LEVEL),ffn_unit)
FLAT_TOP_NETLIST ?= build/ffn_unit/final.v
FLAT_SLICE_NETLIST ?= $(SLICE_ABSTRACT_DIR)/ffn_slice.v
FLAT_SIGNOFF_RUN ?= build/signoff/ffn_unit
FLAT_FLOW_TOP_SPEF ?= build/ffn_unit/final.spef
FLAT_FLOW_SLICE_SPEF ?= $(SLICE_ABSTRACT_DIR)/ffn_slice.spef
else
FLAT_TOP_NETLIST ?= build/ffn_slice/final.v
FLAT_SLICE_NETLIST ?=
FLAT_SIGNOFF_RUN ?= build/signoff/ffn_slice
FLAT_FLOW_TOP_SPEF ?= build/ffn_slice/final.spef
FLAT_FLOW_SLICE_SPEF ?= build/ffn_slice/final.spef
endif
ifeq ($(FLAT_PARASITICS),signoff)
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF_RUN)/parasitics/CORNER.spef
FLAT_SLICE_SPEF ?= $(FLAT_SIGNOFF_SLICE)
else ifeq ($(FLAT_PARASITICS),flow)
FLAT_TOP_SPEF ?= $(FLAT_FLOW_TOP_SPEF)
FLAT_SLICE_SPEF ?= $(FLAT_FLOW_SLICE_SPEF)
else
$(error FLAT_PARASITICS is signoff or flow, not $(FLAT_PARASITICS))
endif

# Each mode and corner is an sta session of its own, the corners of a mode one after another and
# the modes at once. A corner's summary is in $(1)/CORNER/MODE.
# $(1): output folder, $(2): netlists, $(3): top SPEF, $(4): modes, $(5): extra settings,
# $(6): corners, if not all three
FLAT_CORNERS := ss tt ff
flat_timing_run = mkdir -p $(1) && rm -f $(foreach corner,$(or $(6),$(FLAT_CORNERS)),$(foreach mode,$(4),$(1)/$(corner)/$(mode)/summary.txt)) && pids= && \
	for mode in $(4); do \
		( for corner in $(or $(6),$(FLAT_CORNERS)); do \
			FLAT_LEVEL=$(FLAT_LEVEL) FLAT_MODE=$$mode FLAT_CORNERS=$$corner FLAT_OUT=$(1)/$$corner \
			FLAT_NETLISTS="$(2)" FLAT_TOP_SPEF=$(3) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) $(5) \
			$(FLAT_STA) > $(1)/$$mode-$$corner.log 2>&1; \
		done ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done; \
	status=0; \
	for mode in $(4); do for corner in $(or $(6),$(FLAT_CORNERS)); do \
		if grep -q '^result: PASS' $(1)/$$corner/$$mode/summary.txt 2>/dev/null; then :; else status=1; fi; \
		if [ -f $(1)/$$corner/$$mode/summary.txt ]; then cat $(1)/$$corner/$$mode/summary.txt; \
		else echo "$$mode $$corner: no summary, the end of $(1)/$$mode-$$corner.log reads:"; tail -5 $(1)/$$mode-$$corner.log; fi; \
		echo; \
	done; done; \
	exit $$status

.PHONY: flat-timing flat-timing-fails
flat-timing:
	@$(call flat_timing_run,$(FLAT_DIR)/$(FLAT_LEVEL),$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_MODES))

# BAD INPUTS
# Each case plants one fault in a copy of the level's inputs and must fail for that fault, in func
# mode at SS. At
# the top, one slice's master is renamed so that it does not link, one slice's SPEF is missing,
# and one is cut after its first net, so that it reads cleanly but annotates almost nothing. In
# the slice, an SRAM's master and the SPEF get the same treatment.
FLAT_BAD := $(FLAT_DIR)/bad_$(FLAT_LEVEL)
FLAT_CORNER_TAG := $(if $(findstring CORNER,$(FLAT_TOP_SPEF)),_CORNER)
FLAT_HOLLOW_SPEF := $(FLAT_BAD)/hollow$(FLAT_CORNER_TAG).spef
FLAT_MISSING_SPEF := $(FLAT_BAD)/missing$(FLAT_CORNER_TAG).spef
FLAT_UNLINKED := $(FLAT_BAD)/unlinked.v
ifeq ($(FLAT_LEVEL),ffn_unit)
FLAT_RENAME := s/^\( *\)ffn_slice u_slice2 /\1ffn_slice_renamed u_slice2 /
FLAT_HOLLOW_SETTING := FLAT_SLICE_SPEFS="u_slice0 $(FLAT_SLICE_SPEF) u_slice1 $(FLAT_SLICE_SPEF) u_slice2 $(FLAT_HOLLOW_SPEF) u_slice3 $(FLAT_SLICE_SPEF)"
FLAT_MISSING_SETTING := FLAT_SLICE_SPEFS="u_slice0 $(FLAT_SLICE_SPEF) u_slice1 $(FLAT_SLICE_SPEF) u_slice2 $(FLAT_MISSING_SPEF) u_slice3 $(FLAT_SLICE_SPEF)"
FLAT_MISSING_TOP := $(FLAT_TOP_SPEF)
FLAT_HOLLOW_TOP := $(FLAT_TOP_SPEF)
FLAT_HOLLOW_SOURCE := $(FLAT_SLICE_SPEF)
else
FLAT_RENAME := 0,/^\( *\)fakeram_256x64 /s//\1fakeram_256x64_renamed /
FLAT_HOLLOW_SETTING :=
FLAT_MISSING_SETTING :=
FLAT_MISSING_TOP := $(FLAT_MISSING_SPEF)
FLAT_HOLLOW_TOP := $(FLAT_HOLLOW_SPEF)
FLAT_HOLLOW_SOURCE := $(FLAT_TOP_SPEF)
endif

flat_expect_fail = if grep -q '^result: FAIL' $(1)/ss/func/summary.txt 2>/dev/null && grep -q '$(2)' $(1)/ss/func/summary.txt; \
	then echo "$(3): rejected as expected"; else echo "$(3): NOT rejected"; exit 1; fi

flat-timing-fails:
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)
	@sed '$(FLAT_RENAME)' $(FLAT_TOP_NETLIST) > $(FLAT_UNLINKED)
	@if cmp -s $(FLAT_TOP_NETLIST) $(FLAT_UNLINKED); then echo "no instance renamed in $(FLAT_TOP_NETLIST)"; exit 1; fi
	@for corner in $(if $(FLAT_CORNER_TAG),SS TT FF,CORNER); do \
		source=$$(echo $(FLAT_HOLLOW_SOURCE) | sed "s/CORNER/$$corner/"); \
		hollow=$$(echo $(FLAT_HOLLOW_SPEF) | sed "s/CORNER/$$corner/"); \
		sed '/^\*END/q' $$source > $$hollow; \
		if [ "$$(grep -c '^\*D_NET' $$hollow)" != 1 ]; then echo "no hollow SPEF made from $$source"; exit 1; fi; \
	done
	@($(call flat_timing_run,$(FLAT_BAD)/unlinked,$(FLAT_UNLINKED) $(FLAT_SLICE_NETLIST),$(FLAT_TOP_SPEF),func,,ss)) || true
	@$(call flat_expect_fail,$(FLAT_BAD)/unlinked,instances not linked,renamed master)
	@($(call flat_timing_run,$(FLAT_BAD)/missing,$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST),$(FLAT_MISSING_TOP),func,$(FLAT_MISSING_SETTING),ss)) || true
	@$(call flat_expect_fail,$(FLAT_BAD)/missing,$(notdir $(subst CORNER,SS,$(FLAT_MISSING_SPEF))) is missing,missing SPEF)
	@($(call flat_timing_run,$(FLAT_BAD)/hollow,$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST),$(FLAT_HOLLOW_TOP),func,$(FLAT_HOLLOW_SETTING),ss)) || true
	@$(call flat_expect_fail,$(FLAT_BAD)/hollow,not fully annotated,hollow SPEF)
