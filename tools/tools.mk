# tool commands, included by the Makefile

SIM          ?= poppy sim
SIM_THREADS  ?= 4
SIM_RUN       = $(SIM) --threads $(SIM_THREADS)
SIM_VERILATE ?= poppy verilate
