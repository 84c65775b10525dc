Array
=====

The QR array is eight identical tiles (``qr_tile``, instances ``u_tile_0``
to ``u_tile_7``) and the hub (``pre_hub``) at the top level. Tile t holds
factor columns t and 15-t and half of target column t mod 4 (rows 0 to 7 in
tiles 0 to 3, rows 8 to 15 in tiles 4 to 7), 25 entries in all. The tiles
talk to each other only through the hub, over two lanes that every tile
receives: the broadcast lane (``bc_*``) and the row feed lane (``rf_*``).

Every tile runs the same static schedule, a table indexed by the cycle
within the row interval and the tile number, and a second table indexed by
the cycle of back-substitution. ``model/array_schedule.py`` builds both,
writes them into ``rtl/tile/qr_schedule_pkg.sv`` and prints the tables of
this chapter. ``model/array_check.py`` runs a cycle model of the array on
those tables and compares its new weights with the reference model.

Tile
----

A tile contains the factor store (``qr_store``), the boundary unit
(``qr_boundary``), the rotation unit (``qr_rotator``), the control
(``qr_control``) and the operand registers around them. Every register bank
sits behind its own clock gate (``qr_bank``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous; registered in the tile
   * - ``tile_id``
     - in
     - 3
     - tile number, tied at the top; loaded during reset
   * - ``stall_in``
     - in
     - 1
     - the sequencer's stall register; registered in the tile
   * - ``rf_valid``, ``rf_tag``, ``rf_data``
     - in
     - 1, 12, 36
     - row feed lane from the hub
   * - ``bc_valid``, ``bc_tag``, ``bc_data``
     - in
     - 1, 12, 42
     - broadcast lane from the hub
   * - ``po_valid``, ``po_tag``, ``po_data``
     - out
     - 1, 14, 42
     - output register to the hub; ``po_valid`` is low from the second
       ``clk`` edge at which ``rst_n`` is sampled low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     - scan chains, stitched by the flow; ``scan_out`` is low in the RTL

Every input goes straight into a register and every output comes from one.
The parameter ``ROT_NMUL`` (3 to 5, default 5) sets the multipliers of the
rotation unit and selects the matching tables. Nothing else is a parameter.

Lane beats
^^^^^^^^^^

A tag is ``{kind[2:0], high[4:0], low[3:0]}``. ``po_tag`` puts the lane
(0 to the hub only, 1 broadcast, 2 row feed) above it, in bits 13 and 12.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - High
     - Low
     - Data
   * - 1
     - start
     - bit 1 first row, bit 0 last row
     - 0
     - ``REG_DIAG`` in bits 16 to 0
   * - 2
     - element
     - 0 to 15 for x[p], 16 to 19 for t[l]
     - 0
     - ``{im, re}``, 2 x 18 bits
   * - 3
     - rotation
     - step
     - row number mod 16
     - ``{s_im, s_re, c}``, 3 x 14 bits
   * - 4
     - running target
     - layer
     - row number mod 16
     - ``{im, re}``, 2 x 18 bits
   * - 5
     - factor entry
     - row k
     - column j
     - R[k][j] as ``{im, re}``, 2 x 18 bits
   * - 6
     - reciprocal
     - row k
     - 0
     - ``{zero, h, y}`` of R[k][k], 22 bits
   * - 7
     - new weight
     - port k
     - layer
     - ``{im, re}``, 2 x 16 bits

A beat leaves a tile's output register at cycle c, is in the hub's lane
register at c + 1 and in every tile's input register at c + 2, so the pivot
sees its own rotation in the same cycle as the other tiles. The hub places
a tile's beat on the lane that its ``po_tag`` names, and collects the new
weights whatever their lane.

Hub
^^^

The hub takes row 0 of a solve whenever the array is free and the later rows
on a 64-cycle grid from it (``row_ready`` is high in one cycle of each
interval). A row that is not offered in its cycle leaves an empty slot,
which every tile skips. The taken row waits in a buffer of 20 elements. The
cycle after the take, the hub sends a start beat on the row feed with the
row's flags and ``REG_DIAG``, then x[0] to x[15] and t[0] to t[3], one a
cycle. Row 0 of the next solve is taken no earlier than 391 cycles after
the last row of the previous one (``restart`` in the tables), when its
operations no longer meet those of back-substitution. After a reset the hub
waits four cycles before it takes a row, because the tiles see the reset
through two more registers.

The hub gathers the four layers of a port (from tiles 0 to 3, or 4 to 7)
into ``wn_data`` and raises ``wn_valid`` for one cycle when the word is
complete. The four layers of one port arrive in two consecutive cycles, and
the next port's first layer at least eight cycles after this port's first.
``solve_done`` rises with the 16th word
of a solve.

Row schedule
------------

Cycle 0 of a row is the cycle in which element x[0] is in the tiles' row
feed register. The start beat the cycle before restarts each tile's phase
counter, so the tiles follow the hub without a common start. A row keeps
its flags (valid, first, last) in a shift register that moves once an
interval, and each operation of the tables names how many intervals back
its row started. An empty row slot clears the valid flag and every
operation of that row is skipped.

Step k uses the diagonal R[k][k] of its pivot tile (k for k < 8, 15-k
otherwise) and the row element x[k] after step k-1. The boundary unit forms
the rotation, which goes out on the broadcast lane. Every tile that owns a
column j > k, or the row's target at step k, rotates its entry and its
running element with it. The rotation of column k+1 in the next pivot tile
comes first, and its new element goes from the rotator's output straight
into the boundary unit, so a step takes the boundary latency, three cycles
of lanes and the rotator latency.

.. list-table::
   :header-rows: 1

   * - Operation
     - Cycles
   * - boundary unit, issue to result
     - 9
   * - result to the lane registers of every tile
     - 3
   * - rotation of the next pivot element, issue to result
     - 4
   * - step latency, least
     - 16

The 16 rotations of a row must reach the broadcast lane in 16 different
cycles of the 64-cycle interval, because the rows before it are still in
flight. With 16
cycles a step, steps k, k+4, k+8 and k+12 of consecutive rows would meet,
so steps 3, 7 and 11 take 17 cycles. The mean step latency is 16.2 and the
largest 17.

The tables below hold for ``ROT_NMUL`` = 5 with the units' latencies of 9
and 4 cycles. Cycles count from cycle 0 of the row.

.. list-table::
   :header-rows: 1

   * - Step
     - Pivot tile
     - Boundary issue
     - Rotation at the tiles
     - Step latency
   * - 0
     - 0
     - 1
     - 13
     - 16
   * - 1
     - 1
     - 17
     - 29
     - 16
   * - 2
     - 2
     - 33
     - 45
     - 16
   * - 3
     - 3
     - 49
     - 61
     - 17
   * - 4
     - 4
     - 66
     - 78
     - 16
   * - 5
     - 5
     - 82
     - 94
     - 16
   * - 6
     - 6
     - 98
     - 110
     - 16
   * - 7
     - 7
     - 114
     - 126
     - 17
   * - 8
     - 7
     - 131
     - 143
     - 16
   * - 9
     - 6
     - 147
     - 159
     - 16
   * - 10
     - 5
     - 163
     - 175
     - 16
   * - 11
     - 4
     - 179
     - 191
     - 17
   * - 12
     - 3
     - 196
     - 208
     - 16
   * - 13
     - 2
     - 212
     - 224
     - 16
   * - 14
     - 1
     - 228
     - 240
     - 16
   * - 15
     - 0
     - 244
     - 256
     -

The rotations of each tile follow. A is column t, B column 15-t and Z the
running target. A rotation holds the multipliers for two cycles, so no
issue cycle of a tile lies within one of another modulo 64. The first row of
a solve reads zero in place of the stored entry and ``REG_DIAG`` in place of
the diagonal, so the factor restarts from lambda times the identity without
a clearing pass.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Tile
     - Issue times (step and column)
   * - 0
     - 17 (0Z), 19 (0B), 29 (1Z), 33 (1B), 45 (2Z), 52 (2B), 61 (3Z), 65 (3B), 78 (4Z), 85 (4B), 95 (5Z), 99 (5B), 114 (6Z), 118 (6B), 127 (7Z), 131 (7B), 151 (8B), 165 (9B), 184 (10B), 197 (11B), 217 (12B), 231 (13B), 240 (14B)
   * - 1
     - 13 (0A), 18 (0Z), 20 (0B), 29 (1Z), 36 (1B), 45 (2Z), 49 (2B), 61 (3Z), 65 (3B), 79 (4Z), 86 (4B), 98 (5Z), 102 (5B), 111 (6Z), 115 (6B), 127 (7Z), 131 (7B), 152 (8B), 168 (9B), 181 (10B), 197 (11B), 218 (12B), 224 (13B)
   * - 2
     - 13 (0A), 19 (0Z), 23 (0B), 29 (1A), 31 (1Z), 35 (1B), 45 (2Z), 49 (2B), 61 (3Z), 65 (3B), 85 (4Z), 89 (4B), 97 (5Z), 101 (5B), 111 (6Z), 115 (6B), 127 (7Z), 131 (7B), 155 (8B), 167 (9B), 181 (10B), 197 (11B), 208 (12B)
   * - 3
     - 13 (0A), 17 (0B), 20 (0Z), 29 (1A), 31 (1Z), 35 (1B), 45 (2A), 47 (2Z), 51 (2B), 61 (3Z), 68 (3B), 79 (4Z), 86 (4B), 97 (5Z), 101 (5B), 113 (6Z), 117 (6B), 130 (7Z), 134 (7B), 152 (8B), 167 (9B), 183 (10B), 192 (11B)
   * - 4
     - 13 (0A), 15 (0B), 29 (1A), 31 (1B), 45 (2A), 49 (2B), 62 (3A), 64 (3B), 81 (4B), 97 (5B), 115 (6B), 130 (7B), 147 (8B), 149 (8Z), 163 (9B), 165 (9Z), 175 (10B), 181 (10Z), 196 (11Z), 215 (12Z), 231 (13Z), 247 (14Z), 262 (15Z)
   * - 5
     - 16 (0A), 18 (0B), 29 (1A), 33 (1B), 45 (2A), 47 (2B), 61 (3A), 63 (3B), 78 (4A), 84 (4B), 99 (5B), 113 (6B), 129 (7B), 150 (8B), 152 (8Z), 159 (9B), 165 (9Z), 179 (10Z), 195 (11Z), 218 (12Z), 231 (13Z), 245 (14Z), 261 (15Z)
   * - 6
     - 13 (0A), 19 (0B), 32 (1A), 34 (1B), 45 (2A), 47 (2B), 61 (3A), 63 (3B), 81 (4A), 85 (4B), 94 (5A), 100 (5B), 113 (6B), 129 (7B), 143 (8B), 151 (8Z), 166 (9Z), 179 (10Z), 195 (11Z), 217 (12Z), 232 (13Z), 245 (14Z), 261 (15Z)
   * - 7
     - 13 (0A), 15 (0B), 29 (1A), 31 (1B), 48 (2A), 50 (2B), 61 (3A), 65 (3B), 81 (4A), 83 (4B), 97 (5A), 99 (5B), 110 (6A), 116 (6B), 127 (7B), 150 (8Z), 165 (9Z), 182 (10Z), 195 (11Z), 216 (12Z), 231 (13Z), 248 (14Z), 261 (15Z)

A rotation that is used in its arrival cycle is read from the broadcast
register, and a later one from one of four rotation registers, loaded in
the arrival cycle. The running elements of a row live in element
registers, one set per row in flight: two for column t, four for column
15-t and three for the target. The last rotation of a column writes no
element register, since its result goes straight into the boundary unit.

The running target of layer l leaves tile l after step 7. Tiles 0 and 1
send it in cycle 145 of the row, tiles 2 and 3 in cycle 146, on the
broadcast lane for even layers and the row feed lane for odd ones, and tile
l+4 takes it into its target register three cycles later, in cycles 148
and 149. These are cycles 20 and 21 of the next interval, just after the
row feed's own beats in cycles -1 to 19.

Back-substitution
-----------------

In the last row of a solve, each pivot tile also sends the final diagonal
of its step through the boundary unit in reciprocal mode, one cycle after
its result, and keeps the reciprocal. Tiles 4 to 7 then find the new
weights of rows 8 to 15 and tiles 0 to 3 those of rows 0 to 7, each tile
for its own layer, so that the target entries never move. A row k starts
from its target entry Z[k][l] times 2^15 and takes one MAC for each column
j > k and a FIN. The tiles of a group issue the same operation in the same
cycle. The factor entries, the reciprocals and the weights of rows 8 to 15,
which tiles 0 to 3 need, cross on both lanes.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - From
     - To
   * - factor entry R[k][j], j > k
     - 120
     - tile of column j
     - tiles of row k's group, in the cycle of the MAC
   * - reciprocal of R[k][k]
     - 16
     - tile of column k
     - tiles of row k's group, at the FIN or up to 24 cycles ahead
   * - new weight Wn[k][l], k >= 8
     - 32
     - tile l+4
     - tile l, layers 0 and 1 with the result, 2 and 3 a cycle later

The chain of a layer is FIN(15), then for each row below a MAC with the
weight just found and a FIN, eight cycles a row with the rotator's latency
of 4. The accumulator and the new weight go from the rotator's output
straight back into its input where the chain needs them, and into
registers otherwise: six accumulators, seven weights and one reciprocal a
tile. The chain crosses from tile l+4 to tile l after row 8, which costs
five more cycles than a step within a tile. Tiles 0 to 3 carry 100 operations against 36 in tiles 4
to 7, and their rotator is busy in every cycle from cycle 334 to cycle 383,
so the last rows of tiles 0 to 3 finish 15 cycles behind the chain alone.

The beat-by-beat schedule follows, in cycles of the last row. An operation
appears at its issue cycle, an item of a lane at the cycle in which it is in
the tiles' input registers. 1/R[k][k] stands for the reciprocal of the
diagonal.

.. list-table::
   :header-rows: 1
   :widths: 8 18 18 28 28

   * - Cycle
     - Tiles 4 to 7 issue
     - Tiles 0 to 3 issue
     - Broadcast lane
     - Row feed lane
   * - 267
     - FIN(15)
     -
     - 1/R[15][15]
     -
   * - 271
     - MAC(14,15)
     -
     - R[14][15]
     -
   * - 272
     - MAC(13,15)
     -
     - R[13][15]
     -
   * - 273
     - MAC(12,15)
     -
     - R[12][15]
     - 1/R[14][14]
   * - 274
     -
     -
     - Wn[15][0]
     - Wn[15][1]
   * - 275
     - FIN(14)
     -
     - Wn[15][2]
     - Wn[15][3]
   * - 276
     - MAC(11,15)
     -
     - R[11][15]
     -
   * - 277
     - MAC(10,15)
     -
     - R[10][15]
     -
   * - 278
     - MAC(9,15)
     -
     - R[9][15]
     - 1/R[13][13]
   * - 279
     - MAC(13,14)
     - MAC(7,15)
     - R[13][14]
     - R[7][15]
   * - 280
     - MAC(12,14)
     - MAC(6,15)
     - R[12][14]
     - R[6][15]
   * - 281
     - MAC(11,14)
     - MAC(5,15)
     - R[11][14]
     - R[5][15]
   * - 282
     -
     -
     - Wn[14][0]
     - Wn[14][1]
   * - 283
     - FIN(13)
     -
     - Wn[14][2]
     - Wn[14][3]
   * - 285
     - MAC(10,14)
     - MAC(4,15)
     - R[10][14]
     - R[4][15]
   * - 286
     - MAC(9,14)
     - MAC(3,15)
     - R[9][14]
     - R[3][15]
   * - 287
     - MAC(12,13)
     - MAC(7,14)
     - R[12][13]
     - R[7][14]
   * - 289
     -
     -
     - 1/R[12][12]
     -
   * - 290
     -
     -
     - Wn[13][0]
     - Wn[13][1]
   * - 291
     - FIN(12)
     -
     - Wn[13][2]
     - Wn[13][3]
   * - 292
     - MAC(11,13)
     - MAC(6,14)
     - R[11][13]
     - R[6][14]
   * - 293
     - MAC(10,13)
     - MAC(5,14)
     - R[10][13]
     - R[5][14]
   * - 294
     - MAC(8,15)
     - MAC(7,13)
     - R[8][15]
     - R[7][13]
   * - 295
     - MAC(9,13)
     - MAC(4,14)
     - R[9][13]
     - R[4][14]
   * - 296
     - MAC(11,12)
     - MAC(6,13)
     - R[11][12]
     - R[6][13]
   * - 297
     - MAC(10,12)
     - MAC(5,13)
     - R[10][12]
     - R[5][13]
   * - 298
     -
     -
     - Wn[12][0]
     - Wn[12][1]
   * - 299
     -
     -
     - Wn[12][2]
     - Wn[12][3]
   * - 300
     - FIN(11)
     - MAC(7,12)
     - 1/R[11][11]
     - R[7][12]
   * - 301
     - MAC(8,14)
     - MAC(6,12)
     - R[8][14]
     - R[6][12]
   * - 302
     - MAC(9,12)
     - MAC(4,13)
     - R[9][12]
     - R[4][13]
   * - 303
     -
     - MAC(5,12)
     - R[5][12]
     - 1/R[10][10]
   * - 304
     - MAC(10,11)
     - MAC(3,14)
     - R[10][11]
     - R[3][14]
   * - 305
     - MAC(8,13)
     - MAC(2,15)
     - R[8][13]
     - R[2][15]
   * - 306
     - MAC(9,11)
     - MAC(4,12)
     - R[9][11]
     - R[4][12]
   * - 307
     -
     -
     - Wn[11][0]
     - Wn[11][1]
   * - 308
     - FIN(10)
     -
     - Wn[11][2]
     - Wn[11][3]
   * - 309
     - MAC(8,12)
     - MAC(7,11)
     - R[8][12]
     - R[7][11]
   * - 310
     -
     - MAC(6,11)
     - R[6][11]
     -
   * - 311
     -
     - MAC(5,11)
     - R[5][11]
     -
   * - 312
     - MAC(9,10)
     - MAC(3,13)
     - R[9][10]
     - R[3][13]
   * - 313
     - MAC(8,11)
     - MAC(2,14)
     - R[8][11]
     - R[2][14]
   * - 314
     -
     - MAC(1,15)
     - R[1][15]
     - 1/R[9][9]
   * - 315
     -
     -
     - Wn[10][0]
     - Wn[10][1]
   * - 316
     - FIN(9)
     -
     - Wn[10][2]
     - Wn[10][3]
   * - 317
     - MAC(8,10)
     - MAC(4,11)
     - R[8][10]
     - R[4][11]
   * - 318
     -
     - MAC(7,10)
     - R[7][10]
     -
   * - 319
     -
     - MAC(6,10)
     - R[6][10]
     -
   * - 320
     -
     - MAC(5,10)
     - R[5][10]
     -
   * - 321
     - MAC(8,9)
     - MAC(3,12)
     - R[8][9]
     - R[3][12]
   * - 322
     -
     - MAC(2,13)
     - R[2][13]
     -
   * - 323
     -
     -
     - Wn[9][0]
     - Wn[9][1]
   * - 324
     -
     -
     - Wn[9][2]
     - Wn[9][3]
   * - 325
     - FIN(8)
     - MAC(7,9)
     - 1/R[8][8]
     - R[7][9]
   * - 326
     -
     - MAC(6,9)
     - R[6][9]
     -
   * - 327
     -
     - MAC(1,14)
     - R[1][14]
     -
   * - 328
     -
     - MAC(0,15)
     - R[0][15]
     -
   * - 329
     -
     - MAC(5,9)
     - R[5][9]
     -
   * - 330
     -
     - MAC(4,10)
     - R[4][10]
     -
   * - 331
     -
     - MAC(3,11)
     - R[3][11]
     -
   * - 332
     -
     -
     - Wn[8][0]
     - Wn[8][1]
   * - 333
     -
     -
     - Wn[8][2]
     - Wn[8][3]
   * - 334
     -
     - MAC(7,8)
     - R[7][8]
     -
   * - 335
     -
     - MAC(6,8)
     - R[6][8]
     -
   * - 336
     -
     - MAC(2,12)
     - R[2][12]
     -
   * - 337
     -
     - MAC(1,13)
     - R[1][13]
     -
   * - 338
     -
     - FIN(7)
     - 1/R[7][7]
     -
   * - 339
     -
     - MAC(0,14)
     - R[0][14]
     -
   * - 340
     -
     - MAC(5,8)
     - R[5][8]
     -
   * - 341
     -
     - MAC(4,9)
     - R[4][9]
     -
   * - 342
     -
     - MAC(6,7)
     - R[6][7]
     -
   * - 343
     -
     - MAC(3,10)
     - R[3][10]
     -
   * - 344
     -
     - MAC(2,11)
     - R[2][11]
     -
   * - 345
     -
     - MAC(5,7)
     - R[5][7]
     -
   * - 346
     -
     - MAC(1,12)
     - R[1][12]
     -
   * - 347
     -
     - MAC(0,13)
     - R[0][13]
     -
   * - 348
     -
     - FIN(6)
     - 1/R[6][6]
     -
   * - 349
     -
     - MAC(4,8)
     - R[4][8]
     -
   * - 350
     -
     - MAC(3,9)
     - R[3][9]
     -
   * - 351
     -
     - MAC(2,10)
     - R[2][10]
     -
   * - 352
     -
     - MAC(1,11)
     - R[1][11]
     -
   * - 353
     -
     - MAC(0,12)
     - R[0][12]
     -
   * - 354
     -
     - MAC(5,6)
     - R[5][6]
     -
   * - 355
     -
     - MAC(4,7)
     - R[4][7]
     -
   * - 356
     -
     - MAC(3,8)
     - R[3][8]
     -
   * - 357
     -
     - MAC(2,9)
     - R[2][9]
     -
   * - 358
     -
     - MAC(1,10)
     - R[1][10]
     -
   * - 359
     -
     - MAC(0,11)
     - R[0][11]
     -
   * - 360
     -
     - FIN(5)
     - 1/R[5][5]
     -
   * - 361
     -
     - MAC(4,6)
     - R[4][6]
     -
   * - 362
     -
     - MAC(3,7)
     - R[3][7]
     -
   * - 363
     -
     - MAC(2,8)
     - R[2][8]
     -
   * - 364
     -
     - MAC(1,9)
     - R[1][9]
     -
   * - 365
     -
     - MAC(0,10)
     - R[0][10]
     -
   * - 366
     -
     - MAC(4,5)
     - R[4][5]
     -
   * - 367
     -
     - MAC(3,6)
     - R[3][6]
     -
   * - 368
     -
     - MAC(2,7)
     - R[2][7]
     -
   * - 369
     -
     - MAC(1,8)
     - R[1][8]
     -
   * - 370
     -
     - MAC(0,9)
     - R[0][9]
     -
   * - 371
     -
     - FIN(4)
     - 1/R[4][4]
     -
   * - 372
     -
     - MAC(3,5)
     - R[3][5]
     -
   * - 373
     -
     - MAC(2,6)
     - R[2][6]
     -
   * - 374
     -
     - MAC(1,7)
     - R[1][7]
     -
   * - 375
     -
     - MAC(0,8)
     - R[0][8]
     -
   * - 376
     -
     - MAC(3,4)
     - R[3][4]
     -
   * - 377
     -
     - MAC(2,5)
     - R[2][5]
     -
   * - 378
     -
     - MAC(1,6)
     - R[1][6]
     -
   * - 379
     -
     - MAC(0,7)
     - R[0][7]
     -
   * - 380
     -
     - FIN(3)
     - 1/R[3][3]
     -
   * - 381
     -
     - MAC(2,4)
     - R[2][4]
     -
   * - 382
     -
     - MAC(1,5)
     - R[1][5]
     -
   * - 383
     -
     - MAC(0,6)
     - R[0][6]
     -
   * - 385
     -
     - MAC(2,3)
     - R[2][3]
     -
   * - 386
     -
     - MAC(1,4)
     - R[1][4]
     -
   * - 387
     -
     - MAC(0,5)
     - R[0][5]
     -
   * - 389
     -
     - FIN(2)
     - 1/R[2][2]
     -
   * - 390
     -
     - MAC(1,3)
     - R[1][3]
     -
   * - 391
     -
     - MAC(0,4)
     - R[0][4]
     -
   * - 394
     -
     - MAC(1,2)
     - R[1][2]
     -
   * - 395
     -
     - MAC(0,3)
     - R[0][3]
     -
   * - 398
     -
     - FIN(1)
     - 1/R[1][1]
     -
   * - 399
     -
     - MAC(0,2)
     - R[0][2]
     -
   * - 403
     -
     - MAC(0,1)
     - R[0][1]
     -
   * - 407
     -
     - FIN(0)
     - 1/R[0][0]
     -

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
     - Basis
   * - row interval
     - 64
     - the hub's grid
   * - step latency
     - 16.2 mean, 17 largest
     - 9 + 3 + 4, with one extra cycle at steps 3, 7 and 11
   * - last row
     - 256
     - the rotation of step 15 is in the tiles' registers in cycle 256
   * - back-substitution
     - 158
     - from that rotation in the hub's register, cycle 255, to the last new weight, cycle 413
   * - solve interval
     - 3,399
     - 47 x 64 + 391, row 0 of the next solve taken 391 cycles after the last row

The array testbench (``tb/unit/array_tb.sv``) measured these figures on six
solves without stalls, in the simulator and in Verilator. Each cycle of
step latency adds 15 cycles to a solve.

Stall
-----

The tile registers ``stall_in`` on the ungated clock, and that register is
the tile's only view of the stall. Its complement enables every register
bank in the next cycle, with the bank's own enable and the reset as the
other terms of the clock gate. It is also the ``advance`` input of both
units, and a term of every clock gate in them (Datapath units chapter,
Flow control). The hub freezes on ``frozen``, the top's register matched
to the tiles'. At a frozen edge no register of the array changes, so the schedule,
the lanes and the units' pipelines resume where they stopped, and the new
weights after any pattern of stalls equal those of an unstalled run. The
testbench checks this with random stalls of up to 60 percent in bursts of
up to eight cycles.

Other widths
------------

At ``ROT_NMUL`` = 4 and 3 a rotation holds the multipliers for three and
four cycles and the rotator's latency is 5 and 6 cycles. The generator then
builds tables for a row interval of 96 and 128 cycles, with solve intervals
of 4,944 and 6,551 cycles. The cycle model checks both tables bit for bit,
but the testbench runs only the default width, and the hub must be given the
same ``ROT_NMUL`` as the tiles.

Checks
------

The generator places the boundary steps first, so that the broadcast slots,
the boundary units and the output registers of all tiles are free modulo the
row interval. It then places the rotations of each tile, the rotation for the
next pivot at the latest cycle that still meets the boundary step, and the
rest in deadline order. Back-substitution is placed cycle by cycle, the most
urgent operation first, with the rotator, the store read port, the senders'
output registers and both lanes reserved together with the tail of the last
rows. The next solve starts at the first cycle where none of its rows meets
back-substitution and every factor entry has been sent before it is
overwritten.

The cycle model runs two solves through the tables, with and without random
stalls, for each width. It fails on a rotator issue closer than the
multipliers allow, two boundary operations, two sources of an output
register or a lane, two writes of one register, and on any operand that is
not the value the step needs, which it tracks by name. Its results must
equal the reference model's. ``--fault`` moves one rotation by a cycle and
passes only if the check finds it. In the RTL, assertions in the control,
the tile and the hub repeat the same rules, and check the tag of every beat
that an operation reads.

Neither the cycle model nor the testbench has yet run an empty row slot
within a solve or a reset in the middle of a solve, and the tile has had no
timing analysis.
