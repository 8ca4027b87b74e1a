CORE_CYCLES = 1250
SEED = 505
SIGMA = 6.0


def build(run):
    release = run.power_on()
    r = run.ring_ready

    lane1 = run.config(tap=10, thresh=(-36, -2, 30), target=(-52, -18, 14, 46), shift=(3, 5, 2, 6), theta=10)
    lane3 = run.config(tap=-4, thresh=(-30, 1, 33), target=(-46, -15, 17, 49), theta=4, errshift=3)
    lane5 = run.config(tap=2, theta=0, shift=(0, 0, 0, 0))

    # shadows first, then three commands in consecutive ring cycles
    r = run.set_shadow(r, 1, lane1)
    r = run.set_shadow(r, 3, lane3)
    r = run.set_shadow(r, 5, lane5)
    cmd1, _ = run.apply(r, 1, lane1)
    cmd3, _ = run.apply(cmd1 + 1, 3, lane3)
    cmd5, _ = run.apply(cmd3 + 1, 5, lane5)

    # while lane 3 is busy: a shadow write, a second command and a data write, all refused
    run.write(cmd3 + 1, 3, "THRESH0", 0x11, refused=True)
    run.read(cmd3 + 1, 3, "STATUS")
    run.write(cmd3 + 1, 3, "CMD", 1, refused=True)
    run.write(cmd3 + 1, 3, "DATA", 0x5555, refused=True)

    # afterwards the first command has completed unchanged and the count is cleared by a write
    r = cmd3 + 12
    for name in ("STATUS", "THRESH0", "DATA"):
        r = run.read(r, 3, name) + 1
    r = run.write(r, 3, "STATUS", 0) + 1
    run.read(r, 3, "STATUS")

    # frames that match no node or no register, and commands that do nothing
    r = cmd3 + 22
    frames = [
        (2, 0, 0x001, 0x1234),
        (3, 4, 0x013, 0x0),
        (0, 9, 0x000, 0xABCD),
        (1, 15, 0x001, 0x55),
        (0, 4, 0x05F, 0x77),
        (1, 4, 0x020, 0x99),
        (0, 4, 0x020, 0x0),
        (0, 4, 0x3FF, 0x1),
        (0, 4, 0x010, 0x0),
        (1, 6, 0x010, 0),
        (1, 7, 0x010, 7),
    ]
    r = run.send(r, frames)[-1] + 1
    run.junk_frame(r)
    run.junk_frame(r + 1)
    run.poll(r + 2, 6, 1, result=False)
    run.poll(r + 3, 7, 1, result=False)

    # later changes in mid-traffic on lanes 1, 6 and 7 in neighbouring ring cycles
    r = r + 8
    lane6 = run.config(theta=12, errshift=0, target=(-50, -17, 15, 47))
    lane7 = run.config(thresh=(-33, -1, 31), target=(-45, -19, 13, 51), shift=(7, 1, 6, 2), theta=9)
    r = run.set_shadow(r, 6, lane6)
    r = run.set_shadow(r, 7, lane7)
    r = run.set_shadow(r, 1, run.config(**dict(lane1, tap=-9)))
    run.apply_shadow(r, 6)
    run.apply_shadow(r + 1, 7)
    run.apply_shadow(r + 3, 1)
    run.poll(r + 12, 1, 1, result=False)

    run.traffic(range(8), release + 1, run.n_core - 20, SIGMA)
