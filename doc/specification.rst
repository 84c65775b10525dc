Specification
=============

Tanaro-PRE refits the precoder weights of a 32T32R massive-MIMO radio after
the energy-saving controller mutes antenna ports. For each of up to 32
subbands and both polarizations it solves a regularized least-squares
problem: the surviving ports of the 16-port polarization are fitted to the
pattern that the old weights formed over 48 directions, for four layers at
once. A re-projection is 2 x NSB solves. Each solve is a Givens QR update
of 48 direction rows, spread over eight identical QR tiles (``qr_tile``),
followed by back-substitution in the same tiles. The top level
(``pre_top``) holds the ten SRAMs, the row builder, the sequencer with the
global stall, the power rebalancer, the output stage and the AHB-Lite
register port.

The ports, registers and streams are given in the interface chapter, and
the bit-level arithmetic in the arithmetic chapter. The array chapter gives
the tile ports, the modulo schedule of a row and the beat-by-beat schedule
of back-substitution.

Operation
---------

A re-projection runs in two phases. In the load phase, LOAD commands write
the steering table and the old weights into the SRAMs over the load stream.
In the run phase, a START command solves polarization 0 for subbands 0 to
NSB-1, then polarization 1, and streams the rebalanced weights out.

One solve (polarization p, subband s) works on the steering matrix of
subband group s div 4 (48 directions by 16 ports), the old weights of
subband s (16 ports by 4 layers) and the mute mask of polarization p. For
each direction row n = 0 to 47:

1. The row builder reads the four steering words of direction n and the 16
   weight words of the subband, and forms the target row (four values) at
   one complex multiply-accumulate a cycle, 64 cycles a row.
2. At the same time it forms the masked row (muted ports zeroed, samples
   converted to the factor format).
3. The hub takes the complete row (16 elements and 4 targets) and sends it
   to the tiles on the row feed.
4. The tiles rotate the row into the augmented factor [R | Z], step k = 0
   to 15. The pivot tile of step k forms the rotation from R[k][k] and the
   row's element k, and the hub broadcasts it to every tile.

The factor starts each solve at the regularization diagonal times the
identity, with Z zero. After row 47 the tiles solve R Wn = Z by
back-substitution, and the hub collects the new weights, one 128-bit word
(four layers) a port. The write-back unit writes each word over the old one
and the rebalancer adds its power to the port's total.

The row builder works one row ahead of the array, so row 0 of the next
solve is formed during back-substitution. Consecutive solves use different
weight SRAMs, so write-back never meets the next solve's reads.

After the last solve of polarization 0, the rebalancer forms a scale for
each of its 16 ports. Polarization 0's weights then leave, scaled, during
polarization 1's solves at one word every 32 cycles. After the last solve of
polarization 1 its scales are formed and its weights leave at up to one word
a cycle. The run ends when the last word is accepted. From release 1.3 the
rebalancer also keeps one flag for each port whose total exceeded its
headroom, shifted in as each scale is formed and behind a clock gate of its
own, and the register port captures the 32 flags into ``SCALED`` with the
cycle counters when DONE is set (Interface chapter, section Register map).

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Module
     - Job
   * - top
     - register port
     - ``pre_regs``
     - AHB-Lite slave, register file and interrupt on ``hclk``
   * - top
     - clock crossing
     - ``pre_cdc``
     - command request and acknowledge, configuration capture, status back
   * - top
     - load writer
     - ``pre_load``
     - load stream to SRAM writes
   * - top
     - sequencer and stall
     - ``pre_seq``
     - solve and row schedule, the stall registers, cycle counters
   * - top
     - row builder
     - ``pre_rowbuild``
     - steering and weight reads, target row, masked row
   * - top
     - hub
     - ``pre_hub``
     - row feed, broadcast register, result collection
   * - top
     - write-back
     - ``pre_wb``
     - new weights into the weight SRAMs
   * - top
     - power rebalancer
     - ``pre_power``
     - 32 power totals, per-port scale, output scaling
   * - top
     - output stage
     - ``pre_out``
     - output reads, FIFO of 8 words, output register, stall request
   * - top
     - SRAM wrapper
     - ``pre_sram``
     - one ``fakeram_256x128``, read capture, collision assertion
   * - tile
     - factor store
     - ``qr_store``
     - 25 complex entries with read and write ports
   * - tile
     - boundary unit
     - ``qr_boundary``
     - rotation (c, s) and new diagonal from a reciprocal square root
   * - tile
     - rotation unit
     - ``qr_rotator``
     - ``ROT_NMUL`` multipliers, element rotation and back-substitution
   * - tile
     - control
     - ``qr_control``
     - modulo schedule, back-substitution sequence, stall, clock gates

Clock gates, synchronizers and SRAMs sit behind the wrappers
``cg_clock_gate``, ``sync_bit`` and ``pre_sram``.

Tiles and columns
-----------------

Tile t owns factor columns t and 15-t (17 entries) and half of one target
column: rows 0 to 7 of column t for t < 4, and rows 8 to 15 of column t-4
for t >= 4 (8 entries). Every tile stores 25 entries and does 23 element
rotations a row. The running target value of layer l passes from tile l to
tile l+4 once a row, after step 7. Each tile is the pivot twice a row, for
steps t and 15-t.

Networks between the top and the tiles
--------------------------------------

Every tile port is a flop output or feeds a flop directly.

Row feed (``rf_*``)
   One 36-bit element and its tag a cycle from the hub to all tiles. Each
   tile keeps the elements that it owns. During back-substitution the hub
   drives it as a second broadcast path.

Broadcast (``bc_*``)
   The pivot tile's output register (``po_*``) goes to the hub, which
   registers it once and returns it to every tile's input register. The
   latency from output register to input registers is fixed and equal for
   all eight tiles, and the pivot sees its own rotation in the same cycle as
   the others. A beat carries a rotation and its step and row tags; during
   back-substitution it carries factor entries and new weights.

Results
   New weights leave the owning tile on ``po_*`` and the hub collects them.

Stall
   The sequencer's stall register drives ``stall_in`` of every tile, where
   it is registered. That register feeds every enable in the tile in the
   next cycle. The top's units use a second register in the sequencer, fed
   from the same stall register, so every unit freezes at the same edge.

Global stall
------------

The stall is raised when the output FIFO holds ``STALL_HIGH`` = 5 words or
more, and falls when it holds fewer. From the FIFO count to the first frozen
edge takes three edges (FIFO count, stall register, matched registers), in
which at most two more words can be pushed, so the FIFO never overflows.

A frozen edge is one at which the matched stall register is high. At a
frozen edge every register of a gated unit keeps its value, and no SRAM is
enabled. These run on the ungated clock and never freeze: the output FIFO
and output register, the stall registers, the SRAM read capture, the cycle
counters, the clock crossing and the reset registers.

Only polarization 0's output can raise the stall during solves. At one word
every 32 cycles the FIFO absorbs a refusal of up to about 160 cycles; a
longer one freezes the whole engine until the FIFO drains below the mark.

SRAM reads under the stall
--------------------------

An SRAM read is issued only at an unfrozen edge, and its data is valid for
one cycle after that edge. The read capture works as follows:

* If the next edge is unfrozen, the data goes into the holding register,
  which the readers see.
* If the next edge is frozen, the data goes into a skid register and the
  holding register keeps its value, since the frozen reader still needs it.
  At the first unfrozen edge the holding register loads the skid register.

The readers therefore see the same sequence of words as in an unstalled run.
A read issued at the last unfrozen edge before a freeze is never lost, and a
holding register is never overwritten while its reader is frozen.

Clocks and resets
-----------------

``clk`` clocks everything but the register port, which runs on ``hclk``.
Every register bank sits behind a clock gate whose enable is the unit's
enable and not the stall, or the reset, so a synchronous reset reaches every
bank. The clock gates' test enable is ``scan_en``.

Both resets are synchronous. Each crosses to the other domain as a
registered "in reset" flag through a two-flop synchronizer. The minimum
reset length of 16 cycles covers the stall registers (2), the reset
registers (2) and a round trip of the crossing (about 12 ``clk`` cycles for
the ``hclk`` side to see the core reset and drop its request).

Command crossing
----------------

A command crosses from ``hclk`` to ``clk`` on a four-phase handshake.

1. The register port accepts a command, sets BUSY and raises ``req``.
2. The core sees ``req`` through a synchronizer. On its rising edge it
   captures the configuration registers, which cannot change while BUSY is
   high, and starts the run or the load.
3. When the command completes, the core raises ``ack``.
4. The register port sees ``ack``, drops ``req``, and sets DONE.
5. The core sees ``req`` low and drops ``ack``. The register port clears
   BUSY when it sees ``ack`` low.

The core also sends its "busy" and "in reset" levels to ``hclk``, and the
register port keeps BUSY high while either is seen. After a core reset the
core acts on ``req`` only once it has seen it low, so a request raised before
the reset never starts a command. A reset of ``hclk`` alone clears ``req``
and BUSY on its side, and BUSY stays high while the core is still busy.

Memories
--------

All ten SRAMs are ``fakeram_256x128`` (one read-write port, 256 words of
128 bits). Each sits in a ``pre_sram`` wrapper. ``ce_in`` is low at every
frozen edge. An assertion in each wrapper fails when two units request the
same SRAM in one cycle. Simulation uses the project's own model of the macro
(a write replaces the word, and a read while disabled gives X), because the
platform's model ORs write data into the array.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Content
   * - S0 to S5
     - steering table, 8 groups of 48 directions by 16 ports
   * - W0, W1
     - polarization 0 weights, even subbands in W0 and odd in W1
   * - W2, W3
     - polarization 1 weights, as W0 and W1

The word layout is given in the interface chapter.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
     - Basis
   * - row interval
     - 64
     - 16 ports x 4 layers at one multiply-accumulate a cycle
   * - step latency
     - 17
     - broadcast 4, rotation of the next pivot element 4, boundary unit 9
   * - back-substitution
     - 150
     - 152 items on two paths, and the chain of 16 multiply-subtract and
       reciprocal steps
   * - solve interval
     - 3,446
     - 47 x 64 + 16 x 17 + 150 + 16
   * - start and end
     - 100
     - first target row 64, scales of polarization 1, output pipeline
   * - full re-projection
     - 222,700
     - 64 x 3,446 + 2,048 output words of polarization 1 + 100

The targets are 64, 3,500 and 230,000 cycles. Each cycle of step latency
costs 16 cycles a solve, so the solve target is missed at a step latency
of 21. The built array measures a step latency of 17, back-substitution
in 158 cycles and a solve interval of 3,426 cycles at the top (array
chapter and runs record).

``ROT_NMUL`` is 5, the only value at which these targets hold. At 3 an
element rotation takes 4 cycles, a row 128 and a solve about 6,600.

Unit boundaries at the top
--------------------------

The units of the top meet at these ports. Every unit also takes ``clk``,
``rst_n`` and ``scan_en``; gated units take ``frozen``, the sequencer's
matched stall register. SRAMs are numbered 0 to 5 for S0 to S5 and 6 to 9
for W0 to W3. Configuration values from the crossing are stable for a whole
command.

.. list-table:: ``pre_cdc``, core side
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``cmd_run``, ``cmd_load``
     - out
     - 1
     - one-cycle pulse when a START or LOAD has been captured
   * - ``cfg_nsb``
     - out
     - 6
     - captured NSB
   * - ``cfg_mute``
     - out
     - 32
     - captured MUTE
   * - ``cfg_reg_diag``
     - out
     - 17
     - captured REG_DIAG
   * - ``cfg_load_table``, ``cfg_load_start``, ``cfg_load_count``
     - out
     - 1, 11, 12
     - captured load command
   * - ``cfg_headroom``
     - out
     - 1024
     - HEADROOM p in bits 32p+31 to 32p
   * - ``run_active``, ``run_done``
     - in
     - 1
     - from ``pre_seq``: level during a run, pulse when its last word is accepted
   * - ``load_active``, ``load_done``
     - in
     - 1
     - from ``pre_load``: likewise for a load
   * - ``cnt_row``, ``cnt_solve``, ``cnt_reproj``
     - in
     - 16, 16, 20
     - from ``pre_seq``, written when a run ends

``pre_cdc`` also gives ``fabric_reset``, the ``hclk`` reset as seen in
``clk``, which pauses a load. Its ``hclk`` side meets ``pre_regs`` only.
``pre_load`` has the
ports ``cmd_load``, ``cfg_load_table``, ``cfg_load_start``,
``cfg_load_count``, ``ld_valid``, ``ld_data``, ``ld_ready``,
``load_active``, ``load_done``, ``frozen``, ``fabric_reset`` and one SRAM
write request (``wr_valid``,
``wr_sram[3:0]``, ``wr_addr[7:0]``, ``wr_data[127:0]``).

Every SRAM requester presents at most one request a cycle (``req_valid``,
``req_we``, ``req_sram[3:0]``, ``req_addr[7:0]``, ``req_wdata[127:0]``) and
none while frozen. ``pre_top`` combines the requests for each SRAM, and the
wrapper's assertion fails if two name the same SRAM in one cycle.
