# Simulator commands for the project's own checks (scripts/own/own.mk).
# {files} stands for a file list and {top} for the bench module. Netlists
# run in four states from unknown with the kit's cell models, their timing
# blocks left out.

SIM ?= poppy

OWN_SIM_THREADS ?= 4
OWN_SIM_RTL      = $(SIM) sim --threads $(OWN_SIM_THREADS) --top {top} -f {files}
OWN_SIM_NETLIST  = $(SIM) sim -nospecify --threads $(OWN_SIM_THREADS) --top {top} -f {files}
