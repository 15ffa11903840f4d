# Layout runs: the place-and-route tool runs a flow script, on 8 threads

LAYOUT_THREADS := 8
LAYOUT_TOOL ?= laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit
