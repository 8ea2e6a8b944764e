# power by group, SRAM accesses and clock gating of one level from its sign-off output folder
#   make power-breakdown SIGNOFF_DIR=DIR [OUT=FOLDER]
SIGNOFF_DIR   ?=
OUT           ?= build/power_breakdown/$(notdir $(patsubst %/,%,$(SIGNOFF_DIR)))
POWER_THREADS ?= 4

.PHONY: power-breakdown
power-breakdown:
	@test -n "$(SIGNOFF_DIR)" || { echo "power-breakdown: name the sign-off output folder with SIGNOFF_DIR=DIR"; exit 1; }
	@test -n "$(OUT)" || { echo "power-breakdown: OUT is empty"; exit 1; }
	@rm -rf $(OUT)/raw $(OUT)/report.txt
	@mkdir -p $(OUT)
	$(PYTHON) scripts/power_breakdown.py libraries $(SIGNOFF_DIR) > $(OUT)/libraries.txt
	POWER_LIBS="$$(cat $(OUT)/libraries.txt)" POWER_DB=$(SIGNOFF_DIR)/layout/final.odb \
	  POWER_SPEF=$(SIGNOFF_DIR)/parasitics/TT.spef POWER_SDC=$(SIGNOFF_DIR)/power/ports.sdc \
	  POWER_ACTIVITY=$(SIGNOFF_DIR)/activity/activity.tcl POWER_RAW=$(OUT)/raw \
	  openroad -exit -no_splash -no_settings -threads $(POWER_THREADS) scripts/power_breakdown.tcl \
	  > $(OUT)/analysis.log 2>&1 || { tail -n 20 $(OUT)/analysis.log; echo "power-breakdown: analysis failed, see $(OUT)/analysis.log"; exit 1; }
	$(PYTHON) scripts/power_breakdown.py report $(SIGNOFF_DIR) $(OUT)/raw --output $(OUT)/report.txt
