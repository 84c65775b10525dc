Sizing on the placed cells
==========================

Release 1.1 sized the tile's die from synthesis's cell area, before the
scan flops were swapped in and the taps placed. Its cells filled 64.2%
of the 79.92 um die at the floorplan, not the specification's 60%, and
global placement ran at a fixed density of 0.65. An RTL change that made
the tile smaller took the die a step down and stopped placement (GPL-0302,
0.6534 needed), which is why the rotation unit's gating stayed out of
release 1.1 (runs record "Power recovery").

The floorplan now swaps the flops first, sizes the die on the swapped
netlist, places the taps and grows the die a step while the fill is above
60% (cb1c13f). The placement density follows from the fill measured at
the floorplan and each level's growth to the ECO stage (Layout chapter,
section Placement density). The floorplan check reads the fill back from
the floorplan stage and fails it above 60.0% or when a die one step
smaller would still hold it. Its new fault target builds a floorplan
sized the old way and sees it fail::

   FAIL  start_utilization: 3902.4 um2 of cells with scan flops and taps fill 64.54% of the core
         at the floorplan, at most 60%; one die step smaller, 66.37%
   floorplan check fails on a tile sized the old way, as it must

Each run below was judged with ``signoff run --only slack,electrical,power``
(and ``ir,clocks`` at the top) on its own layout, in a folder of its own.

Tile
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Die (um)
     - Fill at the floorplan
     - Density
     - Setup SS (ps)
     - Hold FF (ps)
     - Power TT (mW)
   * - release 1.1
     - f4deda2
     - 79.92
     - 64.2%
     - 0.65
     - +63.4
     - +9.3
     - 5.096
   * - sizing alone, 1.1's RTL
     - cb1c13f
     - 83.16
     - 59.50%
     - 0.6385
     - +63.6
     - +9.1
     - 5.084
   * - rotation unit gated
     - ed5f2f8
     - 83.16
     - 58.74%
     - 0.6385
     - +65.1
     - +9.6
     - 4.092
   * - control tables and input register gated
     - be6cf76
     - 83.16
     - 59.38%
     - 0.6385
     - +64.1
     - +9.9
     - 3.701

The larger die alone changed the tile's power by 0.2%. With both gatings
the synthesized area is 3,543 um2 (3,550 in release 1.1, 3,501 with the
rotation unit's gating alone), so the die stays at 83.16 um; 82.08 um
would have needed 21.6 um2 less with the rotation unit's change alone.
The power of the two RTL changes is recorded in the runs record "Power
recovery", section Release 1.2.

Top level
---------

The top takes its outline from the tile's side, so the 83.16 um tile made
it 559.44 by 279.72 um (540 by 270 um in release 1.1). Its first layouts
at that size failed, each for a reason of its own:

1. Detailed routing stopped with DRT-0073: 648 pins of the mirrored tiles
   had no access point. The floorplan put a mirrored tile's corner half a
   track pitch off the grid, which is right only for a side that is a
   whole number of pitches (79.92 um is 1,665 pitches of 0.048 um, 83.16
   um is 1,732.5). A flipped corner now takes twice the tracks' offset
   less the side, modulo the pitch.
2. Global routing overflowed in the wire channel into the arm, which the
   nearest grid points made 9.72 um wide (up to 36 wires on 29 tracks,
   1,348 congested cells between x = 180 and 280 um). One load stream net
   took a 440 ps detour, and the final report read -103.8 ps of setup and
   20 slew violations. A corner halfway between grid points now goes to
   the upper one, which makes that channel 11.88 um and the one above it
   9.72 um; global routing then passed with setup +14.0 ps.
3. Detailed routing left two M6 violations (corner and metal spacing) at
   (4.30, 99.32 um), where a top VDD strap ended flush beside tile 7's
   corner. The top's M5 and M6 straps now stop 0.2 um short of each tile.

These landed in 398e931. Global placement had meanwhile been tried at a
density derived from the top's own fill, 0.19 instead of 0.60, on the
release 1.1 floorplan. Wire length at global placement rose from 654 to
909 mm, setup before repair at placement from -97 to -649 ps, and slack
after it fell from +64.2 to +32.8 ps, with twice the buffers (1,784
against 897). The top therefore keeps its cells clustered, at the density
that the second term of the rule gives (0.5913).

.. list-table:: The top at 398e931 (release 1.1 tiles' RTL, 83.16 um tile)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 398e931
   * - outline
     - 540 by 270 um
     - 559.44 by 279.72 um
   * - setup at SS
     - +20.6 ps
     - +53.7 ps
   * - hold at FF
     - +9.3 ps
     - +8.2 ps
   * - port skew, ``clk`` at SS
     - 24.6 ps
     - 13.1 ps
   * - drop VDD, VSS
     - 1.32%, 1.72%
     - 1.20%, 1.58%
   * - top's own power at TT, tiles not counted
     - 59.4 mW
     - 59.9 mW

The top's own power rose by 0.5 mW with the longer wires. The drop fell
with the bump lattice centred on the larger box. Release 1.2 (runs record
"Releases", section Release 1.2) is this floorplan with both gatings in
the tile.

First release run
-----------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of 5846e40,
which held both gatings, exited 2. The tile passed whole (27 checks) and
so did the top's own checks of layout, timing, power, drop, DRC and LVS,
but three checks failed::

   FAIL  crossings    5 of 6 items passed
           fail synchroniser/u_cdc.acknowledge: u_cdc.run_flag to u_cdc.u_sync_run.stage1: stage 1
           of 2 (u_cdc.u_sync_run.stage1) must feed one flip-flop of its own clock and nothing else,
           and feeds scan_out[239], u_cdc.u_sync_run.stage2
   FAIL hold: slack -3.5 ps at u_load.wr_data[102]$_DFF_P_/D     (flat timing, SS)
   FAIL hold: slack -0.7 ps at u_out.u_fifo.g_entry[4].value_q[9]$_DFF_P_/SI     (flat timing, FF)

Two synchronizer first stages had come last together on chain 239, and
the rule that swapped the last two flops put the other one at the end.
The last flop that is no first stage now moves to the end, in the
stitching and in the ordering on the built tree (5ccf07b). The tree
stage's content sum did not count the ordering script, so a first
rebuild after the change kept the old chains; it is counted now.

The hold misses were at ports (``ld_data[102]``, ``scan_in[227]``) and
sign-off's own worst hold was +2.0 ps at FF, from a load writer register
into SRAM 0's data input, all of which the layout's timing read at +10
ps or more. Sign-off and flat timing read the top's hold 8 to 11 ps below
the layout's figure at this outline, where release 1.1 left +9.3 ps at
sign-off with the same 10 ps margin. Flat timing also resolves the port
budgets against a register at the mean of every register, the tiles'
included. In the release run of 7e555f0 that mean lies 15.4 ps earlier
at SS than the top's own, which sign-off uses (473.2 against 488.6 ps),
and 11.1 ps earlier at FF, so flat timing reads port hold that much low
(``ld_data[32]``: +6.7 ps flat, +21.9 ps at sign-off). That difference is
left in the check and listed as a weakness.
The top now repairs hold with 16 ps in hand (7e555f0, Constraints
chapter, section The tile's clock and margins):

.. list-table:: The top before and after the hold margin (own layout, ``signoff run --only slack,electrical`` and flat timing)
   :header-rows: 1

   * - Figure
     - 10 ps (5ccf07b)
     - 16 ps (7e555f0)
   * - sign-off setup at SS
     - +32.3 ps
     - +41.3 ps
   * - sign-off hold at FF
     - +1.9 ps
     - +14.3 ps
   * - flat hold at SS, FF
     - +5.0 ps, +2.0 ps
     - +6.7 ps, +6.4 ps
   * - hold buffers at the top
     - 245
     - 1,263
   * - placed cells at the top
     - 41,142
     - 42,060

Not done: no run sized the tile to shrink instead of grow, since the
scan flops, clock gates and taps are all needed and the tile's area limit
(6,950 um2) takes the 6,916 um2 die.
