# TOP SYNTHESIS
TOP_CONFIG := flow/ffn_unit/config.mk
TOP_SDC := flow/ffn_unit.func.sdc flow/ffn_unit.shift.sdc flow/ffn_unit.common.sdc

# The slice's abstract from its placed database. Another one can be named on
# make's command line.
SLICE_ABSTRACT_DIR ?= $(CURDIR)/$(SLICE)/abstract
TOP_SLICE_VIEWS = $(SLICE_ABSTRACT_DIR)/ffn_slice.lef $(SLICE_ABSTRACT_DIR)/ffn_slice_SS.lib

TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
	WORK_HOME=$(CURDIR)/$(TOP)/orfs FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) DONT_USE_CELLS='$(SLICE_DONT_USE)' \
	SLICE_ABSTRACT_DIR=$(SLICE_ABSTRACT_DIR)
TOP_RESULTS := $(TOP)/orfs/results/asap7/ffn_unit/base

top_orfs_var = $(shell $(TOP_ORFS) -s print-$(1) 2>/dev/null | sed 's/^$(1): //')
TOP_RTL = $(call top_orfs_var,VERILOG_FILES)

# Make builds the slice's views from its own stages first.
ifeq ($(SLICE_ABSTRACT_DIR),$(CURDIR)/$(SLICE)/abstract)
$(TOP)/1_synth.inputs: $(SLICE_VIEWS)
endif
ifeq ($(SLICE_ABSTRACT_DIR),$(CURDIR)/$(SLICE)/abstract_placed)
$(TOP)/1_synth.inputs: $(SLICE_PLACED_VIEWS)
endif

$(TOP)/1_synth.inputs: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_CONFIG) flow/ffn_slice/clock_gate.tcl $(TOP_SDC) $(TOP_SLICE_VIEWS))

$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	cp $@ $(TOP)/synth.v
	cp $(TOP)/orfs/reports/asap7/ffn_unit/base/synth_stat.txt $(TOP)/synth_stat.txt

$(TOP)/flow.env: $(TOP)/1_synth.inputs
	@echo 'export FFN_TECH_LEF="$(call top_orfs_var,TECH_LEF)"' > $@
	@echo 'export FFN_LEFS="$(call top_orfs_var,SC_LEF) $(call top_orfs_var,ADDITIONAL_LEFS)"' >> $@
	@echo 'export FFN_LIBS="$(call top_orfs_var,LIB_FILES)"' >> $@
	@echo 'export FFN_TAP_CELL="$(call top_orfs_var,TAP_CELL_NAME)"' >> $@
	@echo 'export FFN_DONT_USE="$(SLICE_DONT_USE)"' >> $@

.PHONY: top-synth
top-synth: $(TOP)/1_synth.v

# TOP STAGES
TOP_COMMON := $(TOP_CONFIG) flow/ffn_unit/settings.tcl flow/scripts/load.tcl $(TOP_SDC) \
	$(TOP)/flow.env $(TOP_SLICE_VIEWS)

top_run = cd $(CURDIR) && . $(TOP)/flow.env && \
	FFN_LEVEL=ffn_unit FFN_BUILD=$(TOP) FFN_CONFIG=flow/ffn_unit/settings.tcl FFN_CLOCK_CONFIG=flow/ffn_unit/clock.tcl \
	FFN_SDC=flow/ffn_unit.func.sdc FFN_IN=$(1) FFN_OUT=$(2) \
	$(OPENROAD) flow/scripts/$(3).tcl 2>&1 | tee $(TOP)/logs/$(or $(4),$(3)).log; \
	test $${PIPESTATUS[0]} -eq 0 && test -f $(2)

define top_stage
$(TOP)/$(1)_$(2).inputs: FORCE $(TOP)/$(3) $(TOP)/flow.env
	$$(call stamp,$(TOP)/$(3) flow/scripts/$(4).tcl $(TOP_COMMON))

$(TOP)/$(1)_$(2).odb: $(TOP)/$(1)_$(2).inputs $(TOP)/$(3)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$$(call top_run,$(TOP)/$(3),$$@,$(4))

.PHONY: top-$(2)
top-$(2): $(TOP)/$(1)_$(2).odb
endef

$(eval $(call top_stage,2,floorplan,1_synth.v,top_floorplan))
$(eval $(call top_stage,3,pins,2_floorplan.odb,top_pins))
$(eval $(call top_stage,4,tapcell,3_pins.odb,tapcell))
$(eval $(call top_stage,5,pdn,4_tapcell.odb,top_pdn))
$(eval $(call top_stage,6,scan,5_pdn.odb,scan))
$(eval $(call top_stage,7,global_place,6_scan.odb,global_place))
$(eval $(call top_stage,8,spares,7_global_place.odb,top_spares))
$(eval $(call top_stage,9,place,8_spares.odb,place))

# REPORTS AND CHECKS
$(TOP)/reports/top_paths.inputs: FORCE $(TOP)/9_place.odb
	$(call stamp,$(TOP)/9_place.odb flow/scripts/top_report.tcl $(TOP_COMMON))

$(TOP)/reports/top_paths.rpt: $(TOP)/reports/top_paths.inputs
	$(call top_run,$(TOP)/9_place.odb,$@,top_report)

# The top is not placed in CI, so its early check reads the synthesized netlist.
.PHONY: top-early-synth
top-early-synth: $(TOP)/1_synth.v
	signoff run signoff/ffn_unit.toml --early $(TOP)/1_synth.v --out build/ci/ffn_unit.early \
		-D slice_views=$(patsubst $(CURDIR)/%,%,$(SLICE_ABSTRACT_DIR))

.PHONY: top-report top-early
top-report: $(TOP)/reports/top_paths.rpt

top-early: $(TOP)/9_place.odb
	signoff run signoff/ffn_unit.toml --early $(TOP)/9_place.odb

# TOP SCAN CHAINS
$(eval $(call top_stage,10,scan_chains,9_place.odb,top_scan_chains))

# TOP CLOCK TREE AND ROUTING
# From the clock tree on, every stage loads the SS and FF views together, the
# slice's own included.
TOP_LATE_COMMON = $(TOP_COMMON) flow/scripts/top_load_corners.tcl $(SLICE_ABSTRACT_DIR)/ffn_slice_FF.lib \
	flow/scripts/clock_balance.tcl flow/scripts/clock_gates.tcl flow/ffn_unit/clock.tcl \
	flow/scripts/hold_repair.tcl flow/scripts/scan_order.tcl

define top_late_stage
$(TOP)/$(1)_$(2).inputs: FORCE $(TOP)/$(3) $(TOP)/flow.env
	$$(call stamp,$(TOP)/$(3) flow/scripts/$(4).tcl $(6) $(TOP_LATE_COMMON))

$(TOP)/$(1)_$(2).odb: $(TOP)/$(1)_$(2).inputs $(TOP)/$(3)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$$(call top_run,$(TOP)/$(3),$$@,$(4))

.PHONY: top-$(5)
top-$(5): $(TOP)/$(1)_$(2).odb
endef

$(eval $(call top_late_stage,11,cts,10_scan_chains.odb,top_cts,cts,flow/scripts/top_clock_repair.tcl))
# The sixth argument names further scripts that a stage sources.
$(eval $(call top_late_stage,12,global_route,11_cts.odb,top_global_route,global-route,flow/scripts/top_clock_repair.tcl))
$(eval $(call top_late_stage,13,route,12_global_route.odb,top_route,route))
$(eval $(call top_late_stage,14,fill,13_route.odb,top_fill,fill))

# TOP FINAL DATABASE AND GDS
# The slice's layout comes from its views' folder. The SRAM models have no
# layout, so their cells are allowed to stay empty.
$(TOP)/routed.inputs: FORCE $(TOP)/14_fill.odb
	$(call stamp,$(TOP)/14_fill.odb flow/scripts/top_final.tcl $(TOP_LATE_COMMON))

$(TOP)/routed.odb: $(TOP)/routed.inputs
	$(call top_run,$(TOP)/14_fill.odb,$@,top_final)

# TOP ECO REPAIR
# As at the slice, the repair reads the sign-off command's parasitics of the routed database.
TOP_ECO_TIMING := build/signoff/ffn_unit_routed

$(TOP_ECO_TIMING)/parasitics/FF.spef: $(TOP)/routed.odb
	signoff run signoff/ffn_unit.toml --only parasitics,slack -D stage=routed --out $(TOP_ECO_TIMING) -j 4 \
		-D slice_views=$(patsubst $(CURDIR)/%,%,$(SLICE_ABSTRACT_DIR)); \
	test -f $(TOP_ECO_TIMING)/parasitics/SS.spef && test -f $@

$(TOP)/15_eco.inputs: FORCE $(TOP)/routed.odb
	$(call stamp,$(TOP)/routed.odb flow/scripts/eco_repair.tcl flow/ffn_unit/eco.tcl $(TOP_LATE_COMMON))

# The repair runs only where sign-off's timing of the routed database fails, or passes with less
# setup or hold slack than the repair's margins (flow/ffn_unit/eco.tcl): on the third routed top,
# sign-off read hold +2.1 ps at FF and flat timing with the four slices -2.9 ps.
TOP_ECO_GATE_PS := 10
$(TOP)/15_eco.odb: $(TOP)/15_eco.inputs $(TOP_ECO_TIMING)/parasitics/FF.spef
	@mkdir -p $(TOP)/logs $(TOP)/reports
	if python3 scripts/slack_passed.py $(TOP_ECO_TIMING)/report.json --margin-ps $(TOP_ECO_GATE_PS); then cp $(TOP)/routed.odb $@; else \
	export FFN_LOAD=flow/scripts/top_load_corners.tcl FFN_ECO_CONFIG=flow/ffn_unit/eco.tcl \
		FFN_SPEF_DIR=$(TOP_ECO_TIMING)/parasitics; $(call top_run,$(TOP)/routed.odb,$@,eco_repair); fi

# TOP CAPTURE CLOCK DELAY
# The routed repair routes every signal net again after it has repaired on sign-off's parasitics
# of the routed database, so its own last figure does not hold: in the release 1.0 build it
# ended at +20.1 ps of setup at SS, and sign-off read +1.4 ps on the rerouted database. Where
# sign-off's timing of the repaired database reads less setup slack than the capture clock
# stage's target (skew_target, 10 ps), each register under it gets a delay buffer on its clock
# pin, and only the changed nets are routed again (flow/scripts/top_skew.tcl). Otherwise the
# repaired database goes on as it is.
TOP_SKEW_TIMING := build/signoff/ffn_unit_repaired

$(TOP_SKEW_TIMING)/parasitics/FF.spef: $(TOP)/15_eco.odb
	signoff run signoff/ffn_unit.toml --only parasitics,slack -D stage=15_eco --out $(TOP_SKEW_TIMING) -j 4 \
		-D slice_views=$(patsubst $(CURDIR)/%,%,$(SLICE_ABSTRACT_DIR)); \
	test -f $(TOP_SKEW_TIMING)/parasitics/SS.spef && test -f $@

$(TOP)/16_skew.inputs: FORCE $(TOP)/15_eco.odb
	$(call stamp,$(TOP)/15_eco.odb flow/scripts/top_skew.tcl $(TOP_LATE_COMMON))

$(TOP)/16_skew.odb: $(TOP)/16_skew.inputs $(TOP_SKEW_TIMING)/parasitics/FF.spef
	@mkdir -p $(TOP)/logs $(TOP)/reports
	if python3 scripts/slack_passed.py $(TOP_SKEW_TIMING)/report.json --margin-ps 10 --setup-only; then cp $(TOP)/15_eco.odb $@; else \
	export FFN_LOAD=flow/scripts/top_load_corners.tcl FFN_SPEF_DIR=$(TOP_SKEW_TIMING)/parasitics; \
	$(call top_run,$(TOP)/15_eco.odb,$@,top_skew); fi

# SECOND CAPTURE CLOCK PASS
# The changed nets' routing moves the wires beside them, so a path that the first pass left alone
# can drop under zero (on the build of commit a83d334, u_activation/scale_b[6] into
# product_b[1][27], -4.4 ps at SS on one endpoint, after the first pass had moved product_b[1][22],
# [23] and [25], all of whose cells are already low-threshold). The stage then runs once more on
# sign-off's timing of its own result, with the same target; with no setup miss on it, the
# database goes on as it is. That register has 15.9 ps of hold at FF and the buffer takes 12, so
# this pass keeps 3 ps of hold slack instead of 5: it reads sign-off's own parasitics of the
# database that it changes, sign-off's hold figure already carries the 8 ps uncertainty, and the
# stage stops if its result misses hold.
TOP_SKEW2_TIMING := build/signoff/ffn_unit_skewed

$(TOP_SKEW2_TIMING)/parasitics/FF.spef: $(TOP)/16_skew.odb
	signoff run signoff/ffn_unit.toml --only parasitics,slack -D stage=16_skew --out $(TOP_SKEW2_TIMING) -j 4 \
		-D slice_views=$(patsubst $(CURDIR)/%,%,$(SLICE_ABSTRACT_DIR)); \
	test -f $(TOP_SKEW2_TIMING)/parasitics/SS.spef && test -f $@

$(TOP)/17_skew.inputs: FORCE $(TOP)/16_skew.odb
	$(call stamp,$(TOP)/16_skew.odb flow/scripts/top_skew.tcl $(TOP_LATE_COMMON))

$(TOP)/17_skew.odb: $(TOP)/17_skew.inputs $(TOP_SKEW2_TIMING)/parasitics/FF.spef
	@mkdir -p $(TOP)/logs $(TOP)/reports
	if python3 scripts/slack_passed.py $(TOP_SKEW2_TIMING)/report.json --margin-ps 0 --setup-only; then cp $(TOP)/16_skew.odb $@; else \
	export FFN_LOAD=flow/scripts/top_load_corners.tcl FFN_SPEF_DIR=$(TOP_SKEW2_TIMING)/parasitics FFN_SKEW_HOLD_KEEP=3; \
	$(call top_run,$(TOP)/16_skew.odb,$@,top_skew,top_skew2); fi

# SLICE OUTPUT BUFFERS
# The slices' views leave out the resistance of a slice's wire between its last buffer and its
# pin, which also carries the top's net: on the build of commit d8e7f32, flat timing on
# sign-off's parasitics read u_slice0/drn_valid into the result stage's gate enables at
# -61.7 ps at SS, where the views read +8.9 ps. scripts/slice_output_wires.py lists each slice
# output pin with that resistance, the top's capacitance on it (sign-off's SS parasitics of the
# second capture clock pass) and their product; the stage buffers the pins where the product
# is large and the setup slack through the pin small, puts repeaters on the long nets of the
# worst path after each buffered pin (flow/scripts/top_slice_outputs.tcl), and routes only the
# changed nets.
TOP_OUTPUTS_TIMING := build/signoff/ffn_unit_skewed2

$(TOP_OUTPUTS_TIMING)/parasitics/FF.spef: $(TOP)/17_skew.odb
	signoff run signoff/ffn_unit.toml --only parasitics,slack -D stage=17_skew --out $(TOP_OUTPUTS_TIMING) -j 4 \
		-D slice_views=$(patsubst $(CURDIR)/%,%,$(SLICE_ABSTRACT_DIR)); \
	test -f $(TOP_OUTPUTS_TIMING)/parasitics/SS.spef && test -f $@

$(TOP)/slice_outputs.txt: $(TOP_OUTPUTS_TIMING)/parasitics/FF.spef $(SLICE_ABSTRACT_DIR)/ffn_slice.spef \
		scripts/slice_output_wires.py
	python3 scripts/slice_output_wires.py --slice-spef $(SLICE_ABSTRACT_DIR)/ffn_slice.spef \
		--top-spef $(TOP_OUTPUTS_TIMING)/parasitics/SS.spef --out $@

$(TOP)/18_outputs.inputs: FORCE $(TOP)/17_skew.odb $(TOP)/slice_outputs.txt
	$(call stamp,$(TOP)/17_skew.odb $(TOP)/slice_outputs.txt flow/scripts/top_slice_outputs.tcl $(TOP_LATE_COMMON))

$(TOP)/18_outputs.odb: $(TOP)/18_outputs.inputs $(TOP_OUTPUTS_TIMING)/parasitics/FF.spef
	@mkdir -p $(TOP)/logs $(TOP)/reports
	export FFN_LOAD=flow/scripts/top_load_corners.tcl FFN_SPEF_DIR=$(TOP_OUTPUTS_TIMING)/parasitics \
		FFN_SLICE_OUTPUTS=$(TOP)/slice_outputs.txt; \
	$(call top_run,$(TOP)/17_skew.odb,$@,top_slice_outputs)

# THRESHOLD SWAPS
# On sign-off's parasitics of the buffered database, the regular-threshold cells of the worst
# paths through each slice output buffer, and then of each path under 20 ps of setup slack at
# SS, become their low-threshold twins where hold allows (flow/scripts/eco_vt.tcl, the stage
# that the revisions also run). No cell moves and no wire changes, so sign-off's parasitics of
# this database are those of the buffered one.
TOP_VT_TIMING := build/signoff/ffn_unit_outputs

$(TOP_VT_TIMING)/parasitics/FF.spef: $(TOP)/18_outputs.odb
	signoff run signoff/ffn_unit.toml --only parasitics,slack -D stage=18_outputs --out $(TOP_VT_TIMING) -j 4 \
		-D slice_views=$(patsubst $(CURDIR)/%,%,$(SLICE_ABSTRACT_DIR)); \
	test -f $(TOP_VT_TIMING)/parasitics/SS.spef && test -f $@

$(TOP)/19_vt.inputs: FORCE $(TOP)/18_outputs.odb
	$(call stamp,$(TOP)/18_outputs.odb flow/scripts/eco_vt.tcl $(TOP_LATE_COMMON))

$(TOP)/19_vt.odb: $(TOP)/19_vt.inputs $(TOP_VT_TIMING)/parasitics/FF.spef
	@mkdir -p $(TOP)/logs $(TOP)/reports
	export FFN_SPEF_DIR=$(TOP_VT_TIMING)/parasitics; $(call top_run,$(TOP)/18_outputs.odb,$@,eco_vt)

# SLICE INPUTS
# On sign-off's parasitics of the buffered database, which still hold since the threshold swaps
# moved no wire, the stage clocks a register earlier whose paths into a slice input are under
# its setup target, one clock buffer at a time within its setup, hold and port-skew rules; gives
# a register that is still under zero one delay cell on its clock pin, and clocks the register
# that launches its path earlier by the same rules; and gives a slice input whose edge is over
# the limit a repeater halfway from its driver (flow/scripts/top_slice_inputs.tcl; doc/plan.rst,
# section Clock structure). Only the changed nets are routed again.
$(TOP)/20_inputs.inputs: FORCE $(TOP)/19_vt.odb
	$(call stamp,$(TOP)/19_vt.odb flow/scripts/top_slice_inputs.tcl $(TOP_LATE_COMMON))

$(TOP)/20_inputs.odb: $(TOP)/20_inputs.inputs $(TOP_VT_TIMING)/parasitics/FF.spef
	@mkdir -p $(TOP)/logs $(TOP)/reports
	export FFN_LOAD=flow/scripts/top_load_corners.tcl FFN_SPEF_DIR=$(TOP_VT_TIMING)/parasitics; \
	$(call top_run,$(TOP)/19_vt.odb,$@,top_slice_inputs)

$(TOP)/final.inputs: FORCE $(TOP)/20_inputs.odb
	$(call stamp,$(TOP)/20_inputs.odb flow/scripts/top_final.tcl $(TOP_LATE_COMMON))

$(TOP)/final.odb: $(TOP)/final.inputs
	$(call top_run,$(TOP)/20_inputs.odb,$@,top_final)

$(TOP)/final.gds: $(TOP)/final.odb $(SLICE_ABSTRACT_DIR)/ffn_slice.gds
	. $(TOP)/flow.env && python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(TOP)/klayout.lyt \
		--lef-files $$FFN_TECH_LEF $$FFN_LEFS \
		--reference-dir $(TOP)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ffn_unit \
		-rd in_def=$(TOP)/final.def \
		-rd in_files="$(SLICE_GDS_FILES) $(SLICE_ABSTRACT_DIR)/ffn_slice.gds" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(TOP)/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP)/logs/gds.log; \
	test $${PIPESTATUS[0]} -eq 0

.PHONY: top-final top-gds top-routed top-eco top-skew top-skew2 top-outputs top-vt top-inputs
top-inputs: $(TOP)/20_inputs.odb
top-skew: $(TOP)/16_skew.odb
top-skew2: $(TOP)/17_skew.odb
top-outputs: $(TOP)/18_outputs.odb
top-vt: $(TOP)/19_vt.odb
top-final: $(TOP)/final.odb
top-routed: $(TOP)/routed.odb
top-eco: $(TOP)/15_eco.odb
top-gds: $(TOP)/final.gds

# LAYOUT PICTURE
TOP_IMAGE_GDS ?= $(TOP)/final.gds

doc/images/ffn_unit.png: $(TOP_IMAGE_GDS) scripts/layout_image.py
	@mkdir -p doc/images
	$(call layout_image,$<,$@,1000)

.PHONY: top-image
top-image: doc/images/ffn_unit.png
