First placement of both levels
==============================

Both levels were taken from the full RTL through synthesis, floorplan,
power grid, scan flop swap and stitching, global placement and placement
with timing repair, at 1.0 GHz at SS with 5% derates, 30 ps of setup
uncertainty and ideal clocks (``make tile top``). The top uses the placed
tile's LEF and timing views.

Top: reset fan-out
------------------

The first placement of ``pre_top`` (commit 5d15773) missed the clock on
paths from the ``rst_n`` pin::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_rowbuild.delay_valid_q[0]$_SDFF_PP0_
    500.0  500.0 v input external delay
   ... 14 buffers and inverters ...
       -79.3   slack (VIOLATED)

The pin's 500 ps budget left half a cycle to reach about 10,000 flops
spread over the L, and the repair could only buffer the tree. The top's
units now take ``rst_n`` through one register; the pin reaches only that
register, the crossing's reset flag and the two port registers that must
close at the first edge of a reset (``ld_ready`` and ``wo_valid``). The
interface is unchanged and every testbench run still passes.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - raw reset to every unit (5d15773)
     - -79.3
     - -20,047
     - ``rst_n`` to ``u_rowbuild``
   * - registered unit reset (68a749a, 23e7669)
     - +38.1
     - 0
     - register to register

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``qr_tile``
     - ``pre_top``
   * - synthesized cells
     - 24,593 (4,426 registers)
     - 33,147 (9,757 registers), tiles as blocks
   * - placed cells, taps and buffers included
     - 26,828
     - 62,358
   * - die
     - 90.72 um square
     - 543.24 by 271.62 um less the north-east quarter
   * - utilization after placement
     - 65% (60% at the floorplan)
     - 50%
   * - WNS, TNS at SS
     - +61.5 ps, 0
     - +38.1 ps, 0
   * - SLVT share of cells
     - 14.6%
     - 8.4%
   * - scan chains, longest
     - 24 of at most 185 flops
     - 48 of at most 214 flops
   * - floorplan and scan check
     - pass
     - pass (channels 11.88 um, SRAM gaps 16.2 um)

.. image:: qr_tile_placed.png
.. image:: pre_top_placed.png

Not checked here: clock trees (slack is with ideal clocks), hold, routing
and congestion, IR drop and everything after placement. The SRAM has a
typical-only timing model, so paths to and from it are estimates.
