# Warkworth-RXDFE

Warkworth-RXDFE is the receive digital front end of a two-antenna small-cell radio, built as one flat sky130hd block at a 90 MHz core clock with six SRAM macros. Each antenna's 12-bit I/Q samples arrive at 180 MS/s on a double-data-rate lane. The block removes the converter offset, compensates the attenuator's steps on the exact sample, decimates by eight to 22.5 MS/s, corrects I/Q mismatch with FIR filters trained by LMS per attenuator state, and sends the samples east to the baseband. A 128-bit transmit bus passes through on its own clock. The specification is in [doc/plan.rst](doc/plan.rst).

![Routed layout, met2 to met5](runs/layout.png)

The block is not signed off. The first full pass took the netlist of commit 5bc86e8 through every stage to a routed GDS, and the whole `signoff run` was started on it (build `rxdfe_quick`, see [runs/first-route.rst](runs/first-route.rst)). That pass stopped the detailed router after three iterations with 29,815 violations and did not run the timing ECO, so routing, antennas and timing fail there. Every check but DRC, LVS and the few that follow them finished, and each of their misses stands in [signoff/pending](signoff/pending) with its figure. DRC and LVS were still running when the pass was recorded.

The RTL is frozen at commit 5bc86e8: 110,058 logic cells synthesised at TAPS = 4 (the smallest accepted value, nearest the plan's estimate of about 37,000 cells). At 46% starting utilisation and an aspect of 1.3 the core is 2,549.32 x 1,961.12 um (5.000 mm2) and the die 2,569.56 x 1,982.88 um (5.095 mm2). Later fixes go through the flow and the ECO stage.

## Targets and measured results

Figures come from the runs named in the last column; the run records are in [runs/](runs/). Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at ss, 5% OCV, 3% uncertainty | 11.111 ns met | Setup WNS -2.867 ns, TNS -670.5 ns, 968 of 13,515 endpoints (not met). Placed with ideal clocks: -1.263 ns | [first route](runs/first-route.rst), build of 5bc86e8; [fourth placement](runs/fourth-placement.rst) |
| Hold, every mode and corner | met | func -0.705 ns at ss, -0.231 ns at ff; shift -1.046 ns at ss (not met) | first route |
| Lane window, every capture flop, ss and ff | setup and hold met | worst setup +1.135 ns, hold +0.350 ns | first route, lane report |
| Lane pin-to-capture delay spread | within 0.4 ns | 0.061 ns at ss, 0.014 ns at ff | first route, lane report |
| Lane clock insertion and skew | 3.0 ns, 0.5 ns | 1.849 ns; skew 0.594 ns at ss (not met), 0.204 ns at ff | first route, lane report |
| core_clk insertion and skew | 3.5 ns, 0.6 ns | 7.596 ns and 2.719 ns at ss, 2.763 ns and 0.964 ns at ff (not met) | first route, clock report |
| tx_clk balance between the stages | 0.6 ns | 0.507 ns at ss | first route, clock report |
| Attack latency, sample leaving the lane buffer to the code at the pins | at most 5 core cycles | 4 cycles | testbench run `test=attack`, commit 5bc86e8 |
| Compensation on the exact sample | exact | no step error at the output after each attack | `test=attack`, commit 5bc86e8 |
| Throughput | at most 4.0 core cycles per sample per antenna | 4.000 | `test=workload`, commit 5bc86e8 |
| Size | about 37,000 cells (estimate) | 110,058 logic cells at TAPS = 4 | [fourth placement](runs/fourth-placement.rst), commit 5bc86e8 |
| Starting utilisation, aspect | 46%, 1.3 | 45.98%, 1.300 (core 2,549.3 x 1,961.1 um) | utilisation report, build of 5bc86e8 |
| Signal layers | met1 to met4 | met1 to met4; 29,815 router violations left (not met) | first route |
| Static IR drop, each SRAM at 6 mW | at most 3% per rail | not measured: the workload stopped on the netlist | first route |
| Scan shift through every chain, final netlist | all eight chains | 8 of 8 pass (1,563 to 1,564 flops each) | first route, `make scan-shift` |
| No control output unknown after each reset, final netlist | none unknown | passes (21 minutes in Icarus) | first route, `make xcheck-netlist` |
| Line and branch coverage | 90% | 99.8% lines, 99.0% branches | `signoff run --only lock,design,bench,mutants,coverage`, commit 3a07b85 |

## Known misses and open points

- Timing is not met on the first routed layout (see the table and [signoff/pending](signoff/pending)). That layout was routed for three iterations only, with 29,815 router violations, and no timing ECO ran on it. The placed design misses by 1.263 ns with ideal clocks, in the IQ filter's 18 x 16 multipliers, HB3's adder tree and the gain compensation.
- The core clock tree is far from its budget: 7.6 ns of insertion and 2.7 ns of skew at ss after routing, against 3.5 and 0.6 ns. The trunk, zone taps, leaf gates and balancing are in place, but they were sized with placement parasitics, and the configuration gain registers' clock gates drive 493 fF.
- On the first routed layout the testbench stopped every netlist run at cycle 5, because it checked that `scan_out` is tied low, which holds only in the RTL. It now checks that `scan_out` is known. The netlist simulations, power and IR drop have not been run again since.
- Antennas (1,136 nets), the scan enable tree's slews (up to 6.2 ns) and hold on a few configuration paths remain on the routed layout. The route stage now repairs antennas after detailed routing, but that has not been run yet.
- Functional mode bounds every path into a scan data pin to 10 ns without clock latency (in place of the first pass's false path), and the testbench asserts `scan_en` and `test_mode` low at every core clock edge of a functional run. The scan shift simulation asserts `scan_en` high at every shift edge, which backs shift mode's false path to the functional data pins.
- The sign-off's RTL match cannot pair HB3's `quarter_q[36]` in antenna 1, which synthesis merges into `quarter_q[35]` in both antennas (equivalence with the synthesised netlist passes). `make hb3-proof` proves the two bits equal on the RTL by induction and stands in for that item.
- The cell count is three times the plan's estimate. Gain compensation and the power detector have not been reworked for size.
- IQ training at TAPS = 8 moves the taps by 1,331 LSB on a balanced tone, against 48 (`make model-check-all` fails for that reason). TAPS = 4, the chosen setting, passes.
- Two findings of the design review stay open: the phase detector cannot tell which core edge is safe for every lane phase, and the LMS criterion cannot see a pure I/Q delay on some signals (rows S1 and S2 of the review table).
- The output keeps 16 bits of an 18-bit path (a gain of 1/4 at state 0), so a full-scale converter tone leaves at -36 dBFS and one output step equals four converter steps.
- One mutant of 30 survives the testbench (number 13, the power detector's threshold schedule, see the verification chapter).

## Building and testing

The project needs the tools installed on the chip machine: `signoff` (the sign-off command, which judges the project), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy (and SciPy to regenerate the filter coefficients), and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the design rules, the testbench, coverage and mutants under `signoff`, the reference model's checks, synthesis, the floorplan and global placement, the placement checks, `signoff run --early` on the placed database, and the floorplan check. A clean-checkout run of commit 642c91e took 43 minutes with four jobs.

| Target | What it does |
|---|---|
| `make bench` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make model-check` | Filter responses, reference model and IQ training checks |
| `make synth` | Synthesis with OpenROAD-flow-scripts |
| `make place` | Floorplan, macros, pins, taps, power grid, scan, trunk channels, lane fences and global placement |
| `make place-check` | Unconstrained endpoints, unmatched constraints, macro legality, supply connections |
| `make early` | `signoff run --early` on the placed database |
| `make floorplan-check` | Utilisation, aspect, keep-outs, pin sides, macro orientation, scan flops, routing layers |
| `make place-report` | Placed timing of both modes at the slow corner |
| `make xcheck` | Four-state simulation in which no control output may be unknown after each reset |
| `make model-check-all` | IQ training at every accepted TAPS, including the listed miss at TAPS = 8 |
| `make cts`, `grt`, `route`, `final`, `gds` | Clock trees, global and detailed routing, timing ECO and fill, GDS |
| `make signoff` | The flow to GDS, the whole `signoff run`, and the lane, clock and utilisation reports |
| `make lane-report`, `clock-report`, `utilisation-report` | The project's own reports on the final (or placed) database |
| `make layout-picture` | A picture of the routed layout |
| `make handoff` | GDS, abstract LEF, Liberty per corner, netlists, SPEF per corner, SDC of each mode and a pin table in `handoff/` |
| `make scan-shift`, `make xcheck-netlist` | Scan shift through every chain, and the four-state reset check, on the final netlist |
| `make hb3-proof` | Induction proof that HB3's `quarter_q[36]` equals `quarter_q[35]`, which the RTL match relies on |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

The manual starts at [doc/plan.rst](doc/plan.rst). The interface (ports, registers, packets) is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), and the run records are in [runs/](runs/).
