Release 1.0.1: the mutants that survived release 1.0, answered by tests, proofs and idle power
===========================================================================================

Release 1.0 passed the sign-off's mutant check at both levels with six survivors at each. This release changes
the testbench, its cases, the interface text it checks from, and the project's own checks. The RTL, the flow,
the constraints, the limits and the layouts are those of release 1.0.

Layouts
-------

The build machine was new, so both levels were rebuilt from commit ``2b66adc`` (``make vectors tile-gds
tile-views-final``, then ``make top-gds``; 20:50 to 21:10 UTC). The flow inputs are those of ``d046185``. The
release runs below compare every sign-off figure with ``runs/signoff.csv`` of release 1.0, and both passed that
comparison (item ``record``). The files of this build:

=================================  ================================================================
file                               SHA-256
=================================  ================================================================
``build/tile/final/dfe_tile.def``  ``f890ccedea6262a9eaee74711a1c8c72ea13a0eb490f03e9ec727e16fd00e32a``
``build/top/final/dfe_top.def``    ``ac0508195c04cfebe161762e2aedae4fca69a3d6b3ca87fe8b2b05acff6dae78``
``build/tile/final/dfe_tile.gds``  ``2021896381e134ab54584eaaa32a2d5295fd5517e64cfd6a135ebcedafed54bc``
``build/top/final/dfe_top.gds``    ``392d8a29e16cfd213998b2a691f6b1c8b76d0279a987fb469cefd18e3f1bd143``
=================================  ================================================================

Survivors and their causes
--------------------------

The mutant check was first repeated with the testbench of release 1.0 (``--only design,bench,mutants``, run
folders ``build/signoff/mut-tile-base`` and ``mut-top-base``). It drew the same mutants and left the same twelve
survivors. Each was run again from its ``mutants/runs/NUMBER.log.cmd`` and read against the RTL and the
sign-off's mutated netlist:

- Three change no output at all under the top's inputs but show at the tile's or the ring's ports. Tile 14 (the
  valid pipeline ignores the reset) needs a reset shorter than the pipeline, which the top's 48-cycle reset never
  gives. Top 100 (a histogram access reports done at once) moves the acknowledge by a few core cycles, always
  within the ring cycle of the request at the target clock. Top 4 (an operand bit of re-estimator port 3)
  counts only when a second symbol's alternate is the nearer target, which never happens with thresholds on the
  target midpoints, as in every earlier run.
- Six change no output once the scope has been reset. The sign-off's proof starts from zeros without a reset,
  where they do differ (pair sums of zero targets, for example), or stops on the size of the top.
- Three only hold clock gates open (tile 93, top 20 and 99).

New tests
---------

========================  ===================================================================================
run                       what it adds
========================  ===================================================================================
``handshake``             every command of every node, ``STATUS`` read in every ring cycle from the request to
                          the done bit, the core clock at 3 ns (a third of the target), in mid-traffic
``overflow`` (longer)     each fixed pair brought to each re-estimator port as its last candidate, three times a
                          lane, with thresholds 8 off the target midpoints and theta 6
``tile_reset``            the tile alone: resets of one to four cycles in mid-traffic, each loading a new set
``tile_config``           the tile alone: 30 loads, singly, in runs of up to nine cycles and between words, with
                          the ``cfg_`` ports random in every other cycle
========================  ===================================================================================

The tile's runs are an extra bench of the tile's sign-off configuration, so its coverage and mutant checks count
them, but a release run does not. ``doc/interface.rst`` now states the tile's load and reset behaviour, a slower
core clock and the command handshake, from which the runs check.

Function checks
---------------

``signoff run CONFIG -j 4 --only lock,design,bench,gatesim,coverage,mutants`` at commit ``8d5fb54``, run
folders ``build/signoff/func-tile`` and ``build/signoff/func-top``, 21:47 to 22:11 UTC, both side by side:

======  =====  ========  =========  ==============  =============================  =========================
level   bench  gatesim   coverage   lines/branches  mutants, all                   mutants, control
======  =====  ========  =========  ==============  =============================  =========================
tile    14/14  22/22     pass       100% / 100%     29 of 30 (was 28); 11 left     16 of 20; 93, 97, 102, 109
top     15/15  22/22     pass       99.7% / 99.6%   29 of 30 (was 28); 20 left     17 of 20 (was 16); 95, 99, 109
======  =====  ========  =========  ==============  =============================  =========================

At the tile, the design's own bench alone catches 28 of 30; ``tile_reset`` catches 14. In the top's run the
mutant check's proof step was stopped by the kernel for memory (``yosys exited with -9``, both runs and the
power simulations of ``check-gate-mutant-power`` together reached 47 GB), so its survivors were not tried for
equivalence there. The same four survived the earlier repeat at ``2b66adc``, whose proof step completed and
replaced none of them. A second run of the top's mutants (``build/signoff/func-top-mutants``), beside the tile's
release run, lost its proof step the same way and was stopped.

Proofs and idle power
---------------------

``make check-mutant-proofs PROOF_JOBS=2`` at ``3d5100b`` (23:30 UTC, 54 s, z3)::

    proof tile-11: equal after reset (k-induction, depth 1, 53 s)
    proof tile-97: equal after reset (k-induction, depth 1, 4 s)
    proof tile-109: equal after reset (k-induction, depth 1, 12 s)
    proof top-95: equal after reset (k-induction, depth 1, 2 s)
    proof top-109: equal after reset (k-induction, depth 1, 2 s)

``make check-mutant-proofs-bad`` reports its mutant (copy 4's pair sums never loading) as
``differs after reset at s4_target_pair in cycle 1``. Tile 102 stays open: on the configuration unit the property
is false, because the first cycle of a reset loads copy 1 from the differing tap and decide takes it one cycle
into the reset wave, and on the whole tile, with each output compared under its valid bit, the induction step
did not end in 10 minutes (z3) or 5 minutes (yices). ``make check-mutant-proofs-open`` runs it and fails.

``make check-gate-mutant-power`` with the sign-off folders ``build/signoff/gate-power-tile`` and
``gate-power-top`` (``--only parasitics``), routed netlists with their TT parasitics, standard cells only:

=========================================  ========  ========  ===========================================
netlist                                    block     one tile  block, mutant in one lane (from one tile)
=========================================  ========  ========  ===========================================
release 1.0                                1.93%     0.85%
root gates held open (tile 93, top 99)     35.53%    36.36%    6.13%
configuration gate open (top 20)           4.19%     3.24%     2.21%
=========================================  ========  ========  ===========================================

The edits are made in the tile's netlist, which all eight lanes share, so the measured rows hold the gates open
in every lane. The one-lane column adds one tile's measured rise to the block's idle power and was not simulated.
Full-load power is unchanged (521.137 mW); idle power rises from 10.052 mW to 185.175 and 21.815 mW.

Release runs
------------

``signoff run signoff/dfe_tile.toml --release -j 4 --out build/signoff/tile-full`` at ``8d5fb54``, 22:12 to
23:27 UTC: ``SIGNOFF PASS dfe_tile: 28 passed``, every figure as recorded (setup +28.0 ps, hold +13.7 ps,
52.372 mW). Mutants at the release, the design's own bench alone: 28 of 30 (11 and 14 left) and 16 of 20.
The top's release run reads this folder's report.

``signoff run signoff/dfe_top.toml --release -j 8 --out build/signoff/top-full`` at ``3d5100b``, 23:29 UTC to
01:17 UTC (beside the CI dry run and the drop-in check from 00:35): ``SIGNOFF PASS dfe_top: 30 passed``, every
figure as recorded (setup +68.9 ps, hold +7.0 ps at FF, 476.69 mW, an estimate from the SRAM's typical model).
Its mutant check's proof step completed this time; the survivors are 20, 95, 99 and 109, so 29 of 30 and 17 of
20. The commits between ``8d5fb54`` and ``3d5100b`` change only a make include, the project's own checks and
their cases, none of which the sign-off reads.

CI dry run
----------

``.ci/run`` on a clean clone of ``81891f8`` with an empty HOME, 00:35 to 01:24 UTC beside the top's release
run: ``14 passed, 0 failed``. The top's function step took 26 minutes of it.

Not run
-------

The own checks of ``make signoff`` other than the drop-in check (reset, SLVT, floorplan, bit slice, scan shift,
power ratio, clock tree, flat timing) were not run again: their inputs are the layouts and constraints of
release 1.0, and the README keeps the figures of that release's run. The drop-in check, which now leaves out
``scan_en``, ran on this build (``make check-dropin check-dropin-wrong-view``, 00:56
to 02:15 UTC beside the top's release run, the views written at ``b614c1e``) and passed at SS and FF: 11,898 port
checks a corner, ``scan_en``'s two left out with the note
``1 port left out (scan_en, 2 port checks), since the functional mode holds them constant``. Both wrong views
were refused (``rx_data[100]`` untimed in the parent, ``fec_data[0]`` on the wrong side).
