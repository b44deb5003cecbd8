kind = "block"
kit = "asap7"
cells = 96000                  # twice the planned 48,000, since synthesis settings alone move the count by half
# DDR5-8800 grade, compact derivative with its standard-cell area recovered: the compact
# derivative's clocks, ports, pins and outline, with less cell area and no more power

[limits]
ir_drop_pct = 2                # per rail, with 2.75 mW in each macro

[power]
macro_mw.ram_1w1r_128x64 = 2.75  # 2.5 mW at 1 GHz, scaled with the clock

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

# OUTLINE OF THE DERIVATIVE
# Die 149.040 x 93.150 um (core 144.720 x 90.450 um, 335 rows), aspect 1.6:1, 80.3% of the
# 1 GHz grade's die. The nine memories no longer fit in one row across the core.
[[goal]]
figure = "die_area_um2"
max = 13884

# The top level places the derivative in this exact outline
[[goal]]
figure = "die_width_um"
min = 149.04
max = 149.04

[[goal]]
figure = "die_height_um"
min = 93.15
max = 93.15

# POWER ON THE WORKLOAD
# The compact derivative's 41.284 mW on the workload, which the recovered layout must not exceed
[[goal]]
figure = "power_mw"
max = 41.284

# STANDARD-CELL AREA
# At least 3% under the compact derivative's 4,862.3 um2 of standard cells (spares, hold cells,
# port buffers and repair included)
[[goal]]
figure = "cell_area_um2"
max = 4716
