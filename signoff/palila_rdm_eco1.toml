include = "signoff/palila_rdm_eco1.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco1/flow/results/ihp-sg13g2/palila_rdm/base/1_2_yosys.v"
odb = "build/eco1/pnr/7_final.odb"
gds = "build/eco1/pnr/7_final.gds"

# the ECO against release 1.1's final layout: only the edit list's cells are new, and every other cell stays
# where it was signed off
[frozen]
start = "build/pnr/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# goals from the ECO's edit list (eco/edit.tcl): per port an and3, a nor2b and a mux2 for the frame source,
# and one inverter per source for the parity term, 17 cells and 17 nets. The 29 existing nets whose pins
# change, with the 17 new ones, are 46 nets to route. Allowed on top: 10 hold delay cells with their
# 20 nets, and 10 antenna diodes on their nets. The detailed router rips up and reroutes the nets that share
# its windows with new wires: the trial passes of the steps rerouted 455 and 457 nets for the 46, so each
# net to route is allowed ten rerouted nets in all.
[[goal]]
figure = "cells_added"
max = 37

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 760

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/palila_rdm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/palila_rdm_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds test_mode and scan_en at 0"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "p*_rst_n", "cfg_rst_n"]
reason = "in scan shift test_mode takes every internal reset straight from its pin, and the tester holds the resets inactive while it shifts"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["p*_rst_n"]
to = ["g_port[*].u_port.u_reset_sync.stage1", "g_port[*].u_port.u_reset_sync.stage2"]
reason = "port resets, asserted asynchronously and released through reset_sync in the port clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "ring reset, asserted asynchronously and released through reset_sync in the ring clock"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_port.u_elastic_buffer.write_code", "g_port[*].u_port.u_elastic_buffer.write_index", "g_port[*].u_port.u_elastic_buffer.read_code", "g_port[*].u_port.u_elastic_buffer.read_index"]
reason = "elastic buffer pointers in Gray code, one bit changing per step; synthesis merges the top bit of each Gray code with the equal top bit of its index"

[[crossing]]
scheme = "synchroniser"
from = ["g_port[*].u_port.u_elastic_buffer.write_request", "g_port[*].u_port.u_elastic_buffer.write_ack", "g_port[*].u_port.u_elastic_buffer.read_hold"]
reason = "reset handshake between the sides of the elastic buffer, each a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_ring.g_transfer[*].request", "u_config_ring.g_transfer[*].ack", "u_config_ring.snapshot_request", "u_config_ring.snapshot_ack"]
reason = "request and acknowledge of the configuration transfer, a toggle loop, and of the counter snapshot, a four-phase handshake; each stays at its level until answered"

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_port.u_elastic_buffer.g_entry[*].entry_word"]
to = ["g_port[*].u_port.u_elastic_buffer.rd_word"]
reason = "an entry is read only once the synchronized write pointer has passed it, and is not written again until the read pointer has come back"

[[crossing]]
scheme = "qualified"
from = ["u_config_ring.g_transfer[*].hold"]
to = ["u_config_ring.g_transfer[*].copy"]
reason = "the hold register is stable from the request until its acknowledgement returns, and the copy loads on the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_config_ring.snapshot"]
to = ["u_config_ring.ring"]
reason = "the snapshot changes only on a synchronized request, and a capture loads it with the status bit that says whether the acknowledgement had returned"

[[extra_bench]]
top = "palila_rdm_tb"
files = ["build/eco1/src/model/palila_rdm_model.sv", "build/eco1/src/tb/palila_rdm_tb.sv"]
plusargs = ["+test=saturate"]
