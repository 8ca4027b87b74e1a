CYCLES = 900
SEED = 1919
SIGMA = 6.0

# single loads, loads in consecutive cycles and loads between words; the ports change in every other cycle
LOADS = [100, 131, 160, 161, 200, 201, 202, 240, 243, 246, 300, 301, 303, 304, 400, 401, 402, 403, 404, 405, 406, 407,
         408, 500, 520, 540, 541, 600, 610, 700]
GAPS = [(160, 161), (199, 203), (243, 244), (404, 408), (539, 540)]


def build(run):
    run.reset(0, 7, run.config())
    for cycle in LOADS:
        run.load_config(cycle, run.random_config())
    run.traffic(9, CYCLES - 20, SIGMA, gaps=GAPS)
