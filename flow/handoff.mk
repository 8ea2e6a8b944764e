# hand-off views of the top level, built from the final layouts of both levels
handoff_dir = build/handoff
handoff_db  = $(top_results)/6_final.odb
handoff_pnr = HANDOFF_DB=$(CURDIR)/$(handoff_db) HANDOFF_DIR=$(CURDIR)/$(handoff_dir) \
              $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS)

.PHONY: handoff
handoff: $(addprefix $(handoff_dir)/,sawyer_ransac.gds sawyer_ransac.lef sawyer_ransac_SS.lib \
           sawyer_ransac_TT.lib sawyer_ransac_FF.lib sawyer_ransac.v sawyer_score.v sawyer_ransac.spef \
           sawyer_score.spef sawyer_ransac_func.sdc sawyer_ransac_shift.sdc \
           sawyer_score.lef sawyer_score_SS.lib sawyer_score_TT.lib sawyer_score_FF.lib \
           sawyer_score_func.sdc sawyer_score_shift.sdc flat_SS.txt flat_FF.txt)

# the partition abstract with its budgets, and the flat timing of both levels
$(handoff_dir)/sawyer_score%: $(abstract_dir)/sawyer_score%
	@mkdir -p $(handoff_dir)
	cp $< $@

$(handoff_dir)/sawyer_score_%.sdc: constraints/sawyer_score_%.sdc
	@mkdir -p $(handoff_dir)
	cp $< $@

$(handoff_dir)/flat_%.txt: flat-timing-%
	@mkdir -p $(handoff_dir)
	cp $(flat_dir)/flat_$*.txt $(flat_dir)/flat_$*_setup.rpt $(flat_dir)/flat_$*_hold.rpt $(handoff_dir)/

$(handoff_dir)/sawyer_ransac.gds: $(top_build)/final.done
	@mkdir -p $(handoff_dir)
	cp $(top_results)/6_final.gds $@

$(handoff_dir)/sawyer_ransac.v: $(top_build)/final.done
	@mkdir -p $(handoff_dir)
	cp $(top_results)/6_final.v $@

$(handoff_dir)/sawyer_ransac.spef: $(top_build)/final.done
	@mkdir -p $(handoff_dir)
	cp $(top_results)/6_final.spef $@

$(handoff_dir)/sawyer_score.v: $(score_build)/final.done
	@mkdir -p $(handoff_dir)
	cp $(score_results)/6_final.v $@

$(handoff_dir)/sawyer_score.spef: $(score_build)/final.done
	@mkdir -p $(handoff_dir)
	cp $(score_results)/6_final.spef $@

$(handoff_dir)/sawyer_ransac_%.sdc: constraints/sawyer_ransac_%.sdc
	@mkdir -p $(handoff_dir)
	cp $< $@

$(handoff_dir)/sawyer_ransac.lef: $(top_build)/final.done flow/handoff/top_lef.tcl
	@mkdir -p $(handoff_dir)
	$(handoff_pnr) flow/handoff/top_lef.tcl > $(handoff_dir)/lef.log 2>&1 || (tail -20 $(handoff_dir)/lef.log; exit 1)

# the views take no driving cell, which would count into every arc
$(handoff_dir)/views.sdc: constraints/sawyer_ransac_func.sdc
	@mkdir -p $(handoff_dir)
	echo "# generated from constraints/sawyer_ransac_func.sdc without set_driving_cell" > $@
	grep -v '^set_driving_cell' $< >> $@

$(handoff_dir)/sawyer_ransac_%.lib: $(top_build)/final.done $(handoff_dir)/views.sdc flow/handoff/top_views.tcl \
                                     $(abstract_dir)/sawyer_score_%.lib
	HANDOFF_CORNER=$* HANDOFF_LIBS='$(call corner_libs,$*) $(CURDIR)/$(abstract_dir)/sawyer_score_$*.lib' \
	  HANDOFF_SDC=$(CURDIR)/$(handoff_dir)/views.sdc HANDOFF_SPEF=$(CURDIR)/$(top_results)/6_final.spef \
	  $(handoff_pnr) flow/handoff/top_views.tcl > $(handoff_dir)/views_$*.log 2>&1 \
	  || (tail -20 $(handoff_dir)/views_$*.log; exit 1)
