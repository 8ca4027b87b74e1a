CORE_CYCLES = 1000
SEED = 606

# the design review's R1 case and case S1
R1 = {"tap": 8, "thresh": (-32, 0, 32), "target": (-48, -16, 16, 48), "theta": 4}
S1 = {"tap": 4, "thresh": (-16, 0, 16), "target": (-24, -8, 8, 24), "theta": 4}

# gaps before each word of the crafted lanes
GAPS = [0, 0, 0, 1, 0, 0, 2, 0, 0, 5, 0, 1, 1, 0, 3, 0, 0, 0, 12, 0, 1, 0]


def r1_words(run, config, gaps):
    # every word ends in symbol 47 at y=1: level 2, margin 1, alternate 1
    words = []
    for index, gap in enumerate(gaps):
        follows = index > 0 and gap == 0
        ys = run.clean_ys([2] * 48, config, jitter=1)
        ys[47] = 1
        if index == 0:
            samples, _ = run.word_from_ys(ys, config, 1)
        else:
            # x0=-26: level 0 at margin 2 under lp=2, level 1 at margin 14 under ap=1; the pick takes ap
            ys[0] = config["target"][1 if follows else 0]
            samples, _ = run.word_from_ys(ys, config, 2)
            samples[0] = -26
        words.append((gap, samples))
    return words


def s1_words(run, config, gaps):
    # symbol 47 at y=3 (level 2, margin 3), then symbol 0 at x=28, a clean level 3 that the pick must keep
    words = []
    for index, gap in enumerate(gaps):
        ys = run.clean_ys([2] * 48, config, jitter=1)
        ys[47] = 3
        if index == 0:
            samples, _ = run.word_from_ys(ys, config, 1)
        else:
            ys[0] = 24
            samples, _ = run.word_from_ys(ys, config, 2)
        words.append((gap, samples))
    return words


def random_seam_words(run, lane, start, count):
    cycle = start
    previous = 1
    for _ in range(count):
        gap = run.rng.choice((0, 0, 0, 0, 1, 1, 2, 3, 6))
        cycle += gap
        config = run.config_at(lane, cycle)
        levels = [run.rng.randrange(4) for _ in range(48)]
        ys = run.clean_ys(levels, config, jitter=3)
        if config["theta"] > 0:
            for n in (0, 47):
                if run.rng.random() < 0.75:
                    ys[n] = run.low_margin_y(config)
            for n in run.rng.sample(range(1, 47), 3):
                ys[n] = run.low_margin_y(config)
        samples, previous = run.word_from_ys(ys, config, previous)
        run.put(lane, cycle, samples)
        cycle += 1
    return cycle


def build(run):
    release = run.power_on()
    r = run.ring_ready

    lane0 = run.config(**R1)
    lane1 = run.config(**S1)
    lane4 = run.config(theta=20)
    lane5 = run.config(tap=-6, theta=8)
    r = run.apply(r, 0, lane0)[0] + 1
    r = run.apply(r, 1, lane1)[0] + 1
    r = run.apply(r, 4, lane4)[0] + 1
    cmd5, ready = run.apply(r, 5, lane5)
    start = ready + 2

    # a change of theta on lane 2 lands in the middle of its seam traffic
    lane2 = run.config(theta=14, target=(-46, -18, 14, 50))
    run.apply(cmd5 + 12, 2, lane2)

    for lane, words in ((0, r1_words(run, lane0, GAPS)), (1, s1_words(run, lane1, GAPS))):
        cycle = start
        for gap, samples in words:
            cycle += gap
            run.put(lane, cycle, samples)
            cycle += 1
        for gap, samples in words:
            cycle += gap
            run.put(lane, cycle, samples)
            cycle += 1

    for lane in range(2, 8):
        random_seam_words(run, lane, start, 90)

    r = run.ring_cycle_after_core(start + 240)
    for lane in range(8):
        run.command(r + lane, lane, "flag_read")
    for lane in range(8):
        run.poll(r + 12 + lane, lane, 0)
