Run 022: floorplan and grid trials in the slot
==============================================

Release 3.0 moves release 2.0's design into a slot of 1,880 x 1,175 um. The core is
3,832 sites by 298 rows (1,839.36 x 1,126.44 um), and release 2.0's arrangement of
the banks leaves a centre gap of 132.5 um in the lower row, below the 150 um at
which a floorplan needs a trial global route before it is kept. Each trial ran
release 2.0's synthesized netlist (the same as release 2.0's release build) from
the scan stage to global route on eight threads (trial 2 on four), in a build
folder of its own. The figures come from ``make floorplan-trial``
(``scripts/floorplan_trial.py``) on the placed and globally routed databases, from
the placement timing report (``make place``) and from the global-route log.
Release 2.0's figures are from the databases of its release build (run 020).

Trial 1: release 2.0's arrangement
----------------------------------

Banks, halos, channel, pins and grid as in release 2.0, only moved into the new
core. Release 2.0's tree stage.

::

    floorplan: utilization 68.24%
    floorplan: upper row at y 957.78, lower row at y 636.44 (pin edge at 54.5% of the core), centre gap 132.5 um
    timing func at slow: WNS 0.846 ns, TNS 0.000 ns
    timing shift at slow: WNS 1.470 ns, TNS 0.000 ns
    Total          1380777        376863           27.29%             0 /  0 /  0
    global route centre gap: 420 gcells, Metal2 to TopMetal1 at 48% on average, 74% at most, 0 with a layer over capacity
    global route channel: 3570 gcells, Metal2 to TopMetal1 at 61% on average, 87% at most, 0 with a layer over capacity
    global route south band: 21165 gcells, Metal2 to TopMetal1 at 61% on average, 93% at most, 0 with a layer over capacity

The first global route stopped on its hold floor: ``grt: WNS 1.298 ns setup,
-0.100 ns hold``. Hold repair stalled at -0.100 ns on seven SRAM data inputs
(``u_bank1.u_macro/A_DIN[8]`` of port 3 first), where the SRAM's hold time of
0.769 ns at slow exceeds the launching register's clock-to-output of 0.377 ns and
the register clocked only 0.135 ns after the SRAM. Release 2.0's build met the same
stall at -0.201 ns and came out of it in its third round by chance. The global-route
stage now puts a delay cell in front of each SRAM pin that repair leaves short
(commit a36b4fc). The rerun of global route from the same tree database:

::

    grt: 7 delay cells in front of SRAM pins short of hold, round 1
    grt: setup at slow WNS 1.298 ns, TNS 0.000 ns; hold WNS 0.036 ns at slow, 0.031 ns at fast

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1
     - Release 2.0
   * - utilization at the floorplan, after placement, at global route
     - 68.24%, 69.18%, 71.89%
     - 52.98%, 53.72%, 55.98%
   * - cell density at placement: south band, channel
     - 60.5%, 57.1%
     - 44.8%, 38.3%
   * - cell density at global route: south band, channel
     - 64.6%, 61.5%
     - 48.2%, 41.1%
   * - overflow, any layer
     - 0
     - 0
   * - usage, Metal2 to TopMetal1: centre gap, channel, south band (mean / highest gcell)
     - 48/74%, 61/87%, 61/93%
     - 46/61%, 53/85%, 57/94%
   * - pins to the banks' pin edge, ports 0 to 3
     - 636, 1157, 1157, 636 um
     - 791, 1311, 1312, 791 um
   * - bank nets' half-perimeter at global route, ports 0 to 3
     - 9.6, 22.3, 20.9, 10.0 mm
     - 14.3, 22.0, 21.2, 16.6 mm
   * - total wire length at global route
     - 3.43 m
     - 3.62 m
   * - setup at slow at global route, after repair
     - +1.298 ns
     - +1.296 ns

No region overflows, and the centre gap, through which ports 1 and 2 reach the
channel, is the least used of the three. The arrangement is kept. A narrower
channel or moved lower pairs were not tried, since neither band is near its
capacity and each change would move demand from one band to the other.

Trial 2: TopMetal1 straps at 151.2 um
-------------------------------------

Trial 1 with the TopMetal1 strap pitch doubled from 75.6 to 151.2 um. Placement
does not see the straps, and the placed timing was trial 1's to the picosecond.
The global route before repair:

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacity, trial 1
     - Capacity, trial 2
     - Usage, trial 1
     - Usage, trial 2
   * - Metal2
     - 138,792
     - 143,380
     - 57.36%
     - 56.86%
   * - Metal3
     - 242,968
     - 243,308
     - 55.08%
     - 55.30%
   * - Metal4
     - 343,105
     - 349,987
     - 21.87%
     - 21.03%
   * - Metal5
     - 459,614
     - 464,446
     - 15.67%
     - 15.56%
   * - TopMetal1
     - 80,061
     - 85,850
     - 2.13%
     - 1.32%
   * - all layers
     - 1,380,777
     - 1,403,208
     - 27.29%
     - 26.92%

``make ir-estimate`` on each tree database (static, at slow, fed at every
TopMetal1 supply pin, with the tool's default switching activity, which is higher
than the workload's):

::

    trial 1: VDD worst drop 1.92 mV, 0.178% of 1.08 V    VSS worst drop 1.59 mV, 0.147% of 1.08 V
    trial 2: VDD worst drop 3.01 mV, 0.278% of 1.08 V    VSS worst drop 3.06 mV, 0.284% of 1.08 V

The wider pitch frees 3.3% of Metal2, the layer the router crowds first, for a
drop that stays a tenth of the limit, so the grid takes it (commit 9b956a2). Trial
2 was stopped during its repair, once the comparison above was made.

The kept floorplan
------------------

The first full build of the slot (run 023) has trial 2's floorplan and grid and
the new tree stage. Its global route, after repair and the SRAM delay cells:

::

    Total          1403097        377747           26.92%             0 /  0 /  0
    grt: setup at slow WNS 1.131 ns, TNS 0.000 ns; hold WNS -0.014 ns at slow, -0.022 ns at fast
    band south: 22.7 to 626.4 um, free 1110532 um2, cells 720251 um2, density 64.9%
    band channel: 837.8 to 947.8 um, free 202330 um2, cells 124553 um2, density 61.6%
    global route centre gap: 420 gcells, Metal2 to TopMetal1 at 48% on average, 74% at most, 0 with a layer over capacity
    global route channel: 3570 gcells, Metal2 to TopMetal1 at 60% on average, 88% at most, 0 with a layer over capacity
    global route south band: 21165 gcells, Metal2 to TopMetal1 at 60% on average, 91% at most, 0 with a layer over capacity

.. figure:: 022_congestion.png

   Usage over capacity of Metal2 to TopMetal1 together in each gcell of the kept
   floorplan's global route: green under 50%, yellow to red up to 100%, magenta
   where a layer overflows (none), banks grey. North is up.

Not run
-------

Neither trial was routed in detail. The drop figures are the project's estimate,
not sign-off's, which the release build gives.
