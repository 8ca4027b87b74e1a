CYCLES = 900
SEED = 2323
SIGMA = 6.0

# One-cycle resets under full traffic, 20 to 23 cycles apart, so that the error sampler's phase at the reset
# edge takes each of its four values while a valid word stands in S5.
FIRST = 100
GAPS = [20, 21, 22, 23] * 8


def build(run):
    run.reset(0, 7, run.config())
    cycle = FIRST
    for gap in GAPS:
        run.reset(cycle, cycle, run.random_config())
        cycle += gap
    run.traffic(9, CYCLES - 20, SIGMA)
