# Intrados-LPM top level after ECO 1: the specification's limits, the same as the top's
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 1.0              # the top's share of the 3% static drop; the partition has 2.0

[routing]
top_layer = "TopMetal1"        # TopMetal2 carries only the chip's power straps
top_supply_layer = "TopMetal2"

# Clocks

[[timing.clock]]
name = ["clk_core", "mclk0", "mclk1", "mclk2", "mclk3"]
modes = ["func"]
period_ns = 7.143              # 140 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 40.0               # 25 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 50.0               # 20 MHz
uncertainty_ns = [0.05, 0.2]

# Port budgets

[[timing.port]]
name = ["req_*", "rsp_*"]      # host logic is across the die
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["mc*_cmd_*", "mc*_rd_*"]   # RLDRAM controllers on the south edge
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.5]
against = "pin"                # each controller sends its mclk; the registers sit inside the partitions

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_*"]              # chain ends, not read in functional mode
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name = ["*"]                   # every port while the chains shift
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Sustained lookup rate, from the bench's workload run

[[goal]]
figure = "bench_lookups_per_cycle"
min = 0.6

# Outline at the specification's 54% utilization: 417,243 um2 of top-level
# standard cells on the routed top, over core less the four partitions and
# two SRAMs with halos

[[goal]]
figure = "die_area_um2"
max = 5545000
