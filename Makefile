SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Flow
LEVEL ?= sfs_slice
REV ?= a
THREADS ?= 4
SIGNOFF_MODE ?= func
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD_DIR := build/$(LEVEL)-$(REV)
RTL_FILES ?= rtl/sfs_pkg.sv $(filter-out rtl/sfs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILE ?= constraints/$(LEVEL).sdc
SETTINGS := flow/$(LEVEL).tcl
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
KLAYOUT ?= klayout -zz
IMAGE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x256.lef)

export LEVEL REV THREADS SIGNOFF_MODE PLATFORM_DIR BUILD_DIR RTL_FILES SDC_FILE

LOAD_SCRIPTS := flow/scripts/load.tcl $(SETTINGS)
TIMING_SCRIPTS := flow/scripts/timing_setup.tcl $(SDC_FILE)

SYNTH_INPUTS := $(RTL_FILES) flow/scripts/synth.tcl $(SETTINGS)
FLOORPLAN_INPUTS := $(BUILD_DIR)/1_synth.v flow/scripts/floorplan.tcl flow/scripts/macros_$(LEVEL).tcl flow/scripts/scan.tcl $(LOAD_SCRIPTS) $(SDC_FILE)
PDN_INPUTS := $(BUILD_DIR)/2_floorplan.odb flow/scripts/pdn.tcl $(LOAD_SCRIPTS)
GLOBAL_PLACE_INPUTS := $(BUILD_DIR)/2_pdn.odb flow/scripts/global_place.tcl flow/scripts/scan.tcl $(LOAD_SCRIPTS) $(TIMING_SCRIPTS)
PLACE_INPUTS := $(BUILD_DIR)/3_1_global_place.odb flow/scripts/place.tcl flow/scripts/reports.tcl $(LOAD_SCRIPTS) $(TIMING_SCRIPTS)
ABSTRACT_INPUTS := $(BUILD_DIR)/3_place.odb flow/scripts/abstract.tcl $(LOAD_SCRIPTS) $(SDC_FILE)

# The top reads each slice revision as its placed abstract
ifeq ($(LEVEL),sfs_top)
BLOCK_DIR := build/sfs_slice-$(REV)
BLOCK_VIEWS := $(BLOCK_DIR)/sfs_slice.lef $(BLOCK_DIR)/sfs_slice_SS.lib $(BLOCK_DIR)/sfs_slice_TT.lib $(BLOCK_DIR)/sfs_slice_FF.lib
SYNTH_INPUTS += $(BLOCK_VIEWS)
FLOORPLAN_INPUTS += $(BLOCK_VIEWS)
PDN_INPUTS += $(BLOCK_VIEWS)
GLOBAL_PLACE_INPUTS += $(BLOCK_VIEWS)
PLACE_INPUTS += $(BLOCK_VIEWS)

$(BLOCK_VIEWS): FORCE
	$(MAKE) abstract LEVEL=sfs_slice REV=$(REV) SDC_FILE=constraints/sfs_slice.sdc
endif

.PHONY: synth floorplan pdn global_place place abstract FORCE
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/2_pdn.odb
global_place: $(BUILD_DIR)/3_1_global_place.odb
place: $(BUILD_DIR)/3_place.odb
abstract: $(BUILD_DIR)/$(LEVEL).lef $(BUILD_DIR)/$(LEVEL)_SS.lib $(BUILD_DIR)/$(LEVEL)_TT.lib $(BUILD_DIR)/$(LEVEL)_FF.lib

# Rewrite a stage's stamp only when the hash of its inputs changes, so that
# stages rerun on content rather than on dates.
define update_stamp
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	@{ echo "$(LEVEL) $(REV) $(SIGNOFF_MODE)"; sha256sum $(1) | cut -d' ' -f1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

$(BUILD_DIR)/synth.stamp: $(SYNTH_INPUTS) FORCE
	$(call update_stamp,$(SYNTH_INPUTS))

$(BUILD_DIR)/floorplan.stamp: $(FLOORPLAN_INPUTS) FORCE
	$(call update_stamp,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/pdn.stamp: $(PDN_INPUTS) FORCE
	$(call update_stamp,$(PDN_INPUTS))

$(BUILD_DIR)/global_place.stamp: $(GLOBAL_PLACE_INPUTS) FORCE
	$(call update_stamp,$(GLOBAL_PLACE_INPUTS))

$(BUILD_DIR)/place.stamp: $(PLACE_INPUTS) FORCE
	$(call update_stamp,$(PLACE_INPUTS))

$(BUILD_DIR)/abstract.stamp: $(ABSTRACT_INPUTS) FORCE
	$(call update_stamp,$(ABSTRACT_INPUTS))

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.stamp
	$(YOSYS) -l $(BUILD_DIR)/logs/1_synth.log -c flow/scripts/synth.tcl > /dev/null
	mv $@.tmp $@
	@grep -A3 'Chip area' $(BUILD_DIR)/reports/synth_stat.txt

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/2_floorplan.log
	mv $@.tmp $@

$(BUILD_DIR)/2_pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(BUILD_DIR)/logs/2_pdn.log
	mv $@.tmp $@

$(BUILD_DIR)/3_1_global_place.odb: $(BUILD_DIR)/global_place.stamp
	$(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(BUILD_DIR)/logs/3_1_global_place.log
	mv $@.tmp $@

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/place.stamp
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(BUILD_DIR)/logs/3_place.log
	$(KLAYOUT) -rd layout_def=$(BUILD_DIR)/3_place.def -rd layout_png=$(BUILD_DIR)/reports/place.png \
	  -rd "layout_lefs=$(IMAGE_LEFS)" -r flow/scripts/layout_image.py
	mv $@.tmp $@

# Write each corner's timing view in its own session, since a session with
# several corners gives the fast view the slow clock-to-output.
$(BUILD_DIR)/$(LEVEL).lef $(BUILD_DIR)/$(LEVEL)_SS.lib &: $(BUILD_DIR)/abstract.stamp
	CORNER=SS $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_abstract_SS.log
	mv $(BUILD_DIR)/$(LEVEL).lef.tmp $(BUILD_DIR)/$(LEVEL).lef
	mv $(BUILD_DIR)/$(LEVEL)_SS.lib.tmp $(BUILD_DIR)/$(LEVEL)_SS.lib

$(BUILD_DIR)/$(LEVEL)_FF.lib: $(BUILD_DIR)/abstract.stamp
	CORNER=FF $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_abstract_FF.log
	mv $@.tmp $@

$(BUILD_DIR)/$(LEVEL)_TT.lib: $(BUILD_DIR)/abstract.stamp
	CORNER=TT $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_abstract_TT.log
	mv $@.tmp $@

# Continuous integration
include ci/ci.mk
