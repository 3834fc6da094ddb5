# HAND-OFF VIEWS
# Each revision's folder is written from its final database and the slice's views that the
# unit was built on. The databases are read as they stand, so the flow is never rerun from
# here, and a revision without one stops make. Other folders can be named on make's command
# line, for example HANDOFF_DB_base=build/dev/base.
HANDOFF := build/handoff
HANDOFF_REVISIONS := base eco_a eco_b
HANDOFF_DB_base ?= $(TOP)
HANDOFF_DB_eco_a ?= build/ffn_unit_eco_a
HANDOFF_DB_eco_b ?= build/ffn_unit_eco_b
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

HANDOFF_DB_FILES := final.odb final.v final.spef final.gds scan_chains.txt
HANDOFF_SLICE_FILES := ffn_slice.lef ffn_slice.gds ffn_slice.v ffn_slice.spef scan_chains.txt \
	$(foreach corner,$(HANDOFF_CORNERS),ffn_slice_$(corner).lib)

# Every file below must exist and be non-empty in each revision's folder.
HANDOFF_FILES := ffn_unit.gds ffn_unit.lef ffn_unit.v ffn_unit.north_pins.txt ffn_unit.scan_chains.txt \
	$(foreach corner,$(HANDOFF_CORNERS),ffn_unit_$(corner).lib ffn_unit_$(corner).latency.rpt \
		ffn_unit_$(corner).clock_path.txt ffn_unit_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),ffn_unit.$(mode).sdc) \
	ffn_slice.gds ffn_slice.lef ffn_slice.v ffn_slice.scan_chains.txt \
	$(foreach corner,$(HANDOFF_CORNERS),ffn_slice_$(corner).lib ffn_slice_$(corner).spef) \
	figures.txt MANIFEST

HANDOFF_SCRIPTS := flow/handoff.mk flow/scripts/handoff_views.tcl scripts/handoff_figures.py flow/ffn_unit/settings.tcl $(TOP_SDC)

# $(1): revision, $(2): view, $(3): corner, $(4): SDC, $(5): output
handoff_run = FFN_LEVEL=ffn_unit FFN_CONFIG=flow/ffn_unit/settings.tcl FFN_THREADS=$(THREADS) \
	FFN_LIBS="$$(HANDOFF_LIBS)" FFN_IN=$(HANDOFF_DB_$(1))/final.odb FFN_SPEF=$(HANDOFF_DB_$(1))/final.spef \
	FFN_VIEW=$(2) FFN_CORNER=$(3) FFN_SDC=$(4) FFN_OUT=$(5) \
	$(OPENROAD) flow/scripts/handoff_views.tcl > $(HANDOFF)/logs/$(1)_$(2)_$(or $(3),$(notdir $(4))).log 2>&1 || \
	{ echo "handoff $(1): $(2) $(3) failed, the end of its log reads:"; \
	tail -n 5 $(HANDOFF)/logs/$(1)_$(2)_$(or $(3),$(notdir $(4))).log; exit 1; }

# The slice's Liberty view in this list is the SS one. The script renames it per corner with
# the platform's.
HANDOFF_LIBS = $(call top_orfs_var,LIB_FILES)

# $(1): folder
handoff_check = status=0; \
	if [ ! -d $(1) ]; then echo "$(1): no hand-off folder"; status=1; fi; \
	for file in $(HANDOFF_FILES); do \
		if [ -d $(1) ] && [ ! -s $(1)/$$file ]; then echo "$(1)/$$file: missing or empty"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "$(1): all $(words $(HANDOFF_FILES)) files present"; fi; \
	test $$status -eq 0

define handoff_revision
$(HANDOFF)/$(1).inputs: FORCE
	@for file in $(addprefix $(HANDOFF_DB_$(1))/,$(HANDOFF_DB_FILES)); do \
		if [ ! -s $$$$file ]; then echo "revision $(1) cannot be handed off: $$$$file is missing"; exit 1; fi; \
	done
	@if [ $(HANDOFF_DB_$(1))/final.odb -nt $(HANDOFF_DB_$(1))/final.gds ]; then \
		echo "revision $(1) cannot be handed off: its final.gds is older than its final.odb"; exit 1; fi
	@for file in $(addprefix $(SLICE_ABSTRACT_DIR)/,$(HANDOFF_SLICE_FILES)); do \
		if [ ! -s $$$$file ]; then echo "revision $(1) cannot be handed off: the slice's $$$$file is missing"; exit 1; fi; \
	done
	$$(call stamp,$(addprefix $(HANDOFF_DB_$(1))/,$(HANDOFF_DB_FILES)) \
		$(addprefix $(SLICE_ABSTRACT_DIR)/,$(HANDOFF_SLICE_FILES)) $(HANDOFF_SCRIPTS))

$(HANDOFF)/$(1)/MANIFEST: $(HANDOFF)/$(1).inputs
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs

# timing views, abstract and north pins
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_run,$(1),timing,$$$$corner,flow/ffn_unit.func.sdc,$(HANDOFF)/$(1)/ffn_unit_$$$$corner.lib); \
	done

# flattened constraints
	for mode in $(HANDOFF_MODES); do \
		$(call handoff_run,$(1),constraints,,flow/ffn_unit.$$$$mode.sdc,$(HANDOFF)/$(1)/ffn_unit.$$$$mode.sdc); \
	done

# unit database files
	cp $(HANDOFF_DB_$(1))/final.gds $(HANDOFF)/$(1)/ffn_unit.gds
	cp $(HANDOFF_DB_$(1))/final.v $(HANDOFF)/$(1)/ffn_unit.v
	cp $(HANDOFF_DB_$(1))/scan_chains.txt $(HANDOFF)/$(1)/ffn_unit.scan_chains.txt

# slice views
	cp $(addprefix $(SLICE_ABSTRACT_DIR)/,ffn_slice.lef ffn_slice.gds ffn_slice.v) \
		$(foreach corner,$(HANDOFF_CORNERS),$(SLICE_ABSTRACT_DIR)/ffn_slice_$(corner).lib) $(HANDOFF)/$(1)/
	cp $(SLICE_ABSTRACT_DIR)/scan_chains.txt $(HANDOFF)/$(1)/ffn_slice.scan_chains.txt

# The ASAP7 platform has one RC rule set, so a level's single extraction serves every corner.
# The corners' files are hard links to one copy.
	cp $(HANDOFF_DB_$(1))/final.spef $(HANDOFF)/$(1)/ffn_unit_SS.spef
	cp $(SLICE_ABSTRACT_DIR)/ffn_slice.spef $(HANDOFF)/$(1)/ffn_slice_SS.spef
	for corner in TT FF; do \
		ln $(HANDOFF)/$(1)/ffn_unit_SS.spef $(HANDOFF)/$(1)/ffn_unit_$$$$corner.spef && \
		ln $(HANDOFF)/$(1)/ffn_slice_SS.spef $(HANDOFF)/$(1)/ffn_slice_$$$$corner.spef || exit 1; \
	done

	python3 scripts/handoff_figures.py $(HANDOFF)/$(1) --out $(HANDOFF)/$(1)/figures.txt

# manifest
	{ echo "revision $(1)"; \
	  echo "commit $$$$(git describe --always --dirty)"; \
	  echo "database $(abspath $(HANDOFF_DB_$(1)))"; \
	  echo "slice views $(abspath $(SLICE_ABSTRACT_DIR))"; \
	  echo "parasitics: one extraction per level, the same file at SS, TT and FF"; \
	  cd $(HANDOFF)/$(1) && sha1sum $(filter-out MANIFEST,$(HANDOFF_FILES)); } > $(HANDOFF)/$(1)/MANIFEST.new
	mv $(HANDOFF)/$(1)/MANIFEST.new $$@

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF)/$(1)/MANIFEST
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff handoff-check handoff-check-fails handoff-clock-path-fails
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# CLOCK TREE PATH
# Each revision's views are held to the register clock arrivals of its own sign-off run.
HANDOFF_SIGNOFF_base ?= build/signoff/ffn_unit
HANDOFF_SIGNOFF_eco_a ?= build/signoff/ffn_unit-eco_a
HANDOFF_SIGNOFF_eco_b ?= build/signoff/ffn_unit-eco_b

handoff-check:
	@status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
		($(call handoff_check,$(HANDOFF)/$$revision)) || status=1; \
	done; \
	$(foreach revision,$(HANDOFF_REVISIONS), \
		python3 scripts/handoff_clock_path.py $(HANDOFF)/$(revision) $(HANDOFF_SIGNOFF_$(revision)) || status=1;) \
	exit $$status

# A folder of placeholder files must pass whole and fail with one file missing or empty.
HANDOFF_BAD := build/checks/handoff_bad

handoff-check-fails: handoff-clock-path-fails
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@for file in $(HANDOFF_FILES); do echo placeholder > $(HANDOFF_BAD)/$$file; done
	@$(call handoff_check,$(HANDOFF_BAD)) || { echo "a whole folder was refused"; exit 1; }
	@rm $(HANDOFF_BAD)/ffn_unit_TT.lib
	@if ($(call handoff_check,$(HANDOFF_BAD))); then echo "missing ffn_unit_TT.lib: not caught"; exit 1; \
	else echo "missing ffn_unit_TT.lib: caught"; fi
	@echo placeholder > $(HANDOFF_BAD)/ffn_unit_TT.lib && : > $(HANDOFF_BAD)/ffn_slice.v
	@if ($(call handoff_check,$(HANDOFF_BAD))); then echo "empty ffn_slice.v: not caught"; exit 1; \
	else echo "empty ffn_slice.v: caught"; fi

# A copy of base's views must pass, and fail once the clk clock tree path at SS is moved 10 ps
# later.
HANDOFF_CLOCK_BAD := build/checks/handoff_clock_path_bad
HANDOFF_CLOCK_FILES := $(foreach corner,$(HANDOFF_CORNERS),ffn_unit_$(corner).lib ffn_unit_$(corner).clock_path.txt)

handoff-clock-path-fails:
	@rm -rf $(HANDOFF_CLOCK_BAD) && mkdir -p $(HANDOFF_CLOCK_BAD)
	@cp $(addprefix $(HANDOFF)/base/,$(HANDOFF_CLOCK_FILES)) $(HANDOFF_CLOCK_BAD)/
	@python3 scripts/handoff_clock_path.py $(HANDOFF_CLOCK_BAD) $(HANDOFF_SIGNOFF_base) > /dev/null || \
		{ echo "the copy of base's views was refused"; exit 1; }
	@awk '/pin\("/ { clock = /pin\("clk"\)/ } \
		clock && /values\("/ { split($$0, field, "\""); sub(/"[^"]*"/, sprintf("\"%.5f\"", field[2] + 10)) } \
		{ print }' $(HANDOFF)/base/ffn_unit_SS.lib > $(HANDOFF_CLOCK_BAD)/ffn_unit_SS.lib
	@if cmp -s $(HANDOFF)/base/ffn_unit_SS.lib $(HANDOFF_CLOCK_BAD)/ffn_unit_SS.lib; then \
		echo "no clock tree path moved in the copy"; exit 1; fi
	@$(call caught_failure,python3 scripts/handoff_clock_path.py $(HANDOFF_CLOCK_BAD) $(HANDOFF_SIGNOFF_base),clk clock tree path 10 ps later at SS)
