Interface
=========

The engine (module ``pre_top``) has two clocks, a weight-load stream and a
weight output stream on the core clock ``clk``, and an AHB-Lite register
port on the fabric clock ``hclk``. The two clocks are asynchronous. All
inputs are sampled and all outputs driven on the rising edge of their clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - core reset, active low, synchronous
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 500 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low, synchronous
   * - ``ld_valid``
     - in
     - 1
     - clk
     - load beat valid
   * - ``ld_ready``
     - out
     - 1
     - clk
     - load beat accepted when high with ``ld_valid``
   * - ``ld_data``
     - in
     - 128
     - clk
     - one SRAM word
   * - ``wo_valid``
     - out
     - 1
     - clk
     - output word valid
   * - ``wo_ready``
     - in
     - 1
     - clk
     - output word accepted when high with ``wo_valid``
   * - ``wo_data``
     - out
     - 32
     - clk
     - one weight, imaginary part in [31:16], real part in [15:0]
   * - ``wo_last``
     - out
     - 1
     - clk
     - the last word of a re-projection
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - byte address within the engine's 4 KB window
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - transfer size; only 32-bit transfers are accepted
   * - ``ahb_hburst``
     - in
     - 3
     - hclk
     - burst type, not used
   * - ``ahb_hprot``
     - in
     - 4
     - hclk
     - protection, not used
   * - ``ahb_hmastlock``
     - in
     - 1
     - hclk
     - locked transfer, not used
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - the previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - this slave's transfer has ended
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - error response
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; also the clock gates' test enable
   * - ``scan_in``
     - in
     - 240
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 240
     -
     - scan chain outputs

Scan chains 24t to 24t+23 run inside tile t (t = 0 to 7), chains 192 to 231
are the top's ``clk`` chains and chains 232 to 239 its ``hclk`` chains. In
functional mode ``scan_en`` is low and ``scan_in`` is ignored.

Register map
------------

Registers are 32 bits wide and word aligned. Every transfer of 32 bits to a
listed address completes with no wait state and an OKAY response. A transfer
of another size, or to an address that is not listed or not word aligned,
gets a two-cycle ERROR response and has no effect. IDLE and BUSY transfers
are ignored. Unused bits read as zero and are ignored on write, writes to
read-only registers are ignored, and ``COMMAND`` reads as zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x50524532
     - identifies the engine, bits 7:0 the revision
   * - 0x004
     - ``COMMAND``
     - WO
     - 1:0
     -
     - bit 0 START, bit 1 LOAD; other values do nothing
   * - 0x008
     - ``STATUS``
     - RO
     - 5:0
     - see below
     - bit 0 BUSY, bit 1 RUN, bit 2 LOAD, bit 3 REFUSED, bit 4 CORE_RESET, bit 5 DONE
   * - 0x00C
     - ``NSB``
     - RW
     - 5:0
     - 32
     - subbands per polarization, legal 1 to 32
   * - 0x010
     - ``MUTE``
     - RW
     - 31:0
     - 0
     - bit 16p + q mutes port q of polarization p
   * - 0x014
     - ``REG_DIAG``
     - RW
     - 16:0
     - 0x02000
     - regularization diagonal, Q5.13 (reset value 1.0)
   * - 0x018
     - ``LOAD_TABLE``
     - RW
     - 0
     - 0
     - 0 steering table, 1 weight table
   * - 0x01C
     - ``LOAD_START``
     - RW
     - 10:0
     - 0
     - first word of a load
   * - 0x020
     - ``LOAD_COUNT``
     - RW
     - 11:0
     - 0
     - number of words of a load
   * - 0x024
     - ``IRQ_STATUS``
     - RW1C
     - 2:0
     - 0
     - bit 0 DONE (a command completed), bit 1 REFUSED (a command or write
       was refused), bit 2 SCALED (a run completed with ``SCALED`` not zero;
       release 1.5 on)
   * - 0x028
     - ``IRQ_ENABLE``
     - RW
     - 2:0
     - 0
     - ``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - 0x02C
     - ``ROW_CYCLES``
     - RO
     - 15:0
     - 0
     - longest interval between two rows of one solve in the last run
   * - 0x030
     - ``SOLVE_CYCLES``
     - RO
     - 15:0
     - 0
     - longest solve of the last run
   * - 0x034
     - ``REPROJ_CYCLES``
     - RO
     - 19:0
     - 0
     - cycles of ``clk`` from the core's start of the last run, at most eight
       ``clk`` cycles after START is accepted, to its last output word
   * - 0x038
     - ``SCALED``
     - RO
     - 31:0
     - 0
     - bit 16p + q is set when the last run scaled port q of polarization p
       (release 1.3 on)
   * - 0x100 + 4p
     - ``HEADROOM0`` to ``HEADROOM31``
     - RW
     - 31:0
     - 0xFFFFFFFF
     - PA headroom of port p mod 16 of polarization p div 16, Q8.24

``ID`` reads 0x505245 in bits 31:8 and the revision in bits 7:0. The
revision is 2 (0x32, ASCII "2") from release 1.5 on, and was 1 (0x31) in
release 1.4. Each revision bit is
driven by one of a pair of tie cells that stand side by side in the register
port (``u_regs.g_revision[N].u_bit``, a TIEHI ``u_high`` and a TIELO
``u_low``). The bit's net joins the cell that gives its value, and the
other cell's output is left open. A later revision is set by a change of
metal and vias alone, which moves the nets of the bits that change to the
other cell of their pair. The revision is not a register, so it does not
change in reset.

``ROW_CYCLES``, ``SOLVE_CYCLES`` and ``REPROJ_CYCLES`` count ``clk`` cycles.
They are written in the cycle in which a run's DONE is set, so a run that
ends without DONE leaves them unchanged. They keep their value through a
reset of ``hclk`` alone and clear on a reset of ``clk``. A solve's cycles
run from its first row entering the tiles to the next solve's first row,
and for the last solve of a run to the end of its write-back. Cycles in which the engine is
stalled count too. Each counter stops at its largest value.

``SCALED`` holds one bit for each port, bit 16p + q for port q of
polarization p. The bit is set when the port's power total exceeded its
headroom, ``P > Hs`` in the arithmetic chapter (section Power totals and
scale), so that its output weights were multiplied by the scale ``g``. The
bit shows that comparison, so it is also set where ``g`` rounds to 32768,
and for a zero ``HEADROOM`` with a total above zero. A port whose total is
at most ``Hs`` reads 0, and so does every muted port.

``SCALED`` follows the cycle counters' rules. It is written in the same
``hclk`` cycle as they are, keeps its value through a reset of ``hclk``
alone and clears on a reset of ``clk``. The core clears its own copy of the
32 bits when a run starts and on a reset of ``clk``, and holds it from the
end of the run until the next one starts. A LOAD's DONE writes the counters
and ``SCALED`` again with the core's copies, which are those of the last
run, so they do not change. The one exception is a run that ended without
DONE because of a reset of ``hclk`` alone: the next DONE, of a LOAD, writes
that run's figures.

The counters and ``SCALED`` change at the same ``hclk`` edge at which DONE
is set. A read whose data phase ends at that edge returns DONE clear and the
old values, and every later read returns DONE set and the new values until
the next command or reset, so a read that returns DONE set never returns an
earlier run's ``SCALED``. After a reset of ``clk`` the counters and
``SCALED`` clear at the ``hclk`` edge that follows the first cycle in which
STATUS shows CORE_RESET, so every read that ends after that edge returns
zero.

STATUS
^^^^^^

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - BUSY
     - a command is in progress, or the core is in reset, or the core has
       not yet seen the end of the last command; commands and configuration
       writes are refused
   * - 1
     - RUN
     - the core is running a re-projection
   * - 2
     - LOAD
     - the core is taking a load
   * - 3
     - REFUSED
     - the last command or configuration write was refused; cleared by the
       next accepted one
   * - 4
     - CORE_RESET
     - ``rst_n`` is asserted, or was within the last four ``hclk`` cycles;
       shown in reads that end three or more ``hclk`` cycles after the first
       ``clk`` edge at which ``rst_n`` is low
   * - 5
     - DONE
     - the last command completed; cleared by the next accepted one

BUSY is set in the cycle in which a command is accepted, so a STATUS read
right after a START or LOAD write returns BUSY. BUSY falls within six
``hclk`` cycles of DONE. RUN and LOAD show only with BUSY. They show
within seven ``hclk`` cycles of the command's acceptance, and clear within
four ``hclk`` cycles of the core's end, which is the acceptance of the last
output word or the third ``clk`` cycle after the last load beat.

Commands
--------

A write of ``COMMAND`` with bit 0 set is START, with bit 1 set is LOAD.
With both bits set the write is refused. A command is accepted only when
BUSY is low, and START only when ``NSB`` is 1 to 32. LOAD is accepted only
when ``LOAD_COUNT`` is at least 1 and ``LOAD_START + LOAD_COUNT`` is at most
the table's size (1,536 words for steering, 1,024 for weights). A refused
command sets REFUSED in STATUS and in ``IRQ_STATUS`` and changes nothing
else.

A write of ``NSB``, ``MUTE``, ``REG_DIAG``, ``LOAD_TABLE``, ``LOAD_START``,
``LOAD_COUNT`` or a ``HEADROOM`` register while BUSY is high is refused in
the same way: the register keeps its value. ``IRQ_STATUS`` and
``IRQ_ENABLE`` can be written at any time. A write is refused exactly when
a STATUS read ending at the same edge would return BUSY.

An accepted command is passed to the core by a four-phase handshake. The
core captures the configuration registers into its own registers when it
sees the request, then raises ``ld_ready`` (LOAD) or starts the solves
(START). When the command completes, the core acknowledges, BUSY falls and
DONE is set in STATUS and ``IRQ_STATUS``. A LOAD completes when its last
word has been written; a START when the last output word has been accepted.
DONE is set within six ``hclk`` cycles after the last output word is
accepted or the last load beat is taken.

Interrupts
----------

Each bit of ``IRQ_STATUS`` is set by its event at an ``hclk`` edge and
cleared by writing 1 to it. Writing 0 leaves a bit as it is. ``irq`` is a
register. It changes at the same edge as ``IRQ_STATUS`` and ``IRQ_ENABLE``,
so it is high from the edge at which a bit is set in both until the edge at
which the bit or its enable is cleared.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set at the ``hclk`` edge at which
   * - 0
     - DONE
     - DONE is set in STATUS, by a START or a LOAD
   * - 1
     - REFUSED
     - a command or a configuration write is refused
   * - 2
     - SCALED
     - DONE is set by a START and the ``SCALED`` value written at that edge
       is not zero (release 1.5 on)

SCALED is set together with DONE, so a read of ``IRQ_STATUS`` that returns
DONE set by a run also returns SCALED as that run left it. A LOAD's DONE
never sets SCALED, even where it writes the ``SCALED`` value of a run that
ended without DONE after a reset of ``hclk`` alone. A run that ends without
DONE sets neither bit. A reset of ``hclk`` clears ``IRQ_STATUS``,
``IRQ_ENABLE`` and ``irq``. A reset of ``clk`` alone leaves them as they
are.

Weight-load stream
------------------

``ld_ready`` is high only while a LOAD is in progress and not all of its
words have been taken. It is low in either reset, during a run, and after
the last word. In a reset of ``hclk`` it is low from four ``clk`` cycles
after the first edge at which ``hresetn`` is low until at most four ``clk``
cycles after the first edge at which it is high again. ``ld_valid`` may
fall before its beat is taken. Each beat with ``ld_valid`` and ``ld_ready``
high writes ``ld_data`` to the next word, starting at ``LOAD_START``:

.. list-table::
   :header-rows: 1

   * - Table
     - Word index f
     - SRAM
     - Content of one word
   * - steering (0)
     - 0 to 1,535
     - S(f div 256), address f mod 256
     - samples of ports 4q to 4q+3 of direction n of subband group g,
       where f = 192g + 4n + q
   * - weights (1)
     - 0 to 1,023
     - W(f div 256), address f mod 256
     - layers 0 to 3 of one port, where W(2p + s mod 2) word
       16(s div 2) + port holds subband s of polarization p

Within a 128-bit word, element i (port 4q + i, or layer i) lies in bits
32i+31 to 32i, with the imaginary part in the upper 16 bits. Subband s
uses steering group s div 4. The steering table is shared by both
polarizations.

Weight output stream
--------------------

A run with NSB = N sends 128N words: for polarization 0 then 1, for
subband 0 to N-1, for port 0 to 15, for layer 0 to 3, the scaled new
weight (see the arithmetic chapter). ``wo_last`` is high with the last
word. ``wo_valid`` stays high and ``wo_data`` and ``wo_last`` stay
unchanged until the word is accepted. ``wo_ready`` may be held low for any
time; the engine then stalls, and the results are the same as without
back-pressure.

Polarization 0's words are sent during polarization 1's solves at one word
every 32 cycles; polarization 1's words follow its last solve at up to one
word a cycle.

Resets
------

Each reset is synchronous to its own clock and must be held low for at
least 16 cycles of that clock with the clock running. Both may be asserted
together or alone, at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - aborts a run or load; ``ld_ready`` and ``wo_valid`` are low from the
       first edge of the reset on and until a new command; SRAM contents are
       kept (a load or write-back in progress leaves a part written);
       the cycle counters and ``SCALED`` read zero from the cycle after
       CORE_RESET first shows;
       STATUS shows CORE_RESET and BUSY until at most four ``hclk`` cycles
       after the reset, and a command written while they show is refused; a
       command in flight ends without DONE, and is never started again
   * - ``hresetn`` alone
     - returns the registers to their reset values and clears IRQ_STATUS,
       except the cycle counters and ``SCALED``, which keep their values;
       a run in progress continues to its end, and a load in progress pauses
       while ``ld_ready`` is low and then continues to its end; STATUS shows
       BUSY until the core has finished it, and the command ends without
       DONE; no command is started by the reset
   * - both
     - the engine is idle after both resets end

No port accepts a transfer while the logic behind it is in reset: during
``rst_n`` ``ld_ready`` is low and ``wo_valid`` is low; from the first
``hclk`` edge at which ``hresetn`` is sampled low, ``ahb_hreadyout`` is high,
``ahb_hresp`` low and ``irq`` low, and transfers are ignored.
A write whose data phase ends at an edge where ``hresetn`` is low has no
effect. A transfer whose address phase is sampled at the first edge after
``hresetn`` rises is taken normally.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - START or LOAD while BUSY
     - refused, REFUSED set
   * - configuration write while BUSY
     - refused, register unchanged
   * - START and LOAD in one write
     - refused
   * - a load and the solves on one steering SRAM
     - cannot meet, since a LOAD is refused during a run
   * - write-back and the next solve's weight reads
     - cannot meet: consecutive solves use different weight SRAMs
   * - output reads of W0 and W1 and the solves of polarization 1
     - cannot meet: the solves use W2 and W3
   * - a write of ``IRQ_STATUS`` and a new interrupt in the same cycle
     - the new interrupt is kept, and the other bits that the write clears
       are cleared
   * - a write of ``IRQ_ENABLE`` and a new interrupt in the same cycle
     - ``irq`` follows both at that edge
   * - a LOAD's DONE that writes the ``SCALED`` value of a run that ended
       without DONE
     - ``IRQ_STATUS`` bit 2 stays as it was
   * - a reset of one clock and a command in flight
     - the command ends without DONE
   * - a read of STATUS, a cycle counter or ``SCALED`` in the cycle in
       which DONE is set
     - the read returns DONE clear and the previous values; the next read
       returns DONE set and the run's values
   * - a reset of ``clk`` as a run ends
     - DONE may be set or not; if it is, a read may return the run's
       values before they clear, and they read zero from the cycle after
       CORE_RESET first shows
   * - a START or LOAD accepted in the last cycle before ``hresetn``
     - the command may start or not, with the configuration of its
       acceptance, and ends without DONE
