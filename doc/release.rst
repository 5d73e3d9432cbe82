Palila-RDM release 1.0
======================

Release 1.0 of Palila-RDM is the layout built from commit e457658 in one piece,
from a fresh checkout with an empty build folder (run 012). That build gave
SIGNOFF PASS under the release bars in the modes ``func`` and ``shift`` at the
slow, typical and fast corners, every project check of ``make signoff`` passed,
and ``make check-views`` passed on the views below.

Views
-----

``make views`` writes the views into ``build/views``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``palila_rdm.gds``
     - layout, top cell ``palila_rdm``, with the kit's cells and eight
       RM_IHPSG13_1P_512x32_c2_bm_bist references
   * - ``palila_rdm.lef``
     - abstract: outline, pins, TopMetal1 supply pins, Metal1 to TopMetal1 blocked
   * - ``palila_rdm_slow.lib``, ``palila_rdm_typ.lib``, ``palila_rdm_fast.lib``
     - timing models of the functional mode, late delays
   * - ``palila_rdm_slow_min.lib``, ``palila_rdm_typ_min.lib``, ``palila_rdm_fast_min.lib``
     - the same with early clock-to-output delays, for hold
   * - ``palila_rdm_slow_shift.lib``, ``palila_rdm_typ_shift.lib``, ``palila_rdm_fast_shift.lib``
     - timing models of scan shift, late delays
   * - ``palila_rdm_slow_shift_min.lib``, ``palila_rdm_typ_shift_min.lib``, ``palila_rdm_fast_shift_min.lib``
     - timing models of scan shift, early clock-to-output delays
   * - ``palila_rdm.v``
     - final netlist
   * - ``palila_rdm_slow.spef``, ``palila_rdm_typ.spef``, ``palila_rdm_fast.spef``
     - parasitics at maximum, typical and minimum RC
   * - ``palila_rdm_func.sdc``, ``palila_rdm_shift.sdc``
     - the block's constraints in each mode
   * - ``palila_rdm_pins_links.txt``, ``palila_rdm_pins_hit_bus.txt``,
       ``palila_rdm_pins_output_bus.txt``
     - the pad ring's order of the port links, the hit processor's order of the
       hit bus and the serializer's bit order of the output bus
   * - ``palila_rdm_pins_south.txt``, ``palila_rdm_pins_west.txt``
     - the full pin order of each edge
   * - ``palila_rdm_scan_chains.txt``
     - the flops of each scan chain in shift order

How to use them is given in the integration notes (Palila-RDM integration notes).

Checks of this release
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/palila_rdm.toml --release`` (from ``make signoff``)
     - SIGNOFF PASS, 30 checks passed, record 18 of 18
   * - floorplan, pins and TopMetal2 (``check-floorplan-final``)
     - all passed
   * - 512x64 exclusion (``check-macros-final``, ``test-checks``)
     - no 512x64 name in netlist, DEF and GDS; a 512x64 instance fails to link
   * - scan chains (``check-chains-final``)
     - eight chains, 1,431 x 4, 1,022 x 3 and 454 flops, each in one domain
   * - scan shift (``scan-shift``)
     - every chain shifts its exact length on the final netlist
   * - four-state reset (``four-state``)
     - on the RTL and the synthesized netlist, from an all-X start, the control
       outputs are known and low in reset and stay idle after it, and
       ``hit_ready`` rises at the fourth ``clk`` edge
   * - hand-off views (``make check-views``)
     - 26 views; 592 functional and 597 shift arcs per corner within 40 ps of
       flat timing; LEF, pin orders and GDS as the final layout
   * - view checks on bad inputs (``make check-views-cases``)
     - every edited view refused

Open and unchecked
------------------

The open and unchecked items are listed in the README (Closed, open and
unchecked). The figures of this release are in run 012 and the integration
notes.
