# Sign-off limits of the snoop filter's 1.0 GHz speed grade: the limits of the specification with
# only the core clock's period, the bound that follows it, and the macro power that scales with the
# clock changed. Each change says why; every other bar is as the specification has it.

kind = "block"
kit = "asap7"
cells = 100000                     # twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop on each rail
clock_slew_ps = 60                 # clock nets

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

[power.macro_mw]
fakeram7_256x34 = 1.412             # 1.2 mW at 850 MHz, scaled with the clock (x 1000/850)
fakeram_256x64 = 2.353              # 2.0 mW at 850 MHz, scaled with the clock (x 1000/850)

[[corner]]
name = "SS"                        # 0.63 V, 100 C, with the kit's one RC deck
[[corner]]
name = "TT"
[[corner]]
name = "FF"

[timing]
max_slew_ns = 0.150                # data; clock nets 60 ps
max_delay_ns = 1.000               # longest bound on a crossing or an asynchronous input: one core period at this grade

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000                  # 1.0 GHz: the faster speed grade (850 MHz in the specification's limits)
uncertainty_ns = [0.008, 0.035]
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz on the core clock pin
uncertainty_ns = [0.008, 0.035]
[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
optional = true                    # idle in shift when the test clock mux selects clk

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["h2d_*", "d2h_*"]          # host link
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
[[timing.port]]
name = ["dc_*"]                    # device cache
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
[[timing.port]]
name = ["ats_*"]                   # translation cache
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# PORT BUDGETS, TEST PORTS AND SHIFT MODE
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# DRIVERS AND LOADS OF EVERY PORT
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_lookups_per_kcycle"    # serialized and device lookups per 1,000 cycles, sustained workload
min = 2000
[[goal]]
figure = "bench_snoop_latency_cycles"  # host snoop, accepted at the port to response valid, no contention
max = 10

# OUTLINE AT RTL FREEZE
# 53% utilization of the frozen netlist gives a 1.6:1 bounding box of 256.176 x 160.11 um with the
# notch cut from it; the figure counts the bounding box.
[[goal]]
figure = "die_area_um2"
max = 41017
