The counters' capture ECO
=========================

Release 1.6 takes the cycle counters and ``SCALED`` into the register port
only in the cycle in which DONE is set (Interface chapter, section Register
map), by a change of metal and vias alone on the routed top of release 1.5.
The layout chapter (section Metal-only ECO) describes the stage; this
record gives the fault, the plan, the runs and the figures.

Fault
-----

A reset of ``hclk`` as a run ends wrote the run's ``SCALED`` and cycle
counters although the run ended without DONE. Release 1.5 clocked the
``hclk`` copies through a gate (``u_cdc.u_count_gate``) enabled by the
synchronized acknowledge or the core's reset, so they loaded whenever the
acknowledge was seen. The request falls only two ``hclk`` cycles into the
reset, so the core still acknowledged the run it finished, and the
acknowledge reached the copies while the register port was in reset. The
register port's DONE flag takes ``hresetn`` at the edge, so even ``done``
alone would have written them in the reset's first two cycles. The copies
now load at ``(done & hresetn) | core_reset``, the cycle in which the DONE
flag is set, or clear on the core's reset (``eco/count.patch``). No other
``hclk`` register takes a value from the core: ``IRQ_STATUS`` bit 2 is
formed from ``done`` in the register port, which takes ``hresetn`` at
the same edge.

The test in ``eco/count_tb.patch`` (Verification chapter, section Counters
across an ``hclk`` reset) failed on release 1.5's RTL at the six offsets
whose DONE fell in the reset's first cycles::

   FAIL 304869.0 ns: hclk reset from edge -1 of a run's end, after the reset:
     SCALED ROW_CYCLES SOLVE_CYCLES REPROJ_CYCLES differ, SCALED ffffffff,
     cycles 64/3426/6998 read, SCALED 00100008, cycles 176/3538/7110 expected
   hclk resets at a run's end: 3 with DONE before, 16 with DONE due in, 4 due after the reset

With the patch all 23 offsets pass, and so do the bench's 12 runs. The
test also failed on two faults made in copies of the mended RTL: the
capture enabled a cycle late (at offset 5, and at the existing reads
around DONE), and ``SCALED`` written whenever the core's acknowledge is
seen (at offsets -1 to 4). Those copies are not kept.

Plan
----

In release 1.5's netlist the gate's enable is a NAND2 of the two
synchronizers' inverted outputs, and that net also feeds two other gates
of the crossing unit. The new enable is one OAI21 with DONE inverted
(``_13903_``, an OR3 that release 1.5's SCALED event already reads),
``hresetn`` inverted (``net1046``, the INVx4 that clears ``IRQ_STATUS``
bit 2) and the core reset synchronizer's inverted output. The sequencer's
island holds four OAI21 spares 6 um from the gate and 3 um from the OR3,
and none of them was in use, so the change takes
``spare_sequencer_oai21_0``. The gate's enable pin moves to the new net,
and the old net keeps its two other loads.

Six nets change their pins: the new enable, the gate's old enable, the
three start nets that gain a load, and the island's tie-low net, which
loses the spare's three inputs. All six carry wire, so the ECO
configuration's goals are no cell added, removed, moved or resized and at
most 6 nets routed again, with ``[frozen]`` against release 1.5's
``9_irq.def``.

Runs
----

**Stage.** ``flow/count_eco.tcl`` is release 1.5's stage with this table
and start. It ran in 14 s at 8 threads. The router cleared its one
violation in the second iteration, every one of the 48,581 held nets kept
its wiring, and the router's check of the whole top read no violation.
The stage's reports of the changed paths::

   hresetn (in) ... rebuffer1046/Y  spare_sequencer_oai21_0/Y  u_cdc.u_count_gate.u_icg/ENA
   setup SS   570.3 (MET)
   u_cdc.u_sync_core_reset.stage2 ... spare_sequencer_oai21_0/Y  u_cdc.u_count_gate.u_icg/ENA
   hold FF    126.1 (MET)

**Equivalence.** Against the patched RTL synthesized again with the 398
spares that both changes leave unused, sign-off's ``equiv`` and ``rtl``
passed, and ``crossings`` passed with the capture's reason now naming
DONE. ``hresetn`` is timed against ``hclk`` in the SDC, so sign-off takes
it as a synchronous input of the new path.

**Fault of the stage.** ``make check-eco-fault`` now also runs the stage
with the table's driver of ``net1046`` given as INVx2, and the stage
stops on it (``FLOW ERROR: net net1046 is driven by INVx4_ASAP7_75t_R in
the start``).

Figures
-------

The stage's figures are the layout tool's, on its own extraction; the
sign-off figures are those of the release run (runs record "Releases",
section Release 1.6), against release 1.5's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - spares in use
     - 21 of 420
     - 22 of 420
   * - nets routed again (stage)
     - 
     - 6
   * - held nets whose wiring changed (stage)
     - 
     - 0 of 48,581
   * - design rule violations, router's check of the whole top (stage)
     - 0
     - 0
   * - routed wire
     - 770,990 um
     - 771,011 um
   * - setup SS, hold FF (stage)
     - +19.8 ps, +16.2 ps
     - +19.8 ps, +16.2 ps
   * - worst setup, hold through the changed cell (stage)
     - 
     - +570.3 ps, +126.1 ps
   * - setup SS, hold FF (sign-off ``slack``)
     - +27.4 ps, +15.1 ps
     - +27.4 ps, +15.1 ps
   * - flat timing SS: setup, hold, ``clk`` skew
     - +27.1 ps, +31.5 ps, 47.6 ps
     - +27.1 ps, +31.5 ps, 47.6 ps
   * - flat timing FF: setup, hold, ``clk`` skew
     - +219.2 ps, +15.1 ps, 40.3 ps
     - +219.2 ps, +15.1 ps, 40.3 ps
   * - timing with coupling, top: setup SS, hold FF
     - -61.9 ps, -64.3 ps
     - -61.9 ps, -64.3 ps
   * - timing with coupling, flat: setup SS, hold FF
     - -125.7 ps, -68.7 ps
     - -125.7 ps, -68.7 ps
   * - power at TT, engine; static drop, worst rail
     - 89.6 mW; 1.64%
     - 89.6 mW; 1.64%
   * - scan chains
     - 240, longest 216, 45,375 flops
     - 240, longest 216, 45,375 flops
   * - mutants of the top, all and control
     - 90%, 95%
     - 90%, 95%
   * - sign-off DRC markers (the kit's stock classes)
     - 158,368
     - 158,369
   * - bench runs, all 12 (sign-off's note)
     - 
     - 87 s

Every timing figure of release 1.5 holds to the tenth of a picosecond,
and so do the clock arrivals at the top's registers (454.5 ps for
``clk`` and 263.5 ps for ``hclk`` at SS). The new wires are 21 um, on
nets beside the sequencer's island, away from the worst paths of either
corner. The LEFs are release 1.4's, byte for byte, as before.

Not covered: sign-off's mutants drew four mutants in ``pre_cdc``, none
on the changed line; three were caught and one proved equivalent. The
survivors are 13 (``pre_seq``), 24 (``pre_top``, an SRAM request's hit
stuck at 1), 32 (``u_tile_7``'s lane select) and 101 (``u_tile_6``'s
weight capture), none in a changed module. The new enable's failures are
covered by release 1.5's RTL, which the new test fails at six offsets, and
by the two faults of the mended RTL that it fails (Verification chapter,
section Counters across an ``hclk`` reset). The bench's runs took 87 s in
the release run, against sign-off's aim of 40 s.
