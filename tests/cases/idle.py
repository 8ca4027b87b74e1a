CORE_CYCLES = 950
SEED = 202


def lone_word(run, config, prev_level):
    levels = [run.rng.randrange(4) for _ in range(48)]
    ys = run.clean_ys(levels, config, jitter=3)
    ys[0] = run.low_margin_y(config)
    ys[47] = run.low_margin_y(config)
    samples, _ = run.word_from_ys(ys, config, prev_level)
    return samples


def build(run):
    run.hold_idle_data = True
    release = run.power_on()
    config = run.config_at(0, release)

    # lone words with low-margin seam members, from the reset seam state (level 1)
    run.put(0, release + 2, lone_word(run, config, 1))
    run.put(3, release + 9, lone_word(run, config, 1))
    run.put(6, release + 10, lone_word(run, config, 1))
    run.put(3, release + 30, lone_word(run, config, 1))

    # idle with the ring running
    run.power_window(release + 60, release + 460)
    r = run.ring_cycle_after_core(release + 40)
    run.command(r, 0, "flag_read")
    run.command(r + 1, 3, "flag_read")
    run.poll(r + 10, 0, 1)
    run.poll(r + 12, 3, 1)

    # core reset while idle
    second = run.core_reset(release + 500, release + 505)
    run.expect_reset_done(second)

    # first words after it: symbol 0 at x=-30 decides level 1 only from the reset seam state
    ys = run.clean_ys([2] * 48, config, jitter=2)
    samples, _ = run.word_from_ys(ys, config, 2)
    samples[0] = -30
    run.put(0, second, list(samples))
    run.put(5, second + 1, list(samples))
    run.put(7, second + 3, lone_word(run, config, 1))

    r = run.ring_cycle_after_core(second + 30)
    run.command(r, 0, "flag_read")
    run.command(r + 1, 7, "flag_read")
    run.poll(r + 10, 0, 1)
    run.poll(r + 12, 7, 1)
