Release 1.0
===========

The release runs read the layouts, views and recorded figures of the
final run (runs record "Closure after the first full pass", section Final
run), built by ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone
of commit 0e6a606 with the installed tools. Each level was then run with
the release bars, each with its own folder, in the same clone with the
pending list empty and the own checks mended as that record gives::

   signoff run signoff/qr_tile.toml --release --out build/signoff/qr_tile.release
   SIGNOFF PASS qr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/pre_top.toml --release --out build/signoff/pre_top.release
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS pre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not applicable, as the command gives: ``frozen`` (no start database is
named), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no
committed view is compared), ``faults`` (no project fault is listed),
and for the tile ``macros`` and ``levels`` (it holds no block). The LVS of
the kit has no deck; the command traced the GDS's metal and vias to the
cells' pins and extracted no device.

Own checks on the same databases
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, SS
     - PASS: setup +35.2 ps, hold +27.5 ps, skew 44.1 ps
   * - flat timing, FF
     - PASS: setup +237.7 ps, hold +6.0 ps, skew 38.9 ps
   * - scan shift
     - PASS: 24 chains of the tile, 240 of the top
   * - floorplan check
     - PASS at both levels (the top's with the mended chain trace)
   * - hand-off load check
     - FAIL, 2 of 51 checks (mended check of b54f965 on the final
       views): the model's input hold at ``ld_data[36]`` reads 8.2 ps better
       than the netlist at SS and 5.2 ps at FF, against the 5 ps allowed;
       every other check passes, the model meets the port budgets (SS
       +54.0 ps setup and +46.2 ps hold, FF +238.8 ps and +10.8 ps)
   * - hand-off load check on the fault inputs
     - fails as it must (20 of 51 checks failed in the final run)

The hand-off views under ``build/handoff`` are those of the final run:
GDS, LEF with the L outline and the supply pins at the bump sites, the
technology LEF with its OVERLAP layer, Liberty at SS, TT and FF, the
netlist, one SPEF (the kit has one extraction) and the SDC of ``func``
and ``shift`` for each level. The integration chapter describes them.
