# Warkworth-RXDFE

Warkworth-RXDFE is the receive digital front end of a two-antenna small-cell radio, built as one flat sky130hd block at a 90 MHz core clock with six SRAM macros. Each antenna's 12-bit I/Q samples arrive at 180 MS/s on a double-data-rate lane. The block removes the converter offset, compensates the attenuator's steps on the exact sample, decimates by eight to 22.5 MS/s, corrects I/Q mismatch with FIR filters trained by LMS per attenuator state, and sends the samples east to the baseband. A 128-bit transmit bus passes through on its own clock. The specification is in [doc/plan.rst](doc/plan.rst).

![Routed layout, met2 to met5](runs/layout.png)

The block is not signed off. The second routed pass placed the frozen netlist of commit 5bc86e8 again and took it to a GDS with the flow of commit 024f3f8 (build `p3r`, see [runs/second-route.rst](runs/second-route.rst)): a core clock trunk of inverters from the pin, buffered wide gated nets, bounded scan constraints and a detailed route that converges (141 violations after eight passes). The antenna and timing ECO stages were not run on it. The whole `signoff run` on that GDS, from a clean checkout of commit 175d7b7, completed with `SIGNOFF FAIL`: 20 checks pass, among them the bench, coverage, mutants, netlist simulations, equivalence, power and IR drop, constraints and exceptions. Timing, slew, clocks, antennas, routing (74 markers and 26 shorts in the congested middle of the front end), DRC (21 markers, at the same place), LVS (12 shorts from the same place, against 3,222 on the first layout) and the RTL match's one HB3 register stay open, and crossings fails on a `[[crossing]]` pattern that took nothing and a stale pending row, both mended since. Each miss stands in [signoff/pending](signoff/pending) with its figure. The first pass is in [runs/first-route.rst](runs/first-route.rst).

The RTL is frozen again at commit 1f6a835, after the closure batch (gain lookup beside the table, pipelined paths, the phase detector's delayed sample, LMS delta remainders, HB3 without its duplicate register; see [runs/closure-rtl.rst](runs/closure-rtl.rst)): 112,057 logic cells synthesised at TAPS = 4 (the smallest accepted value, nearest the plan's estimate of about 37,000 cells), 46.3% starting utilisation in the fixed outline. The die is fixed at 2,569.56 x 1,982.88 um (5.095 mm2), the outline of the first freeze (5bc86e8, 110,058 logic cells) at 46% and an aspect of 1.3. The layout figures below are from the first freeze's netlist until a routed pass of the new netlist replaces them.

## Targets and measured results

Figures come from the runs named in the last column; the run records are in [runs/](runs/). Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at ss, 5% OCV, 3% uncertainty | 11.111 ns met | Setup WNS -2.373 ns, TNS -475.3 ns, 906 of 26,028 endpoints (not met, no timing ECO). First route: -2.867 ns | [second route](runs/second-route.rst), build `p3r` of 5bc86e8 with flow 024f3f8 |
| Hold, every mode and corner | met | func -0.824 ns at ss, -0.260 ns at ff; shift -1.108 ns at ss, all at the configuration gain registers (not met) | second route |
| Lane window, every capture flop, ss and ff | setup and hold met | worst setup +1.140 ns, hold +0.334 ns | second route, lane report |
| Lane pin-to-capture delay spread | within 0.4 ns | 0.062 ns at ss, 0.018 ns at ff | second route, lane report |
| Lane clock insertion and skew | 3.0 ns, 0.5 ns | 1.867 ns; write-side skew 0.601 ns at ss (not met), 0.207 ns at ff | second route, lane report |
| core_clk insertion and skew | 3.5 ns, 0.6 ns | 6.672 ns and 2.506 ns at ss, 2.525 ns and 0.962 ns at ff (not met). First route: 7.596 and 2.719 ns at ss | second route, clock report |
| tx_clk balance between the stages | 0.6 ns | 0.735 ns at ss (not met), 0.255 ns at ff | second route, clock report |
| Attack latency, sample leaving the lane buffer to the code at the pins | at most 5 core cycles | 4 cycles | testbench run `test=attack`, commit 5bc86e8 |
| Compensation on the exact sample | exact | no step error at the output after each attack | `test=attack`, commit 5bc86e8 |
| Throughput | at most 4.0 core cycles per sample per antenna | 4.000 | `test=workload`, commit 5bc86e8 |
| Size | about 37,000 cells (estimate) | 112,057 logic cells at TAPS = 4 | [closure batch](runs/closure-rtl.rst), commit 1f6a835 |
| Starting utilisation, aspect | 46%, 1.3 | 45.98%, 1.2999 (core 2,549.3 x 1,961.1 um) | second route, utilisation report |
| Signal layers, DRC | met1 to met4, no markers | met1 to met4; 74 routing markers and 26 shorts between nets after eight router passes, 21 DRC markers at the same place (not met) | second route, whole `signoff run` of 175d7b7 |
| Static IR drop, each SRAM at 6 mW | at most 3% per rail | 0.06% on VPWR and on VGND (estimate: SRAM power from the given figure, supplies fed at the met5 pin shapes) | second route, `signoff run` |
| Scan shift through every chain, final netlist | all eight chains | 8 of 8 pass (1,563 to 1,564 flops each), `scan_en` high at every shift edge | second route, `make scan-shift` |
| No control output unknown after each reset, final netlist | none unknown | passes (Icarus) | second route, `make xcheck-netlist` |
| Line and branch coverage | 90% | 99.8% lines, 99.1% branches | `signoff run --only lock,design,bench,mutants,coverage -j 8`, commit 1f6a835 |
| Mutants caught | 85% of all, 70% of control | 27 of 30 (90%), 19 of 20 (95%); survivors 7, 15, 25 change only shift mode, 104 changes no port | same run, commit 1f6a835 |

## Known misses and open points

- Timing is not met on the second routed layout: setup misses by 2.373 ns at ss and hold by up to 1.108 ns (see the table and [signoff/pending](signoff/pending)). The ECO stage was not run on it, so 6,329 pins stay over the slew limit at ss and 1,114 nets over the antenna ratio. The ECO stage now repairs antennas and timing in one round and routes the block again from the guides, because the detailed router would not keep the untouched nets' wires; its first run ([runs/second-route-eco.rst](runs/second-route-eco.rst)) repaired every slew and hold miss at its own extraction and left setup at -1.633 ns, but its route converged much more slowly than the route it repairs (39,722 violations after five passes, against 2,299) and was stopped, so the stage has no routed result yet. A global route of the changed nets alone after the same edits left 3,822 to 4,124 overflowing edges (546 in the route's own global route), so their new guides, not the clock split, are the likelier cause.
- The core clock tree misses its budget: 6.7 ns of insertion and 2.5 ns of skew at ss after routing, against 3.5 and 0.6 ns. The trunk now reaches the zone taps in about 1.6 ns, but the zone trees add four or five buffer levels, balancing to the 95th percentile adds more, and routing added about 2 ns to the latest branches over the placement estimate. The latest sinks are the configuration gain registers, whose late clock also causes the hold misses: a register's 16 flops lie up to 400 um apart near their loads, and the balancing step put one `clkbuf_4` at the first flop of a group of seven spread over 398 um, whose routed net carries 0.51 pF (1.73 ns of clock slew at tt). The ECO stage now splits every clock leaf net wider than 150 um into groups with a buffer each (277 nets and 941 buffers on the second route's database); the tree stage itself does not yet avoid such groups.
- In shift mode the transmit stage and lane capture registers sit at the scan ports up to 3.53 ns before the mean clock arrival (limit 1.2 ns), because their trees are much shorter than the core's.
- DRC of the second layout gives 21 markers (8,616 on the first) and LVS 12 shorts, all from the routing shorts where the gain compensation meets the configuration registers.
- Functional mode bounds every path into a scan data pin and out of a scan output to 10 ns without clock latency, and the testbench asserts `scan_en` and `test_mode` low at every core clock edge of a functional run. The scan shift simulation asserts `scan_en` high at every shift edge, which backs shift mode's false path to the functional data pins.
- The sign-off's RTL match could not pair HB3's `quarter_q[36]` in antenna 1 on the second routed layout. HB3 is now written without that duplicate register; the match has not yet been run on a layout of the new RTL, so the tool row stays open until it is.
- The cell count is three times the plan's estimate. Gain compensation and the power detector have not been reworked for size.
- Review case S1 is fixed by a delayed third sample in the phase detector; `test=lanes` sweeps the lane phase over the whole cycle. Case S2 stands as a stated limit: with a 1 ns Q delay, training reaches 38 dB on a one-sided signal's side and leaves about 25 dB on its empty side, which no update rule can see (IQ correction chapter, Known limits).
- The output keeps 16 bits of an 18-bit path (a gain of 1/4 at state 0), so a full-scale converter tone leaves at -36 dBFS and one output step equals four converter steps.
- Four mutants survive the testbench: 7, 15 and 25 change only what happens while `scan_en` is high, and 104 changes no port (verification chapter, Mutants).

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
| `make model-check-all` | IQ training at every accepted TAPS |
| `make cts`, `grt`, `route`, `final`, `gds` | Clock trees, global and detailed routing, antenna repair, timing ECO and fill, GDS |
| `make signoff` | The flow to GDS, the whole `signoff run`, and the lane, clock and utilisation reports |
| `make lane-report`, `clock-report`, `utilisation-report` | The project's own reports on the final (or placed) database |
| `make layout-picture` | A picture of the routed layout |
| `make handoff` | GDS, abstract LEF, Liberty per corner, netlists, SPEF per corner, SDC of each mode and a pin table in `handoff/` |
| `make scan-shift`, `make xcheck-netlist` | Scan shift through every chain, and the four-state reset check, on the final netlist |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

The manual starts at [doc/plan.rst](doc/plan.rst). The interface (ports, registers, packets) is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), and the run records are in [runs/](runs/).
