# Kalamazoo-DIR slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                      # twice the slice's planned 25,000

[timing]
max_delay_ns = 1.176

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.4                  # share of the 2.4% at virus power; the top has 2.0

[power.macro_mw]
fakeram_256x64 = 1.1               # 3.5 mW per way in all: its Liberty gives 2.4 at 850 MHz
