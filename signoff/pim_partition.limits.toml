# Arcturus-PIM partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.5

[power]
macro_mw.fakeregfile_64x64 = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

# outline at RTL freeze: 50% utilization at about 1:3 (about 95.9 um by 287.7 um at most)
[[goal]]
figure = "die_area_um2"
max = 27600.0
