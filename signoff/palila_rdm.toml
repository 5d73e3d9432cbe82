include = "signoff/palila_rdm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/palila_rdm/base/1_2_yosys.v"
odb = "build/pnr/6_final.odb"
gds = "build/pnr/6_final.gds"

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
scheme = "synchroniser"
from = ["u_config_ring.u_ring_retime.q"]
reason = "the ring reset seen by each port's transfer loop, a level held for the whole ring reset of at least 400 ns"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.stage2"]
to = ["u_config_ring.u_snapshot_ack_reset.stage1", "u_config_ring.u_snapshot_ack_reset.stage2"]
reason = "the core reset clears the ring side's acknowledgement synchronizer, asserted asynchronously and released through reset_sync in the ring clock"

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
reason = "the snapshot changes only on a synchronized request, and a capture loads it with the status bit, which is 1 only once the acknowledgement of that snapshot has returned; a core reset clears an acknowledgement on its way back, and the request stays open"

[[extra_bench]]
top = "palila_rdm_tb"
files = ["build/src/model/palila_rdm_model.sv", "build/src/tb/palila_rdm_tb.sv"]
plusargs = ["+test=saturate"]
