# ECO SOURCES
# Each revision's RTL and bench are a copy of the base's sources with the ECO's patch applied.
# B's patch applies to A's copy, so revision B carries both. A patch must apply with no fuzz,
# and a hunk that does not apply stops make.
ECO_COPIED := rtl tb tests model
ECO_BASE_FILES := $(shell find $(ECO_COPIED) -type f -not -name '*.pyc')
ECO_PATCH = patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch

build/eco_a/src.done: eco/eco_a.patch $(ECO_BASE_FILES)
	rm -rf build/eco_a/src $@
	mkdir -p build/eco_a/src
	cp -r $(ECO_COPIED) build/eco_a/src/
	$(ECO_PATCH) --dry-run -d build/eco_a/src < eco/eco_a.patch
	$(ECO_PATCH) -d build/eco_a/src < eco/eco_a.patch
	touch $@

build/eco_b/src.done: eco/eco_b.patch build/eco_a/src.done
	rm -rf build/eco_b/src $@
	mkdir -p build/eco_b/src
	cp -r $(addprefix build/eco_a/src/,$(ECO_COPIED)) build/eco_b/src/
	$(ECO_PATCH) --dry-run -d build/eco_b/src < eco/eco_b.patch
	$(ECO_PATCH) -d build/eco_b/src < eco/eco_b.patch
	touch $@

.PHONY: eco-a eco-b eco-sources
eco-a: build/eco_a/src.done
eco-b: build/eco_b/src.done
eco-sources: eco-a eco-b

# A patch whose context no longer matches must stop the copy. The base's picker is changed in
# a scratch copy first, so that A's patch meets a line it does not expect.
.PHONY: eco-patch-fails
eco-patch-fails:
	rm -rf build/eco_patch_fails
	mkdir -p build/eco_patch_fails
	cp -r $(ECO_COPIED) build/eco_patch_fails/
	sed -i 's/^  assign same_token = /  assign same_token = 1 \&\& /' build/eco_patch_fails/rtl/ffn_picker.sv
	@if $(ECO_PATCH) --dry-run -d build/eco_patch_fails < eco/eco_a.patch; \
	then echo "eco_a.patch applied to a changed picker"; exit 1; \
	else echo "eco_a.patch refused on a changed picker: caught"; fi

# SIGN-OFF OF THE REVISIONS
# The function checks need only the patched sources. The rest of each revision's sign-off
# reads the databases of the physical ECO (build/ffn_unit_eco_a, build/ffn_unit_eco_b).
ECO_FUNCTION_CHECKS ?= lock,design,bench
ECO_SIGNOFF_OUT ?= build/signoff

.PHONY: eco-signoff-a eco-signoff-b eco-signoff-function
eco-signoff-a: build/eco_a/src.done
	signoff run signoff/ffn_unit.toml -D variant=eco_a --only $(ECO_FUNCTION_CHECKS) \
		--out $(ECO_SIGNOFF_OUT)/eco_a -j $(THREADS)

eco-signoff-b: build/eco_b/src.done
	signoff run signoff/ffn_unit.toml -D variant=eco_b --only $(ECO_FUNCTION_CHECKS) \
		--out $(ECO_SIGNOFF_OUT)/eco_b -j $(THREADS)

eco-signoff-function: eco-signoff-a eco-signoff-b

# B's bench already has the twelve runs that the sign-off command allows, so its run of the
# reset cases is built by the assertion script instead.
.PHONY: eco-b-reset-cases
eco-b-reset-cases: build/eco_b/src.done
	python3 scripts/bench_assertions.py --design designs/ffn_unit_eco_b.json --out build/checks/eco_b_reset_cases \
		--run "+test=core_reset +picker=eco_a +cases=build/eco_b/src/tests/reset_cases"

# The revisions' benches take about two minutes together and B's run of the reset cases about
# one and a half more, so every landing runs them with the patch check.
.PHONY: ci-eco
ci-eco: eco-patch-fails
	$(MAKE) -k eco-signoff-function eco-b-reset-cases ECO_SIGNOFF_OUT=build/ci

ci: ci-eco

# WORKLOAD OF BASE AND A
# RTL by default. Netlists are named on make's command line, for example
# make eco-workload ECO_WORKLOAD_ARGS="--base-netlist build/ffn_unit/final.v --eco-netlist build/ffn_unit_eco_a/final.v"
ECO_WORKLOAD_ARGS ?=
ECO_WORKLOAD = python3 scripts/eco_workload.py --threads $(THREADS)

.PHONY: eco-workload eco-workload-fails
eco-workload: build/eco_a/src.done
	$(ECO_WORKLOAD) $(ECO_WORKLOAD_ARGS)

# One bit of one of A's result beats is flipped after its run, and the comparison must fail.
eco-workload-fails: build/eco_a/src.done
	@$(ECO_WORKLOAD) $(ECO_WORKLOAD_ARGS) --flip 1500:77; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "flipped result bit: caught"; \
	else echo "flipped result bit: not caught (exit $$status)"; exit 1; fi
