# tool commands, included by the Makefile

SIM          ?= poppy sim
SIM_THREADS  ?= 4
SIM_RUN       = $(SIM) --threads $(SIM_THREADS)
SIM_VERILATE ?= poppy verilate

SYNTH         ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_RUN      = $(SYNTH) tools/synth.tcl
# the gates of a metal-only ECO onto the spare kinds in ECO_SPARE_KINDS
ECO_MAP_RUN    = $(SYNTH) tools/eco_map.tcl
# the endpoints at which two syntheses differ, by the equivalence checker
ECO_DIFF_RUN   = $(PYTHON) tools/eco_diff.py

PNR_EXE       ?= /usr/local/bin/laypnr
# settings of the router for every layout stage of both levels: high effort adds to setup repair and places again on
# new logic, at 2 to 6 times the time of normal effort
PNR_FLOW_SETTINGS ?= PNR_EFFORT=high

EQUIV         ?= eqcheck
EQUIV_RUN      = $(EQUIV) --config

# the synthesis summary line: cells, registers, area and estimated slack
SYNTH_SUMMARY  = grep FLOW-040

# own checks (flow/checks.mk)
# the placed netlist against the RTL, on the job that equiv_rtl_job.py writes
EQUIV_RTL_JOB  = $(PYTHON) tools/equiv_rtl_job.py --synth '$(SYNTH)' --synth-script tools/synth.tcl \
                 --pnr '$(PNR_EXE)'
SIM_ZERO_START = --x-initial 0
SIM_NO_TIMING  = -nospecify
