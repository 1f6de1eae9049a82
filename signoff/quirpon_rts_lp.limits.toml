# Quirpon-RTS low-power revision quirpon_rts_lp: the specification's limits.
# Times in ns. One level: the block quirpon_rts. Modes: func (main) and scan (shift).

kind = "block"
kit = "asap7"
cells = 72000                       # twice the 35,710 cells synthesized with four engines

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer = "M7"                    # signals on M1 to M7

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 3.0, fakeram7_2048x39 = 5.0 }

[timing]
max_delay_ns = 1.1                  # bound on a crossing between pclk and clk, or an asynchronous input

# Clocks by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                   # 900 MHz core clock, slow corner with OCV
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0                     # 200 MHz APB clock, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0                    # 100 MHz scan shift on every clock
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface, functional mode

[[timing.port]]
name = "tx_*"                       # TX arm events, west edge
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "ack_*"                      # ACK events from the RX parser across the die, west edge
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "rfd_*"                      # refetch-done returns, west edge
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "rtx_*"                      # retransmit requests, east edge
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "rel_*"                      # page releases to the buffer manager, east edge
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]                    # APB on pclk, south edge
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# Scan ports in functional mode, where they carry no function

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port in scan shift

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads of every port, clocks included

[[timing.port]]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput of the sustained workload: accepted TX and ACK events per core cycle

[[goal]]
figure = "bench_events_per_cycle"
min = 1.0

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: die 161.622 x 193.05 um, 52% starting utilization
min = 31195
max = 31207

# Total power on the workload at TT: 11.10 mW of standard cells beside 54.36 mW of SRAMs, with 0.04 mW for the SRAM figure's spread

[[goal]]
figure = "power_mw"
max = 65.50
