# Astoria-TAE derivative at two butterfly units (astoria_tae_u2): the specification's limits
kind = "block"
kit = "asap7"
cells = 164000                        # twice the planned 82,000 instances at two units; synthesis may hold 1.5 times this

[limits]
ir_drop_pct = 2                       # static drop on each rail

[routing]
top_layer = "M7"                      # signal routing M1 to M7

[power]
macro_mw.fakeram_256x128 = 1.6        # each SRAM counted as active

[timing]
max_delay_ns = 0.6                    # Gray pointer and handshake bits, datapath only, every crossing

# core clock sources: clk_hi is the mode A core clock, clk_lo (the PLL divided by 2) the mode B one.
# Both run in both functional modes, since the glitch-free mux keeps registers on each.
[[timing.clock]]
name = "clk_hi"
modes = ["mode_a", "mode_b"]
period_ns = 0.678

[[timing.clock]]
name = "clk_lo"
modes = ["mode_a", "mode_b"]
period_ns = 1.356

[[timing.clock]]
name = "dfe_clk"
modes = ["mode_a", "mode_b"]
period_ns = 8.138

[[timing.clock]]
name = "ring_clk"
modes = ["mode_a", "mode_b"]
period_ns = 20.0

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

# functional clocks that a shift-mode SDC may still declare
[[timing.clock]]
name = "clk_hi"
modes = ["shift"]
period_ns = 0.678
optional = true

[[timing.clock]]
name = "clk_lo"
modes = ["shift"]
period_ns = 1.356
optional = true

[[timing.clock]]
name = "dfe_clk"
modes = ["shift"]
period_ns = 8.138
optional = true

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 20.0
optional = true

# uncertainty by mode: [hold, setup]
[[timing.clock]]
name = "*"
modes = ["mode_a"]
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["mode_b"]
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.008, 0.300]

# west: samples on dfe_clk
[[timing.port]]
name = "sample_*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 3.7]

# east: slot strobe and timing word on the core clock (clk_hi in mode A, clk_lo in mode B)
[[timing.port]]
name = "slot_strobe"
modes = ["mode_a"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "slot_strobe"
modes = ["mode_b"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "timing_ready"
modes = ["mode_a"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = "timing_ready"
modes = ["mode_b"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "timing_word*"
modes = ["mode_a"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "timing_word*"
modes = ["mode_b"]
output_ns = [0.0, 0.540]

[[timing.port]]
name = "timing_valid"
modes = ["mode_a"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "timing_valid"
modes = ["mode_b"]
output_ns = [0.0, 0.540]

# north: register ring on ring_clk, 10 ns each way
[[timing.port]]
name = "ring_in*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_out*"
modes = ["mode_a", "mode_b"]
output_ns = [0.0, 10.0]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency at two butterfly units, the planned setting: a reference symbol for two
# antennas and three hypotheses within 40,000 core cycles, inside the 52,608-cycle symbol of either
# mode, so that every reference symbol is used, and the word for slot n+1 within 48,000 core
# cycles of slot n's last reference sample
[[goal]]
figure = "bench_symbol_cycles"
max = 40000

[[goal]]
figure = "bench_latency_cycles"
max = 48000

# power in mode A at TT on the workload, with each SRAM's 1.6 mW above, as for astoria_tae
[[goal]]
figure = "power_mw"
max = 90
