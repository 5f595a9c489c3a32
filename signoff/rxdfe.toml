# Warkworth-RXDFE sign-off configuration
include = "signoff/rxdfe.limits.toml"
design = "design.json"

[files]
synth = "build/rxdfe/synth/rxdfe.v"
odb = "build/rxdfe/final/rxdfe.odb"
gds = "build/rxdfe/final/rxdfe.gds"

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
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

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
