# Simulator commands of the scan shift and four-state checks, included by the top Makefile.
# Each ends where the check appends its list of sources.

# The kit's cell models run in zero delay, without their specify blocks
DFT_SIM_OPTIONS := sim --threads 4 --build-threads 4 --seed 1 -nospecify

SCAN_SIM = $(SIM) $(DFT_SIM_OPTIONS) --top scan_tb -f
XPROP_SIM = $(SIM) $(DFT_SIM_OPTIONS) --top xprop_tb -f

export SCAN_SIM XPROP_SIM
