# ECO LAYOUT
# Each revision starts from the routed database of the one before it: A from the base, B from
# A. Another base, such as a copy of an earlier routed top, can be named on make's command line
# (ECO_BASE=folder with final.odb and flow.env).
ECO_BASE ?= $(TOP)
ECO_A := build/ffn_unit_eco_a
ECO_B := build/ffn_unit_eco_b

# ECO SOURCES
# The revisions' RTL is the patched copy that make eco-a and eco-b write. A base built from an
# older revision needs that revision's RTL under the patches, or the equivalence checks see
# every change since then: ECO_RTL_REVISION=commit takes rtl/ from git instead, while the
# bench and cases, which synthesis does not read, stay the checkout's.
ECO_RTL_REVISION ?=
ifeq ($(ECO_RTL_REVISION),)
ECO_A_SOURCES := build/eco_a/src
ECO_B_SOURCES := build/eco_b/src
$(ECO_A)/sources.done: build/eco_a/src.done
$(ECO_B)/sources.done: build/eco_b/src.done
else
ECO_A_SOURCES := $(ECO_A)/src
ECO_B_SOURCES := $(ECO_B)/src
endif

$(ECO_A)/sources.done: eco/eco_a.patch
	@mkdir -p $(ECO_A)
ifneq ($(ECO_RTL_REVISION),)
	rm -rf $(ECO_A_SOURCES) && mkdir -p $(ECO_A_SOURCES)
	git archive $(ECO_RTL_REVISION) rtl | tar -x -C $(ECO_A_SOURCES)
	cp -r $(filter-out rtl,$(ECO_COPIED)) $(ECO_A_SOURCES)/
	$(ECO_PATCH) -d $(ECO_A_SOURCES) < eco/eco_a.patch
endif
	echo "$(ECO_A_SOURCES) $(ECO_RTL_REVISION)" > $@

$(ECO_B)/sources.done: eco/eco_b.patch $(ECO_A)/sources.done
	@mkdir -p $(ECO_B)
ifneq ($(ECO_RTL_REVISION),)
	rm -rf $(ECO_B_SOURCES) && mkdir -p $(ECO_B_SOURCES)
	cp -r $(addprefix $(ECO_A_SOURCES)/,$(ECO_COPIED)) $(ECO_B_SOURCES)/
	$(ECO_PATCH) -d $(ECO_B_SOURCES) < eco/eco_b.patch
endif
	echo "$(ECO_B_SOURCES) $(ECO_RTL_REVISION)" > $@

# ECO SYNTHESIS
# The top's own synthesis, run on a revision's RTL in a work folder of its own, so that
# register names match the base's.
eco_orfs = $(subst WORK_HOME=$(CURDIR)/$(TOP)/orfs,WORK_HOME=$(CURDIR)/$(1)/orfs,$(TOP_ORFS)) \
	VERILOG_FILES='$(filter-out $(addprefix $(CURDIR)/$(2)/rtl/,ffn_slice%.sv ffn_sram_256x64.sv ffn_regfile_64x64.sv), \
	$(sort $(wildcard $(CURDIR)/$(2)/rtl/*.sv)))'
eco_results = $(1)/orfs/results/asap7/ffn_unit/base

define eco_synthesis
$(1)/synth.v: $(1)/sources.done $(TOP_CONFIG) flow/ffn_slice/clock_gate.tcl $(TOP_SDC) $(TOP_SLICE_VIEWS)
	$$(call eco_orfs,$(1),$(2)) clean_synth
	$$(call eco_orfs,$(1),$(2)) $(CURDIR)/$$(call eco_results,$(1))/1_2_yosys.v
	cp $$(call eco_results,$(1))/1_2_yosys.v $$@
endef

$(eval $(call eco_synthesis,$(ECO_A),$(ECO_A_SOURCES)))
$(eval $(call eco_synthesis,$(ECO_B),$(ECO_B_SOURCES)))

.PHONY: eco-a-synth eco-b-synth
eco-a-synth: $(ECO_A)/synth.v
eco-b-synth: $(ECO_B)/synth.v

# ECO STAGE
# The cone script copies the changed cones into a patch for the start database. It reads the
# base's synthesized netlist to find the start database's nets at module ports, because only
# register names survive a new synthesis.
eco_run = cd $(CURDIR) && . $(1)/flow.env && \
	FFN_LEVEL=ffn_unit FFN_BUILD=$(1) FFN_CONFIG=flow/ffn_unit/settings.tcl FFN_CLOCK_CONFIG=flow/ffn_unit/clock.tcl \
	FFN_SDC=flow/ffn_unit.func.sdc FFN_THREADS=$(THREADS) FFN_IN=$(2) FFN_OUT=$(3) \
	$(OPENROAD) flow/scripts/$(4).tcl 2>&1 | tee $(1)/logs/$(4).log; \
	test $${PIPESTATUS[0]} -eq 0 && test -f $(3)

ECO_LATE_COMMON = flow/ffn_unit/settings.tcl flow/scripts/load.tcl flow/scripts/top_load_corners.tcl \
	flow/scripts/hold_repair.tcl $(TOP_SDC)
ECO_METAL_COMMON = flow/scripts/eco_spare_procs.tcl $(ECO_LATE_COMMON)

# $(1): folder of a revision, $(2): folder of its start database
define eco_start
$(1)/flow.env: $(2)/flow.env
	@mkdir -p $(1)/logs $(1)/reports
	cp $$< $$@

$(1)/start.odb: $(2)/final.odb
	@mkdir -p $(1)
	cp $$< $$@
endef

# $(1): revision letter, $(2): its folder, $(3): folder of its start database
define eco_layout
$(call eco_start,$(2),$(3))

$(2)/patch.tcl: $(2)/synth.v $(3)/final.v $(ECO_BASE)/synth.v eco/eco_$(1)_points.txt scripts/eco_cones.py $(2)/flow.env
	. $(2)/flow.env && python3 scripts/eco_cones.py --tag $(1) --new $(2)/synth.v --base $(ECO_BASE)/synth.v \
		--placed $(3)/final.v --points eco/eco_$(1)_points.txt --lefs $$$$FFN_TECH_LEF $$$$FFN_LEFS \
		--out $$@ 2>&1 | tee $(2)/logs/eco_cones.log; test $$$${PIPESTATUS[0]} -eq 0

$(2)/eco.odb: $(2)/patch.tcl $(2)/start.odb flow/scripts/eco_layout.tcl $(ECO_METAL_COMMON)
	export FFN_ECO_PATCH=$(2)/patch.tcl FFN_ECO_TAG=$(1); $$(call eco_run,$(2),$(2)/start.odb,$$@,eco_layout)

# Threshold swaps on the paths that the routing left under the base repair's setup margin.
$(2)/eco_vt.spef: $(2)/eco.odb flow/scripts/eco_extract.tcl $(ECO_LATE_COMMON)
	$$(call eco_run,$(2),$(2)/eco.odb,$$@,eco_extract)

$(2)/eco_vt.odb: $(2)/eco.odb $(2)/eco_vt.spef flow/scripts/eco_vt.tcl $(ECO_LATE_COMMON)
	export FFN_ECO_SPEF=$(2)/eco_vt.spef; $$(call eco_run,$(2),$(2)/eco.odb,$$@,eco_vt)

$(2)/final.odb: $(2)/eco_vt.odb flow/scripts/top_final.tcl
	$$(call eco_run,$(2),$(2)/eco_vt.odb,$$@,top_final)

endef

# $(1): revision letter, $(2): its folder
define eco_outputs
# The final stage writes the netlist and DEF beside the database; B's spare mapping reads A's.
$(2)/final.v $(2)/final.def: $(2)/final.odb
	@test -f $$@

# The chain listing is traced from the finished database.
$(2)/scan_chains.txt: $(2)/final.odb flow/scripts/eco_chains.tcl
	cd $(CURDIR) && FFN_IN=$(2)/final.odb FFN_OUT=$$@ $(OPENROAD) flow/scripts/eco_chains.tcl 2>&1 | tee $(2)/logs/eco_chains.log; \
	test $$$${PIPESTATUS[0]} -eq 0 && test -f $$@

$(2)/final.gds: $(2)/final.odb $(SLICE_ABSTRACT_DIR)/ffn_slice.gds
	. $(2)/flow.env && python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(2)/klayout.lyt \
		--lef-files $$$$FFN_TECH_LEF $$$$FFN_LEFS \
		--reference-dir $(2)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=ffn_unit \
		-rd in_def=$(2)/final.def \
		-rd in_files="$(SLICE_GDS_FILES) $(SLICE_ABSTRACT_DIR)/ffn_slice.gds" \
		-rd seal_file="" \
		-rd out_file=$$@ \
		-rd tech_file=$(2)/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(2)/logs/gds.log; \
	test $$$${PIPESTATUS[0]} -eq 0

.PHONY: eco-$(1)-patch eco-$(1)-layout eco-$(1)-final eco-$(1)-gds
eco-$(1)-patch: $(2)/patch.tcl
eco-$(1)-layout: $(2)/eco.odb
eco-$(1)-final: $(2)/final.odb
eco-$(1)-gds: $(2)/final.gds $(2)/scan_chains.txt
endef

$(eval $(call eco_layout,a,$(ECO_A),$(ECO_BASE)))

# REVISION B ON SPARES
# B changes metal and vias only. Its new logic is mapped onto the spare functions, and every
# gate and register of it is a spare of A's layout (scripts/eco_spares.py). The stage stops and
# names the function and place when no spare is within reach.
ECO_SPARE_FUNCTIONS := INVx1 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 OAI21x1 XOR2x1 XNOR2x1
# The longest distance from a gate's aim point to its spare. On the build of the core reset RTL
# (commit f1909dc) one of B's predictor gates found its nearest free AND2x2 at 60.4 um, over the
# 60 um first used; the metal stage's timing and slew limits on every changed net still apply.
ECO_SPARE_REACH := 65
ECO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_FUNCTION_LIBS = $(sort $(wildcard $(foreach family,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT, \
	$(ECO_LIBERTY)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib.gz))) \
	$(wildcard $(foreach vt,LVT RVT SLVT,$(ECO_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)))
ECO_SPARE_LIBS = $(sort $(wildcard $(foreach family,AO INVBUF OA SIMPLE,$(ECO_LIBERTY)/asap7sc7p5t_$(family)_LVT_SS_nldm_2*.lib.gz)))

$(eval $(call eco_start,$(ECO_B),$(ECO_A)))

$(ECO_B)/patch.tcl: $(ECO_B)/synth.v $(ECO_A)/final.v $(ECO_A)/final.def $(ECO_BASE)/synth.v eco/eco_b_points.txt \
		scripts/eco_spares.py scripts/eco_cones.py $(ECO_B)/flow.env
	. $(ECO_B)/flow.env && python3 scripts/eco_spares.py --tag b --new $(ECO_B)/synth.v --base $(ECO_BASE)/synth.v \
		--placed $(ECO_A)/final.v --def $(ECO_A)/final.def --points eco/eco_b_points.txt \
		--lefs $$FFN_TECH_LEF $$FFN_LEFS --libs $(ECO_FUNCTION_LIBS) --spare-libs $(ECO_SPARE_LIBS) \
		--spare-masters $(ECO_SPARE_FUNCTIONS) --reach $(ECO_SPARE_REACH) --work $(ECO_B)/spare_map \
		--out $@ 2>&1 | tee $(ECO_B)/logs/eco_spares.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_B)/eco.odb: $(ECO_B)/patch.tcl $(ECO_B)/start.odb flow/scripts/eco_metal.tcl $(ECO_METAL_COMMON)
	export FFN_ECO_PATCH=$(ECO_B)/patch.tcl FFN_ECO_TAG=b; $(call eco_run,$(ECO_B),$(ECO_B)/start.odb,$@,eco_metal)

# Hold of the changed nets again on the flow's extraction of the routed change, with spares.
$(ECO_B)/eco_metal.spef: $(ECO_B)/eco.odb flow/scripts/eco_extract.tcl $(ECO_LATE_COMMON)
	$(call eco_run,$(ECO_B),$(ECO_B)/eco.odb,$@,eco_extract)

$(ECO_B)/eco_fix.odb: $(ECO_B)/eco.odb $(ECO_B)/eco_metal.spef flow/scripts/eco_metal_fix.tcl $(ECO_METAL_COMMON)
	export FFN_ECO_SPEF=$(ECO_B)/eco_metal.spef FFN_ECO_TOUCHED=$(ECO_B)/reports/eco_b_touched.txt FFN_ECO_TAG=b; \
	$(call eco_run,$(ECO_B),$(ECO_B)/eco.odb,$@,eco_metal_fix)

$(ECO_B)/final.odb: $(ECO_B)/eco_fix.odb flow/scripts/top_final.tcl
	$(call eco_run,$(ECO_B),$(ECO_B)/eco_fix.odb,$@,top_final)

$(eval $(call eco_outputs,a,$(ECO_A)))
$(eval $(call eco_outputs,b,$(ECO_B)))

# ECO CHECKS
# The logic checks of the sign-off command on each revision, against its resynthesized netlist
# and its patched RTL. Extra arguments, such as the slice views of a development base, can be
# given in ECO_SIGNOFF_ARGS.
ECO_SIGNOFF_ARGS ?=
ECO_LOGIC_CHECKS := equiv,rtl,structure,frozen
ECO_TIMING_CHECKS := parasitics,slack,clocks
eco_signoff = signoff run signoff/ffn_unit.toml -D variant=eco_$(1) --only $(2) --out build/signoff/eco_$(1)_$(3) \
	-j $(THREADS) $(ECO_SIGNOFF_ARGS)

.PHONY: eco-a-check eco-b-check eco-a-timing eco-b-timing
eco-a-check: $(ECO_A)/final.gds
	$(call eco_signoff,a,$(ECO_LOGIC_CHECKS),logic)

eco-b-check: $(ECO_B)/final.gds
	$(call eco_signoff,b,$(ECO_LOGIC_CHECKS),logic)

eco-a-timing: $(ECO_A)/final.gds
	$(call eco_signoff,a,$(ECO_TIMING_CHECKS),timing)

eco-b-timing: $(ECO_B)/final.gds
	$(call eco_signoff,b,$(ECO_TIMING_CHECKS),timing)

# PICKER LOOP
# The picker loop of a revision, timed on the sign-off command's SS parasitics when its whole
# run or its timing run exists, and on the flow's own extraction otherwise. The report names
# the file read.
eco_picker_spef = $(firstword $(wildcard build/signoff/ffn_unit-eco_$(1)/parasitics/SS.spef \
	build/signoff/eco_$(1)_timing/parasitics/SS.spef) $(2)/final.spef)

.PHONY: eco-a-picker-loop eco-b-picker-loop
eco-a-picker-loop eco-b-picker-loop: eco-%-picker-loop: build/ffn_unit_eco_%/final.odb
	. build/ffn_unit_eco_$*/flow.env && FFN_CONFIG=flow/ffn_unit/settings.tcl FFN_IN=$< FFN_SDC=flow/ffn_unit.func.sdc \
		FFN_SPEF=$(call eco_picker_spef,$*,build/ffn_unit_eco_$*) FFN_REPORT=build/ffn_unit_eco_$*/reports/picker_loop.rpt \
		openroad -no_init -no_splash -threads 3 -exit scripts/target_picker_loop.tcl

# SCAN SHIFT
# The flush runs through the chains that the ECO stage traced in its finished database. B adds
# no flop, so its chains must be A's, and its flush runs on A's listing.
.PHONY: eco-a-scan-shift eco-b-scan-shift
eco-a-scan-shift: $(ECO_A)/scan_chains.txt
	$(MAKE) scan-shift-top SHIFT_TOP_NETLIST=$(ECO_A)/final.v SHIFT_TOP_CHAINS=$(ECO_A)/scan_chains.txt

eco-b-scan-shift: $(ECO_B)/scan_chains.txt $(ECO_A)/scan_chains.txt
	@if cmp -s $(ECO_A)/scan_chains.txt $(ECO_B)/scan_chains.txt; then echo "B's chains are A's"; \
	else echo "B's traced chains differ from A's:"; diff $(ECO_A)/scan_chains.txt $(ECO_B)/scan_chains.txt | head -5; exit 1; fi
	$(MAKE) scan-shift-top SHIFT_TOP_NETLIST=$(ECO_B)/final.v SHIFT_TOP_CHAINS=$(ECO_A)/scan_chains.txt

# FLAT TIMING
# Each revision's final netlist and its sign-off run's parasitics with the four slices', in both
# modes, as for the base.
.PHONY: eco-a-flat-timing eco-b-flat-timing
eco-a-flat-timing eco-b-flat-timing: eco-%-flat-timing: build/ffn_unit_eco_%/final.odb
	$(MAKE) flat-timing FLAT_LEVEL=ffn_unit FLAT_DIR=build/checks/flat_timing_eco_$* \
		FLAT_TOP_NETLIST=build/ffn_unit_eco_$*/final.v FLAT_SIGNOFF_RUN=build/signoff/ffn_unit-eco_$* \
		FLAT_FLOW_TOP_SPEF=build/ffn_unit_eco_$*/final.spef

# SUPPLY WIRING
# The power grid is not a [frozen] item, so each revision's VDD and VSS shapes are compared with
# those of its start database, shape for shape.
SUPPLY_COMPARE = openroad -python -no_splash -exit scripts/supply_compare.py

.PHONY: supply-compare supply-compare-fails
supply-compare: $(ECO_A)/final.odb $(ECO_B)/final.odb
	$(SUPPLY_COMPARE) $(ECO_A)/start.odb $(ECO_A)/final.odb
	$(SUPPLY_COMPARE) $(ECO_B)/start.odb $(ECO_B)/final.odb

# One VDD strap of A's result is moved in a copy, and the comparison must fail on it.
supply-compare-fails: $(ECO_A)/final.odb
	@$(SUPPLY_COMPARE) $(ECO_A)/start.odb $(ECO_A)/final.odb --move-strap $(ECO_A)/moved_strap.odb; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "moved strap: caught"; else echo "moved strap: not caught (exit $$status)"; exit 1; fi

# SIGN-OFF OF THE REVISIONS
# ECO A is laid out on the base's routed database and B on A's, each with its own sign-off
# configuration (the variants of signoff/ffn_unit.toml) and its own checks.
.PHONY: signoff-eco signoff-eco-a signoff-eco-b signoff-eco-checks
signoff-eco: signoff-eco-a signoff-eco-b

signoff-eco-a: $(ECO_A)/final.gds
	signoff run signoff/ffn_unit.toml -D variant=eco_a --out build/signoff/ffn_unit-eco_a -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS)

signoff-eco-b: $(ECO_B)/final.gds
	signoff run signoff/ffn_unit.toml -D variant=eco_b --out build/signoff/ffn_unit-eco_b -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS)

signoff-eco-checks: $(ECO_A)/final.gds $(ECO_B)/final.gds
	$(MAKE) -k eco-a-picker-loop eco-b-picker-loop eco-a-scan-shift eco-b-scan-shift \
		eco-a-flat-timing eco-b-flat-timing supply-compare supply-compare-fails eco-workload eco-workload-fails

