Release 1.1: the mutants drawn on the new tile RTL
==================================================

Release 1.1 changes the tile's RTL in two ways. S6 and S7 keep only the branch distances at the level and the
alternate for symbols 1 to 46, and every configuration copy loads through a clock gate of its own at the tile's
root (``u_gate_copy0`` to ``u_gate_copy8``) in place of a hold multiplexer on the root-gated clock. The sign-off's
mutant check draws from each expression's text, so the changed lines gave a new draw at both levels. No layout of
release 1.1 existed for this record, and only the function checks that need the sources were run.

Mutant check
------------

``make vectors``, then ``signoff run signoff/dfe_tile.toml -j 6 --only mutants`` (run folder
``build/signoff/mut-tile``, 4 min 44 s) and, after it, ``signoff run signoff/dfe_top.toml -j 6 --only mutants``
(``build/signoff/mut-top``, 19 min 28 s), at commit ``603dca1``. The top's proof step skipped its survivors
("the design is too large"). The tile's check proved one mutant equivalent and set one aside (a test enable
stuck at 0, which shows only in scan mode).

=====================  ========  ================  ========  =====================
level                  all       survivors, all    control   survivors, control
=====================  ========  ================  ========  =====================
tile, with tile bench  28 of 30  10, 14            18 of 20  90, 102
tile, own bench alone  27 of 30  10, 13, 14        16 of 20  90, 97, 102, 108
top                    29 of 30  14                17 of 20  94, 98, 109
=====================  ========  ================  ========  =====================

Release 1.0.1 kept tile 11, 93, 97, 102 and 109 and top 20, 95, 99 and 109. Tile 10 and top 94 are the old tile
11 and top 95 under new numbers. Tile 90 and top 98 hold the root gates open, as tile 93 and top 99 did. Tile 14
and top 14 hold one copy gate open (copies 3 and 6), where top 20 held the configuration gate open. Tile 97, 102
and 109 and top 109 changed the removed load conditions and are not drawn. Tile 102 and top 109 now name other
mutants: the error sampler's sample valid that ignores the reset, and an equivalent bit in the histogram's
saturating increment.

New test
--------

Tile 102 changes ``hist_valid`` after a reset of one cycle that finds a word in S5 while the sampler's phase is 0.
The tile testbench's ``tile_reset`` has three one-cycle resets, none at that phase. The new case
``tests/cases/tile/short_reset.py`` (run ``tile_short_reset``) applies 32 one-cycle resets 20 to 23 cycles apart
under full traffic. The mutant's run from ``mutants/runs/102.log.cmd``, with ``+test=tile_short_reset``::

    MISMATCH cycle 103: hist_valid 1, expected 0
    ...
    run tile_short_reset: 520 words compared, 9 mismatches
    BENCH FAIL

Without the mutant the run passes (520 words, 0 mismatches). The tile's mutant check with the run added
(``build/signoff/mut-tile-short-reset``, same draw) gives 28 of 30 and 19 of 20, with 10 and 14 and 90 left.

Proofs
------

``make check-mutant-proofs check-mutant-proofs-bad`` at the commit that added the new cases::

    proof tile-10: equal after reset (k-induction, depth 1, 49 s)
    proof tile-14: equal after reset (k-induction, depth 1, 3 s)
    proof top-14: equal after reset (k-induction, depth 1, 2 s)
    proof top-94: equal after reset (k-induction, depth 1, 2 s)
    proof top-109: equal after reset (k-induction, depth 1, 32 s)
    proof bad-pair-zero: differs after reset at s4_target_pair in cycle 1 (bmc, 9 s, ...)

Tile 14 needs the relation of copy 3 to copy 2 outside the load wave. Without it the induction fails at the
pair sums of copy 3. Top 14 is proven with the enable of copy gate 6 stuck at 1, which opens the cell as its test
enable does. Top 109 is proven on the histogram with its SRAM as registers. Its induction also fails, as it must,
on a mutant that adds 2 in place of 1.

Not run
-------

The idle power of the gate mutants (root gates, copy gates 3 and 6) was not measured, because
``make check-gate-mutant-power`` needs the routed netlists of release 1.1. Its three edits tied the expected
pins (4, 1 and 1) on a synthesized netlist of the new tile, and ``make -n`` lists the four variants. Coverage,
gate-level simulation and the release runs were not run on this RTL.
