# tool commands of the stages after placement; flow/backend.mk includes this file

SIM_TOOL := poppy

# KLayout's Python, for the GDS merge, the picture and the TopMetal2 check
GDS_MERGE := $(or $(PYTHON_EXE),python3)

# scan shift simulation of the final netlist in four states, without cell timing
SCAN_SIM = $(SIM_TOOL) sim -nospecify --threads $(THREADS)
