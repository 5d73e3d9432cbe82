# Palila-RDM

Palila-RDM is the readout data merger of a hybrid pixel readout chip. It receives
the event streams of four neighbouring chips on source-synchronous DDR links
(50 MHz forwarded clock, four data lanes, a parity lane and a spare lane each),
realigns them into the 117.6 MHz core clock, checks parity, buffers each stream in
a 1,024-word FIFO built from two RM_IHPSG13_1P_512x32_c2_bm_bist SRAMs, and merges
them round robin with the chip's own hit bus into one 36-bit word per core cycle
for the uplink serializer, under credit flow control. A daisy-chained
configuration ring sets lane remaps and port enables and reads back the error
counters. The block is one flat level on IHP SG13G2.

![layout](runs/layout.png)

**Status: signed off.** The whole sign-off run (`signoff run
signoff/palila_rdm.toml`, commit fd7627c) gave SIGNOFF PASS in the modes func and
shift at the slow, typical and fast corners, and the project's own checks of
`make signoff` pass on the same database. `make signoff` as one command
(runs/009_make_signoff.rst) gave SIGNOFF PASS with every project check passing,
reusing the stages built in run 008; a rebuild from an empty build folder has not
been timed in one piece. RTL is frozen at `EB_DEPTH` = 32.

## Targets and results

Figures are from that sign-off run unless the run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow, 5% OCV | 8.5 ns (117.6 MHz) | WNS +0.538 ns (func), +2.305 ns (shift, 40 ns) | sign-off, fd7627c |
| Hold at slow and fast | no negative slack | WNS +0.020 ns (fast), +0.025 ns (slow) | sign-off, fd7627c |
| Sustained merge rate | at least 99.0 M words/s | 100.0 M words/s | bench `workload`, sign-off, fd7627c |
| Lost words, merge bubbles | 0, 0 | 0, 0 in every run that prints them | bench, sign-off, fd7627c |
| SRAM read to prefetch queue | 4 cycles or fewer | 4 cycles, RTL assertion on every read | bench and unit benches |
| Size | about 28,000 cells | 22,178 logic cells at EB_DEPTH 32 | sign-off `size`, fd7627c; runs/001 |
| Starting utilization | 53% | 52.96% at the floorplan, 58.4% placed and routed | runs/002, sign-off `placement` |
| Die | 1.6:1, long side south | 2,123.04 x 1,326.78 um (2.82 mm2) | sign-off `placement` |
| Static IR drop | 3% per rail | 0.10% (1.14 mV), fed at the TopMetal1 straps | sign-off `ir` |
| Power on the workload | | 25.9 mW at typical | sign-off `power` |
| DRC, LVS, antennas | clean, no waiver | 0 markers, LVS clean, 0 antenna faults | sign-off `drc`, `lvs`, `antenna` |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 30 of 30, 20 of 20 | sign-off, fd7627c; doc/verification.rst |
| Scan | eight chains within domains | every chain shifts its exact length | `make scan-shift` on the final netlist |
| No 512x64 macro | none in netlist, DEF, GDS | link of a 512x64 instance fails; none in netlist, DEF, GDS | `make test-checks`, `make check-macros-final` |
| Clock slew at typical | 150 ps at register clock pins | 78 ps; clock skew 0.72 ns, port skew 0.19 ns | sign-off `clocks` |
| TopMetal2 | left to the chip (TM2.bR) | no shape on TopMetal2, so TM2.bR is met by construction | `make check-floorplan-final` |

The SRAM figures rest on the kit's Liberty views of RM_IHPSG13_1P_512x32_c2_bm_bist
at all three corners.

## Using the repository

Tools: the machine's EDA tools (OpenROAD, ORFS in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus, KLayout), the IHP SG13G2 kit in `$PDK_ROOT`, and the
sign-off command `signoff`, which is required: only its SIGNOFF PASS is a sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | testbench, mutants and coverage under sign-off, the flow through placement, the floorplan and macro checks, the checks' own bad-input tests, and `signoff --early` on the placed database |
| `make views` | the hand-off views in `build/views`: GDS, LEF abstract, Liberty and SPEF at slow, typical and fast, netlist, both SDC files and the pin-order files |
| `make signoff` | every stage from synthesis to GDS, the whole sign-off run, then the project's own checks (floorplan, 512x64, scan shift, four-state reset) |
| `make bench` | `signoff run signoff/palila_rdm.toml --only lock,design,bench` |
| `make place` | synthesis (ORFS) and the project's own stages through detailed placement |
| `make unit` | the unit benches in `tests/unit` |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |

Build outputs go to `build/`, which can be a link to a cache folder.

## Documents

- `doc/plan.rst`: the plan, with floorplan, clocking, budgets and sizes.
- `doc/interface.rst`: the ports, link format, credit rules, ring map and resets.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/model_check.rst`: the Murphi models of the credit link and the FIFO pipeline.
- `doc/verification.rst`: the bench runs, mutant draws and known limits.
- `doc/integration.rst`: what the chip top needs to place, power, clock and time the block.
- `runs/`: the run records.

## Notes

- The SDC sets no clock-path slew limit, so no clock-tree slew script of the
  project's own is needed; sign-off's `clocks` check measures the slew at the
  registers' clock pins.
- The hand-off Liberty models are written one corner per session with ideal input
  edges, so the driving cell of the block's constraints is not counted into
  their arcs. They were read back only for a spot check of one arc
  (`clk` to `out_valid`: 3.40 ns at slow, 1.38 ns at fast, smallest load); no
  chip-level timing has been run with them.
- `signoff/pending` holds one project row: the specification's locked planned
  size (`cells = 56000`) is twice the requirements' figure of about 28,000 cells.
  The design's 22,178 logic cells are within both, and the size check passes.
- The sign-off `drc` check does not run the kit's density rules; the chip's fill
  step has to meet density.
