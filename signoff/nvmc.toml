# ----------------------------------------------------------------------------
# nvmc.toml : sign-off configuration of the nvmc block
# ----------------------------------------------------------------------------

include = "signoff/nvmc.limits.toml"
design  = "design.json"

related_clocks = [["clk", "lite_clk"]]

# stage judged: the final database and GDS unless a run names an earlier
# checkpoint
[vars]
stage = "6_final"

[files]
synth = "build/nvmc/1_synth.v"
odb   = "build/nvmc/$stage.odb"
gds   = "build/nvmc/$stage.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nvmc_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/nvmc_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nvmc_shift.sdc"]

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "lite_rst_n", "trst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous reset pins, released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_run", "rtest_run", "log_req"]
reason = "TAP requests are tck levels taken into clk by nvmc_sync"

[[crossing]]
scheme = "qualified"
from   = ["rtest_pattern", "rtest_banks", "rtest_span", "log_index"]
reason = "TAP settings are held stable while the synchronized run or log request is high"

[[crossing]]
scheme = "synchroniser"
from   = ["mbist_answer", "mbist_busy", "mbist_done", "rtest_answer", "rtest_busy", "rtest_done", "log_ack"]
reason = "test status levels are taken into tck by nvmc_sync in the TAP"

[[crossing]]
scheme = "qualified"
from   = ["mbist_pass", "mbist_fail_map", "bist_fail_addr", "rtest_pass", "u_test_engine.log_count_q", "log_data"]
reason = "test results are held stable from the synchronized done or acknowledge until the next run"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, so bit 0 of RRESP is always 0"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and scan_en is low in functional operation"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The peak workload is the full-rate read stream, so power is averaged over
# the stream alone, between the bench's figures. Five TopMetal2 taps per rail
# from the chip grid. The power grid stage writes them for the die it builds,
# and scripts/check_floorplan.tcl fails when this table differs.
[power]
workload = "test=workload"
from_ns  = "stream_start_ns"
to_ns    = "stream_end_ns"

[power.sources]
VDD = [["TopMetal2", 327.24, 295.94], ["TopMetal2", 1527.12, 295.94], ["TopMetal2", 981.72, 900.74], ["TopMetal2", 327.24, 1581.14], ["TopMetal2", 1308.96, 1581.14]]
VSS = [["TopMetal2", 327.24, 258.14], ["TopMetal2", 1527.12, 258.14], ["TopMetal2", 981.72, 938.54], ["TopMetal2", 327.24, 1543.34], ["TopMetal2", 1308.96, 1543.34]]
