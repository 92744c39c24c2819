# ------------------------------------------------------------------------
# nvmc.limits.toml : specification limits of the nvmc block
# ------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                       # ceiling: twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 1.6                   # 2 % at 1.25 times the workload current; static drop scales with current

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true                      # the signed-off GDS is the filled one

[timing]
max_delay_ns = 8.695                # a crossing or asynchronous input is bounded by one core clock period

# ------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "lite_clk"
modes          = ["func", "mbist"]
period_ns      = 17.39
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "tck"
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.26]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

[[timing.port]]
name     = "bank*_rdata*"
modes    = ["func", "mbist"]
input_ns = [0.0, 4.4]               # late sense data

[[timing.port]]
name      = "bank*"
modes     = ["func", "mbist"]
output_ns = [0.0, 3.5]
load_ff   = 20.0

[[timing.port]]
name      = "s_axi_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["s_axil_*", "irq"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name       = ["tap_*", "scan_*"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 45.0]            # TCK clocks every register in scan shift
output_pct = [0.0, 45.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10.0

# ------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------

[[goal]]
figure = "read_lines_per_cycle"
value  = "bench_read_lines / bench_read_cycles"
min    = 1.0

[[goal]]
figure = "write_cycles_per_word"
value  = "bench_write_cycles * bench_write_engines / bench_write_lines"
max    = 40.0

# ------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 3947000.0                  # 2,181.60 x 1,818.18 um from 52 % utilization, frozen with the RTL
max    = 3967000.0

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.18
max    = 1.22
