# Shimmy-ILV, release 1.6: ECO 3 on the second low-power layout of the 1.2 GHz grade, with that
# layout's limits (the grade's, no more power or standard cell area than 1.4, setup margin at SS)
kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 2.4              # 3% at 1.25 times the workload's power at 1.2 GHz; static drop is linear in current

# No macro_mw under [power]: sign-off adds that figure to the register file's own Liberty
# power, and that view charges 1.345 pJ on each clock edge of each port, about 3 mW a port
# clocked every cycle at 1.1 GHz. At the workload's access rates every SRAM already counts more
# than the specification's 1.5 mW. The drop at exactly 1.5 mW per SRAM is the project's own check.

[routing]
top_layer = "M7"               # signal and clock routing M1 to M7
top_supply_layer = "M9"        # supply straps and bump pins on M8 and M9

# Core clock: 1.2 GHz in both functional modes, 100 MHz in scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func", "half"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Register port clock: 100 MHz, asynchronous to the core
[[timing.clock]]
name = ["reg_clk"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Clock ports
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx4_ASAP7_75t_R"

# Port budgets as at 1.1 GHz, in absolute time
# West edge: vector address generators in, load data to the register file out
[[timing.port]]
name = ["req_*", "load_*"]
modes = ["func", "half"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# East edge: memory channel controllers
[[timing.port]]
name = ["mem_*"]
modes = ["func", "half"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Register port, on reg_clk in every mode
[[timing.port]]
name = ["reg_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan shift at 100 MHz: every other port is held to the tester's budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Resets, test controls and scan ports in the functional modes
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Strided workload at 100-cycle channel latency: loads per cycle, printed by the bench
[[goal]]
figure = "bench_loads_per_cycle"
min = 3.6

# Latency without contention, in core cycles, printed by the bench
[[goal]]
figure = "bench_request_latency_cycles"
max = 7

[[goal]]
figure = "bench_return_latency_cycles"
max = 7

# Outline frozen with the RTL: 179.28 x 112.0 um, 1.6:1, from 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 20100

# Power at the strided workload, in the functional mode with eight banks: no more than the first
# low-power layout draws (40.31 mW), which this layout replaces
[[goal]]
figure = "power_mw"
max = 40.31

# Standard cell area: no more than the first low-power layout's 7,437.99 um2
[[goal]]
figure = "cell_area_um2"
max = 7438

# Worst setup slack over every mode and corner: at least 3% of the 833 ps period
[[goal]]
figure = "setup_slack_ns"
min = 0.025
