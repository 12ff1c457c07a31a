# Underflow ECO on release 1.2 (release 1.3)

# The patches apply to copies of rtl/ and tb/ under the build folder, never
# to the frozen sources. The ECO script edits release 1.2's routed slice, and
# the top takes the new slice's views and GDS into eco_final's database.
eco := underflow
eco_variant := eco_$(eco)
eco_build := $(BUILD)/$(eco_variant)
eco_sources := $(eco_build)/src
eco_designs := $(eco_build)/designs
eco_patches := eco/$(eco)/elastic_buffer.patch eco/$(eco)/bench.patch
eco_slice_results := $(BUILD)/lane_slice/results/asap7/lane_slice/$(eco_variant)
eco_top_results := $(BUILD)/peacock_bae/results/asap7/peacock_bae/$(eco_variant)
eco_slice_views := $(BUILD)/lane_slice/abstract_$(eco_variant)

# The ECO's own stages run on a fixed thread count, so that they repeat
# exactly whatever NUM_CORES the rest of the build takes
ECO_CORES := 4
eco_orfs = $(call orfs,$(1)) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=$(eco_variant)

# Patched sources and design descriptions. The layout stages follow only
# the RTL and its patch.
digest.eco.rtl := $(call digest,,eco/$(eco)/elastic_buffer.patch rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)
digest.eco.sources := $(call digest,$(digest.eco.rtl),$(eco_patches) eco/design_json.py designs/*.json \
	tb/*.sv tb/models/*.v)
.PHONY: eco-sources
eco-sources:
	$(call run_stage,$(eco_variant),sources,$(digest.eco.sources),$(eco_designs)/peacock_bae.json,\
	  rm -rf $(eco_sources) $(eco_designs) && mkdir -p $(eco_sources) $(eco_designs) && \
	  cp -r rtl tb $(eco_sources)/ && \
	  for patch in $(eco_patches); do \
	    echo "eco: applying $$patch"; patch -p1 --fuzz=0 --batch -d $(eco_sources) < $$patch; \
	  done && \
	  for level in lane_slice peacock_bae; do \
	    python3 eco/design_json.py --design designs/$$level.json --sources $(eco_sources) \
	      --output $(eco_designs)/$$level.json; \
	  done)

# Synthesis of the patched slice RTL: the target logic, and the netlist that
# sign-off's equivalence compares the ECO with
eco_slice_rtl = $(addprefix $(PROJECT_ROOT)/$(eco_sources)/rtl/common/,sync_cell.sv reset_sync.sv clock_gate.sv ring_node.sv) \
	$(addprefix $(PROJECT_ROOT)/$(eco_sources)/rtl/slice/,$(sort $(notdir $(wildcard rtl/slice/*.sv))))
digest.lane_slice.eco_synth := $(call digest,$(digest.eco.rtl),$(inputs.lane_slice.synth))
.PHONY: lane_slice.eco_synth
lane_slice.eco_synth: eco-sources
	$(call run_stage,lane_slice,eco_synth,$(digest.lane_slice.eco_synth),$(eco_slice_results)/1_synth.odb,\
	  $(call eco_orfs,lane_slice) 'VERILOG_FILES=$(eco_slice_rtl)' $(orfs_targets.synth))

# The change on release 1.2's routed slice, then the flow's final report and
# GDS in the ECO's variant
digest.lane_slice.eco := $(call digest,$(digest.lane_slice.finish) $(digest.lane_slice.eco_synth),eco/$(eco)/slice.tcl)
.PHONY: lane_slice.eco_$(eco)
lane_slice.eco_$(eco): lane_slice.finish lane_slice.eco_synth
	$(call run_stage,lane_slice,$(eco_variant),$(digest.lane_slice.eco),$(eco_slice_results)/6_final.gds,\
	  rm -f $(eco_slice_results)/6_* && \
	  for suffix in odb sdc spef; do \
	    cp $(call results,lane_slice)/6_final.$$suffix $(eco_slice_results)/6_eco_start.$$suffix; \
	  done && \
	  $(call eco_orfs,lane_slice) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/$(eco)/slice.tcl \
	    RUN_LOG_NAME_STEM=6_$(eco_variant) && \
	  cp $(eco_slice_results)/6_eco_start.sdc $(eco_slice_results)/6_1_fill.sdc && \
	  cp $(eco_slice_results)/6_eco_start.sdc $(eco_slice_results)/6_final.sdc && \
	  $(call eco_orfs,lane_slice) do-6_report do-gds)

# Views of the new slice for the top, one corner a session. The top's
# placement and pins rest on release 1.2's abstract, so the new LEF must be
# the same file.
define write_eco_view
	ABSTRACT_VIEWS=1 ABSTRACT_DATABASE=$(PROJECT_ROOT)/$(eco_slice_results)/6_final.odb \
	ABSTRACT_STAGE=finish ABSTRACT_OUT=$(PROJECT_ROOT)/$(eco_slice_views) \
	$(call eco_orfs,lane_slice) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(1) CORNERS=$(1)
endef
digest.lane_slice.eco_abstract := $(call digest,$(digest.lane_slice.eco) $(digest.lane_slice.abstract),\
	flow/common/abstract.tcl constraints/lane_slice.func.sdc)
.PHONY: lane_slice.eco_abstract
lane_slice.eco_abstract: lane_slice.eco_$(eco) lane_slice.abstract
	$(call run_stage,lane_slice,eco_abstract,$(digest.lane_slice.eco_abstract),$(eco_slice_views)/lane_slice_typical.lib,\
	  rm -rf $(eco_slice_views) && mkdir -p $(eco_slice_views) && \
	  $(call write_eco_view,slow) && \
	  $(call write_eco_view,fast) && \
	  $(call write_eco_view,typical) && \
	  { cmp $(slice_views)/lane_slice.lef $(eco_slice_views)/lane_slice.lef \
	    || { echo "eco: the new slice's LEF differs from release 1.2's"; rm -f $(eco_slice_views)/lane_slice_typical.lib; false; }; })

# Synthesis of the top on the patched RTL. The slice is a black box there,
# so the netlist must equal release 1.2's but for source attributes.
eco_source_attribute := (* src = 
eco_top_rtl = $(foreach folder,common slice top,$(addprefix $(PROJECT_ROOT)/$(eco_sources)/rtl/$(folder)/,\
	$(sort $(notdir $(wildcard rtl/$(folder)/*.sv)))))
digest.peacock_bae.eco_synth := $(call digest,$(digest.eco.rtl) $(digest.peacock_bae.synth),)
.PHONY: peacock_bae.eco_synth
peacock_bae.eco_synth: eco-sources peacock_bae.synth
	$(call run_stage,peacock_bae,eco_synth,$(digest.peacock_bae.eco_synth),$(eco_top_results)/1_synth.odb,\
	  rm -rf $(eco_top_results) && \
	  $(call eco_orfs,peacock_bae) 'VERILOG_FILES=$(eco_top_rtl)' $(orfs_targets.synth) && \
	  grep -v -F '$(eco_source_attribute)' $(call results,peacock_bae)/1_2_yosys.v > $(eco_top_results)/release.v && \
	  grep -v -F '$(eco_source_attribute)' $(eco_top_results)/1_2_yosys.v > $(eco_top_results)/patched.v && \
	  { cmp $(eco_top_results)/release.v $(eco_top_results)/patched.v \
	    || { echo "eco: the top's netlist on the patched RTL differs from release 1.2's"; \
	         rm -f $(eco_top_results)/1_synth.odb; false; }; })

# The top: eco_final's database as it is, with the new slice's views and GDS
digest.peacock_bae.eco := $(call digest,$(digest.peacock_bae.eco_final) $(digest.lane_slice.eco_abstract) \
	$(digest.peacock_bae.eco_synth),)
.PHONY: peacock_bae.eco_$(eco)
peacock_bae.eco_$(eco): peacock_bae.eco_final lane_slice.eco_abstract peacock_bae.eco_synth
	$(call run_stage,peacock_bae,$(eco_variant),$(digest.peacock_bae.eco),$(eco_top_results)/6_final.gds,\
	  rm -f $(eco_top_results)/6_* && \
	  cp $(final_results)/6_final.odb $(eco_top_results)/6_1_fill.odb && \
	  cp $(final_results)/6_final.sdc $(eco_top_results)/6_1_fill.sdc && \
	  cp $(final_results)/6_final.sdc $(eco_top_results)/6_final.sdc && \
	  $(call eco_orfs,peacock_bae) SLICE_VIEWS=$(PROJECT_ROOT)/$(eco_slice_views) \
	    ADDITIONAL_GDS=$(PROJECT_ROOT)/$(eco_slice_results)/6_final.gds do-6_report do-gds)

.PHONY: eco
eco: peacock_bae.eco_$(eco)

# Sign-off of the ECO, then the project's figures and checks on its
# databases, its patched RTL and its bench
SIGNOFF_JOBS.lane_slice_eco ?= 6
SIGNOFF_JOBS.peacock_bae_eco ?= 8
eco_figures_args := FIGURES_OUT=$(BUILD)/figures_$(eco_variant) \
	FIGURES_SLICE_DB=$(eco_slice_results)/6_final.odb FIGURES_TOP_DB=$(eco_top_results)/6_final.odb \
	FIGURES_SLICE_VIEWS=$(eco_slice_views) \
	FLAT_SLICE_OUT=$(BUILD)/signoff/lane_slice_eco FLAT_TOP_OUT=$(BUILD)/signoff/peacock_bae_eco
eco_check_args := SHIFT_DIR=$(BUILD)/shift_$(eco_variant) \
	SHIFT_DB.lane_slice=$(eco_slice_results)/6_final.odb SHIFT_DB.peacock_bae=$(eco_top_results)/6_final.odb \
	FOUR_STATE_SOURCES=$(eco_sources) \
	IDLE_POWER_DIR=$(BUILD)/idle_power_$(eco_variant) \
	IDLE_VARIANT.lane_slice=$(eco_variant) IDLE_VARIANT.peacock_bae=$(eco_variant) \
	REALIGN_DIR=$(BUILD)/realign_$(eco_variant) REALIGN_SOURCES=$(eco_sources) \
	REALIGN_SLICE_DB=$(eco_slice_results)/6_final.odb REALIGN_TOP_DB=$(eco_top_results)/6_final.odb \
	REALIGN_RECORD=runs/realign_$(eco).rst REALIGN_NOTES= \
	REALIGN_TITLE="Lane realignment after the underflow ECO" \
	REALIGN_SOURCES_NOTE="with the ECO's patches applied to copies of the RTL and testbench"

.PHONY: signoff-eco signoff-lane_slice_eco signoff-peacock_bae_eco signoff-figures-eco signoff-figures-layout-eco signoff-checks-eco
signoff-lane_slice_eco: lane_slice.eco_$(eco)
	$(call signoff_run,lane_slice_eco)
signoff-peacock_bae_eco: signoff-lane_slice_eco peacock_bae.eco_$(eco)
	$(call signoff_run,peacock_bae_eco)
signoff-figures-layout-eco: lane_slice.eco_$(eco) peacock_bae.eco_$(eco)
	$(MAKE) --no-print-directory -j1 -k figures-area figures-clock figures-gray $(eco_figures_args) || true
signoff-figures-eco: signoff-figures-layout-eco signoff-peacock_bae_eco
	$(MAKE) --no-print-directory figures-flat $(eco_figures_args) || true
signoff-checks-eco: lane_slice.eco_$(eco) peacock_bae.eco_$(eco)
	mkdir -p $(BUILD)/signoff
	for check in "scan-shift LEVEL=lane_slice" "scan-shift LEVEL=peacock_bae" four-state \
	    "idle-power LEVEL=lane_slice" "idle-power LEVEL=peacock_bae" realign-record eco-wires eco-proof eco-bench-frozen; do \
	  log=$(BUILD)/signoff/$(eco_variant)_$$(echo $$check | tr ' =' '__').log; \
	  if $(top_sim_lock) $(MAKE) --no-print-directory $$check $(eco_check_args) > $$log 2>&1; then echo "PASS $$check"; \
	  else echo "FAIL $$check ($$log)"; fi; \
	done | tee $(BUILD)/signoff/project_checks_$(eco_variant).txt
signoff-eco: signoff-lane_slice_eco signoff-peacock_bae_eco signoff-figures-eco signoff-checks-eco
	tail -n1 $(BUILD)/signoff/lane_slice_eco.log $(BUILD)/signoff/peacock_bae_eco.log
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff/lane_slice_eco.log
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff/peacock_bae_eco.log
	! grep -q "^FAIL" $(BUILD)/signoff/project_checks_$(eco_variant).txt

# Function checks of the ECO for continuous integration, the slice's and the
# top's as two parts that run side by side
.PHONY: ci-function-eco-slice ci-function-eco-top
ci-function-eco-slice: eco-sources
	signoff run signoff/lane_slice_eco.toml --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/ci_lane_slice_eco -j $(CI_ECO_SLICE_JOBS)
	$(ci_time)
ci-function-eco-top: eco-sources
	signoff run signoff/peacock_bae_eco.toml --only lock,design,bench \
	  --out $(BUILD)/signoff/ci_peacock_bae_eco -j $(CI_ECO_TOP_JOBS)
	$(ci_time)

# Wires of the Gray pointer buses: release 1.2's against the ECO's
eco_wires := $(BUILD)/wires_$(eco_variant)
eco_gray_nets := read_gray_q|write_gray_sync[.]d
define eco_write_def
	PICTURE_DATABASE=$(1) PICTURE_DEF=$(2) openroad -exit -no_init -no_splash scripts/write_def.tcl > $(2).log 2>&1 \
	  || { tail -n 20 $(2).log; false; }
endef
.PHONY: eco-wires eco-wires-fault
eco-wires: lane_slice.eco_$(eco)
	mkdir -p $(eco_wires)
	$(call eco_write_def,$(call results,lane_slice)/6_final.odb,$(eco_wires)/release.def)
	$(call eco_write_def,$(eco_slice_results)/6_final.odb,$(eco_wires)/eco.def)
	python3 eco/wire_diff.py --before $(eco_wires)/release.def --after $(eco_wires)/eco.def \
	  --keep '$(eco_gray_nets)' --output $(eco_wires)/wires.txt

# The first wire of one Gray net moved in a copy of the ECO's DEF: the check
# must fail on that net alone
eco-wires-fault: eco-wires
	sed '/^ *- u_elastic_buffer[.]u_write_gray_sync[.]d\\\[0\\\] (/,/;$$/ s/+ ROUTED \(M[0-9]\) ( \([0-9]*\) /+ ROUTED \1 ( 1\2 /' \
	  $(eco_wires)/eco.def > $(eco_wires)/fault.def
	if python3 eco/wire_diff.py --before $(eco_wires)/release.def --after $(eco_wires)/fault.def \
	    --keep '$(eco_gray_nets)' --output $(eco_wires)/fault.txt > /dev/null; then \
	  cat $(eco_wires)/fault.txt; echo "eco-wires-fault: the check passed a moved Gray wire"; exit 1; \
	fi
	grep '^FAIL' $(eco_wires)/fault.txt
	test "$$(grep -c '^FAIL' $(eco_wires)/fault.txt)" -eq 1
	grep -q '^FAIL u_elastic_buffer.u_write_gray_sync.d\\\[0\\\] changed$$' $(eco_wires)/fault.txt
	@echo "eco-wires-fault: failed on the moved Gray wire alone, as it must"

# Hand-off views of the ECO's levels, one Liberty corner a session
eco_views := $(BUILD)/views_$(eco_variant)
eco_results.lane_slice := $(eco_slice_results)
eco_results.peacock_bae := $(eco_top_results)
eco_view_args.peacock_bae := SLICE_VIEWS=$(PROJECT_ROOT)/$(eco_slice_views)
define write_eco_handoff_view
	ABSTRACT_VIEWS=1 ABSTRACT_DATABASE=$(PROJECT_ROOT)/$(eco_results.$(1))/6_final.odb \
	ABSTRACT_STAGE=finish ABSTRACT_OUT=$(PROJECT_ROOT)/$(eco_views)/$(1) \
	$(call eco_orfs,$(1)) $(eco_view_args.$(1)) run \
	  RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=views_$(2) CORNERS=$(2)
endef
.PHONY: views-eco lane_slice.views-eco peacock_bae.views-eco
lane_slice.views-eco: lane_slice.eco_$(eco)
peacock_bae.views-eco: peacock_bae.eco_$(eco)
lane_slice.views-eco peacock_bae.views-eco: %.views-eco:
	mkdir -p $(eco_views)/$*
	$(call write_eco_handoff_view,$*,slow)
	$(call write_eco_handoff_view,$*,fast)
	$(call write_eco_handoff_view,$*,typical)
	cp $(eco_results.$*)/6_final.gds $(eco_results.$*)/6_final.v $(eco_results.$*)/6_final.spef $(eco_views)/$*/
	cp constraints/$*.func.sdc constraints/$*.shift.sdc $(wildcard constraints/$*.budget.sdc) $(eco_views)/$*/
	ls -l $(eco_views)/$*
views-eco: lane_slice.views-eco peacock_bae.views-eco

# Proof that the buffer counts an underflow only after it fetched from an
# empty buffer, with a cover that an underflow can be counted at all. The
# write side is left free, so the buffer's own level assertion, which needs
# the write side's reset and clock ratio, is left out of the proof's copy.
# The frozen RTL must fail the proof. SymbiYosys reads make's MAKEFLAGS for a
# jobserver and stops on the quoted variables that make signoff passes (run
# release_5), so it runs without them.
eco_proof := $(BUILD)/proof_$(eco_variant)
define eco_prove
	rm -rf $(eco_proof)/$(1) && mkdir -p $(eco_proof)/$(1) && \
	cp rtl/common/sync_cell.sv eco/$(eco)/underflow.sby $(eco_proof)/$(1)/ && \
	python3 eco/formal_copy.py --rtl $(2) --property eco/$(eco)/underflow_property.sv \
	  --drop read_behind_write --output $(eco_proof)/$(1)/elastic_buffer.sv && \
	( cd $(eco_proof)/$(1) && timeout 900 env -u MAKEFLAGS -u MFLAGS sby -f underflow.sby > sby.log 2>&1 )
endef
.PHONY: eco-proof eco-proof-fault
eco-proof: eco-sources
	$(call eco_prove,patched,$(eco_sources)/rtl/slice/elastic_buffer.sv) \
	  || { grep -E 'summary|DONE|ERROR' $(eco_proof)/patched/sby.log; false; }
	grep -E 'successful proof|reached cover|DONE' $(eco_proof)/patched/sby.log
	grep -q '\[underflow_prove\] DONE (PASS' $(eco_proof)/patched/sby.log
	grep -q '\[underflow_cover\] DONE (PASS' $(eco_proof)/patched/sby.log

eco-proof-fault:
	if ( $(call eco_prove,frozen,rtl/slice/elastic_buffer.sv) ); then \
	  echo "eco-proof-fault: the proof passed the frozen RTL"; exit 1; \
	fi
	grep -E 'failed assertion|DONE' $(eco_proof)/frozen/sby.log
	grep -q 'failed assertion elastic_buffer.underflow_empty' $(eco_proof)/frozen/sby.log
	@echo "eco-proof-fault: the frozen RTL fails the proof, as it must"

# The patched testbench on the frozen RTL: both realign runs must fail, on
# an underflow count. REALIGN_SOURCES is emptied here because make signoff
# passes the ECO's sources to every check on the command line, which sub-makes
# inherit (in run release_5 the frozen-RTL run then built the patched RTL and
# passed, and this check failed, as it must).
eco_frozen_bench := $(BUILD)/realign_frozen_bench
.PHONY: eco-bench-frozen
eco-bench-frozen: eco-sources
	$(MAKE) --no-print-directory realign-rtl REALIGN_DIR=$(eco_frozen_bench) \
	  REALIGN_SOURCES= REALIGN_BENCH_SOURCES=$(eco_sources) REALIGN_SEEDS="1 2"
	for seed in 1 2; do \
	  log=$(eco_frozen_bench)/rtl/seed_$$seed.log; \
	  grep -h '^BENCH' $$log || true; \
	  if grep -q '^BENCH PASS' $$log || ! grep -q '^BENCH FAIL.*UNDERFLOWS [1-9]' $$log; then \
	    echo "eco-bench-frozen: seed $$seed did not fail on an underflow count"; exit 1; \
	  fi; \
	done
	@echo "eco-bench-frozen: the patched testbench fails on the frozen RTL, as it must"

# Close views of the slice where the ECO placed its cells, release 1.2's
# routed slice and the ECO's: 4 um square around the new NAND2's place
.PHONY: pictures-eco
pictures-eco: lane_slice.eco_$(eco)
	PICTURE_DATABASE=$(final.lane_slice)/6_final.odb PICTURE_DEF=$(BUILD)/lane_slice/picture_route_zoom.def \
	  openroad -exit -no_init -no_splash scripts/write_def.tcl
	PICTURE_DATABASE=$(eco_slice_results)/6_final.odb PICTURE_DEF=$(BUILD)/lane_slice/picture_$(eco_variant)_zoom.def \
	  openroad -exit -no_init -no_splash scripts/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/lane_slice/picture_route_zoom.def \
	  -rd lefs=$(platform_lefs) -rd out=runs/lane_slice_route_zoom.png -rd width=700 -rd height=700 \
	  -rd center_on=eco_$(eco)_count -rd center_def=$(BUILD)/lane_slice/picture_$(eco_variant)_zoom.def -rd span=4
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/lane_slice/picture_$(eco_variant)_zoom.def \
	  -rd lefs=$(platform_lefs) -rd out=runs/lane_slice_$(eco_variant)_zoom.png -rd width=700 -rd height=700 \
	  -rd center_on=eco_$(eco)_count -rd span=4
