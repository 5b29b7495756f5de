# Embrune-SRX chip level: the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# planned size about 31,000 cells, held to twice that
cells = 62000

# 2% static drop at 1.25 times peak power, judged at the peak workload's power
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

[decks]
density = true

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.4688
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 16.9377
uncertainty_ns = [0.05, 0.5081]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "out_div_clk"
modes = ["func"]
period_ns = 67.7507
uncertainty_ns = [0.05, 2.0325]

[[timing.clock]]
name = "out_clk"
modes = ["func"]
period_ns = 67.7507
uncertainty_ns = [0.05, 2.0325]

# scan shift from the core clock pad
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "out_div_clk"
modes = ["shift"]
period_ns = 400.0
uncertainty_ns = [0.05, 12.0]
optional = true

[[timing.clock]]
name = "out_clk"
modes = ["shift"]
period_ns = 400.0
uncertainty_ns = [0.05, 12.0]
optional = true

# ADC bus against adc_clk
[[timing.port]]
name = ["adc_a*", "adc_b*"]
modes = ["func"]
input_ns = [2.0, 11.0]
against = "pin"

# output port against the forwarded out_clk
[[timing.port]]
name = ["out_data*", "out_valid", "out_sof", "out_lock"]
modes = ["func"]
output_pct = [0, 45]
against = "pin"

# register ring against ring_clk
[[timing.port]]
name = ["ring_cs", "ring_di", "ring_do", "ring_irq"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
against = "pin"

# drivers and board loads
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10000

# tester budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10000

# sustained rate of one symbol per 72 core cycles
[[goal]]
figure = "bench_cycles_per_symbol"
max = 72.4

# outline at RTL freeze: 52% core utilization gives a 2,087.1 um core side and a 2,798 um square die
[[goal]]
figure = "die_area_um2"
max = 7828804
