# Lane realignment record

REALIGN_DIR ?= $(BUILD)/realign
REALIGN_SEEDS ?= 1 2 3 4 5
REALIGN_GATE_SEEDS ?= 1 2 3 4 5
REALIGN_GATE_NOTE ?=
REALIGN_THREADS ?= 2
REALIGN_PERIOD_NS := 0.9765625
REALIGN_TOP_DB ?= $(final.peacock_bae)/6_final.odb
REALIGN_SLICE_DB ?= $(call results,lane_slice)/6_final.odb
REALIGN_RECORD ?= runs/realign.rst
REALIGN_NOTES ?= scripts/realign/findings.rst
REALIGN_TITLE ?=
REALIGN_SOURCES_NOTE ?=
VERILATOR ?= verilator

# REALIGN_SOURCES names a folder that holds patched copies of rtl/ and tb/,
# and REALIGN_BENCH_SOURCES one for tb/ alone
REALIGN_SOURCES ?=
REALIGN_BENCH_SOURCES ?= $(REALIGN_SOURCES)
realign_prefix = $(REALIGN_SOURCES:%=%/)
realign_bench_prefix = $(REALIGN_BENCH_SOURCES:%=%/)
realign_rtl = $(foreach folder,common slice top,$(sort $(wildcard $(realign_prefix)rtl/$(folder)/*.sv)))
realign_srams := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
realign_bench = $(realign_bench_prefix)tb/bench_pkg.sv $(realign_bench_prefix)tb/peacock_bae_tb.sv
realign_gates := $(REALIGN_DIR)/gates
realign_cells := $(realign_gates)/cells/asap7_cells.v
realign_commit = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl tb || echo ' with uncommitted changes to rtl or tb')

# Build the testbench as the sign-off tool does, and note the commit that
# the record names. Arguments: work folder, design files.
define realign_build
	rm -rf $(1)/obj $(1)/seed_*.log
	mkdir -p $(1)
	echo "$(realign_commit)" > $(1)/commit.txt
	@echo "realign: building the testbench with Verilator in $(1)"
	$(verilator_alone) --binary --timing --timescale 1ns/1ps -j $(REALIGN_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module peacock_bae_tb -Mdir $(1)/obj \
	  $(2) $(realign_bench) > $(1)/build.log 2>&1 \
	  || { tail -n 30 $(1)/build.log; echo "realign: Verilator build failed"; false; }
endef

# Run the realign test once for each seed. A failed seed is kept for the
# record, which lists it. Arguments: work folder, seeds, further plusargs.
define realign_runs
	for seed in $(2); do \
	  echo "realign: seed $$seed in $(1)"; \
	  start=$$(date +%s); \
	  $(1)/obj/Vpeacock_bae_tb +test=realign +seed=$$seed $(3) +period_ns=$(REALIGN_PERIOD_NS) \
	    > $(1)/seed_$$seed.log 2>&1 || echo "realign: seed $$seed exited with status $$?"; \
	  grep -E "^(BENCH|bench: realign finished)" $(1)/seed_$$seed.log || true; \
	  echo "realign: seed $$seed took $$(( $$(date +%s) - start )) s"; \
	done
endef

$(realign_cells): scripts/scan_shift/cell_models.tcl
	tclsh scripts/scan_shift/cell_models.tcl $@

.PHONY: realign-record realign-record-report realign-rtl realign-gates realign-record-fault
realign-rtl:
	$(call realign_build,$(REALIGN_DIR)/rtl,$(realign_srams) tb/models/ICGx4_ASAP7_75t_L.v $(realign_rtl))
	$(call realign_runs,$(REALIGN_DIR)/rtl,$(REALIGN_SEEDS),)

# Netlists of the top and the slice, with the scan ports held at 0 by the
# testbench. Every register starts from a random value of the seed.
realign-gates: $(realign_cells)
	mkdir -p $(realign_gates)
	@echo "realign: netlist of the top from $(REALIGN_TOP_DB)"
	SCAN_SHIFT_DB=$(REALIGN_TOP_DB) SCAN_SHIFT_NETLIST=$(realign_gates)/peacock_bae.v \
	  openroad -exit -no_init -no_splash -threads $(REALIGN_THREADS) scripts/scan_shift/write_netlist.tcl
	@echo "realign: netlist of the slice from $(REALIGN_SLICE_DB)"
	SCAN_SHIFT_DB=$(REALIGN_SLICE_DB) SCAN_SHIFT_NETLIST=$(realign_gates)/lane_slice.v \
	  openroad -exit -no_init -no_splash -threads $(REALIGN_THREADS) scripts/scan_shift/write_netlist.tcl
	$(call realign_build,$(realign_gates),$(realign_cells) $(realign_srams) $(realign_gates)/lane_slice.v $(realign_gates)/peacock_bae.v)
	$(call realign_runs,$(realign_gates),$(REALIGN_GATE_SEEDS),+verilator+rand+reset+2 +verilator+seed+$$seed)

# Both levels, then the record. It fails on a missing or unparsed line and
# on every seed that failed or missed an aim.
realign-record:
	$(MAKE) --no-print-directory realign-rtl
	$(if $(strip $(REALIGN_GATE_SEEDS)),$(MAKE) --no-print-directory realign-gates)
	$(MAKE) --no-print-directory realign-record-report

# The record alone, from the logs of the last runs
realign-record-report:
	python3 scripts/realign/realign_record.py --rtl $(REALIGN_DIR)/rtl --rtl-seeds "$(REALIGN_SEEDS)" \
	  --gates $(realign_gates) --gate-seeds "$(REALIGN_GATE_SEEDS)" --gate-note "$(REALIGN_GATE_NOTE)" \
	  --top-db $(REALIGN_TOP_DB) --slice-db $(REALIGN_SLICE_DB) $(if $(REALIGN_NOTES),--notes $(REALIGN_NOTES)) \
	  --title "$(REALIGN_TITLE)" --sources-note "$(REALIGN_SOURCES_NOTE)" --output $(REALIGN_RECORD)

# The record must fail on a log that lacks a line, on one with a line it
# cannot read and on a seed that failed, and must list that seed
realign_fault := $(REALIGN_DIR)/fault
realign_record_fault = python3 scripts/realign/realign_record.py --rtl $(realign_fault)/$(1) --rtl-seeds "$(REALIGN_SEEDS)" \
	--gate-note "left out of the fault test" --output $(realign_fault)/$(1).rst > $(realign_fault)/$(1).txt 2>&1

realign-record-fault:
	rm -rf $(realign_fault)
	for fault in missing unparsed failed; do \
	  mkdir -p $(realign_fault)/$$fault; \
	  cp $(REALIGN_DIR)/rtl/commit.txt $(realign_fault)/$$fault/ || exit 1; \
	  for seed in $(REALIGN_SEEDS); do cp $(REALIGN_DIR)/rtl/seed_$$seed.log $(realign_fault)/$$fault/ || exit 1; done; \
	done
	seed=$(firstword $(REALIGN_SEEDS)); \
	sed -i "/^REALIGN seed $$seed round 2 lane 5 /d" $(realign_fault)/missing/seed_$$seed.log; \
	sed -i "/^REALIGN seed $$seed round 4 lane 1 /s/ max_fill / max_fil /" $(realign_fault)/unparsed/seed_$$seed.log; \
	sed -i "s/^BENCH PASS$$/BENCH FAIL at 1.000 ns: planted failure/" $(realign_fault)/failed/seed_$$seed.log
	if $(call realign_record_fault,missing); then \
	  cat $(realign_fault)/missing.txt; echo "realign_record passed a log without a line"; exit 1; \
	fi
	grep "FAIL .*printed no line for round 2 lane 5" $(realign_fault)/missing.txt
	if $(call realign_record_fault,unparsed); then \
	  cat $(realign_fault)/unparsed.txt; echo "realign_record passed a line it cannot read"; exit 1; \
	fi
	grep "FAIL .*unparsed line: REALIGN seed $(firstword $(REALIGN_SEEDS)) round 4 lane 1 " $(realign_fault)/unparsed.txt
	if $(call realign_record_fault,failed); then \
	  cat $(realign_fault)/failed.txt; echo "realign_record passed a failed seed"; exit 1; \
	fi
	grep "FAIL RTL seed $(firstword $(REALIGN_SEEDS)): .*planted failure" $(realign_fault)/failed.txt
	grep "planted failure" $(realign_fault)/failed.rst
	@echo "realign_record failed on the missing line, the unreadable line and the failed seed, as it must"
