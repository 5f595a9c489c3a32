# Warkworth-RXDFE

Warkworth-RXDFE is the receive digital front end of a two-antenna small-cell radio, built as one flat sky130hd block at a 90 MHz core clock with six SRAM macros. Each antenna's 12-bit I/Q samples arrive at 180 MS/s on a double-data-rate lane. The block removes the converter offset, compensates the attenuator's steps on the exact sample, decimates by eight to 22.5 MS/s, corrects I/Q mismatch with FIR filters trained by LMS per attenuator state, and sends the samples east to the baseband. A 128-bit transmit bus passes through on its own clock. The specification is in [doc/plan.rst](doc/plan.rst).

![Routed layout, met2 to met5](runs/layout.png)

Release 1.2 is not signed off. Its layout is the route of the release run of commit 7856187, one `make signoff` in a clean checkout with an empty build folder, at the make file's 8 jobs and threads (see [runs/release-run.rst](runs/release-run.rst)). Against release 1.1 (commit 257bd3b), the flow adds two stages after the detailed route: the core clock's balance on the routed wires, which delays the register groups more than 0.56 ns ahead of the latest sink, and antenna repair on the drawn wires. The whole `signoff run` in it ended `SIGNOFF OPEN` with 28 checks passed, DRC, LVS, routing, antenna, clocks and the record check among them, and two items open, which [signoff/pending](signoff/pending) holds with their figures: setup at ss (-0.770 ns, 116 endpoints) and four pins over the slew limit at ss (1.025 ns). The lane, clock and utilisation reports, the scan shift and four-state netlist runs and the hand-off views all pass, and `make signoff` ended with exit status 0. `signoff run --release` on the release route fails on the two open items. The timing ECO stays out of the default flow (`ECO=1` runs it), because its route of the changed nets did not converge over the configuration gain table.

The RTL is frozen at commit 14aa059: the closure batch of commit 1f6a835 with the LMS trainer's gradient terms declared as a packed array, so that the RTL match can read it. That declaration changes no function. Synthesis gives 112,057 logic cells at TAPS = 4 (the smallest accepted value, nearest the plan's estimate of about 37,000 cells), 46.3% starting utilisation in the fixed outline of 2,569.56 x 1,982.88 um (5.095 mm2).

## Targets and measured results

Figures come from the release 1.2 run, the release run of commit 7856187 (RTL of commit 14aa059), a clean-checkout `make signoff` (see [runs/release-run.rst](runs/release-run.rst)). Sign-off figures are from its whole `signoff run` ([excerpt](runs/release-1.2-signoff.txt)); the lane and clock figures are the project's reports on the sign-off's own parasitics at ss and ff ([excerpt](runs/release-1.2-reports.txt)). Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at ss, 5% OCV, 3% uncertainty | 11.111 ns met | Setup WNS -0.770 ns, TNS -22.15 ns, 116 of 29,257 endpoints (not met); +1.273 ns at tt, +1.373 ns at ff | whole `signoff run`, release 1.2 run |
| Hold, every mode and corner | met | func +0.261 ns at ss, +0.073 ns at ff; shift +0.374 ns at ss, +0.054 ns at ff | same |
| Lane window, every capture flop, ss and ff | setup and hold met | worst setup +0.911 ns, worst hold +0.261 ns, both at ss (lane 1) | `make lane-report`, release 1.2 run |
| Lane pin-to-capture delay spread | within 0.4 ns | 0.139 ns at ss (lane 1, falling edge) | same |
| Lane clock insertion and skew | 3.0 ns, 0.5 ns | 2.335 ns; write-side skew 0.381 ns at ss, 0.144 ns at ff | same |
| core_clk insertion and skew | 3.5 ns, 0.6 ns | 3.316 ns and 0.564 ns at ss, 1.273 and 0.230 ns at ff, over all 12,210 sinks; SRAM `clk0` 2.784 to 3.035 ns at ss (estimate) | `make clock-report`, release 1.2 run |
| tx_clk balance between the stages | 0.6 ns | 0.484 ns at ss (0.484 ns over all 260 sinks), 0.165 ns at ff | same |
| Port skew, every mode | 0.5 ns (func), 1.2 ns (shift) | core 0.259, lanes 0.099 and 0.253, tx 0.416 ns at ss; `scan_clk` 0.390 ns | whole `signoff run`, release 1.2 run |
| Clock slew at tt | 150 ps | 138.8 ps, none of 13,348 register clock pins over | same |
| Attack latency, sample leaving the lane buffer to the code at the pins | at most 5 core cycles | 4 cycles in each of the four attacks | bench `test=attack` of the release 1.2 run |
| Compensation on the exact sample | exact | antennas within 5 LSB through every attack and step (limit 10) | same |
| Throughput | at most 4.0 core cycles per sample per antenna | 4.000 | bench `test=workload` of the release 1.2 run |
| Size | about 37,000 cells (estimate) | 112,049 logic cells in the sign-off's count (112,057 in synthesis) at TAPS = 4 | release 1.2 run |
| Starting utilisation, aspect | 46%, 1.3 | 46.27%, 1.2999 (core 2,549.3 x 1,961.1 um); 53.4% after the flow | `make utilisation-report` and `signoff run`, release 1.2 run |
| Signal layers, DRC | met1 to met4, no markers | met1 to met4; no router violation, no DRC marker, LVS clean | whole `signoff run`, release 1.2 run |
| Static IR drop, each SRAM at 6 mW | at most 3% per rail | 0.0644% on VPWR, 0.0566% on VGND (estimate: SRAM power from the given figure, supplies fed at the met5 pin shapes) | same |
| Power at the workload | (no limit) | 175.7 mW at tt, of which 49.5 mW in the SRAMs (estimate) | same |
| Antennas | no net over the ratio | none over | same |
| Pin slew and capacitance | within the Liberty and SDC limits | 4 pins over 1.0 ns at ss (1.025 ns, not met); none over capacitance, none over at tt or ff; a buffer at every switching port | same |
| RTL match and equivalence | proved | RTL match passes (12,755 of 13,341 registers proved, the rest by 64 random runs of 20,000 cycles); routed netlist equal to the synthesised one | same |
| Scan shift through every chain, final netlist | all eight chains | 8 of 8 pass (1,668 or 1,669 flops each), `scan_en` high at all 1,927 shift edges | `make scan-shift`, release 1.2 run |
| No control output unknown after each reset, final netlist | none unknown | passes: no unknown sample on any control output after each of the five resets (Icarus) | `make xcheck-netlist`, release 1.2 run |
| Hand-off views read back | every view builds and reads back | GDS, LEF, Liberty at ss and ff, netlists, SPEF, SDC and pin table built; every port figure of the models within 0.010 ns of the routed block | `make handoff`, release 1.2 run |
| Line and branch coverage | 90% | 99.8% lines, 99.1% branches | whole `signoff run`, release 1.2 run |
| Mutants caught | 85% of all, 70% of control | 30 of 30 and 20 of 20 caught, after the sign-off's rule set aside and redrew mutants 7, 15 and 25 (shift mode only) and, among control, 104 (no port) | same |

## Known misses and open points

Each miss below has had at least three recorded attempts: the closure route without the ECO (build `B0`), the ECO on that route (builds `C` and `D`), the two candidates of the first release run with the cloned transmit and lane gates, the global route's slew repair and the ECO, the trials of the antenna stage and of diodes on the final global route ([runs/antenna-rounds.rst](runs/antenna-rounds.rst)), the release runs of releases 1.0, 1.1 and 1.2, and the clock balance trials on release 1.1's route ([runs/clock-balance.rst](runs/clock-balance.rst)).

- Setup misses by 0.770 ns at ss on 116 endpoints (TNS -22.15 ns on release 1.2; -21.75 ns on release 1.1). The worst paths run from the configuration's selected gain register (`comp_gain0`) into antenna 1's gain compensation (on release 1.0's route about 9.6 ns of small NAND cells in the multiplier, and a launch clock 0.49 ns later than the capture clock), then the DC loop's one-cycle update (-0.659 ns, a 30-bit subtract, a variable shift and a 30-bit add fed from the lane registers) and the power detector's products (-0.617 ns). The ECO took setup to -0.267 ns on its own extraction of the first release run's route, but its route did not converge. The DC loop and the power detector need RTL changes to close, since the specification holds the DC update to one cycle. A useful-skew trial on release 1.1's route (clock balance record) narrowed TNS from -21.55 to -8.14 ns on the stage's own extraction but left the worst path at -0.61 ns, and was not adopted.
- Antennas are closed on release 1.2: the antenna stage after the clock balance found 91 nets over the ratio on the drawn wires, put diodes on them, routed 119 nets again without violation and left none over; the sign-off's antenna check passes. Release 1.1 had 91 nets over and release 1.0 70, from the detailed router's wires straying from the global route's over the configuration gain table.
- Pin slew: 4 pins over 1.0 ns at ss on release 1.2 (1.025 ns at the gain table driver `u_config/u_regs/_1799_`'s output and `_1800_`'s input), against 2 pins at 1.013 ns on release 1.1. Release 1.0 had 374 such pins, 11 over their capacitance limit and 194 ports without a buffer; release 1.1 buffers every switching port and repairs slew and capacitance in each of the global route's diode rounds, which ended with no pin over a limit on the stage's estimate. A repair at a 5% margin in the clock balance stage (trial b9 in the clock balance record) resized 11 cells in the gain table and its route did not converge (273 violations).
- The core clock's skew over its 12,210 sinks is 0.564 ns at ss on release 1.2 (insertion 3.316 ns), within 0.6 ns; release 1.1's route had 0.639 ns. The balance stage's route of its 147 changed nets ended with 98 router violations that three routes of their nets did not clear; the antenna stage's route followed, and the sign-off's routing, DRC and LVS checks found no violation, marker or short on the final layout. Whether the antenna stage's route cleared them was not examined (release run record).
- The RTL match proves 12,755 of 13,341 registers' next states and passes the other 586 on 64 random runs of 20,000 cycles, as the sign-off allows; it is not a full proof for those registers.
- Functional mode bounds every path into a scan data pin and out of a scan output to 10 ns without clock latency, and the testbench asserts `scan_en` and `test_mode` low at every core clock edge of a functional run. The scan shift simulation asserts `scan_en` high at every shift edge, which backs shift mode's false path to the functional data pins.
- The cell count is three times the plan's estimate. Gain compensation and the power detector were reworked in the closure batch; the size is within the locked ceiling of 220,000.
- Review case S1 is fixed by a delayed third sample in the phase detector; `test=lanes` sweeps the lane phase over the whole cycle. Case S2 stands as a stated limit: with a 1 ns Q delay, training reaches 38 dB on a one-sided signal's side and leaves about 25 dB on its empty side, which no update rule can see (IQ correction chapter, Known limits).
- The output keeps 16 bits of an 18-bit path (a gain of 1/4 at state 0), so a full-scale converter tone leaves at -36 dBFS and one output step equals four converter steps.
- Mutants 7, 15 and 25 change only what happens while `scan_en` is high, and 104 changes no port; the sign-off sets them aside by its rule, and the testbench catches none of them (verification chapter, Mutants).
- `signoff run --release` on the release route, in the release 1.2 run's checkout of commit 7856187 at 6 jobs, ended `SIGNOFF FAIL rxdfe (not signed off): 28 passed; failed: slack, electrical`, as it must while those two items are open.

## Building and testing

The project needs the tools installed on the chip machine: `signoff` (the sign-off command, which judges the project), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy (and SciPy to regenerate the filter coefficients), and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the design rules, the testbench, coverage and mutants under `signoff`, the reference model's checks, synthesis, the floorplan and global placement, the placement checks, `signoff run --early` on the placed database, and the floorplan check. A clean-checkout run of `.ci/run` at commit 7856187, with an empty home folder, passed in about 15 minutes (924 s) with eight jobs.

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
| `make cts`, `grt`, `route`, `balance`, `antenna`, `final`, `gds` | Clock trees, global and detailed routing, the core clock's balance on the routed database, antenna repair on the detailed route, fill and GDS; with `ECO=1`, the timing ECO runs between the balance and antenna stages |
| `make signoff` | The flow to GDS, the whole `signoff run`, and the lane, clock and utilisation reports |
| `make lane-report`, `clock-report`, `utilisation-report` | The project's own reports on the final (or placed) database |
| `make layout-picture` | A picture of the routed layout |
| `make unit-picture` | A picture of the standard cells coloured by unit, with the macros and a legend, on the final database (`UNIT_PICTURE_DB` names another) |
| `make handoff` | GDS, abstract LEF, Liberty per corner, netlists, SPEF per corner, SDC of each mode and a pin table in `handoff/` |
| `make scan-shift`, `make xcheck-netlist` | Scan shift through every chain, and the four-state reset check, on the final netlist |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

The manual starts at [doc/plan.rst](doc/plan.rst). The interface (ports, registers, packets) is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), and the run records are in [runs/](runs/).
