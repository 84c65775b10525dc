Reference model
===============

The reference model in ``model/`` computes, with Python integers, every
value that the engine produces: the target and masked rows, each Givens
rotation, the factor ``[R | Z]`` after 48 rows, the new weights from
back-substitution, the power totals, the port scales, the weight table after
write-back and the output words in stream order. It implements the
Arithmetic chapter and the table layouts and output order of the Interface
chapter, and nothing beyond them. It needs Python 3 and its standard library
only.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``pre_model.py``
     - the library: ``rne``, ``sat``, ``rs``, ``rsqrt``, ``SEED``,
       ``boundary`` and ``rotate`` (one Givens step), ``solve`` (48 rows
       from ``lambda * I``, then back-substitution), ``add_power``,
       ``port_scale``, ``scale_weight`` and ``reproject``
   * - ``seed_table.py``
     - prints the 96 seed entries, or with ``--sv PATH`` writes module
       ``qr_rsqrt_seed`` (input ``index[6:0]``, output ``seed[11:0]``)
   * - ``make_cases.py``
     - writes the testbench cases in ``tests/cases``
   * - ``self_test.py``
     - checks the model against floating point, exits with 1 on a failure
   * - ``rsqrt_error.py``
     - measures the reciprocal square root and the rotation coefficients

``reproject(steer, weights, mute, reg_diag, nsb, headroom)`` takes the
steering table (1,536 words of 128 bits), the weight table (1,024 words), the
``MUTE``, ``REG_DIAG`` and ``NSB`` registers and the 32 ``HEADROOM`` values.
It returns the output words (``wo_data``), the weight table after the run,
the 32 totals, the 32 scales and, for each solve, ``R``, ``Z``, ``Wn`` and
the rows that went into it. From release 1.3 (the model's part of the
patch in ``eco/``) it also returns ``scaled``, the value of ``SCALED``
after the run: bit i is set where total i exceeds 64 times
``HEADROOM`` i. The solve of polarization p and subband s reads
steering group s div 4 and the weights in W(2p + s mod 2), words
16(s div 2) + port, and writes its ``Wn`` back to the same words.

Every saturation is counted by its site in ``pre_model.saturations``
(``target``, ``row``, ``c``, ``s``, ``diagonal``, ``factor``, ``element``,
``backsub``, ``weight``, ``output``). The model raises an exception where a
sum that the Arithmetic chapter calls exact would pass its stated width (the
36-bit boundary sum and the 38-bit back-substitution sum). Neither has
been seen in any run.

Running
-------

.. code-block:: sh

   python3 model/make_cases.py            # writes tests/cases, about 5 s
   python3 model/make_cases.py --check    # regenerates under build/model/cases and compares
   python3 model/self_test.py             # about 1 s
   python3 model/rsqrt_error.py           # about 2 s
   python3 model/seed_table.py --sv PATH

``--check`` fails on any file that differs from the committed cases or that
the generator no longer writes. A full re-projection at NSB = 32 takes about
0.9 s.

Measured figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Script
   * - relative error of ``y``, every 18-bit ``m``, N = 36 and 38
     - -9.93e-5 to +3.41e-5
     - ``rsqrt_error.py``
   * - ``c`` and ``s`` against exact, 200,000 random rotations
     - within 0.875 and 0.837 LSB
     - ``rsqrt_error.py``
   * - new diagonal against exact, unsaturated
     - within 6.7 LSB, 1.2e-4 relative
     - ``rsqrt_error.py``
   * - element rotation against floating point with the same ``c`` and ``s``
     - within 0.5 LSB
     - ``self_test.py``
   * - port scale against 32768 sqrt(Hs / P)
     - within 5.1 LSB
     - ``self_test.py``
   * - ``Wn`` against floating point least squares, random-phase steering,
       ``REG_DIAG`` 0.25, 5 ports muted
     - within 6.9 LSB
     - ``self_test.py``
   * - ``Wn`` against floating point least squares, array steering,
       ``REG_DIAG`` 0.25, 1.0 and 0
     - within 267, 33 and 120 LSB, pattern change at most 3.5e-4
     - ``self_test.py``
   * - as above, ``REG_DIAG`` 0x1FFFF
     - within 559 LSB, pattern change 2.9e-2
     - ``self_test.py``

The floating point reference solves the regularized problem on the same
rounded rows and targets. The array steering of the cases (a 4 by 4 array,
elevations within 15 degrees) gives a nearly singular steering matrix, so
``Wn`` moves along directions that hardly change the pattern. The pattern
change is the norm of the change in ``a * Wn`` over the 48 directions,
relative to the norm of the targets.

Limits
------

The output scaling cannot saturate, because ``g`` is at most 32768. The
diagonal saturates when lambda^2 plus the column's power over the 48 rows
passes the Q5.13 range, about 16. With ``REG_DIAG`` = 0x1FFFF this happens at
every boundary operation that has a non-zero element, and the solve no longer
matches the least squares solution (the case ``extremes_b1``). With the
array steering and ``REG_DIAG`` 0.25, a few new weights reach full scale and
saturate (2 of 4,096 in the case ``reproj``).
