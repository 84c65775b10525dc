First full pass: both levels to GDS and sign-off
================================================

Both levels were taken from synthesis through clock tree, routing,
fillers, extraction and the ECO stage to GDS, and the sign-off command was
run on each whole, in ``func`` and ``shift`` at SS, TT and FF
(``make signoff``, 8 layout threads). The top uses the routed tile's LEF,
GDS and timing views. The layout chapter gives the settings.

Tile
----

``signoff run signoff/qr_tile.toml`` on the ECO database (commit 733b1b1,
layout at 5be57d8)::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   SIGNOFF OPEN qr_tile (not signed off): 26 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized, placed cells
     - 24,593; 27,854 with the tree, repair and taps (fillers apart)
   * - die, utilization of the core
     - 79.92 um square, 69.1% at the end (60% at the floorplan)
   * - worst setup, SS
     - +27.1 ps (``u_boundary.y_q`` to ``s_re_product_q``)
   * - worst hold, FF
     - +11.9 ps (a shift path, ``operand_b_q[1][2]`` to ``[1][3]``)
   * - clock insertion, SS
     - 188 to 204 ps after the tree (estimate), 172 to 180 ps at the port
       registers after extraction; 27 ps of slew at TT
   * - static drop
     - 0.23% on VDD and VSS (limit 0.75%)
   * - power, TT, workload
     - 6.92 mW (1.45 mW of clock)
   * - wire, router violations
     - 139,005 um on M2 to M6, none

The tile met timing at every stage: +24.6 ps behind the tree, +21.2 ps
after extraction with +3.5 ps of hold, and +12.0 ps of hold after the ECO
stage, whose margin of 5 ps the repair more than met.

Top
---

``signoff run signoff/pre_top.toml`` on the ECO database (layout at
28d9da8, the tile as a hardened block)::

   PASS  slack        36 of 36 items passed
           setup/func/SS pass 0.040395 ns, u_power.issue_port_q[3] to u_power.stage0_tag_q[1]
           hold/func/FF pass 0.004101 ns, u_hub.g_layer[0].u_layer.q[2] to u_hub.g_layer[2].u_layer.q[23]/SI
   PASS  ir           2 of 2 items passed
           drop/VDD pass 1.1526 % (at most 2.25), 8.07 mV at g_sram[6].u_sram.u_macro
           drop/VSS pass 1.5591 % (at most 2.25), 10.9 mV at clkbuf_leaf_70_clk_root
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 85.128 ps (at most 60), u_cdc.cfg_headroom[475]$_DFF_P_/CLK; 8 of 9765 pins over
   OPEN  mutants      1 of 2 items passed
   OPEN  levels       0 of 1 items passed
   SIGNOFF FAIL pre_top (not signed off): 26 passed; failed: clocks; open: mutants, levels

The clock slew row was added to the pending list after this run had
started. The same layout run again, with the list and the recorded
figures (commit 21a8cdb)::

   OPEN  clocks       14 of 16 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN pre_top (not signed off): 27 passed; open: mutants, clocks, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells of its own, placed cells
     - 33,268; 65,403 (15,960 buffers came from the repair at global route)
   * - all levels
     - 229,762 cells
   * - die, utilization
     - 540 by 270 um less the north-east quarter, 51.7% of the core
   * - setup at global route, after extraction, after the ECO stage
     - -70.4, -25.6, +28.5 ps (the flow's own timing); sign-off +40.4 ps
   * - hold at global route, after extraction, after the ECO stage
     - -30.7, -5.3, +5.8 ps; sign-off +4.1 ps at FF
   * - clock latency, port skew at SS
     - 462 ps mean at the port registers at SS; port skew 49.7 ps
       (limit 50), at ``u_seq.frozen``
   * - power, TT, workload
     - 115.6 mW, 108.6 mW of it in the tiles and SRAMs
   * - wire, router violations
     - 760,758 um on M2 to M7, none

Own checks on the ECO databases
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, tile
     - PASS: 79.92 um square, 68.6% filled at the end, SLVT 13.9% of 27,854
       cells, pins on the north-east edges, supply pins on M6, chains of
       185 at most
   * - floorplan, top
     - PASS: SLVT 15.3% of 65,403 cells, channels 9.72 to 10.80 um, 18
       macros in legal orientations, SRAM gaps 16.22 to 16.27 um, no cell
       in a halo, no pin on the notch edges, chains of 214 at most
   * - scan shift
     - PASS: 24 chains of the tile and all 240 of the top shift
       (45,173 flops)
   * - flat timing, SS
     - FAIL: setup -0.4 ps inside tile 1, hold +21.0 ps, broadcast
       +138.4 / +180.7 ps, stall +224.4 / +59.9 ps, skew 109.2 ps
   * - flat timing, FF
     - PASS: setup +226.5 ps, hold +0.3 ps, skew 73.1 ps

From the flat report at SS::

   top           8558      445.6      544.4
   u_tile_0      4426      439.7      456.3
   clk latency from 435.2 ps at u_tile_6/u_control.u_beat.q[7]$_DFF_P_/CLK to 544.4 ps at g_sram[9].u_sram.u_macro/clk
   FAIL setup: slack -0.4 ps at u_tile_1/u_control.u_tables.q[110]$_DFF_P_/D
   FAIL clk skew 109.2 ps over the limit of 100 ps

The setup miss lies inside tile 1, on a path that the tile alone meets by
27 ps or more: with the top's tree at its clock pin, launch and capture
come 80 ps apart on the tile's own tree. Hold at FF is +0.3 ps flat against
+11.9 ps alone, which leaves the tile's margin of 10 ps almost spent.

Top: what the first runs found
------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Seen
     - Cause
     - Fix
   * - first detailed route
     - DRT-0073: no access to 1,728 tile pins
     - tiles placed between track positions, so their pins were off the
       M4 and M5 tracks
     - corners on the placement grid and the pins' tracks, after the
       tile's flip (channels 10.8 um, margins 4.32 um)
   * - second detailed route
     - no access to the SRAMs' M4 pins
     - the same, for the SRAMs' y
     - SRAM rows on a 2.16 um grid
   * - after the resynthesis for the reset copies
     - 1,379 router violations, -166 ps at global route
     - a 4.5 um strip between the tiles and the first SRAM took every wire
       into the arm
     - SRAM pairs packed east, an 8.8 um corridor; the route closed with
       no violation
   * - first global route
     - -20 ps on the reset net of 9,757 flops
     - one register fed every unit across the die
     - a reset register for each unit (RTL, 1aae1d7)
   * - first sign-off run
     - workload wrong on the final netlist; five SRAM clock pins differ
       from the RTL
     - five SRAMs were hung on leaves behind clock gates
     - only leaves that buffers alone join to the root
   * - first sign-off run
     - tiles 2 to 6 and the mirrored SRAMs "not at their place" in the
       GDS; 52 DRC rules broken in the middle slot
     - the GDS merge read the tile's LEF by a relative path, which KLayout
       takes from the DEF's folder, so the flipped tiles lost their size
     - absolute LEF paths, and an outline on the boundary layer of each
       SRAM, which has no layout in the kit
   * - first sign-off run, tile and top
     - gate-level runs from a random start failed on assertions
     - the registered unit resets are live for the first edges
     - the testbench turns assertions on after four edges of reset
   * - second sign-off run
     - VSS drop 2.36% at SRAM 9 (limit 2.25%)
     - the first bump map left SRAM 9 40 um from a VSS site
     - columns of sites 20 um in from both edges
   * - flat timing, SS
     - 109.3 ps of clock skew (limit 100)
     - SRAM 9's clock at 544 ps, on a copy of a leaf 118 um away
     - tried: SRAM pins left on the tree builder's net (494 to 515 ps
       behind the tree, registers 493 to 516 ps), but that layout's
       detailed route had not closed after 15 minutes; open
   * - second sign-off run
     - 8 clock pins at 86.6 ps of slew at TT (limit 60)
     - detours of one leaf net in the hub's crowded rows
     - the ECO stage evens out the routed tree first; its round on
       ``clk`` was taken back (skew and slack got worse), so the slew
       stays
   * - global route of the top
     - 15,960 buffers on some 14,400 nets into or over the tiles
     - the router's repair sharpens edges there against crosstalk
     - tried: aiming repairs at table-based timing; it did not stop the
       buffering and cost 95 ps at global route, so it was dropped

Congestion
----------

Global routing of the top overflows in two places: the channel between
tiles 2 and 3 (y 84 to 95 um, x 180 to 265 um), through which every
east-west wire between the hub and the arm runs on M2, M4 and M6, and the
strip east of tile 3 (x 260 to 270 um) that leads down to it. M7 over the
tiles runs north-south only. The detailed route closes (no violation on
the layout signed off here), but a change of the tile's views moved the
top's placement enough that the route did not close within 15 minutes,
so the margin is small. The lasting cure lies in the floorplan: a second
way from the hub to the arm, or hub logic that needs fewer wires into the
arm.

Determinism
-----------

With the same inputs at 8 threads the layout repeats exactly: the top's
global route gave -70.4 ps, -30.7 ps of hold and -190.8 ps of total
slack in two runs, and the tile's ECO DEF had the same checksum when
built again. The GDS did not keep its checksum when it was written again
from the same DEF, so the top's sign-off must read the tile GDS that the
tile's own run read.
