Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. Each finding below has its failing
case, its severity, the fix now in the specification and the test or run
that covers it. The runs are those of the top-level testbench (verification
chapter) unless named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Back-substitution moves at least 152 items between tiles. At one a
       cycle it takes 165 to 181 cycles, and a solve reaches 3,477 to 3,500.
     - blocks the solve target
     - The hub drives the idle row feed as a second broadcast, each tile
       keeps the reciprocals of its own diagonal, and the array chapter
       gives the beat schedule. Budget 150 cycles.
     - ``workload``: SOLVE_CYCLES; array testbench: back-substitution cycles
   * - DR-2
     - Back-pressure during polarization 1's solves froze the engine on
       every refusal, adding about 64 cycles a solve.
     - blocks the solve target
     - 8-word output FIFO on the ungated clock, polarization 0 paced at one
       word every 32 cycles, stall only at the FIFO's mark, figures taken
       on unstalled runs.
     - ``workload`` figures; ``stalls`` with long refusals
   * - DR-3
     - The stall froze the output stage that must drain to release it, so
       the same word was accepted again and the stall never fell.
     - blocks requirement 6
     - FIFO, output register, stall registers, synchronizers and reset
       registers run on the ungated clock.
     - ``stalls``: a refusal in every phase of the output
   * - DR-4
     - An SRAM read in flight at the freeze was lost, since the holding
       register was gated and the macro drives X while disabled.
     - blocks requirement 6
     - Read data is captured on the edge after every read, stalled or not,
       and ``ce_in`` is low during the stall.
     - row-builder unit test: a freeze at every phase of a row; ``stalls``
   * - DR-5
     - A toggle start was taken on a reset of one domain, a STATUS read
       right after START showed idle, and a configuration write raced the
       capture.
     - blocks the reset requirements
     - Four-phase handshake, BUSY on the ``hclk`` side from request to
       acknowledged completion, commands and writes refused while busy,
       reset states crossing both ways.
     - ``resets``, ``regs``
   * - DR-6
     - The load target was captured only at START, and nothing stopped a
       load during a run.
     - blocks bit-exact loads
     - A load is a command of its own; ``ld_ready`` only after its capture,
       low after the count, during a run and in either reset.
     - ``loads``; the crossing check of sign-off
   * - DR-7
     - Clock gates closed by the stall or a schedule decode kept reset
       from reaching their banks.
     - blocks reset and requirement 6
     - Every clock gate's enable is the unit's enable and not the stall,
       or the reset. Minimum reset length covers the stall, reset and
       crossing pipelines.
     - four-state check; gate simulation from random and all-ones starts
   * - DR-8
     - Choosing ``ROT_NMUL`` by cell count alone could pick 3, which
       doubles the row interval.
     - blocks the solve target
     - 5 is the plan; 3 is taken only if nearer 27,000 cells by more than
       the difference between the two counts.
     - synthesis record of the tile at 5 and 3 (runs record)
   * - DR-9
     - Write-back of one solve and the next solve's weight reads met on one
       single-port SRAM.
     - costs margin
     - Even subbands in W0 and W2, odd in W1 and W3, and the row builder
       one row ahead.
     - collision assertion in every SRAM wrapper, active in every run
   * - DR-10
     - The platform's SRAM model ORs writes, so a reload and write-back gave
       wrong contents in the project's own simulations.
     - costs margin
     - The project's own model of the macro (plain write, X on a disabled
       read).
     - ``loads``: steering reload; a second run on the written-back weights
   * - DR-11
     - Start and end of a re-projection were given 48 cycles, about half
       of what they need.
     - minor
     - Restated at 100 cycles.
     - ``reproj``: REPROJ_CYCLES
   * - DR-12
     - NSB had no legal range; 0 wrapped to 63 solves.
     - minor
     - NSB 1 to 32; other values refused.
     - ``regs``: NSB 0, 1 and 33
   * - PR-1
     - The holding register of an SRAM read moved on at a frozen edge
       while its reader was frozen, so the reader resumed with the next
       word (weight words held for four cycles, output words at one a
       cycle).
     - blocks requirement 6
     - A read completing at a frozen edge goes to a skid register, and the
       holding register loads it at the first unfrozen edge.
     - ``stalls``; row-builder unit test with a random freeze pattern

Notes that need no fix but bound the design: tile 0's boundary unit starts
operations in consecutive cycles, so it accepts one every cycle; the
running target value reaches tile l+4 a few cycles before step 8 needs it;
and the step latency has no margin beyond 20 cycles.

Releases 1.4 and 1.5
--------------------

The review of the SCALED ECO (release 1.3) and of the plans for releases
1.4 and 1.5 gave the findings below, under the review's own numbers. The
plan review's finding on the SRAM read's skid register, above, is PR-1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - The SCALED patches were left in ``eco/`` after the change was merged
       into ``rtl/`` and ``tb/``. The ECO check then applies them a second
       time, the patch tool reports them as already applied, and the make
       target exits with status 1. The next ECO's patches would also sort
       in beside them.
     - blocks CI and the next ECO
     - The 1.3 patches and the 1.3 ECO configuration are removed when the
       change is merged. Release 1.3 is built from its own commit.
     - CI's ``make check`` on the 1.4 landing
   * - DR-14
     - A spare flop with tied inputs can neither shift nor stay on the
       clock tree. With its clock tied it stops its scan chain in shift.
       Kept as dont-touch with a clock, it stops the tree builder. Left off
       both, it makes the ECO hang a new sink on a routed leaf, which in
       release 1.3 cost 57 ps of arrival and 113.8 ps of flat skew.
     - blocks scan shift, the clock tree or skew
     - The flops of each spare island sit behind the island's spare clock
       gate, whose enable is inactive and whose test enable is on
       ``scan_en``. They are placed before the tree is built and stitched
       into the chains before the chains are ordered. The ECO reconnects
       only data and enable.
     - ``make check-scan-qr_tile check-scan-pre_top`` on 1.4 and on the
       ECO's netlist of 1.5 (every chain shifts, longest 216), and 1.5's
       ``clock_tree`` item of the ``[frozen]`` table
   * - DR-15
     - The router re-lays neighbouring nets and clock trunks in an ECO.
       Release 1.3 changed 387 nets and rerouted 780. In a metal-only ECO
       the moved clock trunks shift the arrivals, so the skew, hold and
       coupling figures of 1.4 no longer hold.
     - blocks the ECO's goals and skew
     - Every net except the changed ones keeps its wiring, and the goal
       for rerouted nets is the number of changed nets.
     - 1.5's ``nets_rerouted`` goal (43), the ECO stage's check that every
       other net keeps its wiring, which ``make check-eco-fault`` sees fail
       with 177 nets laid again when nothing is held, and the flat timing
       of 1.5 (``make flat-timing-SS flat-timing-FF``)
   * - DR-16
     - A derate put into the arcs of the timing models would be counted
       twice, because the 5% derate of the handed SDC already reaches the
       model's cell in the load check. With a derate in the arcs as well,
       hold at ``wo_data[1]`` at FF moves from +6.6 ps to about -10 ps, and
       SS setup goes beyond the pessimism bound of the check.
     - blocks the load check
     - The place where the derate is counted is found, the chip counts it
       exactly once, and the hand-off states where.
     - the load check, ``make check-handoff``, on the views of 1.4
   * - DR-17
     - One coupling factor on both clocks hides the unshared branch. With
       coupling at zero for hold, the capture clock beyond the common point
       also speeds up, which eases hold by roughly 5 to 15 ps on paths
       between tiles (a whole tile tree is unshared), against +6.0 ps of
       flat hold.
     - hides hold misses from coupling
     - The capture clock beyond the common point takes the opposite
       factor, for example as a derate taken from the measured coupling
       delays of the clock nets.
     - the hold figures at FF, flat, of the timing-with-coupling check
       (runs record "Timing with coupling"), ``make coupling-timing-flat``
       in ``make signoff``

Notes from the same review: a run that the fabric reset interrupts,
followed by a LOAD whose DONE writes that run's ``SCALED``, needs a
stated rule for the new interrupt bit, and one tie cell in each island,
not one for each pin, keeps the tile under 60%. The Interface chapter
(section Interrupts) states that a LOAD's DONE never sets bit 2, which the
interrupt test checks after such a run, and each island has one TIEHI and
one TIELO.
