kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # ceiling: twice the planned 30,000 instances

[limits]
ir_drop_pct = 3.0              # per rail

[routing]
top_layer = "TopMetal1"        # TopMetal2 is chip power
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0             # Gray pointers and raw resets

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0               # scan shift, 50 MHz on both clock pins
uncertainty_ns = [0.05, 0.6]

# PORT BUDGETS
[[timing.port]]
name = ["tok_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["part_*", "hdr_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["ref_in*"]
modes = ["func"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = ["ref_out*"]
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["spill_*", "refill_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT
[[goal]]
figure = "search_fill_cycles"  # token port held after end of frame, beyond 1,056 / lanes
value = "bench_search_cycles - 1056 / bench_search_lanes"
max = 64

# OUTLINE
# Set at RTL freeze for 51% utilization on the base netlist: core 2,562.72 x 1,281.42 um,
# die 2,582.88 x 1,304.10 um.
[[goal]]
figure = "die_area_um2"
max = 3368400
