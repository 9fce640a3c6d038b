# pqd_slice: one of the eight hardened slices, from the requirements
kind = "block"
kit = "asap7"
cells = 52000                  # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 0.8              # 3% at 1.25x power-virus power is 2.4% at that power; slice 0.8, top 1.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 0.9  # each bank, an estimate: the macro has no characterized power

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.88889            # 1.125 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.025]

[[goal]]
figure = "die_area_um2"        # outline at the 53% utilization of the requirements: 54 x 216 um, recorded at RTL freeze
max = 11664
