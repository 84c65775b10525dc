Verification
============

The engine is verified at its ports by the top-level testbench
``pre_top_tb``, which is written from the interface, specification and
arithmetic chapters and not from the RTL. The engine stands once in the
bench, as ``dut``, and the bench never reaches inside it. Every output word
is compared with the reference model's cases in ``tests/cases``, which the
bench reads with ``$readmemh``. The bench runs under Verilator at sign-off,
once for each run below, and each run ends with the line ``BENCH PASS`` or
``BENCH FAIL``. A four-state check of its own (``xcheck_tb``) runs in the
simulator. The units of the tile and the top have unit testbenches of their
own, which are not described here.

Bench
-----

``clk`` runs at the period given by ``+period_ns`` (1.0 ns at sign-off, so
the workload run also gives the power activity at the target clock).
``hclk`` runs at 2.0 ns. Its first edge falls 13 ps + 37.1 ps x (seed mod
23) after time zero, so no ``hclk`` edge meets a ``clk`` edge and the phase
moves with the seed. Every input changes at the falling edge of its own
clock and every output is sampled at the rising edge. Both resets are low
from time zero in every run. Every reset that the bench applies is held for
exactly 16 edges of its clock, the minimum of the interface chapter.

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - AHB-Lite master
     - a queue of transfers with pipelined address and data phases,
       wait states, other sizes, IDLE and BUSY transfers, transfers without
       ``ahb_hsel``, and address phases held by another slave's
       ``ahb_hready``
   * - load source
     - the words of a LOAD from a case table, with random gaps in
       ``ld_valid``; outside a load it drives ``ld_valid`` high with random
       data, which must never be taken
   * - output checker
     - compares each accepted word with the expected word and counts the
       words of a run
   * - back-pressure
     - ``wo_ready`` always high, held low from a given word on, or the
       random pattern of the stalls runs
   * - watchdog
     - ends a run that outlasts its limit with ``BENCH FAIL``

Random choices come from the bench's own generator, seeded by ``+seed``,
so a run repeats whatever seed the simulator uses. ``+cases=FOLDER`` reads
the cases from another folder, which is how a changed expected word is
shown to fail each run. All runs together are meant to stay near 40 s of
processor time in Verilator, since gate simulation and the mutants repeat
them. With the scales run they took 42.7 s on a loaded machine, and sign-off
notes that over 40 s slows its gate simulation and mutants. The figure moves
by a quarter or more with the machine's load. In the sign-off run of the
top's design, bench and mutants checks at commit e818368 the eleven runs
took 35.3 s (``+test=edge`` 0.37 s, ``+test=reproj`` 11.5 s), and the tile's
three runs 2.3 s. In the release 1.1 run (f4deda2) sign-off noted 40 s
for all runs, and 43 s and 49 s in later runs of the same commit with
other runs beside them, over the 40 s aim. In the release runs of 1.2
sign-off noted 51 s (5846e40) and 64 s (7e555f0) for all runs, each with
only sign-off's own checks beside it. That release added clock gates to the tile's rotation unit,
control tables and input register and a valid-bit term to the tile's
lane assertions; which of them costs the time was not measured. No wait in the runs outside the resets runs is long
enough to save time, and drawing the idle load words and bus addresses less
often gave no gain beyond the noise of repeated runs, so nothing was cut.

Checks in every run
-------------------

These checks are made at every edge once the first reset has acted.

.. list-table::
   :header-rows: 1

   * - Check
     - Source
   * - ``ld_ready`` and ``wo_valid`` are low after every ``clk`` edge in
       reset
     - interface chapter, Resets
   * - ``ahb_hreadyout`` is high and ``ahb_hresp`` low after every ``hclk``
       edge in reset
     - interface chapter, Resets
   * - while a word is refused, ``wo_valid`` stays high and ``wo_data`` and
       ``wo_last`` keep their values
     - interface chapter, Weight output stream
   * - every accepted word equals the expected word, ``wo_last`` is high
       with the last word only, and no word is accepted outside a run
     - arithmetic chapter, and interface chapter, Weight output stream
   * - a load word is taken only while words of the current LOAD remain,
       so ``ld_ready`` is low before the command, after the last word, in
       reset and during a run
     - interface chapter, Weight-load stream
   * - an ERROR response has its two cycles (``ahb_hreadyout`` low, then
       high, with ``ahb_hresp`` high in both), and no transfer waits more
       than 16 cycles
     - interface chapter, Register map
   * - STATUS read in the transfer after a START or LOAD shows BUSY, and
       the next read shows DONE and REFUSED clear
     - interface chapter, STATUS
   * - after a run or a load, STATUS is exactly DONE (with REFUSED where the
       run saw a refusal)
     - interface chapter, Commands

A failure prints one line with the time and, for an output word, the word
index, the expected and the received word. A run stops after 10 failures.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Checks
     - Covers
   * - ``+test=workload``
     - ``workload`` (NSB 4)
     - The full tables are loaded, the last steering load ending at the
       table's end. Eight solves run unstalled and every word is checked.
       The run prints ``FIGURE row_interval`` and ``FIGURE solve_cycles``
       from ROW_CYCLES and SOLVE_CYCLES, REPROJ_CYCLES of the four subbands
       without a figure, and the cycles measured from the START write's
       acceptance to the last word, which must lie within 32 cycles above
       REPROJ_CYCLES.
     - requirement 1 (throughput), DR-1, DR-2
   * - ``+test=reproj``
     - ``reproj`` (NSB 32)
     - 64 solves run unstalled, every word is checked, and the run prints
       ``FIGURE full_reproj_cycles``, the one full re-projection of the
       specification's throughput requirement.
     - requirement 1, DR-11
   * - ``+test=stalls +seed=1`` and ``+seed=2``
     - ``workload``
     - Polarization 0's words, which leave during polarization 1's solves,
       meet one refusal of 3,000 cycles half way. Between ready stretches
       of 100 to 600 cycles they also meet refusals of 300 to 1,000 cycles
       that outlast the FIFO, short refusals of 5 to 150 cycles that it
       absorbs, and groups of three single accepted words, each followed by
       a refusal. Polarization 1's words meet a random pattern. The first
       two words, the last word of polarization 0, the first two of
       polarization 1 and the last two are refused for 20 to 90 cycles.
       Every word is compared with the unstalled result, and SOLVE_CYCLES
       must exceed 4,000, which shows that a solve was frozen. A second run
       on the weights written back by the first follows, with the boundary
       refusals and polarization 1's pattern only.
     - requirement 6, DR-2, DR-3, DR-4, DR-10, PR-1
   * - ``+test=resets`` and ``+test=resets +seed=2``
     - ``reload`` (NSB 1)
     - ``rst_n`` alone is applied during the solves (STATUS shows BUSY and
       CORE_RESET during it, and a STATUS read and a START follow in the
       first cycles after), during a load, and with a word waiting in the
       output register. ``hresetn`` alone is applied during the solves and
       during the output. Transfers during it are ignored, the first STATUS
       read after it shows BUSY, a START is refused, the registers hold
       their reset values and the run completes word for word. ``hresetn``
       alone during a load lets the load complete. Both resets together
       during a run and during a load leave the engine idle. ``rst_n`` is
       asserted in each of the 32 ``clk`` cycles after a two-word LOAD is
       accepted and in each of the 20 after a START, and ``hresetn`` from
       the edge that ends a LOAD write's data phase through the 15 ``hclk``
       cycles after it, each followed by a working load. The crossing
       sweeps below end the run. A full checked run, with the tables
       reloaded first, follows each reset case and the sweeps. The seed
       moves the reset points and the ``hclk`` phase.
     - DR-5, DR-7, the reset requirements
   * - ``+test=loads``
     - ``reload``
     - ``ld_ready`` is low before any command. LOAD is refused with a count
       of 0, past either table's end and from beyond it, and during a load
       and a run. Loads end exactly at each table's end. Partial loads with
       gaps follow a ``rst_n``, an ``hresetn`` and both, with random words
       loaded next to the words in use. A run follows, then a reload of the
       whole steering table with ``steer2.hex`` and a second run on the
       written-back weights (``expect2.hex``).
     - DR-6, DR-10
   * - ``+test=regs``
     - ``reload``
     - Every register's reset value is read. Every RW field is written with
       ones, zeros and a random value, and writes to RO registers are
       ignored. Twelve unlisted addresses and every other size get ERROR
       with no effect, and IDLE, BUSY and unselected transfers are ignored.
       An address phase held by another slave is taken once. COMMAND values
       without bit 0 or 1 do nothing, START and LOAD together and NSB 0, 33
       and 63 are refused, and an accepted write clears REFUSED. ``irq``
       follows each IRQ_ENABLE bit and each IRQ_STATUS bit clears on a
       write of 1. A write clearing DONE is swept over 40 cycles around a
       load's completion, and DONE is never lost unseen. Every
       configuration write is refused while BUSY, and the IRQ registers
       are written while BUSY. The run at NSB 1 is checked, and the cycle
       counters are kept through ``hresetn`` and cleared by ``rst_n``.
     - DR-5, DR-12
   * - ``+test=extremes``
     - ``extremes_a``, ``extremes_b0``, ``extremes_b1``, ``extremes_sat``,
       ``headroom``
     - Each case is loaded and run, and every word is checked.
     - requirement 2
   * - ``+test=scales``
     - ``scales_a``, ``scales_b``, ``scales_c``, ``scales_d`` (NSB 1)
     - Each case is loaded and run, and every word is checked. Before
       each load, every ``HEADROOM`` register is written, read in the very
       next transfer, which must return the new value, and written back.
     - arithmetic chapter, Power totals and scale
   * - ``+test=small``
     - ``small`` (NSB 1)
     - The case is loaded and run, and every word is checked. The run
       belongs to the tile's bench only.
     - arithmetic chapter, Reciprocal square root and Rotation
   * - ``+test=edge``
     - ``edge`` (NSB 1)
     - The case is loaded and run, and every word is checked.
     - arithmetic chapter, Rotation

The top's bench (``design.json``) has every run of the table but
``+test=small``. The tile's bench (``designs/qr_tile.json``) is the same
testbench on the whole engine, with ``+test=workload``, ``+test=small`` and
``+test=edge``.

SCALED
^^^^^^

The ``SCALED`` register came in release 1.3 as an ECO, with its testbench
change as a patch. Since release 1.4 both are in the source: ``rtl/`` and
``tb/`` hold them, and the top's bench (``design.json``) runs every run of
the table and ``+test=scaled``, which makes 12 runs, the most that
sign-off's bench check takes.

After every run that ends with DONE the bench reads ``SCALED`` and
compares it with the bits of the ports whose total in the case's
``power.txt`` exceeds 64 times the configured ``HEADROOM`` (64-bit
arithmetic). The stalls runs check a scaled run under back-pressure, and
the cases ``edge``, ``extremes_a``, ``extremes_b0``, ``extremes_b1``,
``reload`` and ``small`` scale no port. ``+test=regs`` now takes 0x040
as an unmapped address in place of 0x038, and checks that ``SCALED``
resets to 0, ignores a write and reads 0 after a reset of ``clk``.

.. list-table::
   :header-rows: 1

   * - Part of ``+test=scaled``
     - Checks
   * - reads around DONE
     - Two runs at NSB 1 (``scales_a``, then ``extremes_sat``, so that the
       value changes each time) read STATUS and ``SCALED`` back to back,
       one read ending at every ``hclk`` edge, STATUS on even edges in one
       run and on odd edges in the other. Each read of ``SCALED`` up to
       the edge at which DONE is set must return the old value, and each
       later one the new value.
   * - ``clk`` reset in a run
     - ``rst_n`` low for 16 cycles 600 cycles into a run; the run ends
       without DONE, ``SCALED`` and the counters read zero once STATUS has
       shown CORE_RESET, and the next run gives its value again. A second
       reset just after a run's last word.
   * - ``hclk`` reset in a run
     - ``hresetn`` low for 16 cycles in a run; the registers return to
       their reset values, ``SCALED`` and the counters keep theirs through
       the reset and the run's end, and DONE stays clear. The next LOAD's
       DONE then writes that run's value.
   * - no port scaled, with back-pressure
     - ``small`` with ``wo_ready`` low at random (1,101 refused cycles);
       ``SCALED`` goes from 0x00100008 to 0.
   * - access
     - A write of 0x038 completes with OKAY, sets no REFUSED and changes
       nothing; other sizes and 0x03C get ERROR.
   * - LOAD
     - A LOAD's DONE after a normal run leaves ``SCALED`` and the counters
       as they were.

Each of these faults in a copy of the RTL failed the bench: a
``SCALED`` bit inverted at the capture (every run), the capture one
``hclk`` cycle late (``+test=scaled``, at the read ending the edge after
DONE), ``SCALED`` cleared by ``hresetn`` and ``SCALED`` kept through a
reset of ``clk``. A fifth, the core's flags shifting while the output is
frozen, passed every run. No run of the engine freezes it over a scale
write: the freeze needs five words in the output FIFO, polarization 0's
words have all left before polarization 1's last solve ends, and
polarization 1's words start only after all of its scales. This is
argued and not proved. Sign-off's design check refuses an assertion bound
into the design (``bench/inside``), so no run of the engine checks it
either.

The rebalancer's unit testbench (``tb/unit/pre_power_tb.sv``, run by
``make check-power``) decides the fault at the unit. It drives a word
for each of the 32 ports, with headrooms drawn so that about half of the
ports are scaled, then both polarizations' scale requests, eight times
without freezes and eight times with ``frozen`` high in 40% of the
cycles. Every run must end with ``SCALED`` equal to the flags computed
from its words and headrooms, and an assertion requires the flags to
hold at every frozen edge. With seed 1 the freezes meet 173 frozen cycles
at a scale write, and the bench fails if they meet none. ``make
check-power`` also builds a copy of ``pre_power`` without ``~frozen`` in
the flags' clock gate enable, on which the assertion fires from the first
frozen scale write (at 3,007.5 ns) and the run ends with ``SCALED``
0x1d80f7fc against 0x363bc4b7. The target fails unless that copy fails.
Sign-off's mutants drew none in the new logic, so these faults and the
unit testbench are its only fail-once evidence. The 12 runs took 64 s, 53 s and 74 s
in sign-off's bench check of the three release runs of 1.3 (35649d7,
d372599 and 90c2729), and the 11 runs of release 1.2 took 64 s in its
release run. The time follows the machine's load, and the aim of 40 s is
missed as before.

In the scale cases every port of both polarizations has a headroom below
its total, so all 32 scales are formed by the reciprocal square root. Over
the first three cases the headrooms meet each seed table entry from 32 to
127 once, and at each of them a change of any single bit of the entry
changes the port's output words. The generator
(``model/make_scale_cases.py``) reports the one exception, bit 1 of entry
45. In ``scales_d`` every headroom lies just below its total, and for 9
ports, as the generator reports, the scale rounds above 1.0 before its
limit, so the limit of 32768 is applied.

With the array steering and ``REG_DIAG`` of 0.25 or more, the boundary
unit's exponent h stays between 2 and 6 (``workload``, ``reproj``).
``extremes_b1`` and ``extremes_sat`` reach 0 and 1, and ``extremes_b0``, with
``REG_DIAG`` 0, every exponent from 2 to 17 but 10. In ``small`` the samples of port p are the array steering scaled by
2^-p and ``REG_DIAG`` is one LSB, so the rotations meet every exponent from
2 to 17, and the reciprocals 13 of them. The generator
(``model/make_small_case.py``) fails if a rotation exponent in that range is
missing.

At exponent 0 the diagonal enters the product ``d * y`` unshifted, so its
lowest bit can decide the rounding of c. That happens only with an odd
diagonal just below the Q5.13 limit and an element of 1.7 or more, larger
than any row element as loaded (at most 1.41), which only the rotations of
earlier steps can build. In ``edge`` every sample is a full-scale corner,
port 5 carries each row's base sample, one to three earlier ports carry the
same sample, negated in a few late rows, and ``REG_DIAG`` lies near 14.
Column 5's diagonal climbs to just below the limit and then meets such an
element. The generator (``model/make_edge_case.py``) searches
``REG_DIAG`` and the negated rows until a model run with that bit cleared
at steps 5 and 10, the steps of tile 5, gives other output words.

The second run of the stalls runs uses the ``workload`` case's
``expect2.hex``, the output of the same configuration and steering table on
``weights_after.hex``. A missing or short case file fails the run.

SCALED interrupt
^^^^^^^^^^^^^^^^

Release 1.5 adds bit 2 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` and revision 2
as an ECO on release 1.4, so its testbench change is a patch
(``eco/irq_tb.patch``) that ``make eco-src`` applies to a copy of
``tb/pre_top_tb.sv``, and its bench is that of the ECO's design file
(``designs/pre_top_eco.json``). Every run expects ID 0x50524532. After a
run's DONE the bench expects ``IRQ_STATUS`` bit 0, and bit 2 exactly when
the run's expected ``SCALED`` is not zero, and the writes that clear all
interrupts write 0x7. ``+test=scaled`` goes on, after both resets, with
the interrupt test below, since sign-off's bench check takes at most 12
runs.

.. list-table::
   :header-rows: 1

   * - Part of the interrupt test
     - Checks
   * - runs with and without scaling
     - ``small`` sets bit 0 alone, and ``irq`` stays low with bit 2
       enabled alone. ``scales_a`` reads STATUS and ``IRQ_STATUS`` back to
       back around DONE: ``IRQ_STATUS`` reads 0 up to the edge at which
       DONE is set and 0x5 from it on, and ``irq`` rises at that edge.
   * - enable and clear
     - ``irq`` against each value of ``IRQ_ENABLE`` with ``IRQ_STATUS`` at
       0x7, 0x4 and 0x3; bit 2 clears only on a write of 1 to it.
   * - writes at the DONE edge
     - Five runs with a write whose data phase ends at the edge at which
       DONE is set: ``IRQ_STATUS`` written with 0x4, 0x3 and 0x7 keeps the
       new bit 2, and ``IRQ_ENABLE`` written 0 to 4 and 4 to 0 gives
       ``irq`` at that edge or never. The bench asserts that the write
       ended at the aimed edge, that DONE shows from the read after it, and
       where ``irq`` rose.
   * - LOAD
     - A LOAD's DONE after a scaled run sets bit 0 alone.
   * - ``hclk`` reset in a run
     - ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq`` clear, the run ends
       without DONE, and the next LOAD writes that run's ``SCALED`` but
       sets bit 0 alone.
   * - ``clk`` reset in a run
     - ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq`` keep their values, and
       the aborted run sets no bit 2.

A wrapper around the patched design that changes what its ports show
failed the test for each of these faults: bit 2 never set, bit 2 also set
by a LOAD's DONE, a write of 1 winning over the event at the same edge,
the revision left at 1, and ``irq`` taking an ``IRQ_ENABLE`` write a cycle
late. The same bench aimed one edge early or late failed on the intact
design, so the writes at the DONE edge cannot pass by missing it. In the
enable case from 0 to 4 a write one edge after DONE would look the same,
so that case rests on the run's length, which the other four runs
measured at the same edge (3,505 ``hclk`` cycles after START).

Counters across an ``hclk`` reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.6 takes the cycle counters and ``SCALED`` into the register port
only with DONE, so a reset of ``hclk`` as a run ends leaves them as they
were. Its testbench change is a patch too (``eco/count_tb.patch``), and
``+test=scaled`` goes on with its test after both resets, before the
interrupt test. The test makes two runs at NSB 1 whose figures differ in
``SCALED`` and all three counters: ``extremes_sat`` with ``wo_ready`` held
low for 300 cycles after its 32nd word, so that the solve stalls, and
``scales_a`` with ``wo_ready`` high throughout, so that it ends at the same
``hclk`` edge every time. A first ``scales_a`` run measures the edge of its
DONE after the last word.

The sweep then repeats the pair for every first low edge of ``hresetn``
from 15 edges before to 7 edges after the last word of ``scales_a``, each
reset held for exactly 16 edges. ``IRQ_ENABLE`` has DONE alone, so ``irq``
tells whether DONE was set before the reset. After the reset, with no
command written, STATUS must read 0 when idle and ``IRQ_STATUS`` 0, and
``SCALED`` and the counters must be those of ``scales_a`` if DONE came
first and those of ``extremes_sat`` otherwise. A LOAD then sets DONE alone
in ``IRQ_STATUS`` and writes the figures of ``scales_a``. The test fails
if the reset did not come at the aimed edge, if ``irq`` disagrees with the
measured DONE edge, or if the sweep missed any of the three cases. It met
them at 3 offsets with DONE before the reset, 16 with DONE due in it and
4 with DONE due after it.

The test adds about 370 us of simulated time. It fails on release 1.5's
RTL and on two faults of the mended RTL (runs record "The counters'
capture ECO").

Crossing sweeps
^^^^^^^^^^^^^^^

The resets runs end by sweeping each reset across the command crossing of
the specification. Every reset is held for exactly 16 cycles of its own
clock. With both resets, ``rst_n`` starts 0 to 15 ``clk`` cycles after
``hresetn`` and ends before it. The offset of a point counts edges of the
reset's own clock. For a START's request it counts from the ``hclk`` edge
that samples the START's address phase, so at ``hresetn`` offset 0 the
write's data phase ends in reset. For an acknowledge it counts from the
``clk`` edge that takes the LOAD's word or the run's last word. Before each
point the seed picks some traffic (none, a refused command, a one-word load
or a configuration write) and 0 to 11 idle ``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Crossing
     - ``rst_n`` offsets
     - ``hresetn`` offsets
     - Both, offsets
   * - request of a START
     - 0 to 19
     - 0 to 9
     - 0 to 9
   * - acknowledge of a one-word LOAD
     - 0 to 19
     - 0 to 9
     - 0 to 9
   * - acknowledge of a START
     - one point in each run, whose kind and offset (below 20 for
       ``rst_n``, below 10 for the others) the seed picks
     -
     -

Each run thus has 80 points and one more at a run's end. A START's
acknowledge comes only when its run ends, about 7,000 cycles after the
request, so the LOAD, which crosses on the same handshake, stands in for
the other cycles of it.

STATUS and START are written in the first two address phases after the
last reset ends, in an order that the seed picks, and STATUS is read again
in the fifth, more than four ``hclk`` cycles after the reset. The checks
come from the Resets, Commands and STATUS sections of the interface
chapter:

* The first STATUS shows no LOAD, no DONE except after ``rst_n`` alone at
  an acknowledge, and no RUN except after ``hresetn`` alone in a START's
  request. After ``hresetn`` alone it shows no CORE_RESET. When it comes
  before the START, it shows no REFUSED, and after both resets BUSY only
  with CORE_RESET. After ``rst_n`` or both resets the later STATUS shows
  no CORE_RESET.
* The START is refused only if BUSY is high, and REFUSED in IRQ_STATUS
  follows. An accepted START must show BUSY and then RUN. A ``clk`` reset
  then ends it, because at the NSB of 32 that ``hresetn`` leaves it would
  run for 220,000 cycles.
* After ``hresetn`` alone, the START of the point either runs or has gone,
  and a first STATUS before the new START shows BUSY exactly when it shows
  RUN. It must have gone at offset 0 and must run at offset 9. The first
  START that runs is checked word for word and ends with REFUSED alone
  (from the START after the reset), so without DONE. A ``clk`` reset ends
  the later ones.
* After ``rst_n`` or both resets, the START of the point never runs.
* The LOAD's word is taken exactly once.
* Twenty cycles after BUSY falls, STATUS shows no BUSY, RUN, LOAD or
  CORE_RESET. REFUSED is set exactly when the START was refused, and DONE
  only after ``rst_n`` alone at an acknowledge with the START refused.
  After each group of points a one-word LOAD must complete.
* The run whose end meets a reset is checked word for word, and is the
  full checked run after the sweeps.

Both resets runs passed in the sign-off bench run of this sweep
(``signoff run signoff/pre_top.toml --only design,bench``). In both, the
START met by ``hresetn`` at offset 0 or 1 had gone, and from offset 2 on it
ran. The run of offset 2 ended word for word and without DONE. The START in
the first transfers after ``rst_n`` was accepted at 7 (seed 1) and 8
(seed 2) of the 20 points of a START's request, and at 4 and 6 of the 20 of
a LOAD's acknowledge, only where STATUS came first. After ``hresetn`` or
both resets it was accepted wherever no run went on. ``rst_n`` alone at a
LOAD's acknowledge kept DONE at 15 and 13 points. The seeds put the point at
a run's end at both resets, offset 1 (seed 1), and at ``rst_n``, offset 15
(seed 2), which kept DONE.

The sweeps add 22 us of simulated time to each resets run (80.3 to 102 us
for seed 1, 82.1 to 104 us for seed 2). Run one after another on the same
machine, twice over, the resets runs took 3.4 to 4.1 s of processor time
without the sweeps and 4.6 to 5.5 s with them. Other work loaded the
machine, and between the two repeats the reproj run alone moved by 2.6 s. The sign-off run gave 36.0 s for all runs together, against 40.9 s
in the run just before the sweeps were added.

On a copy of ``pre_cdc`` whose configuration registers take ``hresetn`` at
once (``cfg_rst_n`` tied to ``hresetn``), both runs fail at ``hresetn``
offset 2 of a START's request: the run that goes on has captured the reset
configuration, so no word of the expected 128 comes within its limit and
BUSY stays high.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level and runs the level's bench on each (function chapter of the
sign-off help). The tile's mutants stand in the tile module, so every tile
of the engine carries the mutant, and the mutated tile has no assertions.
The draw depends on the RTL text alone, so the numbers below stay while the
RTL is frozen.

.. list-table::
   :header-rows: 1

   * - Level
     - All
     - Control
     - Run
   * - ``qr_tile``
     - 28 of 30 (93.3%), 2 more proved equivalent; 26 of 30 (86.7%) under
       ``--release``, which leaves the replay bench out, so 12 and 28
       survive there
     - 18 of 20 (90%), 2 more proved equivalent
     - release run of release 1.4, with the tile's replay bench, and
       ``signoff run --release`` in the same clone
   * - ``pre_top``
     - 27 of 30 (90%), 1 more proved equivalent, 1 set aside
     - 19 of 20 (95%), 1 more proved equivalent
     - release run of release 1.4, 12 runs

The numbers below are those of the release 1.4 draw. A survivor of an
earlier draw under another number is named with that number too.

The whole sign-off runs of both levels at 0e6a606, with the pending rows
of the mutants taken out, gave the same counts and passed.

Two survivors of the first full pass are caught by the new cases.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Caught by
   * - ``qr_tile`` 5
     - bit 2 of the boundary unit's exponent stuck at 1 once the top
       non-zero pair of the sum lies at or below pair 13
     - ``+test=small``. The exponents 8 to 11 and 16 to 17, which have bit
       2 clear, normalize the sum 16 times too far, so c, s and the new
       diagonal go wrong, from word 4 on. The workload run stays at
       exponents 2 to 6.
   * - ``pre_top`` 27
     - bit 0 of the scaled diagonal in tile 5's boundary unit stuck at 0
     - ``+test=edge``. Tile 5 pivots steps 5 and 10, and the case makes c
       at step 5 depend on that bit, which changes words 16 to 22 and
       more.

The other survivors change no output under any legal input, for the
reasons below. The top's survivors pass all twelve runs of its bench. The
tile's pass its three runs and the replay bench.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Reason
   * - ``qr_tile`` 4 (earlier 3)
     - ``increment`` stuck at 1 in ``at_max && increment`` of the rotator's
       weight rounding
     - Equivalent, as sign-off proves. With the quotient at its largest
       value, adding an increment of 0 gives the same largest value.
   * - ``qr_tile`` 7, 102 (control)
     - the reset term lost from the clock gate of factor entry 13, and of
       own reciprocal 1
     - Neither register has a reset value, so the mutant only keeps the old
       value through a reset. The first row of every solve reads zero in
       place of the stored entries and writes all of them, and the
       reciprocals are written in the last row before they are sent (array
       chapter), so the kept value is never read.
   * - ``qr_tile`` 12, 28 (earlier 14)
     - bit 2 of the boundary's row number stuck at 1, and bit 2 of the
       row-feed column of the back-substitution table inverted
     - Caught by the replay bench (below). They change only the low tag
       bits of a beat, which no port of the engine shows.
   * - ``qr_tile`` 25 (earlier 29)
     - ``bc_kind[1]`` stuck at 1 in the enable of rotation register 2
     - The enable then also takes a broadcast beat of kind 1 (start). Start
       beats travel only on the row feed, and the broadcast lane carries
       only the kinds 3 to 7 that tiles send.
   * - ``qr_tile`` 107 (control)
     - ``advance`` stuck at 1 in the enable of the rotator's product
       registers
     - The product registers then load during a freeze too. Their inputs
       are the operand registers, which the freeze holds, so they load the
       value that they already hold.
   * - ``qr_tile`` 13, 103 (control), 110 (control)
     - a bit of the back table stuck at 0 in the row-feed lane decode, the
       write flag stuck at 1 in the enable of accumulator 2, and bit 0 of
       the rotator's phase stuck at 1 in its increment
     - Equivalent, as sign-off proves.
   * - ``pre_top`` 5
     - bit 17 of weight register 6 of tile 7 inverted
     - Tiles 4 to 7 write and read weight registers 0 to 2 only, in the
       table and in the late path of layers 2 and 3, so register 6 of
       tile 7 is never read.
   * - ``pre_top`` 13
     - the first-row condition inverted for the sequencer's open solve
     - The solve window then opens at START, so the cycles to the first row
       count as a solve. These are about 70, while every solve takes 3,399
       cycles or more, and no freeze can come before the first row, since
       the output FIFO is empty until polarization 0's weights leave.
       SOLVE_CYCLES, the longest solve, never changes.
   * - ``pre_top`` 24 (earlier 25)
     - the row builder's SRAM select stuck at 1 for S4
     - Every read of the row builder also reads S4 at the same address.
       The row builder never writes, and a reader takes an SRAM's data only
       in the cycle after its own read, so the extra reads reach no
       output.
   * - ``pre_top`` 101 (control)
     - the register compare of the weight capture of register 2 in tile 6
       stuck at 0
     - Weight captures from the lanes exist in tiles 0 to 3 only.
   * - ``pre_top`` 11
     - the test enable of a tile's clock gate stuck at 0
     - Set aside by sign-off. Every functional run holds the test enable
       at 0, so the mutant changes nothing there, and the shift
       simulation of both levels covers scan.
   * - ``pre_top`` 12, 109 (control)
     - a quotient bit in the boundary unit's range test, and a term of the
       crossing's handshake gate enable
     - Equivalent, as sign-off proves.

The table facts come from decoding ``back_entry`` of
``rtl/tile/qr_schedule_pkg.sv`` for ``ROT_NMUL`` 5.

Tile replay bench
^^^^^^^^^^^^^^^^^

The mutants of the tile stand in every tile of the engine and carry no
assertions. A mutant that changes only the low tag bits of a beat is
then seen by no run of the engine, because the receiving tiles take the
row and column from their own tables and read those bits only in their
assertions. In the draw of the merged source (``signoff run
signoff/qr_tile.toml --only mutants``, release 1.4) mutant 28 is such a
mutant: bit 2 of the back-substitution table's row-feed column inverted
in ``snd_column`` of ``qr_control``, so every factor entry that a tile
sends on the row feed names the wrong column in its tag. Mutant 12 (bit 2
of the boundary's row number stuck at 1) is of the same kind.

The tile's configuration (``signoff/qr_tile.toml``) therefore has an extra
bench, ``tb/qr_tile_replay_tb.sv``, with the tile alone as ``dut``. It
replays the ports of tile 0 as they were recorded in the engine's
``+test=edge`` run (``tests/cases/tile_replay/edge_tile0.hex``, one line for each
cycle in which a port changes, 3,789 lines over 7,829 cycles) and
compares ``po_valid`` in every cycle and ``po_tag`` and ``po_data`` of
every beat, with 30 factor entries among them. A file of fewer than 1,000
lines fails the bench. ``make tile-vectors`` records the file again from
the locked testbench and the RTL, in two states from one random start,
since the hub's data registers have no reset. The vectors hold only as
long as the tile's RTL and the edge case do, so they are recorded again
with any change to either.

On a copy of ``qr_control`` with mutant 28 applied, the replay fails at
7,694 ns with tag 0x2a6b against 0x2a6f (column 11 against 15). The
replay takes 0.2 s. Sign-off counts an extra bench for its mutants and
coverage checks but not at a release, where mutant 28 is again a
survivor.

Four-state check
----------------

``xcheck_tb`` starts the engine from unknown values in every register and
memory, holds both resets for exactly 16 cycles from time zero, and checks
that ``ld_ready`` and ``wo_valid`` are low, and ``ahb_hreadyout`` high and
``ahb_hresp`` low, after the first edge in reset. From the end of the
resets on, ``ld_ready``, ``wo_valid``, ``wo_last``, ``ahb_hreadyout``,
``ahb_hresp`` and ``irq`` must be known at every edge, through an ID and
STATUS read, a two-word LOAD and a refused command. It prints ``XCHECK
PASS`` or ``XCHECK FAIL`` and fails with ``$error``. Gate simulation from
random and all-ones starts is part of sign-off.

Scan shift check
----------------

``make check-scan-qr_tile`` and ``make check-scan-pre_top`` shift data
through every scan chain of a level's stitched netlist. The netlist after
global placement is used unless ``SCAN_NETLIST_qr_tile`` or
``SCAN_NETLIST_pre_top`` names another one, such as a routed netlist. The
top's check also reads the tile netlist, because chains 0 to 191 pass
through the tile instances.

``scripts/scan_shift.py`` first traces each chain back from ``scan_out[i]``
through buffers, inverters, the scan flops' ``QN`` and ``SI`` pins and, at
the top, the tile's own chains. It writes each chain's length, clock and
polarity to ``build/scan/LEVEL/chains.txt``. The level fails before any
simulation if one of these rules is broken:

* Every chain runs from ``scan_in[i]`` to ``scan_out[i]`` through scan
  flops, buffers and inverters alone, and holds 1 to 250 flops.
* Every flop of a chain is clocked on the rising edge of one clock port.
  Chains 0 to 231 run on ``clk`` and chains 232 to 239 on ``hclk``.
* Every scan flop is on exactly one chain, and no register lacks scan.
* Each tile drives 24 adjacent chains from a multiple of 24, with its own
  chains 0 to 23 in order, and a tile chain holds no flop of the top.
* The ``SE`` pin of every scan flop and clock gate, and the ``scan_en`` pin
  of every tile, follow ``scan_en`` without inversion.

The script then writes a testbench, ``build/scan/LEVEL/scan_tb.sv``. It
holds ``scan_en`` high and both resets deasserted, ties every other input
low, and runs ``clk`` and ``hclk`` together at the 10 ns shift period. A
new pseudo-random word (xorshift, seed 1) is driven onto ``scan_in`` at
every falling edge. After n shifts, ``scan_out[i]`` must equal the bit sent
at shift n - L + 1, inverted when the chain inverts, where L is the traced
length. The run goes on for 64 shifts past the longest chain, so every
chain is compared on at least 65 bits. Every SDFH stage inverts, so a chain
of odd length with no inverter gives back the complement.

The netlist starts from unknown values and runs with zero delays, its
specify blocks off, on the kit's cell models, with
``models/fakeram_256x128.sv`` for the SRAM. The kit has models for the RVT
cells only, so the LVT and SLVT cells run on them through wrappers that the
script writes next to the bench.

``make check-scan-fault`` moves the tile's first ``SI`` pin to
``tile_id[0]`` in a copy of the tile netlist. The trace must name the cut
chain, and the bench written for the intact netlist must fail on the copy
with exactly one wrong chain.

These results come from ``make check-scan-qr_tile check-scan-pre_top`` on
the netlists after global placement, with 2 simulator threads. The run
times were taken while other layout runs loaded the machine.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths
     - Flops shifted
     - Inverting chains
     - Run time
   * - ``qr_tile``
     - 24
     - 184 to 185
     - 4,426
     - 10
     - 2 to 4 s
   * - ``pre_top``
     - 240
     - 152 to 214
     - 45,165 (9,757 of the top)
     - 101
     - 9 to 17 s

The check covers shift alone. Capture with ``scan_en`` low is not
simulated, and the timing of the shift paths is left to timing sign-off.

Flat timing
-----------

Sign-off times each level alone, and the top sees the tile only through
its Liberty view. The flat timing script (``scripts/flat_timing.tcl``)
times both levels together in the router, one corner a session: the top's
netlist with the tile netlist linked under ``u_tile_0`` to ``u_tile_7``,
the top's parasitics, the tile's parasitics read once for each instance
(``read_spef -path``) and the top's ``func`` constraints. With the clock
propagated, the port budgets count from the mean clock arrival, as at
sign-off. ``make flat-timing-SS`` and ``make flat-timing-FF`` run it on
the final netlists and parasitics of both levels' sign-off runs, and write
``flat.rpt`` and the worst paths into ``build/flat/SS`` or
``build/flat/FF``. Other inputs are given by make variables.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_TOP_NETLIST``, ``FLAT_TILE_NETLIST``
     - ``layout/final.v`` of the sign-off run of each level
   * - ``FLAT_TOP_SPEF_SS``, ``FLAT_TOP_SPEF_FF``, ``FLAT_TILE_SPEF_SS``,
       ``FLAT_TILE_SPEF_FF``
     - ``parasitics/SS.spef`` and ``parasitics/FF.spef`` of the same runs
   * - ``FLAT_SDC``
     - ``constraints/pre_top_func.sdc``
   * - ``FLAT_NO_PARASITICS``, ``FLAT_IDEAL_CLOCK``
     - empty; 1 leaves out the parasitics or keeps the clock ideal
   * - ``FLAT_INPUTS``
     - ``signoff``; ``placed`` takes the files of ``make
       flat-placed-inputs`` with an ideal clock

The script finds the registers of the level crossings from the tile
ports, not by name. The broadcast registers are the start points of the
paths through the tiles' ``bc_*`` pins and must lie in the hub. The stall
register is the one start point of the paths through every tile's
``stall_in``, and each tile's stall register is the one end point of
those paths.

.. list-table::
   :header-rows: 1

   * - Check
     - Paths
     - Pass
   * - worst slack
     - every path, and the paths ending in the top and in each tile
     - setup and hold slack not negative
   * - broadcast
     - the hub's lane registers (``u_hub.u_bc``, and ``bc_valid`` in
       ``u_hub.u_lane_valid``) to the input registers of every tile, in
       one cycle
     - setup and hold slack not negative, and paths into every tile
   * - stall
     - ``u_seq.stall_q`` to the ``stall_q`` register of every tile, in
       one cycle
     - as the broadcast, with one start register for all tiles and one
       end register in each
   * - stall enable
     - each tile's ``stall_q`` to the clock gates and registers of the
       tile, in the next cycle
     - as the broadcast, and at least one clock gate per tile
   * - ``clk`` skew
     - latency at every ``clk`` register, clock gate and SRAM clock pin
       of both levels, midway between early and late
     - largest less smallest at most 100 ps

The check fails with a nonzero exit status on any of these, and also when
an input cannot be read, the top does not hold eight linked tile
netlists, a cell has no timing model, or a net that drives a load has no
parasitics (tie cells and unloaded pins aside). The last line of the log,
and of the report where one is written, is the verdict, ``FLAT TIMING
PASS`` or ``FLAT TIMING FAIL``, with the corner and the figures. A run without parasitics
or with an ideal clock must be asked for, and its verdict then names
``no parasitics`` or ``ideal clock``. The skew is not measured with an
ideal clock. ``make check-flat-fault`` cuts the ``clk`` period to 300 ps
in a copy of the constraints and passes only if the check fails on setup
slack.

On the sign-off runs' netlists and parasitics of the first full pass
(``make flat-timing-SS flat-timing-FF`` after both levels' runs, recorded
in the runs record ``first_pass``), slack in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Broadcast setup, hold
     - Stall setup, hold
     - Skew
   * - SS
     - -0.4 (inside tile 1)
     - +21.0
     - +138.4, +180.7
     - +224.4, +59.9
     - 109.2 ps (limit 100)
   * - FF
     - +226.5
     - +0.3
     - +534.6, +66.9
     - +531.5, +24.8
     - 73.1 ps

A run takes about 20 s and 1.6 GB. The check runs in the layout tool only, since
openroad crashed on the first path query of the linked hierarchy. Before
the sign-off runs existed it was tried on the placed netlists with an
ideal clock (``make flat-placed-inputs``, then ``FLAT_INPUTS=placed``),
which CI still uses for the check's fault.

In each tile, 46 of the 55 ``bc_*`` pins reach a register. The tile reads
``bc_tag[8:0]`` only in assertions, so synthesis keeps no register for
them. The stall reaches 67 of the 68 clock gates of a tile, all but that
of the tile number, whose enable is tied low. Its only register end point
is the next flop of the scan chain, since every register bank is enabled
through its clock gate. Skew is taken over registers and SRAM clock pins (43,956 and 10); the 696
clock gates sit inside the tree ahead of their registers and are reported
apart. How the router joins the two levels' parasitics at the tile pins
has not been compared with an extraction of the flat layout.

Limits
------

These parts of the specification are not checked, because the text leaves
the outcome open or the ports cannot reach them:

* DONE after a command that an ``hresetn`` alone interrupted during the
  solves or the output. The bench prints STATUS and checks only that BUSY
  and RUN fall. The crossing sweeps check that DONE stays clear, as the
  Resets table of the interface chapter has it.
* The value read from COMMAND. The bench checks only the OKAY response.
* DONE in the STATUS read right after a START or LOAD. Only BUSY is
  stated for that read, so DONE is checked in the read after it.
* A START in the first cycle after ``rst_n`` or after both resets may be
  refused while the core is still seen in reset. The bench accepts either
  outcome and checks the run that follows, or the refusal. In the
  crossing sweeps an accepted START must start, and a ``clk`` reset then
  ends it, so its run is not checked.
* A freeze on every read slot of a row (DR-4). The bench cannot see the
  row schedule, so it cannot place a freeze on a chosen read. A freeze
  starts where a push of polarization 0's paced words brings the FIFO to
  its mark, so the freezes of a run fall on the few points of a row that
  the pacing meets. Each single accepted word of the stalls runs gives one
  more freeze. Freezes on every read of the output stage are reached in
  polarization 1's output. The row builder's reads under a random freeze
  pattern are left to its unit testbench.
* A START's acknowledge in each cycle. It comes only at the end of a run
  of about 7,000 cycles, which is too long for the time budget, so each
  resets run meets it with one reset at one offset, and a one-word LOAD
  stands in for the other cycles. Of the ``hresetn`` points that leave a
  START running, only the first runs to its end.
* BUSY between DONE and the core's release of the acknowledge. No run
  writes a command in those cycles, and on a copy of ``pre_cdc`` whose
  BUSY leaves out the acknowledge as ``hclk`` sees it, all ten runs passed.
* The core's two guards on taking a request: that it has seen the request
  low since its reset, and that it does not see the ``hclk`` reset. The
  crossing sweeps pass on a copy of ``pre_cdc`` whose core is armed by its
  reset, and on one that takes a request during the ``hclk`` reset, and
  the first passes all ten runs. A reset of the minimum length outlasts
  the ``hclk`` side's drop of the request, and a request taken in the first
  cycles of ``hresetn`` still finds the configuration of its acceptance, so
  these guards may show only with shorter resets or other clock phases.
* The random start state of the RTL runs is the simulator's. The sign-off
  gate simulation repeats every run from random and all-ones starts. In
  the crossing sweeps each point follows traffic that the seed picks.
* Scan is held off (``scan_en`` low). The scan shift simulation covers the
  chains.
