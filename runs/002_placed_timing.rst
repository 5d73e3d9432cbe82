Run 002: placed timing at EB_DEPTH 32
=====================================

The first placement at ``EB_DEPTH`` 32 (commit 9a780df) missed the placement
target of -0.43 ns by far. The timing stage reported, at the slow corner with
estimated parasitics, 5% derates and 0.25 ns uncertainty::

    timing func at slow: WNS -1.328 ns, TNS -37.515 ns
    timing shift at slow: WNS 2.921 ns, TNS 0.000 ns

Every one of the 100 worst endpoints was an elastic buffer's read register, for
example::

    -1.328  g_port[3].u_port.u_elastic_buffer.read_entry[1]$_DFFE_PN0P_/Q -> g_port[3].u_port.u_elastic_buffer.rd_word[4]$_DFF_P_/D

The read entry was a five-bit binary select of a 32-to-1 multiplexer, 41 bits
wide, so each select bit drove about 650 multiplexer inputs spread over the
buffer's 1,312 storage flops. At depth 24 the same path had closed with a few
picoseconds to spare, so the larger depth alone pushed it over.

The fix registers a one-hot read select beside the read pointer and replaces the
multiplexer with an AND-OR tree (commit d3f1661). Each select bit now drives 41
gates. The rerun gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - func WNS at slow
     - -1.328 ns
     - +0.912 ns
   * - func TNS at slow
     - -37.515 ns
     - 0
   * - shift WNS at slow
     - +2.921 ns
     - +1.779 ns
   * - logic cells after scan replacement
     - 
     - 22,178
   * - cells with scan, um2
     - 
     - 775,527
   * - die
     - 
     - 2,123.04 x 1,326.78 um (1.600:1)
   * - core
     - 
     - 2,082.72 x 1,281.42 um
   * - utilization at the floorplan
     - 
     - 52.96%

The worst func path after the fix is the SRAM read of port 0 into its data
register (macro clock-to-output 6.75 ns with the 5% derate, then one buffer),
which the plan's budget expected to be the tightest. These figures rest on the
macros' Liberty models and estimated wire parasitics, before the clock tree.
