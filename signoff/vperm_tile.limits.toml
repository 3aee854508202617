# lonato-vperm lane tile (vperm_tile): the specification's limits for one of the
# eight identical lane tiles. Port budgets of the tile are derived by the
# project from the block's budgets and are not part of this file.
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the planned 24,000 cells of a tile

[limits]
ir_drop_pct = 0.5                  # the tile's share of the block's 3% static drop per rail

[routing]
top_layer = "M6"                   # tiles route signals on M1 to M6
top_supply_layer = "M6"            # the tile's grid ends on M6; the top feeds it from M7 to M9

[power]
macro_mw = { fakeram_256x64 = 3.0 }   # 3 mW assumed for each register-file SRAM macro

[[macro]]
name = "fakeram_256x64"            # the qualified memory release: four 256x64 banks per tile

[[timing.clock]]
name = "clk_i"                     # core clock, functional mode: 1.06 GHz
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]    # hold, setup

[[timing.clock]]
name = "*"                         # scan shift at 100 MHz
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"            # outline at 52% utilization: 14,684 um2 for the RTL of the second freeze,
max = 15600                        # plus the permute engine's overlap (read window, write retirement), about 2,000 cells
