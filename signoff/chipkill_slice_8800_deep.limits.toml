kind = "block"
kit = "asap7"
cells = 96000                  # twice the planned 48,000, since synthesis settings alone move the count by half
# DDR5-8800 grade, deep-queue derivative: the low-power revision's function and clocks with
# 128-line write and read queues on 256x64 memories, in an outline of its own

[limits]
ir_drop_pct = 2                # per rail, with 2.75 mW in each macro

[power]
macro_mw.ram_1w1r_256x64 = 2.75  # 2.5 mW at 1 GHz, scaled with the clock; the kit's 256x64 and
                                 # 128x64 abstracts have the same access energy and leakage

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.909           # Gray pointers and handshakes, one period of the fastest clock

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_lnk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS, FUNCTIONAL MODE
# The external delays are those of the 1 GHz grade, in ns, since the logic outside does not get faster
[[timing.port]]
name = ["lnk_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["dfi_*"]
modes = ["func"]
input_ns = [0.040, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["sch_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# PORTS, TEST MODES
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT AND TURNAROUND
[[goal]]
figure = "bench_dfi_lines_per_cycle"
min = 1.0

[[goal]]
figure = "bench_link_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_rmw_cycles"
max = 7

# A flit a link cycle with each credit away for 160 link cycles outside the block and lines
# named out of order across 32 lines, which 64 credits (128 flits in flight) cannot sustain
[[goal]]
figure = "bench_credit_loop_flits_per_cycle"
min = 1.0

# OUTLINE
# A 1.6:1 rectangle at 53% utilization. Its goal joins at the derivative's RTL freeze, from the
# routed area of its first full pass.

# POWER ON THE WORKLOAD
# The low-power revision's goal. The nine memories draw the same 24.75 mW as there, and the
# deeper queues add about 420 flip-flops to the revision's 6,621.
[[goal]]
figure = "power_mw"
max = 43.5
