# own checks beside the sign-off
checks_build = build/checks
design_files = $(shell $(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))
top_sources  = $(call design_files,designs/sawyer_ransac.json) $(wildcard tb/models/*.sv)

.PHONY: score-place-check score-equiv-rtl score-scan top-scan top-scan-eco xcheck roundtrip sram-enable score-xcheck-netlist \
        top-xcheck-netlist

# constraints, macros and supplies of the placed partition
score-place-check: $(score_build)/place.done
	SAWYER_STAGE=3_place $(score_orfs) run RUN_SCRIPT=$(CURDIR)/flow/common/check_place.tcl \
	  RUN_LOG_NAME_STEM=3_check

# placed netlist against the RTL, in functional mode
score-equiv-rtl: $(score_build)/place.done
	SYNTH_THREADS=$(SYNTH_THREADS) $(EQUIV_RTL_JOB) --sdc $(score_sdc) --synthesized $(score_build)/synth/synth.v \
	  sawyer_score $(score_build)/rtl.f $(score_results)/3_place.odb $(score_build)/equiv_rtl
	cd "$$(readlink -f $(score_build)/equiv_rtl)" && $(EQUIV_RUN) job.yaml

# four-state start of the whole engine
XCHECK_ARGS ?=
xcheck:
	@mkdir -p $(checks_build)/xcheck
	printf '%s\n' $(top_sources) tests/xcheck/xcheck_tb.sv > $(checks_build)/xcheck/files.f
	$(SIM_RUN) -f $(checks_build)/xcheck/files.f --top xcheck_tb --seed 1 $(XCHECK_ARGS)

# keep/stop loop on every decision of the frames in tests/roundtrip/frames, measured inside the engine, from
# registers at 0 since xcheck covers the start from X
ROUNDTRIP_ARGS ?=
roundtrip:
	@mkdir -p $(checks_build)/roundtrip
	printf '%s\n' $(top_sources) tests/roundtrip/roundtrip_tb.sv > $(checks_build)/roundtrip/files.f
	$(SIM_RUN) -f $(checks_build)/roundtrip/files.f --top roundtrip_tb --seed 1 $(SIM_ZERO_START) $(ROUNDTRIP_ARGS)

# SRAM enable rule on every run of the top testbench, with the probes that the sign-off's bench must not have;
# a mismatch leaves the simulator's exit status at 0, so a run passes on a memories line and BENCH PASS last
SRAM_ENABLE_ARGS ?=
sram_enable_dir   = $(checks_build)/sram_enable
bench_runs        = $(PYTHON) -c "import json, sys; design = json.load(open(sys.argv[1])); \
                      [print(args, f\"+period_ns={design['clocks'][0]['period_ns']}\") for args in design['bench']['plusargs']]" \
                      designs/sawyer_ransac.json
sram-enable:
	@mkdir -p $(sram_enable_dir)
	printf '%s\n' $(top_sources) tb/sawyer_tb.sv > $(sram_enable_dir)/files.f
	$(bench_runs) > $(sram_enable_dir)/runs.txt
	@test -s $(sram_enable_dir)/runs.txt || { echo "sram-enable: no bench runs"; exit 1; }
	@failed=""; \
	while read -r args; do \
	  name=$$(echo $${args% *} | tr -d + | tr ' ' ,); \
	  log=$(sram_enable_dir)/$$name.log; \
	  echo "== $$name"; \
	  $(SIM_RUN) -f $(sram_enable_dir)/files.f --top sawyer_tb --seed 1 +define+SRAM_PROBES $$args \
	    $(SRAM_ENABLE_ARGS) > $$log 2>&1; \
	  grep -E '^(memories|summary) |enabled in [0-9]+ cycles' $$log; \
	  if grep -q '^memories ' $$log && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass"; \
	  else \
	    echo "FAIL, see $$log"; failed="$$failed $$name"; \
	  fi; \
	done < $(sram_enable_dir)/runs.txt; \
	if [ -n "$$failed" ]; then echo "sram-enable failed:$$failed"; exit 1; fi

# the stage's done file, from the stage's name
stage_done = $(patsubst 3_place,place,$(patsubst 4_cts,cts,$(patsubst 5_route,route,$(patsubst 6_final,final,$(1))))).done
score_stitch_log = $(score_build)/orfs/logs/asap7/sawyer_score/base/3_1_place_gp_skip_io.log
top_stitch_log   = $(top_build)/orfs/logs/asap7/sawyer_ransac/base/3_1_place_gp_skip_io.log
scan_cells       = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
# a netlist without taps and fill from a stage's database: ODB, output name without .v
write_netlist    = LAYOUT_DB=$(1) LAYOUT_NETLIST=$(2).v $(PNR_EXE) -exit -no_init -threads 4 tests/scan/write_netlist.tcl \
                     > $(2).log 2>&1 || (tail -20 $(2).log; exit 1)

# scan shift through the four chains of the placed partition
SCAN_STAGE ?= 3_place
SCAN_ARGS  ?=
scan_dir    = $(checks_build)/scan
score-scan: $(score_build)/$(call stage_done,$(SCAN_STAGE))
	@mkdir -p $(scan_dir)
	$(call write_netlist,$(score_results)/$(SCAN_STAGE).odb,$(scan_dir)/layout)
	$(PYTHON) tests/scan/chains.py --stitch sawyer_score=$(score_stitch_log) $(scan_dir)/layout.v $(scan_dir)
	printf '%s\n' $(scan_cells) tb/models/fakeram_256x128.sv $(scan_dir)/netlist.v tests/scan/scan_tb.sv \
	  > $(scan_dir)/files.f
	$(SIM_RUN) -f $(scan_dir)/files.f $(SIM_NO_TIMING) +incdir+$(scan_dir) --top scan_tb --seed 1 $(SCAN_ARGS)

# scan shift through every chain of the top, the partitions by their routed netlist; no chain may be longer than
# the partition's longest
TOP_SCAN_STAGE ?= 6_final
top_scan_dir    = $(checks_build)/top_scan
# the top's database, its stitch record and the output folder
define top_scan
	@mkdir -p $(3)
	$(call write_netlist,$(1),$(3)/layout)
	$(PYTHON) tests/scan/chains.py --link $(score_results)/6_final.v --stitch sawyer_score=$(score_stitch_log) \
	  --stitch sawyer_ransac=$(2) --no-longer-than sawyer_score $(3)/layout.v $(3)
	printf '%s\n' $(scan_cells) tb/models/fakeram_256x128.sv $(3)/netlist.v tests/scan/scan_tb.sv > $(3)/files.f
	$(SIM_RUN) -f $(3)/files.f $(SIM_NO_TIMING) +incdir+$(3) --top scan_tb --seed 1 $(SCAN_ARGS)
endef

top-scan: $(top_build)/$(call stage_done,$(TOP_SCAN_STAGE)) $(score_results)/6_final.v
	$(call top_scan,$(top_results)/$(TOP_SCAN_STAGE).odb,$(top_stitch_log),$(top_scan_dir))

# the same on the top's ECO variant eco_NAME and its own stitch record; the variant is only read, so the release
# layouts are not rebuilt for it
TOP_SCAN_ECO_STITCH ?= $(top_scan_eco_results)/scan_stitch.log
top_scan_eco_results = $(top_build)/orfs/results/asap7/sawyer_ransac/eco_$(ECO)
top_scan_eco_dir     = $(checks_build)/top_scan_eco_$(ECO)
top-scan-eco:
	@test -n "$(ECO)" || (echo "top-scan-eco: name the ECO with ECO=NAME"; exit 1)
	@test -f $(top_scan_eco_results)/6_final.odb || (echo "top-scan-eco: no $(top_scan_eco_results)/6_final.odb"; exit 1)
	@test -f $(TOP_SCAN_ECO_STITCH) || (echo "top-scan-eco: no stitch record $(TOP_SCAN_ECO_STITCH)"; exit 1)
	@test -f $(score_results)/6_final.v || (echo "top-scan-eco: no $(score_results)/6_final.v"; exit 1)
	$(call top_scan,$(top_scan_eco_results)/6_final.odb,$(TOP_SCAN_ECO_STITCH),$(top_scan_eco_dir))

# four-state start of the routed netlists, on the cell models without timing
XCHECK_STAGE     ?= 6_final
netlist_xcheck    = $(checks_build)/xcheck_netlist
to_rvt            = sed -E 's/(_ASAP7_75t_)S?L\b/\1R/g'
score-xcheck-netlist: $(score_build)/$(call stage_done,$(XCHECK_STAGE))
	@mkdir -p $(netlist_xcheck)/score
	$(call write_netlist,$(score_results)/$(XCHECK_STAGE).odb,$(netlist_xcheck)/score/layout)
	$(to_rvt) $(netlist_xcheck)/score/layout.v > $(netlist_xcheck)/score/netlist.v
	printf '%s\n' $(scan_cells) tb/models/fakeram_256x128.sv $(netlist_xcheck)/score/netlist.v \
	  tests/xcheck/score_xcheck_tb.sv > $(netlist_xcheck)/score/files.f
	$(SIM_RUN) -f $(netlist_xcheck)/score/files.f $(SIM_NO_TIMING) --top score_xcheck_tb --seed 1 $(XCHECK_ARGS)

# the final top is the signed-off one, the ECO's variant
top_xcheck_final = $(filter 6_final,$(XCHECK_STAGE))
top-xcheck-netlist: $(if $(top_xcheck_final),$(top_signed_done),$(top_build)/$(call stage_done,$(XCHECK_STAGE))) \
                    $(score_results)/6_final.v
	@mkdir -p $(netlist_xcheck)/top
	$(call write_netlist,$(if $(top_xcheck_final),$(top_signed),$(top_results))/$(XCHECK_STAGE).odb,$(netlist_xcheck)/top/layout)
	$(to_rvt) $(netlist_xcheck)/top/layout.v $(score_results)/6_final.v > $(netlist_xcheck)/top/netlist.v
	printf '%s\n' $(scan_cells) tb/models/fakeram_256x128.sv $(netlist_xcheck)/top/netlist.v \
	  tests/xcheck/xcheck_tb.sv > $(netlist_xcheck)/top/files.f
	$(SIM_RUN) -f $(netlist_xcheck)/top/files.f $(SIM_NO_TIMING) --top xcheck_tb --seed 1 +skip_scan_out $(XCHECK_ARGS)

# spare groups of both levels, a report a level; the partition alone with SPARE_STAGE=3_place in CI
SPARE_STAGE  ?= 6_final
SPARE_ARGS   ?=
spare_report  = $(checks_build)/spares_$(1)$(filter-out _6_final,_$(SPARE_STAGE)).txt
check_spares  = $(PYTHON) scripts/check_spares.py $(SPARE_ARGS)

.PHONY: spare-check spare-check-score spare-check-top spare-check-eco spare-check-selftest
spare-check:
	@failed=; \
	$(MAKE) --no-print-directory spare-check-score || failed="$$failed sawyer_score"; \
	$(MAKE) --no-print-directory spare-check-top || failed="$$failed sawyer_ransac"; \
	if [ -n "$$failed" ]; then echo "spare-check failed:$$failed"; exit 1; fi

spare-check-score: $(score_build)/$(call stage_done,$(SPARE_STAGE))
	$(check_spares) $(score_results)/$(SPARE_STAGE).def --report $(call spare_report,sawyer_score)

spare-check-top: $(top_build)/$(call stage_done,$(SPARE_STAGE)) $(abstract_dir)/sawyer_score.lef
	$(check_spares) $(top_results)/$(SPARE_STAGE).def --lef $(abstract_dir)/sawyer_score.lef \
	  --report $(call spare_report,sawyer_ransac)

# an ECO variant by the rules after an ECO and against its list of used spares, with the level as make eco has it:
#   make spare-check-eco ECO=NAME [ECO_LEVEL=score|top]
spare-check-eco:
	@test -n "$(ECO)" || (echo "spare-check-eco: name the ECO with ECO=NAME"; exit 1)
	$(check_spares) $(eco_results)/6_final.def $(if $(eco_top),--lef $(abstract_dir)/sawyer_score.lef) \
	  --used $(eco_results)/spares_used.txt --report $(checks_build)/spares_$(eco_design)_eco_$(ECO).txt

# faults derived from a small layout built by the test, and from SPARE_SELFTEST_DEF when given; a top DEF needs
# the partition's abstract in SPARE_SELFTEST_LEF
SPARE_SELFTEST_DEF ?=
SPARE_SELFTEST_LEF ?=
spare-check-selftest:
	$(PYTHON) tests/spares/selftest.py $(checks_build)/spares_selftest
	$(if $(SPARE_SELFTEST_DEF),$(PYTHON) tests/spares/selftest.py $(checks_build)/spares_selftest \
	  $(SPARE_SELFTEST_DEF) $(SPARE_SELFTEST_LEF))

# stuck-at coverage of the spine's cells by the scan chains, one capture cycle from random patterns, the partition
# netlist linked; with SCAN_COVERAGE_AFTER the second netlist fails when it covers less or leaves a used flop off
# the chains; the netlists are read as they are and never rebuilt
SCAN_COVERAGE_NETLIST  ?= $(top_results)/6_final.v
SCAN_COVERAGE_AFTER    ?=
SCAN_COVERAGE_MIN      ?=
SCAN_COVERAGE_PATTERNS ?= 65536
SCAN_COVERAGE_ARGS     ?=
.PHONY: scan-coverage
scan-coverage:
	$(PYTHON) scripts/scan_coverage.py --link $(score_results)/6_final.v --threads 4 --seed 1 \
	  --patterns $(SCAN_COVERAGE_PATTERNS) --build $(checks_build)/scan_coverage \
	  $(if $(SCAN_COVERAGE_MIN),--min $(SCAN_COVERAGE_MIN)) $(SCAN_COVERAGE_ARGS) \
	  $(SCAN_COVERAGE_NETLIST) $(SCAN_COVERAGE_AFTER)

# each SRAM's clock gate keeps its test enable tied low in the final layout of both levels
SRAM_GATE_STAGE ?= 6_final
sram_gate_check  = CHECK_DB=$(1) CHECK_SRAMS=$(2) CHECK_SRAM_MASTER=fakeram_256x128 \
                   $(PNR_EXE) -exit -no_init -threads 1 scripts/check_sram_gates.tcl
.PHONY: sram-gates
sram-gates: $(score_build)/$(call stage_done,$(SRAM_GATE_STAGE)) $(top_build)/$(call stage_done,$(SRAM_GATE_STAGE))
	$(call sram_gate_check,$(score_results)/$(SRAM_GATE_STAGE).odb,2)
	$(call sram_gate_check,$(top_results)/$(SRAM_GATE_STAGE).odb,3)
