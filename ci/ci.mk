# Continuous integration

CI_THREADS ?= 4
CI_REV ?= a
CI_OUT := build/signoff-ci
SIGNOFF ?= signoff
SLICE_PLACED := build/sfs_slice-$(CI_REV)/3_place.odb
TOP_SYNTH := build/sfs_top-$(CI_REV)/1_synth.v

.PHONY: ci ci-model ci-function ci-coverage ci-mutants ci-slice-place ci-early ci-targets ci-view-checks

ci: ci-model ci-view-checks ci-function ci-coverage ci-mutants ci-early ci-targets
	@echo "ci: all steps passed"

# Reference model self-tests
ci-model:
	@echo "ci: reference model"
	OMP_NUM_THREADS=1 python3 -m pytest -q model

# The block views' check-arc patch on a good view and on bad ones
# (tests/flow/view_checks_test.tcl)
ci-view-checks:
	@echo "ci: block view check arcs"
	openroad -no_init -no_splash -exit tests/flow/view_checks_test.tcl

# Design files and bench at both levels
ci-function:
	@echo "ci: design and bench, sfs_slice-$(CI_REV)"
	$(SIGNOFF) run signoff/sfs_slice.toml -D rev=$(CI_REV) --only lock,design,bench --out $(CI_OUT)/sfs_slice-function -j $(CI_THREADS)
	@echo "ci: design and bench, sfs_top-$(CI_REV)"
	$(SIGNOFF) run signoff/sfs_top.toml -D rev=$(CI_REV) --only lock,design,bench --out $(CI_OUT)/sfs_top-function -j $(CI_THREADS)

# Line and branch coverage at both levels, from RTL freeze on
ci-coverage: ci-function
	@echo "ci: coverage, sfs_slice-$(CI_REV)"
	$(SIGNOFF) run signoff/sfs_slice.toml -D rev=$(CI_REV) --only coverage --out $(CI_OUT)/sfs_slice-coverage -j $(CI_THREADS)
	@echo "ci: coverage, sfs_top-$(CI_REV)"
	$(SIGNOFF) run signoff/sfs_top.toml -D rev=$(CI_REV) --only coverage --out $(CI_OUT)/sfs_top-coverage -j $(CI_THREADS)

# Mutants at both levels
ci-mutants: ci-function
	@echo "ci: mutants, sfs_slice-$(CI_REV)"
	$(SIGNOFF) run signoff/sfs_slice.toml -D rev=$(CI_REV) --only mutants --out $(CI_OUT)/sfs_slice-mutants -j $(CI_THREADS)
	@echo "ci: mutants, sfs_top-$(CI_REV)"
	$(SIGNOFF) run signoff/sfs_top.toml -D rev=$(CI_REV) --only mutants --out $(CI_OUT)/sfs_top-mutants -j $(CI_THREADS)

# Slice flow through placement
ci-slice-place:
	@echo "ci: slice flow through placement"
	$(MAKE) place LEVEL=sfs_slice REV=$(CI_REV) THREADS=$(CI_THREADS)

# Constraints and taps of every level
# The top's synthesis reads slice views written from the placed slice, so
# that CI needs no routed slice.
# The early run fails on an unconstrained endpoint or a constraint that
# matches nothing. The top is judged on its synthesized netlist.
ci-early: ci-slice-place
	@echo "ci: early sign-off, sfs_slice-$(CI_REV)"
	$(SIGNOFF) run signoff/sfs_slice.toml -D rev=$(CI_REV) --early $(SLICE_PLACED) --out $(CI_OUT)/sfs_slice-early -j $(CI_THREADS)
	@echo "ci: top synthesis"
	$(MAKE) synth LEVEL=sfs_top REV=$(CI_REV) THREADS=$(CI_THREADS) ABSTRACT_SOURCE=place
	@echo "ci: early sign-off, sfs_top-$(CI_REV)"
	$(SIGNOFF) run signoff/sfs_top.toml -D rev=$(CI_REV) --early $(TOP_SYNTH) --out $(CI_OUT)/sfs_top-early -j $(CI_THREADS)

# Floorplan and scan targets of the placed slice
# This also fails on an illegal macro or cell and on an unconnected supply pin.
ci-targets: ci-slice-place
	@echo "ci: floorplan and scan targets, sfs_slice-$(CI_REV)"
	LEVEL=sfs_slice REV=$(CI_REV) DB=$(SLICE_PLACED) openroad -no_init -no_splash -exit scripts/check_targets.tcl
