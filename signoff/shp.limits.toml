# Limits of the downstream aggregate-flow shaper (level shp), from its requirements.
# Both revisions (base and eco) are held to these.

kind = "block"
kit = "ihp-sg13g2"
# The requirements estimate about 30,000 cells. At the smallest slot count they accept (128) the design
# synthesizes to about 38,000, which is the corrected planned size; the ceiling stays at 60,000.
cells = 60000

[limits]
ir_drop_pct = 3.0                 # static drop per rail (VDD, VSS)

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"    # grid on Metal5, TopMetal1 and TopMetal2

# Clocks. The first entry that matches a clock binds, so each mode has its own.
[[timing.clock]]
name = ["clk"]                    # core clock, 106 MHz at slow 1.08 V 125 C
modes = ["func"]
period_ns = 9.43
uncertainty_ns = [0.05, 0.28]     # hold, setup

[[timing.clock]]
name = ["rclk"]                   # configuration ring clock, 50 MHz, asynchronous to clk
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["*"]                      # scan shift at 25 MHz, every clock
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name = ["*"]                      # any other clock an SDC creates
uncertainty_ns = [0.05, 0.28]

# Port budgets: external delay outside the block, counted from the mean clock arrival at the registers.
[[timing.port]]
name = ["enq_*"]                  # enqueue, west edge: descriptors in, ready out
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["hl_*"]                   # head-length returns, east edge
modes = ["func"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = ["gnt_*"]                  # grants to the buffer manager across the die, east edge
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_*"]                 # configuration ring, rclk, south edge
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]                      # ports with no budget of their own in functional mode (scan ports, held by case analysis)
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["*"]                      # scan shift: scan and ring pins on the south edge, every other port alike
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]                      # every port, every mode
driver = "sg13g2_buf_4"
load_ff = 15.0

# Throughput: one decision every two cycles, 500 grants per 1,000 cycles while saturated.
# The workload run prints 'FIGURE decisions_per_kcycle N'.
[[goal]]
figure = "bench_decisions_per_kcycle"
min = 500

# Outline, fixed at RTL freeze: 1.2:1 at 52% starting utilization, counted as (standard cells + macros) over
# (core - keep-out), which gives a core of 2,806.56 x 2,339.82 um and a die of 2,846.88 x 2,385.18 um
# (6.790 mm2). The bar allows rounding only.
[[goal]]
figure = "die_area_um2"
max = 6800000

# Power of release 2.0 at the typical corner on the sustained workload's window: at most 60 mW per instance,
# 11% below release 1.4's 67.6 mW (SRAM macros 31.5 of it, clock network about 31).
[[goal]]
figure = "power_mw"
max = 60.0
