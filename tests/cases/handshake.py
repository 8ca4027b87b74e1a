CORE_CYCLES = 1700
SEED = 1313
SIGMA = 6.0

# at the target clock a core-side access ends within the ring cycle of its request, so the core runs at a third
CORE_PERIOD_NS = 3.0

# every command of every node, watched ring cycle by ring cycle from its request to its done bit, in mid-traffic
ROUNDS = {2: 8, 5: 8}
OTHER_ROUNDS = 2
POLLS = 12
ORDER = ("hist_preload", "hist_read", "flag_read", "apply", "hist_clear", "hist_read", "flag_preload", "none")


def watch(run, r, node, name, hist_addr=0, data=None):
    if data is not None:
        r = run.write(r, node, "DATA", data) + 1
    if name == "apply":
        cycle, _ = run.apply_shadow(r, node)
    else:
        cycle = run.command(r, node, name, hist_addr)
    run.poll(cycle + 1, node, POLLS)
    return cycle + POLLS + 2


def build(run):
    release = run.power_on()
    run.traffic(range(8), release + 1, run.n_core - 20, SIGMA)

    # commands start at every phase of the core clock against the ring edge
    plan = []
    for node in range(8):
        for index in range(ROUNDS.get(node, OTHER_ROUNDS)):
            plan.append((index, node, ORDER[(index + node) % len(ORDER)]))
    plan.sort()

    # reads go to bins that the node has written, since the others hold no known count
    written = {node: [] for node in range(8)}
    r = run.ring_ready
    for _, node, name in plan:
        r += run.rng.randrange(3)
        hist_addr = run.rng.randrange(256)
        if name in ("hist_preload", "hist_clear"):
            written[node].append(hist_addr)
        elif name == "hist_read" and written[node]:
            hist_addr = run.rng.choice(written[node])
        data = run.rng.getrandbits(32) if name in ("hist_preload", "flag_preload") else None
        r = watch(run, r, node, name, hist_addr, data)
