# Indus-DFE

Indus-DFE is the eight-lane soft-output PAM4 decision-feedback equalizer of one 800G port of a switch ASIC's
receive DSP. Each lane takes one word of 48 seven-bit FFE samples per core cycle and returns, for every symbol,
two Gray-coded hard bits and two 3-bit LLR magnitudes to the port's FEC decoder. It is built on ASAP7 at
1.1068 GHz as a lane tile (`dfe_tile`), hardened once and placed eight times, and a top (`dfe_top`) with the
feeders, a 100 MHz control ring, the histogram controllers and eight 256x32 SRAMs.

![dfe_top routed (top sign-off layout of commit 9c98ec6): eight lane tiles in one row, two SRAMs in each of the four macro channels, the feeders and the clock trunk in the south strip](doc/images/top_routed.png)

**Status.** The tile `dfe_tile` is **signed off**: its whole sign-off run ended `SIGNOFF PASS dfe_tile` (26 checks
passed, the rest not applicable). The top `dfe_top` is **not signed off**: its whole run failed clock slew at TT
on 29 histogram-register clock pins (64.8 ps against 60 ps), listed in `signoff/pending`; its crossings and
levels failures of that run were configuration entries, since added, and pass in runs of those checks alone
(the whole top run has not been repeated since). Both levels are routed to GDS with no router violation.

**RTL freeze** is declared at commit `33bcb19`, the RTL that both layouts were built from. From here an RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

Layouts and sign-off runs are built from commit `9c98ec6` (RTL of `33bcb19`); sign-off run folders are
`build/signoff/tile-full` and `build/signoff/top-full`, figures in `runs/signoff.csv`. Own checks ran on the same
layouts. Timing is at SS (0.63 V, 100 C) for setup and every corner for hold, with 5% OCV and 27/8 ps of
uncertainty. Figures that rest on the SRAM's typical-only model (top power, top IR drop) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained eight-lane workload | 1000 per mille | 1000 | bench `workload` |
| port-to-port latency | at most 16 cycles | 13 | bench `workload` |
| tile setup / hold, routed, extracted | met | +21.7 ps / +14.7 ps | tile sign-off |
| top setup / hold, routed, on the tile's views | met | +59.0 ps / +5.0 ps | top sign-off |
| tile cells (size check) | at most 81,000 | 72,314 | tile sign-off |
| top cells (size check) | at most 48,000 | 26,193 | top sign-off |
| clock insertion from `core_clk`, all registers, flat | at most 595 ps | 517.1 ps SS, 336.2 ps FF | own clock tree check |
| clock skew, all registers of the block, flat | at most 100 ps | 84.6 ps SS, 66.9 ps FF | own clock tree check |
| port registers against their clock's mean | within 30 ps | tile 15.0 ps, top 21.9 ps (SS) | sign-off clocks |
| clock slew at registers, TT | at most 60 ps | tile 51.8 ps; **top 64.8 ps (open)** | sign-off clocks |
| static IR drop | 0.75% tile, 2.25% top | tile 0.45%; top 1.09% (estimate) | sign-off ir |
| power, bench workload | reported | tile 52.0 mW; top 57.8 mW (estimate) | sign-off power |
| router violations, DRC deck, LVS | 0 | 0, 0, pass at both levels | sign-off routing, drc, lvs |
| tile starting utilization | 58% | 58.0% | own floorplan check |
| plain channels between tiles | at most 10 um | 4.336 um | own floorplan check |
| bit-slice, column registers in their column | at least 95% | 100.0% (9,796 of 9,796, routed) | own bit-slice check |
| SLVT share, each level | at most 35% | tile 17.8%, top 0% | own SLVT check |
| line / branch coverage | at least 90% | top 99.7% / 99.6%; tile 100% / 100% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20 | sign-off mutants |
| idle against full-load power | at most 15% | not finished (the run was stopped) | own power check |
| flat timing across both levels, both modes | met | func: setup +21.7 ps SS, hold +5.0 ps FF; shift: not finished | own flat timing check |

Open items are listed in `signoff/pending` and in `runs/top-06-full-signoff.rst`.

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
| `make check-*` | the project's own checks (reset, SLVT share, floorplan figures, bit slices, scan shift, clock tree, flat timing, power ratio, bad inputs) |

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
