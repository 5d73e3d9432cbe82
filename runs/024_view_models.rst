Run 024: the timing models' mux-select arcs
===========================================

Release 3.0's view check (run 023) failed at typ and fast, in both modes, on
one arc: the setup of ``cfg_capture`` (rising) to ``cfg_clk`` was 12.1 ps (typ)
and 6.9 ps (fast) shorter in the timing model than in flat timing. This run
finds the cause in ``flow/scripts/views.tcl``, corrects it and checks the
corrected models against flat timing on release 3.0's layout (commit 7e08e38's
release build; its databases, SPEF and netlist, not rebuilt).

Cause
-----

The model session reads its own delays back from an SDF with the constraints'
OCV folded in. In the typ functional session, before ``write_timing_model``,
with the derates taken off again, the path from ``cfg_capture`` to
``u_config_ring.ring[17]`` was 0.15 ns shorter than in flat timing, and the
whole difference sat in one cell: the select arc of the ring's mux ``_22211_``
(``S`` rising to ``X`` falling) took 0.2274 ns against flat timing's 0.2582 ns.

The kit's two-input mux has three timing arcs from ``S`` to ``X``: one under
``A0 == 1 & A1 == 0``, one without a condition and one under ``A0 == 0 & A1 ==
1``. ``write_sdf`` writes three ``IOPATH S X`` lines in that order. The reader
puts the line without a condition on every arc of the pin pair, so the first
conditional arc took the unconditional arc's delays (rise 0.1815 ns, fall
0.2166 ns in place of 0.2130 and 0.2459 ns, before the derate). The session
read each arc's delays before and after ``read_sdf`` to show it.

``views.tcl`` already gave arcs back their own delays where both input edges
reach one output edge (the unconditional select arc), but not where a pin pair
has several arcs. With the wrong delay, ``ring[8]`` (margin 1.980 ns in the
model session) ranked above ``ring[17]`` (1.961 ns), while flat timing ranks
``ring[17]`` first. At slow the same arcs were wrong, but the gap stayed inside
the tolerance.

Change
------

Every arc of a pin pair that has more than one arc now gets its own delays back
after each ``read_sdf``, as the arcs with two input edges to one output edge
already did. In the typ functional session that restores 133,212 arcs after
each read (19,724 pin pairs have more than one arc) in place of 7,836; no other
step of the view writing changed.

Result
------

The models were written again, one corner and mode a session, from release
3.0's final database into a scratch folder, and ``scripts/check_views.sh --only
timing`` compared them with flat timing (both sides one corner a session):

.. list-table:: Largest optimistic setup difference (ps), model against flat
   :header-rows: 1

   * - Session
     - Before (run 023)
     - After
     - Tolerance
   * - func slow
     - -0.8
     - -0.8
     - 2.0
   * - func typ
     - -12.1 (outside)
     - -0.4
     - 1.9
   * - func fast
     - -6.9 (outside)
     - -0.2
     - 1.7
   * - shift slow
     - -0.8
     - -0.8
     - 2.0
   * - shift typ
     - -12.1 (outside)
     - -0.4
     - 1.9
   * - shift fast
     - -6.9 (outside)
     - -0.2
     - 1.7

Hold, output and clock-pin arcs are unchanged (largest differences as in run
023). Every session passes: 592 functional and 597 shift arcs per corner, none
outside. Between 12 and 24 lines of each model changed; the ``cfg_capture``
setup at typ moved from 1.98003 to 1.99215 ns, the rest by rounding.

The failing check on release 3.0's first views is the check seen failing on a
real bad input: it found a 12 ps optimistic arc that no edited case had.

Not done here: the full release build with the corrected script. That is the
release build of the commit that carries this change.
