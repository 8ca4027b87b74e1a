CYCLES = 900
SEED = 1717
SIGMA = 6.0

# short resets in mid-traffic, each with a new set on the ports, which the reset itself loads
RESETS = [(150, 150), (260, 261), (380, 382), (500, 500), (640, 640), (700, 703)]


def build(run):
    run.reset(0, 7, run.config())
    run.traffic(9, 130, SIGMA)
    for first, last in RESETS:
        run.reset(first, last, run.random_config())
    run.load_config(500, run.random_config())
    run.load_config(639, run.random_config())

    # words up to each reset, through it and in the first cycles after it
    run.traffic(131, CYCLES - 20, SIGMA, density=0.9)
