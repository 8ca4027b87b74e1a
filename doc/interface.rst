Indus-DFE interface
===================

This page defines what is seen at the ports and the registers of ``dfe_top`` and of the lane tile ``dfe_tile``.
It is complete enough to verify the block from, together with the arithmetic in the specification (Indus-DFE
specification, section Function). Times are in core cycles unless a ring cycle is named.

Ports of dfe_top
----------------

Lane ``k`` is 0 to 7, symbol ``n`` is 0 to 47, and symbol 0 is the earliest of a word.

=======================  =========  =====  ==========  ==================================================
port                     direction  width  clock       meaning
=======================  =========  =====  ==========  ==================================================
``core_clk``             in         1                  core clock, 1.1068 GHz
``core_rst_n``           in         1      async       core-domain reset, active low
``ring_clk``             in         1                  ring clock, 100 MHz, asynchronous to ``core_clk``
``ring_rst_n``           in         1      async       ring-domain reset, active low
``rx_valid``             in         8      core_clk    bit ``k`` qualifies lane ``k``'s word
``rx_data``              in         2688   core_clk    lane ``k`` sample ``n`` at ``[(48k+n)*7 +: 7]``, two's complement
``fec_valid``            out        8      core_clk    bit ``k`` qualifies lane ``k``'s soft output word
``fec_data``             out        3072   core_clk    lane ``k`` symbol ``n`` at ``[(48k+n)*8 +: 8]``
``fec_reset_done``       out        1      core_clk    high in every cycle in which an ``rx_`` word is accepted
``ring_in_valid``        in         1      ring_clk    qualifies ``ring_in_data``
``ring_in_data``         in         48     ring_clk    ring frame
``ring_out_valid``       out        1      ring_clk    qualifies ``ring_out_data``
``ring_out_data``        out        48     ring_clk    ring frame, after the eight nodes
``ring_out_reset_done``  out        1      ring_clk    high in every ring cycle in which a ring frame is accepted
``scan_en``              in         1      shift       scan shift enable
``scan_in``              in         36     shift       chain inputs: 0 to 3 the top's, ``4k+4`` to ``4k+7`` tile ``k``'s
``scan_out``             out        36     shift       chain outputs, numbered as ``scan_in``
=======================  =========  =====  ==========  ==================================================

The output byte of a symbol holds ``{llr_msb[2:0], llr_lsb[2:0], hard_msb, hard_lsb}`` from bit 7 down to bit 0.

Ports of dfe_tile
-----------------

=================  =========  =====  ==================================================================
port               direction  width  meaning
=================  =========  =====  ==================================================================
``core_clk``       in         1      core clock
``rst_n``          in         1      synchronous core reset from the top, active low
``in_valid``       in         1      word valid, from the input feeder
``in_data``        in         336    sample ``n`` at ``[n*7 +: 7]``
``out_valid``      out        1      soft output word valid
``out_data``       out        384    symbol ``n`` at ``[n*8 +: 8]``, same byte layout as ``fec_data``
``cfg_load``       in         1      load pulse: the word of this cycle and every later word use the ``cfg_`` fields
``cfg_tap``        in         6      tap ``h``, signed
``cfg_thresh``     in         21     ``t_j`` at ``[7j +: 7]``, signed, j = 0 to 2
``cfg_target``     in         28     ``v_j`` at ``[7j +: 7]``, signed, j = 0 to 3
``cfg_shift``      in         12     ``s_j`` at ``[3j +: 3]``, unsigned, j = 0 to 3
``cfg_theta``      in         5      low-margin threshold, unsigned
``cfg_errshift``   in         3      error-bin shift, unsigned
``hist_valid``     out        1      histogram sample valid
``hist_addr``      out        8      ``{level[1:0], bin[5:0]}``
``stat_valid``     out        1      high with ``out_valid``
``stat_flags``     out        6      number of flagged symbols in the word on ``out_data``
``scan_en``        in         1      scan shift enable
``scan_in``        in         4      the tile's four chains
``scan_out``       out        4      the tile's four chains
=================  =========  =====  ==================================================================

Every tile output is driven by a register. In the RTL ``scan_out`` is tied low; the chains are stitched after
placement.

A word presented on ``in_`` in cycle ``c`` leaves on ``out_`` in cycle ``c + 11``, with its flag count on
``stat_flags``. A word uses exactly one configuration set, the ``cfg_`` fields of the last cycle, at or before
its own, in which ``cfg_load`` or the registered reset was high. Several loads may follow in consecutive cycles,
and each word takes the set of its own cycle. In every other cycle the ``cfg_`` ports may change freely, and no
word sees them.

``rst_n`` low in cycle ``c`` resets the tile in cycle ``c + 1`` (the registered reset), however short the pulse.
Every word presented up to the last low cycle ``d`` that has not yet left is dropped, as is the word of cycle
``d + 1``. The first word accepted is the one of cycle ``d + 2``, and it starts a new sequence: it has no
predecessor for the seam pick. ``out_valid``, ``stat_valid`` and ``hist_valid`` are low from cycle ``c + 2``
until that word or a later one leaves. Every configuration copy loads the ``cfg_`` ports in each cycle of the
registered reset, so after the reset the tile holds the set on the ports in cycle ``d + 1``. The top holds its
reset values there.

Timing at the ports
-------------------

A word presented on ``rx_`` in cycle ``c`` (sampled at the edge that ends it) leaves on ``fec_`` in cycle
``c + 13``, for every lane and with any pattern of ``rx_valid``. ``fec_data`` of a lane holds its last word
while ``fec_valid`` is low. ``fec_valid`` is low from the cycle after ``fec_reset_done`` falls until the
thirteenth cycle after it rises, when the first accepted word can appear. A ring frame presented in ring cycle ``r`` leaves on ``ring_out`` in ring cycle
``r + 8``.

``core_clk`` may run slower than 1.1068 GHz. Every figure in core cycles stays as stated, and a command takes
as many ring cycles as its handshake needs (see Command handshake).

From the fall of ``ring_rst_n`` until three ring cycles after it rises, ``core_clk`` must run at 400 MHz or
faster (period at most 2.5 ns), or the core domain must be in reset. The limit keeps three core periods and the
two crossings of the handshake, each bounded to 903.5 ps, within one ring period of 10 ns. That sum reaches
10 ns at a period of 2.73 ns, and the limit is rounded down from it for margin. The core side therefore drops
the acknowledge of a command that the ring reset cut before the node samples it again, and it reads the shadow,
the latched command and address, and ``DATA`` before the ring reset clears them.

Ring frame
----------

=========  ======  ================================================================
bits       field   meaning
=========  ======  ================================================================
47:46      op      0 read, 1 write, 2 and 3 passed unchanged
45:42      node    lane 0 to 7; 8 to 15 match no node
41:32      addr    register address in the node
31:0       data    write data; a read returns the register's value here
=========  ======  ================================================================

Node registers
--------------

Every node has the registers below. Fields are at the low bits of ``data``; other bits read as 0 and are
ignored on write. The shadow registers hold the configuration that an apply loads into the lane. Their reset
values are also the reset values of the lane's core-side configuration.

=======  ============  ======  ===========  ===========================================================
address  name          access  reset        fields
=======  ============  ======  ===========  ===========================================================
0x000    ``TAP``       RW      6            ``[5:0]`` tap ``h``, signed
0x001    ``THRESH0``   RW      -32 (0x60)   ``[6:0]`` threshold ``t0``, signed
0x002    ``THRESH1``   RW      0            ``[6:0]`` threshold ``t1``, signed
0x003    ``THRESH2``   RW      32 (0x20)    ``[6:0]`` threshold ``t2``, signed
0x004    ``TARGET0``   RW      -48 (0x50)   ``[6:0]`` level target ``v0``, signed
0x005    ``TARGET1``   RW      -16 (0x70)   ``[6:0]`` level target ``v1``, signed
0x006    ``TARGET2``   RW      16 (0x10)    ``[6:0]`` level target ``v2``, signed
0x007    ``TARGET3``   RW      48 (0x30)    ``[6:0]`` level target ``v3``, signed
0x008    ``SHIFT``     RW      0x924        ``[3j+2:3j]`` right shift ``s_j`` for level ``j``
0x009    ``THETA``     RW      6            ``[4:0]`` low-margin threshold
0x00A    ``ERRSHIFT``  RW      1            ``[2:0]`` error-bin shift
0x010    ``CMD``       W       (reads 0)    ``[2:0]`` command, ``[15:8]`` histogram address
0x011    ``DATA``      RW      0            ``[31:0]`` preload value
0x012    ``RESULT``    R       0            ``[31:0]`` data of the last completed read command
0x013    ``STATUS``    R, W    0            see below; any write clears the refusal count
=======  ============  ======  ===========  ===========================================================

=====  ===============  ============================================================================
bits   STATUS field     meaning
=====  ===============  ============================================================================
0      busy             a command is in its handshake (REQUEST or RETURN)
1      done             the last command has ended
2      error            the last command ended because the core domain was in reset
3      core_reset       the node's synchronized copy of the core reset
15:8   refused          writes refused while busy, saturating at 255
=====  ===============  ============================================================================

=====  ==================  =================================================================
code   command             effect in the core domain
=====  ==================  =================================================================
0, 7   none                the write is accepted and ignored: no request, status unchanged.
                           While a command is busy the write is refused and counted like
                           any ``CMD`` write.
1      apply               lane configuration loads the shadow
2      histogram read      ``RESULT`` gets the bin at ``CMD[15:8]``
3      histogram clear     the bin at ``CMD[15:8]`` is set to 0
4      histogram preload   the bin at ``CMD[15:8]`` is set to ``DATA``
5      flag read           ``RESULT`` gets the flag counter
6      flag preload        the flag counter is set to ``DATA``
=====  ==================  =================================================================

Command handshake
-----------------

A node that takes a ``CMD`` write raises its request at that ring edge and shows ``busy``. The request reaches
the core side through a two-stage synchronizer, and the core side acts on it in the cycle after it arrives. The
core side raises its acknowledge at the edge at which it has finished: for an apply, a flag read or a flag
preload, the edge at which it acts; for a histogram clear or preload, the edge at which the SRAM is written; for
a histogram read, the edge at which the bin's count is in the core copy of ``RESULT``, one cycle after the SRAM
read. The node sees the acknowledge through its own two-stage synchronizer, copies the result of a read command,
and drops its request. The acknowledge falls when the dropped request reaches the core side, and the command ends
(``busy`` low, ``done`` high) at the ring edge at which the node sees it fall. A histogram access waits at most
three core cycles for the histogram updates, so at 1.1068 GHz every acknowledge rises within the ring cycle of
its request.

Requests that meet
------------------

=================================================  =========================================================
requests                                           outcome
=================================================  =========================================================
shadow, ``DATA`` or ``CMD`` write while busy       refused, counted in ``STATUS.refused``; nothing changes
second command while one is busy                   refused and counted, the first one completes unchanged
``CMD`` codes 1 to 6 while the core is in reset    done and error at once, no request
core reset while a command is busy                 in REQUEST the command ends with done and error, in
                                                   RETURN with done. A histogram write already issued
                                                   stays done.
ring reset while a command is busy                 the ring side returns to reset; the core side finishes
                                                   its access and drops ``ack``; an apply that has not yet
                                                   acted never acts
ring read and update on one bin, same slot 1       the read returns the count before the update
ring clear or preload and update on one bin        the bin ends at the written value plus one (saturating)
ring write, then an update of that bin             the update counts from the written value
flag preload and a word's flags in one cycle       the counter loads ``DATA`` plus the word's flags
flag read and a word's flags in one cycle          the read returns the count before the addition
seam pick and re-estimation                        never meet: symbols 0 and 47 are in no fixed pair
re-estimators beyond the first ``REESTIMATORS``    the pairs pass unchanged and their low-margin members
candidates                                         are flagged
apply against words in flight                      each word uses exactly one configuration set: the one
                                                   in place when it was presented (specification,
                                                   section Configuration wavefront)
=================================================  =========================================================
