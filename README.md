# Warkworth-RXDFE

Warkworth-RXDFE is the receive digital front end of a two-antenna small-cell radio, built as one flat sky130hd block at a 90 MHz core clock with six SRAM macros. Each antenna's 12-bit I/Q samples arrive at 180 MS/s on a double-data-rate lane. The block removes the converter offset, compensates the attenuator's steps on the exact sample, decimates by eight to 22.5 MS/s, corrects I/Q mismatch with FIR filters trained by LMS per attenuator state, and sends the samples east to the baseband. A 128-bit transmit bus passes through on its own clock. The specification is in [doc/plan.rst](doc/plan.rst).

![Routed layout, met2 to met5](runs/layout.png)

The block is not signed off. The closure route took the RTL frozen at commit 1f6a835 through the flow of commit fb6eafa to a detailed route without violations (build `rxdfe`), and that route was filled and streamed as build `B0`; see [runs/closure-route.rst](runs/closure-route.rst). The whole `signoff run` on it (run `B0rec`, at commit de3e334) ended `SIGNOFF OPEN` with 24 checks passed and no failed check: DRC (no marker), LVS (clean), routing, equivalence with the synthesised netlist, crossings, gate-level simulation, power and IR drop, the bench, coverage and mutants pass, and five items stay open, each with its figure in [signoff/pending](signoff/pending): setup at ss (-0.802 ns, 154 endpoints), clock slew at tt at the transmit stage registers, pin slew and capacitance, 375 nets over the antenna ratio, and the RTL match, which cannot read the RTL (below). The ECO and antenna stages, which repair antennas, pin slew and part of the setup miss, ran on the same route but left nine clock trunk nets open, so the default flow goes from the detailed route to fill (`ECO=1` runs them).

The RTL is frozen at commit 1f6a835, after the closure batch (gain lookup beside the table, pipelined paths, the phase detector's delayed sample, LMS delta remainders, HB3 without its duplicate register; see [runs/closure-rtl.rst](runs/closure-rtl.rst)): 112,057 logic cells synthesised at TAPS = 4 (the smallest accepted value, nearest the plan's estimate of about 37,000 cells), 46.3% starting utilisation in the fixed outline of 2,569.56 x 1,982.88 um (5.095 mm2). The sign-off's RTL match cannot read this RTL: it infers a memory from the LMS trainer's unpacked array of gradient terms, written from several gated clocks, and cannot map it. A packed declaration of that array (commit e95489c) lets it read the RTL but no longer pairs the laid-out registers, so it was taken back and waits for the next synthesis.

## Targets and measured results

Figures come from the runs named in the last column; the run records are in [runs/](runs/). Sign-off figures are from the whole `signoff run` on build `B0` (run `B0rec`). Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at ss, 5% OCV, 3% uncertainty | 11.111 ns met | Setup WNS -0.802 ns, TNS -40.0 ns, 154 of 29,234 endpoints (not met); +1.435 ns at tt, +1.477 ns at ff | `B0rec`, build `B0` of 1f6a835 with flow fb6eafa |
| Hold, every mode and corner | met | func +0.195 ns at ss, +0.026 ns at ff; shift +0.394 ns at ss, +0.037 ns at ff | `B0rec` |
| Lane window, every capture flop, ss and ff | setup and hold met | worst setup +1.199 ns, hold +0.195 ns at ss | `make lane-report` on build `B0`, sign-off parasitics ([excerpt](runs/closure-route-reports.txt)) |
| Lane pin-to-capture delay spread | within 0.4 ns | 0.088 ns at ss (falling edge) | same |
| Lane clock insertion and skew | 3.0 ns, 0.5 ns | 1.964 ns; write-side skew 0.276 ns at ss, 0.089 ns at ff | same |
| core_clk insertion and skew | 3.5 ns, 0.6 ns | 3.210 ns and 0.594 ns at ss, 1.223 and 0.212 ns at ff; SRAM `clk0` 2.619 to 3.027 ns at ss (estimate) | `make clock-report` on build `B0`, sign-off parasitics |
| tx_clk balance between the stages | 0.6 ns | 0.486 ns at ss, 0.183 ns at ff | same |
| Port skew, every mode | 0.5 ns (func), 1.2 ns (shift) | core 0.200, lanes 0.188 and 0.200, tx 0.425 ns at ss; `scan_clk` 0.418 ns | `B0rec` |
| Clock slew at tt | 150 ps | 368.7 ps at the transmit stage registers, 1,028 of 13,348 clock pins over (not met) | `B0rec` |
| Attack latency, sample leaving the lane buffer to the code at the pins | at most 5 core cycles | 4 cycles | testbench run `test=attack`, commit 1f6a835 |
| Compensation on the exact sample | exact | antennas within 5 LSB through every attack and step (limit 10) | `test=attack`, commit 1f6a835 |
| Throughput | at most 4.0 core cycles per sample per antenna | 4.000 | `test=workload`, commit 1f6a835 |
| Size | about 37,000 cells (estimate) | 112,049 logic cells in the sign-off's count (112,057 in synthesis) at TAPS = 4 | `B0rec`; [closure batch](runs/closure-rtl.rst) |
| Starting utilisation, aspect | 46%, 1.3 | 46.27%, 1.2999 (core 2,549.3 x 1,961.1 um); 52.8% after the flow | floorplan check, build `rxdfe`; `B0rec` |
| Signal layers, DRC | met1 to met4, no markers | met1 to met4; no router violation, no DRC marker, LVS clean | `B0rec` |
| Static IR drop, each SRAM at 6 mW | at most 3% per rail | 0.065% on VPWR, 0.057% on VGND (estimate: SRAM power from the given figure, supplies fed at the met5 pin shapes) | `B0rec` |
| Power at the workload | (no limit) | 173.1 mW at tt, of which 49.5 mW in the SRAMs (estimate) | `B0rec` |
| Scan shift through every chain, final netlist | all eight chains | 8 of 8 pass (1,668 or 1,669 flops each), `scan_en` high at all 1,927 shift edges | scan shift simulation of `make scan-shift` on build `B0` |
| No control output unknown after each reset, final netlist | none unknown | passes: no unknown sample on any control output after each reset (Icarus) | `make xcheck-netlist` on build `B0` |
| Hand-off views read back | every view builds and reads back | LEF, Liberty at ss and ff, netlists, SPEF, SDC and pin table built; all 38 port figures of the models within 10 ps of the routed block | `make handoff` on build `B0` ([record](runs/handoff-views.rst)) |
| Line and branch coverage | 90% | 99.8% lines, 99.1% branches | `signoff run --only lock,design,bench,mutants,coverage -j 8`, commit 1f6a835 |
| Mutants caught | 85% of all, 70% of control | 27 of 30 (90%), 19 of 20 (95%); survivors 7, 15, 25 (shift mode only) and 104 (no port) | same run, commit 1f6a835 |

## Known misses and open points

- Setup misses by 0.802 ns at ss on 154 endpoints (TNS -40.0 ns). The worst path runs from the configuration link's header register to the enable of a tap store clock gate copy, whose early gate clock shortens the cycle; next come the DC loop's one-cycle update (about 10.4 ns of cells at ss through a 30-bit subtract, a variable shift and a 30-bit add), gain compensation and the power detector's products. The ECO on the same route took setup to -0.36 ns but left nine trunk nets open (below), so the layout of record has no ECO. The DC loop needs an RTL change to close; the specification holds its update to one cycle.
- The ECO and antenna stages (`ECO=1`) reroute only the nets that they change, on the other nets' wires. On the closure route the ECO's route ended without violations, but nine clock trunk nets, which keep a rule of double width and spacing, were left open, and the antenna stage's router then stopped on them (DRT-0206). With the rule taken off before the ECO's route (build `C`), the antenna stage left no net over the ratio and the sign-off read setup -0.520 ns on 57 endpoints, but the two trunk nets that the router rewrote were still open, so that layout is not one of record either. Until that is mended, the 375 nets over the antenna ratio and the 791 pins over the slew limit at ss (worst 2.728 ns, at configuration logic inputs) stay open.
- The sign-off's RTL match does not run on this RTL (its reader cannot map the LMS trainer's array of gradient terms, written from several gated clocks, and its second reader stops on the simulation package's variables). Equivalence of the routed netlist with the synthesised one passes, and the gate-level runs of every bench test pass on both netlists; the match of the RTL with the synthesised netlist waits for the packed declaration and a new synthesis.
- Clock slew at tt exceeds 150 ps at 1,028 register clock pins, worst 368.7 ps at the transmit stage registers. The core tree, built by the project's own clock stage, meets its insertion and skew targets; the transmit and lane trees are still built by the tree builder.
- The core clock meets 0.6 ns of skew with 6 ps to spare at ss on the sign-off's parasitics (0.594 ns; 0.564 ns on the route's own extraction); on the first route of the same netlist it missed by 18 ps, which the ECO's early-group step would mend.
- Functional mode bounds every path into a scan data pin and out of a scan output to 10 ns without clock latency, and the testbench asserts `scan_en` and `test_mode` low at every core clock edge of a functional run. The scan shift simulation asserts `scan_en` high at every shift edge, which backs shift mode's false path to the functional data pins.
- The cell count is three times the plan's estimate. Gain compensation and the power detector were reworked in the closure batch; the size is within the locked ceiling of 220,000.
- Review case S1 is fixed by a delayed third sample in the phase detector; `test=lanes` sweeps the lane phase over the whole cycle. Case S2 stands as a stated limit: with a 1 ns Q delay, training reaches 38 dB on a one-sided signal's side and leaves about 25 dB on its empty side, which no update rule can see (IQ correction chapter, Known limits).
- The output keeps 16 bits of an 18-bit path (a gain of 1/4 at state 0), so a full-scale converter tone leaves at -36 dBFS and one output step equals four converter steps.
- Four mutants survive the testbench: 7, 15 and 25 change only what happens while `scan_en` is high, and 104 changes no port (verification chapter, Mutants).
- Release 1.0 is not made: the layout is not signed off, and no clean-checkout `make signoff` of a release commit has run.

## Building and testing

The project needs the tools installed on the chip machine: `signoff` (the sign-off command, which judges the project), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy (and SciPy to regenerate the filter coefficients), and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the design rules, the testbench, coverage and mutants under `signoff`, the reference model's checks, synthesis, the floorplan and global placement, the placement checks, `signoff run --early` on the placed database, and the floorplan check. A clean-checkout run of `.ci/run` at commit fb6eafa passed in about 25 minutes with eight jobs.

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
| `make cts`, `grt`, `route`, `final`, `gds` | Clock trees, global and detailed routing, fill and GDS; with `ECO=1`, the timing ECO and antenna repair between the route and fill |
| `make signoff` | The flow to GDS, the whole `signoff run`, and the lane, clock and utilisation reports |
| `make lane-report`, `clock-report`, `utilisation-report` | The project's own reports on the final (or placed) database |
| `make layout-picture` | A picture of the routed layout |
| `make handoff` | GDS, abstract LEF, Liberty per corner, netlists, SPEF per corner, SDC of each mode and a pin table in `handoff/` |
| `make scan-shift`, `make xcheck-netlist` | Scan shift through every chain, and the four-state reset check, on the final netlist |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

The manual starts at [doc/plan.rst](doc/plan.rst). The interface (ports, registers, packets) is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), and the run records are in [runs/](runs/).
