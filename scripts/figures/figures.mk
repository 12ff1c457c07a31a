# Layout figures that the sign-off command does not measure

FIGURES_STAGE ?= 6_final
FIGURES_FAULT_STAGE ?= 4_cts
FIGURES_OUT ?= $(BUILD)/figures
FIGURES_THREADS ?= $(NUM_CORES)
figures_openroad = openroad -exit -no_init -no_splash -threads $(FIGURES_THREADS)
figures_sta = sta -no_init -no_splash -exit -threads $(FIGURES_THREADS)
FIGURES_SLICE_DB ?= $(call results,lane_slice)/$(FIGURES_STAGE).odb
FIGURES_TOP_DB ?= $(firstword $(wildcard $(final.peacock_bae)/$(FIGURES_STAGE).odb $(post_results)/$(FIGURES_STAGE).odb $(fix_results)/$(FIGURES_STAGE).odb) $(call results,peacock_bae)/$(FIGURES_STAGE).odb)
FIGURES_SLICE_VIEWS ?= $(slice_views)
figures_slice_db = $(FIGURES_SLICE_DB)
figures_top_db = $(FIGURES_TOP_DB)

# Parasitics for the clock and Gray figures: a SPEF of the same database when
# given, else extraction of a routed database, else the placement estimate.
# CORNER in a path stands for SS or FF, as for flat timing below.
FIGURES_SLICE_SPEF ?=
FIGURES_TOP_SPEF ?=

# Flat timing reads what a whole sign-off run of each level writes. CORNER
# in a SPEF path stands for sign-off's corner name, SS for slow or FF for fast.
FLAT_SLICE_OUT ?= $(BUILD)/signoff/lane_slice
FLAT_TOP_OUT ?= $(BUILD)/signoff/peacock_bae
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_OUT)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE_OUT)/parasitics/CORNER.spef
FLAT_TOP_SPEF ?= $(FLAT_TOP_OUT)/parasitics/CORNER.spef
FLAT_EXTRA_SDC ?= scripts/figures/flat_crossings.sdc

.PHONY: figures figures-area figures-clock figures-gray figures-gray-report figures-flat figures-estimate figures-flat-estimated
figures: figures-area figures-clock figures-gray figures-flat

figures-area:
	mkdir -p $(FIGURES_OUT)
	FIGURES_SLICE_DB=$(figures_slice_db) FIGURES_TOP_DB=$(figures_top_db) \
	  $(figures_openroad) scripts/figures/area.tcl 2>&1 | tee $(FIGURES_OUT)/area.txt

# Slice session first, whose figures the top session combines with its own.
# Both run, and the target fails if either fails.
# Arguments: script, name of the figures file.
define figures_two_levels
	mkdir -p $(FIGURES_OUT)
	rm -f $(FIGURES_OUT)/$(2)
	status=0; \
	FIGURES_LEVEL=lane_slice FIGURES_DATABASE=$(figures_slice_db) FIGURES_SPEF=$(subst CORNER,SS,$(FIGURES_SLICE_SPEF)) \
	  FIGURES_SLICE_FIGURES=$(FIGURES_OUT)/$(2) FIGURES_SCRATCH=$(FIGURES_OUT) FIGURES_SLICE_VIEWS=$(FIGURES_SLICE_VIEWS) \
	  $(figures_openroad) scripts/figures/$(1).tcl 2>&1 | tee $(FIGURES_OUT)/$(1)_lane_slice.txt || status=1; \
	FIGURES_LEVEL=peacock_bae FIGURES_DATABASE=$(figures_top_db) FIGURES_SPEF=$(subst CORNER,SS,$(FIGURES_TOP_SPEF)) \
	  FIGURES_SLICE_FIGURES=$(FIGURES_OUT)/$(2) FIGURES_SCRATCH=$(FIGURES_OUT) FIGURES_SLICE_VIEWS=$(FIGURES_SLICE_VIEWS) \
	  $(figures_openroad) scripts/figures/$(1).tcl 2>&1 | tee $(FIGURES_OUT)/$(1)_peacock_bae.txt || status=1; \
	exit $$status
endef

figures-clock:
	$(call figures_two_levels,clock,clock_lane_slice.figures)

# Gray pointer buses: a slice and a top session at each corner, one corner
# a session because the timer mixes the delays of several loaded corners.
# The report names the runs that built the databases when given.
FIGURES_GRAY_CORNERS ?= slow fast
FIGURES_GRAY_REPORT ?= $(FIGURES_OUT)/gray_skew.rst
FIGURES_SLICE_RUN ?=
FIGURES_TOP_RUN ?=

# Arguments: output folder, corners, slice SPEF, top SPEF, report
define figures_gray
	mkdir -p $(1)
	rm -f $(1)/gray_commit.txt $(1)/gray_*_*.txt $(1)/gray_lane_slice_*.figures
	echo "$$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain -- scripts/figures doc/plan.rst signoff)" \
	  || echo ' with uncommitted changes')" > $(1)/gray_commit.txt
	status=0; \
	for corner in $(2); do \
	  case $$corner in slow) spef=SS;; fast) spef=FF;; *) echo "unknown corner $$corner"; exit 1;; esac; \
	  echo "-- figures-gray at $$spef"; \
	  FIGURES_LEVEL=lane_slice FIGURES_CORNER=$$corner FIGURES_DATABASE=$(FIGURES_SLICE_DB) \
	    FIGURES_SPEF=$(subst CORNER,$$spef,$(3)) FIGURES_SLICE_FIGURES=$(1)/gray_lane_slice_$$corner.figures \
	    FIGURES_SCRATCH=$(1) FIGURES_SLICE_VIEWS=$(FIGURES_SLICE_VIEWS) \
	    $(figures_openroad) scripts/figures/gray.tcl 2>&1 | grep -v '^\[WARNING STA-1212\]' \
	    | tee $(1)/gray_lane_slice_$$corner.txt || status=1; \
	  FIGURES_LEVEL=peacock_bae FIGURES_CORNER=$$corner FIGURES_DATABASE=$(FIGURES_TOP_DB) \
	    FIGURES_SPEF=$(subst CORNER,$$spef,$(4)) FIGURES_SLICE_FIGURES=$(1)/gray_lane_slice_$$corner.figures \
	    FIGURES_SCRATCH=$(1) FIGURES_SLICE_VIEWS=$(FIGURES_SLICE_VIEWS) \
	    $(figures_openroad) scripts/figures/gray.tcl 2>&1 | grep -v '^\[WARNING STA-1212\]' \
	    | tee $(1)/gray_peacock_bae_$$corner.txt || status=1; \
	done; \
	python3 scripts/figures/gray_report.py --folder $(1) --corners "$(2)" --output $(5) \
	  --slice-run "$(FIGURES_SLICE_RUN)" --top-run "$(FIGURES_TOP_RUN)" || status=1; \
	exit $$status
endef

figures-gray:
	$(call figures_gray,$(FIGURES_OUT),$(FIGURES_GRAY_CORNERS),$(FIGURES_SLICE_SPEF),$(FIGURES_TOP_SPEF),$(FIGURES_GRAY_REPORT))

# The report again from the logs, without timing
figures-gray-report:
	python3 scripts/figures/gray_report.py --folder $(FIGURES_OUT) --corners "$(FIGURES_GRAY_CORNERS)" \
	  --output $(FIGURES_GRAY_REPORT) --slice-run "$(FIGURES_SLICE_RUN)" --top-run "$(FIGURES_TOP_RUN)"

# One sta session for each mode and corner, all of them run.
# Arguments: top netlist, slice netlist, top SPEF, slice SPEF.
define figures_flat
	mkdir -p $(FIGURES_OUT)
	status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    case $$corner in slow) spef=SS;; fast) spef=FF;; esac; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_NETLIST=$(1) FLAT_SLICE_NETLIST=$(2) \
	      FLAT_TOP_SPEF=$(subst CORNER,$$spef,$(3)) FLAT_SLICE_SPEF=$(subst CORNER,$$spef,$(4)) \
	      FLAT_EXTRA_SDC=$(FLAT_EXTRA_SDC) \
	      $(figures_sta) scripts/figures/flat.tcl 2>&1 | grep -v '^Warning 1212' \
	      | tee $(FIGURES_OUT)/flat_$${mode}_$${corner}.txt || status=1; \
	  done; \
	done; \
	grep -h '^PASS\|^FAIL' $(FIGURES_OUT)/flat_*_*.txt || true; \
	exit $$status
endef

figures-flat:
	$(call figures_flat,$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF))

# Netlists and placement-estimated parasitics written from the databases, to
# time the hierarchy flat before sign-off has written its own. Figures from
# these are estimates.
estimate_dir = $(FIGURES_OUT)/estimate
figures-estimate:
	mkdir -p $(estimate_dir)
	for level in lane_slice peacock_bae; do \
	  FIGURES_LEVEL=$$level FIGURES_DATABASE=$(BUILD)/$$level/results/asap7/$$level/base/$(FIGURES_STAGE).odb \
	    FIGURES_NETLIST=$(estimate_dir)/$$level.v FIGURES_SPEF_OUT=$(estimate_dir)/$$level.spef \
	    $(figures_openroad) scripts/figures/netlist.tcl; \
	done

figures-flat-estimated: figures-estimate
	$(call figures_flat,$(estimate_dir)/peacock_bae.v,$(estimate_dir)/lane_slice.v,$(estimate_dir)/peacock_bae.spef,$(estimate_dir)/lane_slice.spef)

# Fault runs: each check must fail on a planted fault, and on that fault.
# Arguments: label, check command, log, line that the fault must cause.
define figures_expect_failure
	if $(2) > $(3) 2>&1; then \
	  cat $(3); echo "$(1): the check passed a bad input"; exit 1; \
	fi
	grep '^FAIL' $(3)
	if ! grep -q '$(4)' $(3); then \
	  echo "$(1): the check failed, but not on the planted fault"; exit 1; \
	fi
	echo "$(1): failed on the planted fault, as it must"
endef

fault_dir = $(FIGURES_OUT)/fault
fault_slice_db = $(call results,lane_slice)/$(FIGURES_FAULT_STAGE).odb
plant = FAULT_DATABASE=$(fault_slice_db) FAULT_OUTPUT=$(fault_dir)/$(1).odb FAULT_KIND=$(1) \
	$(figures_openroad) scripts/figures/plant_fault.tcl

.PHONY: figures-faults figures-area-fault figures-clock-fault figures-gray-fault figures-flat-fault
figures-faults: figures-area-fault figures-clock-fault figures-gray-fault figures-flat-fault

# Every RVT cell of the slice swapped to SLVT
fault_area_check = FIGURES_SLICE_DB=$(fault_dir)/slvt.odb $(figures_openroad) scripts/figures/area.tcl
figures-area-fault:
	$(call plant,slvt)
	$(call figures_expect_failure,figures-area-fault,$(fault_area_check),$(fault_dir)/area.txt,^FAIL slice SLVT share)

# The fullest core clock leaf buffer swapped to the weakest buffer
fault_clock_check = FIGURES_DATABASE=$(fault_dir)/clock.odb FIGURES_SLICE_FIGURES=$(fault_dir)/clock.figures \
	$(figures_openroad) scripts/figures/clock.tcl
figures-clock-fault:
	$(call plant,clock)
	$(call figures_expect_failure,figures-clock-fault,$(fault_clock_check),$(fault_dir)/clock.txt,^FAIL slice core_clk)

# One bit of the write pointer with a thousand times its wire capacitance,
# in a copy of the slow slice parasitics, timed at SS on the same databases
# as figures-gray. The bit then arrives about 450 ps after the others while
# its delay stays under the limit, so the skew must fail on that bus in the
# slice alone, in every placement and in the report, and nothing else may.
fault_gray_net = u_elastic_buffer.u_write_gray_sync.d[3]
fault_gray_spef = $(subst CORNER,SS,$(or $(FIGURES_SLICE_SPEF),$(FLAT_SLICE_SPEF)))
fault_gray_check = $(MAKE) --no-print-directory figures-gray FIGURES_OUT=$(fault_dir)/gray FIGURES_GRAY_CORNERS=slow \
	FIGURES_SLICE_SPEF=$(fault_dir)/gray_SS.spef FIGURES_GRAY_REPORT=$(fault_dir)/gray/gray_skew.rst
figures-gray-fault:
	mkdir -p $(fault_dir)
	FAULT_KIND=gray FAULT_NET='$(fault_gray_net)' FAULT_SPEF=$(fault_gray_spef) FAULT_OUTPUT=$(fault_dir)/gray_SS.spef \
	  $(figures_openroad) scripts/figures/plant_fault.tcl
	if $(fault_gray_check) > $(fault_dir)/gray.txt 2>&1; then \
	  cat $(fault_dir)/gray.txt; echo "figures-gray-fault: the check passed a bad input"; exit 1; \
	fi
	grep '^FAIL\|^gray_report' $(fault_dir)/gray.txt
	grep -q '^FAIL slice u_elastic_buffer.u_write_gray_sync bit-to-bit skew' $(fault_dir)/gray.txt
	test $$(grep -c '^FAIL slice [0-7] u_elastic_buffer.u_write_gray_sync bit-to-bit skew' $(fault_dir)/gray.txt) -eq 8
	test $$(grep -c '^FAIL' $(fault_dir)/gray.txt) -eq 9
	test $$(grep -c '^``write_gray_q`` .* FAIL skew$$' $(fault_dir)/gray/gray_skew.rst) -eq 9
	echo "figures-gray-fault: failed on the planted fault, and only there, as it must"

# Every capacitance of the slow slice parasitics multiplied by 20, timed in
# shift mode, where setup has margin at 100 MHz, so that a setup failure
# comes from the fault. The flat inputs default to sign-off's, and FLAT_*
# points them elsewhere.
fault_flat_check = FLAT_MODE=shift FLAT_CORNER=slow FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_SPEF=$(subst CORNER,SS,$(FLAT_TOP_SPEF)) \
	FLAT_SLICE_SPEF=$(fault_dir)/slice_slow.spef FLAT_EXTRA_SDC=$(FLAT_EXTRA_SDC) \
	$(figures_sta) scripts/figures/flat.tcl
figures-flat-fault:
	mkdir -p $(fault_dir)
	FAULT_KIND=spef FAULT_SPEF=$(subst CORNER,SS,$(FLAT_SLICE_SPEF)) FAULT_OUTPUT=$(fault_dir)/slice_slow.spef \
	  $(figures_openroad) scripts/figures/plant_fault.tcl
	$(call figures_expect_failure,figures-flat-fault,$(fault_flat_check),$(fault_dir)/flat.txt,^FAIL setup slack)
