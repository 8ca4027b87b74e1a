CORE_CYCLES = 1400
SEED = 808

# level 2, bin 32: every sample of a clean level-2 word at its target
CENTRE_BIN = 0xA0
TOP_BIN = 0xFF
BOTTOM_BIN = 0x00


def centre_word(run, config):
    ys = [config["target"][2]] * 48
    samples, _ = run.word_from_ys(ys, config, 2, exact=range(48))
    return samples


def extreme_word(run):
    # level 3 at y=81 after level 0 and level 0 at y=-82 after level 3, both past the ends of the bins
    return [63 if n % 2 == 0 else -64 for n in range(48)]


def build(run):
    release = run.power_on()
    r = run.ring_ready

    # configuration: shift 0 on lane 0, mixed shifts on lane 2, theta 31 on lane 3, errshift 0 on lane 6
    r = run.set_shadow(r, 0, run.config(shift=(0, 0, 0, 0)))
    r = run.set_shadow(r, 2, run.config(shift=(0, 7, 3, 5)))
    r = run.set_shadow(r, 3, run.config(theta=31))
    r = run.set_shadow(r, 6, run.config(errshift=0))
    applies = [run.apply_shadow(r + k, node) for k, node in enumerate((0, 2, 3, 6))]
    for (cycle, _), node in zip(applies, (0, 2, 3, 6)):
        run.node_free[node] = cycle + 10
    ready = max(first for _, first in applies)

    # preloads near the top, clears at the ends of the bins
    r = applies[-1][0] + 1
    run.issue(r, 0, "hist_preload", CENTRE_BIN, 0xFFFFFFFE)
    run.issue(r, 3, "flag_preload", 0, 0xFFFFFFF0)
    run.issue(r, 4, "flag_preload", 0, 0xFFFFFFFE)
    run.issue(r, 6, "hist_clear", TOP_BIN)
    cycle = run.issue(r, 6, "hist_clear", BOTTOM_BIN)
    start = max(ready, run.core_cycle_after_ring(cycle + 10)) + 2

    config0 = run.config_at(0, start)
    for cycle in range(start, start + 300):
        run.put(0, cycle, centre_word(run, config0))
    run.traffic([2], start, start + 300, 4.5)
    run.traffic([3], start, start + 160, 3.0)
    for cycle in range(start, start + 200):
        run.put(6, cycle, extreme_word(run))

    # lane 4: one flagged symbol per lone word (symbol 0, low-margin after a gap)
    config4 = run.config_at(4, start)
    lone = run.clean_ys([1] * 48, config4, jitter=1)
    lone[0] = config4["thresh"][1] - 2
    samples, _ = run.word_from_ys(lone, config4, 1)
    run.put(4, start + 5, samples)
    run.put(4, start + 290, samples)

    # reads and preloads in mid-traffic
    r = run.ring_cycle_after_core(start + 20)
    read = run.issue(r, 0, "hist_read", CENTRE_BIN)
    run.result(read, 0)
    run.issue(r + 1, 0, "hist_preload", CENTRE_BIN, 0xFFFFFFFD)
    read = run.issue(r + 1, 0, "hist_read", CENTRE_BIN)
    run.result(read, 0)
    read = run.issue(r + 2, 3, "flag_read")
    run.result(read, 3)
    run.issue(r + 2, 3, "flag_preload", 0, 0xFFFFF000)
    read = run.issue(r + 3, 4, "flag_read")
    run.result(read, 4)
    run.issue(r + 3, 4, "flag_preload", 0, 0xFFFFFFFD)

    # after the traffic
    r = run.ring_cycle_after_core(start + 320)
    for node, name, addr in ((0, "hist_read", CENTRE_BIN), (3, "flag_read", 0), (4, "flag_read", 0),
                             (6, "hist_read", TOP_BIN), (2, "flag_read", 0)):
        read = run.issue(r, node, name, addr)
        run.result(read, node)
    read = run.issue(r, 6, "hist_read", BOTTOM_BIN)
    run.result(read, 6)
