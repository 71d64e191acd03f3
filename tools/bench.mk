# Simulator command of the bench runs at other CLUSTERS values, included by the top Makefile.
# It ends where the run appends the bench top, its sources and plusargs.
SIZES_THREADS := 4
SIZES_SIM = $(SIM) sim --threads $(SIZES_THREADS) --build-threads $(SIZES_THREADS) --seed 1 -nospecify --top

export SIZES_SIM
