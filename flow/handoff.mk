# hand-off views of the block, built from the final layouts of both levels
handoff_dir      = build/handoff
HANDOFF_THREADS ?= 4
handoff_corners  = SS TT FF
handoff_modes    = func shift
handoff_db       = $(top_signed)/6_final.odb
handoff_rules    = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
handoff_pnr      = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS)
handoff_log      = > $(handoff_dir)/logs/$(1).log 2>&1 || (tail -20 $(handoff_dir)/logs/$(1).log; rm -f $@; exit 1)

# both modes at SS and FF
handoff_runs = $(foreach mode,$(handoff_modes),$(mode)_SS $(mode)_FF)
run_mode     = $(word 1,$(subst _, ,$(1)))
run_corner   = $(word 2,$(subst _, ,$(1)))

handoff_views = sawyer_ransac.gds sawyer_ransac.v sawyer_score.v sawyer_ransac.lef sawyer_score.lef \
                $(foreach level,sawyer_ransac sawyer_score, \
                  $(foreach corner,$(handoff_corners),$(level)_$(corner).lib $(level)_$(corner).spef) \
                  $(foreach mode,$(handoff_modes),$(level)_$(mode).sdc)) \
                $(foreach run,$(handoff_runs),$(addprefix flat/flat_$(run),.txt _setup.rpt _hold.rpt _boundary.txt \
                  _worst.txt)) \
                clock_insertion_SS.txt clock_insertion_FF.txt

.PHONY: handoff
handoff: $(addprefix $(handoff_dir)/,$(filter-out flat/%_setup.rpt flat/%_hold.rpt flat/%_boundary.txt \
           flat/%_worst.txt,$(handoff_views)))
	$(PYTHON) scripts/handoff_manifest.py $(handoff_dir) $(handoff_views) \
	  $(foreach corner,$(handoff_corners),--corner $(corner) '$(strip $(call corner_libs,$(corner)))')

$(handoff_dir)/logs:
	mkdir -p $@

# layout and netlists
$(handoff_dir)/sawyer_ransac.gds: $(top_signed_done) | $(handoff_dir)/logs
	cp $(top_signed)/6_final.gds $@

$(handoff_dir)/sawyer_ransac.v: $(top_signed_done) | $(handoff_dir)/logs
	cp $(top_signed)/6_final.v $@

$(handoff_dir)/sawyer_score.v: $(score_build)/final.done | $(handoff_dir)/logs
	cp $(score_results)/6_final.v $@

# constraints of both modes, with the partition's port budgets
$(handoff_dir)/sawyer_ransac_%.sdc: constraints/sawyer_ransac_%.sdc | $(handoff_dir)/logs
	cp $< $@

$(handoff_dir)/sawyer_score_%.sdc: constraints/sawyer_score_%.sdc | $(handoff_dir)/logs
	cp $< $@

# the partition abstract, as the top's flow reads it
$(handoff_dir)/sawyer_score.lef: $(abstract_dir)/sawyer_score.lef | $(handoff_dir)/logs
	cp $< $@

$(handoff_dir)/sawyer_score_%.lib: $(abstract_dir)/sawyer_score_%.lib | $(handoff_dir)/logs
	cp $< $@

# parasitics, one session a corner
$(handoff_dir)/sawyer_ransac_%.spef: $(top_signed_done) $(abstract_dir)/sawyer_score_%.lib flow/handoff/spef.tcl \
                                      | $(handoff_dir)/logs
	HANDOFF_DB=$(CURDIR)/$(handoff_db) HANDOFF_SPEF=$(CURDIR)/$@ HANDOFF_RULES=$(handoff_rules) \
	  HANDOFF_LIBS='$(call corner_libs,$*) $(CURDIR)/$(abstract_dir)/sawyer_score_$*.lib' \
	  $(handoff_pnr) flow/handoff/spef.tcl $(call handoff_log,spef_sawyer_ransac_$*)

$(handoff_dir)/sawyer_score_%.spef: $(score_build)/final.done flow/handoff/spef.tcl | $(handoff_dir)/logs
	HANDOFF_DB=$(CURDIR)/$(score_results)/6_final.odb HANDOFF_SPEF=$(CURDIR)/$@ HANDOFF_RULES=$(handoff_rules) \
	  HANDOFF_LIBS='$(call corner_libs,$*)' \
	  $(handoff_pnr) flow/handoff/spef.tcl $(call handoff_log,spef_sawyer_score_$*)

# the top's abstract and timing views
$(handoff_dir)/sawyer_ransac.lef: $(top_signed_done) flow/handoff/top_lef.tcl | $(handoff_dir)/logs
	HANDOFF_DB=$(CURDIR)/$(handoff_db) HANDOFF_DIR=$(CURDIR)/$(handoff_dir) \
	  $(handoff_pnr) flow/handoff/top_lef.tcl $(call handoff_log,lef)

# the views take no driving cell, which would count into every arc
$(handoff_dir)/views.sdc: constraints/sawyer_ransac_func.sdc | $(handoff_dir)/logs
	echo "# generated from $< without set_driving_cell" > $@
	grep -v '^set_driving_cell' $< >> $@

$(handoff_dir)/sawyer_ransac_%.lib: $(top_signed_done) $(handoff_dir)/views.sdc flow/handoff/top_views.tcl \
                                     $(abstract_dir)/sawyer_score_%.lib $(handoff_dir)/sawyer_ransac_%.spef \
                                     | $(handoff_dir)/logs
	HANDOFF_CORNER=$* HANDOFF_LIBS='$(call corner_libs,$*) $(CURDIR)/$(abstract_dir)/sawyer_score_$*.lib' \
	  HANDOFF_SDC=$(CURDIR)/$(handoff_dir)/views.sdc HANDOFF_SPEF=$(CURDIR)/$(handoff_dir)/sawyer_ransac_$*.spef \
	  HANDOFF_DB=$(CURDIR)/$(handoff_db) HANDOFF_DIR=$(CURDIR)/$(handoff_dir) \
	  $(handoff_pnr) flow/handoff/top_views.tcl $(call handoff_log,views_$*)

# flat timing, every partition copy in full
flat_spefs   = $(foreach corner,SS FF,$(addprefix $(handoff_dir)/,sawyer_ransac_$(corner).spef sawyer_score_$(corner).spef))
flat_scripts = scripts/flat_design.tcl scripts/path_table.tcl
flat_inputs  = FLAT_TOP_NETLIST=$(top_signed)/6_final.v FLAT_TOP_SPEF=$(handoff_dir)/sawyer_ransac_$(1).spef \
               FLAT_PARTITION_NETLIST=$(score_results)/6_final.v \
               FLAT_PARTITION_SPEF=$(handoff_dir)/sawyer_score_$(1).spef \
               FLAT_CORNER=$(1) FLAT_LIBS='$(call corner_libs,$(1))'

$(flat_dir)/flat_%.txt: $(flat_spefs) $(addprefix constraints/sawyer_ransac_,func.sdc shift.sdc) \
                        scripts/flat_timing.tcl $(flat_scripts) | $(handoff_dir)/logs
	$(call flat_inputs,$(call run_corner,$*)) FLAT_MODE=$(call run_mode,$*) \
	  FLAT_SDC=constraints/sawyer_ransac_$(call run_mode,$*).sdc FLAT_REPORT_DIR=$(flat_dir) \
	  $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS) scripts/flat_timing.tcl $(call handoff_log,flat_$*)

# the flat check must fail on a hold miss at SS and a setup miss at FF: the func constraints with the hold
# uncertainty raised by 60 ps at SS, and the setup uncertainty by 250 ps at FF
flat_selftest_dir = $(handoff_dir)/flat_selftest
flat_selftest     = @log=$(flat_selftest_dir)/$(1).log; \
                    $(call flat_inputs,$(2)) FLAT_MODE=func FLAT_SDC=$(flat_selftest_dir)/$(1).sdc \
                      FLAT_REPORT_DIR=$(flat_selftest_dir)/$(1) $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS) \
                      scripts/flat_timing.tcl > $$log 2>&1 && { echo "flat-timing-selftest: $(1) at $(2) passed"; exit 1; }; \
                    grep -q "misses $(1) at $(2)" $$log || { echo "flat-timing-selftest: no $(1) miss at $(2)"; \
                      tail -5 $$log; exit 1; }; \
                    grep "func $(2) $(1) wns" $(flat_selftest_dir)/$(1)/flat_func_$(2).txt

.PHONY: flat-timing-selftest
flat-timing-selftest: $(flat_spefs) constraints/sawyer_ransac_func.sdc scripts/flat_timing.tcl $(flat_scripts) \
                      | $(handoff_dir)/logs
	@mkdir -p $(flat_selftest_dir)
	sed 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 68 /' constraints/sawyer_ransac_func.sdc \
	  > $(flat_selftest_dir)/hold.sdc
	sed 's/^set_clock_uncertainty -setup 30 /set_clock_uncertainty -setup 280 /' constraints/sawyer_ransac_func.sdc \
	  > $(flat_selftest_dir)/setup.sdc
	grep -q 'hold 68 ' $(flat_selftest_dir)/hold.sdc && grep -q 'setup 280 ' $(flat_selftest_dir)/setup.sdc
	$(call flat_selftest,hold,SS)
	$(call flat_selftest,setup,FF)
	@echo "flat-timing-selftest: both runs failed as they must"

$(handoff_dir)/clock_insertion_%.txt: $(flat_spefs) constraints/sawyer_ransac_func.sdc scripts/clock_insertion.tcl \
                                       $(flat_scripts) | $(handoff_dir)/logs
	$(call flat_inputs,$*) FLAT_SDC=constraints/sawyer_ransac_func.sdc CLOCK_REPORT=$@ \
	  $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS) scripts/clock_insertion.tcl \
	  $(call handoff_log,clock_insertion_$*)

# five worst paths of each level and mode, and the flat tables, for the run records
worst_dir    = $(handoff_dir)/worst
worst_inputs = $(flat_spefs) $(abstract_dir)/sawyer_score_SS.lib $(abstract_dir)/sawyer_score_FF.lib \
               scripts/worst_paths.tcl scripts/path_table.tcl
worst_run    = WORST_CORNER=$(call run_corner,$(1)) WORST_MODE=$(call run_mode,$(1)) \
               WORST_FILE=$@ $(PNR_EXE) -exit -no_init -threads $(HANDOFF_THREADS) scripts/worst_paths.tcl

.PHONY: worst-paths
worst-paths: $(handoff_dir)/worst_paths.txt
	cat $<

$(handoff_dir)/worst_paths.txt: $(foreach level,sawyer_score sawyer_ransac,$(foreach run,$(handoff_runs), \
                                  $(worst_dir)/$(level)_$(run).txt)) \
                                $(foreach run,$(handoff_runs),$(flat_dir)/flat_$(run).txt)
	cat $(filter $(worst_dir)/%,$^) $(foreach run,$(handoff_runs),$(flat_dir)/flat_$(run)_worst.txt) \
	  $(foreach run,$(handoff_runs),$(flat_dir)/flat_$(run)_boundary.txt) > $@

$(worst_dir)/sawyer_score_%.txt: $(addprefix constraints/sawyer_score_,func.sdc shift.sdc) $(worst_inputs) \
                                  | $(handoff_dir)/logs
	@mkdir -p $(worst_dir)
	WORST_DESIGN=sawyer_score WORST_LIBS='$(call corner_libs,$(call run_corner,$*))' \
	  WORST_NETLIST=$(score_results)/6_final.v WORST_SPEF=$(handoff_dir)/sawyer_score_$(call run_corner,$*).spef \
	  WORST_SDC=constraints/sawyer_score_$(call run_mode,$*).sdc \
	  $(call worst_run,$*) $(call handoff_log,worst_sawyer_score_$*)

$(worst_dir)/sawyer_ransac_%.txt: $(addprefix constraints/sawyer_ransac_,func.sdc shift.sdc) $(worst_inputs) \
                                   | $(handoff_dir)/logs
	@mkdir -p $(worst_dir)
	WORST_DESIGN=sawyer_ransac \
	  WORST_LIBS='$(call corner_libs,$(call run_corner,$*)) $(abstract_dir)/sawyer_score_$(call run_corner,$*).lib' \
	  WORST_NETLIST=$(top_signed)/6_final.v WORST_SPEF=$(handoff_dir)/sawyer_ransac_$(call run_corner,$*).spef \
	  WORST_SDC=constraints/sawyer_ransac_$(call run_mode,$*).sdc \
	  $(call worst_run,$*) $(call handoff_log,worst_sawyer_ransac_$*)
