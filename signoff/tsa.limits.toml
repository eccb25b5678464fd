# ==============================================================
# tsa.limits.toml   transport speed adapter, specification limits
# ==============================================================

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for the static drop, at 1.0 GHz: 6 mW for each
# 256x256 macro and 2 mW for each other macro, at least. The kit's
# views charge 0.129 mW of leakage, and their clock and pin energy
# only as the workload toggles them, so the stated power less that
# leakage is added to each instance.
[power.macro_mw]
fakeram7_256x256  = 5.871
fakeram_256x64    = 1.871
fakeram7_128x64   = 1.871
fakeregfile_64x64 = 1.871

# ==============================================================
# Clocks
# ==============================================================

[[timing.clock]]
name           = ["clk_core"]
modes          = ["FUNC_HI"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["FUNC_LO"]
period_ns      = 1.6
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["SHIFT"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = ["clk_hi"]
modes          = ["FUNC_HI", "FUNC_LO", "SHIFT"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["clk_lo"]
modes          = ["FUNC_HI", "FUNC_LO", "SHIFT"]
period_ns      = 1.6
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name           = ["clk_emu"]
modes          = ["FUNC_HI", "FUNC_LO", "SHIFT"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name           = ["pclk"]
modes          = ["FUNC_HI", "FUNC_LO", "SHIFT"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["FUNC_HI", "FUNC_LO", "SHIFT"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ==============================================================
# Port budgets, counted from the mean clock arrival
# ==============================================================

# MAC client, neighbour adjacent: 40% of the mode's period
[[timing.port]]
name       = ["mac_rx_*", "mac_tx_*"]
modes      = ["FUNC_HI", "FUNC_LO"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Switch-to-host DMA feedthrough, source far away
[[timing.port]]
name     = ["dma_in_*"]
modes    = ["FUNC_HI", "FUNC_LO"]
input_ns = [0.0, 0.55]
driver   = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = ["dma_out_*"]
modes     = ["FUNC_HI", "FUNC_LO"]
output_ns = [0.0, 0.50]
load_ff   = 8.0

# Emulator link
[[timing.port]]
name      = ["emu_rx_*", "emu_tx_*"]
modes     = ["FUNC_HI", "FUNC_LO"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]

# APB4
[[timing.port]]
name      = ["apb_*"]
modes     = ["FUNC_HI", "FUNC_LO"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports in functional modes, if constrained there
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["FUNC_HI", "FUNC_LO"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Every port in scan shift, against scan_clk
[[timing.port]]
name       = ["*"]
modes      = ["SHIFT"]
input_pct  = [0, 40]
output_pct = [0, 40]

# Clock ports
[[timing.port]]
name   = ["clk_hi", "clk_lo", "clk_emu", "pclk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_L"

# Drivers and loads for every other port
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ==============================================================
# Throughput and latency, from the testbench's FIGURE lines
# ==============================================================

[[goal]]
figure = "bench_hi_rx_beats_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_lo_rx_beats_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_hi_tx_beats_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_lo_tx_beats_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_hi_rx_cycles_per_packet"
max    = 3.0

[[goal]]
figure = "bench_lo_rx_cycles_per_packet"
max    = 3.0

[[goal]]
figure = "bench_ack_latency_cycles"
max    = 13

# ==============================================================
# Outline, fixed at RTL freeze
# ==============================================================

# Die 272.970 x 206.280 um: 52% utilization at the floorplan, core
# about 4:3 with the north and south edges long
[[goal]]
figure = "die_area_um2"
min    = 56300
max    = 56310
