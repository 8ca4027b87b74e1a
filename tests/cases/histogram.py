CORE_CYCLES = 2950
SEED = 909

# per lane: error of every symbol against target 2, and two error-bin shifts applied in mid-traffic, the second
# the complement of the first in the low two bits. Shifts of 4 and more put every error below 16 into one bin,
# so only 0 to 3 tell the bits apart.
ERROR = (-9, -6, -12, 3, 6, 9, 11, -11)
NEW_ERRSHIFT = (0, 3, 0, 3, 0, 3, 0, 3)
QUIET_BIN = 0x80 | 50
TRAFFIC = 1200


def bin_address(error, errshift):
    return 0x80 | min(max((error >> errshift) + 32, 0), 63)


def level2_word(run, config, error):
    ys = [config["target"][2] + error] * 48
    samples, _ = run.word_from_ys(ys, config, 2, exact=range(48))
    return samples


def build(run):
    release = run.power_on()
    r = run.ring_ready
    before = [bin_address(ERROR[k], 1) for k in range(8)]
    after = [bin_address(ERROR[k], NEW_ERRSHIFT[k]) for k in range(8)]
    last = [bin_address(ERROR[k], 3 - NEW_ERRSHIFT[k]) for k in range(8)]

    # clear the bins that the reads watch, before any traffic
    for address in (before, after, last, [QUIET_BIN] * 8):
        for lane in range(8):
            cycle = run.issue(r + lane, lane, "hist_clear", address[lane])
    start = run.core_cycle_after_ring(cycle + 10)

    # every lane samples one bin every four cycles, lane 1 only every twelve
    for lane in range(8):
        config = run.config_at(lane, start)
        word = level2_word(run, config, ERROR[lane])
        for cycle in range(start, start + TRAFFIC):
            if lane != 1 or (cycle - start) % 3 == 0:
                run.put(lane, cycle, word)

    # in mid-traffic: a read that meets an update, the new error-bin shift, a preload and a clear of another bin
    r = run.ring_cycle_after_core(start + 20)
    for lane in range(8):
        cycle = run.issue(r + lane, lane, "hist_read", before[lane])
        run.result(cycle, lane)
        run.issue(r + lane, lane, "apply", writes=[("ERRSHIFT", NEW_ERRSHIFT[lane])])
        run.issue(r + lane, lane, "hist_preload", after[lane], 1000 + lane)
        run.issue(r + lane, lane, "hist_clear", QUIET_BIN)
        run.issue(r + lane, lane, "apply", writes=[("ERRSHIFT", 3 - NEW_ERRSHIFT[lane])])

    # back-to-back frames around a histogram read on node 2 and a flag read on node 3
    q = run.next_free(run.node_free[3])
    frames = [
        (0, 2, 0x013, 0),
        (1, 2, 0x010, 2 | after[2] << 8),
        (0, 2, 0x013, 0),
        (1, 3, 0x010, 5),
    ]
    for _ in range(5):
        frames += [(0, 2, 0x013, 0), (0, 3, 0x013, 0)]
    frames += [(0, 2, 0x012, 0), (0, 3, 0x012, 0)]
    run.send(q, frames)
    run.node_free[2] = run.node_free[3] = q + 20

    # a second command while the first is busy is refused and counted
    cycle = run.issue(r, 0, "hist_read", after[0])
    while any(cycle + step in run.frames for step in range(1, 3)):
        cycle = run.issue(cycle + 1, 0, "hist_read", after[0])
    run.write(cycle + 1, 0, "CMD", 3 | after[0] << 8, refused=True)
    run.poll(cycle + 2, 0, 1, result=False)
    run.result(cycle, 0)

    # after the traffic every watched bin holds still
    r = run.ring_cycle_after_core(start + TRAFFIC + 20)
    for address in (before, after, last, [QUIET_BIN] * 8):
        for lane in range(8):
            cycle = run.issue(r + lane, lane, "hist_read", address[lane])
            run.result(cycle, lane)
