FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
FLOW_THREADS ?= 8
FLOW_BUILD    = build/flow

# cells barred from repair: DFFHQx4, which has no scan twin, and the negative-edge scan flops; the scan flops that
# replace the flops after the floorplan may be sized and change threshold
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

.PHONY: FORCE
FORCE:

# a stage reruns only when the content of one of its inputs changed
define content_hash
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# scoring partition
score_build   = $(FLOW_BUILD)/sawyer_score
score_results = $(score_build)/orfs/results/asap7/sawyer_score/base
score_rtl     = $(addprefix rtl/,sawyer_pkg.sv sawyer_sram.sv sawyer_clock_gate.sv load_port.sv \
                  match_mem.sv score_lane.sv lane_ctl.sv sawyer_score.sv)
score_sdc     = constraints/sawyer_score_flow.sdc
score_config  = flow/sawyer_score/config.mk
score_orfs    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(CURDIR)/$(score_config) \
                  WORK_HOME=$(CURDIR)/$(score_build)/orfs \
                  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) $(PNR_FLOW_SETTINGS) \
                  DONT_USE_CELLS='$(FLOW_DONT_USE)'
score_report  = $(score_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl

# the router's settings and the barred cells count as an input of every layout stage
score_settings         = $(score_build)/flow.settings
score_floorplan_inputs = $(score_build)/synth/synth.v $(score_sdc) $(score_config) $(score_settings) \
                         flow/sawyer_score/core_size.tcl flow/sawyer_score/floorplan.tcl \
                         flow/sawyer_score/pdn.tcl flow/common/scan_swap.tcl
score_place_inputs     = $(score_results)/2_floorplan.odb $(score_results)/2_floorplan.sdc $(score_config) $(score_settings) \
                         tools/hooks/port_buffers.tcl \
                         flow/common/scan_stitch.tcl flow/common/spares.txt flow/common/spares.tcl \
                         flow/common/spares_fix.tcl
score_cts_inputs       = $(score_results)/3_place.odb $(score_sdc) $(score_config) $(score_settings) flow/common/cts_pre.tcl \
                         flow/common/cts_post.tcl
score_grt_inputs       = $(score_results)/4_cts.odb $(score_results)/4_cts.sdc $(score_config) $(score_settings)
score_route_inputs     = $(score_results)/5_1_grt.odb $(score_results)/5_1_grt.sdc $(score_config) $(score_settings) \
                         tools/hooks/post_route.tcl
score_final_inputs     = $(score_results)/5_route.odb $(score_results)/5_route.sdc $(score_config) $(score_settings)

.PHONY: score-synth score-floorplan score-place score-cts score-grt score-route score-final score-check score-early \
        score-equiv
score-synth: $(score_build)/synth/synth.v
score-floorplan: $(score_build)/floorplan.done
score-place: $(score_build)/place.done
score-cts: $(score_build)/cts.done
score-grt: $(score_build)/grt.done
score-route: $(score_build)/route.done
score-final: $(score_build)/final.done

$(score_build)/synth.hash: FORCE
	$(call content_hash,$(score_rtl) $(score_sdc) tools/synth.tcl)

$(score_build)/synth/synth.v: $(score_build)/synth.hash
	@mkdir -p $(score_build)
	printf '%s\n' $(score_rtl) > $(score_build)/rtl.f
	SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_RUN) sawyer_score $(score_build)/rtl.f $(score_sdc) \
	  $(score_build)/synth > $(score_build)/synth.log 2>&1 || (tail -20 $(score_build)/synth.log; exit 1)
	cat $(score_build)/synth/results.txt

# rewritten only when the settings change
define settings_file
	@mkdir -p $(dir $(1))
	@echo "$(PNR_FLOW_SETTINGS) DONT_USE_CELLS=$(FLOW_DONT_USE)" > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

$(score_settings): FORCE
	$(call settings_file,$@)

$(score_build)/floorplan.hash: FORCE $(score_settings) | $(score_build)/synth/synth.v
	$(call content_hash,$(score_floorplan_inputs))

$(score_build)/floorplan.done: $(score_build)/floorplan.hash
	mkdir -p $(score_results)
	cp $(score_build)/synth/synth.v $(score_results)/1_2_yosys.v
	cp $(score_sdc) $(score_results)/1_2_yosys.sdc
	$(score_orfs) do-1_synth do-floorplan
	SAWYER_STAGE=2_floorplan $(score_report) RUN_LOG_NAME_STEM=2_report
	touch $@

$(score_build)/place.hash: FORCE | $(score_build)/floorplan.done
	$(call content_hash,$(score_place_inputs))

$(score_build)/place.done: $(score_build)/place.hash
	$(score_orfs) do-place
	SAWYER_STAGE=3_place $(score_report) RUN_LOG_NAME_STEM=3_report
	touch $@

$(score_build)/cts.hash: FORCE | $(score_build)/place.done
	$(call content_hash,$(score_cts_inputs))

$(score_build)/cts.done: $(score_build)/cts.hash
	$(score_orfs) do-cts
	SAWYER_STAGE=4_cts $(score_report) RUN_LOG_NAME_STEM=4_report
	touch $@

$(score_build)/grt.hash: FORCE | $(score_build)/cts.done
	$(call content_hash,$(score_grt_inputs))

$(score_build)/grt.done: $(score_build)/grt.hash
	$(score_orfs) do-grt
	touch $@

$(score_build)/route.hash: FORCE | $(score_build)/grt.done
	$(call content_hash,$(score_route_inputs))

$(score_build)/route.done: $(score_build)/route.hash
	$(score_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	SAWYER_STAGE=5_route $(score_report) RUN_LOG_NAME_STEM=5_report
	touch $@

$(score_build)/final.hash: FORCE | $(score_build)/route.done
	$(call content_hash,$(score_final_inputs))

$(score_build)/final.done: $(score_build)/final.hash
	$(score_orfs) do-finish do-gds
	SAWYER_STAGE=6_final $(score_report) RUN_LOG_NAME_STEM=6_report_own
	touch $@

# own checks, equivalence of the final netlist and the early sign-off on the placed layout
score-check: $(score_build)/place.done
	$(PYTHON) scripts/check_floorplan.py $(score_config) $(score_results)/3_place.def
	$(PYTHON) scripts/check_vt.py $(score_results)/3_place.def

score-equiv: $(score_build)/final.done
	$(PYTHON) tools/equiv_job.py sawyer_score $(score_build)/synth/synth.v $(score_results)/6_final.v \
	  $(score_build)/equiv
	cd "$$(readlink -f $(score_build)/equiv)" && $(EQUIV_RUN) job.yaml

score-early: $(score_build)/place.done
	signoff run signoff/sawyer_score.toml --early $(score_results)/3_place.def \
	  --out build/signoff-early-score -j 4
