CORE_CYCLES = 1950
SEED = 1010
SIGMA = 6.0

GUARDED = ["TAP", "THRESH0", "THRESH1", "THRESH2", "TARGET0", "TARGET1", "TARGET2", "TARGET3", "SHIFT", "THETA",
           "ERRSHIFT", "DATA", "CMD"]

# a new set for every lane, each field changed on at least four lanes
CONFIGS = [
    {"tap": 9, "thresh": (-30, 2, 31), "shift": (2, 3, 4, 5), "theta": 10},
    {"tap": -5, "target": (-47, -14, 17, 46), "theta": 8, "errshift": 2},
    {"thresh": (-34, -1, 33), "target": (-50, -17, 15, 49), "shift": (5, 1, 6, 3), "theta": 12},
    {"tap": 3, "thresh": (-29, 1, 29), "shift": (0, 4, 2, 7), "errshift": 0},
    {"tap": 11, "target": (-45, -15, 18, 47), "theta": 9, "errshift": 4},
    {"thresh": (-31, 3, 32), "shift": (6, 6, 1, 1), "theta": 14, "errshift": 7},
    {"tap": -8, "thresh": (-33, -2, 30), "target": (-49, -18, 14, 50), "theta": 5},
    {"tap": 7, "target": (-46, -16, 16, 45), "shift": (3, 7, 0, 2), "errshift": 5},
]


def build(run):
    release = run.power_on()
    r = run.ring_ready

    for lane in range(8):
        r = run.set_shadow(r, lane, run.config(**CONFIGS[lane]))

    # each node applies, and three writes of guarded registers meet it while busy
    attempts = []
    junk = 0x5A
    for lane in range(8):
        cycle, _ = run.apply(r, lane, run.shadow_config[lane])
        for step in range(3):
            name = GUARDED[(3 * lane + step) % len(GUARDED)]
            value = 6 if name == "CMD" else junk
            run.write(cycle + 1 + step, lane, name, value, refused=True)
            attempts.append((lane, name))
            junk = (junk * 5 + 3) & 0xFF
        r = cycle + 4

    # the registers kept their values and each node counted three refusals
    r += 6
    for lane, name in attempts:
        if name != "CMD":
            r = run.read(r, lane, name) + 1
    for lane in range(8):
        r = run.read(r, lane, "STATUS") + 1

    # a status write clears the count on even nodes
    for lane in range(0, 8, 2):
        r = run.write(r, lane, "STATUS", 0xFFFF) + 1
    for lane in range(8):
        r = run.read(r, lane, "STATUS") + 1

    # a refused flag preload must leave the counters counting from reset
    for lane in range(8):
        run.command(r + lane, lane, "flag_read")
    for lane in range(8):
        run.read(r + 12 + lane, lane, "RESULT")

    run.traffic(range(8), release + 1, run.n_core - 20, SIGMA)
