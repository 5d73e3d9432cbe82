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

**Status: not signed off.** The design is placed on its floorplan at the real
clock; routing, GDS and the whole sign-off run are work in progress (see
`signoff/pending` and `runs/`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 8.5 ns (117.6 MHz) | placed func WNS +0.912 ns at slow, estimated parasitics | runs/002_placed_timing.rst, commit d3f1661 |
| Scan shift | 40 ns | placed shift WNS +1.779 ns at slow | runs/002_placed_timing.rst, commit d3f1661 |
| Sustained merge rate | at least 99.0 M words/s | 100.0 M words/s (bench `workload`) | `make bench`, commit d3f1661 |
| Lost words, merge bubbles | 0, 0 | 0, 0 over every run that prints them | `make bench`, commit d3f1661 |
| Size | about 28,000 cells | 23,155 logic cells at EB_DEPTH 32 (synthesis) | runs/001_synthesis_eb_depth.rst |
| Starting utilization | 53% | 52.96% at the floorplan | runs/002_placed_timing.rst |
| Die | 1.6:1, long side south | 2,123.04 x 1,326.78 um | runs/002_placed_timing.rst |
| No 512x64 macro | none in netlist, DEF, GDS | link of a 512x64 instance fails; netlist and DEF checked | `make test-checks`, `make check-macros` |
| Setup and hold, IR drop, DRC, LVS | sign-off | not run yet | |

## Using the repository

Tools: the machine's EDA tools (OpenROAD, ORFS in `$FLOW_HOME`, Yosys with
read_slang, Verilator, Icarus, KLayout), the IHP SG13G2 kit in `$PDK_ROOT`, and the
sign-off command `signoff`, which is required: only its SIGNOFF PASS is a sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | testbench, mutants and coverage under sign-off, the flow through placement, the floorplan and macro checks, the checks' own bad-input tests, and `signoff --early` on the placed database |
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
- `runs/`: the run records.
