# partition abstract
ABSTRACT_SOURCE ?= 6_final
abstract_dir    = $(FLOW_BUILD)/abstract
abstract_db     = $(score_results)/$(ABSTRACT_SOURCE).odb
abstract_spef   = $(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(score_results)/6_final.spef)
asap7_libs      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_groups    = AO_%_211120 INVBUF_%_220122 OA_%_211120 SEQ_%_220123 SIMPLE_%_211120
corner_libs     = $(foreach vt,R L SL,$(foreach group,$(asap7_groups), \
                    $(wildcard $(asap7_libs)/asap7sc7p5t_$(subst %,$(vt)VT_$(1)_nldm,$(group)).lib*))) \
                  $(asap7_libs)/fakeram_256x128.lib
abstract_pnr    = ABSTRACT_DB=$(CURDIR)/$(abstract_db) ABSTRACT_DIR=$(CURDIR)/$(abstract_dir) \
                  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS)

# the partition's databases come from its own stages
$(addprefix $(score_results)/,6_final.odb 6_final.spef 6_final.gds 6_final.def 6_final.v): $(score_build)/final.done ;
$(score_results)/4_cts.odb: $(score_build)/cts.done ;

.PHONY: abstract
abstract: $(abstract_dir)/sawyer_score.lef $(addprefix $(abstract_dir)/sawyer_score_,SS.lib TT.lib FF.lib)

$(abstract_dir)/sawyer_score.lef: $(abstract_db) flow/abstract/lef.tcl flow/abstract/obstruct.py
	@mkdir -p $(abstract_dir)
	$(abstract_pnr) flow/abstract/lef.tcl > $(abstract_dir)/lef.log 2>&1 || (tail -20 $(abstract_dir)/lef.log; exit 1)
	$(PYTHON) flow/abstract/obstruct.py $(abstract_dir)/sawyer_score.raw.lef $(abstract_dir)/m6_bands.txt $@

# the views take no driving cell, which would count into every arc
$(abstract_dir)/views.sdc: $(score_sdc)
	@mkdir -p $(abstract_dir)
	echo "# generated from $(score_sdc) without set_driving_cell" > $@
	grep -v '^set_driving_cell' $(score_sdc) >> $@

# one session a corner
$(abstract_dir)/sawyer_score_%.lib: $(abstract_db) $(abstract_dir)/views.sdc flow/abstract/views.tcl
	ABSTRACT_CORNER=$* ABSTRACT_LIBS='$(call corner_libs,$*)' ABSTRACT_SDC=$(CURDIR)/$(abstract_dir)/views.sdc \
	  ABSTRACT_SPEF=$(abspath $(abstract_spef)) $(abstract_pnr) flow/abstract/views.tcl \
	  > $(abstract_dir)/views_$*.log 2>&1 || (tail -20 $(abstract_dir)/views_$*.log; exit 1)
	test -s $(abstract_dir)/sawyer_score_$*.latency || (echo "no mean latency of the $* view"; exit 1)

# the mean latency of the copy's registers, written with the view
$(abstract_dir)/sawyer_score_%.latency: $(abstract_dir)/sawyer_score_%.lib ;

# top level
top_build   = $(FLOW_BUILD)/sawyer_ransac
top_results = $(top_build)/orfs/results/asap7/sawyer_ransac/base
score_only  = $(filter-out rtl/sawyer_pkg.sv rtl/sawyer_sram.sv rtl/sawyer_clock_gate.sv,$(score_rtl))
top_rtl     = rtl/sawyer_pkg.sv $(filter-out rtl/sawyer_pkg.sv $(score_only),$(wildcard rtl/*.sv))
top_sdc     = constraints/sawyer_ransac_flow.sdc
top_config  = flow/sawyer_ransac/config.mk
top_views   = $(abstract_dir)/sawyer_score.lef $(abstract_dir)/sawyer_score_SS.lib $(abstract_dir)/sawyer_score_FF.lib \
              $(abstract_dir)/sawyer_score_SS.latency
top_orfs    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(CURDIR)/$(top_config) \
                WORK_HOME=$(CURDIR)/$(top_build)/orfs \
                SAWYER_ABSTRACT_DIR=$(CURDIR)/$(abstract_dir) \
                OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(FLOW_THREADS) $(PNR_FLOW_SETTINGS) \
                DONT_USE_CELLS='$(FLOW_DONT_USE)'
top_report  = $(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl

top_settings         = $(top_build)/flow.settings
top_floorplan_inputs = $(top_build)/synth/synth.v $(top_sdc) $(top_config) $(top_settings) $(top_views) \
                       $(addprefix flow/sawyer_ransac/,die.tcl floorplan.tcl pins.tcl bands.tcl pdn.tcl) \
                       flow/common/scan_swap.tcl flow/sawyer_ransac/scan_swap.tcl
top_place_inputs     = $(top_results)/2_floorplan.odb $(top_config) $(top_settings) tools/hooks/port_buffers.tcl \
                       flow/common/scan_stitch.tcl \
                       flow/common/spares.txt flow/common/spares.tcl flow/common/spares_fix.tcl
top_cts_inputs       = $(top_results)/3_place.odb $(top_config) $(top_settings) flow/sawyer_ransac/cts_pre.tcl flow/sawyer_ransac/cts_post.tcl flow/common/cts_post.tcl
top_grt_inputs       = $(top_results)/4_cts.odb $(top_config) $(top_settings)
top_route_inputs     = $(top_results)/5_1_grt.odb $(top_config) $(top_settings) tools/hooks/post_route.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final
top-synth: $(top_build)/synth/synth.v
top-floorplan: $(top_build)/floorplan.done
top-place: $(top_build)/place.done
top-cts: $(top_build)/cts.done
top-grt: $(top_build)/grt.done
top-route: $(top_build)/route.done
top-final: $(top_build)/final.done

# the partition is a black box, timed by its slow view
# clock gates for register enables; none in the port units, whose valid and handshake registers run on
# the free clock, and none for the match input, whose enable comes late from its port
TOP_CLOCK_GATING ?= 1
top_gate_except   = u_match_in u_pose_out u_axi_regs u_port_regs
top_gating        = SYNTH_CLOCK_GATING=$(TOP_CLOCK_GATING) \
                    SYNTH_CLOCK_GATING_EXCEPT='$(foreach unit,$(top_gate_except),$(unit).* $(unit)/*)'

$(top_build)/synth.hash: FORCE | $(abstract_dir)/sawyer_score_SS.lib
	@mkdir -p $(top_build)
	@echo "$(top_gating)" > $(top_build)/synth.settings
	$(call content_hash,$(top_rtl) $(top_sdc) tools/synth.tcl $(abstract_dir)/sawyer_score_SS.lib $(top_build)/synth.settings)

$(top_build)/synth/synth.v: $(top_build)/synth.hash
	@mkdir -p $(top_build)
	printf '%s\n' $(top_rtl) > $(top_build)/rtl.f
	$(top_gating) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EXTRA_LIBERTY=$(CURDIR)/$(abstract_dir)/sawyer_score_SS.lib \
	  $(SYNTH_RUN) sawyer_ransac $(top_build)/rtl.f $(top_sdc) $(top_build)/synth \
	  > $(top_build)/synth.log 2>&1 || (tail -20 $(top_build)/synth.log; exit 1)
	$(SYNTH_SUMMARY) $(top_build)/synth.log

# cells by unit and part; the hierarchy is kept for grouping only, so the netlist equals the flat one
.PHONY: top-breakdown
top-breakdown: $(top_build)/synth/synth.v
	SYNTH_BREAKDOWN=1 $(top_gating) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_EXTRA_LIBERTY=$(CURDIR)/$(abstract_dir)/sawyer_score_SS.lib \
	  $(SYNTH_RUN) sawyer_ransac $(top_build)/rtl.f $(top_sdc) $(top_build)/breakdown \
	  > $(top_build)/breakdown.log 2>&1 || (tail -20 $(top_build)/breakdown.log; exit 1)
	$(PYTHON) scripts/cell_breakdown.py $(top_build)/breakdown/cell_usage_by_module.txt \
	  --flat $(top_build)/synth/cell_usage.txt

$(top_settings): FORCE
	$(call settings_file,$@)

$(top_build)/floorplan.hash: FORCE $(top_settings) | $(top_build)/synth/synth.v $(top_views)
	$(call content_hash,$(top_floorplan_inputs))

$(top_build)/floorplan.done: $(top_build)/floorplan.hash
	mkdir -p $(top_results)
	cp $(top_build)/synth/synth.v $(top_results)/1_2_yosys.v
	cp $(top_sdc) $(top_results)/1_2_yosys.sdc
	$(top_orfs) do-1_synth do-floorplan
	SAWYER_STAGE=2_floorplan $(top_report) RUN_LOG_NAME_STEM=2_report
	touch $@

$(top_build)/place.hash: FORCE | $(top_build)/floorplan.done
	$(call content_hash,$(top_place_inputs))

$(top_build)/place.done: $(top_build)/place.hash
	$(top_orfs) do-place
	SAWYER_STAGE=3_place $(top_report) RUN_LOG_NAME_STEM=3_report
	touch $@

$(top_build)/cts.hash: FORCE | $(top_build)/place.done
	$(call content_hash,$(top_cts_inputs))

$(top_build)/cts.done: $(top_build)/cts.hash
	$(top_orfs) do-cts
	SAWYER_STAGE=4_cts $(top_report) RUN_LOG_NAME_STEM=4_report
	touch $@

$(top_build)/grt.hash: FORCE | $(top_build)/cts.done
	$(call content_hash,$(top_grt_inputs))

$(top_build)/grt.done: $(top_build)/grt.hash
	$(top_orfs) do-grt
	touch $@

$(top_build)/route.hash: FORCE | $(top_build)/grt.done
	$(call content_hash,$(top_route_inputs))

$(top_build)/route.done: $(top_build)/route.hash
	$(top_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	SAWYER_STAGE=5_route $(top_report) RUN_LOG_NAME_STEM=5_report
	touch $@

$(top_build)/final.hash: FORCE | $(top_build)/route.done
	$(call content_hash,$(top_results)/5_route.odb $(top_results)/5_route.sdc $(top_config) $(top_settings))

# the partition's layout is merged into the top's GDS
$(top_build)/final.done: $(top_build)/final.hash
	$(top_orfs) ADDITIONAL_GDS=$(CURDIR)/$(score_results)/6_final.gds \
	  PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/sawyer_ransac/final_report_pre.tcl do-finish do-gds
	SAWYER_STAGE=6_final $(top_report) RUN_LOG_NAME_STEM=6_report_own
	touch $@

# the signed-off top is the top's own layout, built from the work tree's RTL
top_signed      = $(top_results)
top_signed_done = $(top_build)/final.done

# a metal-only ECO of the top on its signed-off layout (Integration notes, Metal-only ECO), as a flow variant beside
# it: make top-eco TOP_ECO=NAME; the stage reruns when the RTL, the base or the stage's scripts change
TOP_ECO        ?=
top_eco_results = $(top_build)/orfs/results/asap7/sawyer_ransac/eco_$(TOP_ECO)
top_eco_done    = build/eco/$(TOP_ECO).done
top_eco_inputs  = $(top_rtl) $(top_sdc) $(top_results)/6_final.odb $(top_build)/synth/synth.v flow/eco.mk \
                  $(wildcard flow/eco/*.tcl scripts/eco_*.py tools/eco_*) flow/common/spares.txt \
                  $(abstract_dir)/sawyer_score_SS.lib

.PHONY: top-eco
top-eco:
	@test -n "$(TOP_ECO)" || (echo "top-eco: name the change with TOP_ECO=NAME"; exit 1)
	$(MAKE) --no-print-directory $(top_eco_done)

build/eco/$(TOP_ECO).hash: FORCE | $(top_build)/final.done
	$(call content_hash,$(top_eco_inputs))

$(top_eco_done): build/eco/$(TOP_ECO).hash
	$(MAKE) --no-print-directory eco ECO=$(TOP_ECO) ECO_LEVEL=top ECO_THREADS=$(FLOW_THREADS)
	touch $@

# timing of the paths through the ECO's endpoints and new registers, in the base and after the ECO, and the layers
# that its wiring touched
eco_paths_dir = build/eco/$(TOP_ECO)_record
eco_path_run  = $(top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco/paths.tcl RUN_LOG_NAME_STEM=6_eco_paths

.PHONY: eco-record
eco-record:
	@test -f $(top_eco_done) || (echo "eco-record: run make top-eco TOP_ECO=NAME first"; exit 1)
	@mkdir -p $(eco_paths_dir)
	( cat build/eco/$(TOP_ECO)/cone/endpoint_pins.txt; \
	  awk '$$1 == "connect" && $$2 ~ /SDF/ && $$3 == "D" {print $$2 "/D"}' build/eco/$(TOP_ECO)/assign/edits.txt ) \
	  > $(eco_paths_dir)/pins.txt
	ECO_PATH_PINS=$(CURDIR)/$(eco_paths_dir)/pins.txt ECO_PATH_OUT=$(CURDIR)/$(eco_paths_dir)/paths_base.tsv \
	  $(eco_path_run) > $(eco_paths_dir)/paths_base.log 2>&1 || (tail -20 $(eco_paths_dir)/paths_base.log; exit 1)
	ECO_PATH_PINS=$(CURDIR)/$(eco_paths_dir)/pins.txt ECO_PATH_OUT=$(CURDIR)/$(eco_paths_dir)/paths_eco.tsv \
	  $(eco_path_run) FLOW_VARIANT=eco_$(TOP_ECO) > $(eco_paths_dir)/paths_eco.log 2>&1 || \
	  (tail -20 $(eco_paths_dir)/paths_eco.log; exit 1)
	$(PYTHON) scripts/eco_layers.py $(top_results)/6_final.def $(top_eco_results)/6_final.def \
	  --out $(eco_paths_dir)/layers.tsv
	@echo "== paths before the ECO"; cat $(eco_paths_dir)/paths_base.tsv
	@echo "== paths after the ECO"; cat $(eco_paths_dir)/paths_eco.tsv
	@echo "== spares used"; tail -n +2 $(top_eco_results)/spare_kinds.tsv | awk '$$2 > 0'

# own checks across the levels
tech_lef      = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
check_m6      = $(PYTHON) scripts/check_m6_reservation.py --tech-lef $(tech_lef) \
                  --abstract $(abstract_dir)/sawyer_score.lef
flat_dir      = build/handoff/flat

.PHONY: check-m6 flat-timing-SS flat-timing-FF ir-sum
check-m6: $(abstract_dir)/sawyer_score.lef $(top_signed_done)
	$(check_m6) partition --def $(score_results)/6_final.def
	$(check_m6) top --def $(top_signed)/6_final.def

# flat timing of both modes on the hand-off parasitics, setup and hold at each corner
flat-timing-SS flat-timing-FF: flat-timing-%: $(flat_dir)/flat_func_%.txt $(flat_dir)/flat_shift_%.txt
	cat $^

ir-sum:
	$(PYTHON) scripts/ir_sum.py build/signoff/sawyer_score build/signoff/sawyer_ransac

# bump feed points for the top's static drop, from its final M9 straps
.PHONY: bumps
bumps: $(top_build)/final.done
	$(PYTHON) scripts/bump_sources.py $(top_results)/6_final.def signoff/sawyer_ransac.bumps.toml

# static drop of the top under coarser bump arrays, one sign-off run each; the pad is about half the distance
# to the nearest bump of the other rail, as the 16 um pad is at 50 um.  a drop above the top's share is a
# result here, not a failure, but a run without both rails' figures fails
ir_pitch_dir = build/ir_pitch
IR_PITCH_THREADS ?= 4
ir_pitches   = 80 100 120 140
ir_pad_80    = 28
ir_pad_100   = 35
ir_pad_120   = 42
ir_pad_140   = 50
.PHONY: ir-pitches
ir-pitches: $(foreach pitch,$(ir_pitches),$(ir_pitch_dir)/$(pitch).done)
	@for pitch in $(ir_pitches); do echo "== $$pitch um"; grep -h "drop/" $(ir_pitch_dir)/$$pitch.log; done

$(ir_pitch_dir)/%.done: $(top_build)/final.done
	@mkdir -p $(ir_pitch_dir)
	$(PYTHON) scripts/bump_sources.py --pitch $* --pad $(ir_pad_$*) $(top_results)/6_final.def $(ir_pitch_dir)/bumps_$*.toml
	sed 's|"signoff/sawyer_ransac.bumps.toml"|"$(ir_pitch_dir)/bumps_$*.toml"|' signoff/sawyer_ransac.toml \
	  > $(ir_pitch_dir)/sawyer_ransac_$*.toml
	grep -q '$(ir_pitch_dir)/bumps_$*.toml' $(ir_pitch_dir)/sawyer_ransac_$*.toml
	signoff run $(ir_pitch_dir)/sawyer_ransac_$*.toml --only ir -v -j $(IR_PITCH_THREADS) --out $(ir_pitch_dir)/$* \
	  > $(ir_pitch_dir)/$*.log 2>&1; \
	  cat $(ir_pitch_dir)/$*.log
	grep -q "drop/VDD" $(ir_pitch_dir)/$*.log
	grep -q "drop/VSS" $(ir_pitch_dir)/$*.log
	touch $@

# the flow report's IR analysis of the top on the same inputs, in the router and in OpenROAD, with and
# without the final parasitics; each run must print a drop for both nets (Integration notes, Power)
ir_compare_dir  = build/ir_compare
ir_compare_runs = router_spef openroad_spef openroad_nospef
ir_compare_env  = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
                  IR_TECH_LEFS='$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef' \
                  IR_LEFS='$(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                           $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(abstract_dir)/sawyer_score.lef' \
                  IR_LIBS='$(strip $(call corner_libs,SS)) $(abstract_dir)/sawyer_score_SS.lib' \
                  IR_DEF=$(top_results)/6_final.def IR_SDC=$(top_results)/6_1_fill.sdc \
                  IR_HOOK=flow/sawyer_ransac/final_report_pre.tcl
ir_compare_exe  = $(if $(filter router_%,$(1)),$(PNR_EXE) -exit -no_init,openroad -exit -no_splash -no_settings)
ir_compare_spef = $(if $(filter %_nospef,$(1)),,$(top_results)/6_final.spef)

.PHONY: ir-report-compare
ir-report-compare: $(foreach run,$(ir_compare_runs),$(ir_compare_dir)/$(run).log)
	@for run in $(ir_compare_runs); do echo "== $$run"; \
	  grep -h "^Total  \|^Net \|^Total power\|^Percentage drop" $(ir_compare_dir)/$$run.log; done \
	  | tee $(ir_compare_dir)/summary.txt
	@echo "== the final report of the flow"; grep -h "^Net \|^Total power\|^Percentage drop" \
	  $(top_build)/orfs/logs/asap7/sawyer_ransac/base/6_report.log | tee -a $(ir_compare_dir)/summary.txt

$(ir_compare_dir)/%.log: $(top_build)/final.done scripts/ir_report_compare.tcl flow/sawyer_ransac/final_report_pre.tcl
	@mkdir -p $(ir_compare_dir)
	$(ir_compare_env) IR_SPEF=$(call ir_compare_spef,$*) \
	  $(call ir_compare_exe,$*) -threads $(FLOW_THREADS) scripts/ir_report_compare.tcl > $@.tmp 2>&1 \
	  || (tail -20 $@.tmp; exit 1)
	test `grep -c "^Percentage drop" $@.tmp` -eq 2 || (echo "$*: no drop for both nets"; tail -20 $@.tmp; exit 1)
	mv $@.tmp $@
