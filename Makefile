# Peacock-BAE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := help

PROJECT_ROOT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
BUILD := build
export PROJECT_ROOT FLOW_HOME

# DFFHQx4 has no scan twin, and the platform's own list is replaced on the
# command line, so it is repeated here in full.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Stage of the slice from which the top's views are written
SLICE_VIEWS_FROM ?= finish

STAGES := synth floorplan place cts route finish
orfs_targets.synth := do-yosys-canonicalize do-yosys do-1_synth
orfs_targets.floorplan := do-floorplan
orfs_targets.place := do-place
orfs_targets.cts := do-cts
orfs_targets.route := do-route
orfs_targets.finish := do-finish do-gds
database.synth := 1_synth
database.floorplan := 2_floorplan
database.place := 3_place
database.cts := 4_cts
database.route := 5_route
database.finish := 6_final

# The top's GDS takes in the slice's own
finish_args.peacock_bae := ADDITIONAL_GDS=$(PROJECT_ROOT)/$(BUILD)/lane_slice/results/asap7/lane_slice/base/6_final.gds

# -j1: the stage's targets run in order, also under a parallel make (CI), where
# the flow's synthesis read its canonical RTLIL before that had been written
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(PROJECT_ROOT)/$(BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)' $(ORFS_ARGS)
results = $(BUILD)/$(1)/results/asap7/$(1)/base
fix_results := $(BUILD)/peacock_bae/results/asap7/peacock_bae/eco_fix

# Final database of each level: the top's is the one its last timing round
# on the routed database wrote
post_results := $(BUILD)/peacock_bae/results/asap7/peacock_bae/eco_post
final.lane_slice := $(call results,lane_slice)
final.peacock_bae := $(BUILD)/peacock_bae/results/asap7/peacock_bae/eco_final

# Digest of a previous digest and the contents of some files
digest = $(firstword $(shell (echo '$(1)'; cat $(sort $(wildcard $(2))) /dev/null) | sha256sum))

# Inputs of each stage
common_flow := flow/common/*.tcl
inputs.lane_slice.synth := rtl/common/*.sv rtl/slice/*.sv constraints/lane_slice.func.sdc \
	flow/lane_slice/config.mk flow/lane_slice/setup.tcl
inputs.peacock_bae.synth := rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv constraints/peacock_bae.func.sdc \
	flow/peacock_bae/config.mk flow/peacock_bae/setup.tcl flow/peacock_bae/synth.tcl
inputs.lane_slice.floorplan := $(common_flow) flow/lane_slice/floorplan.tcl flow/lane_slice/pins.tcl flow/lane_slice/pdn.tcl
inputs.peacock_bae.floorplan := $(common_flow) flow/peacock_bae/floorplan.tcl flow/peacock_bae/footprint.tcl flow/peacock_bae/pdn.tcl \
	flow/peacock_bae/fastroute.tcl
inputs.lane_slice.place := flow/lane_slice/scan_chains.tcl flow/lane_slice/resize.tcl
inputs.lane_slice.cts := flow/lane_slice/clock.tcl
inputs.peacock_bae.place := flow/peacock_bae/lift.tcl flow/peacock_bae/scan_chains.tcl
inputs.peacock_bae.cts := flow/peacock_bae/clock_tree.tcl flow/peacock_bae/clock.tcl flow/peacock_bae/balance_taps.tcl \
	flow/peacock_bae/tree_report.tcl flow/peacock_bae/eco_lib.tcl

# Digest chains
digest.lane_slice.synth := $(call digest,,$(inputs.lane_slice.synth))
digest.lane_slice.floorplan := $(call digest,$(digest.lane_slice.synth),$(inputs.lane_slice.floorplan))
digest.lane_slice.place := $(call digest,$(digest.lane_slice.floorplan),$(inputs.lane_slice.place))
digest.lane_slice.cts := $(call digest,$(digest.lane_slice.place),$(inputs.lane_slice.cts))
digest.lane_slice.route := $(call digest,$(digest.lane_slice.cts),)
digest.lane_slice.finish := $(call digest,$(digest.lane_slice.route),)
digest.lane_slice.abstract := $(call digest,$(digest.lane_slice.$(SLICE_VIEWS_FROM)) $(SLICE_VIEWS_FROM),flow/common/abstract.tcl constraints/lane_slice.func.sdc)
digest.peacock_bae.synth := $(call digest,$(digest.lane_slice.abstract),$(inputs.peacock_bae.synth))
digest.peacock_bae.floorplan := $(call digest,$(digest.peacock_bae.synth),$(inputs.peacock_bae.floorplan))
digest.peacock_bae.place := $(call digest,$(digest.peacock_bae.floorplan),$(inputs.peacock_bae.place))
digest.peacock_bae.cts := $(call digest,$(digest.peacock_bae.place),$(inputs.peacock_bae.cts))
digest.peacock_bae.route := $(call digest,$(digest.peacock_bae.cts),)
digest.peacock_bae.finish := $(call digest,$(digest.peacock_bae.route) $(finish_args.peacock_bae),)

# Run a stage unless its stored digest matches and its database exists. Dates
# are not used, because the checkout is laid anew in every session while
# build/ is kept. A lock file serializes the stage between make runs that
# share the build folder: a later run waits and then finds it up to date.
# Arguments: level, stage, digest, database, commands.
define run_stage
	@mkdir -p $(BUILD)/$(1); exec 9> $(BUILD)/$(1)/$(2).lock; flock 9; \
	stamp=$(BUILD)/$(1)/$(2).digest; \
	if [ -f "$$stamp" ] && [ "$$(cat $$stamp)" = "$(3)" ] && [ -f "$(4)" ]; then \
	  echo "$(1) $(2): up to date"; \
	else \
	  echo "$(1) $(2): running"; \
	  mkdir -p $(BUILD)/$(1); rm -f "$$stamp"; start=$$(date +%s); \
	  $(5); \
	  test -f "$(4)"; \
	  echo "$(3)" > "$$stamp"; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(2) $$seconds" >> $(BUILD)/$(1)/runtimes.txt; \
	  echo "$(1) $(2): done in $$seconds s"; \
	fi
endef

# Flow stages of one level
define level_rules
.PHONY: $(1).synth $(1).floorplan $(1).place $(1).cts $(1).route $(1).finish
$(1).synth: $(2)
	$$(call run_stage,$(1),synth,$$(digest.$(1).synth),$$(call results,$(1))/1_synth.odb,$$(call orfs,$(1)) $$(orfs_targets.synth))
$(1).floorplan: $(1).synth
	$$(call run_stage,$(1),floorplan,$$(digest.$(1).floorplan),$$(call results,$(1))/2_floorplan.odb,$$(call orfs,$(1)) $$(orfs_targets.floorplan))
$(1).place: $(1).floorplan
	$$(call run_stage,$(1),place,$$(digest.$(1).place),$$(call results,$(1))/3_place.odb,$$(call orfs,$(1)) $$(orfs_targets.place))
$(1).cts: $(1).place
	$$(call run_stage,$(1),cts,$$(digest.$(1).cts),$$(call results,$(1))/4_cts.odb,$$(call orfs,$(1)) $$(orfs_targets.cts))
$(1).route: $(1).cts
	$$(call run_stage,$(1),route,$$(digest.$(1).route),$$(call results,$(1))/5_route.odb,$$(call orfs,$(1)) $$(orfs_targets.route))
$(1).finish: $(1).route
	$$(call run_stage,$(1),finish,$$(digest.$(1).finish),$$(call results,$(1))/6_final.gds,$$(call orfs,$(1)) $$(finish_args.$(1)) $$(orfs_targets.finish))
endef

$(eval $(call level_rules,lane_slice,))
$(eval $(call level_rules,peacock_bae,lane_slice.abstract))

# Slice views for the top: LEF and one Liberty file per corner, each corner
# written in a session of its own so that no view takes another's delays
slice_views := $(BUILD)/lane_slice/abstract
define write_slice_view
	ABSTRACT_VIEWS=1 ABSTRACT_DATABASE=$(PROJECT_ROOT)/$(call results,lane_slice)/$(database.$(SLICE_VIEWS_FROM)).odb \
	ABSTRACT_STAGE=$(SLICE_VIEWS_FROM) ABSTRACT_OUT=$(PROJECT_ROOT)/$(slice_views) \
	$(call orfs,lane_slice) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(1) CORNERS=$(1)
endef

.PHONY: lane_slice.abstract
lane_slice.abstract: lane_slice.$(SLICE_VIEWS_FROM)
	$(call run_stage,lane_slice,abstract,$(digest.lane_slice.abstract),$(slice_views)/lane_slice_typical.lib,\
	  mkdir -p $(slice_views); \
	  $(call write_slice_view,slow); \
	  $(call write_slice_view,fast); \
	  $(call write_slice_view,typical))

# Both levels by stage
.PHONY: $(STAGES) abstract
$(foreach stage,$(STAGES),$(eval $(stage): lane_slice.$(stage) peacock_bae.$(stage)))
abstract: lane_slice.abstract

# Placed timing of a level, at both corners with placement parasitics
define timing_rule
.PHONY: $(1).timing
$(1).timing: $(1).place
	$$(call orfs,$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=timing_place
	grep -A4 "== summary" $(BUILD)/$(1)/logs/asap7/$(1)/base/timing_place.log
endef
$(foreach level,lane_slice peacock_bae,$(eval $(call timing_rule,$(level))))

# Layout pictures of each level's placed database, for runs/ and the README
platform_lefs := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
top_lefs := $(platform_lefs),$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef,$(PROJECT_ROOT)/$(slice_views)/lane_slice.lef
define picture
	PICTURE_DATABASE=$(5) PICTURE_DEF=$(BUILD)/$(1)/picture_$(6).def \
	  openroad -exit -no_init -no_splash scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/$(1)/picture_$(6).def \
	  -rd lefs=$(2) -rd out=runs/$(1)_$(6).png -rd width=$(3) -rd height=$(4)
endef

.PHONY: pictures pictures-routed
pictures: lane_slice.place peacock_bae.place
	$(call picture,lane_slice,$(platform_lefs),600,900,$(call results,lane_slice)/3_place.odb,place)
	$(call picture,peacock_bae,$(top_lefs),1600,380,$(call results,peacock_bae)/3_place.odb,place)

pictures-routed: lane_slice.finish peacock_bae.eco_final
	$(call picture,lane_slice,$(platform_lefs),600,900,$(final.lane_slice)/6_final.odb,route)
	$(call picture,peacock_bae,$(top_lefs),1600,380,$(final.peacock_bae)/6_final.odb,route)

# Floorplan and scan targets on each level's placed database
.PHONY: check-floorplan
check-floorplan: lane_slice.place peacock_bae.place
	$(call check_floorplan,lane_slice,$(call results,lane_slice)/3_place.odb)
	$(call check_floorplan,peacock_bae,$(call results,peacock_bae)/3_place.odb)

.PHONY: clean
clean:
	rm -rf $(BUILD)/lane_slice $(BUILD)/peacock_bae

.PHONY: help
help:
	@echo "make LEVEL.STAGE   LEVEL is lane_slice or peacock_bae, STAGE one of: $(STAGES)"
	@echo "make STAGE         both levels to STAGE"
	@echo "make abstract      slice views for the top, from SLICE_VIEWS_FROM=$(SLICE_VIEWS_FROM)"
	@echo "make check-floorplan"
	@echo "make realign-record  realign runs of several seeds on RTL and netlists, and runs/realign.rst"
	@echo "make signoff       both levels signed off, with the project's checks and figures"

# Continuous integration: sources and bench, the slice through placement,
# early sign-off on both levels, and the floorplan check
slice_placed := $(call results,lane_slice)/3_place.odb
top_netlist := $(call results,peacock_bae)/1_2_yosys.v
top_floorplan := $(call results,peacock_bae)/2_floorplan.odb
check_floorplan = CHECK_LEVEL=$(1) CHECK_DATABASE=$(2) \
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

# The floorplan check must fail on a slice whose rx_clk pin is on the north
# edge and one of whose scan flops takes its enable from outside the tree, and
# must name both faults
.PHONY: check-floorplan-fault
check-floorplan-fault: lane_slice.place
	FAULT_DATABASE=$(slice_placed) FAULT_OUTPUT=$(BUILD)/lane_slice/fault_pin.odb \
	  openroad -exit -no_init -no_splash scripts/plant_pin_fault.tcl
	if $(call check_floorplan,lane_slice,$(BUILD)/lane_slice/fault_pin.odb) \
	    > $(BUILD)/lane_slice/fault_pin.log 2>&1; then \
	  cat $(BUILD)/lane_slice/fault_pin.log; \
	  echo "check_floorplan passed a slice with planted faults"; exit 1; \
	fi
	grep "^FAIL every pin on its planned side" $(BUILD)/lane_slice/fault_pin.log
	grep "^FAIL every scan flop takes scan_en" $(BUILD)/lane_slice/fault_pin.log
	@echo "check_floorplan failed on both planted faults, as it must"

# Continuous integration: the function checks of each level (coverage since
# RTL freeze) and the flow run, as three parts side by side on 15 threads.
# The top's mutants take longest, so its function checks get the most
# threads. Each part prints its time from the start of make ci.
.PHONY: ci ci-function-slice ci-function-top ci-flow
CI_SLICE_JOBS ?= 4
CI_TOP_JOBS ?= 8
CI_FLOW_CORES ?= 2
ci_start := $(BUILD)/ci_start
ci_time = @test ! -f $(ci_start) || echo "ci: $@ passed at $$(( $$(date +%s) - $$(cat $(ci_start)) )) s"
ci:
	@mkdir -p $(BUILD); date +%s > $(ci_start)
	$(MAKE) --no-print-directory -j3 ci-function-slice ci-function-top ci-flow
	@cat $(BUILD)/lane_slice/runtimes.txt $(BUILD)/peacock_bae/runtimes.txt
	@echo "ci: 3 passed, 0 failed, $$(( $$(date +%s) - $$(cat $(ci_start)) )) s"

ci-function-slice:
	signoff run signoff/lane_slice.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_lane_slice -j $(CI_SLICE_JOBS)
	$(ci_time)

ci-function-top:
	signoff run signoff/peacock_bae.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_peacock_bae -j $(CI_TOP_JOBS)
	$(ci_time)

ci-flow:
	$(MAKE) --no-print-directory lane_slice.place NUM_CORES=$(CI_FLOW_CORES)
	signoff run signoff/lane_slice.toml --early $(slice_placed) --out $(BUILD)/signoff/ci_lane_slice_early
	$(call check_floorplan,lane_slice,$(slice_placed))
	$(MAKE) --no-print-directory check-floorplan-fault NUM_CORES=$(CI_FLOW_CORES)
	$(MAKE) --no-print-directory peacock_bae.floorplan SLICE_VIEWS_FROM=place NUM_CORES=$(CI_FLOW_CORES)
	signoff run signoff/peacock_bae.toml --early $(top_netlist) --out $(BUILD)/signoff/ci_peacock_bae_early
	$(call check_floorplan,peacock_bae,$(top_floorplan))
	$(ci_time)

# Timing ECO round on a level's routed database
.PHONY: lane_slice.eco
lane_slice.eco: lane_slice.finish
	$(call orfs,lane_slice) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lane_slice/eco.tcl RUN_LOG_NAME_STEM=7_eco

# The top's closing ECO: the globally routed database is copied into the
# variant "eco_fix", repaired and routed there by
# flow/peacock_bae/eco_fix.tcl, and given the flow's own final report and
# GDS steps. Sign-off reads that variant.
digest.peacock_bae.grt := $(call digest,$(digest.peacock_bae.cts),)
.PHONY: peacock_bae.grt
peacock_bae.grt: peacock_bae.cts
	$(call run_stage,peacock_bae,grt,$(digest.peacock_bae.grt),$(call results,peacock_bae)/5_1_grt.odb,\
	  $(call orfs,peacock_bae) do-5_1_grt)
digest.peacock_bae.eco_fix := $(call digest,$(digest.peacock_bae.grt),flow/peacock_bae/eco_fix.tcl flow/peacock_bae/eco_lib.tcl)
.PHONY: peacock_bae.eco_fix
peacock_bae.eco_fix: peacock_bae.grt
	$(call run_stage,peacock_bae,eco_fix,$(digest.peacock_bae.eco_fix),$(fix_results)/6_final.gds,\
	  rm -rf $(fix_results) && mkdir -p $(fix_results) && \
	  cp $(call results,peacock_bae)/5_1_grt.odb $(fix_results)/6_eco_start.odb && \
	  cp $(call results,peacock_bae)/5_1_grt.sdc $(fix_results)/6_eco_start.sdc && \
	  $(call orfs,peacock_bae) FLOW_VARIANT=eco_fix run RUN_SCRIPT=$(PROJECT_ROOT)/flow/peacock_bae/eco_fix.tcl RUN_LOG_NAME_STEM=6_eco_fix && \
	  cp $(fix_results)/6_eco_start.sdc $(fix_results)/6_1_fill.sdc && \
	  cp $(fix_results)/6_eco_start.sdc $(fix_results)/6_final.sdc && \
	  $(call orfs,peacock_bae) FLOW_VARIANT=eco_fix $(finish_args.peacock_bae) do-6_report do-gds)

# Clock and timing ECO on the routed top: the closing ECO's final database
# is copied into the variant "eco_post", extracted by extract.tcl, repaired
# on those parasitics and rerouted where cells changed by eco_post.tcl
digest.peacock_bae.eco_post := $(call digest,$(digest.peacock_bae.eco_fix),flow/peacock_bae/eco_post.tcl flow/peacock_bae/eco_lib.tcl flow/peacock_bae/eco_route.tcl flow/peacock_bae/eco_reroute.tcl flow/peacock_bae/extract.tcl)
.PHONY: peacock_bae.eco_post
peacock_bae.eco_post: peacock_bae.eco_fix
	$(call run_stage,peacock_bae,eco_post,$(digest.peacock_bae.eco_post),$(post_results)/6_final.gds,\
	  rm -rf $(post_results) && mkdir -p $(post_results) && \
	  cp $(fix_results)/6_final.odb $(post_results)/6_eco_start.odb && \
	  cp $(fix_results)/6_final.sdc $(post_results)/6_eco_start.sdc && \
	  $(call orfs,peacock_bae) FLOW_VARIANT=eco_post run RUN_SCRIPT=$(PROJECT_ROOT)/flow/peacock_bae/extract.tcl RUN_LOG_NAME_STEM=6_extract && \
	  { $(call orfs,peacock_bae) FLOW_VARIANT=eco_post run RUN_SCRIPT=$(PROJECT_ROOT)/flow/peacock_bae/eco_post.tcl RUN_LOG_NAME_STEM=6_eco_post || \
	    $(call eco_reroute,eco_post,$(post_results)); } && \
	  cp $(post_results)/6_eco_start.sdc $(post_results)/6_1_fill.sdc && \
	  cp $(post_results)/6_eco_start.sdc $(post_results)/6_final.sdc && \
	  $(call orfs,peacock_bae) FLOW_VARIANT=eco_post $(finish_args.peacock_bae) do-6_report do-gds)

# Detailed routing of an ECO round in a new session, when the round's
# session stopped at a pin without an access point and wrote its database
# for a retry (flow/peacock_bae/eco_route.tcl); at most four new sessions.
# Arguments: variant, results folder.
define eco_reroute
	( ok=0; for try in 1 2 3 4; do \
	  [ -f $(2)/6_eco_retry.odb ] || break; \
	  mv $(2)/6_eco_retry.odb $(2)/6_eco_retry_in.odb; \
	  if $(call orfs,peacock_bae) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/peacock_bae/eco_reroute.tcl \
	    RUN_LOG_NAME_STEM=6_eco_reroute_$$try; then ok=1; break; fi; \
	done; [ $$ok = 1 ] )
endef

# Last timing round on the routed top, after the clock round: the same
# steps without the clock changes, in the variant "eco_final"
final_results := $(BUILD)/peacock_bae/results/asap7/peacock_bae/eco_final
digest.peacock_bae.eco_final := $(call digest,$(digest.peacock_bae.eco_post),flow/peacock_bae/eco_final.tcl flow/peacock_bae/eco_lib.tcl flow/peacock_bae/eco_route.tcl flow/peacock_bae/eco_reroute.tcl flow/peacock_bae/extract.tcl \
	constraints/peacock_bae.budget.sdc)
.PHONY: peacock_bae.eco_final
peacock_bae.eco_final: peacock_bae.eco_post
	$(call run_stage,peacock_bae,eco_final,$(digest.peacock_bae.eco_final),$(final_results)/6_final.gds,\
	  rm -rf $(final_results) && mkdir -p $(final_results) && \
	  cp $(post_results)/6_final.odb $(final_results)/6_eco_start.odb && \
	  cp $(post_results)/6_final.sdc $(final_results)/6_eco_start.sdc && \
	  $(call orfs,peacock_bae) FLOW_VARIANT=eco_final run RUN_SCRIPT=$(PROJECT_ROOT)/flow/peacock_bae/extract.tcl RUN_LOG_NAME_STEM=6_extract && \
	  { $(call orfs,peacock_bae) FLOW_VARIANT=eco_final run RUN_SCRIPT=$(PROJECT_ROOT)/flow/peacock_bae/eco_final.tcl RUN_LOG_NAME_STEM=6_eco_final || \
	    $(call eco_reroute,eco_final,$(final_results)); } && \
	  cp $(final_results)/6_eco_start.sdc $(final_results)/6_1_fill.sdc && \
	  cp $(final_results)/6_eco_start.sdc $(final_results)/6_final.sdc && \
	  $(call orfs,peacock_bae) FLOW_VARIANT=eco_final $(finish_args.peacock_bae) do-6_report do-gds)

# Hand-off views of each level: GDS, LEF, Liberty by corner, netlist, SPEF
# and SDC by mode. Each Liberty corner is written in a session of its own.
views := $(BUILD)/views
# The flow variant of each level's final database, whose results folder the
# abstract step reads the routed parasitics from
variant.lane_slice := base
variant.peacock_bae := eco_final
define write_view
	test -f $(final.$(1))/6_final.spef || { echo "views: no routed parasitics $(final.$(1))/6_final.spef"; exit 1; }
	ABSTRACT_VIEWS=1 ABSTRACT_DATABASE=$(PROJECT_ROOT)/$(final.$(1))/6_final.odb \
	ABSTRACT_STAGE=finish ABSTRACT_OUT=$(PROJECT_ROOT)/$(views)/$(1) \
	$(call orfs,$(1)) FLOW_VARIANT=$(variant.$(1)) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=views_$(2) CORNERS=$(2)
endef

.PHONY: lane_slice.views peacock_bae.views views
lane_slice.views: lane_slice.finish
peacock_bae.views: peacock_bae.eco_final
lane_slice.views peacock_bae.views: %.views:
	mkdir -p $(views)/$*
	$(call write_view,$*,slow)
	$(call write_view,$*,fast)
	$(call write_view,$*,typical)
	cp $(final.$*)/6_final.gds $(final.$*)/6_final.v $(final.$*)/6_final.spef $(views)/$*/
	cp constraints/$*.func.sdc constraints/$*.shift.sdc $(wildcard constraints/$*.budget.sdc) $(views)/$*/
	ls -l $(views)/$*
views: lane_slice.views peacock_bae.views

# Whole sign-off of both levels from the sources, then the project's own
# figures, scan shift of both levels, the four-state reset run and idle
# power of both levels. The top's run reads the slice's report from its
# --out folder. The target fails unless both levels pass and every project
# check passes; the figures' own misses are in their logs.
# The parts are targets of their own, so that under make -j the slice's run
# goes beside the top's last flow stages, and the project checks beside the
# top's run. SIGNOFF_RECORD names the levels whose run writes its figures
# to the record (runs/signoff.csv) instead of comparing with it.
SIGNOFF_RECORD ?=
SIGNOFF_JOBS.lane_slice ?= 6
SIGNOFF_JOBS.peacock_bae ?= 8
signoff_run = mkdir -p $(BUILD)/signoff && \
	signoff run signoff/$(1).toml --out $(BUILD)/signoff/$(1) -j $(SIGNOFF_JOBS.$(1)) \
	  $(if $(filter $(1),$(SIGNOFF_RECORD)),--record) | tee $(BUILD)/signoff/$(1).log || true
.PHONY: signoff signoff-lane_slice signoff-peacock_bae signoff-figures signoff-figures-layout signoff-checks
signoff-lane_slice: lane_slice.finish
	$(call signoff_run,lane_slice)
signoff-peacock_bae: signoff-lane_slice peacock_bae.eco_final
	$(call signoff_run,peacock_bae)
# The layout figures run one at a time, because the clock and Gray figures
# extract each level into the same scratch SPEF (under make -j the top's
# clock figures once read a SPEF that the Gray figures were writing). Flat
# timing reads what both sign-off runs write. Each target's output and exit
# status go to a log of its own, which the figures gate reads.
figures_logged = mkdir -p $(FIGURES_OUT) && \
	if $(MAKE) --no-print-directory $(1) > $(FIGURES_OUT)/make_$(1).log 2>&1; then \
	  echo "exit 0" >> $(FIGURES_OUT)/make_$(1).log; \
	else echo "exit $$?" >> $(FIGURES_OUT)/make_$(1).log; fi; \
	grep -h '^PASS\|^FAIL\|^figures' $(FIGURES_OUT)/make_$(1).log || true
figure_targets := figures-area figures-clock figures-gray figures-flat
signoff-figures-layout: lane_slice.finish peacock_bae.eco_final
	$(call figures_logged,figures-area)
	$(call figures_logged,figures-clock)
	$(call figures_logged,figures-gray)
signoff-figures: signoff-figures-layout signoff-peacock_bae
	$(call figures_logged,figures-flat)
# Scan shift and idle power on the top's flat netlist each build a Verilator
# model of 14 to 15 GB, so the checks run one after the other.
signoff-checks: lane_slice.finish peacock_bae.eco_final
	mkdir -p $(BUILD)/signoff
	for check in "scan-shift LEVEL=lane_slice" "scan-shift LEVEL=peacock_bae" four-state \
	    "idle-power LEVEL=lane_slice" "idle-power LEVEL=peacock_bae" realign-record; do \
	  log=$(BUILD)/signoff/$$(echo $$check | tr ' =' '__').log; \
	  if $(MAKE) --no-print-directory $$check > $$log 2>&1; then echo "PASS $$check"; \
	  else echo "FAIL $$check ($$log)"; fi; \
	done | tee $(BUILD)/signoff/project_checks.txt
signoff: signoff-lane_slice signoff-peacock_bae signoff-figures signoff-checks
	tail -n1 $(BUILD)/signoff/lane_slice.log $(BUILD)/signoff/peacock_bae.log
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff/lane_slice.log
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff/peacock_bae.log
	! grep -q "^FAIL" $(BUILD)/signoff/project_checks.txt
	python3 scripts/figures/gate.py --pending signoff/pending $(foreach target,$(figure_targets),$(FIGURES_OUT)/make_$(target).log)

# The figures gate must fail on a figure that misses a limit, on a log whose
# target did not finish and on a figure that could not be measured, and pass
# a listed miss
gate_fault := $(BUILD)/figures_gate_fault
.PHONY: figures-gate-fault
figures-gate-fault:
	rm -rf $(gate_fault) && mkdir -p $(gate_fault)
	printf 'PASS slice utilization 60.1%%\nFAIL top strip utilization 21.7%% (target 53%%)\nexit 1\n' > $(gate_fault)/listed.log
	printf 'PASS core_clk insertion 591.5 ps\nFAIL core_clk skew 120.0 ps (limit 100 ps)\nfigures-clock: FAILED (1 of 2 figures)\nexit 1\n' > $(gate_fault)/skew.log
	printf 'PASS func setup SS +0.7 ps\n' > $(gate_fault)/unfinished.log
	printf 'FAIL cannot run: no SPEF\nfigures-gray: FAILED (could not run)\nexit 1\n' > $(gate_fault)/no_spef.log
	python3 scripts/figures/gate.py --pending signoff/pending $(gate_fault)/listed.log
	for case in skew unfinished no_spef; do \
	  if python3 scripts/figures/gate.py --pending signoff/pending $(gate_fault)/listed.log $(gate_fault)/$$case.log; then \
	    echo "the figures gate passed $$case.log"; exit 1; \
	  fi; \
	done
	@echo "the figures gate failed on the missed skew, the unfinished log and the unmeasured figure, as it must"

# Verilator drops its own -j for the C++ build when it finds a make
# jobserver in the environment, so that under make -j the build of the
# top's flat netlist got a single compile job (idle power: 157 of 973
# files in 45 minutes in run release_5). The project's Verilator builds run
# outside the jobserver, with their pinned thread counts.
verilator_alone = env -u MAKEFLAGS -u MFLAGS $(VERILATOR)

# Scan shift and four-state reset simulations
include scripts/scan_shift/scan_shift.mk
# Idle against full-load standard-cell power
include scripts/idle_power/idle_power.mk

# Project figures that the sign-off command does not measure
include scripts/figures/figures.mk

# Lane realignment record on RTL and netlists
include scripts/realign/realign.mk

# Routing of the top's clock-tree database with the last global overflows
# left to detailed routing, outside the staged flow
.PHONY: peacock_bae.route-congested
peacock_bae.route-congested: peacock_bae.cts
	mkdir -p $(BUILD)/peacock_bae/route_congested
	ROUTE_OUT=$(PROJECT_ROOT)/$(BUILD)/peacock_bae/route_congested \
	  $(call orfs,peacock_bae) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/route_congested.tcl RUN_LOG_NAME_STEM=route_congested
