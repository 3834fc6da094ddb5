FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

THREADS := 4
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: FORCE
FORCE:

# CONTENT STAMPS
# A stage depends on NAME.inputs, which is rewritten only when the hashes of its inputs change,
# so a stage reruns after a change of content and never after a mere touch.
define stamp
	@mkdir -p $(dir $@)
	@sha1sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SLICE SYNTHESIS
SLICE := build/ffn_slice
SLICE_CONFIG := flow/ffn_slice/config.mk

# DFFHQx4 is the only flop with a Q output, and it has no scan twin: keep it out so that
# every flop maps to DFFHQN and the scan swap finds an SDFH for each.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) \
	WORK_HOME=$(CURDIR)/$(SLICE)/orfs FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)'
SLICE_RESULTS := $(SLICE)/orfs/results/asap7/ffn_slice/base

slice_orfs_var = $(shell $(SLICE_ORFS) -s print-$(1) 2>/dev/null | sed 's/^$(1): //')
SLICE_RTL = $(call slice_orfs_var,VERILOG_FILES)

$(SLICE)/1_synth.inputs: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_CONFIG) flow/ffn_slice/clock_gate.tcl flow/ffn_slice.func.sdc flow/ffn_slice.ports.sdc)

$(SLICE)/1_synth.v: $(SLICE)/1_synth.inputs
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $@
	cp $@ $(SLICE)/synth.v
	cp $(SLICE)/orfs/reports/asap7/ffn_slice/base/synth_stat.txt $(SLICE)/synth_stat.txt

$(SLICE)/flow.env: $(SLICE)/1_synth.inputs
	@echo 'export FFN_TECH_LEF="$(call slice_orfs_var,TECH_LEF)"' > $@
	@echo 'export FFN_LEFS="$(call slice_orfs_var,SC_LEF) $(call slice_orfs_var,ADDITIONAL_LEFS)"' >> $@
	@echo 'export FFN_LIBS="$(call slice_orfs_var,LIB_FILES)"' >> $@
	@echo 'export FFN_TAP_CELL="$(call slice_orfs_var,TAP_CELL_NAME)"' >> $@
	@echo 'export FFN_DONT_USE="$(SLICE_DONT_USE)"' >> $@

.PHONY: slice-synth
slice-synth: $(SLICE)/1_synth.v

# SLICE STAGES
# Each stage is an OpenROAD script that reads the previous stage's database and writes its own.
SLICE_COMMON := $(SLICE_CONFIG) flow/ffn_slice/settings.tcl flow/scripts/load.tcl \
	flow/ffn_slice.func.sdc flow/ffn_slice.ports.sdc $(SLICE)/flow.env

slice_run = cd $(CURDIR) && . $(SLICE)/flow.env && \
	FFN_LEVEL=ffn_slice FFN_BUILD=$(SLICE) FFN_CONFIG=flow/ffn_slice/settings.tcl \
	FFN_SDC=flow/ffn_slice.func.sdc FFN_IN=$(1) FFN_OUT=$(2) \
	$(OPENROAD) flow/scripts/$(3).tcl 2>&1 | tee $(SLICE)/logs/$(3).log; \
	test $${PIPESTATUS[0]} -eq 0 && test -e $(2)

SHELL := /bin/bash

define slice_stage
$(SLICE)/$(1)_$(2).inputs: FORCE $(SLICE)/$(3) $(SLICE)/flow.env
	$$(call stamp,$(SLICE)/$(3) flow/scripts/$(2).tcl $(SLICE_COMMON))

$(SLICE)/$(1)_$(2).odb: $(SLICE)/$(1)_$(2).inputs $(SLICE)/$(3)
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	$$(call slice_run,$(SLICE)/$(3),$$@,$(2))

.PHONY: slice-$(2)
slice-$(2): $(SLICE)/$(1)_$(2).odb
endef

$(eval $(call slice_stage,2,floorplan,1_synth.v))
$(eval $(call slice_stage,3,macros,2_floorplan.odb))
$(eval $(call slice_stage,4,pins,3_macros.odb))
$(eval $(call slice_stage,5,tapcell,4_pins.odb))
$(eval $(call slice_stage,6,pdn,5_tapcell.odb))
$(eval $(call slice_stage,7,scan,6_pdn.odb))
$(eval $(call slice_stage,8,global_place,7_scan.odb))
$(eval $(call slice_stage,9,place,8_global_place.odb))

# SLICE VIEWS FOR THE TOP
$(SLICE)/abstract.inputs: FORCE $(SLICE)/9_place.odb
	$(call stamp,$(SLICE)/9_place.odb flow/scripts/abstract.tcl $(SLICE_COMMON))

$(SLICE)/abstract/ffn_slice.lef $(SLICE)/abstract/ffn_slice_SS.lib &: $(SLICE)/abstract.inputs
	@mkdir -p $(SLICE)/logs
	$(call slice_run,$(SLICE)/9_place.odb,$(SLICE)/abstract,abstract)

.PHONY: slice-abstract
slice-abstract: $(SLICE)/abstract/ffn_slice.lef $(SLICE)/abstract/ffn_slice_SS.lib

# CHECKS
.PHONY: slice-check-floorplan slice-early check-floorplan-fails ci-flow ci-signoff ci

slice-check-floorplan: $(SLICE)/8_global_place.odb
	. $(SLICE)/flow.env && FFN_LEVEL=ffn_slice FFN_CONFIG=flow/ffn_slice/settings.tcl FFN_IN=$< \
	$(OPENROAD) scripts/check_floorplan.tcl

slice-early: $(SLICE)/8_global_place.odb
	signoff run signoff/ffn_slice.toml --early $<

# The bad floorplan must be rejected, so that a check that passes everything is noticed.
check-floorplan-fails: $(SLICE)/flow.env
	. $(SLICE)/flow.env && FFN_LEVEL=ffn_slice FFN_CONFIG=flow/ffn_slice/settings.tcl FFN_IN=tests/cases/floorplan_bad.def \
	$(OPENROAD) scripts/check_floorplan.tcl; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "bad floorplan rejected"; else echo "bad floorplan passed (exit $$status)"; exit 1; fi

ci-flow: slice-check-floorplan check-floorplan-fails slice-early top-early-synth

ci-signoff:
	signoff run signoff/ffn_unit.toml --only lock,design,bench,coverage,mutants --out build/ci/ffn_unit -j 8
	signoff run signoff/ffn_slice.toml --only lock,design,bench --out build/ci/ffn_slice -j 8

ci: ci-signoff ci-flow

-include flow/ffn_unit.mk
