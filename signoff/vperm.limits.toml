# lonato-vperm block top (vperm): the specification's limits for the block as
# delivered to the processor: eight vperm_tile instances under a shared top.
kind = "block"
kit = "asap7"
cells = 32000                      # the top's own logic: about 31,000 cells at first synthesis (first estimate 16,000)

[limits]
ir_drop_pct = 2.5                  # the top's share of the block's 3% static drop per rail (tiles hold 0.5%)

[routing]
top_layer = "M7"                   # the top routes signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[timing]
max_delay_ns = 0.943               # longest bound on a clock-domain crossing or asynchronous input

[[timing.clock]]
name = "clk_i"                     # core clock, functional mode: 1.06 GHz
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]    # hold, setup

[[timing.clock]]
name = "hclk_i"                    # AHB-Lite fabric clock, functional mode: 500 MHz, asynchronous to clk_i
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"                         # scan shift at 100 MHz, every clock
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["seq_*"]                   # sequencer issue and chaining interface, west edge: 65% outside
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = ["ex_*"]                    # execution-lane ports, north edge: 45% outside
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = ["lsu_*"]                   # load/store ports, south edge: 50% outside
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

[[timing.port]]
name = ["ahb_*"]                   # AHB-Lite register port, west edge: 800 ps of the 2 ns fabric period
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = "*"                         # every port in scan shift, against the 10 ns shift clock
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"                         # drive and load of every port, clocks included, in every mode
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_read_latency_cycles"      # FIGURE read_latency_cycles: longest uncontended operand read, request to data
max = 4

[[goal]]
figure = "bench_slide_elements_per_cycle" # FIGURE slide_elements_per_cycle: a slide's steady-state rate
min = 8

[[goal]]
figure = "bench_compress_elements_per_cycle"  # FIGURE compress_elements_per_cycle: source elements a cycle in steady state
min = 8

[[goal]]
figure = "bench_bank_stall_pct"           # FIGURE bank_stall_pct: bank-conflict stall cycles in the sustained workload
max = 1.99

[[goal]]
figure = "die_area_um2"                   # 2:1 outline around eight tiles of at most 15,600 um2 at 52%,
max = 194000                              # channels of at most 12 um and the top's strip and column
