# Continuous integration

CI_THREADS ?= 4
CI_JOBS ?= 2
CI_JOB_THREADS := $(shell echo $$(( $(CI_THREADS) / $(CI_JOBS) > 1 ? $(CI_THREADS) / $(CI_JOBS) : 1 )))
CI_OUT := build/signoff-ci
SIGNOFF ?= signoff
CI_DESIGNS := sfs_slice-a sfs_top-a sfs_slice-b sfs_top-b
TOP_SYNTH := build/sfs_top-a/1_synth.v

# Level and revision of a design name (sfs_slice-b)
ci_level = $(firstword $(subst -, ,$(1)))
ci_rev = $(lastword $(subst -, ,$(1)))

# Steps, the longest first, so that the job slots stay evenly busy
CI_STEPS := ci-mutants-sfs_top ci-mutants-sfs_slice ci-early ci-targets-a ci-targets-b \
  $(addprefix ci-function-,$(CI_DESIGNS)) ci-coverage-sfs_slice ci-coverage-sfs_top \
  ci-model ci-view-checks ci-view-margin ci-stage-inputs

.PHONY: ci ci-steps ci-function ci-coverage ci-mutants ci-slice-place ci-targets $(CI_STEPS) ci-slice-place-a ci-slice-place-b

# Run the steps side by side, CI_JOBS at a time, each printed as it ends
ci:
	@echo "ci: $(words $(CI_STEPS)) steps, $(CI_JOBS) at a time with $(CI_JOB_THREADS) threads each"
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target ci-steps; then \
	  echo "ci: all steps passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "ci: FAIL after $$(( $$(date +%s) - start )) s"; exit 1; \
	fi

ci-steps: $(CI_STEPS)
ci-function: $(addprefix ci-function-,$(CI_DESIGNS))
ci-coverage: ci-coverage-sfs_slice ci-coverage-sfs_top
ci-mutants: ci-mutants-sfs_slice ci-mutants-sfs_top
ci-slice-place: ci-slice-place-a ci-slice-place-b
ci-targets: ci-targets-a ci-targets-b

# Reference model self-tests
ci-model:
	@echo "ci: reference model, started $$(date +%T)"
	OMP_NUM_THREADS=1 python3 -m pytest -q model

# The block views' check-arc patch on a good view and on bad ones
# (tests/flow/view_checks_test.tcl)
ci-view-checks:
	@echo "ci: block view check arcs, started $$(date +%T)"
	openroad -no_init -no_splash -exit tests/flow/view_checks_test.tcl

# The margin check of the views' arcs on a good case and on bad ones
# (tests/checks/view_output_margin_test.py)
ci-view-margin:
	@echo "ci: view margin check, started $$(date +%T)"
	python3 tests/checks/view_output_margin_test.py

# Each stage's stamp against the scripts and switches that the stage reads
ci-stage-inputs:
	@echo "ci: stage inputs, started $$(date +%T)"
	python3 scripts/check_stage_inputs.py

# Design files and bench of both revisions at both levels
$(addprefix ci-function-,$(CI_DESIGNS)): ci-function-%:
	@echo "ci: design and bench, $*, started $$(date +%T)"
	$(SIGNOFF) run signoff/$(call ci_level,$*).toml -D rev=$(call ci_rev,$*) --only lock,design,bench \
	  --out $(CI_OUT)/$*-function -j $(CI_JOB_THREADS)

# Line and branch coverage of revision A, from RTL freeze on
ci-coverage-sfs_slice ci-coverage-sfs_top: ci-coverage-%: ci-function-%-a
	@echo "ci: coverage, $*-a, started $$(date +%T)"
	$(SIGNOFF) run signoff/$*.toml -D rev=a --only coverage --out $(CI_OUT)/$*-a-coverage -j $(CI_JOB_THREADS)

# Mutants of revision A
ci-mutants-sfs_slice ci-mutants-sfs_top: ci-mutants-%: ci-function-%-a
	@echo "ci: mutants, $*-a, started $$(date +%T)"
	$(SIGNOFF) run signoff/$*.toml -D rev=a --only mutants --out $(CI_OUT)/$*-a-mutants -j $(CI_JOB_THREADS)

# Slice flow through placement
ci-slice-place-a ci-slice-place-b: ci-slice-place-%:
	@echo "ci: slice flow through placement, sfs_slice-$*, started $$(date +%T)"
	$(MAKE) place LEVEL=sfs_slice REV=$* THREADS=$(CI_JOB_THREADS)

# Constraints and taps of every level of revision A
# The top's synthesis reads slice views written from the placed slice, so
# that CI needs no routed slice.
# The early run fails on an unconstrained endpoint or a constraint that
# matches nothing. The top is judged on its synthesized netlist.
# The top's make runs one rule at a time (-j1): each of the slice views is
# a rule that runs the slice's make, and two of them side by side would
# write the same views.
ci-early: ci-slice-place-a
	@echo "ci: early sign-off, sfs_slice-a, started $$(date +%T)"
	$(SIGNOFF) run signoff/sfs_slice.toml -D rev=a --early build/sfs_slice-a/3_place.odb --out $(CI_OUT)/sfs_slice-a-early \
	  -j $(CI_JOB_THREADS)
	@echo "ci: top synthesis, sfs_top-a"
	$(MAKE) -j1 synth LEVEL=sfs_top REV=a THREADS=$(CI_JOB_THREADS) ABSTRACT_SOURCE=place
	@echo "ci: early sign-off, sfs_top-a"
	$(SIGNOFF) run signoff/sfs_top.toml -D rev=a --early $(TOP_SYNTH) --out $(CI_OUT)/sfs_top-a-early -j $(CI_JOB_THREADS)

# Floorplan and scan targets of each placed slice
# This also fails on an illegal macro or cell and on an unconnected supply
# pin. Revision B's slice is held to its starting utilization here.
ci-targets-a ci-targets-b: ci-targets-%: ci-slice-place-%
	@echo "ci: floorplan and scan targets, sfs_slice-$*, started $$(date +%T)"
	LEVEL=sfs_slice REV=$* DB=build/sfs_slice-$*/3_place.odb openroad -no_init -no_splash -exit scripts/check_targets.tcl
