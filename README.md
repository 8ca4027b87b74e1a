# Indus-DFE

Indus-DFE is the eight-lane soft-output PAM4 decision-feedback equalizer of one 800G port of a switch ASIC's
receive DSP. Each lane takes one word of 48 seven-bit FFE samples per core cycle and returns, for every symbol,
two Gray-coded hard bits and two 3-bit LLR magnitudes to the port's FEC decoder. It is built on ASAP7 at
1.1068 GHz as a lane tile (`dfe_tile`), hardened once and placed eight times, and a top (`dfe_top`) with the
feeders, a 100 MHz control ring, the histogram controllers and eight 256x32 SRAMs.

![dfe_top routed (top sign-off layout of commit a93f538): eight lane tiles in one row, two SRAMs in each of the four macro channels, the feeders and the clock trunk in the south strip](doc/images/top_routed.png)

**Status.** Both levels are **signed off**. The tile's whole sign-off run ended `SIGNOFF PASS dfe_tile` (26
checks passed, the rest not applicable), and the top's `SIGNOFF PASS dfe_top` (29 passed, the rest not
applicable), each on its routed layout with no router violation, DRC deck and LVS passing. The project's own
checks are listed below with their results. Open items: the idle-against-full-load power ratio, which the own
power check cannot measure yet and so fails (the simulator builds the tile as a block of its own and writes no
activity inside it); the locked cell figures against the requirements' size estimates (a project row in
`signoff/pending`); and the top's global route, which still ends with overflow that the detailed router clears
(see the run records in `runs/`). The clock balance's two offsets are measured on this floorplan and tree and
must be measured again if either changes.

**RTL freeze** is declared at commit `33bcb19`, the RTL that both layouts were built from. From here an RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

Both layouts and sign-off runs are built from the files of commit `a93f538`, on RTL of `33bcb19`. The tile's
inputs there are those of `9c98ec6`, and its rebuild repeated that layout's figures. Sign-off run folders are `build/signoff/tile-full` and `build/signoff/top-full`, figures in
`runs/signoff.csv`. Own checks ran on the same layouts. Timing is at SS (0.63 V, 100 C) for setup and every
corner for hold, with 5% OCV and 27/8 ps of uncertainty. Figures that rest on the SRAM's typical-only model (top
power, top IR drop) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained eight-lane workload | 1000 per mille | 1000 | bench `workload` |
| port-to-port latency | at most 16 cycles | 13 | bench `workload` |
| tile setup / hold, routed, extracted | met | +21.7 ps / +14.7 ps (FF) | tile sign-off |
| top setup / hold, routed, on the tile's views | met | +44.6 ps / +6.9 ps (FF) | top sign-off |
| tile cells (size check) | at most 81,000 | 72,314 | tile sign-off |
| top cells (size check) | at most 48,000 | 26,193 | top sign-off |
| clock insertion from `core_clk`, all registers and SRAMs, flat | at most 595 ps | 541.8 ps SS, 347.8 ps FF | own clock tree check |
| clock skew, all registers and SRAMs of the block, flat | at most 100 ps | 70.5 ps SS, 64.2 ps FF | own clock tree check |
| port registers against their clock's mean | within 30 ps | tile 15.0 ps, top 19.0 ps (SS) | sign-off clocks |
| clock slew at registers, TT | at most 60 ps | tile 51.8 ps, top 29.1 ps | sign-off clocks |
| static IR drop | 0.75% tile, 2.25% top | tile 0.45%; top 1.74% VDD, 1.39% VSS, tiles included (estimate) | sign-off ir |
| power, bench workload | reported | tile 52.0 mW; block 474.4 mW, eight tiles included (estimate) | sign-off power |
| router violations, DRC deck, LVS | 0 | 0, 0, pass at both levels | sign-off routing, drc, lvs |
| tile starting utilization | 58% | 58.0% | own floorplan check |
| plain channels between tiles | at most 10 um | 4.336 um | own floorplan check |
| bit-slice, column registers in their column | at least 95% | 100.0% (9,796 of 9,796, routed) | own bit-slice check |
| tile 17.8%, top 0% share, each level | at most 35% | tile 17.8%, top 0% | own tile 17.8%, top 0% check |
| scan chains flushed, netlists from both layouts | 36 of 36 | 36 of 36; 100,926 flops (tile alone 4 of 4, 11,441) | own scan shift check |
| no control output unknown after reset, four-state | 0 | 0 | own reset check |
| line / branch coverage | at least 90% | top 99.7% / 99.6%; tile 100% / 100% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20 (both levels) | sign-off mutants |
| idle against full-load power | at most 15% | **not measured (open)**: the check fails, since the bench's activity file leaves the tiles' insides empty (157,301 of 3,066,069 pins annotated in the workload run, 5.1%, against its floor of 90%) | own power check |
| flat timing across both levels, both modes | met | func: setup +21.7 ps SS, hold +24.2 ps SS, +6.5 ps FF; shift: setup +188.0 ps SS, hold +24.2 ps SS; shift at FF had not finished at this landing (no figure) | own flat timing check |

Open items are listed in `signoff/pending` and in the run records under `runs/`.

## Using the repository

The test command is `make ci`, which `.ci/run` calls on every landing. It runs the reference model's unit
tests, builds the bench vectors from the model, runs the sign-off command's lock, design, bench and mutant
checks at both levels, takes the tile through global placement, proves the placed netlist equal to the RTL,
runs the early sign-off of both levels, holds the placed tile to its floorplan and scan targets, runs the four-state
reset check, and shows each own check refusing its bad input.

| command | what it does |
|---|---|
| `make ci` | every check above, with a closing `N passed, N failed` line |
| `make vectors` | bench stimulus and expected outputs from the reference model, in `build/vectors` |
| `make tile-place`, `make top-place` | each level through placement |
| `make tile-views` | the tile's abstract and timing views for the top |
| `make tile-signoff`, `make top-gds`, `make top-signoff` | each level to GDS and its whole sign-off run |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and every own check |
| `make check-*` | the project's own checks (reset, tile 17.8%, top 0% share, floorplan figures, bit slices, scan shift, clock tree, flat timing, power ratio, bad inputs) |

The build folder `build/` may be a link to a roomy disk. The repository needs these installed tools: the
sign-off command `signoff`, the OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Verilator, Python 3.11, and the synthesis, router, simulator and equivalence tools named in
[tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the design review |
| `rtl/` | SystemVerilog: `common/`, `tile/`, `top/` |
| `model/` | the Python reference model and its unit tests |
| `tb/`, `tests/` | the self-checking bench, its scenarios and the vector generator |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow settings and hooks of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | CI driver, pictures and the project's own checks |
| `runs/` | the run table and records |
| `tools/` | everything that names a tool |
