Release 1.1: a repeater chain of its own for ring_out_reset_done
=================================================================

The drop-in check of record block-06 failed at FF on one port::

    FAIL: ring_out_reset_done hold: 810.2 ps in the parent against 749.5 ps in the routed block without derates (+60.7 ps, bound 60.7)

Cause
-----

The ring reset synchronizer, ``u_reset.u_ring_sync``, stands at the west edge beside ``ring_rst_n``. Its output
is the reset of every ring node across the die, and also drives ``ring_out_reset_done`` on the east edge. The
flow buffers that net as one tree, and the port's buffer hangs at the end of its deepest branch, 19 buffers
below the root, most of them driving 10 to 29 loads. Static timing of the routed top alone at FF, with the
flow's extraction, the tile's fast view and no derates (analysis session, not committed)::

    max  u_reset.u_ring_sync.stage2_q/CLK 321.9  ...  rebuffer7888/Y 1089.2  output5914/Y 1138.1  ring_out_reset_done 1138.7 v
    min  u_reset.u_ring_sync.stage2_q/CLK 303.3  ...  rebuffer7888/Y 1023.3  output5914/Y 1071.5  ring_out_reset_done 1072.2 ^

The late and early paths differ by 66.5 ps, 5.8% of the late one: 18.6 ps in the ring clock's tree and 47.9 ps
in the reset tree, where each stage's early delay takes the low end of its loads' capacitance range. The timing
view carries the late clock-to-output only, so a parent reads the port's hold by that much optimistic, and the
drop-in check allows 15 ps and 4% of the late delay (integration notes, section Drop-in check). At release 1.0
the same port took 903.6 ps at FF and read 35.6 ps optimistic.

Fix
---

The top's ECO stage (``flow/dfe_top/eco``) first gives each output port that sits more than four tree buffers
below its net's root a repeater chain of its own (``output_drivers.tcl``). The chain starts at the root, here
the inverter behind the synchronizer's output, and puts one BUFx4 every 100 um along the straight line to the
port's buffer. Only the new cells are placed, the two nets whose pins changed are routed again, and the stage's
checks for route faults and for slew and capacitance at the new cells cover them. The tree keeps its other
loads, and no other port is deeper than four buffers (``scan_out`` bits 0, 1 and 3 share their nets with a few
loads at smaller depth).

On the same routed top (its filled route is that of record block-06 and of the release run below), the ECO put 8
BUFx4 over 795.6 um; the SRAM rounds then added the same 64 BUFx2 at 62 SRAM inputs. The same analysis session
at FF:

==================================  ============  ============
``ring_out_reset_done`` at FF       block-06      this ECO
==================================  ============  ============
buffers between root and port       19            8
late arrival                        1,138.7 ps    746.5 ps
early arrival                       1,072.2 ps    712.6 ps
late less early                     66.5 ps       33.9 ps
share of the late arrival           5.8%          4.5%
==================================  ============  ============

The whole drop-in check at FF on that layout (views and flat sessions built in a separate build folder from
``signoff run --only parasitics`` of both levels) passed: ``ring_out_reset_done`` hold read +23.2 ps against
its bound of 45.5 ps, and the widest view difference was +24.0 ps at ``ring_out_data[5]`` hold, against 31.4 ps.

The ECO's guard on a bad input
------------------------------

``make top-eco-weak-cell`` runs the same stage on the routed top with HB1xp67 in front of the SRAM inputs, the
cell that failed the sign-off's slew check at ``b29a0a1``. The stage added 65 cells in two rounds and stopped::

    [WARNING FLW-0003] eco: eco_sram_hold_119050/Y breaks its max_slew limit
    eco: 21 slew or capacitance faults at the new cells

Release run at ``67de19c``
--------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran at commit ``67de19c`` in a clean clone with an empty build folder
on ``/var/cache`` and HOME empty. Both sign-off runs were release runs, which compare every main figure with
``runs/signoff.csv`` (within 2%) and count the design's own bench alone for the mutants.

=======================================  ======================  =====================================================
item                                     UTC                     result
=======================================  ======================  =====================================================
tile to GDS                              03:18 to 03:22          pass; the tile's final DEF equals that of record block-06
tile views from the routed tile          03:22 to 03:27          pass
tile sign-off                            03:27 to 03:54          ``SIGNOFF PASS dfe_tile: 28 passed``
top to GDS, ECO included                 03:27 to 03:29          pass; 8 port repeaters, 64 BUFx2 at 62 SRAM inputs
top sign-off                             03:54 to 04:48          ``SIGNOFF PASS dfe_top: 30 passed``
own checks                               04:48 to 05:10          all pass (figures below)
drop-in check                            05:06 to 05:45          pass at SS and FF, 11,898 port checks a corner
drop-in wrong views                      05:45                   both refused
hand-off                                 05:45 to 05:46          17 files; the run's last line ``failed: none`` (18 items)
=======================================  ======================  =====================================================

The drop-in check of the run::

    FIGURE dropin_view_difference_ps_ss +42.3 (ring_out_data[5] hold)
    FIGURE dropin_view_difference_ps_ff +24.0 (ring_out_data[5] hold)
    pass: every port of the parent within 15 ps of the routed block's flat timing without derates at FF, output hold within 15 ps and 4% of its clock-to-output delay

===================================================  ==============================  ==============================
``ring_out_reset_done`` hold in the drop-in check     block-06 (``05a4dc9``)          this run (``67de19c``)
===================================================  ==============================  ==============================
late clock-to-output in the view, SS / FF            not recorded / about 1,142 ps   1,364.1 / 762.0 ps
view difference, SS                                  +93.8 ps                        +40.5 ps (bound 79.6 ps)
view difference, FF                                  +60.7 ps (bound 60.7 ps), fail  +23.2 ps (bound 45.5 ps)
===================================================  ==============================  ==============================

Figures of the run:

==============================================  =================================================================
figure                                          value
==============================================  =================================================================
tile cells, area, power (bench workload, TT)    67,164 cells, 10,773.9 um2, 44.598 mW
tile setup / hold                               +14.0 ps / +3.2 ps
tile IR drop                                    0.46% VDD, 0.37% VSS
tile mutants (release run)                      27 of 30, 16 of 20 in control
top cells, area, power (estimate)               25,859 cells, 6,169.8 um2, 413.7 mW
top setup / hold                                +68.0 ps / +2.2 ps
top IR drop, tiles included (estimate)          1.61% VDD, 1.30% VSS
top mutants (release run)                       29 of 30, 17 of 20 in control
flat timing, func                               setup +13.3 ps SS, hold +8.2 ps SS, +2.2 ps FF
flat timing, shift                              setup +198.1 ps SS, hold +8.2 ps SS, +2.2 ps FF
clock insertion, skew (SS / FF)                 566.7 / 351.3 ps, 53.7 / 40.3 ps
power, standard cells                           445.877 mW full load, 12.067 mW idle (2.71%), 2,813,294 pins
scan shift                                      36 of 36 chains, 90,622 flops
SLVT, tile / top                                15.33% / 0%
floorplan, bit slices, reset                    58.0%, 4.336 um, 8,508 of 8,508, 0 unknown outputs
==============================================  =================================================================

Against record block-06, the top gained the 8 repeaters (6,169.0 to 6,169.8 um2 of cells). Sign-off setup,
hold and power, the power check and the flat timing in the functional mode read as before. The flat setup in
the shift mode moved from +198.9 to +198.1 ps; its path was not read.

Idle power of the clock-gate mutants
------------------------------------

``make check-gate-mutant-power`` on the same layouts, with the netlists and TT parasitics of ``signoff run
--only parasitics`` in the separate build folder (the unmutated variant reads the release run's power figures
exactly)::

    variant      level       full load      idle  idle %
    unmutated    block         445.877    12.067    2.71
    root-gates   block         445.877   150.627   33.78
    root-gates   one lane      445.877    29.387    6.59
    copy-gate-3  block         447.593    13.782    3.08
    copy-gate-3  one lane      446.091    12.281    2.75
    copy-gate-6  block         447.271    13.460    3.01
    copy-gate-6  one lane      446.051    12.241    2.74

Power and area by unit
----------------------

``make power-split`` on the release run's sign-off tables and netlists, with the power check's workload
activity of that run. The tile's sign-off table (bench workload, TT), first rows by unit::

    total 44.598 mW, 76610 cells, 10773.9 um2
    unit                 cells  registers  area um2      mW  registers mW  % power
    u_branch             26636       2063    3319.1  12.966         4.411     29.1
    u_llr                12427       1559    1712.1   6.535         3.275     14.7
    u_resolve             6767       1608    1124.1   5.417         3.371     12.1
    u_decide              7138       1172    1092.3   4.621         2.552     10.4
    clock network          402          0      72.9   4.517         0.000     10.1
    u_reestimation       10407       1673    1582.0   4.135         2.502      9.3
    u_slicer              6992        808    1014.3   4.069         1.943      9.1

In the top's sign-off table its own standard cells take 23.822 mW on 6,169.8 um2, the input feeders 7.2 mW
and the output feeders 4.5 mW of it, and the eight SRAMs 25.080 mW at their typical-only model (estimate).
Under the block's workload the mean tile reads 52.341 mW and the top's own standard cells 27.149 mW.
