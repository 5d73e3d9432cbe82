Run 001: first synthesis and the elastic buffer depth
=====================================================

The first full-size synthesis (ORFS, flat, ABC_AREA = 1, REMOVE_ABC_BUFFERS = 1,
slow-corner Liberty, derived macro set) was made at the planned ``EB_DEPTH`` of
24 and repeated at 32, the largest depth the specification accepts. The logic
cells are the netlist's cells less buffers, ties and macros, counted from the
flow's ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - EB_DEPTH
     - Cells
     - Buffers
     - Ties
     - Logic cells
     - Flip-flops
     - Cell area (um2, with macros)
   * - 24
     - 21,985
     - 1,417
     - 2
     - 20,558
     - 7,824
     - 1,157,279
   * - 32
     - 24,828
     - 1,663
     - 2
     - 23,155
     - 9,136
     - 1,235,991

The plan's estimate of 28,000 cells was high by about a fifth at the planned
depth. The depth nearest 28,000 within the accepted range is therefore 32, and
the design is built at 32. The 1,312 added flip-flops all sit in the elastic
buffer storage, which is loaded through one clock gate per entry, so the read
multiplexer keeps five levels at either depth.

The synthesized cell area at depth 24 was 0.52 mm2 without macros, against the
plan's 0.55 mm2.
