# own checks beside the sign-off
checks_build = build/checks
design_files = $(shell $(PYTHON) -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))
top_sources  = $(call design_files,designs/sawyer_ransac.json) $(wildcard tb/models/*.sv)

.PHONY: score-place-check score-equiv-rtl score-scan top-scan xcheck roundtrip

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

# keep/stop loop, measured inside the engine, from registers at 0 since xcheck covers the start from X
ROUNDTRIP_ARGS ?=
roundtrip:
	@mkdir -p $(checks_build)/roundtrip
	printf '%s\n' $(top_sources) tests/roundtrip/roundtrip_tb.sv > $(checks_build)/roundtrip/files.f
	$(SIM_RUN) -f $(checks_build)/roundtrip/files.f --top roundtrip_tb --seed 1 $(SIM_ZERO_START) $(ROUNDTRIP_ARGS)

# scan shift through the four chains of the placed partition
SCAN_STAGE ?= 3_place
SCAN_ARGS  ?=
scan_dir    = $(checks_build)/scan
scan_cells  = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
score-scan: $(score_build)/place.done
	@mkdir -p $(scan_dir)
	SCAN_LAYOUT=$(score_results)/$(SCAN_STAGE).odb SCAN_NETLIST=$(scan_dir)/layout.v \
	  $(PNR_EXE) -exit -no_init -threads 4 tests/scan/write_netlist.tcl > $(scan_dir)/netlist.log 2>&1 \
	  || (tail -20 $(scan_dir)/netlist.log; exit 1)
	$(PYTHON) tests/scan/chains.py $(scan_dir)/layout.v $(scan_dir) 0 1 2 3
	printf '%s\n' $(scan_cells) tb/models/fakeram_256x128.sv $(scan_dir)/netlist.v tests/scan/scan_tb.sv \
	  > $(scan_dir)/files.f
	$(SIM_RUN) -f $(scan_dir)/files.f $(SIM_NO_TIMING) +incdir+$(scan_dir) --top scan_tb --seed 1 $(SCAN_ARGS)

# scan shift through the spine's own chains of the routed top, the partitions as port-only black boxes
top_scan_dir = $(checks_build)/top_scan
top-scan: $(top_build)/final.done $(abstract_dir)/sawyer_score.lef
	@mkdir -p $(top_scan_dir)
	$(PYTHON) tests/scan/black_box.py $(abstract_dir)/sawyer_score.lef sawyer_score $(top_scan_dir)/sawyer_score.v
	$(PYTHON) tests/scan/chains.py $(top_results)/6_final.v $(top_scan_dir) 16 17 18 19
	printf '%s\n' $(scan_cells) tb/models/fakeram_256x128.sv $(top_scan_dir)/sawyer_score.v $(top_scan_dir)/netlist.v \
	  tests/scan/scan_tb.sv > $(top_scan_dir)/files.f
	$(SIM_RUN) -f $(top_scan_dir)/files.f $(SIM_NO_TIMING) +incdir+$(top_scan_dir) --top scan_tb --seed 1 $(SCAN_ARGS)
