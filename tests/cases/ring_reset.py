CORE_CYCLES = 1150
SEED = 404
SIGMA = 4.5

# level 1, bin 1: no sample of the traffic can reach it
QUIET_BIN = 0x41


def build(run):
    release = run.power_on()
    r = run.ring_ready

    r = run.write(r, 2, "DATA", 0x00C0FFEE)
    preload = run.command(r + 1, 2, "hist_preload", QUIET_BIN)

    # apply on node 1 and histogram read on node 2, taken at the same ring edge
    lane1 = run.config(tap=3, thresh=(-28, 2, 30), target=(-44, -14, 18, 50), theta=9)
    r = run.set_shadow(preload + 8, 1, lane1)
    r = run.next_free(r)
    run.command(r, 2, "hist_read", QUIET_BIN)
    cmd1, _ = run.apply(r + 1, 1, lane1)
    edge = run.command_edge(cmd1, 1)

    # ring reset from the cycle before that edge, while both are busy
    back = run.ring_reset(edge - 1, edge + 2)

    # back-to-back frames from the release: each writes its own shadow register of node 0
    for step in range(6):
        run.frame(back + step, 1, 0, step + 1, 0x10 + step)
    r = back + 6
    for name in ("THRESH0", "THRESH1", "THRESH2", "TARGET0", "TARGET1", "TARGET2"):
        r = run.read(r, 0, name) + 1
    for node, name in ((1, "TAP"), (1, "THETA"), (1, "STATUS"), (2, "STATUS"), (2, "RESULT")):
        r = run.read(r, node, name) + 1

    # the core side is idle again: a new read on node 2 completes
    cmd2 = run.command(r + 2, 2, "hist_read", QUIET_BIN)
    run.poll(cmd2 + 8, 2, 1)

    # an apply from the reset shadow brings lane 1 back to the reset values
    cmd1, _ = run.apply_shadow(cmd2 + 1, 1)
    run.poll(cmd1 + 8, 1, 1, result=False)

    run.traffic(range(8), release + 1, run.n_core - 20, SIGMA)
