Tile placement with symbol columns
==================================

The tile is 92.000 by 208.710 um (765 rows), with the core from (0.54, 1.08) to (91.476, 207.63) and 48 columns
of 1.8945 um. The height is computed at the floorplan from the netlist for 58% starting utilization, with every
flop counted as its scan twin (10,801.9 um2 of cells gives 765 rows). The first synthesis at six re-estimators
would have needed 228.15 um.

The placer treats any region as a fence that other cells cannot enter, so column fences were not possible. The
datapath registers are placed directly by script, each in its symbol's column, stacked south to north by stage
(the stage is a register's distance in registers from the sample inputs), and kept fixed through detailed
placement. The seam registers form one block within 3 um of the west edge, the configuration copies and the
sampler a band 2 to 9 um above the south edge, and the re-estimators a band below the output registers.

==============================  ============  ===========
figure                          before repair after repair
==============================  ============  ===========
WNS at SS                       -133.8 ps     -17.9 ps
TNS at SS                       -70 ns        -30.9 ps
failing endpoints                             4
utilization, floorplan / placed 57.8%         61.3%
column occupancy                              100.0% (9,796 of 9,796)
placed cells (without taps)                   81,269
==============================  ============  ===========

The remaining misses after repair are in the RTL:

- S5 decide, ``g_symbol[n].resolved_q`` to ``g_symbol[n+1].alternate_q`` (-17.9 ps): symbol n's level feeds
  symbol n+1's equalized sample and its margin compare in one cycle.
- Configuration copy 4 in the south band to ``u_decide`` (-11.3 ps, about 60 um of wire), and in an earlier run
  copy 7's tap to the re-estimators (about 190 um, -20 ps).
- ``cfg_thresh`` to copy 0's bounds (-0.4 ps): an adder after the 199 ps port budget.

Letting the placer place the configuration copies gave -25 ps against -53 ps on an earlier RTL, but that breaks
the plan's south band, so the copies stay and the paths are fixed in the RTL. The floorplan check was seen to
fail with registers of one unit moved three columns east and the top routing layer set to M7 (three failures,
exit 1).
