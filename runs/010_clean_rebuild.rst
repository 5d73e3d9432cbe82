Run 010: rebuild from an empty build folder
===========================================

Commit bf621f7 (the outline as fixed figures in ``flow/outline.tcl``, the lock
with its ``die_area_um2`` goal) was checked out afresh, with ``build`` a link to
an empty folder under ``/var/cache``, and ``make signoff NUM_CORES=8`` then
``make views NUM_CORES=8`` were run as single commands. ``make signoff`` exited 0
after 4,507 s (75 minutes) and ``make views`` after 92 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis (ORFS), scan, floorplan, grid, placement, stitch
     - 20, 1, 1, 3, 38, 2
   * - clock tree
     - 67
   * - global route
     - 186
   * - detailed route (8 threads)
     - 1,227
   * - fill, ECO, final
     - 12, 694, 17
   * - whole sign-off run, of which ``drc``
     - about 2,000, 1,969

The floorplan stage read the fixed outline and printed the utilization that the
netlist gives in it::

    floorplan: die 2123.04 x 1326.78 um (1.600:1), core 2082.72 x 1281.42 um
    floorplan: utilization 52.96%

The synthesized netlist and the final DEF are byte for byte those of run 008, so
every figure equals run 008's. The sign-off run ended in::

    SIGNOFF PASS palila_rdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every project check of ``make signoff`` passed::

    check_floorplan: all passed
    9 passed, 0 failed
    SCAN SHIFT PASS: 8 chains, 2926 shift cycles
    FOUR STATE PASS: 163 samples, hit_ready up at clk edge 4 after reset

The mutants check noted that the design's own bench, without the extra bench,
kills 93.3% of the 30 mutants of the default draw and 100% of the 20 in control
logic, which is what a release counts.

The sign-off ``clock_skew_ns`` figure (0.7195 ns) equals the spread of clk at
the flops at the slow corner measured by ``scripts/clock_report.tcl`` (0.720 ns),
so it is a slow-corner figure; earlier documents called it typical. Run 011
takes up that skew. The views of this run were written with the model script of
that commit and were superseded before any check of them.
