Run 032: hand-off views and density in release 3.3's release build folder
=========================================================================

Run 031 wrote release 3.3's 26 views in its own folder (``make signoff`` writes
them for the LEF check), but the view checks, their bad-input cases and the
density report ran only on run 030's folder. This run ran them on run 031's
folder, from a clone of commit a414f2b whose ``build`` links to that folder, by
the scripts that the targets call (the targets themselves would have checked the
whole chain of stages first):

::

    scripts/check_views.sh --views build/views --out build/views_check --def build/pnr/6_final.def --jobs 3
    tests/cases/views/run.sh build/views build/tests/views
    klayout -zz -r scripts/density_report.py -rd gds=build/pnr/6_final.gds -rd top=palila_rdm \
        -rd report=build/reports/density.txt -rd threads=3

Before that, each of the 26 files of run 031's ``views`` was compared with run
030's: the Liberty views, LEF, netlist, constraints, pin and chain files are
equal byte for byte, the three SPEF files differ only in their date line, and the
GDS is the one that KLayout's layout comparison found equal in run 031.

Results
-------

::

    ok   timing func slow: 592 arcs compared, 0 outside
    ok   timing shift slow: 598 arcs compared, 0 outside
    ok   timing func typ: 592 arcs compared, 0 outside
    ok   timing shift typ: 598 arcs compared, 0 outside
    ok   timing func fast: 592 arcs compared, 0 outside
    ok   timing shift fast: 598 arcs compared, 0 outside
    check_views: all passed                                   (120 s)
    8 passed, 0 failed                                        (view cases, 51 s)
    density: PASS, 8 layers within their limits               (260 s)

With fill, the lowest global densities are Activ 38.95%, Metal1 42.52%, Metal2
38.41%, Metal3 38.90%, Metal4 39.73%, Metal5 39.15% and TopMetal1 47.64%, and the
lowest window of a layer with a window limit is Metal5's 33.39%, against the
kit's 25%. TopMetal2 is 0%, as the
chip's.

Decision
--------

Release 3.3's hand-off views and its density now have checks in the release
build's own folder, with the same results as run 030's folder.
