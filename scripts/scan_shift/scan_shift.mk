# Scan shift and four-state reset simulations

shift_build := $(if $(BUILD),$(BUILD),build)
SHIFT_DIR ?= $(shift_build)/shift
SHIFT_THREADS ?= 2
# Level of the scan shift run, lane_slice or peacock_bae
LEVEL ?= lane_slice
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp

# Newest database of a level, from its closing ECO back to placed, unless
# SHIFT_DB.LEVEL names one
shift_results = $(shift_build)/$(1)/results/asap7/$(1)/base
shift_database = $(or $(SHIFT_DB.$(1)),$(firstword $(wildcard $(shift_build)/$(1)/results/asap7/$(1)/eco_final/6_final.odb \
	$(shift_build)/$(1)/results/asap7/$(1)/eco_post/6_final.odb \
	$(shift_build)/$(1)/results/asap7/$(1)/eco_fix/6_final.odb \
	$(addprefix $(call shift_results,$(1))/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb))))

# Netlists: written from the newest database unless given
shift_netlist := $(if $(NETLIST),$(NETLIST),$(SHIFT_DIR)/$(LEVEL).v)
shift_slice_netlist := $(if $(SLICE_NETLIST),$(SLICE_NETLIST),$(SHIFT_DIR)/lane_slice.v)
shift_models := $(SHIFT_DIR)/cells/asap7_cells.v
shift_macro_models.lane_slice :=
shift_macro_models.peacock_bae := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
shift_design.lane_slice = $(1)
shift_design.peacock_bae = $(1) $(shift_slice_netlist)

# Write a level's netlist from its newest database
define shift_write_netlist
	@database="$(call shift_database,$(1))"; \
	if [ -z "$$database" ]; then \
	  echo "scan_shift: no placed or later database of $(1) under $(call shift_results,$(1))"; exit 1; \
	fi; \
	mkdir -p $(SHIFT_DIR); \
	echo "scan_shift: netlist of $(1) from $$database"; \
	SCAN_SHIFT_DB=$$database SCAN_SHIFT_NETLIST=$(2) \
	  openroad -exit -no_init -no_splash -threads $(SHIFT_THREADS) scripts/scan_shift/write_netlist.tcl
endef

# Generate, build and run the bench. Arguments: level, netlist files, work
# folder. Leaves the log in the work folder and fails unless it passes.
define shift_simulate
set -o pipefail; rm -rf $(3); mkdir -p $(3); \
tclsh scripts/scan_shift/generate.tcl $(1) $(3) "$(shift_models) $(shift_macro_models.$(1))" "$(2)" && \
echo "scan_shift: building the bench with Verilator in $(3)" && \
{ $(verilator_alone) --binary -j $(SHIFT_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    --x-initial unique --top-module scan_shift_tb -Mdir $(3)/obj \
    $(3)/scan_shift_config.sv scripts/scan_shift/scan_shift_tb.sv $(3)/scan_shift_dut.sv \
    $(shift_models) $(shift_macro_models.$(1)) $(2) > $(3)/build.log 2>&1 \
  || { tail -n 30 $(3)/build.log; echo "scan_shift: Verilator build failed"; false; }; } && \
$(3)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+1 2>&1 | tee $(3)/scan_shift.log && \
grep -q "^SCAN SHIFT PASS" $(3)/scan_shift.log
endef

$(shift_models): scripts/scan_shift/cell_models.tcl
	tclsh scripts/scan_shift/cell_models.tcl $@

.PHONY: scan-shift scan-shift-fault
scan-shift: $(shift_models)
ifeq ($(NETLIST),)
	$(call shift_write_netlist,$(LEVEL),$(shift_netlist))
endif
ifeq ($(LEVEL)$(SLICE_NETLIST),peacock_bae)
	$(call shift_write_netlist,lane_slice,$(shift_slice_netlist))
endif
	$(call shift_simulate,$(LEVEL),$(call shift_design.$(LEVEL),$(shift_netlist)),$(SHIFT_DIR)/$(LEVEL))

# Break two chains of a copy of the netlist; the bench must fail on both
scan-shift-fault: $(shift_models)
ifeq ($(NETLIST),)
	$(call shift_write_netlist,$(LEVEL),$(shift_netlist))
endif
ifeq ($(LEVEL)$(SLICE_NETLIST),peacock_bae)
	$(call shift_write_netlist,lane_slice,$(shift_slice_netlist))
endif
	mkdir -p $(SHIFT_DIR)/$(LEVEL)_fault
	tclsh scripts/scan_shift/break_chain.tcl $(LEVEL) "$(shift_models) $(shift_macro_models.$(LEVEL))" \
	  $(shift_netlist) $(SHIFT_DIR)/$(LEVEL)_fault.v $(SHIFT_DIR)/$(LEVEL)_fault.expect
	if ( $(call shift_simulate,$(LEVEL),$(call shift_design.$(LEVEL),$(SHIFT_DIR)/$(LEVEL)_fault.v),$(SHIFT_DIR)/$(LEVEL)_fault) ); then \
	  echo "SCAN SHIFT FAULT FAIL: the bench passed a netlist with broken chains"; exit 1; \
	fi
	while read -r expected; do \
	  if ! grep -q -- "$$expected" $(SHIFT_DIR)/$(LEVEL)_fault/scan_shift.log; then \
	    echo "SCAN SHIFT FAULT FAIL: no \"$$expected\" in the fault run's log"; exit 1; \
	  fi; \
	done < $(SHIFT_DIR)/$(LEVEL)_fault.expect
	@echo "SCAN SHIFT FAULT PASS: the bench failed on both broken chains, as it must"

# Four-state reset simulation of the top's RTL in Icarus
# FOUR_STATE_SOURCES names a folder that holds a patched copy of rtl/
FOUR_STATE_SOURCES ?=
four_state_rtl = $(foreach folder,common slice top,$(sort $(wildcard $(FOUR_STATE_SOURCES:%=%/)rtl/$(folder)/*.sv)))
four_state_models := tb/models/ICGx4_ASAP7_75t_L.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v

# Copy the RTL for Icarus into a work folder, compile and run. Arguments:
# work folder, then a command that may replace files in the list.
define four_state_simulate
set -o pipefail; rm -rf $(1); mkdir -p $(1); \
tclsh tb/four_state/icarus_rtl.tcl $(1) "$(four_state_models)" "$(four_state_rtl)" && \
$(2) \
echo "four_state: compiling with Icarus in $(1)" && \
$(IVERILOG) -g2012 -gsupported-assertions -o $(1)/four_state.vvp -s four_state_tb \
  $$(cat $(1)/files.txt) $(four_state_models) tb/four_state/four_state_tb.sv 2> $(1)/compile.log \
  || { cat $(1)/compile.log; false; } && \
$(VVP) -n $(1)/four_state.vvp 2>&1 | tee $(1)/four_state.log && \
grep -q "^FOUR STATE PASS" $(1)/four_state.log
endef

.PHONY: four-state four-state-fault
four-state:
	$(call four_state_simulate,$(SHIFT_DIR)/four_state, \
	  echo "four_state: proving the copies equal to the RTL with Yosys" && \
	  { yosys -q -s $(SHIFT_DIR)/four_state/equivalence.ys > $(SHIFT_DIR)/four_state/equivalence.log 2>&1 \
	    || { tail -n 20 $(SHIFT_DIR)/four_state/equivalence.log; echo "four_state: a copy differs from its RTL"; false; }; } &&)

# Leave out the reset of the top's release flag; the run must fail on it
four_state_fault_unit := rtl/top/align_ctrl.sv
four_state_fault_signal := release_set

four-state-fault:
	if ( $(call four_state_simulate,$(SHIFT_DIR)/four_state_fault, \
	  tclsh tb/four_state/drop_reset.tcl $(four_state_fault_unit) $(four_state_fault_signal) \
	    $(SHIFT_DIR)/four_state_fault/fault/$(notdir $(four_state_fault_unit)) && \
	  sed -i 's#^$(four_state_fault_unit)$$#$(SHIFT_DIR)/four_state_fault/fault/$(notdir $(four_state_fault_unit))#' \
	    $(SHIFT_DIR)/four_state_fault/files.txt && \
	  grep -q "^$(SHIFT_DIR)/four_state_fault/fault/" $(SHIFT_DIR)/four_state_fault/files.txt &&) ); then \
	  echo "FOUR STATE FAULT FAIL: the run passed without the reset of $(four_state_fault_signal)"; exit 1; \
	fi
	grep -q "^FOUR STATE FAIL" $(SHIFT_DIR)/four_state_fault/four_state.log
	if ! grep -q "FAIL u_align_ctrl.$(four_state_fault_signal) is unknown" $(SHIFT_DIR)/four_state_fault/four_state.log; then \
	  echo "FOUR STATE FAULT FAIL: the run did not name $(four_state_fault_signal)"; exit 1; \
	fi
	@echo "FOUR STATE FAULT PASS: the run failed without the reset of $(four_state_fault_signal), as it must"
