# Warkworth-RXDFE sign-off configuration
include = "signoff/rxdfe.limits.toml"
design = "design.json"

# At 110,000 cells the tools need longer than their stock time-outs.
patience = 4

# The build folder can be another one of the same design, for trial runs (-D build=NAME).
[vars]
build = "rxdfe"

[files]
synth = "build/$build/synth/rxdfe.v"
odb = "build/$build/final/rxdfe.odb"
gds = "build/$build/final/rxdfe.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/rxdfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/rxdfe_shift.sdc"]

# Kit memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Board drivers and loads, and the scan port budgets, are the specification's own.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 16.0]

# A chain whose head is a falling-edge register samples scan_in half a period after the
# rising edge, behind a shorter clock tree than the core's, so scan_in keeps 8.0 ns.
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# Functional ports in shift mode. The tester holds them while it shifts, and they keep the
# scan ports' 40% of the scan period, because their flops and the reset bypass still run on
# scan_clk. The SDC gives them 16.0 ns each side.
[[timing.port]]
name = ["lane0_data*", "lane1_data*", "tx_in_*", "cfg_*", "out_ready"]
modes = ["shift"]
input_ns = [16.0, 16.0]

# The reset pins reach the registers through the test-mode bypass in shift. The tester moves
# them within 8.0 ns of a rising scan_clk edge, so that the falling-edge lane registers
# recover half a period later.
[[timing.port]]
name = ["*_rst_n"]
modes = ["shift"]
input_ns = [8.0, 8.0]

[[timing.port]]
name = ["tx_out_*", "cfg_ready", "out_data*", "out_tag*", "out_valid", "atten0_code*", "atten1_code*"]
modes = ["shift"]
output_ns = [16.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added by the flow after synthesis"

# SRAM pins whose typical view limits slew to 0.04 ns
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/wmask0*", "*/u_macro/addr1*"]
reason = "The SRAM views limit slew on these pins to 0.04 ns, which no sky130hd cell meets. The flow reads a copy of each view with the limit raised to 0.3 ns, which its repair stages meet, and the project's lane report checks 0.3 ns on the sign-off's parasitics; OpenSTA takes no set_max_transition on a pin, so the SDC's 1.0 ns for the design is the bound that sign-off reads."

# Lane to core crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.u_capture.write_gray", "u_lane1.u_capture.write_gray"]
reason = "Gray-coded write pointer, sampled by two-flop synchronisers on the rising (u_pointer_rise) and falling (u_pointer_fall) core edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.u_capture.toggle", "u_lane1.u_capture.toggle"]
reason = "lane toggle, sampled on both core edges by the phase detector's two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.u_capture.running", "u_lane1.u_capture.running"]
reason = "lane running flag, set once after lane reset and synchronised by u_running_sync"

[[crossing]]
scheme = "qualified"
from = ["u_lane0.u_capture.g_entry*", "u_lane1.u_capture.g_entry*"]
reason = "buffer words are held for at least two core cycles and read only after the synchronised write pointer has passed them"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchroniser of each clock domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "tx_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses each reset synchroniser, so that the tester drives the resets from the pins"

# Scan output in functional mode
[[crossing]]
scheme = "static"
from = ["u_tx_stage*"]
to = ["scan_out"]
modes = ["func"]
reason = "The chain that ends in the transmit domain (the transmit stages being stitched last, so that its last flop is in the first or the second stage as placement orders them) drives scan_out, whose functional output delay is taken on core_clk. Nothing samples scan_out outside shift mode, and the SDC bounds the path to 10 ns without clock latency."

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Each chain that changes clock domain passes through a dlxtn lockup latch, open while its launching clock is low, so that the next domain's first flop samples the bit half a cycle later in shift. In functional mode they drive only scan data inputs, which scan_en at 0 deselects."

# Coverage exclusions
[[coverage.exclude]]
module = "rxdfe_cfg_link"
text = ["default: begin"]
reason = "The packet state has nine named codes in four bits, it resets to HEADER and every transition names one of the nine, so the default arm of the state case is taken only from an unused code, which no input produces."

[[coverage.exclude]]
module = "rxdfe_out_queue"
text = ["end else if (accept1) begin"]
reason = "Both antennas' chains leave the same core reset through the same pipeline, so their samples always arrive in the same cycle. Antenna 1's sample is then the first arrival only when antenna 0's is refused, and antenna 0's is refused only when no sample entry is free, which refuses antenna 1's as well."
