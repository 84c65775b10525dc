Runs
====

One line for each run that decided something. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps of setup
uncertainty, in ps, unless a column says otherwise. A dash means the run
did not reach that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``trial_synthesis``
     - units
     - 1b7aac6
     - synthesis
     - see record
     - -
     - -
     - -
     - -
     - see record
     - -
   * - ``placement`` (raw reset)
     - pre_top
     - 5d15773
     - placement
     - -79.3
     - -20,047
     - -
     - -
     - -
     - 33,215 synthesized
     - 72,862
   * - ``placement``
     - qr_tile
     - 23e7669
     - placement
     - +61.5
     - 0
     - -
     - -
     - -
     - 26,828 placed
     - 3,917
   * - ``placement``
     - pre_top
     - 23e7669
     - placement
     - +38.1
     - 0
     - -
     - -
     - -
     - 62,358 placed
     - 72,837
   * - ``first_pass``
     - qr_tile
     - 733b1b1
     - sign-off, OPEN
     - +27.1
     - 0
     - +11.9
     - 0
     - clean
     - 27,854 placed
     - 4,148
   * - ``first_pass`` (second top run)
     - pre_top
     - 733b1b1
     - sign-off, FAIL
     - +9.9
     - 0
     - +4.0
     - 0
     - clean
     - 65,497 placed
     - 8,927 of cells
   * - ``first_pass``
     - pre_top
     - 28d9da8
     - sign-off, OPEN
     - +40.4
     - 0
     - +4.1
     - 0
     - clean
     - 65,403 placed
     - 8,914 of cells
   * - ``closure`` regions, first placement only
     - pre_top
     - working tree after eb6eeaf
     - global route
     - -173.3
     - -
     - -
     - 7,392 edges by 14,734 tracks
     - -
     - -
     - -
   * - ``closure`` regions in both placements
     - pre_top
     - working tree after e9471cf
     - global route
     - -272.3
     - -7,845.7
     - +10.9
     - 5,972 by 7,615
     - -
     - -
     - -
   * - ``closure`` regions, channel kept free
     - pre_top
     - working tree after e9471cf
     - ECO stage, stopped on 49 slew misses
     - -148.1 extracted
     - -734.7
     - +10.4
     - 3,584 by 4,346
     - 0 router
     - -
     - -
   * - ``closure`` no regions, no keep-out
     - pre_top
     - working tree after e9471cf
     - global route
     - +1.9
     - 0
     - -2.7
     - 307 by 360
     - -
     - -
     - -
   * - ``closure`` kept layout
     - pre_top
     - 7fd5dbb
     - ECO stage
     - +34.2 extracted
     - 0
     - +14.5
     - 159 by 159
     - 0 router
     - -
     - -
   * - ``closure`` final run
     - qr_tile
     - 0e6a606
     - sign-off, PASS
     - +61.0
     - 0
     - +14.8
     - 0
     - clean
     - 28,813 placed
     - 4,221 of cells
   * - ``closure`` final run
     - pre_top
     - 0e6a606
     - sign-off, PASS
     - +42.0
     - 0
     - +12.7
     - 97 edges by 98 tracks (free tracks left)
     - clean
     - 49,095 placed
     - 7,462 of cells
   * - ``release``
     - qr_tile
     - 0e6a606 layout, release bars
     - sign-off --release, PASS
     - +61.0
     - 0
     - +14.8
     - 0
     - clean
     - 28,813 placed
     - 4,221 of cells
   * - ``release``
     - pre_top
     - 0e6a606 layout, release bars
     - sign-off --release, PASS
     - +42.0
     - 0
     - +12.7
     - 97 by 98 (free tracks left)
     - clean
     - 49,095 placed
     - 7,462 of cells

   * - ``release`` 1.0.1
     - qr_tile
     - bf6f4a4
     - sign-off and --release, PASS
     - +60.7
     - 0
     - +14.9
     - 0
     - clean
     - 28,669 placed
     - 4,219 of cells
   * - ``release`` 1.0.1
     - pre_top
     - bf6f4a4
     - sign-off and --release, PASS
     - +36.2
     - 0
     - +14.5
     - 45 edges by 47 tracks (free tracks left)
     - clean
     - 48,549 placed
     - 7,398 of cells

   * - ``power`` trial 5
     - qr_tile
     - tree of f4deda2
     - slack, electrical and power
     - +63.4
     - 0
     - +9.3
     - -
     - -
     - 27,125 placed
     - -
   * - ``power`` trial 5
     - pre_top
     - tree of f4deda2
     - slack and electrical
     - +20.6
     - 0
     - +9.3
     - -
     - -
     - 41,167 placed
     - -
   * - ``release`` 1.1
     - qr_tile
     - f4deda2
     - sign-off and --release, PASS
     - +63.4
     - 0
     - +9.3
     - 0
     - clean
     - 27,125 placed
     - 4,109 of cells
   * - ``release`` 1.1
     - pre_top
     - f4deda2
     - sign-off and --release, PASS
     - +20.6
     - 0
     - +9.3
     - 11 edges by 11 tracks (free tracks left)
     - clean
     - 41,149 placed
     - 6,864 of cells
   * - ``outline`` sizing alone
     - qr_tile
     - cb1c13f
     - slack, electrical and power
     - +63.6
     - 0
     - +9.1
     - -
     - -
     - -
     - -
   * - ``outline`` first top
     - pre_top
     - cb1c13f
     - detailed route, 648 pins without access
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``outline`` wire channel 9.72 um
     - pre_top
     - tree of 398e931
     - finish, setup -103.8
     - -103.8
     - -467.3
     - +2.6
     - 1,348 congested cells
     - -
     - -
     - -
   * - ``outline`` top
     - pre_top
     - 398e931
     - slack, electrical, power, drop and clocks
     - +53.7
     - 0
     - +8.2
     - -
     - -
     - -
     - -
   * - ``outline`` density 0.19
     - pre_top
     - tree of f4deda2
     - placement
     - +32.8
     - 0
     - -
     - -
     - -
     - -
     - -
   * - ``power`` rotation unit
     - qr_tile
     - ed5f2f8
     - slack, electrical and power
     - +65.1
     - 0
     - +9.6
     - -
     - -
     - -
     - -
   * - ``power`` control and input
     - qr_tile
     - be6cf76
     - slack, electrical and power
     - +64.1
     - 0
     - +9.9
     - -
     - -
     - -
     - -
   * - ``outline`` first release run
     - pre_top
     - 5846e40
     - sign-off FAIL (crossings), flat hold -3.5
     - +50.7
     - 0
     - +2.0
     - -
     - clean
     - -
     - -
   * - ``outline`` chain ends
     - pre_top
     - 5ccf07b
     - slack, electrical, crossings; flat
     - +32.3
     - 0
     - +1.9
     - -
     - -
     - 41,142 placed
     - -
   * - ``outline`` hold margin 16 ps
     - pre_top
     - 7e555f0
     - slack and electrical; flat
     - +41.3
     - 0
     - +14.3
     - -
     - -
     - 42,060 placed
     - -
   * - ``eco_scaled`` flags by their clock gate
     - pre_top_eco
     - a8f6697 to 66454e3
     - ECO stage; sign-off slack and frozen
     - +42.8
     - 0
     - +13.0
     - -
     - -
     - 456 added
     - -
   * - ``eco_scaled`` flags by their chain
     - pre_top_eco
     - f5a415e
     - ECO stage (layout tool's timing)
     - +27.5
     - -
     - +16.1
     - -
     - -
     - 314 added
     - -
   * - ``release`` 1.3, first run
     - pre_top_eco
     - 35649d7
     - sign-off PASS; flat SS FAIL (skew 113.8 ps)
     - +41.0
     - 0
     - +14.3
     - -
     - clean
     - 42,333 placed
     - -
   * - ``release`` 1.3, second run
     - pre_top_eco
     - d372599
     - sign-off and --release, PASS; read data +6.8 at the hand-off
     - +41.3
     - 0
     - +14.3
     - -
     - clean
     - 42,328 placed
     - 6,967.6
   * - ``release`` 1.3
     - pre_top_eco
     - 90c2729
     - sign-off and --release, PASS; flat, scan, floorplan, hand-off PASS
     - +41.3
     - 0
     - +14.3
     - -
     - clean
     - 42,328 placed
     - 6,967.8
   * - ``coupling`` bound, layout of 90c2729
     - qr_tile
     - 8d2f665
     - coupling check, FAIL (hold)
     - +20.2
     - -
     - -2.9 at FF
     - -
     - -
     - -
     - -
   * - ``coupling`` bound, layout of 90c2729
     - pre_top
     - 8d2f665
     - coupling check, FAIL
     - -204.8
     - -
     - -79.8 at FF
     - -
     - -
     - -
     - -
   * - ``coupling`` bound, layout of 90c2729
     - pre_top flat
     - 8d2f665
     - coupling check, FAIL
     - -204.8
     - -
     - -86.1 at FF
     - -
     - -
     - -
     - -
   * - ``clock_rule``
     - qr_tile
     - 15540a6
     - ECO stage, from release 1.3's tree
     - +50.3
     - 0
     - +10.1
     - 0
     - clean
     - -
     - -
   * - ``clock_rule``
     - pre_top
     - 15540a6
     - ECO stage, from release 1.3's tree
     - +26.4
     - 0
     - +16.1
     - 20 gcells at the first global route
     - clean
     - -
     - -

   * - ``release`` 1.4, first build
     - qr_tile
     - 16269c7
     - sign-off FAIL: equiv (3 spare flops undecided), constrained (3 chain links)
     - +69.3
     - 0
     - +15.4
     - -
     - clean
     - 27,502 placed
     - -
   * - ``release`` 1.4, build with the data rule
     - pre_top
     - 7cd8bf4
     - finish stage, stopped on slew (455 to 475 ps on three spaced nets)
     - +3.0 (layout's estimate)
     - -
     - -6.0 (layout's estimate)
     - -
     - -
     - -
     - -
   * - ``release`` 1.4, coupling misses not listed
     - pre_top
     - 10d2539
     - sign-off PASS both levels; coupling check FAIL, exit 2
     - +27.4
     - 0
     - +15.1
     - -
     - clean
     - 44,781 placed
     - -
   * - ``release`` 1.4
     - qr_tile
     - c4681b2
     - sign-off PASS, exit 0; coupling hold -7.1 at FF, open
     - +69.3
     - 0
     - +15.4
     - -
     - clean
     - 27,502 placed
     - -
   * - ``release`` 1.4
     - pre_top
     - c4681b2
     - sign-off PASS, exit 0; flat, scan, floorplan, hand-off PASS; coupling
       setup -61.9 and hold -65.6, open
     - +27.4
     - 0
     - +15.1
     - -
     - clean
     - 44,781 placed
     - -

   * - ``eco_irq`` held wiring copied to special wiring
     - pre_top_eco
     - draft of b1c945d
     - ECO stage (layout tool's timing)
     - +19.8
     - 0
     - +16.2
     - -
     - 0 after the copies went (578,258 counted with them)
     - 0 added
     - -
   * - ``eco_irq`` nothing held (``check-eco-fault``)
     - pre_top_eco
     - 6b68996
     - ECO stage, stopped: 177 nets outside the change laid again
     - -
     - -
     - -
     - -
     - -
     - 0 added
     - -
   * - ``release`` 1.5
     - qr_tile
     - 6be8a55
     - sign-off PASS; coupling hold -7.1 at FF, open
     - +69.3
     - 0
     - +15.4
     - -
     - clean
     - 27,502 placed
     - -
   * - ``release`` 1.5
     - pre_top_eco
     - 6be8a55
     - sign-off PASS, exit 0 (second run in the clone); frozen and goals met; flat, scan, floorplan, LEF, hand-off PASS; coupling setup -61.9 and hold -64.3, open
     - +27.4
     - 0
     - +15.1
     - -
     - clean
     - 44,781 placed, 43 nets rerouted
     - -
   * - ``eco_count``
     - pre_top_eco
     - 59b2c9b
     - ECO stage (layout tool's timing); sign-off ``--only``: equiv, rtl, frozen, crossings and the timing, layout and decks groups PASS
     - +19.8
     - 0
     - +16.2
     - -
     - 0
     - 0 added, 6 nets rerouted
     - -
   * - ``release`` 1.6
     - qr_tile
     - e49e4c8
     - sign-off PASS; ``--release`` PASS; coupling hold -7.1 at FF, open
     - +69.3
     - 0
     - +15.4
     - -
     - clean
     - 27,502 placed
     - -
   * - ``release`` 1.6
     - pre_top_eco
     - e49e4c8
     - sign-off PASS, exit 0; ``--release`` PASS; frozen and goals met; flat, scan, floorplan, LEF, hand-off PASS; coupling setup -61.9 and hold -64.3, open
     - +27.4
     - 0
     - +15.1
     - -
     - clean
     - 44,781 placed, 6 nets rerouted
     - -

Records
-------

.. toctree::

   trial_synthesis
   placement
   first_pass
   closure
   release
   crosstalk
   handoff_model
   power
   outline
   eco_scaled
   handoff_1_4
   coupling
   clock_rule
   eco_irq
   eco_count
