Tile rebuilt with 15 ps of routed hold margin, signed off
=========================================================

The previous whole run missed hold at FF by 0.4 ps on a scan path between neighbouring columns, which the flow's
extraction read at +5 ps. The repair after detailed routing now keeps 15 ps of hold margin (it kept 10), and the
tile was rebuilt from synthesis on the same RTL (commit ``33bcb19``) with the settings of commit ``9c98ec6``, on
a new machine. Placement repeated the earlier run exactly (WNS 0, worst path +24.7 ps).

=========================================  ============================  ==================
figure                                     flow (final report)           sign-off
=========================================  ============================  ==================
setup WNS at SS (ps)                       +12.4                         +21.7
hold WNS, worst corner (ps)                +15.1                         +14.7
router violations                          0                             0 (routing rules)
cell area (um2)                                                          12,092
clock tree                                 342 buffers, 259.5 to 271.3
                                           ps at SS (builder's figure)
port registers from their mean, SS (ps)                                  15.0
clock slew at registers, TT (ps)                                         51.8
IR drop VDD / VSS                                                        0.45% / 0.44%
power, bench workload (mW)                                               52.0
cells (size check)                                                       72,314
=========================================  ============================  ==================

The whole sign-off run (build/signoff/tile-full, 31 minutes at six threads) ended::

    SIGNOFF PASS dfe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures are the dfe_tile rows of runs/signoff.csv. Mutants: 28 of 30 caught, 16 of 20 in control. Line and
branch coverage 100%. The routed tile's bit-slice check read 9,796 of 9,796 column registers in their column.
