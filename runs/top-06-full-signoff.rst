Top rebuilt on the signed-off tile, first whole sign-off run
============================================================

On a new machine the top was built again from synthesis on the signed-off tile's views (commit ``9c98ec6``,
RTL of ``33bcb19``) and taken to GDS with the settings of run 5. Global route ended with 196 tracks of
overflow on 152 gcell edges, none short of tracks, and the router ended with no violation. The flow's own drop
analysis read 1.68% on VDD and 1.93% on VSS.

The whole sign-off run (build/signoff/top-full, 106 minutes at four threads, 71 of them in the DRC deck) ended::

    SIGNOFF FAIL dfe_top (not signed off): 26 passed; failed: crossings, clocks, levels

- crossings: no ``[[crossing]]`` entry was listed yet. The handshake synchronizers, both reset synchronizers and
  the data that the handshakes hold still are now listed; a run of the crossings check alone then passed 6 of 6.
- levels: the check looked for the tile's own run under its default folder. The tile's ``[[macro]]`` now names the
  tile's report, and a run of the levels check alone passed.
- clocks: clock slew at TT 64.8 ps (limit 60) on 29 of 9,398 pins, histogram registers of lane 4
  (``g_lane[4].u_hist.pending_data_q[29]``), all on one leaf net of 303 sinks, ``clknet_leaf_11_clock_south_free4_net``,
  below the lane's south free tap. The builder reported leaves of at most 64 sinks, so the leaf grew after the
  tree was built; the cause is not found yet. It stays open in signoff/pending.

================================================  ==================
figure                                            sign-off
================================================  ==================
setup WNS at SS (ps)                              +59.0
hold WNS, worst corner (ps)                       +5.0
router violations, DRC deck, LVS                  0, pass, pass
port registers from the mean, core_clk, SS (ps)   21.9
ring_clk port registers from their mean (ps)      9.7
clock slew at registers, TT (ps)                  64.8 (fail)
IR drop VDD / VSS (estimate: SRAM model)          0.91% / 1.09%
power, bench workload (mW, estimate)              57.8
cells (size check)                                26,193
line / branch coverage                            99.7% / 99.6%
mutants caught                                    28 of 30, 16 of 20
================================================  ==================

Own checks on the two sign-off layouts (each level's final netlist and extracted parasitics):

- clock tree, flat over every register of the block: insertion 517.1 ps at SS and 336.2 ps at FF (limit 595),
  skew 84.6 ps at SS and 66.9 ps at FF (limit 100): pass.
- bit-slice on the routed tile: 9,796 of 9,796 column registers in their column: pass.
- SLVT share: tile 17.8%, top 0%: pass. Starting utilization 58.0%, plain channels 4.336 um: pass.
- flat timing, func mode: setup +21.7 ps at SS, hold +14.3 ps at SS and +5.0 ps at FF: pass. The shift mode's
  sessions had not ended when the run was stopped, so shift has no flat result.
- power ratio and scan shift on the routed netlists: not finished when the run was stopped; no result.
