CORE_CYCLES = 2300
SEED = 707

# the design review's case S3
S3 = {"tap": 6, "thresh": (-16, 0, 16), "target": (-24, -8, 8, 24), "theta": 4}


def word(run, config, previous, low, jitter=2):
    levels = [run.rng.randrange(4) for _ in range(48)]
    ys = run.clean_ys(levels, config, jitter=jitter)
    for n in low:
        ys[n] = run.low_margin_y(config)
    return run.word_from_ys(ys, config, previous)


def nearest(y, config):
    return min(range(4), key=lambda j: abs(y - config["target"][j]))


def sweep_word(run, config, previous, low, winning):
    levels = [run.rng.randrange(4) for _ in range(48)]
    ys = run.clean_ys(levels, config)
    for n in low:
        ys[n] = run.rng.choice(winning) if run.rng.random() < 0.6 else run.low_margin_y(config)
    return run.word_from_ys(ys, config, previous)


def candidate_pairs(run, count):
    low = []
    for q in sorted(run.rng.sample(range(23), count)):
        first, second = 2 * q + 1, 2 * q + 2
        kind = run.rng.randrange(3)
        if kind in (0, 2):
            low.append(first)
        if kind in (1, 2):
            low.append(second)
    return low


def s3_word(run, config, previous, variant):
    ys = run.clean_ys([2] * 48, config, jitter=1)
    # symbol 1 truly level 1 at y=1 (decided 2, margin 1); symbol 2 at x=2 decides level 1 at margin 4
    ys[0] = 8
    ys[1] = 1
    ys[2] = -4
    if variant == 1:
        ys[2] = -2
    if variant == 2:
        ys[3] = -1
        ys[6] = 2
    return run.word_from_ys(ys, config, previous, exact=(1, 2))


def build(run):
    release = run.power_on()
    r = run.ring_ready

    lane1 = run.config(**S3)
    r = run.apply(r, 1, lane1)[0] + 1
    r = run.apply(r, 2, run.config(theta=31))[0] + 1
    r = run.apply(r, 3, run.config(theta=10, tap=-7))[0] + 1
    r = run.apply(r, 4, run.config(theta=12, shift=(2, 6, 1, 7)))[0] + 1
    r = run.apply(r, 5, run.config(theta=3, tap=9))[0] + 1
    r = run.apply(r, 6, run.config(theta=16, shift=(5, 0, 3, 2)))[0] + 1
    cmd, ready = run.apply(r, 7, run.config(theta=8, target=(-44, -12, 20, 52)))
    start = ready + 2

    # lane 0: every pair a candidate, exact counts around the re-estimator count, runs over the seam
    plan = [
        (0, "all"), (0, "all"), (1, "edge"), (0, "edge"), (0, 6), (0, 7), (2, "edge"), (0, 8),
        (0, 5), (1, "all"), (0, "edge"), (3, 10), (0, "edge"), (0, "all"), (1, 6), (0, 7),
        (0, "edge"), (4, "edge"), (0, 23), (0, 0), (1, "edge"), (0, "all"),
    ]
    config = run.config_at(0, start)
    cycle = start
    previous = 1
    for repeat in range(2):
        for gap, kind in plan:
            cycle += gap
            if kind == "all":
                low = range(48)
            elif kind == "edge":
                low = [44, 45, 46, 47] + ([0, 1, 2] if gap == 0 else [0, 1, 2, 3])
            else:
                low = candidate_pairs(run, kind)
            samples, previous = word(run, config, previous, low)
            run.put(0, cycle, samples)
            cycle += 1

    # lane 1: case S3, back to back and after gaps
    cycle = start
    previous = 2
    for gap in (0, 0, 0, 1, 0, 2, 0, 0, 1, 0, 0, 0, 3, 0, 1, 0, 0, 0, 0, 2):
        cycle += gap
        samples, previous = s3_word(run, lane1, previous, cycle % 3)
        run.put(1, cycle, samples)
        cycle += 1

    # lanes 2 to 7: many low-margin symbols at several theta values
    for lane in range(2, 8):
        cycle = start
        previous = 1
        for _ in range(90):
            cycle += run.rng.choice((0, 0, 0, 1, 2))
            config = run.config_at(lane, cycle)
            low = [n for n in range(48) if run.rng.random() < 0.3] if config["theta"] else []
            samples, previous = word(run, config, previous, low, jitter=3)
            run.put(lane, cycle, samples)
            cycle += 1

    r = run.ring_cycle_after_core(start + 150)
    for lane in range(8):
        run.command(r + lane, lane, "flag_read")
    for lane in range(8):
        run.poll(r + 12 + lane, lane, 0)

    # thresholds off the targets' midpoints, so that an alternate can be the nearer target and win its pair
    r += 30
    first = 0
    for lane in range(8):
        offset = 8 if lane % 2 else -8
        config = run.config(tap=run.rng.randint(-8, 8), thresh=(-32 + offset, offset, 32 + offset), theta=6,
                            shift=(3, 4, 4, 3))
        cmd, ready = run.apply(r + lane, lane, config)
        first = max(first, ready)

    # every lane: each pair reaches each re-estimator port, as the last candidate that the port takes
    for lane in range(8):
        config = run.config_at(lane, first + 2)
        winning = [y for y in range(-64, 64) if run.margin(y, config) < config["theta"]
                   and nearest(y, config) != run.level(y, config)]
        cycle = first + 2
        previous = 1
        for _ in range(3):
            for port in range(4):
                for q in range(port, 23):
                    pairs = sorted(run.rng.sample(range(q), port)) + [q]
                    later = list(range(q + 1, 23))
                    pairs += run.rng.sample(later, min(len(later), run.rng.randrange(5)))
                    low = []
                    for pair in pairs:
                        kind = run.rng.randrange(3)
                        if kind in (0, 2):
                            low.append(2 * pair + 1)
                        if kind in (1, 2):
                            low.append(2 * pair + 2)
                    samples, previous = sweep_word(run, config, previous, low, winning)
                    run.put(lane, cycle, samples)
                    cycle += 1
