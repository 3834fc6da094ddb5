FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# THREADS
# Every build of every level runs OpenROAD and the flow's synthesis at this one thread count,
# the stage targets and `make signoff` alike. Detailed routing and the repairs give other
# databases at other counts, so the count is fixed here, and make stops where another one is
# given on its command line. The checks' and the sign-off command's job counts do not build.
THREADS := 8
ifeq ($(origin THREADS),command line)
$(error THREADS is fixed at 8 in the Makefile, so that every build is the same build)
endif
export FFN_THREADS := $(THREADS)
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
TOP := build/ffn_unit
SLICE_CONFIG := flow/ffn_slice/config.mk

# DFFHQx4 is the only flop with a Q output, and it has no scan twin: keep it out so that
# every flop maps to DFFHQN and the scan swap finds an SDFH for each.
# The platform's *xp* also bars the kit's hold cells. Hold repair alone frees HB4xp67 in RVT
# (hold_cells in each level's settings), which gives the most delay per area of the kit's
# buffers at FF: 45 to 53 ps in 0.102 um2 at 1.5 fF and a 20 ps edge, against 17 to 18 ps in
# 0.073 um2 for BUFx2, so 1.9 times as much. HB1xp67 to HB3xp67 give less, and the LVT cells
# a fifth less. Its edge stays near 50 ps at SS. At SS it takes 2.0 times its FF delay
# against 1.8 for BUFx2, so a hold path gives up about a tenth more setup for each picosecond
# of hold (scripts/hold_cells.py).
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
	FFN_LEVEL=ffn_slice FFN_BUILD=$(SLICE) FFN_CONFIG=flow/ffn_slice/settings.tcl FFN_CLOCK_CONFIG=flow/ffn_slice/clock.tcl \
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

# SLICE CLOCK TREE AND ROUTING
# From the clock tree on, every stage loads the SS and FF views together.
SLICE_LATE_COMMON := $(SLICE_COMMON) flow/scripts/load_corners.tcl flow/scripts/clock_balance.tcl \
	flow/scripts/clock_gates.tcl flow/ffn_slice/clock.tcl flow/scripts/hold_repair.tcl flow/scripts/scan_order.tcl

define slice_late_stage
$(SLICE)/$(1)_$(2).inputs: FORCE $(SLICE)/$(3) $(SLICE)/flow.env
	$$(call stamp,$(SLICE)/$(3) flow/scripts/$(2).tcl $(SLICE_LATE_COMMON))

$(SLICE)/$(1)_$(2).odb: $(SLICE)/$(1)_$(2).inputs $(SLICE)/$(3)
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	$$(call slice_run,$(SLICE)/$(3),$$@,$(2))

.PHONY: slice-$(4)
slice-$(4): $(SLICE)/$(1)_$(2).odb
endef

$(eval $(call slice_stage,10,scan_chains,9_place.odb))
$(eval $(call slice_late_stage,11,cts,10_scan_chains.odb,cts))
$(eval $(call slice_late_stage,12,global_route,11_cts.odb,global-route))
$(eval $(call slice_late_stage,13,route,12_global_route.odb,route))
$(eval $(call slice_late_stage,14,fill,13_route.odb,fill))

# FINAL DATABASE AND GDS
# The GDS is streamed by KLayout from the DEF with the platform's layer map. Its technology file
# names the LEFs relative to the DEF's folder, so both are written in the build folder. The
# SRAM models have no layout, so their cells are allowed to stay empty.
SLICE_GDS_FILES = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds

$(SLICE)/routed.inputs: FORCE $(SLICE)/14_fill.odb
	$(call stamp,$(SLICE)/14_fill.odb flow/scripts/final.tcl $(SLICE_LATE_COMMON))

$(SLICE)/routed.odb: $(SLICE)/routed.inputs
	$(call slice_run,$(SLICE)/14_fill.odb,$@,final)

# ECO REPAIR
# The sign-off command extracts and times the routed database, and the repair stage reads its
# parasitics, mends what fails, routes the changed nets and fills again.
SLICE_ECO_TIMING := build/signoff/ffn_slice_routed

$(SLICE_ECO_TIMING)/parasitics/FF.spef: $(SLICE)/routed.odb
	signoff run signoff/ffn_slice.toml --only parasitics,slack -D stage=routed --out $(SLICE_ECO_TIMING) -j 4; \
	test -f $(SLICE_ECO_TIMING)/parasitics/SS.spef && test -f $@

$(SLICE)/15_eco.inputs: FORCE $(SLICE)/routed.odb
	$(call stamp,$(SLICE)/routed.odb flow/scripts/eco_repair.tcl flow/ffn_slice/eco.tcl $(SLICE_LATE_COMMON))

$(SLICE)/15_eco.odb: $(SLICE)/15_eco.inputs $(SLICE_ECO_TIMING)/parasitics/FF.spef
	@mkdir -p $(SLICE)/logs $(SLICE)/reports
	export FFN_LOAD=flow/scripts/load_corners.tcl FFN_ECO_CONFIG=flow/ffn_slice/eco.tcl \
		FFN_SPEF_DIR=$(SLICE_ECO_TIMING)/parasitics; $(call slice_run,$(SLICE)/routed.odb,$@,eco_repair)

$(SLICE)/final.inputs: FORCE $(SLICE)/15_eco.odb
	$(call stamp,$(SLICE)/15_eco.odb flow/scripts/final.tcl $(SLICE_LATE_COMMON))

$(SLICE)/final.odb: $(SLICE)/final.inputs
	$(call slice_run,$(SLICE)/15_eco.odb,$@,final)

$(SLICE)/final.gds: $(SLICE)/final.odb
	. $(SLICE)/flow.env && python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(SLICE)/klayout.lyt \
		--lef-files $$FFN_TECH_LEF $$FFN_LEFS \
		--reference-dir $(SLICE)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ffn_slice \
		-rd in_def=$(SLICE)/final.def \
		-rd in_files="$(SLICE_GDS_FILES)" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(SLICE)/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(SLICE)/logs/gds.log; \
	test $${PIPESTATUS[0]} -eq 0

.PHONY: slice-final slice-gds slice-routed slice-eco
slice-final: $(SLICE)/final.odb
slice-routed: $(SLICE)/routed.odb
slice-eco: $(SLICE)/15_eco.odb
slice-gds: $(SLICE)/final.gds

# LAYOUT PICTURE
# The placement density, the SRAMs, the partitions and the signal pins, drawn from the GDS. The
# SRAM models have no layout, so their outlines come from their LEFs. Another GDS can be named
# on make's command line.
IMAGE_MACRO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeregfile_64x64.lef fakeram7_128x64.lef)
layout_image = klayout -zz -rd gds=$(1) -rd lefs="$(IMAGE_MACRO_LEFS)" -rd out=$(2) -rd width=$(3) \
	-r scripts/layout_image.py
SLICE_IMAGE_GDS ?= $(SLICE)/final.gds

doc/images/ffn_slice.png: $(SLICE_IMAGE_GDS) scripts/layout_image.py
	@mkdir -p doc/images
	$(call layout_image,$<,$@,400)

.PHONY: slice-image
slice-image: doc/images/ffn_slice.png

# SLICE VIEWS FOR THE TOP
# The placed views let the top start before the slice is routed. They have a folder of their
# own, so that they never replace the routed views that the top reads by default.
$(SLICE)/abstract_placed.inputs: FORCE $(SLICE)/9_place.odb
	$(call stamp,$(SLICE)/9_place.odb flow/scripts/abstract.tcl $(SLICE_COMMON))

SLICE_PLACED_VIEWS := $(SLICE)/abstract_placed/ffn_slice.lef \
	$(foreach corner,SS TT FF,$(SLICE)/abstract_placed/ffn_slice_$(corner).lib)

$(SLICE_PLACED_VIEWS) &: $(SLICE)/abstract_placed.inputs
	@mkdir -p $(SLICE)/logs $(SLICE)/abstract_placed
	for corner in SS TT FF; do \
		export FFN_CORNER=$$corner; \
		$(call slice_run,$(SLICE)/9_place.odb,$(SLICE)/abstract_placed/ffn_slice_$$corner.lib,abstract) || exit 1; \
	done

.PHONY: slice-abstract-placed
slice-abstract-placed: $(SLICE_PLACED_VIEWS)

# Each corner's timing view is written in a session that holds that corner alone.
SLICE_VIEWS := $(SLICE)/abstract/ffn_slice.lef $(foreach corner,SS TT FF,$(SLICE)/abstract/ffn_slice_$(corner).lib)

$(SLICE)/abstract.inputs: FORCE $(SLICE)/final.odb
	$(call stamp,$(SLICE)/final.odb $(SLICE)/final.spef flow/scripts/views.tcl $(SLICE_COMMON))

$(SLICE_VIEWS) &: $(SLICE)/abstract.inputs $(SLICE)/final.gds
	@mkdir -p $(SLICE)/abstract
	for corner in SS TT FF; do \
		export FFN_CORNER=$$corner; $(call slice_run,$(SLICE)/final.odb,$(SLICE)/abstract/ffn_slice_$$corner.lib,views) || exit 1; \
	done
	cp $(SLICE)/final.gds $(SLICE)/abstract/ffn_slice.gds
	cp $(SLICE)/final.v $(SLICE)/abstract/ffn_slice.v
	cp $(SLICE)/final.spef $(SLICE)/abstract/ffn_slice.spef
	cp $(SLICE)/scan_chains.txt $(SLICE)/abstract/scan_chains.txt

.PHONY: slice-abstract
slice-abstract: $(SLICE_VIEWS)

# SIGN-OFF
# Every level from its RTL to GDS, the sign-off command on each, and the project's own checks.
# It takes hours and runs outside CI. A failing part does not stop the others.
# SIGNOFF_FLAGS goes to every whole run: the release is `make signoff SIGNOFF_FLAGS=--release`,
# which applies the release bars and compares the figures with runs/signoff.csv. The sign-off
# command refuses --record beside --release (a release compares with the record, which is
# written in a run of its own), so make drops --record from such a pair.
.PHONY: signoff signoff-slice signoff-top signoff-checks
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_RUN_FLAGS = $(if $(filter --release,$(SIGNOFF_FLAGS)),$(filter-out --record,$(SIGNOFF_FLAGS)),$(SIGNOFF_FLAGS))
SIGNOFF_SLICE = signoff run signoff/ffn_slice.toml --out build/signoff/ffn_slice $(SIGNOFF_RUN_FLAGS)
signoff-slice: $(SLICE_VIEWS) $(SLICE)/final.gds
	$(SIGNOFF_SLICE) -j $(SIGNOFF_JOBS)

signoff-top: $(TOP)/final.gds
	signoff run signoff/ffn_unit.toml --out build/signoff/ffn_unit -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS)

signoff-checks: $(TOP)/final.gds
	$(MAKE) -k scan-shift scan-shift-fails four-state four-state-fails flat-timing \
		flat-timing-fails targets targets-fails cell-breakdown cell-breakdown-fails

# The ECO revisions' sign-off targets are in flow/eco_layout.mk. The slice's run goes beside the
# top's layout (five jobs next to the flow's eight threads), since the top's levels check reads
# it. It is called without make, so that two makes never stamp the slice's views at once. The
# runs of base, A and B then go side by side, five jobs each, as DRC takes most of each (about
# 50 minutes at eight jobs alone). A failing part does not stop the others, and make fails at
# the end if any part failed.
signoff:
	$(MAKE) slice-abstract
	status=0; \
	$(SIGNOFF_SLICE) -j 5 & slice=$$!; \
	{ $(MAKE) top-gds && $(MAKE) eco-a-gds eco-b-gds; } || status=1; \
	wait $$slice || status=1; \
	$(MAKE) -k -j 3 SIGNOFF_JOBS=5 signoff-top signoff-eco-a signoff-eco-b || status=1; \
	$(MAKE) -k signoff-checks signoff-eco-checks handoff handoff-check || status=1; \
	exit $$status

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

# CI does not route the slice, so the top's synthesis and early check take the placed views.
ci-flow: slice-check-floorplan check-floorplan-fails slice-early
	$(MAKE) top-early-synth SLICE_ABSTRACT_DIR=$(CURDIR)/$(SLICE)/abstract_placed

ci-signoff:
	signoff run signoff/ffn_unit.toml --only lock,design,bench,coverage,mutants --out build/ci/ffn_unit -j 8
	signoff run signoff/ffn_slice.toml --only lock,design,bench,coverage --out build/ci/ffn_slice -j 8

# The sign-off bench is built without assertions, so the RTL's assertions get runs of their own.
# The deliberate fault must make them fail, so that a run that checks nothing is noticed.
.PHONY: assertions assertions-fail
assertions:
	python3 scripts/bench_assertions.py --out build/assertions

assertions-fail:
	@$(call caught_failure,python3 scripts/bench_assertions.py --out build/assertions_fail \
		--patch tests/faults/assertion_fires.patch,planted assertion fault)

ci: ci-signoff assertions assertions-fail four-state four-state-fails reset-discard-fails ci-flow

-include flow/ffn_unit.mk
-include flow/checks.mk
-include flow/targets.mk
-include flow/flat_timing.mk
-include flow/eco.mk
-include flow/handoff.mk
-include flow/eco_layout.mk
-include flow/boundary.mk
