Trial synthesis of the units
============================

Each unit was synthesized alone at the slow corner with a 1.0 ns clock,
30 ps of uncertainty and 5% derates, before the array's control and the
hub existed. Timing is the synthesis tool's estimate with wire load from
its layout model, or OpenSTA on the netlist with ideal wires where noted.
These counts decide the size questions that the plan left open.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Worst stage or slack
   * - ``qr_boundary``
     - 7,717
     - 1,132
     - 752 ps (OpenSTA, ideal wires)
   * - ``qr_rotator``, ``ROT_NMUL`` = 5
     - 7,488
     - 788
     - 762 ps (OpenSTA, ideal wires)
   * - ``qr_rotator``, ``ROT_NMUL`` = 3
     - 6,718
     - 944
     - 752 ps (OpenSTA, ideal wires)
   * - ``pre_rowbuild``
     - 9,899
     - 2,557
     - met by 4 ps
   * - ``pre_power``
     - 11,658
     - 2,815
     - +55.7 ps (OpenSTA, ideal wires)
   * - ``pre_out``
     - 2,244
     - 648
     - +44.2 ps (OpenSTA, ideal wires)
   * - ``pre_regs``
     - 3,483
     - 1,152
     - met
   * - ``pre_cdc``
     - 2,441
     - 1,179
     - met
   * - ``pre_load``
     - 446
     - 169
     - met
   * - ``pre_seq``
     - 426
     - 90
     - met by 59 ps
   * - ``pre_wb``
     - 507
     - 159
     - met by 440 ps
   * - ``pre_top`` without hub and tiles
     - 30,756
     - 8,738
     - met by 3 ps

Rotation unit size
------------------

The whole tile was synthesized at both values with the project's
synthesis script (commit 7dd51f5 with the tile's final ports): 24,593
cells (4,426 registers) at ``ROT_NMUL`` = 5 and 22,158 cells (4,278
registers) at 3. The rotation unit at three multipliers is only about 770
cells smaller, since a rotation then takes four cycles and its operands
and partial sums are held longer. The count at 5 lies nearer the planned
27,000 cells, so the plan's rule keeps ``ROT_NMUL`` at 5, the only value at
which the throughput targets hold.

Top size
--------

The top's own logic is about 31,000 cells before the hub, against 19,000
in the plan and the 38,000 of the sign-off limits. The differences are the
power rebalancer (11,700 against 5,000), which squares the four layers of
a word in one cycle because write-back can deliver a word a cycle, the
row builder (9,900 against 5,000 for the feeder and target unit), whose
row registers are held twice so that a finished row can wait for the hub
while the next one is built, and the register port with the crossing
(6,400 against 3,200), since the 1,024 headroom bits are held in both
clock domains. The top also holds about 7,800 ``clk`` flops, so it has
40 scan chains on ``clk`` rather than 24.

Not checked here: layout, scan flops (about 12 ps of extra setup each),
and the hub.
