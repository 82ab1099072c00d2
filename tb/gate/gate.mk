# Gate-level checks

LEVEL ?= sfs_slice
REV ?= a
NETLIST ?= build/$(LEVEL)-$(REV)/6_final.v
SLICE_NETLIST ?= build/sfs_slice-$(REV)/6_final.v
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
IVERILOG ?= iverilog
VVP ?= vvp
GATE_DIR := build/gate/$(LEVEL)-$(REV)
GATE_MODELS := $(GATE_DIR)/models

# The top instantiates the hardened slice, so it also reads the slice's netlist
ifeq ($(LEVEL),sfs_top)
GATE_NETLISTS := $(SLICE_NETLIST) $(NETLIST)
GATE_CHAINS := 16
GATE_BENCH := top
GATE_MACROS := $(GATE_MODELS)/fakeram_256x128.v $(GATE_MODELS)/fakeram7_256x256.v
else ifeq ($(LEVEL),sfs_slice)
GATE_NETLISTS := $(NETLIST)
GATE_CHAINS := 3
GATE_BENCH := slice
GATE_MACROS := $(GATE_MODELS)/fakeram_256x128.v
endif

GATE_SOURCES := tb/gate/icg_model.v $(GATE_MODELS)/cells.v $(GATE_MACROS) $(GATE_NETLISTS)

.PHONY: gate-models gate-netlists scan-shift-sim four-state-sim

# Let a failing tool fail its pipe into tee
gate-models gate-netlists scan-shift-sim four-state-sim: SHELL := /bin/bash
gate-models gate-netlists scan-shift-sim four-state-sim: .SHELLFLAGS := -o pipefail -c

# Check the level and its netlists
gate-netlists:
	@test -n "$(GATE_BENCH)" || { echo "gate: FAIL, LEVEL must be sfs_slice or sfs_top, not '$(LEVEL)'"; exit 1; }
	@for netlist in $(GATE_NETLISTS); do \
	  test -s $$netlist || { echo "gate: FAIL, netlist $$netlist is missing"; exit 1; }; \
	  echo "gate: netlist $$netlist"; \
	done

# Write the cell and SRAM models
gate-models: gate-netlists
	@echo "gate: cell models for $(LEVEL)-$(REV)"
	@mkdir -p $(GATE_MODELS)
	PLATFORM_DIR=$(PLATFORM_DIR) MODEL_DIR=$(GATE_MODELS) $(YOSYS) -q -l $(GATE_DIR)/cell_models.log -c tb/gate/cell_models.tcl

# Trace every chain, then shift a pattern through all of them
scan-shift-sim: gate-models
	@echo "gate: scan chain trace, $(LEVEL)-$(REV)"
	@rm -f $(GATE_DIR)/scan_chains.rpt $(GATE_DIR)/scan_chains.hex $(GATE_DIR)/scan_shift.log
	PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(LEVEL) CHAINS=$(GATE_CHAINS) NETLISTS="$(GATE_NETLISTS)" \
	  CHAIN_REPORT=$(GATE_DIR)/scan_chains.rpt CHAIN_FILE=$(GATE_DIR)/scan_chains.hex \
	  $(OPENROAD) tb/gate/scan_chains.tcl 2>&1 | tee $(GATE_DIR)/scan_chains.log | grep -v '^\[WARNING ORD-2011\]'
	@echo "gate: scan shift simulation, $(LEVEL)-$(REV)"
	$(IVERILOG) -g2012 -o $(GATE_DIR)/scan_shift.vvp -s $(GATE_BENCH)_scan_tb \
	  tb/gate/$(GATE_BENCH)_scan_tb.sv tb/gate/scan_shift_checker.sv $(GATE_SOURCES)
	$(VVP) -n $(GATE_DIR)/scan_shift.vvp +chains=$(GATE_DIR)/scan_chains.hex 2>&1 \
	  | tee $(GATE_DIR)/scan_shift.log | grep --line-buffered -v 'warning: ce_in'
	@grep -q '^scan-shift: PASS' $(GATE_DIR)/scan_shift.log || { echo "gate: FAIL, no PASS line in $(GATE_DIR)/scan_shift.log"; exit 1; }

# Reset with X in every register, then run idle
four-state-sim: gate-models
	@echo "gate: four-state reset simulation, $(LEVEL)-$(REV)"
	@rm -f $(GATE_DIR)/four_state.log
	$(IVERILOG) -g2012 -o $(GATE_DIR)/four_state.vvp -s $(GATE_BENCH)_reset_tb \
	  tb/gate/$(GATE_BENCH)_reset_tb.sv $(GATE_SOURCES)
	$(VVP) -n $(GATE_DIR)/four_state.vvp 2>&1 | tee $(GATE_DIR)/four_state.log | grep --line-buffered -v 'warning: ce_in'
	@grep -q '^four-state: PASS' $(GATE_DIR)/four_state.log || { echo "gate: FAIL, no PASS line in $(GATE_DIR)/four_state.log"; exit 1; }
