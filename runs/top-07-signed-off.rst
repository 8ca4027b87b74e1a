Top clock tree rebalanced, SRAM clocks on their own buffers, signed off
======================================================================

Layout of commit ``a93f538`` (RTL of ``33bcb19``), on the tile signed off in record tile-04, rebuilt on a new
machine from the same files with the same figures. Two top layouts came before it in this record's work; each
decided a change.

Cause of the clock slew miss of record top-06
---------------------------------------------

Record top-06 and the pending row gave the failing leaf 303 sinks and said it grew after the tree was built.
Neither held up. The first top layout of this work, which differed from commit ``9c98ec6``'s only by a sink slew
bound of 70 ps for the tree builder, failed with the same figure on the same pin (64.8 ps at TT on
``g_lane[4].u_hist.pending_data_q[29]``, leaf ``clknet_leaf_11_clock_south_free4_net``), and that leaf carried
19 histogram registers and the clock pin of lane 4's SRAM. The balance step hangs each SRAM, after the tree is
built, on the leaf that clocks the nearest register of its controller, so the leaf also drove the SRAM's pin and
the wire across the escape gap. No clock net of that layout had more than 50 clock pins after the tree, after
global route or in the final database (scripts/clock_leaves.tcl). The layout of ``9c98ec6`` itself was not
rebuilt, so its leaf was not counted again.

Run A: SRAM clocks on a BUFx4 of their own (commit ``0e9df14``)
----------------------------------------------------------------

Each SRAM got a BUFx4 beside its clock pin, fed from the net in front of that leaf, and the tree builder a sink
slew bound of 70 ps. Whole sign-off: ``SIGNOFF PASS dfe_top`` (29 passed), clock slew 26.8 ps at TT, setup
+46.6 ps, hold +2.7 ps at FF. The own clock tree check then failed at SS: skew 110.4 ps (limit 100),
earliest register 428.2 ps (``g_lane[1].u_out_feeder.valid_q``), latest the SRAM of lane 7 at 538.6 ps. Timing
of that layout at SS showed why:

- The upper SRAM of each stack has no row beside its clock pin, so its buffer stood in the south strip and drove
  up to 75 um of wire. On the five SRAMs read (lanes 0, 1, 4, 5 and 7, the flow's extraction), the BUFx4 took 61
  to 66 ps and the SRAM pins saw 82 to 116 ps of slew.
- Against each lane's tile registers, flat timing put the top's south-tap registers (mean of each group) 24 to
  34 ps earlier, and the output feeders' registers behind the north spurs 47 to 55 ps earlier, than the
  balance's placement estimate had put them, in every lane. The balance had therefore stopped short. Clock wire pricing by
  ``set_wire_rc -clock`` does not reach these estimates (the router's estimator prices clock trunks by their
  routing layers), so a layer setting changed nothing; a trial layout with it gave nearly the same balance figures.

Run B: offsets in the balance, strong SRAM clock buffers (commit ``a93f538``)
------------------------------------------------------------------------------

The balance aims the south groups 28 ps and the north groups 50 ps after the tile's registers
(TOP_CLOCK_SOUTH_LEAD, TOP_CLOCK_NORTH_LEAD, from the figures above), and each SRAM's buffer is a BUFx16f. The
balance added 150 delay buffers (it had added 87). Global route ended with 233 tracks of overflow on 182 gcell
edges, none short of tracks, and the router with no violation.

=========================================  ==========================  ==========================
figure                                     run A (``0e9df14``)         run B (``a93f538``)
=========================================  ==========================  ==========================
sign-off verdict                           SIGNOFF PASS                SIGNOFF PASS
setup WNS at SS (ps)                       +46.6                       +44.6
hold WNS, worst corner (ps)                +2.7 (FF, SRAM write data)  +6.9 (FF, scan path)
port registers from their mean, SS (ps)    29.2                        19.0
clock slew at registers, TT (ps)           26.8                        29.1
flat insertion / skew at SS (own check)    538.6 / 110.4 (fail)        541.8 / 70.5
router violations, DRC deck, LVS           0, pass, pass               0, pass, pass
IR drop VDD / VSS (estimate: SRAM model)   not read                    1.74% / 1.39%
power, bench workload (mW, estimate)       474.4                       474.4
cells (size check)                         not read                    26,193
cell area (um2)                            6,340.6                     6,486.7
=========================================  ==========================  ==========================

The whole sign-off run of run B (build/signoff/top-full, 63 minutes at eight threads)
ended::

    SIGNOFF PASS dfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are the dfe_top rows of runs/signoff.csv. Power and IR drop now count the eight tiles from the
tile's own report (the tile's ``[[macro]]`` names it), which record top-06's 57.8 mW and 1.09% did not; both
rest on the SRAM's typical-only model and are estimates. Line and branch coverage 99.7% and 99.6%; mutants 28 of
30 and 16 of 20 in control.

Open: global route still ends with overflow before detailed routing, in the south strip at lane 6's feeders
(x 700 to 745 um, cells 87% of the strip's area there, 105 port pins) and at lane 4's SRAM; the router clears it.
The two offsets are measured on this design and stand only while the top's tree and floorplan stay as they are.

Own checks on the signed-off layouts
------------------------------------

Each level's final netlist and extracted parasitics from its sign-off run; the checks ran after the run ended,
since with the sign-off run beside them the flat sessions were twice stopped for want of memory and gave no
figure.

- Clock tree, flat over every register and SRAM of the block: insertion 541.8 ps at SS and 347.8 ps at FF
  (limit 595), skew 70.5 ps at SS and 64.2 ps at FF (limit 100): pass.
- Flat timing, func mode: setup +21.7 ps at SS, hold +24.2 ps at SS and +6.5 ps at FF: pass. Shift mode at SS:
  setup +188.0 ps, hold +24.2 ps: pass. Shift mode at FF had not finished when this record landed: no figure.
- Scan shift on netlists written from both layouts: 36 of 36 chains intact, 100,926 flops flushed (the tile
  alone 4 of 4, 11,441): pass.
- SLVT share: tile 17.8%, top 0%. Starting utilization 58.0%, plain channels 4.336 um, bit-slice 9,796 of 9,796:
  pass. Four-state reset: no control output unknown.
- Power ratio: not measured. The check read its activity under the wrong scope (0 of 3,066,069 pins annotated,
  and it did not fail: fixed in ``c04f331``); under the right scope 157,301 pins (5.1%) were annotated, because
  the activity file holds each tile instance empty. The check now fails under 90% annotated (``00ef96c``).
