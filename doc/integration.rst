Indus-DFE integration notes
===========================

``dfe_top`` is delivered as a hard block: one instance per 800G port, 64 on the chip. The chip takes it as
GDS, a LEF abstract, Liberty timing views at three corners, a netlist with parasitics, constraints for each
mode and power figures, all written by ``make handoff`` into ``build/handoff``. The block is placed and timed
from these views alone and is never opened.

Every figure here comes from one run: ``make signoff SIGNOFF_FLAGS=--release`` at commit ``67de19c``, the
design and flow of release 1.1, from a clean checkout with an empty build folder. It built both layouts, whose
whole sign-off runs are ``top-full`` and ``tile-full``, ran the project's own checks on them, the power check
(``make check-power-ratio``) among them, then the drop-in check (``make check-dropin``) and ``make handoff``,
which wrote the views. When the
layouts are rebuilt, the same targets write every view again, and the figures below are to be taken again from
their logs (named in the section Views).

Outline and placement
---------------------

==========================  ===============================================================================
item                        value
==========================  ===============================================================================
outline                     840.000 um by 216.270 um, origin at the lower left corner
orientation                 R0 only
placement halo              1.0 um on the west and east edges, 0.54 um on the south and north edges
layers used inside          M1 to M7 for signals, blocked over the whole outline in the abstract
supply                      M8 and M9 straps, which are the supply pins of the abstract
==========================  ===============================================================================

Only R0 is allowed. A mirror about the x axis would put the sample pins on the north edge and the soft
outputs on the south edge, against the data flow of the receive path.

The halo is the one that the top's own flow keeps around its macros (1.0 um beside them and two rows of
0.27 um above and below them). The block's shapes reach at most 23 nm past its outline, on the metal and
gate-cut layers (``build/handoff/gds/contents.txt``), so the halo also keeps the parent's cells and rails clear
of the block's edge shapes, whatever the row parity of the parent, since the block's M1 and M2 rails run along
its south and north edges.

Pins
----

Every signal pin is a rectangle on the outline, as the top's pin script placed it from the tile's own pin
positions. The file ``build/handoff/lef/dfe_top_pins.csv`` lists every pin with its layer, edge and centre.

===========================  ====  =====  =====  ==================================================================
ports                        pins  edge   layer  position
===========================  ====  =====  =====  ==================================================================
``rx_data``, ``rx_valid``    2696  south  M3     under the columns of the tile of their lane
``scan_in``, ``scan_out``    72    south  M3     tile chains under their tile, top chains at corners and centre
``core_clk``                 1     south  M3     x = 419.985
``core_rst_n``               1     south  M3     x = 420.705
``scan_en``                  1     south  M3     x = 419.265
``fec_data``, ``fec_valid``  3080  north  M3     over the columns of the tile of their lane
``fec_reset_done``           1     north  M3     x = 419.985
``ring_clk``                 1     west   M4     y = 1.020
``ring_rst_n``               1     west   M4     y = 1.260
``ring_in_valid``            1     west   M4     y = 1.500
``ring_in_data``             48    west   M4     bit b at y = 1.740 + 0.24 b
``ring_out_valid``           1     east   M4     y = 1.020
``ring_out_reset_done``      1     east   M4     y = 1.260
``ring_out_data``            48    east   M4     bit b at y = 1.500 + 0.24 b
===========================  ====  =====  =====  ==================================================================

South and north pins are 0.018 um wide and 0.072 um deep on the M3 track grid (0.036 um pitch). West and east
pins are 0.024 um high and 0.072 um deep on the M4 tracks (0.048 um pitch). The abstract blocks M1 to M7 over
the whole outline, and each pin lies under that blockage at the edge, so the parent's router reaches it from
outside the outline, as the top reaches the tiles.

Supply
------

The block has one supply, VDD, with its return VSS. The parent connects to the straps on M8 and M9, which are
the only supply pins of the abstract.

=====  ===========  =====  =========  ================================================  ======
layer  direction    width  pitch      first straps                                      count
=====  ===========  =====  =========  ================================================  ======
M8     horizontal   1.6    21.6 um    VSS at y = 3.2 to 4.8, VDD at y = 6.4 to 8.0       10 each
M9     vertical     1.6    21.6 um    VSS at x = 7.2 to 8.8, VDD at x = 10.4 to 12.0     39 each
=====  ===========  =====  =========  ================================================  ======

The specification plans bump sites on a 50 um array for each rail. The static IR-drop limit is 3% per rail,
split as 0.75% inside a tile and 2.25% on the top's grid. The sign-off runs fed each rail over the whole
length of every M9 strap of that rail (the sign-off command's own sources), so their figures are the drop below
M9. Everything that the chip adds, the bumps, the package and the spread along M9 between bumps, must stay
within the rest of the 3%.

================================  =====  =====  ======================================================
drop                              VDD    VSS    run
================================  =====  =====  ======================================================
inside a tile                     0.46%  0.37%  sign-off ``tile-full``
inside the block, tiles included  1.61%  1.30%  sign-off ``top-full`` (estimate: 1.0 mW for each SRAM)
left to the chip                  1.39%  1.70%  3% less the block's own drop
================================  =====  =====  ======================================================

Clocks
------

``core_clk`` (903.5 ps) enters at the centre of the south edge and ``ring_clk`` (10 ns, asynchronous to it)
at the west edge. The block has its own clock tree from each pin to every register, SRAM and tile. The chip's
spine delivers ``core_clk`` to the pin, and the limits below count from the pin, with the block's own tree
only. The neighbouring receive blocks on the same spine are held to the same caps, so that the spine can
feed all of them alike.

The insertion from ``core_clk`` is at most 595 ps to every register and SRAM, and the skew among them at most
100 ps. The timing views give the nominal insertion to every register and SRAM as their clock-tree arcs, the
tiles' inner trees included. The own clock tree check gives it flat, with 5% on-chip variation and a BUFx2
driving the pin.

======  ================================  ================================  ==============================
corner  ``core_clk`` insertion, nominal   ``ring_clk`` insertion, nominal   ``core_clk`` flat, late, with
        (views)                           (views)                           OCV (own clock tree check)
======  ================================  ================================  ==============================
SS      447.8 to 521.7 ps                 494.3 to 528.7 ps                 566.7 ps, skew 53.7 ps
TT      342.0 to 398.2 ps                 375.9 to 404.6 ps                 not run
FF      277.5 to 326.5 ps                 302.8 to 330.9 ps                 351.3 ps, skew 40.3 ps
======  ================================  ================================  ==============================

The latest ``core_clk`` sink at every corner is an SRAM clock pin, so the upper ends rest on the SRAM's
typical-only model and are estimates. The insertion cap is ``core_clk``'s. ``ring_clk`` serves the ring
nodes only, asynchronous to the core clock, and its ports' 4 ns budgets count from its own mean arrival.

The port budgets count from the mean clock arrival at the block's registers, which the delivered constraints
carry as a table of the mean late and mean early arrival after the clock pin (nominal, at the top's own
registers):

======  ====================  ====================
corner  ``core_clk``          ``ring_clk``
        late / early          late / early
======  ====================  ====================
SS      490.1 / 471.5 ps      524.0 / 499.5 ps
TT      371.6 / 358.0 ps      400.8 / 382.2 ps
FF      302.8 / 292.0 ps      325.9 / 311.0 ps
======  ====================  ====================

Resets
------

Each reset is asynchronous at its port, active low, and enters a two-stage synchronizer of its own domain
inside the block. Its reset-done output is high in exactly the cycles in which the domain accepts transfers
(Indus-DFE specification, section Resets).

==============  ========  =======================  ================================================================
reset           domain    reset-done output        behaviour
==============  ========  =======================  ================================================================
``core_rst_n``  core_clk  ``fec_reset_done``       stretched, ends about 50 core cycles after the port rises
``ring_rst_n``  ring_clk  ``ring_out_reset_done``  released through the ring synchronizer, not stretched
==============  ========  =======================  ================================================================

The path from each reset port to the first stage of its synchronizer is held within 600 ps inside the block
and has no hold check. Each can be released independently of the other, and the ring keeps running through
a core reset.

Scan
----

Scan is full, with 36 chains and one enable, ``scan_en``. Shift runs both clocks at 100 MHz with ``scan_en``
high. In functional mode ``scan_en`` must be held low, and the delivered constraints hold it so by case
analysis. Chain 3 holds the ring-domain registers and is clocked by ``ring_clk``; every other chain is on
``core_clk``, so no chain mixes clocks. The lengths are those of the stitched layouts (the top's placement
log and the tile's). The own scan shift check flushed all 36 chains, 90,622 flops, on netlists written from
both layouts.

==================================  =====================  =====================================
chains                              clock                  length
==================================  =====================  =====================================
0, 1, 2 (top)                       core_clk               2,298, 2,303 and 3,081 flops
3 (top)                             ring_clk               1,716 flops
4k+4 to 4k+7 (tile k, k = 0 to 7)   core_clk               2,538, 2,538, 2,538 and 2,539 flops
==================================  =====================  =====================================

Ring
----

Each block's control ring is its own. The chip's ring master drives ``ring_in_valid`` and ``ring_in_data`` of
each block and takes ``ring_out_valid`` and ``ring_out_data`` back. A frame passes the block's eight nodes,
eight ring cycles from entry to exit. The ring of one block must never drive another block, because a frame
carries no block number and each block on its path would act on it. ``ring_clk`` and ``ring_rst_n`` reach
every block from the chip directly. Each output is registered in the block and each input is registered on
entry, so a ring net between the block and the ring master only has to meet the 4 ns budgets below.

Port budgets
------------

Budgets are external delays against the mean clock arrival at the block's registers, with the drive and load
that the block was signed off with.

==========================  ==========================  ==============  ============================
ports                       functional mode             shift mode      drive or load
==========================  ==========================  ==============  ============================
``rx_*``                    input 360 ps, min 0         2 ns            BUFx2_ASAP7_75t_R
``fec_*``                   output 450 ps, min 0        2 ns            10 fF
``ring_in_*``               input 4 ns, min 0           4 ns            BUFx2_ASAP7_75t_R
``ring_out_*``              output 4 ns, min 0          4 ns            5 fF
``scan_in`` / ``scan_out``  90 ps (chain 3: 1 ns)       2 ns            BUFx2 / 5 fF
``scan_en``                 held low                    held high       BUFx2_ASAP7_75t_R
clock and reset ports       see Clocks and Resets       the same        BUFx2_ASAP7_75t_R
==========================  ==========================  ==============  ============================

Timing holds with 27 ps of setup and 8 ps of hold uncertainty on both clocks. Every crossing between the two
clocks is inside the block, bounded to one core period and has no hold check. In the functional mode the
scan ports carry no data and take a tenth of their clock's period, so that the shift mode holds them to their
real budget.

Views
-----

Each view is written by a script from the routed layouts and the sign-off runs, one corner per session. Logs
and the figures of each run are in ``build/handoff/work``.

==========================================  =================================================================
file in ``build/handoff``                   contents and how it is made
==========================================  =================================================================
``gds/dfe_top.gds``                         The top flow's final GDS, which already holds the eight tiles'
                                            layout. The SRAM has no layout in the kit and stays an empty cell
                                            of eight placements (a black box that the chip's GDS must fill).
                                            ``gds/contents.txt`` lists what the file holds.
``lef/dfe_top.lef``                         Written from the top's final DEF by ``scripts/handoff/abstract.tcl``:
                                            outline, every signal pin as placed, the M8 and M9 straps as VDD and
                                            VSS pins, and M1 to M7 blocked over the whole outline. OpenROAD's
                                            ``write_abstract_lef`` was not used, because it gives the supply pins
                                            their M1, M2, M5 and M6 shapes too and blocks M8 and M9.
``lib/dfe_top_{slow,typical,fast}.lib``     SS (0.63 V, 100 C), TT and FF, by OpenROAD's
                                            ``write_timing_model`` in ``scripts/handoff/liberty.tcl``: the routed
                                            top's netlist and its extracted parasitics of the sign-off run, the
                                            tile's views written again from the routed tile as its flow writes
                                            them, the SRAM's view, and the functional constraints without their
                                            driving cells and loads and without case analysis, so that the scan
                                            ports keep their arcs. Clocks are propagated, so every setup, hold
                                            and clock-to-output arc carries the insertion to its register. The
                                            clock-tree arcs are then written again with the insertion to every
                                            register and SRAM, since the writer stops at the tiles' clock pins.
                                            Each file's comment names what rests on the SRAM's model.
``netlist/dfe_top.v``                       The final netlists of the sign-off runs, tile first, with
                                            ``dfe_tile`` as its own module, named as in the parasitics.
``spef/dfe_{top,tile}_{SS,TT,FF}.spef``     The sign-off runs' extraction of each level at each corner. The kit
                                            has one set of rules, so the three corners hold the same values.
``sdc/dfe_top_{func,shift}.sdc``            The block's own constraints of each mode, written again by
                                            ``scripts/handoff/sdc.tcl`` against the clock pins: clocks,
                                            budgets, drive and load, case analysis and exceptions, each group
                                            with the reason from the block's constraints.
``power/dfe_top_power.txt``                 Power by level and in total, leakage apart, full load and idle, read
                                            from the power check's logs (``HANDOFF_POWER_LOGS``).
``MANIFEST``                                A checksum of every file.
==========================================  =================================================================

The views are nominal: OpenSTA's writer drops the derates, so the 5% on-chip variation inside the block is
not in the arcs. The parent adds its own derates to its own cells, and the section Drop-in check gives how
far the block's own flat timing moves with variation at each port. The clock-to-output arcs are the late
path only, so a parent reads hold at an output as if the early path were as long as the late one.

The delivered constraints read the corner from ``dfe_top_corner`` (or ``SIGNOFF_CORNER``) and take the clock
pins from ``dfe_top_pin(core_clk)`` and ``dfe_top_pin(ring_clk)``, which a parent sets to its instance's
pins. Every budget is then an external delay against that pin, moved by the mean arrival in the table of the
section Clocks. A reset bound, which ignores clock latency, is shortened by the nominal insertion at the
reset's synchronizer, because the view's arc for it counts from the clock pin:

======  ===================  ===================
corner  ``core_rst_n``       ``ring_rst_n``
======  ===================  ===================
SS      482.4 ps             501.2 ps
TT      364.4 ps             383.7 ps
FF      295.6 ps             312.4 ps
======  ===================  ===================

Power
-----

Power is from the power check (``make check-power-ratio`` at commit ``67de19c``) on the routed netlists of the
sign-off runs ``top-full`` and ``tile-full`` with their TT parasitics, at TT. Full load is the testbench's
sustained workload and idle its idle run, each over the window that the run names (103 to 1,357 ns and 144 to
506 ns), and all 2,813,294 pins took their activity from the run. The block has one supply, so each figure is
the VDD rail's. The table gives the standard cells alone, in mW, with the clock network's share apart. One tile
is the mean of the eight, and the top alone is the block less its eight tiles.

==========================  =========  ========  ======  ========  =========
level                       full load  of it,    idle    of it,    idle
                                       clock             clock     against
                                                                   full load
==========================  =========  ========  ======  ========  =========
block, tiles included       445.877    47.371    12.067  6.096     2.71%
one tile                    52.341     4.986     0.756   0.382     1.44%
top alone                   27.149     7.482     6.018   3.041     22.16%
==========================  =========  ========  ======  ========  =========

The idle limit of 15% is the block's, which the check passed at 2.71%. The check gives leakage for the block
only, 1.243 mW at full load and 1.708 mW idle, both within the figures above. The eight SRAMs add 25.146 mW at
full load and 24.850 mW idle, 1.031 mW of each being leakage (the macro group of the check's power report).
These rest on the SRAM's typical-only model and are estimates. With them the block takes 471.023 mW at full
load and 36.917 mW idle.

``make handoff`` reads the same two logs through the make variable ``HANDOFF_POWER_LOGS`` (full load first)
into ``power/dfe_top_power.txt``. Without them it stops with the name of the missing log and writes no figure.

Drop-in check
-------------

``make check-dropin`` builds a parent, ``dropin_parent``, from the abstract and the timing views alone. It has
one port for each pin of the block, 5.04 um from the pin across the parent's margin, driven and loaded as
the table of port budgets says, and reads ``sdc/dfe_top_func.sdc`` with the block's clock pins as reference.
It first holds every pin of the abstract to the edge and layer of the section Pins. It then times the
parent at SS and FF and compares the worst setup and hold slack at every port with the routed block's own
flat timing in the functional mode (``scripts/checks/dropin_flat.tcl``, which builds the flat session as the
flat timing check does), once with the block's derates and once without them.

A view has no on-chip variation, so the parent is compared with the routed block without derates, within a
bound that the script states for each corner. What the views cannot carry at a port is:

- the budgets count from the mean arrival at the top's own registers, where the flat timing takes the
  register nearest the mean of every register, the tiles' included,
- the parent's BUFx2 drives the block's clock pin across its margin, where the flat timing drives the top's
  clock net,
- the views are written with ideal edges at the ports, so the first cell behind each port sees no slew,
- the paths through a tile's ports rest on the tile's own views, whose errors add to the top's,
- the clock-to-output arcs are the late path only. The kit's Liberty gives each input pin a capacitance
  range, and early timing takes its low end, so an early path is a few percent shorter than the late one.
  A parent therefore reads hold at an output optimistic by that much.

The bound was set on the layouts of ``a93f538``, whose largest difference at a port, output hold aside, was
20.3 ps at SS (the tiles' scan inputs, hold) and 11.6 ps at FF (the tiles' scan outputs, setup), with a quarter
added for rebuilt layouts: 25 ps at SS and 15 ps at FF. On the layouts of release 1.1 the largest such
difference is 21.1 ps at SS (the scan inputs, hold) and 8.3 ps at FF (the scan outputs, setup). Output hold is
allowed 4% of the output's late clock-to-output delay on top. The longest such delay, 1,364.1 ps at SS and
762.0 ps at FF (``ring_out_reset_done``, which crosses the die on a repeater chain of its own), read 40.5 ps and
23.2 ps optimistic, 3.0% of it at both corners, the ordinary difference included. The widest output hold
difference against its bound is at ``ring_out_data[5]``, 42.3 ps at SS against 52.9 ps and 24.0 ps at FF
against 31.4 ps.

The variation column of the results gives how far the block's own derates move each port. The parent must
cover it with its own margin at the block's ports, since the views cannot: at SS up to 94.2 ps at an input
(the ring inputs, whose insertion is the longest) and 41.1 ps at an output.

The check passed at both corners (``make check-dropin``, on the views of ``make handoff`` and the sign-off
runs ``top-full`` and ``tile-full``). Each row gives the worst slack of the group in the routed block with
its derates and in the parent, and the widest differences of the group. The view column is the parent less
the routed block without derates, which the bound holds. The variation column is the routed block without
derates less the routed block with them.

At SS, in ps:

=======================  =====  ============  ============  ==================  =========  =====
ports                    check  routed slack  parent slack  parent less routed  variation  view
=======================  =====  ============  ============  ==================  =========  =====
``rx_data``              setup  204.3         261.9         +58.1               +60.5      -3.1
``rx_data``              hold   40.4          110.5         +73.0               +58.1      +15.3
``fec_data``             setup  202.0         220.3         +18.3               +10.6      +7.8
``fec_data``             hold   108.1         125.6         +23.1               +9.9       +15.5
``ring_in_data``         setup  5003.1        5109.7        +106.6              +94.2      +15.2
``ring_in_data``         hold   61.3          128.9         +71.5               +65.5      +6.5
``ring_out_data``        setup  5803.3        5799.8        -9.8                +8.0       -17.0
``ring_out_data``        hold   113.1         160.1         +49.2               +7.6       +42.3
``scan_in``              hold   41.1          109.5         +76.6               +61.3      +21.1
``scan_out``             setup  516.6         518.2         +10.9               +12.9      -15.0
``ring_out_reset_done``  hold   757.6         838.4         +80.8               +40.3      +40.5
``core_rst_n``           setup  540.8         542.9         +2.1                +1.6       +0.5
=======================  =====  ============  ============  ==================  =========  =====

At FF, in ps:

=======================  =====  ============  ============  ==================  =========  =====
ports                    check  routed slack  parent slack  parent less routed  variation  view
=======================  =====  ============  ============  ==================  =========  =====
``rx_data``              setup  359.9         395.1         +35.3               +35.3      +0.4
``rx_data``              hold   13.4          50.8          +39.2               +35.0      +4.3
``fec_data``             setup  312.4         319.8         +7.4                +5.4       +2.1
``fec_data``             hold   53.1          66.8          +15.9               +5.2       +12.2
``ring_in_data``         setup  5504.1        5560.3        +56.2               +52.0      +4.4
``ring_in_data``         hold   16.3          55.9          +41.4               +38.8      +2.7
``ring_out_data``        setup  5892.6        5890.5        -4.3                +3.8       -7.8
``ring_out_data``        hold   51.8          78.1          +27.3               +3.7       +24.0
``scan_in``              hold   3.4           43.0          +40.6               +36.8      +7.0
``scan_out``             setup  661.7         661.3         +3.2                +5.9       -8.3
``ring_out_reset_done``  hold   382.9         426.6         +43.7               +20.5      +23.2
``core_rst_n``           setup  571.1         571.8         +0.7                +0.7       +0.0
=======================  =====  ============  ============  ==================  =========  =====

All 11,898 timed port checks were compared at each corner, ``scan_en`` being held constant in the functional
mode and left out. No port is timed in one and not in the other.

``make check-dropin-wrong-view`` runs the same parent at SS on two wrong views, and each must fail. With the
arcs of ``rx_data[100]`` removed from the SS view, the comparison fails with
``FAIL: rx_data[100] setup: 266.7 ps in the routed block, untimed in the parent`` (and the same for hold). With
``fec_data[0]`` moved to the south edge of the abstract, the parent stops with
``FAIL: pin fec_data[0] of the abstract is at south M3, not at north M3``.

What rests on estimates
-----------------------

- Every figure through the SRAM, whose view is typical only: the SRAMs' power, the block's IR drop (1.0 mW
  taken for each SRAM) and the upper end of the ``core_clk`` insertion at every corner, whose latest sink is an
  SRAM clock pin. No port arc of the views passes through an SRAM.
- The SRAMs' layout, which the GDS leaves as an empty cell.
- The IR drop left to the chip, which rests on M9 fed along every strap, where the bumps will feed it at
  points.
