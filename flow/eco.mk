# metal-only ECO of a routed level on its spare cells (Integration notes, Metal-only ECO)
#   make eco ECO=NAME [ECO_LEVEL=score|top] [ECO_BASE=FOLDER] [ECO_BASE_SYNTH=NETLIST] [ECO_BASE_STITCH=LOG]
# the base folder is only read, and the ECO is written as the flow variant eco_NAME beside it

ECO            ?=
ECO_LEVEL      ?= score
ECO_THREADS    ?= 4
eco_top         = $(filter top,$(ECO_LEVEL))
eco_design      = $(if $(eco_top),sawyer_ransac,sawyer_score)
ECO_BASE       ?= $(if $(eco_top),$(top_results),$(score_results))
ECO_BASE_SYNTH ?= $(if $(eco_top),$(top_build),$(score_build))/synth/synth.v
ECO_BASE_STITCH ?= $(or $(wildcard $(ECO_BASE)/scan_stitch.log),$(if $(eco_top),$(top_stitch_log),$(score_stitch_log)))
ECO_PARTITION_GDS ?= $(score_results)/6_final.gds

eco_build    = build/eco/$(ECO)
eco_variant  = eco_$(ECO)
eco_work     = $(FLOW_BUILD)/$(eco_design)/orfs
eco_results  = $(eco_work)/results/asap7/$(eco_design)/$(eco_variant)
eco_rtl      = $(if $(eco_top),$(top_rtl),$(score_rtl))
eco_sdc      = $(if $(eco_top),$(top_sdc),$(score_sdc))
eco_base_files = 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds 6_final.sdc

# functions of the cells for the cone scripts, and sizes for the spare assignment
eco_libs     = $(sort $(wildcard $(asap7_libs)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)) $(asap7_libs)/fakeram_256x128.lib \
               $(if $(eco_top),$(abstract_dir)/sawyer_score_SS.lib)
eco_lefs     = $(asap7_lef)/asap7sc7p5t_28_R_1x_220121a.lef $(asap7_lef)/asap7sc7p5t_28_L_1x_220121a.lef \
               $(asap7_lef)/asap7sc7p5t_28_SL_1x_220121a.lef $(asap7_lef)/fakeram_256x128.lef \
               $(if $(eco_top),$(abstract_dir)/sawyer_score.lef)
eco_equiv_libs = $(foreach vt,R L SL,$(sort $(wildcard $(asap7_libs)/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))) \
                 $(asap7_libs)/fakeram_256x128.lib $(if $(eco_top),$(abstract_dir)/sawyer_score_SS.lib)
eco_clocks   = clk $(if $(eco_top),aclk)
eco_gate_kinds = $(shell awk '$$1 ~ /_ASAP7_/ && NF == 2 && $$1 !~ /^SDF/ {print $$1}' flow/common/spares.txt)
eco_inverting_kinds = $(filter INV% BUF% NAND% NOR% AOI% XOR% XNOR%,$(eco_gate_kinds))

eco_orfs     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/$(eco_design)/config.mk \
                 WORK_HOME=$(CURDIR)/$(eco_work) FLOW_VARIANT=$(eco_variant) \
                 SAWYER_ABSTRACT_DIR=$(CURDIR)/$(abstract_dir) \
                 OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS) $(PNR_FLOW_SETTINGS) \
                 DONT_USE_CELLS='$(FLOW_DONT_USE)'
eco_finish   = $(if $(eco_top),ADDITIONAL_GDS=$(abspath $(ECO_PARTITION_GDS)) \
                 PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/sawyer_ransac/final_report_pre.tcl)
eco_synth_env = $(if $(eco_top),SYNTH_EXTRA_LIBERTY=$(CURDIR)/$(abstract_dir)/sawyer_score_SS.lib $(top_gating))

.PHONY: eco eco-abstract eco-top-views
eco:
	@test -n "$(ECO)" || (echo "eco: name the change with ECO=NAME"; exit 1)
	@test -f $(ECO_BASE)/6_final.odb || (echo "eco: no routed database in $(ECO_BASE)"; exit 1)
	@test "$$(readlink -f $(ECO_BASE))" != "$$(readlink -f $(eco_results))" || (echo "eco: the base is the ECO's own variant"; exit 1)
	rm -rf $(eco_build) $(eco_results)
	mkdir -p $(eco_build) $(eco_results)
	cd $(ECO_BASE) && sha256sum $(eco_base_files) > $(CURDIR)/$(eco_build)/base.sha256

	# the changed RTL, synthesized as the level's own flow does
	printf '%s\n' $(eco_rtl) > $(eco_build)/rtl.f
	SYNTH_THREADS=$(ECO_THREADS) $(eco_synth_env) $(SYNTH_RUN) $(eco_design) $(eco_build)/rtl.f $(eco_sdc) \
	  $(eco_build)/synth > $(eco_build)/synth.log 2>&1 || (tail -20 $(eco_build)/synth.log; exit 1)

	# endpoints whose next state changed, then the gates of their cones that the layout lacks
	$(ECO_DIFF_RUN) $(eco_design) $(ECO_BASE_SYNTH) $(eco_build)/synth/synth.v $(eco_build)/diff \
	  --lib $(eco_equiv_libs) --clock $(eco_clocks) --threads $(ECO_THREADS)
	$(PYTHON) scripts/eco_cone.py --base-synth $(ECO_BASE_SYNTH) --new-synth $(eco_build)/synth/synth.v \
	  --routed $(ECO_BASE)/6_final.v --liberty $(eco_libs) --changed $(eco_build)/diff/changed.txt \
	  --out $(eco_build)/cone --prefix eco_$(ECO)

	# the base's timing around them, for the mapping onto all spare kinds and onto the inverting ones; the
	# mapping whose path through the nearest free spares is estimated shorter is taken
	cp $(ECO_BASE)/6_final.odb $(eco_results)/eco_base.odb
	cp $(ECO_BASE)/6_final.sdc $(eco_results)/eco_base.sdc
	ECO_TIMING_PINS=$(CURDIR)/$(eco_build)/cone/timing_pins.tsv ECO_ARRIVALS=$(CURDIR)/$(eco_build)/cone/arrivals.tsv \
	  ECO_BASE_SPEF=$(abspath $(ECO_BASE))/6_final.spef $(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco/arrivals.tcl \
	  RUN_LOG_NAME_STEM=5_eco_arrivals > $(eco_build)/arrivals.log 2>&1 || (tail -30 $(eco_build)/arrivals.log; exit 1)
	if ! grep -q '"gates": {}' $(eco_build)/cone/cone.json; then \
	  $(PYTHON) scripts/eco_constraints.py $(eco_build)/cone/arrivals.tsv $(eco_build)/cone/cone.sdc && \
	  ECO_SPARE_KINDS='$(eco_gate_kinds)' ECO_MAP_SDC=$(eco_build)/cone/cone.sdc SYNTH_THREADS=$(ECO_THREADS) \
	    $(ECO_MAP_RUN) $(eco_build)/cone/cone.v $(eco_build)/cone/mapped_all.v > $(eco_build)/cone/map_all.log 2>&1 && \
	  ECO_SPARE_KINDS='$(eco_inverting_kinds)' ECO_MAP_SDC=$(eco_build)/cone/cone.sdc SYNTH_THREADS=$(ECO_THREADS) \
	    $(ECO_MAP_RUN) $(eco_build)/cone/cone.v $(eco_build)/cone/mapped_inverting.v > $(eco_build)/cone/map_inverting.log 2>&1 || \
	  (tail -20 $(eco_build)/cone/map_*.log; exit 1); fi
	$(PYTHON) scripts/eco_assign.py --cone $(eco_build)/cone --arrivals $(eco_build)/cone/arrivals.tsv \
	  --mapped $(eco_build)/cone/mapped_all.v $(eco_build)/cone/mapped_inverting.v --routed $(ECO_BASE)/6_final.v \
	  --def $(ECO_BASE)/6_final.def --liberty $(eco_libs) --lef $(eco_lefs) --spares flow/common/spares.txt \
	  --out $(eco_build)/assign --prefix eco_$(ECO)

	# every used spare flip-flop joins the nearest link of a chain on its own clock, and no chain may outgrow
	# the partition's longest
	$(PYTHON) scripts/eco_scan.py --edits $(eco_build)/assign/edits.txt --routed $(ECO_BASE)/6_final.v \
	  --def $(ECO_BASE)/6_final.def --liberty $(eco_libs) --lef $(eco_lefs) --stitch $(ECO_BASE_STITCH) \
	  --limit-stitch $(score_stitch_log) --out $(eco_build)/scan --prefix eco_$(ECO)

	# reconnection and routing on the copy of the base
	ECO_EDITS=$(CURDIR)/$(eco_build)/scan/edits.txt $(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco/apply.tcl \
	  RUN_LOG_NAME_STEM=5_eco > $(eco_build)/apply.log 2>&1 || (tail -30 $(eco_build)/apply.log; exit 1)
	rm $(eco_results)/eco_base.odb
	cp $(eco_results)/eco_base.sdc $(eco_results)/6_1_fill.sdc
	cp $(eco_results)/eco_base.sdc $(eco_results)/6_final.sdc
	$(eco_orfs) $(eco_finish) do-6_report do-gds > $(eco_build)/finish.log 2>&1 || (tail -30 $(eco_build)/finish.log; exit 1)

	# record: spares, kinds, scan links, nets and slack
	cp $(eco_build)/assign/spares_used.txt $(eco_build)/assign/spare_kinds.tsv $(eco_build)/assign/assignment.tsv \
	  $(eco_build)/scan/scan_stitch.log $(eco_build)/scan/scan_links.tsv $(eco_results)/
	ECO_ENDPOINTS=$(CURDIR)/$(eco_build)/cone/endpoint_pins.txt $(eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/eco/report.tcl \
	  RUN_LOG_NAME_STEM=6_eco_report > $(eco_build)/report.log 2>&1 || (tail -30 $(eco_build)/report.log; exit 1)
	cd $(ECO_BASE) && sha256sum --quiet -c $(CURDIR)/$(eco_build)/base.sha256
	@echo "eco $(ECO) on $(eco_design): $(eco_results)"
	@echo "  spares used: $$(wc -l < $(eco_results)/spares_used.txt), nets rerouted: $$(wc -l < $(eco_results)/eco_nets.txt)"
	@tail -n +2 $(eco_results)/spare_kinds.tsv | awk '$$2 > 0 {printf "  %s %d of %d\n", $$1, $$2, $$3}'
	@tail -n +2 $(eco_results)/scan_links.tsv | awk '{printf "  %s in chain %s before %s, %s flops\n", $$1, $$2, $$6, $$10}'
	@tail -n +2 $(eco_results)/eco_slack.tsv | awk '{printf "  %s: setup %s ps, hold %s ps\n", $$1, $$2, $$3}'
	@tail -n +2 $(eco_results)/eco_electrical.tsv | awk '{printf "  %s violations: %s\n", $$1, $$2}'

# a partition's ECO at the top: its abstract and timing views from the ECO variant, and the top's base layout
# with the new partition merged into its GDS as the top's variant eco_NAME_views, its wiring unchanged
eco_top_views = $(FLOW_BUILD)/sawyer_ransac/orfs/results/asap7/sawyer_ransac/eco_$(ECO)_views

eco-abstract:
	@test -f $(eco_results)/6_final.odb || (echo "eco-abstract: run make eco ECO=$(ECO) first"; exit 1)
	$(MAKE) --no-print-directory abstract abstract_db=$(eco_results)/6_final.odb \
	  abstract_spef=$(eco_results)/6_final.spef abstract_dir=$(eco_build)/abstract FLOW_THREADS=$(ECO_THREADS)

eco-top-views: eco-abstract
	rm -rf $(eco_top_views)
	mkdir -p $(eco_top_views) $(subst /results/,/logs/,$(eco_top_views))
	cp $(addprefix $(top_results)/,6_final.def 6_final.v 6_final.sdc 6_final.spef) $(eco_top_views)/
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(top_config) \
	  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/sawyer_ransac/orfs FLOW_VARIANT=eco_$(ECO)_views \
	  SAWYER_ABSTRACT_DIR=$(CURDIR)/$(eco_build)/abstract OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(ECO_THREADS) $(PNR_FLOW_SETTINGS) \
	  ADDITIONAL_GDS=$(abspath $(eco_results))/6_final.gds do-gds > $(eco_build)/top_views.log 2>&1 || \
	  (tail -20 $(eco_build)/top_views.log; exit 1)
	@echo "top with the partition of eco $(ECO): $(eco_top_views)"

# release 1.4 from its own commit: release 1.3's base rebuilt from its RTL at 1.0 GHz, the metal-only ECO on it and
# every check against that base, by that commit's make signoff in a tree of its own; needs the repository's history
RELEASE_1_4_COMMIT  = 1c450a94de0823bb9be65fce3be786c91386a13e
release_1_4_dir     = build/release_1_4
RELEASE_1_4_THREADS ?= 4

.PHONY: release-1-4
release-1-4:
	rm -rf $(release_1_4_dir)
	mkdir -p $(release_1_4_dir)
	git archive $(RELEASE_1_4_COMMIT) | tar -x -C $(release_1_4_dir)
	cd $(release_1_4_dir) && $(MAKE) --no-print-directory signoff FLOW_THREADS=$(RELEASE_1_4_THREADS) \
	  SYNTH_THREADS=$(RELEASE_1_4_THREADS) SIGNOFF_THREADS=$(RELEASE_1_4_THREADS) > signoff.log 2>&1; \
	  status=$$?; grep -E "SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)|^signoff target" signoff.log; exit $$status

# release 1.5 from its own commit: the 1.1 GHz grade built from RTL by that commit's make signoff, in a tree of its
# own; needs the repository's history
RELEASE_1_5_COMMIT  = f1052e71065ff9878e7f09bae658877a96d508c5
release_1_5_dir     = build/release_1_5
RELEASE_1_5_THREADS ?= 4

.PHONY: release-1-5
release-1-5:
	rm -rf $(release_1_5_dir)
	mkdir -p $(release_1_5_dir)
	git archive $(RELEASE_1_5_COMMIT) | tar -x -C $(release_1_5_dir)
	cd $(release_1_5_dir) && $(MAKE) --no-print-directory signoff FLOW_THREADS=$(RELEASE_1_5_THREADS) \
	  SYNTH_THREADS=$(RELEASE_1_5_THREADS) SIGNOFF_THREADS=$(RELEASE_1_5_THREADS) > signoff.log 2>&1; \
	  status=$$?; grep -E "SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)|^signoff target" signoff.log; exit $$status
