# The derivative at two butterfly units: astoria_tae's sources, clocks, modes, ports and macros,
# with BUTTERFLY_UNITS = 2 from its design file, its own two-unit case set, outline and build folder.
include = "signoff/astoria_tae_u2.limits.toml"
design = "designs/astoria_tae_u2.json"
patience = 3

[files]
synth = "build/astoria_tae_u2/flow/1_synth.v"
def = "build/astoria_tae_u2/flow/final.def"
gds = "build/astoria_tae_u2/flow/final.gds"

# the derivative's outline, frozen at its first synthesis: 66% utilization in a 1.5:1 core of
# 321.570 x 214.380 um, with a 2.16 um margin, die 325.890 x 218.700 um
[[goal]]
figure = "die_area_um2"
max = 71273

# modes
[[mode]]
name = "mode_a"
sdc = ["constraints/mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/mode_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# shift: the tester drives and strobes every data and scan port within 4 ns of scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional modes: the tester leaves scan_in idle and does not read scan_out, so each gets 100 ps
# for the wire to the top level's test logic, on the clock of its chain's domain
[[timing.port]]
name = "scan_in*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["mode_a", "mode_b"]
output_ns = [0.0, 0.1]

# The timing-word registers sit at the east pins on an early branch of the core tree, about 60 ps
# ahead of the other port registers, so that in mode A the word leaves within the 388 ps that its
# 270 ps output delay and the uncertainty leave of the cycle (specification, insertion budget).
[[timing.offset]]
name = ["u_sequencer.timing_word*", "u_sequencer.timing_valid*"]
reason = "clocked early on their own branch for the east output budget, by design"

# The bench holds twelve runs, the most that sign-off takes, so the case of unequal antenna gains
# and the burst at two units, which keeps every reference symbol, run as a second bench of the same
# testbench.
[[extra_bench]]
top = "tb_astoria_tae"
files = ["tb/tb_astoria_tae_pkg.sv", "tb/tb_ring_agent.sv", "tb/tb_astoria_tae.sv"]
plusargs = ["+test=unequal_gain +case=unequal_gain +cases=tests/cases/u2",
            "+test=burst +case=burst_2unit +cases=tests/cases/u2"]

[[macro]]
name = "fakeram_256x128"

# capture FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.write_gray*", "u_capture.read_gray*"]
reason = "Gray pointers of the capture FIFO, one bit changing a cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.dfe_request_reg*", "u_capture.dfe_ack_reg*", "u_capture.core_request_reg*", "u_capture.core_ack_reg*"]
reason = "reset request and acknowledge levels of the capture FIFO's two sides"

[[crossing]]
scheme = "qualified"
from = ["u_capture.fifo_storage*"]
reason = "FIFO words, read by the core only after the synchronized write pointer has passed them"

# register ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle*", "u_registers.core_ack_toggle*"]
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.reset_local*", "u_ring_node.core_reset_ack*", "u_registers.core_reset_indication*"]
reason = "ring reset level, core reset indication and its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command*", "u_ring_node.address*", "u_ring_node.data*"]
reason = "request held by the ring node from its toggle until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_status*", "u_registers.core_read_data*"]
reason = "response held by the core from its acknowledge until the next request"

# core clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.mux_select*"]
reason = "clock select, changed only in the cycle after a slot strobe"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_clock.high_enable_reg*", "u_core_clock.low_enable_reg*"]
reason = "each source's gate enable, which the other source waits on before it opens"

# resets
[[crossing]]
scheme = "other"
from = ["core_reset_n"]
to = ["u_core_clock.high_enable_reg*", "u_core_clock.low_enable_reg*"]
reason = "the mux's enable registers are set to the clk_hi setting at once; at the release their inputs already hold that setting, so the release cannot upset them"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "dfe_reset_n", "ring_reset_n"]
reason = "reset ports, asserted asynchronously and released through each domain's synchronizer"

# scan
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after the floorplan, and the chains are stitched after global placement"

# The block is fed over its M9 supply pins. Feed points at the chip's bumps go under sources
# once the top level places the block and its bump map exists.
[power]
mode = "mode_a"

# faults special to the derivative

# The derivative's cases differ from astoria_tae's only in their timing and in the burst, so a
# design file and a case set that disagree on the unit count would still pass most bench runs.
# The project's simulations compare the elaborated BUTTERFLY_UNITS with config.hex line 4.

# design file without its define: one unit against the two-unit cases
[[fault]]
name = "u2_without_define"
patch = "tests/faults/u2_without_define.patch"
command = "make -f tests/Makefile burst DESIGN_JSON=designs/astoria_tae_u2.json"
says = "unit count: design 1, case 2"

# bench runs reading the one-unit case set
[[fault]]
name = "u2_one_unit_cases"
patch = "tests/faults/u2_one_unit_cases.patch"
command = "make -f tests/Makefile burst DESIGN_JSON=designs/astoria_tae_u2.json"
says = "unit count: design 2, case 1"

# a two-unit case whose config.hex says one unit
[[fault]]
name = "u2_burst_case_one_unit"
patch = "tests/faults/u2_burst_case_one_unit.patch"
command = "make -f tests/Makefile burst DESIGN_JSON=designs/astoria_tae_u2.json"
says = "unit count: design 2, case 1"

# transform built with one unit under a block parameter of two; the unit count check passes, and
# the burst at two units skips reference symbols and fails on its first word
[[fault]]
name = "fft_one_unit"
patch = "tests/faults/fft_one_unit.patch"
command = "make -f tests/Makefile burst DESIGN_JSON=designs/astoria_tae_u2.json"
says = "BENCH FAIL: timing word 0 is"
