include = "signoff/brx_top.limits.toml"
design = "designs/brx_top.json"
patience = 4

[files]
synth = "build/brx_top/1_synth.v"
odb = "build/brx_top/6_final.odb"
gds = "build/brx_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_top.shift.sdc"]

[[macro]]
name = "brx_lane"
lef = "build/brx_lane/views/brx_lane.lef"
gds = "build/brx_lane/6_final.gds"
lib = { slow = "build/brx_lane/views/brx_lane_slow.lib", typical = "build/brx_lane/views/brx_lane_typ.lib", fast = "build/brx_lane/views/brx_lane_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_fast_1p32V_m55C.lib" }

# The fabric reset is the AHB-Lite bus's HRESETn, released by the chip on a fabric_clk edge, so it
# has the AHB inputs' budget.
[[timing.port]]
name = ["fabric_rst_n"]
modes = ["func"]
input_ns = [0.0, 9.0]

# chains in func, and functional ports in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains are stitched after placement"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.request_fabric_reg", "u_csr_bridge.ack_core_reg"]
reason = "request and acknowledge levels of the register bridge between fabric_clk and core_clk, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.held_write_reg", "u_csr_bridge.held_address[*]_reg", "u_csr_bridge.held_wdata[*]_reg", "u_csr_bridge.request_tag_reg"]
reason = "held in the fabric domain from the request until its acknowledge returns, and taken into core_clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bridge.ack_rdata[*]_reg", "u_csr_bridge.ack_tag_reg"]
reason = "held in the core domain from the acknowledge until the next request, and read in fabric_clk on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage*_reg", "u_csr_bridge.u_core_reset_fabric.stage*_reg"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a two-stage synchronizer in the core and fabric domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_bridge.fabric_released_reg", "u_csr_bridge.u_fabric_reset_sync.stage2_reg"]
reason = "fabric_rst_n is timed as an input of fabric_clk and clears fabric flops only; the bridge's core half takes it from a fabric register into a two-stage synchronizer, and the core half's running level returns through a two-stage synchronizer of the fabric half"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane*_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
reason = "raw resets into each partition, which synchronizes them in every domain it clears; its own crossing check covers them"

# structure
[[allow]]
what = "constant_output"
names = ["frame0_tid[0]", "frame1_tid[0]"]
reason = "the two engines share the bonding groups by parity, and tid is {group, engine}: bit 0 of each stream's tid is its engine's number"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: the slave starts a transfer on htrans[1] (NONSEQ or SEQ) and serves both alike, so htrans[0] is not read"

