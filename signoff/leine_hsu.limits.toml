# Leine-HSU sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # twice the planned 31,000 standard cells

[limits]
ir_drop_pct = 3.0              # static drop on each supply net

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz on the core clock pad

[[timing.clock]]
name = ["link0_clk", "link1_clk", "link2_clk", "link3_clk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.3]   # hold, setup

# Ports

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0              # board load up to 10 pF

[[timing.port]]
name = ["link0_data*", "link0_frame", "link1_data*", "link1_frame", "link2_data*", "link2_frame", "link3_data*", "link3_frame"]
modes = ["func"]
input_ns = [1.0, 4.0]          # to the link's own forwarded clock at its pin
against = "pin"

[[timing.port]]
name = ["rdo_data*", "rdo_valid"]
modes = ["func"]
output_ns = [0.0, 4.5]         # to the forwarded readout clock at its pin
against = "pin"

[[timing.port]]
name = ["ring_in", "ring_load"]
modes = ["func"]
input_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = ["ring_out"]
modes = ["func"]
output_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]         # tester timing against the core clock pad
output_ns = [0.0, 10.0]
against = "pin"

# Layout

[routing]
top_layer = "TopMetal1"        # signals on Metal1 to Metal5 and TopMetal1
top_supply_layer = "TopMetal2" # TopMetal2 carries power only

[decks]
density = true                 # the die is filled

# Goals

[[goal]]
figure = "bench_events_per_kcycle"
min = 1000                     # one event per core cycle sustained, FIFOs backlogged, over at least 20,000 cycles

# Outline, fixed at RTL freeze: 52% utilization of the measured cells and the
# SRAMs gives a core of 2,606.40 x 2,608.20 um and a square die of 3,329 um

[[goal]]
figure = "die_area_um2"
max = 11082241                 # 3,329 x 3,329 um

[[goal]]
figure = "die_width_um"
max = 3329.0

[[goal]]
figure = "die_height_um"
max = 3329.0
