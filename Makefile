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
# Each level reads the RTL files that its design description lists, so that
# a change to the top's RTL leaves the slice's stages alone
RTL_FILES := $(shell jq -r '.files | join(" ")' designs/$(LEVEL)-$(REV).json)
# Set from the level, so that a nested make for the other level does not
# inherit the exported value
SDC_FILE := constraints/$(LEVEL).sdc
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
CTS_INPUTS := $(BUILD_DIR)/3_place.odb flow/scripts/cts.tcl flow/scripts/clock_procs.tcl flow/scripts/scan.tcl flow/scripts/reports.tcl \
  flow/scripts/route_edits.tcl flow/scripts/eco_paths.tcl flow/scripts/eco_port_ways.tcl $(LOAD_SCRIPTS) $(TIMING_SCRIPTS)
GLOBAL_ROUTE_INPUTS := $(BUILD_DIR)/4_cts.odb flow/scripts/global_route.tcl flow/scripts/reports.tcl $(LOAD_SCRIPTS) $(TIMING_SCRIPTS)
DETAIL_ROUTE_INPUTS := $(BUILD_DIR)/5_1_global_route.odb flow/scripts/detail_route.tcl flow/scripts/reports.tcl $(LOAD_SCRIPTS) $(TIMING_SCRIPTS)
ECO_SCRIPTS := flow/scripts/eco.tcl flow/scripts/eco_ports.tcl flow/scripts/eco_paths.tcl flow/scripts/eco_blocks.tcl flow/scripts/eco_port_ways.tcl flow/scripts/eco_drivers.tcl flow/scripts/clock_procs.tcl flow/scripts/scan.tcl flow/scripts/reports.tcl
ECO_INPUTS := $(BUILD_DIR)/5_2_route.odb $(ECO_SCRIPTS) $(LOAD_SCRIPTS) $(TIMING_SCRIPTS)
# Revision B's top runs ten rounds of the routed ECO, revision A's top nine,
# revision B's slice two and revision A's slice one (eco_rounds in their
# settings)
ECO_ROUNDS := $(if $(filter sfs_top,$(LEVEL)),$(if $(filter b,$(REV)),10,9),$(if $(filter b,$(REV)),2,1))
ROUTED_DB := $(word $(ECO_ROUNDS),5_3_eco.odb 5_4_eco.odb 5_5_eco.odb 5_6_eco.odb 5_7_eco.odb 5_8_eco.odb 5_9_eco.odb 5_10_eco.odb 5_11_eco.odb 5_12_eco.odb)
ECO2_INPUTS := $(BUILD_DIR)/5_3_eco.odb $(ECO_SCRIPTS) $(LOAD_SCRIPTS) $(TIMING_SCRIPTS)
ECO3_INPUTS := $(BUILD_DIR)/5_4_eco.odb $(ECO_SCRIPTS) $(LOAD_SCRIPTS) $(TIMING_SCRIPTS)
ECO4_INPUTS := $(BUILD_DIR)/5_5_eco.odb $(ECO_SCRIPTS) $(LOAD_SCRIPTS) $(TIMING_SCRIPTS)
ECO5_INPUTS := $(BUILD_DIR)/5_6_eco.odb $(ECO_SCRIPTS) $(LOAD_SCRIPTS) $(TIMING_SCRIPTS)
ECO6_INPUTS := $(BUILD_DIR)/5_7_eco.odb $(ECO_SCRIPTS) $(LOAD_SCRIPTS) $(TIMING_SCRIPTS)
ECO7_INPUTS := $(BUILD_DIR)/5_8_eco.odb $(ECO_SCRIPTS) $(LOAD_SCRIPTS) $(TIMING_SCRIPTS)
ECO8_INPUTS := $(BUILD_DIR)/5_9_eco.odb $(ECO_SCRIPTS) $(LOAD_SCRIPTS) $(TIMING_SCRIPTS)
ECO9_INPUTS := $(BUILD_DIR)/5_10_eco.odb $(ECO_SCRIPTS) $(LOAD_SCRIPTS) $(TIMING_SCRIPTS)
ECO10_INPUTS := $(BUILD_DIR)/5_11_eco.odb $(ECO_SCRIPTS) $(LOAD_SCRIPTS) $(TIMING_SCRIPTS)
FINISH_INPUTS := $(BUILD_DIR)/$(ROUTED_DB) flow/scripts/finish.tcl flow/scripts/reports.tcl $(LOAD_SCRIPTS) $(TIMING_SCRIPTS)
GDS_INPUTS := $(BUILD_DIR)/6_final.def flow/scripts/gds.py
# Block views come from the final layout, or from the placed database for
# the early checks in CI (ABSTRACT_SOURCE=place)
ABSTRACT_SOURCE ?= final
ifeq ($(ABSTRACT_SOURCE),place)
ABSTRACT_INPUTS := $(BUILD_DIR)/3_place.odb flow/scripts/abstract.tcl flow/scripts/view_checks.tcl $(LOAD_SCRIPTS) $(SDC_FILE)
else
ABSTRACT_INPUTS := $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef flow/scripts/abstract.tcl flow/scripts/view_checks.tcl $(LOAD_SCRIPTS) $(SDC_FILE)
endif
export ABSTRACT_SOURCE

# The top reads each slice revision as the abstract of its final layout
ifeq ($(LEVEL),sfs_top)
BLOCK_DIR := build/sfs_slice-$(REV)
BLOCK_LEF := $(BLOCK_DIR)/sfs_slice.lef
BLOCK_VIEWS := $(BLOCK_DIR)/sfs_slice.lef $(BLOCK_DIR)/sfs_slice_SS.lib $(BLOCK_DIR)/sfs_slice_TT.lib $(BLOCK_DIR)/sfs_slice_FF.lib
# The slices' mean register latency at SS, which the top's last ECO round
# aligns its own registers with
BLOCK_LATENCY := $(BLOCK_DIR)/sfs_slice_SS.latency
SYNTH_INPUTS += $(BLOCK_VIEWS)
FLOORPLAN_INPUTS += $(BLOCK_VIEWS)
PDN_INPUTS += $(BLOCK_VIEWS)
GLOBAL_PLACE_INPUTS += $(BLOCK_VIEWS)
PLACE_INPUTS += $(BLOCK_VIEWS)
CTS_INPUTS += $(BLOCK_VIEWS)
GLOBAL_ROUTE_INPUTS += $(BLOCK_VIEWS)
DETAIL_ROUTE_INPUTS += $(BLOCK_VIEWS)
ECO_INPUTS += $(BLOCK_VIEWS)
ECO2_INPUTS += $(BLOCK_VIEWS)
ECO3_INPUTS += $(BLOCK_VIEWS)
ECO4_INPUTS += $(BLOCK_VIEWS) $(BLOCK_LATENCY)
ECO5_INPUTS += $(BLOCK_VIEWS) $(BLOCK_LATENCY)
ECO6_INPUTS += $(BLOCK_VIEWS) $(BLOCK_LATENCY)
ECO7_INPUTS += $(BLOCK_VIEWS) $(BLOCK_LATENCY)
ECO8_INPUTS += $(BLOCK_VIEWS) $(BLOCK_LATENCY)
ECO9_INPUTS += $(BLOCK_VIEWS) $(BLOCK_LATENCY)
ECO10_INPUTS += $(BLOCK_VIEWS) $(BLOCK_LATENCY)
FINISH_INPUTS += $(BLOCK_VIEWS)
GDS_INPUTS += $(BLOCK_DIR)/6_final.gds $(BLOCK_LEF)
BLOCK_GDS := $(BLOCK_DIR)/6_final.gds

# Set BLOCK_VIEWS_FIXED=1 to use the slice views as they stand
BLOCK_MAKE := $(MAKE) LEVEL=sfs_slice REV=$(REV) SDC_FILE=constraints/sfs_slice.sdc BUILD_DIR=$(BLOCK_DIR) \
  RTL_FILES="$(shell jq -r '.files | join(" ")' designs/sfs_slice-$(REV).json)"

$(BLOCK_VIEWS) $(BLOCK_LATENCY): FORCE
	$(if $(BLOCK_VIEWS_FIXED),@true,$(BLOCK_MAKE) abstract)

$(BLOCK_GDS): FORCE
	$(if $(BLOCK_VIEWS_FIXED),@true,$(BLOCK_MAKE) gds)
endif

.PHONY: synth floorplan pdn global_place place place_image cts global_route detail_route eco eco2 eco3 eco4 eco5 eco6 eco7 eco8 eco9 eco10 finish final_image gds abstract FORCE
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/2_pdn.odb
global_place: $(BUILD_DIR)/3_1_global_place.odb
place: $(BUILD_DIR)/3_place.odb
place_image: $(BUILD_DIR)/reports/place.png
cts: $(BUILD_DIR)/4_cts.odb
global_route: $(BUILD_DIR)/5_1_global_route.odb
detail_route: $(BUILD_DIR)/5_2_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
eco2: $(BUILD_DIR)/5_4_eco.odb
eco3: $(BUILD_DIR)/5_5_eco.odb
eco4: $(BUILD_DIR)/5_6_eco.odb
eco5: $(BUILD_DIR)/5_7_eco.odb
eco6: $(BUILD_DIR)/5_8_eco.odb
eco7: $(BUILD_DIR)/5_9_eco.odb
eco8: $(BUILD_DIR)/5_10_eco.odb
eco9: $(BUILD_DIR)/5_11_eco.odb
eco10: $(BUILD_DIR)/5_12_eco.odb
finish: $(BUILD_DIR)/6_final.odb
final_image: $(BUILD_DIR)/reports/final.png
gds: $(BUILD_DIR)/6_final.gds
abstract: $(BUILD_DIR)/$(LEVEL).lef $(BUILD_DIR)/$(LEVEL)_SS.lib $(BUILD_DIR)/$(LEVEL)_TT.lib $(BUILD_DIR)/$(LEVEL)_FF.lib

# ECO=0 passes the routed database through unrepaired, and CTS_REPAIR=0 and
# GR_REPAIR=0 leave out the timing repair after the clock tree and after
# global routing. Each switch is written into the stamps of the stages that
# it changes.
ECO ?= 1
GR_REPAIR ?= 1
CTS_REPAIR ?= 1
export GR_REPAIR CTS_REPAIR

# Rewrite a stage's stamp only when the hash of its inputs, or a switch that
# the stage reads (second argument), changes, so that stages rerun on
# content and settings rather than on dates.
define update_stamp
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	@{ echo "$(LEVEL) $(REV) $(SIGNOFF_MODE)$(if $(2), $(2))"; sha256sum $(1) | cut -d' ' -f1; } > $@.new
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

$(BUILD_DIR)/cts.stamp: $(CTS_INPUTS) FORCE
	$(call update_stamp,$(CTS_INPUTS),CTS_REPAIR=$(CTS_REPAIR))

$(BUILD_DIR)/global_route.stamp: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call update_stamp,$(GLOBAL_ROUTE_INPUTS),GR_REPAIR=$(GR_REPAIR))

$(BUILD_DIR)/detail_route.stamp: $(DETAIL_ROUTE_INPUTS) FORCE
	$(call update_stamp,$(DETAIL_ROUTE_INPUTS))

$(BUILD_DIR)/eco.stamp: $(ECO_INPUTS) FORCE
	$(call update_stamp,$(ECO_INPUTS),ECO=$(ECO))

$(BUILD_DIR)/eco2.stamp: $(ECO2_INPUTS) FORCE
	$(call update_stamp,$(ECO2_INPUTS),ECO=$(ECO))

$(BUILD_DIR)/eco3.stamp: $(ECO3_INPUTS) FORCE
	$(call update_stamp,$(ECO3_INPUTS),ECO=$(ECO))

$(BUILD_DIR)/eco4.stamp: $(ECO4_INPUTS) FORCE
	$(call update_stamp,$(ECO4_INPUTS),ECO=$(ECO))

$(BUILD_DIR)/eco5.stamp: $(ECO5_INPUTS) FORCE
	$(call update_stamp,$(ECO5_INPUTS),ECO=$(ECO))

$(BUILD_DIR)/eco6.stamp: $(ECO6_INPUTS) FORCE
	$(call update_stamp,$(ECO6_INPUTS),ECO=$(ECO))

$(BUILD_DIR)/eco7.stamp: $(ECO7_INPUTS) FORCE
	$(call update_stamp,$(ECO7_INPUTS),ECO=$(ECO))

$(BUILD_DIR)/eco8.stamp: $(ECO8_INPUTS) FORCE
	$(call update_stamp,$(ECO8_INPUTS),ECO=$(ECO))

$(BUILD_DIR)/eco9.stamp: $(ECO9_INPUTS) FORCE
	$(call update_stamp,$(ECO9_INPUTS),ECO=$(ECO))

$(BUILD_DIR)/eco10.stamp: $(ECO10_INPUTS) FORCE
	$(call update_stamp,$(ECO10_INPUTS),ECO=$(ECO))

$(BUILD_DIR)/finish.stamp: $(FINISH_INPUTS) FORCE
	$(call update_stamp,$(FINISH_INPUTS))

$(BUILD_DIR)/gds.stamp: $(GDS_INPUTS) FORCE
	$(call update_stamp,$(GDS_INPUTS))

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
	mv $@.tmp $@

# Pictures of the placed and the final layout, stamped apart from the stages
# so that a change of the drawing redraws them alone
PLACE_IMAGE_INPUTS := $(BUILD_DIR)/3_place.def flow/scripts/layout_image.py
FINAL_IMAGE_INPUTS := $(BUILD_DIR)/6_final.def flow/scripts/layout_image.py

$(BUILD_DIR)/3_place.def: $(BUILD_DIR)/3_place.odb

$(BUILD_DIR)/place_image.stamp: $(PLACE_IMAGE_INPUTS) FORCE
	$(call update_stamp,$(PLACE_IMAGE_INPUTS))

$(BUILD_DIR)/final_image.stamp: $(FINAL_IMAGE_INPUTS) FORCE
	$(call update_stamp,$(FINAL_IMAGE_INPUTS))

$(BUILD_DIR)/reports/place.png: $(BUILD_DIR)/place_image.stamp
	$(KLAYOUT) -rd layout_def=$(BUILD_DIR)/3_place.def -rd layout_png=$@ \
	  -rd "layout_lefs=$(IMAGE_LEFS) $(BLOCK_LEF)" -r flow/scripts/layout_image.py

$(BUILD_DIR)/reports/final.png: $(BUILD_DIR)/final_image.stamp
	$(KLAYOUT) -rd layout_def=$(BUILD_DIR)/6_final.def -rd layout_png=$@ \
	  -rd "layout_lefs=$(IMAGE_LEFS) $(BLOCK_LEF)" -r flow/scripts/layout_image.py

# Clock tree to final views, repaired for setup at SS and hold at FF
ROUTE_CORNERS := SS FF

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.stamp
	CORNERS="$(ROUTE_CORNERS)" $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_cts.log
	mv $@.tmp $@

$(BUILD_DIR)/5_1_global_route.odb: $(BUILD_DIR)/global_route.stamp
	CORNERS="$(ROUTE_CORNERS)" $(OPENROAD) flow/scripts/global_route.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_1_global_route.log
	mv $@.tmp $@

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/detail_route.stamp
	CORNERS="$(ROUTE_CORNERS)" $(OPENROAD) flow/scripts/detail_route.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_2_route.log && \
	  mv $@.tmp $@

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/eco.stamp
ifeq ($(ECO),0)
	@echo "eco: skipped (ECO=0), the routed database stands" | tee $(BUILD_DIR)/logs/5_3_eco.log
	cp $(BUILD_DIR)/5_2_route.odb $@
else
	CORNERS="$(ROUTE_CORNERS)" $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_3_eco.log && \
	  mv $@.tmp $@
endif

# The later rounds of the routed ECO, each on the last one's database
define eco_round
$(BUILD_DIR)/5_$(2)_eco.odb: $(BUILD_DIR)/eco$(1).stamp
ifeq ($(ECO),0)
	@echo "eco: skipped (ECO=0), the routed database stands" | tee $(BUILD_DIR)/logs/5_$(2)_eco.log
	cp $(BUILD_DIR)/5_$(3)_eco.odb $$@
else
	ECO_ROUND=$(1) CORNERS="$(ROUTE_CORNERS)" $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_$(2)_eco.log && \
	  mv $$@.tmp $$@
endif
endef
$(eval $(call eco_round,2,4,3))
$(eval $(call eco_round,3,5,4))
$(eval $(call eco_round,4,6,5))
$(eval $(call eco_round,5,7,6))
$(eval $(call eco_round,6,8,7))
$(eval $(call eco_round,7,9,8))
$(eval $(call eco_round,8,10,9))
$(eval $(call eco_round,9,11,10))
$(eval $(call eco_round,10,12,11))

$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v $(BUILD_DIR)/6_final.spef &: $(BUILD_DIR)/finish.stamp
	CORNERS="$(ROUTE_CORNERS)" ROUTED_DB=$(ROUTED_DB) $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(BUILD_DIR)/logs/6_finish.log && \
	  mv $(BUILD_DIR)/6_final.odb.tmp $(BUILD_DIR)/6_final.odb

GDS_LEFS := $(IMAGE_LEFS) $(BLOCK_LEF)
CELL_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/gds.stamp
	$(KLAYOUT) -rd design=$(LEVEL) -rd def_file=$(BUILD_DIR)/6_final.def -rd gds_file_out=$@.tmp \
	  -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd "lefs=$(GDS_LEFS)" \
	  -rd "gds_inputs=$(CELL_GDS) $(BLOCK_GDS)" -r flow/scripts/gds.py 2>&1 | tee $(BUILD_DIR)/logs/6_gds.log
	mv $@.tmp $@

# Write each corner's timing view in its own session, since a session with
# several corners gives the fast view the slow clock-to-output.
# Each session also records its corner's mean register latency
# (LEVEL_CORNER.latency).
$(BUILD_DIR)/$(LEVEL).lef $(BUILD_DIR)/$(LEVEL)_SS.lib $(BUILD_DIR)/$(LEVEL)_SS.latency &: $(BUILD_DIR)/abstract.stamp
	CORNER=SS $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_abstract_SS.log
	mv $(BUILD_DIR)/$(LEVEL).lef.tmp $(BUILD_DIR)/$(LEVEL).lef
	mv $(BUILD_DIR)/$(LEVEL)_SS.lib.tmp $(BUILD_DIR)/$(LEVEL)_SS.lib
	mv $(BUILD_DIR)/$(LEVEL)_SS.latency.tmp $(BUILD_DIR)/$(LEVEL)_SS.latency

$(BUILD_DIR)/$(LEVEL)_FF.lib: $(BUILD_DIR)/abstract.stamp
	CORNER=FF $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_abstract_FF.log
	mv $@.tmp $@
	mv $(BUILD_DIR)/$(LEVEL)_FF.latency.tmp $(BUILD_DIR)/$(LEVEL)_FF.latency

$(BUILD_DIR)/$(LEVEL)_TT.lib: $(BUILD_DIR)/abstract.stamp
	CORNER=TT $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_abstract_TT.log
	mv $@.tmp $@
	mv $(BUILD_DIR)/$(LEVEL)_TT.latency.tmp $(BUILD_DIR)/$(LEVEL)_TT.latency

# Own checks and continuous integration
include scripts/checks.mk
include ci/ci.mk
include tb/gate/gate.mk

# Hand-off views of one level
HANDOFF_DIR := build/handoff/$(LEVEL)-$(REV)
.PHONY: handoff
handoff: $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/reports/place.png $(BUILD_DIR)/reports/final.png abstract
	@mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(BUILD_DIR)/$(LEVEL).lef $(HANDOFF_DIR)/$(LEVEL).lef
	for corner in SS TT FF; do cp $(BUILD_DIR)/$(LEVEL)_$$corner.lib $(HANDOFF_DIR)/; done
	cp $(BUILD_DIR)/6_final.v $(HANDOFF_DIR)/$(LEVEL).v
	cp $(BUILD_DIR)/6_final.spef $(HANDOFF_DIR)/$(LEVEL).spef
	cp $(SDC_FILE) $(HANDOFF_DIR)/$(LEVEL).sdc
	@echo "handoff: views of $(LEVEL)-$(REV) in $(HANDOFF_DIR)"

# Full sign-off of both revisions, from a clean checkout
# The two slices are built side by side, then the two tops. Each level's
# sign-off starts as soon as the level is built, and a revision's own checks
# follow both of its sign-offs. A step whose build failed is not run, the
# others go on, and the target fails at the end with a list of what failed.
SIGNOFF_OUT := build/signoff
SIGNOFF_THREADS ?= 3
TOP_THREADS ?= $(THREADS)
SIGNOFF_REVISIONS := a b
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed.txt
SIGNOFF_STEPS := $(foreach rev,$(SIGNOFF_REVISIONS),slice-$(rev) slice-$(rev)-signoff top-$(rev) top-$(rev)-signoff checks-$(rev))

# Serialize the tops' route-heavy sessions
# A top's detailed route, each ECO round (each routes again) and its finish
# peak at 22 to 28 GB, so two of them at once would overrun the machine's
# 48 GB. Each takes this lock, through the shell of its recipe, because the
# ECO rounds' recipes hold the OpenROAD command already expanded. The shell
# takes the lock once for each recipe line, so each locked recipe is one
# line, and a route and the move of its database run under one lock. A top's
# sign-off takes it too: two tops' sign-offs in their drc step beside a
# top's detailed route once ran out of memory.
TOP_ROUTE_LOCK ?= build/top-route.lock
TOP_ROUTE_OUTPUTS := 5_2_route.odb $(foreach round,3 4 5 6 7 8 9 10 11 12,5_$(round)_eco.odb) \
  6_final.odb 6_final.def 6_final.v 6_final.spef
ifeq ($(LEVEL),sfs_top)
$(addprefix $(BUILD_DIR)/,$(TOP_ROUTE_OUTPUTS)): private SHELL := flock
$(addprefix $(BUILD_DIR)/,$(TOP_ROUTE_OUTPUTS)): private .SHELLFLAGS := --verbose $(TOP_ROUTE_LOCK) /bin/bash -o pipefail -c
endif

# Run one step into its own log once the builds that it needs (second
# argument) have passed, and record a failure without stopping the others
define signoff_step
	@for need in $(2); do \
	  if [ ! -e $(SIGNOFF_OUT)/$$need.passed ]; then \
	    echo "$(1): not run, since $$need failed" | tee -a $(SIGNOFF_FAILED); exit 0; \
	  fi; \
	done; \
	echo "signoff: $(1) started at $$(date +%T), log in $(SIGNOFF_OUT)/$(1).log"; \
	if $(3) > $(SIGNOFF_OUT)/$(1).log 2>&1; then \
	  touch $(SIGNOFF_OUT)/$(1).passed; echo "signoff: $(1) passed at $$(date +%T)"; \
	else \
	  echo "$(1): failed at $$(date +%T), log in $(SIGNOFF_OUT)/$(1).log" | tee -a $(SIGNOFF_FAILED); \
	fi; \
	{ grep '^SIGNOFF ' $(SIGNOFF_OUT)/$(1).log || tail -n 1 $(SIGNOFF_OUT)/$(1).log; } | tail -n 1
endef

.PHONY: signoff signoff-slice signoff-top $(addprefix signoff-step-,$(SIGNOFF_STEPS))
signoff:
	@command -v flock > /dev/null || { echo "signoff: FAIL, flock (util-linux) is not installed"; exit 1; }
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_FAILED) $(SIGNOFF_OUT)/*.passed
	@$(MAKE) --no-print-directory -j $(words $(SIGNOFF_STEPS)) $(addprefix signoff-step-checks-,$(SIGNOFF_REVISIONS))
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: FAIL"; sed 's/^/  /' $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: both revisions built, signed off and checked at both levels"

# Build the slices, then the tops once both slices are built
$(addprefix signoff-step-slice-,$(SIGNOFF_REVISIONS)): signoff-step-slice-%:
	$(call signoff_step,slice-$*,,$(MAKE) -j1 handoff LEVEL=sfs_slice REV=$* THREADS=$(THREADS))

$(addprefix signoff-step-top-,$(SIGNOFF_REVISIONS)): signoff-step-top-%: $(addprefix signoff-step-slice-,$(SIGNOFF_REVISIONS))
	$(call signoff_step,top-$*,slice-$*,$(MAKE) -j1 handoff LEVEL=sfs_top REV=$* THREADS=$(TOP_THREADS))

# Sign off each level as soon as it is built
$(foreach rev,$(SIGNOFF_REVISIONS),signoff-step-slice-$(rev)-signoff): signoff-step-slice-%-signoff: signoff-step-slice-%
	$(call signoff_step,slice-$*-signoff,slice-$*,signoff run signoff/sfs_slice.toml -D rev=$* --record \
	  --out $(SIGNOFF_OUT)/sfs_slice-$* -j $(SIGNOFF_THREADS))

$(foreach rev,$(SIGNOFF_REVISIONS),signoff-step-top-$(rev)-signoff): signoff-step-top-%-signoff: signoff-step-top-%
	$(call signoff_step,top-$*-signoff,top-$*,flock $(TOP_ROUTE_LOCK) signoff run signoff/sfs_top.toml -D rev=$* \
	  --record --out $(SIGNOFF_OUT)/sfs_top-$* -j $(SIGNOFF_THREADS))

# Run a revision's own checks after both of its sign-offs
$(addprefix signoff-step-checks-,$(SIGNOFF_REVISIONS)): signoff-step-checks-%: signoff-step-slice-%-signoff signoff-step-top-%-signoff
	$(call signoff_step,checks-$*,slice-$* top-$*,$(MAKE) -j1 -k own-checks REV=$* THREADS=$(THREADS))

# Own checks of what the sign-off command does not measure
OWN_CHECKS := scan-slice reset-slice scan-top reset-top targets-slice targets-top flat clocks ir views
.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS))
own-checks: $(addprefix own-,$(OWN_CHECKS))
own-scan-slice:
	$(MAKE) scan-shift-sim LEVEL=sfs_slice REV=$(REV)
own-reset-slice:
	$(MAKE) four-state-sim LEVEL=sfs_slice REV=$(REV)
own-scan-top:
	$(MAKE) scan-shift-sim LEVEL=sfs_top REV=$(REV)
own-reset-top:
	$(MAKE) four-state-sim LEVEL=sfs_top REV=$(REV)
own-targets-slice:
	$(MAKE) targets LEVEL=sfs_slice REV=$(REV)
own-targets-top:
	$(MAKE) targets LEVEL=sfs_top REV=$(REV)
own-flat:
	$(MAKE) flat-timing REV=$(REV)
own-clocks:
	$(MAKE) clock-report REV=$(REV)
own-ir:
	$(MAKE) ir-split REV=$(REV)
own-views:
	$(MAKE) view-margin REV=$(REV)

# One level of one revision: make signoff-slice REV=b
signoff-slice:
	$(MAKE) handoff LEVEL=sfs_slice REV=$(REV) THREADS=$(THREADS)
	signoff run signoff/sfs_slice.toml -D rev=$(REV) --record --out $(SIGNOFF_OUT)/sfs_slice-$(REV) -j $(SIGNOFF_THREADS)

# The top of one revision after its slice, then the revision's own checks
signoff-top: signoff-slice
	$(MAKE) handoff LEVEL=sfs_top REV=$(REV) THREADS=$(TOP_THREADS)
	status=0; \
	flock $(TOP_ROUTE_LOCK) signoff run signoff/sfs_top.toml -D rev=$(REV) --record \
	  --out $(SIGNOFF_OUT)/sfs_top-$(REV) -j $(SIGNOFF_THREADS) || status=1; \
	$(MAKE) -k own-checks REV=$(REV) THREADS=$(THREADS) || { status=1; echo "signoff-top: an own check of revision $(REV) failed"; }; \
	exit $$status
