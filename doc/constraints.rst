Constraints
===========

Each level has one SDC file for each mode, in ``constraints/``. The files
are written in ps and fF, the units of the ASAP7 libraries. Port budgets
count from the mean clock arrival at the level's registers
(``at_mean_arrival`` of the sign-off command's SDC procedures), so they stay valid once the
clock tree is built.

Modes and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk`` (top only)
     - ``scan_en``
   * - ``func``
     - 1,000 ps
     - 2,000 ps
     - held at 0
   * - ``shift``
     - 10,000 ps
     - 10,000 ps
     - held at 1

Every clock has a setup uncertainty of 30 ps and a hold uncertainty of
8 ps. Cell and net delays are derated by 5% early and late. The SRAM has
only a typical view, so its cell delays are derated by 10%. Timing is
signed off at SS (0.63 V, 100 C) for setup and at FF for hold.

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and
every output drives 4 fF.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` budget
     - Basis
   * - ``ld_valid``, ``ld_data``, ``ld_ready``
     - ``clk``
     - 450 ps
     - the beam-weight manager is across the die
   * - ``wo_ready``, ``wo_valid``, ``wo_data``, ``wo_last``
     - ``clk``
     - 400 ps
     - the beamforming datapath is adjacent
   * - ``ahb_*`` inputs, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``irq``
     - ``hclk``
     - 900 ps
     - AHB-Lite fabric
   * - ``rst_n``
     - ``clk``
     - 500 ps
     - registered at the pin
   * - ``hresetn``
     - ``hclk``
     - 1,000 ps
     - registered at the pin
   * - ``scan_in``, ``scan_out`` 0 to 231
     - ``clk``
     - 300 ps
     - chains of the tiles and of the top's ``clk`` logic
   * - ``scan_in``, ``scan_out`` 232 to 239
     - ``hclk``
     - 300 ps
     - chains of the register port

The budget is the largest input or output delay. Every minimum delay is 0.
In ``shift`` every port has 4,000 ps, 40% of the shift period.

Tile port budgets
-----------------

The tile is hardened alone, so its ports need budgets of their own. They
follow from the four one-cycle paths by which the tile meets the top. Each
path has a register at both ends, and the 970 ps left after the setup
uncertainty is shared between the tile, the top and the clock skew between
the two levels, which the flat timing of both levels holds to 100 ps.

The top's share is estimated from the floorplan. The hub logic sits in the
middle slot of the west square, and each tile turns the corner that
carries its pins toward it. With a tile side of 80 um, a register near the
middle of the hub slot reaches the farthest tile pin over about 145 um of
wire. A buffered M4 or M5 wire costs about 0.65 ps/um at SS, a flop's
clock-to-output about 55 ps and its setup about 40 ps. These are estimates
from the library tables and the plan's geometry, not results of a run.

.. list-table::
   :header-rows: 1

   * - Path
     - Top's share
     - Tile's share
     - Budget in the tile SDC
   * - broadcast out: pivot's ``po_*`` register to the hub register
     - wire 95, pivot selection 60, setup 40, skew 100: 295 ps
     - clock-to-output and output buffer: about 180 ps
     - output delay 500 ps on ``po_*``
   * - broadcast in and row feed: hub register to every ``bc_*`` and ``rf_*`` register
     - clock-to-output 55, eight-way wire 125, skew 100: 280 ps
     - input buffer, wire and setup: about 120 ps
     - input delay 500 ps on ``bc_*``, ``rf_*``
   * - stall: the sequencer's stall register to the ``stall_in`` register
     - as the broadcast: 280 ps
     - as the broadcast: about 120 ps
     - input delay 500 ps on ``stall_in``
   * - reset: the top's reset register to every bank of the tile
     - as the broadcast: 280 ps
     - tree to about 3,000 flops, reset gate and setup: about 250 ps
     - input delay 400 ps on ``rst_n``

A budget of 500 ps leaves at least 200 ps of margin on each side of the
broadcast and stall paths. The reset is the only tile input that fans out
inside the tile, so it gets 100 ps less outside. ``tile_id`` is tied at
the top and takes the hub's budget, so that no input is left untimed. In
``func`` the scan ports have 500 ps in the tile, which with the top's
300 ps at its own scan ports leaves room for the wire from the die edge to
the tile. The same figures stand in the tile's sign-off configuration as its
port limits.

The tile's clock and margins
----------------------------

The top's tree brings the core clock to each tile's ``clk`` pin. On the
routed top of the first full pass, read at SS with its extracted
parasitics, the edge there is 14.7 to 26.4 ps and the arrival 287 to
298 ps. The specification's port driver (``BUFx4_ASAP7_75t_R``) stands on
every tile input, the clock too, since sign-off's ``sdc`` check asks a
driving cell on each port; an input transition of 27 ps on ``clk`` in its
place was tried and failed that check. The driver gives the tile's clock
port an edge of the same order, and what is left between the two is
covered by the margins below. The arrival is common to every path inside
the tile, and the tile's port budgets count from the mean arrival at its
own registers, so it needs no constraint in the tile. A source latency
there would also enter the tile's timing views and be counted twice at
the top.

Flat timing of the first full pass showed what the tile loses inside the
engine. Its worst setup path inside ``u_tile_1`` had +27.1 ps with the
tile alone and -0.4 ps in flat timing, a loss of 27.5 ps, so the tile's
layout repairs setup with 40 ps in hand (its ``setup_margin``).

Hold inside a hardened block is known to read 4 to 6 ps worse in flat
timing than alone. Under the top's tree of release 1.0.1 it read no worse:
+14.9 ps at FF inside every tile in flat timing and in the tile's own
sign-off (run of 5e6b24d), since the top's part of every path inside the
tile is common to launch and capture. The tile's layout repairs hold with
16 ps in hand (its ``hold_margin``): the 5 ps that the top keeps at
sign-off, 5 ps for a loss in flat timing that a later floorplan of the top
may bring, and 6 ps for the hold that the tile's input paths lose under
the coupling bound (12.8 ps on release 1.3's layout).

The top repairs hold with 16 ps in hand at every stage, the ECO stage
included, which repairs on the extracted layout. Only ends that miss the
margin are mended, and an end repaired on estimated wires can come out a
few picoseconds lower once extracted. A pass by a few
picoseconds at sign-off is lost at the next floorplan drop, so the top's
hold at FF is held to at least 5 ps at sign-off, and its port skew to at
least 5 ps under the limit. With 10 ps in hand, the 559.44 um outline of
release 1.2 met hold in the layout's own timing with +10.2 ps, but
sign-off read +1.9 ps at FF (a load writer register into an SRAM's data
input) and flat timing +2.0 ps, 8 ps short of the layout's figure. The 16
ps are the 5 ps kept at sign-off, those 8 ps and 3 ps for the next drop.
They took the top from 245 to 1,263 hold buffers and gave +14.3 ps at
sign-off and +6.4 ps in flat timing at FF (runs record "Sizing on the
placed cells").

Exceptions
----------

Each exception has its reason in a comment right above it in the SDC.

.. list-table::
   :header-rows: 1

   * - Exception
     - Files
     - Reason
   * - ``set_case_analysis 0 scan_en``
     - ``*_func.sdc``
     - scan shift is off in functional mode
   * - ``set_case_analysis 1 scan_en``
     - ``*_shift.sdc``
     - scan shift is on, and every clock gate is open
   * - ``set_max_delay`` one ``clk`` period with ``-ignore_clock_latency``, both ways between ``clk`` and ``hclk``
     - ``pre_top_*.sdc``
     - the clocks are asynchronous, every crossing passes a two-flop
       synchronizer or a word held under a synchronized request, and the
       bound keeps a captured word ahead of its request
   * - ``set_false_path -hold``, both ways between ``clk`` and ``hclk``
     - ``pre_top_*.sdc``
     - no hold relation exists between asynchronous clocks

The ``shift`` files keep the same crossing bounds at one shift period.
The scan flops' ``SI`` checks carry no condition on ``SE``, so the shift
paths are also timed for hold in ``func``, where the layout is repaired.

Files derived from the constraints
----------------------------------

The tile's timing views for the top are written from the ``func`` SDC
without its ``set_driving_cell`` line, since the view would otherwise add
the clock port's driver to every arc. The layout stages and synthesis read
the ``func`` SDC of their level as it stands.
