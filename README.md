# Warkworth-RXDFE

Warkworth-RXDFE is the receive digital front end of a two-antenna small-cell radio, built as one flat sky130hd block at a 90 MHz core clock with six SRAM macros. Each antenna's 12-bit I/Q samples arrive at 180 MS/s on a double-data-rate lane. The block removes the converter offset, compensates the attenuator's steps on the exact sample, decimates by eight to 22.5 MS/s, corrects I/Q mismatch with FIR filters trained by LMS per attenuator state, and sends the samples east to the baseband. A 128-bit transmit bus passes through on its own clock. The specification is in [doc/plan.rst](doc/plan.rst).

![Placed layout](runs/layout.png)

The block is not signed off. It has been taken through global placement only, and no whole `signoff run` has been made yet, so the checks that need a routed layout (timing with extracted parasitics, clocks, routing, power, IR drop, DRC and LVS) have not run. The table below shows which targets are still missed.

## Targets and measured results

Figures come from the runs named in the last column; the run records are in [runs/](runs/). Placed figures use placement parasitics and ideal clocks, because the clock trees are not built yet.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at ss, 5% OCV, 3% uncertainty | 11.111 ns met | Setup WNS -6.108 ns, TNS -1,112.9 ns, 1,110 of 26,187 endpoints failing (not met) | [third placement](runs/third-placement.rst), commit d742cf7 |
| Scan shift at ss | 40 ns met | setup +0.257 ns, hold +0.163 ns | third placement, commit d742cf7 |
| Hold at ff | met | core_clk +0.134 ns, lanes +0.181 ns, tx_clk +0.048 ns | third placement, commit d742cf7 |
| Lane window, every capture flop | setup and hold met | lane0 setup +0.710 ns, hold +0.182 ns; lane1 +0.710 ns, +0.181 ns | third placement, commit d742cf7 |
| Lane pin-to-capture delay spread | within 0.4 ns | 0.018 ns | third placement, commit d742cf7 |
| Lane clock insertion and skew | 3.0 ns, 0.5 ns | not measured (no clock tree) | |
| core_clk insertion and skew | 3.5 ns, 0.6 ns | not measured (no clock tree) | |
| Attack latency, sample leaving the lane buffer to the code at the pins | at most 5 core cycles | 4 cycles | testbench run `test=attack`, commit d742cf7 |
| Compensation on the exact sample | exact | no step error at the output after each attack | `test=attack`, commit d742cf7 |
| Throughput | at most 4.0 core cycles per sample per antenna | 4.000 | `test=workload`, commit d742cf7 |
| Size | about 37,000 cells (estimate) | 110,937 logic cells at TAPS = 4 (121,218 at TAPS = 6, commit d338c91) | [synthesis size](runs/synthesis-size.rst), commit d742cf7 |
| Starting utilisation, aspect | 46%, 1.3 | 45.9%, 1.300 at the floorplan (core 2,553.0 x 1,963.8 um) | third placement, commit d742cf7 |
| Signal layers | met1 to met4 | set in the flow; nothing routed yet | |
| Static IR drop, each SRAM at 6 mW | at most 3% per rail | not measured | |

## Known misses and open points

- Placed core_clk setup timing is not met (see the table). Pipelining the LMS and HB3 took the worst slack from -6.2 to -4.5 ns. Registering the IQ filter's operand selection then cut the total negative slack by 30% but left the filter's last sum unregistered on its way into the LMS, which now limits at -6.1 ns; registering that sum is the next fix.
- The cell count is three times the estimate and only 63 cells under sign-off's synthesis limit of 111,000. Gain compensation and the power detector have not yet been reworked for size.
- IQ training at TAPS = 8 moves the taps by 1,331 LSB on a balanced tone, against 48 (`make model-check-all` fails for that reason). TAPS = 4, the chosen setting, passes.
- Two findings of the design review stay open: the phase detector cannot tell which core edge is safe for every lane phase, and the LMS criterion cannot see a pure I/Q delay on some signals (rows S1 and S2 of the review table).
- The output keeps 16 bits of an 18-bit path (a gain of 1/4 at state 0), so a full-scale converter tone leaves at -36 dBFS and one output step equals four converter steps.
- Scan chains are stitched by `flow/scripts/scan_stitch.tcl`, which is not yet a stage of the flow. The scan shift simulation has been run only on a separately built database, not on the flow's, and the X check only on the RTL.
- Three mutants survive the testbench (listed in the verification chapter).

## Building and testing

The project needs the tools installed on the chip machine: `signoff` (the sign-off command, which judges the project), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy (and SciPy to regenerate the filter coefficients), and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the design rules, the testbench and mutants under `signoff`, the reference model's checks, synthesis, the floorplan and global placement, the placement checks, `signoff run --early` on the placed database, and the floorplan check.

| Target | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench,mutants` |
| `make model-check` | Filter responses, reference model and IQ training checks |
| `make synth` | Synthesis with OpenROAD-flow-scripts |
| `make place` | Floorplan, macros, pins, taps, power grid, scan, trunk channels, lane fences and global placement |
| `make place-check` | Unconstrained endpoints, unmatched constraints, macro legality, supply connections |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | Utilisation, aspect, keep-outs, pin sides, macro orientation, scan flops, routing layers |
| `make place-report` | Placed timing of both modes at the slow corner |
| `make xcheck` | Four-state simulation in which no control output may be unknown after each reset |
| `make model-check-all` | IQ training at every accepted TAPS, including the listed miss at TAPS = 8 |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

The manual starts at [doc/plan.rst](doc/plan.rst). The interface (ports, registers, packets) is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), and the run records are in [runs/](runs/).
