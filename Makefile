PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include flow/top.mk
include flow/checks.mk
include flow/compare.mk
include flow/handoff.mk
include flow/eco.mk
include flow/power.mk

.PHONY: unit

# unit benches: tests/unit/NAME.f, optional tests/unit/NAME_vectors.py
unit-%:
	@mkdir -p build/unit/$*
	@if [ -f tests/unit/$*_vectors.py ]; then $(PYTHON) tests/unit/$*_vectors.py build/unit/$*; fi
	$(SIM_RUN) -f tests/unit/$*.f --top $*_tb --seed 1

.PHONY: cases model-test

cases:
	$(PYTHON) -m model.make_cases tests/cases

model-test:
	$(PYTHON) -m unittest tests.test_model

# layout pictures for the documents
asap7_lef    = $(FLOW_HOME)/platforms/asap7/lef
picture_lefs = $(asap7_lef)/asap7_tech_1x_201209.lef $(asap7_lef)/asap7sc7p5t_28_R_1x_220121a.lef \
               $(asap7_lef)/asap7sc7p5t_28_L_1x_220121a.lef $(asap7_lef)/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(asap7_lef)/fakeram_256x128.lef

.PHONY: pictures
pictures:
	LEF_FILES='$(picture_lefs)' DEF_FILE=$(score_results)/6_final.def IMAGE_SIZE=1000 \
	  IMAGE_FILE=$(CURDIR)/doc/images/sawyer_score.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_settings -threads 4 scripts/partition_picture.tcl
	LEF_FILES='$(picture_lefs) $(abstract_dir)/sawyer_score.lef' PARTITION=sawyer_score \
	  DEF_FILE=$(top_signed)/6_final.def IMAGE_SIZE=1000 IMAGE_FILE=$(CURDIR)/doc/images/sawyer_ransac.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_settings -threads 4 scripts/layout_picture.tcl
	LEF_FILES='$(picture_lefs)' DEF_FILE=$(score_results)/6_final.def IMAGE_SIZE=800 \
	  IMAGE_FILE=$(CURDIR)/doc/images/spares_sawyer_score.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_settings -threads 4 scripts/spare_picture.tcl
	LEF_FILES='$(picture_lefs) $(abstract_dir)/sawyer_score.lef' DEF_FILE=$(top_signed)/6_final.def IMAGE_SIZE=800 \
	  IMAGE_FILE=$(CURDIR)/doc/images/spares_sawyer_ransac.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_settings -threads 4 scripts/spare_picture.tcl

.PHONY: ci
ci:
	MAKE='$(MAKE)' bash scripts/ci.sh

# both levels from RTL to GDS, the sign-off command at each level, partition first, and the own checks; every step
# runs, the figures are recorded in runs/signoff.csv, and the target fails if any step failed
SIGNOFF_THREADS ?= 8
own_checks = flat-timing-SS flat-timing-FF check-m6 ir-sum score-check spare-check score-scan top-scan scan-coverage \
             xcheck score-xcheck-netlist top-xcheck-netlist roundtrip sram-enable sram-clock sram-gates rtl-compare worst-paths
.PHONY: signoff
signoff: score-final abstract top-final
	@failed=; \
	signoff run signoff/sawyer_score.toml -j $(SIGNOFF_THREADS) --record || failed="$$failed sign-off:sawyer_score"; \
	signoff run signoff/sawyer_ransac.toml -j $(SIGNOFF_THREADS) --record || failed="$$failed sign-off:sawyer_ransac"; \
	for check in $(own_checks); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "== slvt share"; $(PYTHON) scripts/check_vt.py $(top_signed)/6_final.def || failed="$$failed slvt"; \
	if [ -n "$$failed" ]; then echo "signoff target: failed:$$failed"; exit 1; fi; \
	echo "signoff target: every step passed"

# the same layouts at the mission clock of 1.0 GHz (CLK_PERIOD_PS = 1000), by the sign-off's timing checks alone; the
# sdc check is left out, since its target of 909 ps is the grade's and a 1,000 ps clock does not meet it
timing_1g0_checks = slack,clocks,electrical,constrained,exceptions
.PHONY: timing-1g0
timing-1g0:
	@failed=; \
	signoff run signoff/sawyer_score_1g0.toml --only $(timing_1g0_checks) -j $(SIGNOFF_THREADS) \
	  --out build/signoff_1g0/sawyer_score || failed="$$failed sawyer_score"; \
	signoff run signoff/sawyer_ransac_1g0.toml --only $(timing_1g0_checks) -j $(SIGNOFF_THREADS) \
	  --out build/signoff_1g0/sawyer_ransac || failed="$$failed sawyer_ransac"; \
	if [ -n "$$failed" ]; then echo "timing-1g0: failed:$$failed"; exit 1; fi

# power study: Liberty's power under the workload with nothing added to the SRAMs, on release 1.5's layout (from
# make release-1-5) and on this one, at 909 and 1,000 ps; the four partition runs go side by side, then the four top
# runs, at four threads each, each top's copies charged with its partition's study figure
POWER_STUDY_DIR     = build/power_study
POWER_STUDY_THREADS ?= 4
RELEASE_1_5_FLOW    ?= build/release_1_5/build/flow
power_study_runs    = release_1_5:$(RELEASE_1_5_FLOW):909 release_1_5:$(RELEASE_1_5_FLOW):1000 \
                      this:build/flow:909 this:build/flow:1000
.PHONY: power-study
power-study:
	@mkdir -p $(POWER_STUDY_DIR)
	@for level in sawyer_score sawyer_ransac; do \
	  for run in $(power_study_runs); do \
	    layout=$${run%%:*}; rest=$${run#*:}; flow=$${rest%%:*}; period=$${rest#*:}; \
	    out=$(POWER_STUDY_DIR)/$${layout}_$${level}_$$period; \
	    config=signoff/$${level}_power.toml; \
	    if [ $$level = sawyer_ransac ]; then config=$$out.toml; \
	      $(PYTHON) scripts/power_study.py charge $(POWER_STUDY_DIR)/$${layout}_sawyer_score_$$period $$config || continue; \
	    fi; \
	    signoff run $$config --only power -j $(POWER_STUDY_THREADS) -D flow=$$flow \
	      -D period=$$period -D period_ns=$$($(PYTHON) -c "print($$period / 1000)") --out $$out > $$out.log 2>&1 & \
	  done; \
	  wait; \
	done
	$(PYTHON) scripts/power_study.py $(POWER_STUDY_DIR) release_1_5 this 30
