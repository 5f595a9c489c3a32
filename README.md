# Warkworth-RXDFE

Warkworth-RXDFE is the receive digital front end of a two-antenna small-cell radio, built as one flat sky130hd block at a 90 MHz core clock with six SRAM macros. Each antenna's 12-bit I/Q samples arrive at 180 MS/s on a double-data-rate lane. The block removes the converter offset, compensates the attenuator's steps on the exact sample, decimates by eight to 22.5 MS/s, corrects I/Q mismatch with FIR filters trained by LMS per attenuator state, and sends the samples east to the baseband. A 128-bit transmit bus passes through on its own clock. The specification is in [doc/plan.rst](doc/plan.rst).

![Routed layout, met2 to met5](runs/layout.png)

![Standard cells of the routed layout by unit, with the macros](runs/units.png)

Release 1.4 is not signed off. Its layout is the route of the release run of commit 1ed0119, one `make signoff` in a clean checkout with an empty build folder at 7 jobs and threads (13,472 s, exit status 2). Against release 1.3 it carries the DC loop's per-branch shift copies, core clock gate copies at 30 fF, trunk repeaters moved halfway to each zone's farthest tap, the lane phase detectors placed in the row above each lane array, and setup repair by sizing in the balance stage (runs/setup-rtl-batch.rst). Its whole `signoff run` ended `SIGNOFF FAIL rxdfe (not signed off): 25 passed; failed: electrical, record; open: slack, clocks`: setup -0.017 ns on 1 endpoint and shift ff hold -0.0065 ns on 1 endpoint, 11 pins at up to 1.171 ns slew on lane 0's clock mux output, and tx_clk port skew 0.546 ns (limit 0.5); the record check fails because runs/signoff.csv still holds release 1.3's figures. The project reports on that route: core_clk 3.309 ns insertion and 0.561 ns skew at ss (met; release 1.3: 3.601 and 0.804 ns), both lanes' data delay spread at most 0.080 ns (met; release 1.3 lane 0: 1.465 ns), tx_clk skew 0.629 ns (limit 0.6, not met), utilisation 46.3% at the start. `signoff run --record` and `--release` were not run on this route, the figures table below still gives release 1.3, and no CI rehearsal was run on the commits after 7f2df7e. The lane phase detector row stopped one later candidate's global route on one cell that the detailed placer could not legalise (DPL-0005, DPL-0033), as in the earlier lane trial; the cause was not found. [signoff/pending](signoff/pending) holds the open items of release 1.4.

Release 1.3 is not signed off. Its layout is the route of the release run of commit 215b68e, one `make signoff` in a clean checkout with an empty build folder, at the make file's 8 jobs and threads (see [runs/release-run.rst](runs/release-run.rst)). Against release 1.2 it carries an RTL batch at the cause of the failing setup paths (gain compensation, DC loop, power detector and HB2, see [runs/setup-rtl-batch.rst](runs/setup-rtl-batch.rst)) and repairs slew and capacitance with 10% in hand at the clock tree and 20% at the global route. Setup at ss improved from -0.770 ns on 116 endpoints to -0.263 ns on 23, and no pin is over a slew or capacitance limit. The core clock regressed: its latest sinks (gain table registers behind gated leaves of the south trunk) reach 3.601 ns at ss, the clock balance then delayed 1,725 groups, and the skew stays at 0.804 ns. The same registers carry four clock pins over 150 ps at tt, and shift-mode hold at ff misses by 9 ps. Lane 0's data delay spread fails because the hold repairs buffered some of its bits and not others. The whole `signoff run` in the release run ended `SIGNOFF FAIL`; two of its failures were in the configuration (a crossing entry and a stale pending row), which commit 5582530 and the pending file now correct. With them, `signoff run --record` on the release route ended `SIGNOFF OPEN` with 26 checks passed and slack and clocks open, and renewed [runs/signoff.csv](runs/signoff.csv) ([excerpt](runs/release-1.3-record.txt)), and `signoff run --release` on the same route ended `SIGNOFF FAIL rxdfe (not signed off): 27 passed; failed: slack, clocks`, as it must while those items are open. [signoff/pending](signoff/pending) holds the open items with their figures.

The RTL of release 1.3 is that of commit 49af7d6. Synthesis gives 110,570 logic cells at TAPS = 4 (the smallest accepted value, nearest the plan's estimate of about 37,000 cells) and 46.36% starting utilisation in the fixed outline of 2,569.56 x 1,982.88 um (5.095 mm2). Commit 74e7e75 changes the RTL again after the release: the IQ filter's and the LMS trainer's products are registered in carry-save form (108,718 logic cells). Commit 6ddcfdb gives the DC loop's shift a copy per branch. Both pass the testbench, coverage and mutants; 74e7e75 was placed (its IQ filter and trainer groups more than 1.2 ns inside the period) and run into the global route with the lane change below, and 6ddcfdb was not placed. The flow at commit 7f2df7e, with both, was run through the global route: no overflow, setup -0.56 ns and TNS -6.54 ns on the stage's parasitics, against -0.83 and -18.54 ns for release 1.3's netlist there. Neither has been through the detailed route or sign-off, so the RTL is not frozen at them. A change that gave each lane data bit and edge a kept delay cell beside its capture flop, and placed the phase detector's delay line by the lane array ([runs/lane-symmetry.rst](runs/lane-symmetry.rst)), built both lanes alike at the clock tree stage; a run of it with commit 74e7e75 stopped in the global route on a cell that could not be legalised, so it was taken out again (commit edc3c61) and is not in the flow.

## Targets and measured results

Figures come from the release 1.3 run, the release run of commit 215b68e (RTL of commit 49af7d6), a clean-checkout `make signoff` (see [runs/release-run.rst](runs/release-run.rst)). Sign-off figures are from its whole `signoff run` ([excerpt](runs/release-1.3-signoff.txt)); the lane and clock figures are the project's reports on the sign-off's own parasitics at ss and ff ([excerpt](runs/release-1.3-reports.txt)). Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at ss, 5% OCV, 3% uncertainty | 11.111 ns met | Setup WNS -0.263 ns, TNS -2.40 ns, 23 of 30,295 endpoints (not met); +0.866 ns at tt, +1.100 ns at ff | whole `signoff run`, release 1.3 run |
| Hold, every mode and corner | met | func +0.054 ns at ss, +0.039 ns at ff; shift +0.216 ns at ss, -0.009 ns at ff on 3 endpoints (not met) | same |
| Lane window, every capture flop, ss and ff | setup and hold met | worst setup +0.017 ns (lane 0, falling edge), worst hold +0.054 ns (lane 0, rising edge), both at ss | `make lane-report`, release 1.3 run |
| Lane pin-to-capture delay spread | within 0.4 ns | lane 0: 1.251 ns rising and 1.465 ns falling at ss, 0.470 ns falling at ff (not met); lane 1: 0.098 ns at ss | same |
| Lane clock insertion and skew | 3.0 ns, 0.5 ns | 2.210 ns; write-side skew 0.422 ns at ss | same |
| core_clk insertion and skew | 3.5 ns, 0.6 ns | 3.601 ns and 0.804 ns at ss (not met), 1.387 and 0.323 ns at ff, over all 12,768 sinks; SRAM `clk0` 2.808 to 3.193 ns at ss (estimate) | `make clock-report`, release 1.3 run |
| tx_clk balance between the stages | 0.6 ns | 0.441 ns at ss (0.442 ns over all 260 sinks) | same |
| Port skew, every mode | 0.5 ns (func), 1.2 ns (shift) | core 0.310, lanes 0.055 and 0.201, tx 0.373 ns at ss; `scan_clk` 0.441 ns | whole `signoff run`, release 1.3 run |
| Clock slew at tt | 150 ps | 157.2 ps on 4 gain table register clock pins of 13,906 (not met) | same |
| Attack latency, sample leaving the lane buffer to the code at the pins | at most 5 core cycles | 4 cycles in each of the four attacks | bench `test=attack` of the release 1.3 run |
| Compensation on the exact sample | exact | antennas within 5 LSB through every attack and step (limit 10) | same |
| Throughput | at most 4.0 core cycles per sample per antenna | 4.000 | bench `test=workload` of the release 1.3 run |
| Size | about 37,000 cells (estimate) | 1.1056e+05 logic cells in the sign-off's count (110,570 in synthesis) at TAPS = 4 | release 1.3 run |
| Starting utilisation, aspect | 46%, 1.3 | 46.36%, 1.2999 (core 2,549.3 x 1,961.1 um) | `make utilisation-report`, release 1.3 run |
| Signal layers, DRC | met1 to met4, no markers | met1 to met4; no router violation, no DRC marker, LVS clean over 528,262 instances | whole `signoff run`, release 1.3 run |
| Static IR drop, each SRAM at 6 mW | at most 3% per rail | 0.0645% on VPWR, 0.0566% on VGND (estimate: SRAM power from the given figure, supplies fed at the met5 pin shapes) | same |
| Power at the workload | (no limit) | 181.1 mW at tt (estimate, SRAM power from the given figure) | same |
| Antennas | no net over the ratio | none over | same |
| Pin slew and capacitance | within the Liberty and SDC limits | none over; worst slew 0.777 ns at ss; a buffer at every switching port | same |
| RTL match and equivalence | proved | RTL match passes (13,565 of 13,916 registers proved, the rest by 64 random runs of 20,000 cycles); routed netlist equal to the synthesised one (13,903 registers) | same |
| Scan shift through every chain, final netlist | all eight chains | 8 of 8 pass (1,737 or 1,738 flops each), `scan_en` high at all 1,996 shift edges | `make scan-shift`, release 1.3 run |
| No control output unknown after each reset, final netlist | none unknown | passes: no unknown sample on any control output after each reset (Icarus) | `make xcheck-netlist`, release 1.3 run |
| Hand-off views read back | every view builds and reads back | built and read back; every port figure of the models within 0.010 ns of the routed block | `make handoff`, release 1.3 run |
| Line and branch coverage | 90% | 99.84% lines, 99.06% branches | whole `signoff run`, release 1.3 run |
| Mutants caught | 85% of all, 70% of control | 30 of 30 and 20 of 20 caught, after the sign-off's rule set aside and redrew mutants 8, 16 and 25 and, among control, 104 | same |

## Known misses and open points

- Setup misses by 0.263 ns at ss on 23 endpoints in four groups (release 1.3). The DC loop's update from its held shift register (-0.263 ns) launches 0.57 ns after its capture clock, and 1.1 ns of the path was buffering from that register to every shifter of both branches; commit 6ddcfdb gives each branch its own copy of the shift (bench passed, not placed or routed). The LMS trainer's product (-0.232 ns) is registered in carry-save form from commit 74e7e75, not yet routed. The configuration link's header into a tap store clock gate's enable (-0.139 ns) and lane 1's delay line against its 5.9 ns bound (-0.067 ns) remain; placing the delay line by the lane array gave +0.37 ns on that bound at the clock tree stage, but that change is not in the flow (see the lane point below). The attempts that addressed setup at its cause are the RTL batch of release 1.3 and the batch of commit 74e7e75; the flow's attempts of earlier releases (the ECO, useful skew, repair margins) are in their records.
- The core clock misses insertion (3.601 ns) and skew (0.804 ns) at ss on release 1.3, against 3.316 and 0.564 ns on release 1.2. The latest sinks are gain table registers behind gated leaves of the south trunk, which reached 3.604 ns after the detailed route; the balance stage then delayed 1,725 groups toward them and could not close the spread. The same registers carry 4 clock pins at 157.2 ps at tt, and the delayed groups leave shift-mode hold at ff at -0.009 ns on 3 scan inputs in the power detector. Most of the offset enters at the south trunk's repeater net, which the global route sent on a 1,451 um detour partly on met1 and met2 against 796 um between its pins ([runs/clock-release-1.3.rst](runs/clock-release-1.3.rst), which also gives the changes for the next run); the tree was not changed yet.
- Lane 0's data delay spread is 1.251 and 1.465 ns at ss on release 1.3 (bits 20 and 23 carry no hold cell), though every window margin is met. A kept delay cell per bit and edge built both lanes alike at the clock tree stage (1.205 to 1.241 ns from pin to capture on both lanes, hold at least +0.768 ns), but its run stopped in the global route's third settling round on a cell that the detailed placer could not legalise (DPL-0005, DPL-0033), and whether that change or the RTL of commit 74e7e75 in the same run caused it was not found. The change was taken out again (commit edc3c61).
- Pin slew and capacitance pass on release 1.3 (worst 0.777 ns at ss); the 10% and 20% repair margins left the balance and antenna stages nothing to resize.
- The RTL match proves 13,565 of 13,916 registers' next states and passes the other 351 on 64 random runs of 20,000 cycles, as the sign-off allows; it is not a full proof for those registers.
- Functional mode bounds every path into a scan data pin and out of a scan output to 10 ns without clock latency, and the testbench asserts `scan_en` and `test_mode` low at every core clock edge of a functional run. The scan shift simulation asserts `scan_en` high at every shift edge, which backs shift mode's false path to the functional data pins.
- The cell count is three times the plan's estimate; it is within the locked ceiling of 220,000.
- Review case S1 is fixed by a delayed third sample in the phase detector; `test=lanes` sweeps the lane phase over the whole cycle. Case S2 stands as a stated limit: with a 1 ns Q delay, training reaches 38 dB on a one-sided signal's side and leaves about 25 dB on its empty side, which no update rule can see (IQ correction chapter, Known limits).
- The output keeps 16 bits of an 18-bit path (a gain of 1/4 at state 0), so a full-scale converter tone leaves at -36 dBFS and one output step equals four converter steps.
- The sign-off sets mutants aside by its rule when they change only scan mode, a RAM's idle pins or unused reads, and redraws them; the testbench catches none of those set aside (verification chapter, Mutants).
- Release 1.2's build folder was not kept, so whether its antenna stage's route cleared the balance stage's 98 router violations can no longer be read. On release 1.3 the balance stage's route ended without violation, and each of the antenna stage's two routes ended with none.

## Building and testing

The project needs the tools installed on the chip machine: `signoff` (the sign-off command, which judges the project), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy (and SciPy to regenerate the filter coefficients), and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the design rules, the testbench, coverage and mutants under `signoff`, the reference model's checks, synthesis, the floorplan and global placement, the placement checks, `signoff run --early` on the placed database, and the floorplan check. A clean-checkout run of `.ci/run` at commit 7f2df7e, with an empty home folder, passed in about 18 minutes (1,105 s) with eight jobs, on a machine shared with a run of six threads.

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
| `make cts`, `grt`, `route`, `balance`, `antenna`, `eco`, `final`, `gds` | Clock trees, global and detailed routing, the core clock's balance on the routed database, antenna repair on the detailed route, the ECO on the antenna stage's route (clock mux sizing, clock input repeaters, tie cells by their loads, the transmit clock's early groups, setup and hold), fill and GDS |
| `make signoff` | The flow to GDS, the whole `signoff run`, and the lane, clock and utilisation reports |
| `make lane-report`, `clock-report`, `utilisation-report` | The project's own reports on the final (or placed) database |
| `make layout-picture` | A picture of the routed layout |
| `make unit-picture` | A picture of the standard cells coloured by unit, with the macros and a legend, on the final database (`UNIT_PICTURE_DB` names another) |
| `make handoff` | GDS, abstract LEF, Liberty per corner, netlists, SPEF per corner, SDC of each mode and a pin table in `handoff/` |
| `make scan-shift`, `make xcheck-netlist` | Scan shift through every chain, and the four-state reset check, on the final netlist |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

The manual starts at [doc/plan.rst](doc/plan.rst). The interface (ports, registers, packets) is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), and the run records are in [runs/](runs/).
