Run 021: release 2.0's density in the next chip's slot
======================================================

Release 3.0 places release 2.0's design in the next chip's slot of 1,880 x
1,175 um (2,209,000 um2) in place of 2,123.04 x 1,326.78 um (2,816,807 um2).
The cells and SRAMs keep their shapes, so the 607,807 um2 given up is area that
held only filler cells and fill. Each owned layer must then stay at least one
point above the kit's global minimum (36% on Activ and Metal1 to Metal5, 26% on
TopMetal1) with every 800 um window within the kit's limits. This run splits
release 2.0's final GDS by what draws each layer, estimates each layer in the
slot, and tries fill settings on release 2.0's layout. The GDS is the one whose
densities run 020 lists: ``make density`` on it gives the same rows.

Split of release 2.0
--------------------

``scripts/density_split.py`` sorts every shape of a layer into SRAMs (the eight
``RM_IHPSG13_1P_512x32_c2_bm_bist``), logic cells, filler cells
(``sg13g2_fill_*``), other top-level drawing (routing, vias, pins, power grid)
and fill (datatype 22 in the top cell, Activ fill included). A shape drawn by
two of them counts once, with the first in that order. On Metal1 the rails of
the power grid lie over the cells' own rails, so they count with the cells.

.. list-table:: Area in um2 (% of release 2.0's die)
   :header-rows: 1

   * - Layer
     - SRAMs
     - Logic cells
     - Filler cells
     - Other
     - Fill
     - Total
   * - Activ
     - 225,357 (8.00)
     - 388,194 (13.78)
     - 279,482 (9.92)
     - 0
     - 102,341 (3.63)
     - 995,374 (35.34)
   * - Metal1
     - 246,284 (8.74)
     - 389,038 (13.81)
     - 90,483 (3.21)
     - 19,907 (0.71)
     - 403,602 (14.33)
     - 1,149,314 (40.80)
   * - Metal2
     - 238,451 (8.47)
     - 0
     - 0
     - 152,761 (5.42)
     - 607,368 (21.56)
     - 998,580 (35.45)
   * - Metal3
     - 261,863 (9.30)
     - 0
     - 0
     - 220,859 (7.84)
     - 526,523 (18.69)
     - 1,009,246 (35.83)
   * - Metal4
     - 304,919 (10.82)
     - 0
     - 0
     - 109,441 (3.89)
     - 601,718 (21.36)
     - 1,016,078 (36.07)
   * - Metal5
     - 0
     - 0
     - 0
     - 334,311 (11.87)
     - 716,362 (25.43)
     - 1,050,673 (37.30)
   * - TopMetal1
     - 0
     - 0
     - 0
     - 191,785 (6.81)
     - 1,045,225 (37.11)
     - 1,237,010 (43.92)

By outline, the die holds 637,759 um2 of SRAMs (22.64%), 858,142 um2 of logic
cells (30.47%) and 1,081,950 um2 of filler cells (38.41%). No cell lies on
90,987 um2 inside the rows' extent (the halos round the SRAMs, by the plan)
and on 147,968 um2 of die margin. Filler cells carry Activ (25.8% of their outline) and the Metal1 rails,
so on those two layers they leave with the area given up, as the fill does.

Estimate in the slot
--------------------

SRAMs, logic cells and other drawing are carried over unchanged (kept). The
area given up is taken from the free area, which is the die less the kept
drawing, less the SRAM outlines on Metal1 to Metal4 (their obstructions keep
fill out) and less the logic-cell and SRAM outlines on Activ (filler cells and
Activ fill only go where no logic cell lies). The fill needed is the target less
the kept area, and its cover is that fill over the free area that is left.
Routing in a denser layout may be shorter, and the power grid's straps scale
with the die. Both lower the kept area, so the fill needed is then larger than
given here.

.. list-table:: The slot, in % of 2,209,000 um2 unless given in um2
   :header-rows: 1

   * - Layer
     - Target
     - Kept
     - Fill needed (um2)
     - Cover needed
     - Release 2.0's cover
     - At release 2.0's cover
     - At the cover of the denser routing
   * - Activ
     - 36
     - 27.78
     - 181,689
     - 26.42
     - 29.47
     - 36.95
     - 37.82 (by region, below)
   * - Metal1
     - 36
     - 29.66
     - 140,011
     - 13.06
     - 29.42
     - 43.93
     - not estimated
   * - Metal2
     - 36
     - 17.71
     - 404,028
     - 28.48
     - 29.97
     - 36.96
     - 33.80
   * - Metal3
     - 36
     - 21.85
     - 312,517
     - 23.14
     - 26.89
     - 38.29
     - 34.65
   * - Metal4
     - 36
     - 18.76
     - 380,880
     - 26.06
     - 29.07
     - 38.00
     - 33.97
   * - Metal5
     - 36
     - 15.13
     - 460,929
     - 24.59
     - 28.86
     - 39.62
     - 36.59
   * - TopMetal1
     - 26
     - 8.68
     - 382,555
     - 18.96
     - 39.82
     - 45.04
     - not estimated

On Activ and Metal1, fill includes the filler cells. With f the cover of the
free area, the estimate for Activ is (0.353 x 2.817 - 0.608 f) / 2.209 mm2.
Release 2.0's f of 0.2947 gives 36.90%, against the script's 36.95%, which uses
the unrounded 35.337%. Note that f is the cover by filler cells and fill
together. The Activ fill alone covers 5.3% of the die less its Activ, and with
that f the formula gives 43.6%, which is wrong because the filler cells leave
with the area.

Activ can also be estimated by region. Filler cells cover 25.8% of their
outline with Activ, and the Activ fill 42.8% of the area where no cell lies.
With the die margins of 20.16 and 22.68 um kept, the slot has 221,811 um2 where
no cell lies and 491,288 um2 of filler cells, so Activ comes to 37.82%.

Fill cover and routing density
------------------------------

The die-wide cover hides the fact that fill is sparse where routing is dense. In
the 181 tiles of 100 um that are clear of the SRAMs, the cover of the free area
falls from the sparsest tenth of the tiles to the densest:

.. code-block:: text

   Metal2      1.0:61.4  3.1:47.5  6.9:27.6  8.0:24.6  8.4:24.0  8.7:22.9  9.2:22.6  9.6:20.1  9.9:19.8 10.4:18.2
   Metal3      1.1:58.4  4.6:43.6  7.6:28.1  8.9:29.1 11.3:22.6 13.2:18.2 14.4:14.3 15.2:13.1 16.0:11.8 17.1:10.6
   Metal4      0.4:50.9  1.2:43.9  2.7:36.1  4.0:31.8  4.7:28.0  5.3:25.0  6.9:20.0  8.4:16.1 10.0:12.8 12.2: 7.8

(routing % : cover %). In the slot, the same routing outside the SRAMs lies on
1.387 times less area. Each tile's routing is scaled by that, and its cover is read
from the tenths at the new density. This gives the last column of the table
above. Metal2 to Metal4 then fall below the kit's 35%. The figures are still on
the high side because 129 of the 181 Metal2 tiles (94 on Metal3) become denser
than any tile of release 2.0, and those tiles keep the densest tenth's cover.

Fill settings for the slot
--------------------------

The settings were tried on release 2.0's layout only. ``density_fill`` ran with
each rules file on release 2.0's ``6_2_eco.odb``. The result was streamed with
``scripts/stream_gds.py``, Activ fill was drawn by a copy of
``scripts/fill_activ.py`` with edited sizes and spacing, and the GDS was split
as above. With the committed settings, the same path gives exactly release 2.0's
fill areas and split. The worst path of each group was timed with the fill tied
to VSS (``scripts/fill_parasitics.tcl``, then ``scripts/worst_paths.tcl`` at slow
for setup and at fast for hold), and it gives release 2.0's figures of +0.568 and
+0.025 ns with the committed settings.

.. list-table:: Fill area on release 2.0 (um2) / slot estimate at the cover of the denser routing (%)
   :header-rows: 1

   * - Settings
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Setup / hold, fill to VSS (ns)
   * - committed
     - 607,368 / 33.80
     - 526,523 / 34.65
     - 601,718 / 33.97
     - 716,362 / 36.59
     - +0.568 / +0.025
   * - kit minimum: 0.42 um to metal and between fill, 5 x 1 and 1 x 1 bars on Metal4 and Metal5
     - 693,932 / 36.68
     - 664,369 / 39.00
     - 1,022,799 / 47.92
     - 1,424,547 / 61.93
     - not timed
   * - A: Metal2 upright bars and 0.5 um to metal; Metal3 0.5 um to metal and 0.45 um between; Metal4 upright bars; Metal5 bars
     - 696,532 / 36.81
     - 594,165 / 36.52
     - 645,958 / 35.32
     - 777,526 / 39.09
     - +0.513 / +0.024
   * - B (recommended, below)
     - 699,696 / 36.90
     - 651,000 / 38.74
     - 721,786 / 38.07
     - 777,526 / 39.09
     - +0.438 / +0.024

Metal2 is routed vertically, and its gaps between wires are narrow and tall, so
upright bars (2 x 5 and 1 x 5 um) fit there where the flat ones do not. Even at
the kit's minimum spacing, Metal2 gains little more, so Metal2 stays the layer
with the least margin. At the die-wide cover, B gives 39.88, 42.18, 41.84 and
41.71% on Metal2 to Metal5. On release 2.0's own die it gives:

.. code-block:: text

   Metal2     with fill       38.73  35.0  60.0   35.26   40.49  25.0  75.0  within
   Metal3     with fill       40.25  35.0  60.0   35.26   43.17  25.0  75.0  within
   Metal4     with fill       40.33  35.0  60.0   34.74   44.49  25.0  75.0  within
   Metal5     with fill       39.47  35.0  60.0   31.13   43.53  25.0  75.0  within
   density: Activ global 35.673% below 36.0%

For Activ, squares of 5.0, 3.0, 2.0 and 1.0 um spaced 0.42 um (the kit's AFil.a,
AFil.a1 and AFil.b) gave 111,798 um2 of fill on release 2.0. Spacing 0.42 um alone
gave 109,801 um2, against 102,341 um2 with the committed settings. In the slot,
this raises Activ from 36.95 to 37.18% at the die-wide cover, and from 37.82
to 38.22% by region. On release 2.0's larger die, Activ stays under 36% with any
of these settings.

The recommended settings (B) are below, with the committed values in
parentheses where they change:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, width x height (um)
     - To drawn metal (um)
     - Between fill (um)
   * - Metal1
     - unchanged
     - 0.6
     - 0.6
   * - Metal2
     - 5 x 5, 2 x 5, 1 x 5, 5 x 2, 5 x 1, 2 x 1, 1 x 1
     - 0.45 (0.6)
     - 0.45
   * - Metal3
     - unchanged
     - 0.45 (0.6)
     - 0.45 (0.6)
   * - Metal4
     - 5 x 5, 2 x 5, 1 x 5, 5 x 2, 5 x 1, 2 x 1, 1 x 1 (5 x 5, 5 x 2, 2 x 1)
     - 1.0 (1.2)
     - 0.8
   * - Metal5
     - 5 x 5, 5 x 2, 5 x 1, 2 x 1, 1 x 1 (5 x 5, 5 x 2, 2 x 1)
     - 1.5
     - 1.2
   * - TopMetal1
     - unchanged
     - 4.0
     - 3.0
   * - Activ (``fill_activ.py``)
     - squares of 5.0, 3.0, 2.0, 1.0 (4.8, 2.0, 1.2)
     - 1.1 from cells
     - 0.42 (0.6)

Metal1 and TopMetal1 need 13.1% and 19.0% of their free area against 29.4% and
39.8% covered on release 2.0, so they keep their settings. With B, setup at slow
with the fill to VSS falls by 0.130 ns (clk register to register, +0.438 ns) and
hold is unchanged. Neither file is changed in this run. The slot's own layout
must confirm the settings with ``make density`` and ``make fill-timing``.

Density check
-------------

``make density`` now judges the layers with fill. It fails where a layer is less
than one point above the kit's global minimum (GatPoly at the kit's 15%), over
the global maximum, or where a window is outside the kit's limits. It also fails
where the report cannot be computed (no top cell, an unreadable GDS, a judged
layer without shapes). TopMetal2 is reported only. The rows keep their format,
and the judgement follows them. Note that ``klayout -r`` exits 0 on
``sys.exit`` with a message, so the report prints its message and exits 1. On
release 2.0's GDS it fails::

    density: Activ global 35.337% below 36.0%
    density: Metal2 global 35.451% below 36.0%
    density: Metal3 global 35.829% below 36.0%
    density: FAIL, 3 faults

``make check-density-cases`` draws four layouts of 1,600 x 1,200 um in stripes
(``tests/cases/density/make_gds.py``) and gave::

    ok   density_cases: good exited 0: density: PASS, 8 layers within their limits
    ok   density_cases: margin exited 1: density: Activ global 35.500% below 36.0%
    ok   density_cases: window exited 1: density: Metal3 window at 800, 0 um 15.00% below 25.0%
    ok   density_cases: missing exited 1: density_report: no Metal2 (10/0) in .../missing.gds
    density_cases: 4 passed, 0 failed

Commands
--------

With ``REL20`` the build folder of release 2.0's release build:

.. code-block:: text

   klayout -zz -r scripts/density_split.py -rd gds=$REL20/pnr/6_final.gds -rd top=palila_rdm \
       -rd report=build/split/density_split.txt -rd slot="1880 1175" -rd threads=4      (377 s)
   make density DENSITY_GDS=$REL20/pnr/6_final.gds NUM_CORES=4 REPORT_DIR=build/reports_rel20   (475 s)
   make check-density-cases                                                            (13 s)
   make density DENSITY_GDS=build/tests/density/margin.gds NUM_CORES=4                 (exit 2)
   make density DENSITY_GDS=build/tests/density/good.gds NUM_CORES=4                   (exit 0)

For each trial, ``openroad`` read ``$REL20/pnr/6_2_eco.odb``, ran ``density_fill
-rules`` with the trial's file, and wrote the database and DEF. ``stream_gds.py``
and the edited ``fill_activ.py`` then ran as in the Makefile's GDS rule, followed
by ``density_split.py`` as above. For committed, A and B, ``fill_parasitics.tcl``
and ``worst_paths.tcl`` ran one after another with four threads. ``make density``
ran on B's GDS (363 s).

Not checked
-----------

- No layout in the slot exists. Every slot figure is an estimate from release
  2.0's layout, and the slot's eight windows were not measured.
- The trial fills were not run through the kit's DRC deck or LVS. The new shapes
  and the 0.45 um spacings are within the kit's fill rules on paper (0.42 um to
  metal, widths of 1 to 5 um), which no layout has confirmed.
- Trial timing covers the worst path of each group in functional mode at slow
  (setup) and fast (hold) on release 2.0's layout, with fill tied to VSS. Shift
  mode, typical and sign-off were not run.
- GatPoly was not estimated for the slot. Filler cells also draw GatPoly, so it
  falls with them. ``make density`` judges it at the kit's 15%.
- The estimate by routing density scales the routing evenly and was made for
  Metal2 to Metal5 only. The Activ estimate by region assumes the die margins of
  release 2.0, but 1,880 um is not a whole number of 0.48 um sites and 1,175 um is
  not a whole number of 3.78 um rows, so the slot's margins will differ.
