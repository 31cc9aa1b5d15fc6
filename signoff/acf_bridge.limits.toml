# ==============================================================================
# acf_bridge.limits.toml : specification limits of the ACF stream bridge
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 96000                       # size setting: twice the first planned 48,000 instances; synthesis may reach 1.5 times it

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signals route on M1 to M7

[timing]
max_delay_ns = 1.0                  # bound on every crossing and asynchronous input

# ------------------------------------------------------------------------------
# Clocks, functional mode
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_rx0", "clk_rx1"]
modes          = ["func"]
period_ns      = 6.3994             # 156.25 MHz + 100 ppm
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name           = ["clk_tx"]
modes          = ["func"]
period_ns      = 6.4                # 156.25 MHz
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name           = ["clk_ahb"]
modes          = ["func"]
period_ns      = 4.0                # 250 MHz
uncertainty_ns = [0.008, 0.100]

# ------------------------------------------------------------------------------
# Clocks, scan shift mode (100 MHz in every domain)
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = ["clk_core"]
modes          = ["scan"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_rx0", "clk_rx1", "clk_tx"]
modes          = ["scan"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name           = ["clk_ahb"]
modes          = ["scan"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.100]

# ------------------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------------------
[[timing.port]]
name      = ["rx0_*", "rx1_*", "tx0_*", "tx1_*"]
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["msg_in_*", "msg_out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["gptp_time*"]
modes     = ["func"]
input_ns  = [0.0, 0.61]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = ["*"]                  # clocks, resets and test ports
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# ------------------------------------------------------------------------------
# Port budgets, scan shift mode
# ------------------------------------------------------------------------------
[[timing.port]]
name      = ["*"]
modes     = ["scan"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ------------------------------------------------------------------------------
# SRAM power estimates (the macro models carry no power)
# ------------------------------------------------------------------------------
[power]
macro_mw.fakeram_256x128    = 3.0
macro_mw.fakeregfile_64x64  = 1.0
macro_mw.fakeram7_64x28     = 1.0
macro_mw.fakeregfile_32x46  = 1.0

# ------------------------------------------------------------------------------
# Workload figures
# ------------------------------------------------------------------------------
[[goal]]
figure = "bench_rx_line_rate_pct"           # words accepted of words offered, both receive ports back to back
min    = 100

[[goal]]
figure = "bench_tx_line_rate_pct"           # transmit words per clk_tx cycle while frames are ready, both ports
min    = 99

[[goal]]
figure = "bench_max_release_latency_cycles" # gPTP at the root's presentation time to first egress word
max    = 8

[[goal]]
figure = "bench_max_heap_op_cycles"         # longest heap insert or pop, read from the status register
max    = 8

# ------------------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------------------
# 17,478 um2 of standard cells after the scan swap and 7,680 um2 of macros at
# 56% starting utilization give a 3:2 core of 259.6 um x 173.1 um; with the
# 2.16 um core margin on each side the die is 263.9 um x 177.4 um.
[[goal]]
figure = "die_area_um2"
max    = 46820
