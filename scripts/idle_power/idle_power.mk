# Idle power against the sustained workload

idle_build := $(if $(BUILD),$(BUILD),build)
IDLE_POWER_DIR ?= $(idle_build)/idle_power
IDLE_POWER_THREADS ?= 4
LEVEL ?= lane_slice
VERILATOR ?= verilator
FLOW_HOME ?= /opt/orfs/flow

# The slice's final database is its base run's; the top's is its last ECO
# round's. IDLE_VARIANT.LEVEL names another flow variant.
IDLE_VARIANT.lane_slice ?= base
IDLE_VARIANT.peacock_bae ?= eco_final
idle_results = $(idle_build)/$(1)/results/asap7/$(1)/$(IDLE_VARIANT.$(1))
idle_models := $(IDLE_POWER_DIR)/cells/asap7_cells.v
idle_work := $(IDLE_POWER_DIR)/$(LEVEL)
idle_common_files := tb/bench_pkg.sv scripts/idle_power/idle_power_pkg.sv scripts/idle_power/lane_source.sv

# Bench, netlists and activity window of each level. The slice's window
# starts after alignment and the CIC's settling and lasts until its beam's
# channel 37 packet is detected. The top's lanes start 928 lines into the
# case, so that its window holds the channel 37 detection, the combiner at
# work on it, the channel 38 detection and one logger capture.
idle_bench.lane_slice := idle_power_tb
idle_bench.peacock_bae := idle_power_top_tb
idle_netlists.lane_slice := $(call idle_results,lane_slice)/6_final.v
idle_netlists.peacock_bae := $(call idle_results,peacock_bae)/6_final.v $(call idle_results,lane_slice)/6_final.v \
	tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
idle_plusargs.lane_slice := +window_start_ns=4000 +window_end_ns=46000
idle_plusargs.peacock_bae := +window_start_ns=46000 +window_end_ns=86000 +line_offset=928
idle_bench := $(idle_bench.$(LEVEL))
idle_netlists := $(idle_netlists.$(LEVEL))
idle_window = $(patsubst +window_start_ns=%,%,$(filter +window_start_ns=%,$(idle_plusargs.$(LEVEL)))) \
	$(patsubst +window_end_ns=%,%,$(filter +window_end_ns=%,$(idle_plusargs.$(LEVEL))))

# Power of the slice from its routed database in OpenROAD, and of the top
# from its netlist with the slice netlist and the slice's own SPEF in every
# slice instance, in sta
idle_power_tool.lane_slice := openroad -exit -no_init -no_splash -threads $(IDLE_POWER_THREADS)
idle_power_tool.peacock_bae := sta -no_init -no_splash -exit -threads $(IDLE_POWER_THREADS)
idle_power_inputs.lane_slice := IDLE_POWER_DATABASE=$(call idle_results,lane_slice)/6_final.odb
idle_power_inputs.peacock_bae := IDLE_POWER_NETLIST=$(call idle_results,peacock_bae)/6_final.v \
	IDLE_POWER_SLICE_NETLIST=$(call idle_results,lane_slice)/6_final.v \
	IDLE_POWER_SLICE_SPEF=$(call idle_results,lane_slice)/6_final.spef

$(idle_models): scripts/scan_shift/cell_models.tcl
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/scan_shift/cell_models.tcl $@

# Both levels need their final routed databases: the slice's base run and,
# for the top, its last ECO round (a clean build has no routed base run of
# the top)
define idle_power_level
	@if [ -z "$(idle_bench)" ]; then echo "FAIL cannot run: LEVEL is lane_slice or peacock_bae, not $(LEVEL)"; exit 1; fi
	@for database in $(call idle_results,lane_slice)/6_final.odb $(call idle_results,$(LEVEL))/6_final.odb; do \
	  if [ ! -f $$database ]; then \
	    echo "FAIL cannot run: no routed database $$database"; exit 1; \
	  fi; \
	done
endef

# Build the bench on the level's final netlists unless its inputs are unchanged
define idle_power_build
	@mkdir -p $(idle_work); \
	inputs="$(idle_common_files) scripts/idle_power/$(idle_bench).sv $(idle_models) $(idle_netlists)"; \
	for file in $$inputs; do \
	  if [ ! -f $$file ]; then echo "FAIL cannot run: no file $$file"; exit 1; fi; \
	done; \
	digest=$$(cat $$inputs | sha256sum | cut -d' ' -f1); \
	if [ -x $(idle_work)/obj/V$(idle_bench) ] && [ "$$(cat $(idle_work)/build.digest 2>/dev/null)" = "$$digest" ]; then \
	  echo "idle_power: bench on $(idle_netlists) is up to date"; \
	else \
	  echo "idle_power: building the bench on $(idle_netlists) with Verilator"; \
	  rm -rf $(idle_work)/build.digest $(idle_work)/obj; \
	  $(verilator_alone) --binary --trace-saif --trace-underscore -j $(IDLE_POWER_THREADS) \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-initial unique \
	    --top-module $(idle_bench) -Mdir $(idle_work)/obj \
	    $(idle_common_files) scripts/idle_power/$(idle_bench).sv $(idle_models) $(idle_netlists) \
	    > $(idle_work)/build.log 2>&1 \
	    || { tail -n 30 $(idle_work)/build.log; echo "FAIL cannot run: Verilator build failed"; exit 1; }; \
	  echo $$digest > $(idle_work)/build.digest; \
	fi
endef

# Simulate one stimulus, cut its SAIF to the window and compute its power at
# TT with the routed parasitics. Arguments: run name, plusargs.
define idle_power_run
	@set -eo pipefail; \
	run=$(idle_work)/$(1); \
	rm -rf $$run; mkdir -p $$run; \
	echo "idle_power: simulating $(1) ($(2))"; \
	$(idle_work)/obj/V$(idle_bench) $(2) $(idle_plusargs.$(LEVEL)) +saif=$$run/raw.saif \
	  +verilator+rand+reset+2 +verilator+seed+1 2>&1 | tee $$run/simulation.log; \
	grep -q "^IDLE POWER STIMULUS PASS" $$run/simulation.log \
	  || { echo "FAIL cannot run: the $(1) stimulus did not reach its state"; exit 1; }; \
	tclsh scripts/idle_power/saif_window.tcl $$run/raw.saif $$run/window.saif $(idle_window); \
	rm -f $$run/raw.saif; \
	IDLE_POWER_LABEL=$(1) $(idle_power_inputs.$(LEVEL)) \
	IDLE_POWER_SPEF=$(call idle_results,$(LEVEL))/6_final.spef IDLE_POWER_SDC=constraints/$(LEVEL).func.sdc \
	IDLE_POWER_CONFIG=flow/$(LEVEL)/config.mk IDLE_POWER_SAIF=$$run/window.saif \
	IDLE_POWER_SCOPE=$(idle_bench)/dut IDLE_POWER_FIGURES=$$run/power.figures FLOW_HOME=$(FLOW_HOME) \
	  $(idle_power_tool.$(LEVEL)) scripts/idle_power/power.tcl 2>&1 \
	  | grep -v "^\[WARNING STA-1212\]" | tee $$run/power.log; \
	grep -q "passed$$" $$run/power.log || exit 1
endef

.PHONY: idle-power idle-power-fault
idle-power: $(idle_models)
	$(idle_power_level)
	$(idle_power_build)
	$(call idle_power_run,idle,+stimulus=idle)
	$(call idle_power_run,workload,+stimulus=workload)
	tclsh scripts/idle_power/compare.tcl $(LEVEL) $(idle_work)/idle/power.figures $(idle_work)/workload/power.figures \
	  | tee $(idle_work)/compare.log

# The idle stimulus with the window held open must fail the idle bar
idle-power-fault: $(idle_models)
	$(idle_power_level)
	$(idle_power_build)
	$(call idle_power_run,fault,+stimulus=idle +window_held_open)
	$(call idle_power_run,workload,+stimulus=workload)
	if tclsh scripts/idle_power/compare.tcl $(LEVEL) $(idle_work)/fault/power.figures \
	    $(idle_work)/workload/power.figures > $(idle_work)/fault_compare.log 2>&1; then \
	  cat $(idle_work)/fault_compare.log; \
	  echo "IDLE POWER FAULT FAIL: the comparison passed an idle run with the window open"; exit 1; \
	fi
	cat $(idle_work)/fault_compare.log
	if ! grep -q "^FAIL $(LEVEL) idle standard-cell power" $(idle_work)/fault_compare.log; then \
	  echo "IDLE POWER FAULT FAIL: the comparison failed, but not on the idle bar"; exit 1; \
	fi
	@echo "IDLE POWER FAULT PASS: the idle bar failed with the window held open, as it must"
