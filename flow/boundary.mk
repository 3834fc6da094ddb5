# BOUNDARY PATHS
# The worst paths into and out of the slices on the slice views, against flat timing through
# the same slice pins. Setup is compared at SS and hold at FF, each corner in sta sessions of
# its own, and both corners run at once. Other views are named on make's command line, such as
# BOUNDARY_VIEWS=/path/to/views BOUNDARY_NAME=trial.
BOUNDARY_VIEWS ?= $(SLICE_ABSTRACT_DIR)
BOUNDARY_NAME ?= current
BOUNDARY_DIR := build/checks/boundary
BOUNDARY_STA := sta -no_init -no_splash -threads 2 -exit scripts/boundary_paths.tcl
# Parasitics are the sign-off runs' extraction of the top and the slice, one file a corner;
# BOUNDARY_PARASITICS=flow reads the flow's own.
BOUNDARY_PARASITICS ?= signoff
ifeq ($(BOUNDARY_PARASITICS),signoff)
BOUNDARY_TOP_SPEF ?= build/signoff/ffn_unit/parasitics/CORNER.spef
BOUNDARY_SLICE_SPEF ?= build/signoff/ffn_slice/parasitics/CORNER.spef
else
BOUNDARY_TOP_SPEF ?= $(TOP)/final.spef
BOUNDARY_SLICE_SPEF ?= $(SLICE_ABSTRACT_DIR)/ffn_slice.spef
endif
BOUNDARY_SETTINGS = BOUNDARY_TOP_NETLIST=$(TOP)/final.v BOUNDARY_TOP_SPEF=$(BOUNDARY_TOP_SPEF) \
	BOUNDARY_SLICE_NETLIST=$(SLICE_ABSTRACT_DIR)/ffn_slice.v BOUNDARY_SLICE_SPEF=$(BOUNDARY_SLICE_SPEF)

# $(1): output folder, $(2): views folder, $(3): corners, $(4): extra settings
boundary_run = mkdir -p $(1) && rm -f $(foreach corner,$(3),$(1)/$(corner).txt $(1)/$(corner)_keys.txt) && pids= && \
	for corner in $(3); do \
		( export $(BOUNDARY_SETTINGS) BOUNDARY_OUT=$(1) BOUNDARY_VIEWS=$(2) BOUNDARY_CORNER=$$corner $(4); \
		BOUNDARY_METHOD=views $(BOUNDARY_STA) > $(1)/$${corner}_views.log 2>&1 && \
		BOUNDARY_METHOD=flat $(BOUNDARY_STA) > $(1)/$${corner}_flat.log 2>&1 ) & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in $(3); do \
		if [ -f $(1)/$$corner.txt ]; then cat $(1)/$$corner.txt; \
		else echo "$$corner: no table, the logs end:"; grep -h '^boundary' $(1)/$${corner}_*.log; status=1; fi; \
	done; \
	exit $$status

.PHONY: boundary-paths boundary-paths-fails
boundary-paths:
	@$(call boundary_run,$(BOUNDARY_DIR)/$(BOUNDARY_NAME),$(BOUNDARY_VIEWS),SS FF)

# BAD INPUTS
# One case drops the arc from clk to drn_valid from a copy of the SS view, the other names a
# top SPEF that does not exist. Each must stop the comparison with a failure.
BOUNDARY_BAD := $(BOUNDARY_DIR)/bad
boundary_expect_fail = if grep -q '^boundary: FAIL: .*$(2)' $(1)/SS_views.log; \
	then echo "$(3): rejected as expected"; else echo "$(3): NOT rejected"; exit 1; fi

boundary-paths-fails:
	@rm -rf $(BOUNDARY_BAD) && mkdir -p $(BOUNDARY_BAD)/views
	@awk '/pin\("drn_valid"\)/ {pin = 1} \
		pin && /timing\(\) \{/ {skip = 1; depth = 0} \
		skip {depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) {skip = 0; pin = 0}; next} \
		{print}' $(BOUNDARY_VIEWS)/ffn_slice_SS.lib > $(BOUNDARY_BAD)/views/ffn_slice_SS.lib
	@if cmp -s $(BOUNDARY_VIEWS)/ffn_slice_SS.lib $(BOUNDARY_BAD)/views/ffn_slice_SS.lib; then echo "no arc removed"; exit 1; fi
	@($(call boundary_run,$(BOUNDARY_BAD)/arc,$(BOUNDARY_BAD)/views,SS)) > /dev/null || true
	@$(call boundary_expect_fail,$(BOUNDARY_BAD)/arc,drn_valid has no arc with clk,view without the drn_valid arc)
	@($(call boundary_run,$(BOUNDARY_BAD)/spef,$(BOUNDARY_VIEWS),SS,BOUNDARY_TOP_SPEF=$(BOUNDARY_BAD)/missing.spef)) > /dev/null || true
	@$(call boundary_expect_fail,$(BOUNDARY_BAD)/spef,missing.spef is missing,missing top SPEF)
