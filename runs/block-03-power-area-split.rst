Release 1.0.1: full-load power and area of the tile and the top by unit and by kind
===================================================================================

The routed layouts of release 1.0.1 were split by unit and by kind of cell, for power at full load and for cell
area, so that later changes to the RTL and the flow can be weighed against a measured base. No design file
changed. All power figures are at TT with the typical parasitics of each level.

What was read
-------------

Two per-instance power tables were read, both on the routed netlists of release 1.0.1:

- the sign-off's own table of the sign-off bench workload, ``power/instances.tsv`` in the run folders
  ``build/signoff/tile-full`` (tile alone, 52.372 mW) and ``build/signoff/top-full`` (top with its tiles as
  empty blocks and its SRAMs).
- a table of every leaf cell of the flat block under the power check's full-load activity,
  ``build/checks/gate-power/unmutated/workload.saif`` (the unmutated run of the power check, whose
  ``workload.power.log`` gives 61.651 mW for one tile and 521.137 mW of standard cells for the block). It was
  written by ``make power-split`` into ``build/power-split/workload.tsv``, in a flat session of the router's timer
  on the netlists and TT parasitics of ``build/signoff/gate-power-tile`` and ``gate-power-top``. These are the
  ones that the power check read, and the same files as in ``tile-full`` and ``top-full`` but for the date line
  of each SPEF. The session took three minutes. Its 743,536 lines add up to 546.292 mW, which equals the total of
  its group report, macros included.

The tables below were made with this command, on the release 1.0.1 build:

.. code-block:: sh

   make power-split CHECKS_TILE_SIGNOFF=build/signoff/gate-power-tile \
     CHECKS_TOP_SIGNOFF=build/signoff/gate-power-top \
     SPLIT_ACTIVITY=build/checks/gate-power/unmutated/workload.saif \
     SPLIT_TILE_TABLE=build/signoff/tile-full/power/instances.tsv \
     SPLIT_TOP_TABLE=build/signoff/top-full/power/instances.tsv

The split is made by ``scripts/power_split.py``. A register counts to the unit that its name begins with. A cell
with a flat name counts to the unit of the nearest register that it feeds, and a cell on a path to a clock pin
counts to the clock network. The tile's figures from the flat table are the mean of the eight lanes. Cell areas
are the LEF sizes of the cells. Fill, decap and tap cells are not in the netlists and are not counted.

Tile by unit
------------

Power from the power check's full load (``build/power-split``) and from the sign-off workload
(``build/signoff/tile-full``). Area is that of the routed tile, 12,035.9 um2 in 87,106 cells.

==================  ======  =========  ========  ==============  ===============
unit                cells   registers  area um2  full load (mW)  sign-off (mW)
==================  ======  =========  ========  ==============  ===============
u_branch            27,788  2,707      3,564.5   18.440          15.482
u_llr               14,254  2,203      2,065.1   9.810           8.303
u_reestimation      14,984  1,673      2,040.8   6.705           5.690
u_resolve           7,699   1,608      1,186.5   6.703           5.682
u_decide            8,133   1,172      1,157.3   5.955           5.024
clock network       288     0          53.2      5.742           5.107
u_slicer            6,914   808        1,013.3   4.714           3.961
g_symbol (inputs)   1,747   336        228.2     1.507           1.276
u_config            3,441   792        516.6     1.159           1.029
u_seam              683     104        95.8      0.555           0.466
u_sampler           704     29         77.1      0.266           0.224
to ports only       425     0          30.6      0.073           0.107
tile registers      29      9          4.8       0.013           0.012
clock gates         17      0          2.3       0.010           0.009
total               87,106  11,441     12,035.9  61.651          52.372
==================  ======  =========  ========  ==============  ===============

Tile by kind
------------

Register power is split into the internal power of the register (its clock pin among it) and the switching of
its output net. Leakage of every standard cell stands in its own row. Repair buffers are the router's
``rebuffer`` and ``load_slew`` cells, remapped logic its ``remap`` cells, and inverters those that synthesis
wrote.

============================  ======  ========  ======  ==============  ======  ===============
kind                          cells   area um2  area %  full load (mW)  %       sign-off (mW)
============================  ======  ========  ======  ==============  ======  ===============
register clock and internal   11,441  4,180.3   34.7    22.124          35.9    19.331
register output switching                               6.044           9.8     4.983
combinational logic           46,698  5,996.9   49.8    16.790          27.2    13.838
clock network                 293     54.5      0.5     5.751           9.3     5.116
repair buffers                7,426   493.6     4.1     4.744           7.7     3.911
inverters                     11,740  533.5     4.4     3.568           5.8     2.941
hold buffers                  6,484   470.0     3.9     1.542           2.5     1.272
repair remapped logic         2,200   246.6     2.0     0.706           1.1     0.582
port buffers                  824     60.5      0.5     0.196           0.3     0.210
leakage                                                 0.187           0.3     0.189
============================  ======  ========  ======  ==============  ======  ===============

The clock network row, 5.751 mW, matches the power check's own tile clock figure of 5.7517 mW.

Inverters by place
------------------

Synthesis wrote 12,614 inverters into the tile (``build/tile/synth``). The routed tile holds 17,345, of which
11,740 keep a synthesized name and 5,605 were added by repair. Power is at full load (``build/power-split``).

=========================  ======  ========  =====
place                      cells   area um2  mW
=========================  ======  ========  =====
inside logic               7,319   327.5     1.789
added by repair            5,605   306.0     2.730
at a register output       2,972   140.5     1.153
at a register data input   1,287   58.0      0.555
between two registers      162     7.5       0.086
=========================  ======  ========  =====

Top by kind
-----------

The top's own cells only. The tiles are counted above. The SRAM figures rest on the typical-only SRAM model and
are estimates. Standard cells take 27.930 mW at full load, the power check's own top figure (27.9298 mW).

============================  ======  ========  ==============  =====================
kind                          cells   area um2  full load (mW)  sign-off (mW)
============================  ======  ========  ==============  =====================
register clock and internal   9,398   3,425.6   13.484          11.733
register output switching                       0.868           0.713
clock network                 733     168.5     7.125           6.372
hold buffers                  12,097  969.1     2.737           2.654
port buffers                  5,947   393.2     2.486           2.148
inverters                     9,899   435.3     0.890           0.745
combinational logic           6,681   791.7     0.150           0.107
repair buffers and remapped   1,925   166.7     0.162           0.129
leakage                                         0.028           0.029
standard cells                46,680  6,350.1   27.930          24.629
SRAMs (estimate)              8       2,809.0   25.155          25.087
============================  ======  ========  ==============  =====================

By unit the top's standard cells are led by the input feeders (9.287 mW, 1,825.5 um2), the clock network
(7.073 mW) and the output feeders (5.474 mW, 1,368.7 um2). Of the top's 9,916 inverters, 8,931 sit at a register
output (391.8 um2, 0.870 mW). Of its 12,097 hold buffers, 7,762 lie between the input ports and the registers of
the input feeders (650.4 um2, 2.305 mW). The sign-off figures come from ``build/signoff/top-full``.

Causes in order
---------------

In the tile, registers lead. Their internal power and output switching take 28.2 mW of 61.651 mW (45.7%) and
they hold 34.7% of the area, at about 2.5 uW a register. Combinational logic follows with 16.8 mW and half the
area, then the clock network (5.8 mW), the router's repair (5.5 mW with the remapped logic, 740 um2), the
synthesized inverters (3.6 mW) and the hold buffers (1.5 mW). Leakage is 0.3%. At the top, registers (14.4 mW)
and the clock network (7.1 mW) take three quarters of the standard cells' power, and hold buffers are the
largest share of area after the registers (15.3%).

.. list-table::
   :header-rows: 1

   * - candidate
     - verdict
     - figures (tile at full load unless stated)
   * - branch distances never read, two of four a symbol
     - confirmed, the largest
     - ``u_branch.distance_q`` 1,288 registers 3.967 mW and ``u_llr.distance_n_q`` 1,288 registers 3.265 mW,
       939.0 um2 together. The gather picks only the distance at the level and at the alternate, so half of
       them (about 3.6 mW, 5.9%, and 470 um2) carry values that no later stage reads.
   * - repair buffers
     - confirmed
     - 7,426 cells, 4.744 mW (7.7%) and 493.6 um2, with 2,200 remapped cells (0.706 mW, 246.6 um2). Larger than
       the hold buffers in both power and area.
   * - hold buffers
     - confirmed
     - 6,484 cells, 1.542 mW (2.5%) and 470.0 um2 (3.9%). Of them 3,158 run from a register to a scan input,
       235 to a scan and a data input, and 1,199 to a data input, so 4,592 (71%) lie between registers. Another
       1,010 follow the input ports. At the top, 12,097 cells and 15.3% of the standard cell area.
   * - configuration copies clocked in every cycle
     - confirmed, small
     - u_config, 792 registers, 1.159 mW (1.9%) and 516.6 um2 (4.3%), of which 226.5 um2 is its hold logic. Its
       clock gate opens on the datapath's enable, so at full load each register takes 1.44 uW for constant data.
   * - register polarity inverters
     - small, and not from the design rule
     - 4,421 inverters at register pins, 1.794 mW (2.9%) and 206.0 um2 (1.7%). Synthesis without the
       same-polarity rule wrote the same netlist (below). At the top, 8,931 inverters at register outputs,
       391.8 um2 and 0.870 mW.
   * - leakage
     - rejected
     - 0.187 mW (0.3%).

Same-polarity probe
-------------------

The tile of release 1.0.1 was synthesized once by hand without the same-polarity design rule, with the same
sources, constraints and other settings, and compared with the netlist in ``build/tile/synth``. The two came out
byte for byte the same, so the rule costs nothing here. The synthesis script also keeps every register with its
name and value, which appears to leave the rule nothing to change. The probe's script was not kept.

================  ======  =========  ========
synthesis         cells   inverters  area um2
================  ======  =========  ========
normal            72,699  12,614     10,109.3
without the rule  72,699  12,614     10,109.3
================  ======  =========  ========

What was not run
----------------

No layout was rebuilt and no sign-off check was run. The power check's activity files were read as saved and
its simulations were not repeated. Unit assignment of flat-named cells follows the first register found
forward, so logic shared by several registers counts to one of them. The idle run was not split.
