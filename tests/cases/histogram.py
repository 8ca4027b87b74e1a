CORE_CYCLES = 1600
SEED = 909

CENTRE_BIN = 0xA0


def centre_word(run, config):
    ys = [config["target"][2]] * 48
    samples, _ = run.word_from_ys(ys, config, 2, exact=range(48))
    return samples


def build(run):
    release = run.power_on()
    r = run.ring_ready

    # clear the bins that the reads watch, before any traffic, and raise theta on lane 3 for flags
    for node in (0, 1, 2):
        run.issue(r + node, node, "hist_clear", CENTRE_BIN)
    cycle, ready = run.apply(r + 3, 3, run.config(theta=12))
    start = max(ready, run.core_cycle_after_ring(r + 14))

    # lane 0 samples the one bin every four cycles, lane 1 every twelve, lane 2 every four
    config = run.config_at(0, start)
    word = centre_word(run, config)
    for cycle in range(start, start + 640):
        run.put(0, cycle, word)
        run.put(2, cycle, word)
        if (cycle - start) % 3 == 0:
            run.put(1, cycle, word)
    run.traffic([3], start, start + 640, 5.0)

    r = run.ring_cycle_after_core(start + 30)

    # back-to-back frames around a histogram read on node 2 and a flag read on node 3
    q = run.ring_cycle_after_core(start + 100)
    frames = [
        (0, 2, 0x013, 0),
        (1, 2, 0x010, 2 | CENTRE_BIN << 8),
        (0, 2, 0x013, 0),
        (1, 3, 0x010, 5),
    ]
    for _ in range(5):
        frames += [(0, 2, 0x013, 0), (0, 3, 0x013, 0)]
    frames += [(0, 2, 0x012, 0), (0, 3, 0x012, 0)]
    run.send(q, frames)
    run.node_free[2] = run.node_free[3] = q + 16

    # node 0 and node 1: reads, preloads and clears that meet updates of the bin
    for node in (0, 1):
        cycle = run.issue(r + node, node, "hist_read", CENTRE_BIN)
        run.result(cycle, node)
        run.issue(r + node, node, "hist_preload", CENTRE_BIN, 1000)
        cycle = run.issue(r + node, node, "hist_read", CENTRE_BIN)
        run.result(cycle, node)
        run.issue(r + node, node, "hist_clear", CENTRE_BIN)
        cycle = run.issue(r + node, node, "hist_read", CENTRE_BIN)
        run.result(cycle, node)

    # a second command while the first is busy is refused and counted
    cycle = run.issue(r + 2, 0, "hist_read", CENTRE_BIN)
    run.write(cycle + 1, 0, "CMD", 0x00A003)
    run.poll(cycle + 2, 0, 1, result=False)
    run.result(cycle, 0)

    # after the traffic the bins hold still, and a preload is read back exactly
    r = run.ring_cycle_after_core(start + 660)
    for node in (0, 1, 2):
        cycle = run.issue(r, node, "hist_read", CENTRE_BIN)
        run.result(cycle, node)
    run.issue(r, 1, "hist_preload", CENTRE_BIN, 0x12345678)
    cycle = run.issue(r, 1, "hist_read", CENTRE_BIN)
    run.result(cycle, 1)
    cycle = run.issue(r, 3, "flag_read")
    run.result(cycle, 3)
