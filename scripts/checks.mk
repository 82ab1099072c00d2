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

.PHONY: flat-timing clock-report ir-split targets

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
