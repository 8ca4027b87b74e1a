Indus-DFE design review
=======================

The plan was reviewed before design work by reading alone, against the requirements, in passes that each hunted
one kind of failure: ordinary operation, limits and mode changes, and budgets. A second reading of the plan added
the cases S1 to S5. Each row gives the failing case, its severity, the fix now in the specification (or the
reason for none), and the bench run or flow run that covers it. Bench runs are named by their ``+test`` value.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With h=8, t=(-32,0,32), v=(-48,-16,16,48) and theta=4, symbol 47 decides level 2 (margin 1, alternate 1).
       Next word x0=-26 gives c[0][2]=0 (margin 2) and c[0][1]=1 (margin 14). The pick changed symbol 0 to
       level 1 and left symbol 47 at 2, a pair that matches neither hypothesis.
     - serious
     - The seam pair is a real pair: a taken pick is forwarded to the previous word and rewrites its symbol 47;
       symbol 0 then uses the alternate as predecessor. No pick after a gap.
     - ``seam``
   * - R2
     - With symbols 46 and 47 low-margin, pair (46,47) went to a re-estimator while symbol 47 also took part in
       the next seam pick, and a low-margin symbol 0 could start pair (0,1) that undid the pick.
     - serious
     - Fixed pairs (1,2) to (45,46); symbols 0 and 47 belong only to seam pairs; a low-margin seam member is
       flagged when a gap prevents the pick.
     - ``overflow``, ``seam``
   * - R3
     - A histogram read reaches node k at ring edge r, but the data can reach the ring domain at r+2 at the
       earliest while the node forwards the frame at r+1, and the ring has no ready.
     - serious
     - Every core-domain access is posted, with a ring-side result register and done and error bits.
     - ``histogram``
   * - R4
     - The seam state had no reset, so the first word after reset depended on power-up state (from lp=0 and
       lp=3, x0=-26 decides 1 and 0).
     - serious
     - The seam state resets to level 1, margin 0, alternate 2; the sampler phase and index reset to 0.
     - every run, from random and all-ones starts at gate level; ``core_reset``
   * - R5
     - Lane 0 sends one word and idles. With the feeder valid behind a valid-gated clock the word repeats and the
       root gates never close; a core reset behind a closed gate never reaches its registers.
     - serious
     - Valid bits and control on the free clock, only data registers gated, reset part of every gate enable.
     - ``idle``, ``core_reset``, four-state reset simulation
   * - R6
     - After a completed apply, a ring reset alone cleared req and the core took it as a new apply from a reset
       shadow; a core reset alone cleared ack, so the ring saw a pending apply that never existed.
     - serious
     - Four-phase request acted on only when it rises after the core side's own reset; a ring-domain copy of
       the core reset ends pending accesses with an error; a falling request never acts.
     - ``core_reset``, ``ring_reset``
   * - R7
     - Counted per symbol, the functions need about 550 logic cells, so the tile comes to about 45,000 cells
       against the customer's estimate of 27,000.
     - serious
     - The plan states its own estimate, fixes the tile width by the 48 columns and sets the height and
       ``REESTIMATORS`` from the first synthesis.
     - first synthesis, recorded in the run records
   * - R8
     - A decisive re-estimated bit with cost difference 20 and shift 6 gives (20+32)>>6 = 0 while a clean
       symbol saturates at 7.
     - minor
     - Re-estimated and seam-pick LLRs are weighted by the clipped predecessor margin before the shift.
     - ``overflow``
   * - R9
     - A bin saturates only after 2^32 samples, about 15 s of chip time.
     - minor
     - Ring preloads of histogram words and of the flag counter, ordered against updates like a clear.
     - ``saturation``
   * - R10
     - Feeder-to-tile paths have no logic; at FF the hold slack is about 0 ps with matched clocks and -40 ps
       with 40 ps of skew.
     - minor
     - Feeder flops within 20 ps of the tile flops they talk to; the top has room for hold and port buffers.
     - FF hold after the clock tree, flat timing
   * - R11
     - The plan's clock split allowed feeders about 50 ps from their clock's mean arrival, where sign-off
       allows 30 ps on ASAP7.
     - minor
     - Port registers within 30 ps of their clock's mean arrival at every corner.
     - clock check at the top, skew script
   * - R12
     - Linear branch distances give the same LLR at y=16 and y=30 for a level-2 symbol.
     - minor
     - The specification states the linear metric; the reference model uses it.
     - every run, bit-exact against the model
   * - R13
     - Eight 92 um tiles, four 16 um macro channels and three 10 um plain channels need 830 um, more than the
       stated 820.
     - minor
     - Plain channels of 4 um, die about 840 um wide.
     - floorplan check of the top
   * - S1
     - t=(-16,0,16), v=(-24,-8,8,24), h=4, theta=4. Symbol 47 is truly level 2 with y=3 (lp=2, mp=3, ap=1);
       symbol 0 is a clean level 3 with x=28. Under ap its margin is 16 against 8 under lp, so a margin compare
       rewrites symbol 47 to level 1, although the summed distances are 5 for the decided pair and 19 for the
       alternate.
     - serious
     - The pick compares the summed branch distances of the two pair hypotheses (symbol 47's distances are
       kept in the seam state, symbol 0's per predecessor); ties keep the decided pair.
     - ``seam``
   * - S2
     - A core reset from just after one ring edge to 6 ns lies between two ring edges. The core side resets
       with the request already high and never acts; the ring copy of the reset never sees it, so the apply
       stays pending and every later shadow write is refused.
     - serious
     - The core reset is stretched to 48 core cycles after its synchronizer releases, more than four ring
       cycles, and the ring copy is taken from the stretched reset.
     - ``core_reset``
   * - S3
     - h=6, theta=4: symbol 1 is truly level 1 with y=1 (decided 2, margin 1); symbol 2 is truly level 2 with
       x=2 and decides level 1 with margin 4, not low. The correct pair (1,2) costs 9 against 11, but changes
       the second symbol, which one reading of "only a low-margin member may change" bars.
     - serious
     - The first symbol's alternate needs only the first symbol to be low-margin; the second symbol then takes
       its candidate under it whatever its own margin.
     - ``overflow``
   * - S4
     - Two core accesses to one lane in consecutive ring cycles: the second arrives while the first handshake
       is busy, and either is dropped silently or corrupts the held registers, while the result shows done.
     - minor
     - A node refuses every command and every shadow or data write while busy, changes nothing and counts the
       refusal in ``STATUS``.
     - ``config``, ``histogram``
   * - S5
     - A transfer in the cycle after a reset port rises is lost without indication, and because the release is
       asynchronous the first accepted cycle can vary by one.
     - minor
     - Reset-done outputs ``fec_reset_done`` and ``ring_out_reset_done``, registered in their domains; a
       transfer is accepted exactly in the cycles in which its domain's output is high.
     - ``core_reset``, ``ring_reset``

One claim of the first pass was checked and found not to hold: the size check does not fail at 40,500 cells,
because it allows 1.5 times the locked figure of 54,000.


Mutants that survived release 1.0
---------------------------------

The sign-off's mutant check at release 1.0 left six mutants at each level. Each row gives the mutant, whether
it showed a gap in the testbench, the answer, and the run or proof that covers it. Proofs are the project's
``make check-mutant-proofs``: a miter of the RTL and its mutated copy, reset at the first edge, clock gates as
exact clock enables, proven by k-induction over the named scope. The idle figures are the power check's, on the
routed netlists of release 1.0 with the gates held open.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 34 15

   * - id
     - mutant
     - gap
     - answer
     - covered by
   * - M1
     - tile 11: the seam state's alternate level resets to 0 in place of 2 (``dfe_seam.sv``, reset branch).
     - none
     - No output can change: a pick needs ``follows``, which needs a valid word after the reset, and that word reloads the alternate. Proven over seam, decide, branch and LLR with the alternate's effects related to ``follows`` and the taken pick.
     - proof ``tile-11``
   * - M2
     - tile 14: the valid pipeline ignores the registered reset, so words in flight and words presented during a reset leave.
     - test gap
     - The top never shows it, since its reset lasts 48 cycles and its feeders drop words in reset. The tile testbench resets the tile for one to four cycles in mid-traffic.
     - ``tile_reset``
   * - M3
     - tile 93: ``loading`` stuck high, so the tile's root clock gates never close. No output changes.
     - none
     - Held open in one lane, the block's idle power rises from 1.93% to 6.13% of full load (worked out from the eight-lane run, 35.5%).
     - ``check-gate-mutant-power``
   * - M4
     - tile 97: copy 4's target pair sums load in every gated cycle.
     - none
     - Copy 3 changes only at a load edge, and copy 4 always loads in the next cycle, so outside a load wave both copies agree. Proven on the configuration unit with that relation.
     - proof ``tile-97``
   * - M5
     - tile 102: copy 0's tap loads in every gated cycle.
     - none
     - Copy 1 takes copy 0 only in the cycle after a load, when both hold the same tap, except in the first cycle of a reset, whose wave no word uses. Neither testbench observes it; the whole-tile proof does not close within its time limit, so the case stays open.
     - ``tile_config`` (ports changing in every cycle without a load), proof ``tile-102`` open
   * - M6
     - tile 109: the decide stage's bound copy loads in every gated cycle.
     - none
     - Outside a load wave the bound copy equals the offsets computed from copy 3. Proven on the configuration unit and decide stage.
     - proof ``tile-109``
   * - M7
     - top 4: lane 3, re-estimator port 3, bit 2 of the second symbol's alternate distance of pair 6 inverted.
     - test gap
     - The operand counts only when the second symbol's alternate is the nearer target, which thresholds on the target midpoints never allow. The overflow run brings each pair to each port with thresholds off the midpoints.
     - ``overflow``
   * - M8
     - top 20: lane 5's configuration clock gate has its test enable inverted, so it never closes. No output changes.
     - none
     - The block's idle power rises from 1.93% to 2.21% of full load (worked out from the eight-lane run, 4.19%).
     - ``check-gate-mutant-power``
   * - M9
     - top 95: lane 5's node takes the idle branch in the unused state encoding.
     - none
     - The ring reset sets the state to idle and no branch leaves the three used encodings. Proven on the node with that invariant.
     - proof ``top-95``
   * - M10
     - top 99: lane 0's re-estimation reports itself active in every cycle, so the tile's root gates never close.
     - none
     - Same netlist effect and idle figure as M3.
     - ``check-gate-mutant-power``
   * - M11
     - top 100: lane 2's histogram access reports itself done at once, so the acknowledge rises before a read's data is in ``RESULT``.
     - test gap
     - At the target clock every acknowledge rises within the ring cycle of its request. The handshake run runs the core at a third of the target and reads ``STATUS`` in every ring cycle of every command.
     - ``handshake``
   * - M12
     - top 109: lane 1's copy 4 of the error shift loads in every gated cycle.
     - none
     - As M4, for the error shift. Proven on the configuration unit.
     - proof ``top-109``

Mutants that survive the release 1.1 draw
-----------------------------------------

Release 1.1 changes the tile in two ways: S6 and S7 keep only the branch distances at the level and the alternate,
and each configuration copy loads through a clock gate of its own at the tile's root. The mutant check draws
anew on that RTL. Tile mutants 97, 102 and 109 and top mutant 109 of release 1.0 changed the load conditions that
the copy gates replaced, and they are no longer drawn. The release 1.0 proofs of those mutants were removed. The
proofs of the seam alternate (now tile 10) and of the node's idle match (now top 94) were carried over.

With the tile's own testbench counted, the tile catches 28 of 30 and 18 of 20 in control, and the top catches
29 of 30 and 17 of 20. A release run counts only the design's own bench, which leaves tile 13, 97 and 108 as well
(27 of 30 and 16 of 20). The run ``tile_short_reset`` was added after the draw and catches tile 102, so the
tile's control figure becomes 19 of 20. In the rows below, the idle figures of the gate mutants come from
``make check-gate-mutant-power`` on the routed netlists of release 1.1, which are not built yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 41 15

   * - mutant
     - change
     - gap
     - answer
     - covered by
   * - tile 10
     - The seam state's alternate level resets to 0 in place of 2.
     - none
     - As M1. A pick needs a valid word after the reset, and that word reloads the alternate.
     - proof ``tile-10``
   * - tile 13
     - The valid pipeline after S0 ignores the registered reset.
     - test gap
     - As M2. The top's reset lasts 48 cycles, so only the tile testbench's short resets show it.
     - ``tile_reset``
   * - tile 14
     - Copy gate 3's enable is stuck at 1, so copy 3 loads in every cycle.
     - none
     - Copy 2 changes only in a load wave, and copy 3 takes it in the next cycle, so outside the wave copy 3
       already equals copy 2 and the extra loads change nothing. The gate held open costs clock power only.
     - proof ``tile-14``, ``check-gate-mutant-power`` (copy gate 3)
   * - tile 90
     - ``loading`` is stuck at 1, so the root clock gates never close.
     - none
     - As M3. At the tile's own ports the data, flags and histogram address change while their valid bits are
       low, and the top takes each of them only with its valid bit, so no output of the block changes.
     - ``check-gate-mutant-power`` (root gates)
   * - tile 97
     - The re-estimation's output valid ignores the reset.
     - test gap
     - A word in flight leaves during a reset of a few cycles, which the top never applies.
     - ``tile_reset``
   * - tile 102
     - The error sampler's sample valid ignores the reset.
     - test gap
     - After a reset of one cycle that finds a word in S5 at sampler phase 0, a histogram write leaves in the
       next cycle. The run ``tile_short_reset`` applies one-cycle resets 20 to 23 cycles apart under full
       traffic, so that every phase meets a reset edge, and fails on the mutant with 9 mismatches.
     - ``tile_short_reset``
   * - tile 108
     - The re-estimation's S9 valid ignores the reset.
     - test gap
     - As tile 97, one stage earlier.
     - ``tile_reset``
   * - top 14
     - Lane 5's copy gate 6 has its test enable stuck at 1, so copy 6 loads in every cycle.
     - none
     - As tile 14, for copy 6, which outside its load wave equals copy 5. Proven with the gate's enable stuck
       at 1, which opens the gate as the test enable does.
     - proof ``top-14``, ``check-gate-mutant-power`` (copy gate 6)
   * - top 94
     - Lane 5's node takes the idle branch in the unused state encoding.
     - none
     - As M9.
     - proof ``top-94``
   * - top 98
     - Lane 0's re-estimation reports itself active in every cycle, so the tile's root gates never close.
     - none
     - Same netlist effect and idle figure as tile 90.
     - ``check-gate-mutant-power`` (root gates)
   * - top 109
     - Lane 1's histogram increment forces bit 10 of a saturated count to 1.
     - none
     - The saturated arm is taken only when every bit of the count is 1, so the mutant is equivalent. The
       sign-off's proof does not run at the top's size. Proven on the histogram with its SRAM as registers.
     - proof ``top-109``
