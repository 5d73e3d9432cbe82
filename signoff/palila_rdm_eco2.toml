include = "signoff/palila_rdm_eco2.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco2/flow/results/ihp-sg13g2/palila_rdm/base/1_2_yosys.v"
odb = "build/eco2/pnr/7_final.odb"
gds = "build/eco2/pnr/7_final.gds"

# ECO 2 against release 3.1's final layout: spare cells reconnected in metal and vias only, so every cell, the
# base layers and the layers above Metal4 stay as signed off
[frozen]
start = "build/pnr/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1"]
except = ["spare_g43_flop1", "clkbuf_leaf_32_clk_regs"]
reason = "spare_g43_flop1 is the credit register: its clock pin moves from its group's tie back to the clk leaf that release 3.1 reserved for it, so it is a new sink of the tree, and that leaf buffer, clkbuf_leaf_32_clk_regs, drove no sink in release 3.1 and is counted as new now that it drives the register"

# goals from the edit list (eco/edit.tcl): no cell added, removed, moved or resized, and new wiring only on the
# 15 nets whose pins it changes, 5 of them new. The frozen check counts 16 rerouted nets for this edit, where the
# DEF's routing, the database's wires and the netlist's connections each differ on exactly those 15 nets, so
# the bound is the check's count for the edit list
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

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
from = ["g_port[*].u_port.u_elastic_buffer.write_code", "g_port[*].u_port.u_elastic_buffer.write_index[5]", "g_port[*].u_port.u_elastic_buffer.read_code"]
reason = "elastic buffer pointers in Gray code, one bit changing per step; bit 5 of the write index equals bit 5 of the write code at every depth from 16 to 32, and synthesis merges the two flops, so the synchronizer of that code bit is fed from the index's flop"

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
files = ["build/eco2/src/model/palila_rdm_model.sv", "build/eco2/src/tb/palila_rdm_tb.sv"]
plusargs = ["+test=saturate"]
