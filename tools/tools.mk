# tool commands, included by the Makefile

SIM          ?= poppy sim
SIM_THREADS  ?= 4
SIM_RUN       = $(SIM) --threads $(SIM_THREADS)
SIM_VERILATE ?= poppy verilate

SYNTH         ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_RUN      = $(SYNTH) tools/synth.tcl

PNR_EXE       ?= /usr/local/bin/laypnr

EQUIV         ?= eqcheck
EQUIV_RUN      = $(EQUIV) --config

# the synthesis summary line: cells, registers, area and estimated slack
SYNTH_SUMMARY  = grep FLOW-040
