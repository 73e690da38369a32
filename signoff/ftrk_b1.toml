include = ["signoff/ftrk_revb.limits.toml", "signoff/ftrk.limits.toml", "signoff/ftrk_ir_sources.toml"]
name = "ftrk_b1"
design = "$a1_src/design.json"
patience = 4

# Patched sources, made by make a1-src
[vars]
a1_src = "build/a1/src"

[files]
synth = "build/a1/flow/results/ihp-sg13g2/ftrk/base/1_2_yosys.v"
odb = "build/b1/flow/results/ihp-sg13g2/ftrk/base/6_final.odb"
gds = "build/b1/flow/results/ihp-sg13g2/ftrk/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ftrk.sdc"]
vars = { FTRK_REVISION = "B" }

[[mode]]
name = "shift"
sdc = ["constraints/ftrk.sdc"]
vars = { FTRK_REVISION = "B" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# The SDC must keep the data slew limit that every repair step works to.
[timing]
max_slew_ns = 0.75

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[decks]
extra_rules = false

# Changes against revision B
# A metal-only stepping: every cell stays in its place, the clock tree and
# the pins stay, and nothing changes from Via3 up.
[frozen]
start = "build/b1/start/6_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal4", "Metal5", "TopMetal1", "TopMetal2", "Via3", "Via4", "TopVia1", "TopVia2"]
reason = "stepping B1 makes the ALL_TILES change on revision B's base layers from spare cells, with new wiring on Metal1 to Metal3 only"

# A fabric reset swept across a batch's record steps, through the ports only
# (the bench's own file says what it checks). It is also run on its own by
# make batch-reset.
[[extra_bench]]
top = "ftrk_batch_reset_tb"
files = ["tb/ftrk_batch_reset_tb.sv"]
plusargs = []

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset pin is released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset.stage1", "u_fabric_reset.stage2"]
modes = ["func"]
reason = "the fabric reset pin is released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
reason = "the internal core reset clears the fabric side's view of it and is released there through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.acknowledge", "u_config.request", "u_record_out.core_cleared", "u_record_out.core_reset_flag", "u_record_out.fabric_request", "u_record_out.flag_acknowledge", "u_record_out.read_gray", "u_record_out.record_running", "u_record_out.write_gray"]
reason = "configuration request and acknowledge toggles, record crossing stop-and-clear handshake and flags, and the FIFO's Gray pointers, each bit through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_config.staged", "u_config.written", "spare_*_flop_fabric_*"]
to = ["u_config.applied", "u_config.pending_back", "u_config.pending_front", "spare_*_flop_core_*"]
gated_by = ["u_config.u_request_sync"]
reason = "a complete packet, DETECT_MODE included, is held in the fabric domain until the core has taken it on the synchronized request toggle; DETECT_MODE is held as a set bit and a clear bit of the written kind, which with their core copies and the pending bit are spare flip-flops, the core copies take those bits on the take edge and the pending registers load from the copies one edge later, and an unused spare flip-flop (D tied low) starts no crossing"

[[crossing]]
scheme = "qualified"
from = ["u_record_out.storage"]
to = ["u_record_out.skid_word", "u_record_out.trk_tdata", "u_record_out.trk_tlast"]
gated_by = ["u_record_out.g_write_gray_sync*"]
reason = "FIFO words are read only once the synchronized Gray write pointer shows them written"

# Netlist structure

[[allow]]
what = "unread_input"
names = ["cfg_tdata[10]", "cfg_tdata[11]", "cfg_tdata[12]", "cfg_tdata[13]", "cfg_tdata[14]", "cfg_tdata[15]", "cfg_tdata[16]", "cfg_tdata[17]", "cfg_tdata[18]", "cfg_tdata[19]", "cfg_tdata[20]", "cfg_tdata[21]", "cfg_tdata[22]", "cfg_tdata[23]", "pix_tlast"]
reason = "no register is wider than 10 bits, so value bits 23:10 of a configuration word are ignored, and the frame geometry comes from configuration, not pix_tlast"
