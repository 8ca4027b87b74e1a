CORE_CYCLES = 1700
SEED = 101

# noise of the sustained traffic, in sample units
SIGMA = 6.0
LENGTH = 1400


def build(run):
    release = run.power_on()
    start = release + 1

    previous = [1] * 8
    for cycle in range(start, start + LENGTH):
        for lane in range(8):
            samples, previous[lane] = run.noisy_word(run.config_at(lane, cycle), previous[lane], SIGMA)
            run.put(lane, cycle, samples)
    run.workload_window(start, LENGTH)
    run.power_window(start + 13, start + LENGTH)

    # flag counters near the end of the traffic, then their results
    r = run.ring_cycle_after_core(start + LENGTH - 260)
    for lane in range(8):
        run.command(r + 1 - lane + 7, lane, "flag_read")
    r += 16
    for lane in range(8):
        run.read(r, lane, "STATUS")
        run.read(r, lane, "RESULT")
