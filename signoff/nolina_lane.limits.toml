kind = "block"
kit = "asap7"
cells = 38000                  # twice the planned 19,000, as a ceiling

[limits]
ir_drop_pct = 0.7              # lane share of 3% at 1.25x virus power, taken at 1.0x

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 1.2       # operand buffer macro at virus load

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"        # 100 x 90 um, the outline at 54% utilization set at RTL freeze
max = 9000

[[goal]]
figure = "power_mw"            # virus window, 5% below release 1.0's 19.9 mW
max = 18.9
