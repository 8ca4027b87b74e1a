CORE_CYCLES = 1100
SEED = 303
SIGMA = 6.0


def build(run):
    release = run.power_on()
    r = run.ring_ready

    # lane 4 takes a new set that the core reset must undo
    lane4 = run.config(tap=4, theta=9, shift=(3, 3, 5, 5))
    cmd4, _ = run.apply(r, 4, lane4)

    # apply pending on lane 2 when the core reset arrives
    r = run.set_shadow(cmd4 + 2, 2, run.config(tap=8, thresh=(-30, 2, 34)))
    cmd2 = run.command(r, 2, "apply")
    first_core = run.core_cycle_after_ring(run.command_edge(cmd2, 2))
    reset_first = first_core - 4
    second = run.core_reset(reset_first, reset_first + 24)
    run.expect_reset_done(second)
    run.poll(cmd2 + 1, 2, 4, result=False)

    # a command while the ring side sees the core in reset ends at once with done and error
    edge = run.ring_cycle_after_core(reset_first + 20)
    cmd5 = run.command(edge - 1 - 5, 5, "flag_read")
    run.poll(cmd5 + 1, 5, 2)
    run.poll(cmd5 + 2, 2, 1, result=False)

    # status of node 2 around the end of the reset
    r = run.ring_cycle_after_core(second)
    run.poll(r - 2, 2, 5, result=False)

    # short core reset of about 6 ns just after a ring edge, during a pending histogram read
    r = run.ring_cycle_after_core(second + 60)
    cmd3 = run.command(r, 3, "hist_read", 0x41)
    edge = run.command_edge(cmd3, 3)
    pulse = run.core_cycle_after_ring(edge - 1)
    third = run.core_reset(pulse, pulse + 6)
    run.expect_reset_done(third)
    run.poll(cmd3 + 1, 3, 8)

    # flag counter restarts from the reset and a normal command completes again
    r = run.ring_cycle_after_core(third + 120)
    cmd0 = run.command(r, 0, "flag_read")
    run.poll(cmd0 + 8, 0, 1)
    run.poll(cmd0 + 9, 2, 1)

    # traffic through every reset: lanes 0 to 5 continuous, lanes 6 and 7 at the reset ends
    last = run.n_core - 20
    run.traffic(range(6), release + 1, last, SIGMA)
    config = run.config_at(6, second)
    for end in (second, third):
        samples, _ = run.noisy_word(config, 1, SIGMA)
        run.put(6, end, samples)
        samples, _ = run.noisy_word(config, 1, SIGMA)
        run.put(6, end + 5, samples)
        samples, _ = run.noisy_word(config, 1, SIGMA)
        run.put(7, end - 1, samples)
        samples, _ = run.noisy_word(config, 1, SIGMA)
        run.put(7, end + 1, samples)
        samples, _ = run.noisy_word(config, 1, SIGMA)
        run.put(7, end + 2, samples)
    run.traffic([6, 7], third + 40, last, SIGMA, every=3)
