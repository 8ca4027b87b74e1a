# the simulator for the project's own checks: file list, top module, log, plusargs
check_simulation = poppy sim -f $(1) --top $(2) --threads $(CHECKS_THREADS) $(4) > $(3) 2>&1
