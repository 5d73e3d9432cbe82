Run 009: make signoff as one command
====================================

``make signoff NUM_CORES=8`` was run on commit 77e655b's files with the build
folder of run 008. Every flow stage's inputs hashed as before, so no stage was
rebuilt, and the command went straight to the whole sign-off run and the
project's own checks. It took 33 minutes and exited 0::

    SIGNOFF PASS palila_rdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check_floorplan: all passed
    ok   /work/main/build/pnr/6_final.gds: no 512x64 name
    9 passed, 0 failed
    SCAN SHIFT PASS: 8 chains, 2926 shift cycles
    FOUR STATE PASS: 163 samples, hit_ready up at clk edge 4 after reset

The record check compared the run's figures with runs/signoff.csv and passed
18 of 18 items. The flow stages themselves were last rebuilt from synthesis in
run 008, not in this run, so a rebuild from an empty build folder through
``make signoff`` has not been timed in one piece.
