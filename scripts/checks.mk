# Own checks beside the sign-off command

CHECKS_DIR = build/checks-$(REV)
SO_DIR_TOP ?= build/signoff/sfs_top-$(REV)
SO_DIR_SLICE ?= build/signoff/sfs_slice-$(REV)
DB ?= build/$(LEVEL)-$(REV)/6_final.odb
CHECK_CORNERS := SS FF
CHECK_STA ?= sta -no_init -no_splash -threads $(THREADS) -exit
CHECK_OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
CHECK_ENV = REV=$(REV) SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) OUT_DIR=$(CHECKS_DIR) \
  SO_DIR_TOP=$(SO_DIR_TOP) SO_DIR_SLICE=$(SO_DIR_SLICE)

.PHONY: flat-timing clock-report ir-split targets view-margin

# Run every corner, then fail if any of them failed
flat-timing:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for corner in $(CHECK_CORNERS); do \
	  echo "checks: flat timing at $$corner"; \
	  $(CHECK_ENV) CORNER=$$corner $(CHECK_STA) scripts/flat_timing.tcl 2>&1 \
	    | tee $(CHECKS_DIR)/flat_timing_$$corner.log || failed=1; \
	done; exit $$failed

clock-report:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; for scope in slice flat; do for corner in $(CHECK_CORNERS); do \
	  echo "checks: clock tree, $$scope at $$corner"; \
	  $(CHECK_ENV) SCOPE=$$scope CORNER=$$corner $(CHECK_STA) scripts/clock_tree_report.tcl 2>&1 \
	    | tee $(CHECKS_DIR)/clock_tree_$${scope}_$$corner.log || failed=1; \
	done; done; exit $$failed

ir-split:
	@mkdir -p $(CHECKS_DIR)
	@echo "checks: IR-drop split"
	python3 scripts/ir_split.py --slice $(SO_DIR_SLICE) --top $(SO_DIR_TOP) --out $(CHECKS_DIR)/ir_split.txt

targets:
	@mkdir -p $(CHECKS_DIR)
	@echo "checks: floorplan targets, $(LEVEL)-$(REV) on $(DB)"
	LEVEL=$(LEVEL) REV=$(REV) DB=$(DB) $(CHECK_OPENROAD) scripts/check_targets.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/targets_$(LEVEL)-$(REV)_$(basename $(notdir $(DB))).log

# Margin of the slice views' clock-to-output arcs at the top's loads and
# clock slew, at each corner: the top's loads and slice clock slews from its
# final database, then the slice's arrivals with that clock slew on the
# sign-off's netlist and parasitics, then the comparison
TOP_BUILD = build/sfs_top-$(REV)
SLICE_BUILD = build/sfs_slice-$(REV)
view-margin:
	@mkdir -p $(CHECKS_DIR)
	@set -e; for corner in $(CHECK_CORNERS); do \
	  echo "checks: slice output loads and clock slews in the top at $$corner"; \
	  LEVEL=sfs_top REV=$(REV) BUILD_DIR=$(TOP_BUILD) SDC_FILE=constraints/sfs_top.sdc SIGNOFF_MODE=func \
	    PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) CORNER=$$corner \
	    OUT=$(CHECKS_DIR)/slice_output_loads_$$corner.txt $(CHECK_OPENROAD) scripts/slice_output_loads.tcl 2>&1 \
	    | tee $(CHECKS_DIR)/slice_output_loads_$$corner.log; \
	  slew=$$(awk '$$2 == "slew" { if ($$3 > max) max = $$3 } END { if (max == "") exit 1; print max }' \
	    $(CHECKS_DIR)/slice_output_loads_$$corner.txt); \
	  echo "checks: slice output arrivals at $$corner with a clock slew of $$slew ps"; \
	  $(CHECK_ENV) CORNER=$$corner CLOCK_SLEW=$$slew VIEW_LIB=$(SLICE_BUILD)/sfs_slice_$$corner.lib \
	    $(CHECK_STA) scripts/view_output_arrivals.tcl 2>&1 | tee $(CHECKS_DIR)/view_output_arrivals_$$corner.log; \
	done
	python3 scripts/view_output_margin.py --view-dir $(SLICE_BUILD) --arrivals-dir $(CHECKS_DIR) \
	  --loads-dir $(CHECKS_DIR) --top-sdc constraints/sfs_top.sdc --corners $(CHECK_CORNERS) \
	  | tee $(CHECKS_DIR)/view_output_margin.txt
