# Indus-DFE

Indus-DFE is the eight-lane soft-output PAM4 decision-feedback equalizer of one 800G port of a switch ASIC's
receive DSP. Each lane takes one word of 48 seven-bit FFE samples per core cycle and returns, for every symbol,
two Gray-coded hard bits and two 3-bit LLR magnitudes to the port's FEC decoder. It is built on ASAP7 at
1.1068 GHz as a lane tile (`dfe_tile`), hardened once and placed eight times, and a top (`dfe_top`) with the
feeders, a 100 MHz control ring, the histogram controllers and eight 256x32 SRAMs.

![dfe_top routed: eight lane tiles in one row, two SRAMs stacked beside the tiles in each of the four macro channels, the feeders and the clock trunk in the south strip](doc/images/top_routed.png)

![dfe_tile routed, 92 um by 194 um](doc/images/tile_routed.png)

The pictures are drawn by `scripts/layout_picture.tcl` from the final DEFs of the release run of release 1.1 at
`67de19c` (record `runs/block-07-port-drivers.rst`).

**Status: release 1.1 is declared, on the design and flow of commit `67de19c`.** Release 1.1 takes power and area
out of release 1.0.1 at the same function, cycle for cycle at every port, under the same locked limits. The tile
registers only the two branch distances that the re-estimators read, loads its configuration copies through clock
gates that open only while a load is under way, is synthesized at the highest effort, and has its hold repaired
without padding. The top ends with a scripted ECO on its routed database (`flow/dfe_top/eco`). It gives
`ring_out_reset_done`, which the flow had hung 19 buffers deep in the ring reset's tree, a repeater chain of its
own (record `runs/block-07-port-drivers.rst`), and puts a BUFx2 in front of every SRAM input under 12 ps of hold
(record `runs/block-06-sram-hold-eco.rst`).

`make signoff SIGNOFF_FLAGS=--release` ran at commit `67de19c` from a clean checkout with an empty build folder and
HOME empty, from 03:18 to 05:46 UTC (record `runs/block-07-port-drivers.rst`). Both sign-off runs were release
runs: `SIGNOFF PASS dfe_tile: 28 passed` and `SIGNOFF PASS dfe_top: 30 passed`. Every own check passed, the drop-in
check passed at SS and FF and refused both wrong views, and the hand-off wrote its 17 files. The commits after
`67de19c` change documents, run records, the pending list, one make target that runs the ECO on a bad input, and
the line number in one mutant proof's case, which the ring node's new comment had moved; none of them changes a
layout or a sign-off result. Release 1.0.1 is declared at commit `3d5100b` and release 1.0 at commit `d046185`.
Each release rebuilds from its own commit: check it out into a clean folder and run `make signoff` there with an
empty build folder (two and a half hours on this machine for release 1.1).

Open: the tile's global route ends with 4 tracks of overflow on 4 edges, which the detailed router clears with no
violation (row in `signoff/pending`, record `runs/tile-07-release-1.1-area.rst`); the top's global route has none.

**RTL freeze** is renewed at commit `603dca1`, the RTL of release 1.1. After it only one comment has changed
(`973810f`), and no logic. From here an RTL change needs a reason from a report, a review or a failing test.

## Release 1.1 against release 1.0.1

The split of release 1.0.1 by unit and by kind (record `runs/block-03-power-area-split.rst`) gave the reasons
for each change, and record `runs/tile-07-release-1.1-area.rst` gives the layouts that led to release 1.1. Each
figure of release 1.0.1 comes from the clean run of release 1.0 (record `runs/block-01-single-commit-runs.rst`),
each of release 1.1 from the release run at `67de19c` (record `runs/block-07-port-drivers.rst`).

| figure | release 1.0.1 | release 1.1 | target of release 1.1 | run |
|---|---|---|---|---|
| tile sign-off power, bench workload, TT | 52.372 mW | 44.598 mW (-14.8%) | at most 47.1 mW | sign-off `power_mw` |
| block standard-cell power at full load, TT | 521.137 mW | 445.877 mW (-14.4%) | at most 469.0 mW | own power check |
| idle against full-load power | 1.93% | 2.71% | at most 15% | own power check |
| one tile at full load, clock network apart | 61.651 mW, 5.752 mW clock | 52.341 mW, 4.986 mW clock | | own power check |
| tile standard-cell area | 12,035.9 um2 | 10,773.9 um2 (-10.5%) | at most 10,832 um2 | sign-off `cell_area_um2` |
| tile cells, synthesized | 72,699, 11,441 registers | 67,359, 10,153 registers | | sign-off `synth_cells`, specification section Sizes |
| top standard-cell area | 6,350.1 um2 | 6,169.8 um2 | not above 6,350.1 um2 | sign-off `cell_area_um2` |
| tile outline | 92 by 211.41 um, 19,449.7 um2 | 92 by 194.13 um, 17,860.0 um2 | 58% starting utilization | sign-off `die_area_um2`, own floorplan check (58.0%) |
| top outline | 840 by 233.55 um, 196,182 um2 | 840 by 216.27 um, 181,667 um2 | from the tiles, SRAMs and channels | sign-off `die_area_um2` |
| block power, bench workload, tiles and SRAMs (estimate) | 476.7 mW | 413.7 mW | reported | top sign-off `power_mw` |
| tile setup / hold at sign-off | +28.0 ps / +13.7 ps | +14.0 ps / +3.2 ps | met | sign-off slack |
| top setup / hold at sign-off | +68.9 ps / +7.0 ps | +68.0 ps / +2.2 ps | met | sign-off slack |
| SLVT share, tile / top | 17.15% / 0% | 15.33% / 0% | not above 17.15% | own SLVT check |
| tile global route overflow | 2 tracks on 2 edges | 4 tracks on 4 edges | none | global route log, `signoff/pending` |

Every power and area target is met. The hold slack left at sign-off is smaller than at release 1.0.1, since the
hold repairs no longer pad ends that already meet their 6 ps (tile) or 5 ps (top) margin.

## Targets and results

Every figure of this table comes from the release run of `make signoff` at commit `67de19c`
(record `runs/block-07-port-drivers.rst`): sign-off run folders `build/signoff/tile-full` and
`build/signoff/top-full`, and the own checks' logs in `build/signoff-items`. The bench figures are those that
the sign-off's bench check printed in that run. Timing is at SS (0.63 V, 100 C) for setup and every corner for
hold, with 5% OCV and 27/8 ps of uncertainty. Figures that rest on the SRAM's typical-only model (top power,
top IR drop, the upper end of the insertion) are estimates.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained eight-lane workload | 1000 per mille | 1000 | bench `workload` |
| port-to-port latency | at most 16 cycles | 13 | bench `workload` |
| tile setup / hold, routed, extracted | met | +14.0 ps / +3.2 ps (FF) | tile sign-off |
| top setup / hold, routed, on the tile's views | met | +68.0 ps / +2.2 ps (FF) | top sign-off |
| flat timing across both levels, both modes | met | func: setup +13.3 ps SS, hold +8.2 ps SS, +2.2 ps FF; shift: setup +198.1 ps SS, hold +8.2 ps SS, +2.2 ps FF | own flat timing check |
| clock insertion from `core_clk`, all registers and SRAMs, flat | at most 595 ps | 566.7 ps SS, 351.3 ps FF | own clock tree check |
| clock skew, all registers and SRAMs of the block, flat | at most 100 ps | 53.7 ps SS, 40.3 ps FF | own clock tree check |
| port registers against their clock's mean | within 30 ps | tile 21.9 ps (SS), top 23.6 ps (TT), worst corner of each | sign-off clocks |
| clock slew at registers, TT | at most 60 ps | tile 49.0 ps, top 25.5 ps | sign-off clocks |
| static IR drop | 0.75% tile, 2.25% top | tile 0.46% VDD, 0.37% VSS; top 1.61% VDD, 1.30% VSS, tiles included (estimate) | sign-off ir |
| idle against full-load power, standard cells | at most 15% | 2.71%: block 445.877 mW at full load, 12.067 mW idle (one tile 1.44%, top alone 22.16%), all 2,813,294 pins annotated, TT, SRAMs left out | own power check |
| power, bench workload | reported | tile 44.6 mW; block 413.7 mW, eight tiles and SRAMs included (estimate) | sign-off power |
| SLVT share, each level | at most 35% | tile 15.33%, top 0% | own SLVT check |
| tile starting utilization | 58% | 58.0% | own floorplan check |
| plain channels between tiles | at most 10 um | 4.336 um | own floorplan check |
| bit-slice, column registers in their column | at least 95% | 100.0% (8,508 of 8,508, routed) | own bit-slice check |
| die area (goal) | tile at most 19,450 um2, top at most 196,200 um2 | 17,860.0 um2, 181,667 um2 | sign-off goals |
| scan chains flushed, netlists from both layouts | 36 of 36 | 36 of 36; 90,622 flops (tile alone 4 of 4, 10,153) | own scan shift check |
| no control output unknown after reset, four-state | 0 | 0 | own reset check |
| line / branch coverage | at least 90% | top 99.7% / 99.5%; tile 100% / 100% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 in control | tile 27 of 30, 16 of 20; top 29 of 30, 17 of 20 (release runs, the design's own bench alone); the rest listed below | sign-off mutants |
| router violations, DRC deck, LVS | 0 | 0, 0, pass at both levels | sign-off routing, drc, lvs |
| global route overflow before detailed routing | none | top 0; tile 4 tracks on 4 edges (open) | global route logs of the run, records `tile-07`, `block-07` |
| hand-off views drop in, port timing against the routed block | within 25 ps SS, 15 ps FF | pass: 11,898 port checks at each corner, widest view difference +42.3 ps (SS) and +24.0 ps (FF), both at output hold of `ring_out_data[5]` within 25 or 15 ps and 4% of its clock-to-output delay, others within 21.1 ps (SS) and 8.3 ps (FF); two wrong views refused | own drop-in check |

The size check of the sign-off command passes at 67,164 tile and 25,859 top cells, buffers and ties aside
(limits 81,000 and 48,000). Against the requirements' estimates the design is larger:

| level | estimate | measured | cause |
|---|---|---|---|
| tile | about 27,000 cells | 67,164 | the per-symbol arithmetic of 48 symbols (specification, section Sizes), and an inverter for most of the 10,153 registers, since every ASAP7 scan flop has only an inverted output; re-estimators at their least count, 4 |
| top | about 16,000 cells | 25,859 | 5,760 feeder registers, one a port bit, each with its inverter, before the ring nodes and controllers |

The specification's section Sizes gives the cells of every unit, counted on the synthesized netlists.

## Hand-off

`make handoff` writes the delivery into `build/handoff` from the routed databases and sign-off runs of both
levels, and `doc/integration.rst` is the chip owner's manual for it. In the release run at commit `67de19c` it
wrote 17 files with a checksum list (`MANIFEST`); the views it needs are built first for the drop-in check, which
took 40 minutes of that run:

| view | file |
|---|---|
| GDS of `dfe_top`, tiles merged, SRAMs as empty cells (the kit has no SRAM layout) | `gds/dfe_top.gds` |
| LEF abstract: outline, pins as placed, M1 to M7 blocked, VDD and VSS on M8 and M9 | `lef/dfe_top.lef` |
| Liberty at SS (0.63 V, 100 C), TT and FF, one corner a session, clock insertion in the arcs | `lib/dfe_top_{slow,typical,fast}.lib` |
| netlist of both levels, `dfe_tile` as its own module | `netlist/dfe_top.v` |
| SPEF of each level at each corner | `spef/` |
| constraints by mode, with their reasons | `sdc/dfe_top_{func,shift}.sdc` |
| power at full load and idle by level, leakage apart, SRAMs as estimates | `power/dfe_top_power.txt` |

`make check-dropin` builds a parent from the abstract and the Liberty alone and compares every port check with
the routed block's flat timing; `make check-dropin-wrong-view` shows it refusing a view without one port's arcs
and an abstract with one pin moved.

## Mutants kept by the sign-off check

Release 1.0 left six surviving mutants at each level. Three now fail a testbench run: tile 14 (the valid
pipeline ignores the reset) fails `tile_reset` of the tile's own testbench, top 4 (an operand bit of
re-estimator port 3) fails `overflow`, and top 100 (a histogram access reports done at once) fails `handshake`.
The tile's testbench is an extra bench, which a release run does not count, so at a release tile 14 still
survives. The others change no output, and the evidence for each is below. The design review table
(`doc/design_review.rst`, section Mutants that survived release 1.0) gives each one's reasoning.

| mutant | change | evidence |
|---|---|---|
| tile 11 | seam alternate level resets to 0 | proof `tile-11`: equal after reset |
| tile 93 | `loading` stuck high, root clock gates never close | idle power 1.93% to 6.13% of full load with one lane's gates open (35.53% with all eight) |
| tile 97 | copy 4's target pair sums load in every gated cycle | proof `tile-97` |
| tile 102 | copy 0's tap loads in every gated cycle | open at release 1.0.1: no testbench saw it and its whole-tile proof did not close; not drawn at release 1.1 |
| tile 109 | decide's bound copy loads in every gated cycle | proof `tile-109` |
| top 20 | lane 5's configuration clock gate never closes | idle power 1.93% to 2.21% (4.19% with all eight lanes' gates open) |
| top 95 | lane 5's node takes the idle branch in the unused state code | proof `top-95` |
| top 99 | lane 0's re-estimation always active, root clock gates never close | as tile 93 |
| top 109 | lane 1's copy 4 of the error shift loads in every gated cycle | proof `top-109` |

The proofs come from `make check-mutant-proofs` (k-induction over a miter of the RTL and its mutated copy, reset
at the first edge, clock gates as exact clock enables), and the idle figures from `make check-gate-mutant-power`
on the routed netlists of the release (record `runs/block-02-release-1.0.1.rst`).

The RTL of release 1.1 (branch distances at the level and the alternate only, a clock gate for each configuration
copy) redraws the mutants. With the tile's own testbench counted, the tile catches 28 of 30 and 18 of 20 in
control, and the top 29 of 30 and 17 of 20. The design's own bench alone, as at a release, catches 27 of 30 and
16 of 20 at the tile (tile 13, 97 and 108 fail only `tile_reset`). The new tile run `tile_short_reset` catches
tile 102, which makes 19 of 20 at the tile. The survivors of this draw are below, with their reasoning in the design
review (`doc/design_review.rst`, section Mutants that survive the release 1.1 draw). Nothing is left open. The
idle figures come from `make check-gate-mutant-power` on the layouts of the release run at `67de19c`, whose
unmutated block read 445.877 mW at full load and 12.067 mW idle, as the power check of that run did (record
`runs/block-07-port-drivers.rst`).

| mutant | change | evidence |
|---|---|---|
| tile 10 | seam alternate level resets to 0 | proof `tile-10` |
| tile 14 | copy gate 3 always open, copy 3 loads in every cycle | proof `tile-14`; idle power 2.71% to 2.75% of full load with one lane's copy gate 3 open (3.08% with all eight) |
| tile 90 | `loading` stuck high, root clock gates never close | idle power 2.71% to 6.59% with one lane's root gates open (33.78% with all eight) |
| tile 102 | sample valid ignores the reset | fails `tile_short_reset` |
| top 14 | lane 5's copy gate 6 test enable stuck high | proof `top-14`; idle power 2.71% to 2.74% with one lane's copy gate 6 held open by its test enable (3.01% with all eight) |
| top 94 | lane 5's node takes the idle branch in the unused state code | proof `top-94` |
| top 98 | lane 0's re-estimation always active, root clock gates never close | as tile 90 |
| top 109 | lane 1's saturated count gets bit 10 forced to 1, which it already has | proof `top-109` |

## Known weaknesses of the own checks

- The flat timing check reads worst slacks, which the router's timer and sta gave within 0.7 ps on the layouts
  of `a93f538`, but single port checks differed by up to 87 ps (scan outputs) between the two timers on the
  same files; the drop-in check therefore keeps sta for its flat sessions.
- The top's ECO stage logs "0 nets routed again" in each SRAM round, because the router had already taken the
  wires off the nets it cut (GRT-1347); its route-fault check of the whole top and the sign-off's routing, drc
  and lvs judge the result. Its slew and capacitance guard stopped the stage with 21 faults when made to put
  HB1xp67 in front of the SRAM inputs (`make top-eco-weak-cell`, record `runs/block-07-port-drivers.rst`).
- The ECO's port repeaters stand on the straight line from the tree's root to the port's buffer and are then
  legalized; they are not placed for the shortest delay, and their count follows only from the distance.
- The proof `top-109` stands a register model in place of the histogram SRAM, whose read data after an idle edge
  holds where the macro's is unknown. The histogram takes read data only after an active edge.
- The one-lane idle figures of the clock-gate mutants add one tile's measured rise to the block; the gate
  edits were simulated in all eight lanes, not in one.
- The mutant proofs start both copies from one identical state; independent power-up states are not proven.
- The drop-in check leaves out `scan_en`, which the functional constraints hold constant.
- The drop-in check's allowance for output hold, 4% of the late clock-to-output delay on top of its bound, was
  set from measured layouts and is not derived from the kit's capacitance ranges. A port at the end of a deep
  buffer tree exceeded it (record `runs/block-07-port-drivers.rst`), and the ECO now bounds that depth.

## Using the repository

The test command is `make ci`, which `.ci/run` calls on every landing. It runs the reference model's unit
tests, builds the bench vectors from the model, runs the sign-off command's lock, design, bench and mutant
checks at both levels, takes the tile through global placement, proves the placed netlist equal to the RTL,
runs the early sign-off of both levels, holds the placed tile to its floorplan and scan targets, runs the four-state
reset check and the mutant proofs, and shows each own check refusing its bad input. The tile's coverage step runs
the tile's own testbench beside the top's.

| command | what it does |
|---|---|
| `make ci` | every check above, with a closing `N passed, N failed` line |
| `make vectors` | bench stimulus and expected outputs from the reference model, in `build/vectors` |
| `make tile-place`, `make top-place` | each level through placement |
| `make tile-views` | the tile's abstract and timing views for the top |
| `make tile-signoff`, `make top-gds`, `make top-signoff` | each level to GDS and its whole sign-off run |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs, every own check, the hand-off and its drop-in check, in stages of lanes with a log per item in `build/signoff-items`; `SIGNOFF_FLAGS=--release` after a recording run |
| `make check-*` | the project's own checks (reset, SLVT share, floorplan figures, bit slices, scan shift, clock tree, flat timing, power ratio, bad inputs, drop-in) |
| `make check-mutant-proofs` | proofs that the mutants listed above change no output after reset; `check-mutant-proofs-bad` shows one that does |
| `make top-eco-weak-cell` | the top's ECO on its routed database with HB1xp67 at the SRAM inputs, which the ECO's slew guard must refuse |
| `make check-gate-mutant-power` | idle power with the clock-gate mutants applied to the routed netlists (needs the sign-off folders) |
| `make handoff` | the hand-off views of the routed block in `build/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, power figures); see the integration notes |

The build folder `build/` may be a link to a roomy disk. The repository needs these installed tools: the
sign-off command `signoff`, the OpenROAD flow scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
Verilator, Yosys with SBY and z3, Python 3.11, and the synthesis, router, simulator and equivalence tools named in
[tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the integration notes, the design review |
| `rtl/` | SystemVerilog: `common/`, `tile/`, `top/` |
| `model/` | the Python reference model and its unit tests |
| `tb/`, `tests/` | the self-checking testbenches of the top and the tile, their scenarios, the vector generators, and the mutant proofs' scopes and cases |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow settings and hooks of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | CI driver, pictures and the project's own checks |
| `runs/` | the run table and records |
| `tools/` | everything that names a tool |
