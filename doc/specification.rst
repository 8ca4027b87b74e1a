Indus-DFE specification
=======================

Indus-DFE is the eight-lane soft-output PAM4 decision-feedback equalizer of one 800G port of a switch ASIC's
receive DSP. Each lane takes one word of 48 seven-bit FFE samples per core cycle (53.125 GBd, 106.25 Gb/s PAM4)
and returns, for every symbol, two Gray-coded hard bits and two 3-bit LLR magnitudes to the port's soft-decision
FEC decoder. The block is built on ASAP7 at 1.1068 GHz (period 903.5 ps) as two levels: the lane tile
``dfe_tile``, hardened once and placed eight times, and the top ``dfe_top``, which holds the input and output
feeders, the control ring, the histogram controllers and eight 256x32 SRAMs.

The ports and registers are tabled in the Indus-DFE interface. This page gives the arithmetic, the timing at the
ports and the plan of the implementation. Every number that verification needs is given here or in the
interface, once.

Function
--------

Notation
~~~~~~~~

A word holds symbols 0 to 47, symbol 0 the earliest. ``x[n]`` is sample ``n`` (7-bit two's complement).
Levels 0 to 3 stand for the amplitudes ``L = -3, -1, +1, +3`` and are Gray coded 00, 01, 11, 10, so for level
``l`` the hard bits are ``hard_msb = l[1]`` and ``hard_lsb = l[1] ^ l[0]``.

Each lane has one configuration set: tap ``h`` (6-bit signed), thresholds ``t0, t1, t2`` (7-bit signed),
level targets ``v0 .. v3`` (7-bit signed), right shifts ``s0 .. s3`` (0 to 7), low-margin threshold ``theta``
(0 to 31) and error-bin shift ``es`` (0 to 7). Software keeps ``t0 < t1 < t2``; the formulas below define an
output for any values.

``sat(a, m)`` is ``min(a, m)`` for ``a >= 0``. All arithmetic is on integers wide enough to hold every
intermediate result exactly.

Equalized sample, level, margin and alternate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a symbol with sample ``x`` and predecessor level ``k``::

    y(k)   = x - h * L(k)                       (range -160 to 160, 9 bits)
    level  = (y >= t0) + (y >= t1) + (y >= t2)
    d_j    = |y - t_j|                          j = 0, 1, 2

The margin ``m`` and alternate ``a`` follow from the level:

=======  ==========================  ==========================
level    margin                      alternate
=======  ==========================  ==========================
0        ``d0``                      1
1        ``d0`` if ``d0 <= d1``,     0 if ``d0 <= d1``,
         else ``d1``                 else 2
2        ``d1`` if ``d1 <= d2``,     1 if ``d1 <= d2``,
         else ``d2``                 else 3
3        ``d2``                      2
=======  ==========================  ==========================

The margin is then saturated to 31. A symbol is low-margin when ``m < theta``. The branch distances are
``BD[j] = sat(|y - v_j|, 127)`` for ``j = 0 .. 3``. The slicer evaluates the level for all four ``k`` at once,
which gives the four speculative candidates ``c[n][k]``; this is the same as comparing ``x`` with the effective
thresholds ``t_j + h * L(k)``.

Resolve
~~~~~~~

Each symbol's candidates form a map ``f_n(k) = c[n][k]`` from the predecessor's level to the symbol's level. The
resolve stage composes them over symbols 1 to 47 into ``F_n = f_n o ... o f_1``, the map from symbol 0's level to
symbol ``n``'s level (``F_0`` is the identity). For the seam it also builds three tables indexed by symbol 0's
level ``l0``: the level ``F_47(l0)`` of symbol 47, and the margin, alternate and two branch distances of symbol 47
under the predecessor ``F_46(l0)``::

    seam_level[l0]   = F_47(l0)
    seam_margin[l0]  = m of symbol 47 with k = F_46(l0)
    seam_alt[l0]     = a of symbol 47 with k = F_46(l0)
    seam_dist[l0]    = BD[seam_level[l0]] of symbol 47 with k = F_46(l0)
    seam_adist[l0]   = BD[seam_alt[l0]] of symbol 47 with k = F_46(l0)

Seam and reliability pick
~~~~~~~~~~~~~~~~~~~~~~~~~

The seam is the only loop. Its state holds, from the previous valid word, the level ``lp``, margin ``mp`` and
alternate ``ap`` of symbol 47, its distances ``dp = BD[lp]`` and ``dq = BD[ap]``, and the bit ``follows``,
which is set when the word in the seam stage in the previous cycle was valid. The state resets to ``lp = 1``,
``mp = 0``, ``ap = 2``, ``dp = 0``, ``dq = 0``, ``follows = 0``.

Symbol 47 of the previous word and symbol 0 of the current word form the seam pair. For a valid word, with
symbol 0's values taken under predecessor ``k`` as ``c0[k]``, ``m0[k]`` and ``e0[k] = BD[c0[k]]``::

    consider  = follows and (mp < theta or m0[lp] < theta)
    cost_dec  = dp + e0[lp]
    cost_alt  = dq + e0[ap]
    take      = consider and cost_alt < cost_dec
    l0        = c0[ap] if take else c0[lp]
    pred0     = ap if take else lp
    diff      = cost_dec - cost_alt                 (used only when take)

The new state is ``lp = seam_level[l0]``, ``mp = seam_margin[l0]``, ``ap = seam_alt[l0]``,
``dp = seam_dist[l0]``, ``dq = seam_adist[l0]`` and ``follows = 1``. An invalid word leaves the state unchanged
except that ``follows`` becomes 0. A taken pick rewrites symbol 47 of the previous word to level ``ap``; that
word is one stage ahead and has not yet been output. The pick compares the summed branch distances of the two
hypotheses for the pair, so a pick never overturns a pair that sits closer to its targets (see the Indus-DFE
design review, case S1). Ties keep the decided pair. The pick's decision uses the configuration of the later
word.

Decide
~~~~~~

Symbol 0's level is ``l0`` and its predecessor ``pred0``. For ``n >= 1`` the level is ``F_n(l0)`` and the
predecessor is symbol ``n-1``'s level. Every symbol then has its ``y``, margin, alternate, low-margin flag and
branch distances as defined above, under its predecessor. The weight of a symbol is ``w = sat(m_pred, 15)``,
where ``m_pred`` is the margin of symbol ``n-1`` as decided here, and for symbol 0 the state's ``mp``.

LLR
~~~

For each Gray bit, with ``A`` the levels whose bit equals the hard bit and ``D`` the others::

    raw    = max(0, min(BD[j] for j in D) - min(BD[j] for j in A))
    llr    = weigh(raw, w, s[level])
    weigh(r, w, s) = sat((r * w + round) >> s, 7)    round = 2^(s-1) for s > 0, else 0

The hard bits and ``s[level]`` use the symbol's level after a taken seam pick. The distance metric is linear,
an approximation of max-log on squared distances that the reference model uses too.

A taken pick sets the LLRs of its two symbols: on each Gray bit where the picked level differs from the decided
one (``ap`` against ``lp`` for symbol 47, ``c0[ap]`` against ``c0[lp]`` for symbol 0), the LLR is
``weigh(diff, w, s[picked level])``. Bits that do not differ keep the value above. Symbol 47 takes the shifts
of its own word.

Re-estimation
~~~~~~~~~~~~~

Inside a word the symbols form 23 fixed pairs ``(2q+1, 2q+2)``, ``q = 0 .. 22``. Symbols 0 and 47 belong only
to seam pairs. A pair is a candidate when either member is low-margin. The first ``REESTIMATORS`` candidates, in
symbol order, go to the re-estimators (``REESTIMATORS`` is 4). For a pair ``(a, b)`` with decided levels
``la``, ``lb`` and alternates ``aa``, ``ab``, three hypotheses are costed::

    decided    (la, lb)        cost_D = BD_a[la] + BD_b[lb]
    first alt  (aa, lb')       cost_A = BD_a[aa] + sat(|y_b' - v[lb']|, 127)      only if a is low-margin
    second alt (la, ab)        cost_B = BD_a[la] + BD_b[ab]                        only if b is low-margin

    y_b' = x_b - h * L(aa)     lb' = level of y_b'

The first alternate needs only symbol ``a`` to be low-margin, and symbol ``b`` then takes its candidate under
``aa`` whatever its own margin, because that is the error that decision feedback propagates. The second
alternate changes only ``b`` and needs ``b`` to be low-margin. The cheapest hypothesis wins. Ties go to the
decided pair first and to the first alternate second. Only the pair's two symbols change; their neighbours keep
their decisions.

The winner's hard bits are written back. On each Gray bit where the winner's level differs from the decided
one, the LLR becomes ``weigh(cost_D - cost_win, w, s[new level])`` with the symbol's own weight. Every other
bit keeps its LLR.

Flags
~~~~~

A low-margin symbol that is neither re-estimated nor part of a considered seam pair is flagged: both its LLR
magnitudes are forced to 0, and it adds one to the lane's flag counter. This covers:

- both low-margin members of a candidate pair beyond the first ``REESTIMATORS``;
- symbol 0 when it is low-margin and its word does not directly follow a valid word;
- symbol 47 when it is low-margin and its word is not directly followed by a valid word. Its own word's
  ``theta`` decides here.

Symbol 0 of a word that directly follows a valid word, and symbol 47 of a word that is directly followed by
one, are never flagged, whether or not the pick is considered or taken. The tile reports the number of flagged
symbols of each word on ``stat_flags`` with the word.

Error sampler
~~~~~~~~~~~~~

A free-running phase counter selects every fourth cycle. In such a cycle, if the word in the sampler's stage is
valid, one symbol is sampled, at an index that starts at 0 and steps by 13 modulo 48 after each sample. The
sampler takes the symbol's level ``l`` and equalized sample ``y`` as decide gives them: symbol 0 after its own
word's pick, symbol 47 before the next word's rewrite, and every symbol before re-estimation::

    bin = min(max(((y - v_l) >>> es) + 32, 0), 63)        (>>> is an arithmetic shift)

The tile sends ``{l, bin}`` as the histogram address. The phase and the index reset to 0.

Pipeline and latency
--------------------

The tile has eleven register stages, S0 to S10, and the top adds an input feeder register and an output
feeder register, so every word leaves 13 cycles after it is presented. A word presented on ``rx_`` in cycle
``c`` is on ``fec_`` in cycle ``c + 13``. Throughput is one word per lane per cycle with no stall, and
``rx_valid`` gaps of any length are allowed.

=====  ==================================================================================
stage  work
=====  ==================================================================================
S0     input registers at the tile's south edge, configuration copy 0
S1     slicer, effective thresholds
S2     resolve prefix, first three levels
S3     resolve prefix, last three levels, seam tables
S4     seam loop
S5     decide: level, equalized sample, margin, alternate, low-margin flag
S6     branch distances, seam rewrite of symbol 47, error sampler
S7     LLR, seam flags, histogram output register
S8     pair selection and gather
S9     re-estimation
S10    LLR weighting of changed bits, merge, flag count, output registers at the north edge
=====  ==================================================================================

The seam of word ``W`` is evaluated in S4 while the previous word is in S5; the pick reaches that word in S6.

S6 computes all four branch distances of every symbol but registers only the two that the re-estimation reads,
the distance at the symbol's level and the distance at its alternate, and only for the pair symbols 1 to 46.
S7 passes these two on to the gather in S8. Symbols 0 and 47 belong to no fixed pair and carry no distance past
S6.

The sample of a word leaves the tile on ``hist_`` in the cycle in which the word occupies S7, which is three
cycles before its ``out_valid``. The sampler's phase counter is 0 in the first cycle after the tile's reset
register is released, and the sampler takes the word that occupies S5 when the phase is 0. Seen from the top,
with ``c0`` the first cycle after a core reset in which ``fec_reset_done`` is high, the word presented in cycle
``c`` is sampled if it is valid and ``(c - c0) mod 4 = 2``.

Configuration wavefront
~~~~~~~~~~~~~~~~~~~~~~~

Configuration changes take effect at a word boundary. Each stage keeps a copy of the fields it and later stages
use. A one-cycle load pulse travels down the stages with the data, and each copy loads from the copy before it
when the pulse passes, so every word is processed with exactly one configuration set. The tile's copy 0 loads
from the ``cfg_`` ports at the edge that ends a cycle in which ``cfg_load`` is high, together with the word
that enters S0 at that edge.
While the tile is in reset, every copy loads from the copy before it in every cycle, so that after a reset of
at least eleven cycles all copies hold the ``cfg_`` values.

The copies have no hold multiplexer. Every copy that loads on one index is clocked through the clock gate of
that index, which passes an edge only where the copy loads. With ``load[k]`` the load pulse that is high
``k + 1`` cycles after ``cfg_load``, the indices are:

=====  =========================  ===========================================================================
index  gate enable                copies
=====  =========================  ===========================================================================
0      reset or ``cfg_load``      copy 0, with the effective thresholds, feedback and threshold pair sums
1      reset or ``load[0]``       copy 1
2      reset or ``load[1]``       copy 2
3      reset or ``load[2]``       copy 3, with the threshold pair sums for the decide stage
4      reset or ``load[3]``       copy 4, with the target pair sums, and the decide stage's feedback and
                                  bound offsets
5      reset or ``load[4]``       copy 5, and the branch stage's thresholds, targets, target bounds and
                                  ``theta``
6      reset or ``load[5]``       copy 6
7      reset or ``load[6]``       copy 7 of the thresholds, targets and shifts, and the re-estimation's tap
8      reset or ``load[7]``       the re-estimation's moved thresholds and targets, and its shifts
=====  =========================  ===========================================================================

Copy 5 of the thresholds and targets is held twice, in the configuration band and beside the branch columns.
The branch stage's copy feeds all 48 columns and the band's copy feeds copy 6, and the two stand 40 to 110 um
apart in the routed tile, so one register for both readers would need a long wire across the tile.

Seen from the top: when the lane's core-side configuration registers first hold a new set in cycle ``A``, every
word presented on ``rx_`` in cycle ``A - 1`` or later uses the new set, and every earlier word the old one.

Top, ring and histograms
------------------------

Ring
~~~~

The control ring is a 100 MHz register ring of eight lane nodes, entering at the west edge and leaving at the
east. Node 0 registers ``ring_in_valid`` and ``ring_in_data``; node ``k`` registers the frame of node ``k - 1``;
node 7's register drives ``ring_out_valid`` and ``ring_out_data``. A frame presented in ring cycle ``r`` is on
``ring_out`` in ring cycle ``r + 8``. The ring never stalls and has no ready signal.

A frame is ``{op[1:0], node[3:0], addr[9:0], data[31:0]}`` (bits 47 down to 0). When node ``k`` registers a
valid frame with ``node = k``, a read (op 0) replaces ``data`` by the value of the register at ``addr`` before
this edge, and a write (op 1) updates the register at this edge and forwards the frame unchanged. Ops 2 and 3,
and frames for nodes 8 to 15, pass unchanged. Reads of unmapped addresses return 0 and writes to them are
ignored.

Posted core-domain accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each node keeps shadow configuration in the ring domain. Every access to the core domain is posted: a write to
``CMD`` starts a four-phase request and the frame leaves at once. The result returns into the ring-side
``RESULT`` register, and ``STATUS`` shows busy, done and error. The commands are: apply the shadow to the lane,
read, clear or preload one histogram bin, and read or preload the flag counter.

A command is accepted only while the node is idle. While a command is busy (from its acceptance until its
handshake has returned to zero), every write to a shadow register, ``DATA`` or ``CMD`` is refused: it changes
nothing and adds one to the refusal count in ``STATUS``. Reads are always served. A ``CMD`` write of codes 1
to 6 while the core domain is in reset, as the node sees it, completes at once with done and error set and
sends no request.

The ring side of node ``k`` (all registers clocked by ``ring_clk``; ``ack_s`` is ``ack`` through a two-stage
synchronizer, ``core_reset_s`` the core reset through another) has three states:

=======  =======================================================================================
state    action at each ring edge
=======  =======================================================================================
IDLE     an accepted ``CMD`` write latches the command and address, sets ``req``, clears done
         and error, and goes to REQUEST (``DATA`` holds still while busy, because writes to it are
         refused)
REQUEST  if ``core_reset_s``: clear ``req``, set done and error, go to RETURN. Else if ``ack_s``:
         load ``RESULT`` for a read command, clear ``req``, go to RETURN
RETURN   when ``ack_s`` is low: go to IDLE, and set done unless the command already ended in error
=======  =======================================================================================

The core side of lane ``k`` sees ``req`` through a two-stage synchronizer as ``req_s`` and keeps
``req_seen``, the value of ``req_s`` in the previous cycle, which resets to 1. It acts only when ``req_s`` is
high and ``req_seen`` low, so a request that is already high when its own reset ends is never acted on, and a
falling request never acts:

==============  ==============================================================================
command         core-side action at the edge that ends the acting cycle
==============  ==============================================================================
apply           the lane's configuration registers load the shadow, ``cfg_load`` pulses, ``ack``
                rises
flag read       the result register loads the flag counter, ``ack`` rises
flag preload    the flag counter loads ``DATA`` plus that cycle's flag count, saturating, ``ack``
                rises
histogram       the access is handed to the histogram controller; ``ack`` rises when it ends
==============  ==============================================================================

``ack`` rises at the end of an action only while ``req_s`` is high, and falls at the first edge at which
``req_s`` is low, so ``ack <= req_s and (ack or action ends)``. An access that ends after its request has
fallen, as after a ring reset, raises no ``ack``. A histogram access is handed over at the edge that ends the
acting cycle, and the controller can issue it from the next cycle on. The shadow, the latched command and address, and ``DATA``
are ring-domain registers that hold still while ``req`` is high, and the core side reads them only when it
acts, two synchronizer stages after ``req`` rose.

With the ring edge at which ``req`` rises as ``R``, and ``E1``, ``E2``, ``E3`` the first three core edges after
``R``, an apply loads the configuration at ``E3``, so words presented on ``rx_`` from the cycle that starts at
``E2`` use the new set.

Histograms
~~~~~~~~~~

Each lane's histogram controller owns one ``fakeram7_256x32`` behind the wrapper ``dfe_sram``. The address is
``{level[1:0], bin[5:0]}`` and each word is a 32-bit count that saturates at ``2^32 - 1``. A sample registered
from ``hist_`` at the end of cycle ``X - 1`` is counted by a read-modify-write in four slots:

====  =======  ====================================================================
slot  cycle    action
====  =======  ====================================================================
0     X        SRAM read of the bin
1     X + 1    capture of the read data
2     X + 2    saturating increment
3     X + 3    SRAM write of the bin
====  =======  ====================================================================

Samples come at most once every four cycles, so two updates never overlap. A ring access (histogram read, clear
or preload) is issued in the first cycle, at or after the cycle in which the core side hands it over, in which no
update is in slot 0, 2 or 3. A write is done in that cycle and its ``ack`` rises at the end of it. A read's data
is captured at the end of the next cycle, and its ``ack`` rises then.

When a ring access meets an update of the same bin, the ring access is ordered first. A ring read in slot 1
returns the count before the update. A clear or preload in slot 1 replaces the captured value, so the bin ends
at the written value plus one. An update whose slot 0 follows the ring write reads the written value.

The flag counter is a 32-bit saturating counter per lane in the core domain. It adds ``stat_flags`` at the edge
at which the word is registered by the output feeder. A read returns the value before that edge's addition.

Resets
~~~~~~

Each reset port passes through a two-stage synchronizer in its own domain. The synchronizers carry no reset,
except each node's ``ack`` synchronizer, which the ring reset clears. Under the core clock limit across a ring
reset (Indus-DFE interface, section Timing at the ports), a command accepted in the first ring cycle after a
ring reset therefore never sees an ``ack`` left over from the command that the reset cut. Registers use
synchronous reset, because ASAP7 scan flops have no asynchronous reset. Valid bits, the seam state, the
sampler's phase and index, counters, handshake state and every control register are reset. Datapath registers
carry no reset and are qualified by valid. SRAM contents are not reset.

The core reset is stretched so that the ring domain always sees it. With ``s2`` the synchronizer's second
stage (1 when the port is high), the core domain's reset register ``core_reset`` and a 6-bit counter follow::

    count      <= s2 ? min(count + 1, 48) : 0
    core_reset <= !s2 || count != 48
    reset_done <= s2 && count == 48

``fec_reset_done`` is ``reset_done``, so it is the complement of ``core_reset`` in every cycle. The core domain
leaves reset about 50 core cycles (45 ns, more than four ring cycles) after the port rises, whatever the length
of the port's pulse, provided the pulse spans two core edges. The tile registers ``rst_n`` once more, so its
internal reset is one cycle later than ``core_reset``.

While ``core_reset`` is high, no ``rx_`` word is accepted, words in flight are dropped, the lane configuration
registers return to their reset values and load them into the tiles, the flag counters clear, the histogram
controllers abandon any update or access and issue no SRAM access in any cycle in which ``core_reset`` is high,
and the core side of every handshake returns to idle with ``ack`` low and ``req_seen`` high. ``fec_valid`` is
low from the cycle after ``core_reset`` rises. Until its copy of ``core_reset`` falls, the ring side ends busy
commands and fails new ones as the section Posted core-domain accesses gives. The ring keeps running.

The ring reset is the synchronizer's output, not stretched. A ``ring_rst_n`` pulse must span two ``ring_clk``
edges. While the ring reset is high, no ring frame is accepted, the frames in the nodes are dropped,
``ring_out_valid`` is low from the next ring cycle on, and every ring-side register returns to its reset
value: the shadows to the configuration reset values, ``RESULT`` to 0, the state to IDLE with ``req`` low.
``ring_out_reset_done`` is its complement. The falling request that a ring reset causes is not an apply, so the
lanes keep their last applied configuration. The core domain keeps running and finishes any access it has begun.

A transfer is accepted exactly in the cycles in which its domain's reset-done output is high.

Clocks and modes
----------------

``core_clk`` (1.1068 GHz, symbol rate / 48) is common to all lanes. ``ring_clk`` (100 MHz) is asynchronous to
it. The crossings are the two reset synchronizers, each node's ``req`` and ``ack`` synchronizers, the ring copy
of ``core_reset``, and the qualified data (shadow, latched command, address and data into the core domain, and
the core result into ``RESULT``). Under the core clock limit across a ring reset (Indus-DFE interface, section
Timing at the ports), the qualified data hold still while the synchronized handshake that qualifies them is
high.

The modes are ``func`` and ``shift`` (scan shift, both clocks at 100 MHz, ``scan_en`` high). Scan is full, with
four chains in each tile and four at the top. Top chain 3 holds the ring-domain registers, so no chain mixes
clocks. The chains of tile ``k`` are ``scan_in``/``scan_out`` bits ``4k+4`` to ``4k+7``.

Clock gating
~~~~~~~~~~~~

Inside a tile, four clock gates at the root of the tree (front, middle, back and re-estimation) drive every
datapath register. They are enabled while a valid word is in flight or arriving, a load pulse is in flight, or
the tile's reset is high. The reset is part of the enable so that it reaches the registers behind the gates. Nine
copy gates, one for each load index of the configuration wavefront, drive the configuration copies, and each is
open only in the cycles in which its copies load and in every reset cycle. The copy gates also sit at the root on
the free clock, because every copy enable implies the enable of the root gates, so a copy gate behind them would
pass the same edges through one more stage of the tree. Every gate's test enable is ``scan_en``. The valid
pipeline, the load pulses, the sampler phase, the seam state's ``follows`` bit and the reset register run on the
free clock. The top's feeder data registers are gated by their lane's valid, while the feeder valid bits stay on
the free clock. Clock gates, synchronizers and the SRAM each sit behind a wrapper (``dfe_clock_gate``,
``dfe_sync``, ``dfe_sram``).

RTL freeze
----------

The RTL was frozen at commit ``33bcb19``: both levels were routed to GDS and run through the whole sign-off on it,
and the tile's run passed. From then on, an RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

Release 1.1 changed the tile's RTL for the two largest items of the power and area split of release 1.0.1 that
the function allows to go. S6 and S7 register only the two branch distances that the gather reads, and every
configuration copy loads through a root clock gate of its own instead of a hold multiplexer on the gated clock.
The freeze is renewed at commit ``603dca1``, which holds the RTL of release 1.1. After it only one comment has
changed, on the ring node's ``ack`` synchronizer at commit ``973810f``, to name the core clock limit across a ring
reset, and no logic.

Implementation plan
-------------------

Sizes
~~~~~

The requirements estimate about 27,000 cells a tile and 16,000 at the top. The design is about 2.5 and 1.6 times
that. The planned sizes below are the synthesized counts of the release 1.1 RTL at four re-estimators, and the
locked ceilings stand as written.

==========  ==========  ==============  ===============
level       estimate    planned cells   locked ceiling
==========  ==========  ==============  ===============
dfe_tile    27,000      67,400          54,000
dfe_top     16,000      25,900          32,000
==========  ==========  ==============  ===============

The size check allows 1.5 times the locked figure, 81,000 cells in the tile. The first synthesis gave about
75,000 tile cells at six re-estimators and about 1,400 cells for each re-estimator, so ``REESTIMATORS`` is 4,
the value within 4 to 10 nearest 27,000 cells.

Cells by unit were counted by ``scripts/unit_cells.py`` on the synthesized netlists of release 1.1, giving each
logic cell to the unit of the nearest register that it feeds, or to the block or macro input that it drives. The
flops column counts the clock gates with the registers. The tile's four tie cells are not counted, so the tile
holds 67,359 cells, of which 10,153 are registers and 13 clock gates.

==================================  =======  ======  ==========================
tile unit                           cells    flops   per symbol or instance
==================================  =======  ======  ==========================
branch distances (S6)               24,148   2,063   503 a symbol
LLR (S7)                            11,721   1,559   244 a symbol
re-estimators, four                 5,301    356     1,325 each
re-estimation, rest                 4,040    1,317
resolve prefix (S2, S3)             6,446    1,608   134 a symbol
decide (S5)                         6,088    1,172   127 a symbol
slicer (S1)                         6,332    808     132 a symbol
configuration copies                1,706    792
sampler                             646      29
seam                                527      104
input registers                     336      336     7 a symbol
clock gates and other               64       22
total                               67,355   10,166
==================================  =======  ======  ==========================

The per-symbol units (twelve slicer compares, four saturated distances, two minima, two weight multiplies with
rounding shifts, and the decide muxes) come to about 1,140 cells a symbol, registers included. That is 54,700
cells for the word, about twice the estimate for the whole tile, and the main cause of the distance from it.

Synthesis wrote 12,582 inverters into the tile (12,614 at release 1.0.1). The power and area split of release
1.0.1 (*Release 1.0.1: full-load power and area of the tile and the top by unit and by kind*, sections Inverters
by place and Same-polarity probe) found that synthesis without the same-polarity rule writes the identical
netlist, so the register polarity rule does not cause them. In the routed tile of release 1.0.1, 7,319 of the
synthesized inverters sit inside logic and 4,421 at register pins, 2,972 of them at a register output.

Release 1.1 removed the 1,288 distance registers that no later stage read and the hold multiplexers of the
configuration copies (*Tile of release 1.1: cell area and power at equal function*, section RTL). The two changes
took the synthesized tile from 72,699 to 70,918 cells and from 11,441 to 10,153 registers, and synthesis at the
highest effort then mapped it in 67,359 cells and 9,309.2 um2.

==================================  =======  ======
top unit                            cells    flops
==================================  =======  ======
ring nodes, eight                   5,923    1,712
lane controllers, eight             4,110    1,200
inverters into the tiles' inputs    3,305    0
inverters into the output ports     3,134    0
output feeders                      3,096    3,088
input feeders                       2,712    2,704
histogram controllers, eight        2,533    696
logic into the SRAMs                1,011    0
reset synchronizers                 39       14
total                               25,863   9,414
==================================  =======  ======

The feeders hold 5,792 registers, 5,760 of them one for each bit in and out, and 6,439 cells drive the tiles'
inputs and the output ports from them. That is about 12,200 cells before any control logic.

Floorplan
~~~~~~~~~

The die is a wide rectangle of 840 um by 216.27 um with the eight tiles in one row, west to east. Samples
enter on the south edge, soft outputs leave on the north edge, and the ring enters on the west edge and leaves
on the east. The width adds up as eight tiles of 92 um, four macro channels of 16 um and three plain channels
of 4 um, which is 812 um, plus the core margins.

A tile is 92 um wide, which gives 48 symbol columns of about 1.9 um, symbol 0 at the west. The datapath
registers of S0 to S10 stand in their symbol's column, stacked from south to north in stage order, and the
logic is placed around them. After detailed placement at least 95% of those registers must lie within their
column. The seam's state and tables stand beside column 0, so the loop stays within a few microns and only
feed-forward paths span the tile. The configuration copies and the sampler sit in a band near the south edge,
and the re-estimators in a band below the output registers, each spanning the width.

The tile's height follows from its netlist. The outline holds the synthesized cells, every flop counted as its
scan twin (10,049.3 um2 at release 1.1), with an endcap at each row end and a tap cell every 50 um along a row,
at the starting utilization of 58%. Release 1.1 needs 711 rows of 0.27 um, so with a margin of 1.08 um at the
south and north edges the tile is 92 um by 194.13 um. The die adds a south strip of 14.04 um and a north strip
of 8.1 um to the tile row, which makes it about 216 um tall.

==================  ==================================================================================
region              contents
==================  ==================================================================================
south strip, 14 um  input feeders under each tile, ring nodes, shadow and core-side configuration,
                    histogram controllers, reset synchronizers, clock trunk
tile row            tiles 0 to 7
macro channels      between tiles 0/1, 2/3, 4/5 and 6/7, two SRAMs stacked from the tile row's south
                    edge, R0, pins facing west, about 16 um wide with a 5 um escape gap
plain channels      between tiles 1/2, 3/4 and 5/6, 4 um wide (limit 10 um), with a placement blockage
north strip, 8 um   output feeders over each tile
==================  ==================================================================================

Macro channels carry a placement blockage, because rows shorter than 14 um get no tap cells. The SRAMs stand
beside the tiles and not in the south strip: an SRAM there blocks M1 to M4 over the strip's whole height, and
every net between the controllers on its two sides then has only M6 to cross it.

Layers and power
~~~~~~~~~~~~~~~~

Tiles route on M1 to M6 and carry their supply pins on M6. The top routes on M1 to M7 and uses M7 over the
tiles. M8 and M9 carry only power. The tile grid is M1 and M2 followpins with M5 and M6 straps. The top adds M7,
M8 and M9 straps and a macro grid of M5 straps over each SRAM's M4 supply pins. The static IR-drop limit of 3%
per rail is shared out as 0.75% inside a tile and 2.25% on the top's grid, since the two drops add. The top is
fed at bump sites assumed on a 50 um array for each rail, and each SRAM is taken as 1.0 mW.

Clock tree and budgets
~~~~~~~~~~~~~~~~~~~~~~

The ``core_clk`` pin is at the centre of the south edge. A balanced H-tree on M6 in the south strip drives the
eight tile clock pins, at the centre of each tile's south edge, and from the same leaves the top's flops, which
are delayed to match the tile's internal insertion.

Inside a tile the tree starts at the clock pin. The thirteen root clock gates (the four datapath gates and the
nine copy gates of the section Clock gating) are stacked in the rows directly above the pin, so that every gated
tree starts where the free one does.

=======================================  ==========================================================
item                                     budget
=======================================  ==========================================================
insertion, ``core_clk`` port to every    595 ps: 240 ps top, 330 ps tile, 25 ps reserve
register
skew, all registers of the block         100 ps: 50 within a tile, 20 between tile pins, 20 feeder
                                         flops against the tile flops they talk to, 10 reserve
port registers                           within 30 ps of their clock's mean arrival at every corner
``rx_`` inputs                           360 ps input delay, min 0, driven by BUFx2_ASAP7_75t_R
``fec_`` outputs                         450 ps output delay, min 0, 10 fF load
ring ports                               4 ns in and out, min 0, BUFx2 driver, 5 fF load
uncertainty                              27 ps setup, 8 ps hold, 5% OCV, in both modes
=======================================  ==========================================================

Timing holds at SS (0.63 V, 100 C) with OCV for setup and hold, and at FF for hold. Port budgets count from the
mean clock arrival at the registers.

Latency
~~~~~~~

The port-to-port latency is 13 core cycles, against the limit of 16 set by the switch's cut-through budget. The
three spare cycles are kept for timing fixes that placement shows.
