Power recovery
==============

Release 1.0.1 closes at 1.0 GHz with setup in hand at both levels. This
record finds where its power goes and what of it the engine does not need,
before any change is made. The figures come from ``make signoff`` of
5e6b24d, whose design and layout scripts are those of release 1.0.1
(bf6f4a4), and agree with that release's record: 6.985 mW for the tile and
115.3 mW for the engine at TT, on the activity of the sign-off bench's
sustained workload.

``scripts/power_breakdown.py`` reads the sign-off run's instance report
(``power/instances.tsv``) and its activity file. It sorts each instance by
kind and by unit, and each register by how often its clock pin sees an
edge, relative to ``clk``, and by how often its output changes when it
does. A register that is clocked every cycle and whose output changes on
fewer than 5% of its edges is counted as holding. Combinational cells lose
their module names in synthesis, so their power is given for the level
as a whole. ``scripts/hold_buffers.py`` follows each hold buffer of the
routed netlist through the buffers after it to the pins it ends on.

Tile
----

.. list-table:: ``qr_tile`` at TT, 6.985 mW
   :header-rows: 1

   * - Kind
     - Cells
     - mW
   * - registers
     - 4,426
     - 3.185
   * - combinational logic
     - 19,945
     - 1.896
   * - clock tree buffers
     - 453
     - 1.346
   * - repair buffers
     - 1,474
     - 0.449
   * - hold buffers
     - 2,101
     - 0.044
   * - clock gates
     - 68
     - 0.041
   * - port buffers
     - 202
     - 0.024

Leakage is 0.066 mW of the total. The registers and the tree that
clocks them are two thirds of the tile.

.. list-table:: Tile registers by how often they are clocked
   :header-rows: 1

   * - Unit
     - Registers
     - mW
     - Clocked every cycle
     - Clocked on under 20% of cycles
     - Clocked every cycle and holding
   * - boundary unit (``u_boundary``)
     - 1,153
     - 1.396
     - 1,153
     - 0
     - 1,098 (1.324 mW)
   * - rotation unit (``u_rotator``)
     - 824
     - 1.268
     - 824
     - 0
     - 67 (0.082 mW)
   * - control (``u_control``)
     - 169
     - 0.198
     - 144
     - 25
     - 115 (0.142 mW)
   * - input register (``u_in_data``)
     - 89
     - 0.122
     - 89
     - 0
     - 9 (0.011 mW)
   * - factor store, elements, weights, accumulators and the rest
     - 2,191
     - 0.201
     - 6
     - 2,185
     - 4

Every register outside the boundary unit, the rotation unit, the control
tables and the input register already sits behind a clock gate of its own,
and together they take 0.2 mW. The four units above have only the gate
that stops them in a stall, so they see every edge of the workload.

Top level
---------

.. list-table:: ``pre_top``'s own cells at TT, 34.378 mW
   :header-rows: 1

   * - Kind
     - Cells
     - mW
   * - SRAMs (Liberty's internal power)
     - 10
     - 28.329
   * - clock tree buffers
     - 1,311
     - 1.793
   * - registers
     - 9,765
     - 1.392
   * - combinational logic
     - 23,025
     - 1.371
   * - repair buffers
     - 5,956
     - 0.992
   * - port buffers
     - 734
     - 0.294
   * - hold buffers
     - 7,562
     - 0.124
   * - clock gates
     - 196
     - 0.083

The engine's 115.3 mW adds to these the eight tiles at 6.985 mW each and
the sign-off configuration's 2.5 mW for each SRAM. Of the top's registers,
the row builder's take 0.988 mW (412 of them clocked on 20 to 95% of
cycles, 0.677 mW); every other unit's registers together take 0.40 mW,
since the top's registers are gated by unit and by field. Only 79 of the
top's registers are clocked every cycle and hold (0.10 mW), most of them in
the hub, the output unit and the power rebalancer.

Hold buffers by the pin that they end on, in the routed netlists:

.. list-table::
   :header-rows: 1

   * - Ends on
     - Top
     - Each tile
   * - a register's scan input (``SI``)
     - 5,853
     - 1,787
   * - a register's data input (``D``)
     - 1,511
     - 305
   * - logic or an output port
     - 197
     - 9
   * - an SRAM input
     - 1
     - 0

The SRAMs' inputs take no hold buffers. Their clock pins are sinks of the
register tree, and the worst hold at an SRAM input is +32.2 ps at FF with
no buffer on the path (see the layout chapter, Clock tree).

Items the engine does not need
------------------------------

1. The boundary unit's pipeline is clocked every cycle, and 1,098 of its
   1,153 registers hold their value on at least 95% of those edges. That
   is 1.32 mW a tile and 10.6 mW over the eight tiles, 9% of the engine,
   before the leaf buffers that clock these registers are counted. The unit
   forms one rotation for each factor row that a row passes, so it is busy
   a few cycles in each 64-cycle row interval.
2. The hold buffers on the scan chains' links: 5,853 at the top and 1,787
   in each tile, 20,149 in all, or 7% of the engine's placed cells. They
   take little power (0.124 mW at the top, 0.044 mW a tile), since a link's
   buffer switches only with the register before it, but they are most of
   the hold buffers. The chains were ordered by place before the tree was
   built, so neighbours on a chain often hang on leaves of different
   arrival.
3. The control unit's tables are clocked every cycle, and 115 of their
   169 registers hold: 0.14 mW a tile, 1.1 mW over the eight tiles.

The rotation unit's registers are clocked every cycle too, but their
outputs change on most edges, since the operand registers load zeros
between rotations. What of them can be gated is found with the gating of
the boundary unit.
