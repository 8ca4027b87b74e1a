# the simulator for the project's own checks: file list, top module, log, plusargs
check_simulation = poppy sim -f $(1) --top $(2) --threads $(CHECKS_THREADS) $(4) > $(3) 2>&1

# Flat timing of the block through the router's own timer: about a minute and 3.3 GB a session, where sta took
# 15 minutes and 10 GB. On the layouts of a93f538 both agreed within 0.7 ps on setup and 0.1 ps on the tree.
# The power check's sessions run there too (a minute, where sta took 27). Run on its own, this file still
# names the router.
ROUTER ?= /usr/local/bin/laypnr
FLAT_TIMER = $(ROUTER) -threads 4 -no_splash -exit
