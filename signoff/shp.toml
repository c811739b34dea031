include = "signoff/shp.limits.toml"
design = "design.json"
# A block of this size needs more than the default time-outs
patience = 4

# The flow's build folder; -D build=FOLDER judges another build of the same design
[vars]
build = "build/shp"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["flow/shp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shp_shift.sdc"]

# The flow platform's copy of this Liberty gives A_DOUT a max_capacitance a thousand
# times too small; the kit's own files are read instead.
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# Clock-domain crossings. The ring and the core meet only in the configuration
# handshake; each reset enters through its own synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["ring_req_reg", "ring_ack_reg"]
reason = "four-phase request (rclk to clk) and acknowledge (clk to rclk), each through a two-stage shp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frame[*][*]_reg", "ring_req_read_reg"]
reason = "the ring's frame and read flag are complete before the request rises and change again only when the node copies the answer into the frame after the synchronized acknowledge, or takes a new frame, which it does only while the acknowledge is low; the clk side copies them once, when the synchronized request rises, before it answers"

[[crossing]]
scheme = "qualified"
from = ["ring_ack_rdata[*]_reg", "ring_ack_error_reg"]
reason = "the error flag loads at the answer and the read data at the same edge or, for the configuration memories, one edge later; the acknowledge rises at the edge that loads the read data, so neither changes after it, and both stay still until the next request is taken; the ring copies them when the synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["enq_ready_reg", "gnt_valid_reg"]
modes = ["func"]
reason = "the raw core reset clears the two handshake outputs at once, so that no transfer takes place in the cycle in which it asserts; their data inputs are low while the synchronized reset is asserted, so the asynchronous release cannot change them"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rrst_n"]
modes = ["func"]
reason = "each reset pin reaches only the first stage of its shp_rst_sync, which asserts and releases the internal reset just after a clock edge"

# Reserved fields of the port formats
[[allow]]
what = "unread_input"
names = ["enq_data[27]", "enq_data[28]", "enq_data[29]", "enq_data[30]", "enq_data[31]", "enq_data[32]", "enq_data[33]", "enq_data[34]", "enq_data[35]", "enq_data[36]", "enq_data[37]", "enq_data[38]", "enq_data[39]", "enq_data[40]", "enq_data[41]", "enq_data[42]", "enq_data[43]", "enq_data[44]", "enq_data[45]", "enq_data[46]", "enq_data[47]", "hl_data[28]", "hl_data[29]", "hl_data[30]", "hl_data[31]"]
reason = "reserved bits of the descriptor (47:27) and of the head-length return (31:28), which the block ignores"

[[allow]]
what = "constant_output"
names = ["gnt_data[27]", "gnt_data[28]", "gnt_data[29]", "gnt_data[30]", "gnt_data[31]"]
reason = "reserved bits of the grant word, always 0"

# Power on the workload's measured window, at one grant every two cycles
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
