Datapath units
==============

Each tile computes with two units. The boundary unit (``qr_boundary``)
forms the Givens rotation and the new diagonal of a pivot, and the
reciprocal of a diagonal for back-substitution. The rotation unit
(``qr_rotator``) applies a rotation to one factor entry and its row element,
and performs the multiply-subtract and the final rounding of
back-substitution. Both follow the Arithmetic chapter bit for bit and are
pipelined for 1.0 GHz at the slow corner.

Flow control
------------

Both units take ``clk``, ``rst_n`` (synchronous, active low), ``scan_en``
and ``advance``. The tile's control drives ``advance`` high when the unit
may move, which is the unit's enable and not the stall. Every clock gate of
a unit is a ``cg_clock_gate`` with ``scan_en`` as its test enable. The valid
bits and the rotation unit's phase counter sit behind a gate whose enable is
``advance | ~rst_n``, so a reset reaches them even while the tile is
stalled. The other registers are grouped by the edges at which they must
load, and each group's gate is enabled by ``advance`` and its load
condition. The tile's control tables and input register are gated in the
same way through their ``qr_bank`` wrappers, with ``run`` in place of
``advance``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Load condition
   * - boundary
     - stage s, for s from 1 to 9
     - an operation moves into stage s (``in_valid`` for stage 1, the
       valid bit of stage s - 1 otherwise)
   * - rotation
     - copy of a ROT's inputs for its later phases
     - a ROT is taken
   * - rotation
     - stage 1: operands, operation, tag, accumulator, shift and zero flag
     - ``in_valid``, or a ROT in a later phase
   * - rotation
     - stage 2: products, the products of the phase before, operation,
       phase, tag, shift and zero flag
     - the valid bit of stage 1
   * - rotation
     - place p of the result line
     - a result enters place p, or the one in place p - 1 moves on
   * - rotation
     - e' output register
     - stage 2 holds the products of a ROT's last phase
   * - control
     - back-substitution beat counter, ``bk_active`` and table
     - a back-substitution is triggered or running
   * - control
     - fields of the row entry's boundary, reciprocal, rotation and pass
       groups
     - the entry looked up for the next cycle has the group's valid bit set
   * - input register
     - tag and data of the row feed, and of the broadcast
     - a beat on the lane (``rf_valid``, ``bc_valid``)

A gated register keeps its value at the edges where its group does not
load. Such a value belongs to no operation in flight and is never read.
The control reads a row group's fields only when the group's valid bit is
set, and the tile's assertions check that each lane read by the schedule
has its valid bit high. The back-substitution table loads zero at the edge
after the last beat, so it holds zero between back-substitutions as it
did before. The phase counter, the row entry's valid bits and
``cap_reg`` still load at every edge with ``run``.

An operation is taken at a rising edge of ``clk`` at which ``in_valid`` and
``advance`` are both high. Its result is on the outputs, with ``out_valid``
high, after ``LATENCY`` advancing edges, counting the edge that took it as
the first. With ``advance`` held high, an operation presented in cycle t is
on the outputs in cycle t + ``LATENCY``. An edge with ``advance`` low moves
nothing, and the outputs hold their values until the next advancing edge.

Only the valid bits and the rotation unit's phase counter are reset. Every
other output is undefined while ``out_valid`` is low, and so is every output
field that does not belong to the operation.

Boundary unit
-------------

The boundary unit takes one operation on every advancing edge and has a
``LATENCY`` of 9. ``in_d`` is never negative, and an assertion checks it.

.. list-table::
   :header-rows: 1

   * - ``in_recip``
     - Condition
     - Results
   * - 0
     - ``x`` not zero
     - ``out_c``, ``out_s_re``, ``out_s_im`` and ``out_d`` as in the
       Rotation section of the Arithmetic chapter
   * - 0
     - ``x`` zero
     - the identity rotation, ``out_c`` = 4096, ``out_s`` = 0 and
       ``out_d`` = ``in_d``
   * - 1
     - ``d`` not zero
     - ``out_y`` and ``out_h`` of rsqrt(d^2, 36), ``out_zero`` = 0
   * - 1
     - ``d`` zero
     - ``out_zero`` = 1, ``out_y`` and ``out_h`` undefined

In reciprocal mode the element is replaced by zero at the input, so the same
pipeline forms rsqrt(d^2, 36). ``out_zero`` is high whenever ``d`` is zero,
in either mode.

Two restatements of the arithmetic keep the multipliers small, and both are
exact. First, q = 3 * 2^18 - floor(m * g^2 / 2^20) lies between 2^19 - 4008
and 2^19 + 4080 for every normalized mantissa m, so the unit keeps only
delta = q - 2^19 in 14 bits and forms y = rne(g * 2^19 + g * delta, 15).
Because g * 2^19 is an even multiple of 2^15, the tie rule is unaffected.
Over the same mantissas y lies between 16384 and 32765, so y needs 15
bits. ``model/make_unit_vectors.py`` checks both statements against
``rsqrt`` over all 196,608 mantissas each time it runs. Second, d and both
components of x are below 2^(18 - h), so d * 2^h fits in 18 bits and
x * 2^h in 19 bits. With these scaled operands, c and s are rounded at the
fixed place 20 instead of 20 - h.

.. list-table::
   :header-rows: 1

   * - Stage
     - Computes
     - Registered
   * - 1
     - input capture, x forced to zero in reciprocal mode, identity and
       zero flags
     - d (17 bits), x (2 x 18)
   * - 2
     - d^2, re(x)^2, im(x)^2
     - 34 + 2 x 35 bits
   * - 3
     - v = d^2 + re(x)^2 + im(x)^2, h = number of leading zero pairs of v
       (18 when v is zero)
     - v (36), h (5)
   * - 4
     - u = v * 4^h, m = u[35:18], g = SEED[u[35:29]] (``qr_rsqrt_seed``),
       d * 2^h and x * 2^h
     - m (18), g (12), d * 2^h (18), x * 2^h (2 x 19)
   * - 5
     - m * g
     - 30
   * - 6
     - delta from bits 33 to 20 of 2^20 - 1 - m * g * g
     - delta (14)
   * - 7
     - y = rne(g * 2^19 + g * delta, 15)
     - y (15)
   * - 8
     - d * 2^h * y, x * 2^h * y, m * y
     - 4 x 34
   * - 9
     - c and s = rs(product, 20, 14), new diagonal = rs(m * y, 14 + h, 18),
       identity selection
     - outputs

The seed table module ``qr_rsqrt_seed`` is generated by
``model/seed_table.py --sv`` and is not edited by hand.

Rotation unit
-------------

The rotation unit has exactly ``ROT_NMUL`` signed multipliers of 19 by 17
bits, shared by its three operations. ``ROT_NMUL`` may be 3, 4 or 5, and 5
is the plan.

.. list-table::
   :header-rows: 1

   * - ``in_op``
     - Operation
     - Results
   * - 0
     - ROT
     - ``out_f`` = F' and ``out_e`` = e' as in the Rotation section of the
       Arithmetic chapter
   * - 1
     - MAC
     - ``out_acc`` = acc - F * Wn, exact in 38 bits
   * - 2
     - FIN
     - ``out_w`` = rs(rs(acc, 15, 18) * y, 17 - h, 16), or 0 when
       ``in_zero`` is high

``out_f``, ``out_acc`` and ``out_w`` are the low bits of one output
register, so only the field of the operation in ``out_op`` is meaningful.

A ROT needs ten real products. They occupy the multipliers for
``ISSUE_ROT`` = ceil(10 / ``ROT_NMUL``) phases on consecutive advancing
edges. The products are arranged so that both sums of a rotation have the
same form, re = P0 + P2 + P4 and im = P1 + P2 + P3 for F' (slots 0 to 4),
and the same with slots 5 to 9 for e'. The three-multiplier complex product
is used for conj(s) * e and for s * F, with the signs of s * F moved into
the operands.

.. list-table::
   :header-rows: 1

   * - Slot
     - Operand a (19 bits)
     - Operand b (17 bits)
     - Adds into
   * - 0
     - re(F)
     - c
     - re(F')
   * - 1
     - im(F)
     - c
     - im(F')
   * - 2
     - re(e)
     - re(s) - im(s)
     - re(F'), im(F')
   * - 3
     - im(e) - re(e)
     - re(s)
     - im(F')
   * - 4
     - re(e) + im(e)
     - im(s)
     - re(F')
   * - 5
     - re(e)
     - c
     - re(e')
   * - 6
     - im(e)
     - c
     - im(e')
   * - 7
     - re(F)
     - -(re(s) + im(s))
     - re(e'), im(e')
   * - 8
     - re(F) - im(F)
     - re(s)
     - im(e')
   * - 9
     - re(F) + im(F)
     - im(s)
     - re(e')

A MAC uses the multipliers of slots 2, 3 and 4 with the operand pairs
(re(F) + im(F), -re(Wn)), (re(F), re(Wn) - im(Wn)) and
(im(F), re(Wn) + im(Wn)). The accumulator enters the product trees of slots
4 (real part) and 3 (imaginary part) as an addend, which is zero for the
other operations, and the adder of F' then adds zero in place of slots 0 and
1. A FIN uses multipliers 0 and 1 for e * y.

.. list-table::
   :header-rows: 1

   * - ``ROT_NMUL``
     - ``ISSUE_ROT``
     - ``LATENCY``
     - Slots by phase
   * - 5
     - 2
     - 4
     - 0 to 4, then 5 to 9
   * - 4
     - 3
     - 5
     - 0 to 3, then 4 to 7, then 8 and 9
   * - 3
     - 4
     - 6
     - 0 to 2, then 3 and 4, then 5 to 7, then 8 and 9

At 3 multipliers e' starts a phase of its own. No sum then spans more than
two phases, and one register per multiplier holds the products of the phase
before.

The issue rules are checked by assertions in the unit.

* After a ROT, the next operation of any kind may be issued ``ISSUE_ROT``
  advancing edges later.
* A MAC or a FIN may be issued at every advancing edge.
* ``in_op`` is never 3, and a FIN that is not zero has ``in_h`` of at most 17.

All three operations leave after the same ``LATENCY`` = ``ISSUE_ROT`` + 2.
The stages at 5 multipliers are listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Computes
     - Registered
   * - 1
     - pre-additions and operand selection, rs(acc, 15, 18) for a FIN,
       phase 1 operands of a ROT from the copy of its inputs
     - 5 x (19 + 17), the MAC's accumulator (2 x 38)
   * - 2
     - products, with the accumulator added in two of them
     - 3 x 36 + 2 x 38
   * - 3
     - F' = rs(sum, 12, 18), or the MAC sum, or rs(P, 17 - h, 16) for a FIN
     - 2 x 38
   * - 4
     - e' = rs(sum, 12, 18) from the phase 1 products, and the result of
       stage 3 moved on
     - outputs (2 x 38 + 2 x 18)

The inputs of the rotation unit go through the pre-additions and the FIN
rounding before the first register, about 600 ps of logic at the slow
corner, so they must be settled 300 ps after the clock edge. The boundary
unit's inputs only feed its first register.

Verification
------------

The unit testbenches ``tb/unit/qr_boundary_tb.sv`` and
``tb/unit/qr_rotator_tb.sv`` read the vectors in ``tests/cases/units``
(``+vectors=FILE``, ``+seed=N``). They issue the operations back to back
and with gaps, stall at random, reset once with operations in flight, drive
noise on every unused input, and check every result, its tag and its
latency. An edge without ``advance`` must leave every output unchanged. A
testbench ends with the line ``UNIT PASS`` or ``UNIT FAIL``, and fails when
the file is missing, a line does not parse, or fewer than 20,000 results
were checked.

``model/make_unit_vectors.py`` writes the vectors with the reference
model's functions, and ``--check`` compares them with the committed files.

.. list-table::
   :header-rows: 1

   * - File
     - Operations
     - Special cases
   * - ``boundary.txt``
     - 23,235
     - 560 identity, 5,055 reciprocal (274 of zero), 785 saturated
       diagonals, all 96 seed indices, h from 0 to 17, exact ties of y (32),
       c (138), s (362) and the diagonal (190)
   * - ``rotator.txt``
     - 21,698
     - 9,595 ROT (269 with a tie, 195 saturating), 8,049 MAC, 4,054 FIN
       (369 with a tie, 1,555 saturating, 187 zero, h from 0 to 17)

Both testbenches passed in the simulator and in Verilator, the
rotation unit at ``ROT_NMUL`` of 3, 4 and 5. A copy of the rounding module
that rounded every tie upward failed both (274 and 296 mismatches), and
a testbench copy that ignored ``ISSUE_ROT`` set off the issue assertion.

Measured figures
----------------

The figures below come from synthesis of each unit alone, with the LVT
cells of the SS corner (0.63 V, 100 C), a 30 ps clock uncertainty, a 5%
late derate and inputs 300 ps after the edge. Each unit was synthesized at
the 1,000 ps clock and again at 880 ps, so that every stage meets 850 ps.
Scan flops, layout and SLVT cells are not in these runs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock (ps)
     - Cells
     - Registers
     - Area (um2)
   * - boundary unit
     - 1,000
     - 7,717
     - 1,132
     - 966.1
   * - boundary unit
     - 880
     - 8,247
     - 1,132
     - 1,004.3
   * - rotation unit, ``ROT_NMUL`` = 5
     - 1,000
     - 7,488
     - 788
     - 881.0
   * - rotation unit, ``ROT_NMUL`` = 5
     - 880
     - 8,167
     - 788
     - 926.0
   * - rotation unit, ``ROT_NMUL`` = 3
     - 1,000
     - 6,718
     - 944
     - 813.6
   * - rotation unit, ``ROT_NMUL`` = 3
     - 880
     - 7,227
     - 944
     - 843.8

All three units meet the 880 ps clock by the synthesis's own estimate of the
layout, with 1 to 6 ps to spare. OpenSTA 3.1.0 timed the 880 ps netlists at
the 1,000 ps clock with the 5% derate and ideal wires. Its worst
register-to-register arrival, before the setup time of about 20 ps, is
752.5 ps in the boundary unit (stage 8), 761.8 ps in the rotation unit at 5
multipliers and 752.0 ps at 3 (stage 2 in both). Its worst arrival by stage
of the boundary unit is 729, 716, 642, 724, 740, 736, 752 and 641 ps for
stages 2 to 9. The rotation unit's first stage leaves 47 ps of slack at 5
multipliers and 34 ps at 3 after the 300 ps input delay. On the 1,000 ps
netlists, where synthesis counts the ports as starting earlier than
OpenSTA does, the same first stage misses by 76 ps at 5 multipliers and
58 ps at 3, while every register-to-register path still has about 100 ps
of slack.

At the 1,000 ps clock the boundary unit is about 4% under its planned 8,000
cells and the rotation unit at 5 multipliers 7% over its planned 7,000.
