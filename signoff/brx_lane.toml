include = "signoff/brx_lane.limits.toml"
design = "designs/brx_lane.json"

[files]
synth = "build/brx_lane/1_synth.v"
odb = "build/brx_lane/6_final.odb"
gds = "build/brx_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/brx_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_lane.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

# the top's window bank, simulated with the rest of the top around the partition in the bench
[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_fast_1p32V_m55C.lib" }

# partition budgets: each side of a flop-to-flop path across the boundary gets 4.0 ns
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["arr_*", "cmd_*", "rd_*", "csr_*", "time_us*"]
modes = ["func"]
input_ns = [0.2, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["lane_data*", "lane_parity", "lane_soc", "lane_valid", "lane_pair*"]
modes = ["func"]
input_ns = [3.0, 10.5]
against = "pin"

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# functional ports in shift, and chains in func, are timed like the partition's other ports
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.2, 4.0]
output_ns = [0.0, 4.0]

# functional inputs in shift come from the top's shifting registers, a clock-to-output after the edge as in func
[[timing.port]]
name = ["lane_rst_n", "lane_data*", "lane_parity", "lane_soc", "lane_valid", "lane_pair*", "core_rst_n", "time_us*", "cmd_*", "csr_req", "csr_write", "csr_addr*", "csr_wdata*"]
modes = ["shift"]
input_ns = [0.2, 24.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 24.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and chains are stitched after placement"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_eb.u_rd_gray_sync.gray[*]_reg", "u_eb.u_wr_gray_sync.gray[*]_reg"]
reason = "elastic buffer pointers in Gray code, one bit changing per step, into two-stage synchronizers; the bits are held together by the 5.0 ns bound and the Gray-bus check"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "the lane reset asserts asynchronously on the write side of the elastic buffer and is released there through a two-stage synchronizer of lane_clk; into the core domain it enters only as data of a two-stage synchronizer of core_clk, whose output resets the read side on both edges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a two-stage synchronizer in each domain it clears"

[[allow]]
what = "unread_input"
names = ["csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "the partition's registers are at most 9 bits wide, and the top drives one 32-bit write bus to every partition"
