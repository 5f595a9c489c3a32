# Warkworth-RXDFE

Warkworth-RXDFE is the receive digital front end of a two-antenna small-cell radio, built as one flat sky130hd block at a 90 MHz core clock with six SRAM macros. Each antenna's 12-bit I/Q samples arrive at 180 MS/s on a double-data-rate lane. The block removes the converter offset, compensates the attenuator's steps on the exact sample, decimates by eight to 22.5 MS/s, corrects I/Q mismatch with FIR filters trained by LMS per attenuator state, and sends the samples east to the baseband. A 128-bit transmit bus passes through on its own clock. The specification is in [doc/plan.rst](doc/plan.rst).

![Routed layout, met2 to met5](runs/layout.png)

![Standard cells of the routed layout by unit, with the macros](runs/units.png)

Release 1.7 is the route of release 1.6 through its antenna stage, followed by the ECO stage of commit 4d79197. Release 1.6 is one `make signoff` of commit 5309854 in a clean clone with an empty build folder, at 8 jobs and threads. In the same clone, pulled to commit 4d79197, `make gds` rebuilt only the ECO, the fill and the GDS, since the stages before the ECO have the same RTL, constraints and scripts at both commits. The ECO gives every lane capture flop, of both lanes and both edges, one dlygate4sd3_1 hold cell of its own after the port buffer, and takes out any other cell on a capture path ([runs/release-run.rst](runs/release-run.rst)). The whole `signoff run --record` of commit 4d79197 on that route, at 8 jobs, ended `SIGNOFF PASS rxdfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record` and renewed [runs/signoff.csv](runs/signoff.csv) ([excerpt](runs/release-1.7-record.txt)), and `signoff run --release` on the same route and commit, at 8 jobs, ended `SIGNOFF PASS rxdfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` ([excerpt](runs/release-1.7-release.txt)). The lane and clock reports, read with the sign-off's own parasitics, the utilisation report, the scan shift and four-state netlist runs and the hand-off views were made on the same route ([report excerpt](runs/release-1.7-reports.txt)).

Release 1.7 keeps the repairs of release 1.6: a step latency for each antenna (GC_STEP_LATENCY0 at 0x027, GC_STEP_LATENCY1 at 0x02c), a synchroniser simulation model that takes a bit as it is until the bit first changes, a 0.3 ns slew limit on the SRAM address and write mask pins in the flow's run-time views, and an early-group delay on each lane clock in the ECO stage. Its RTL is that of commit e28d3df and its testbench that of commit a5df0cf. Synthesis gives 108,477 logic cells at TAPS = 4 (the smallest accepted value, nearest the plan's estimate of about 37,000 cells; the sign-off counts 108,471) and 46.30% starting utilisation in the fixed outline (die 2,569.56 x 1,982.88 um, 5.095 mm2; core 2,549.3 x 1,961.1 um). Earlier releases and their runs are recorded in [runs/release-run.rst](runs/release-run.rst).

## Targets and measured results

Figures come from release 1.7 (the ECO stage of commit 4d79197 on release 1.6's route, as above; [runs/release-run.rst](runs/release-run.rst)). Sign-off figures are from its whole `signoff run --record` ([excerpt](runs/release-1.7-record.txt)); the lane and clock figures are the project's reports on the sign-off's own parasitics at ss and ff ([excerpt](runs/release-1.7-reports.txt)). Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at ss, 5% OCV, 3% uncertainty | 11.111 ns met | Setup WNS +0.039 ns (lane 0's read pointer into `raw_i1[8]`), no endpoint missing; +1.289 ns at tt, +1.381 ns at ff | whole `signoff run`, release 1.7 |
| Hold, every mode and corner | met | func +0.327 ns at ss, +0.121 ns at tt, +0.043 ns at ff; shift +0.354, +0.107 and +0.041 ns; reset removal at least +0.059 ns (ff) | same |
| Lane window, every capture flop, ss and ff | setup and hold met | worst setup +0.944 ns (lane 1, falling edge), worst hold +0.810 ns (lane 0, falling edge), both at ss | `make lane-report`, release 1.7 |
| Lane pin-to-capture delay spread | within 0.4 ns | at most 0.165 ns (lane 0, rising edge) and 0.154 ns (lane 1, rising edge) at ss, 0.052 ns at ff | same |
| Lane clock insertion and skew | 3.0 ns, 0.5 ns | insertion 2.188 and 2.098 ns; write-side skew 0.316 and 0.177 ns at ss, 0.120 and 0.095 ns at ff | same |
| Lane start margin left for drift | at least 0 | +0.713 and +0.740 ns at ss, +0.765 and +0.833 ns at ff | same |
| SRAM address and write mask pin slew | 0.3 ns | worst 0.270 ns at ss (`addr0[2]` of antenna 0's tap store), tied pins not judged | same |
| core_clk insertion and skew | 3.5 ns, 0.6 ns | 3.313 ns and 0.560 ns at ss, 1.284 and 0.243 ns at ff, over all 13,133 sinks | `make clock-report`, release 1.7 |
| tx_clk balance between the stages | 0.6 ns | 0.309 ns at ss (0.325 ns over all 260 sinks), 0.097 ns at ff | same |
| Port skew, every mode | 0.5 ns (func), 1.2 ns (shift) | core 0.332, lanes 0.111 and 0.124, tx 0.260 ns at ss; `scan_clk` 0.326 ns | whole `signoff run`, release 1.7 |
| Clock slew at tt | 150 ps | worst 139.1 ps (lane 0's write pointer), none of 14,271 pins over | same |
| Attack latency, sample leaving the lane buffer to the code at the pins | at most 5 core cycles | 4 cycles in each of the four attacks | bench `test=attack` within the release 1.7 sign-off |
| Compensation on the exact sample | exact | antennas within 5 LSB through every attack and step (limit 10) | same |
| Throughput | at most 4.0 core cycles per sample per antenna | 4 (sign-off figure `bench_cycles_per_sample`) | bench `test=workload`, same |
| Size | about 37,000 cells (estimate) | 108,471 logic cells in the sign-off's count (108,477 in synthesis) at TAPS = 4 | release 1.7 |
| Starting utilisation, aspect | 46%, 1.3 | 46.30%, 1.2999 (core 2,549.3 x 1,961.1 um) | `make utilisation-report`, release 1.7 |
| Signal layers, DRC | met1 to met4, no markers | met1 to met4; no router violation, no DRC marker, LVS clean over 523,575 instances | whole `signoff run`, release 1.7 |
| Static IR drop, each SRAM at 6 mW | at most 3% per rail | 0.0644% on VPWR, 0.0566% on VGND (estimate: SRAM power from the given figure, supplies fed at the met5 pin shapes) | same |
| Power at the workload | (no limit) | 182.6 mW at tt (estimate, SRAM power from the given figure) | same |
| Antennas | no net over the ratio | none over | same |
| Pin slew and capacitance | within the Liberty and SDC limits | none over; worst slew 0.723 ns at ss (a tied SRAM write mask pin); a buffer at every switching port | same |
| RTL match and equivalence | proved | RTL match passes (14,411 of 14,491 registers proved, the rest by 64 random runs of 20,000 cycles); routed netlist equal to the synthesised one (14,268 registers) | same |
| Scan shift through every chain, final netlist | all eight chains | 8 of 8 pass (1,782 to 1,784 flops each), `scan_en` high at all 2,042 shift edges | `make scan-shift`, release 1.7 |
| No control output unknown after each reset, final netlist | none unknown | passes: no unknown sample on any control output after each reset (Icarus) | `make xcheck-netlist`, release 1.7 |
| Hand-off views read back | every view builds and reads back | built and read back; every port figure of the models within 0.010 ns of the routed block | `make handoff`, release 1.7 |
| Line and branch coverage | 90% | 99.85% lines, 99.10% branches | whole `signoff run`, release 1.7 |
| Mutants caught | 85% of all, 70% of control | 30 of 30 and 20 of 20 caught, after the sign-off's rule set aside and redrew 3 mutants and, among control, 1 | same |

## Known misses and open points

- The lane start margin is measured by the lane report on each layout, not bounded by the SDC, and the SRAM address pin bound of 0.3 ns lives in the flow's views and the lane report, since OpenSTA takes no pin max transition; setup and hold at those pins still rest on tables that end at 0.04 ns ([signoff/pending](signoff/pending)).
- `test=powerup` shows the old synchroniser model's fault on one seed (55) of the random initial values; 6 of seeds 1 to 100 fail on the old model, and a rename in the lane buffer can change which do. `test=lanes` requires the two lanes to agree on the start edge only outside the synchroniser model's window.
- The decimated detector's wait after a code sequence A, B, A can end on a sample of A taken before both changes; at step latencies above about 128 raw samples a block of quiet signal could then step the code down with the blocker still present (gain control chapter, Decimated steps). The LMS unit's comment calls the step shift static configuration, which it is not while training runs.
- Release 1.7 is not a clean-checkout run of commit 4d79197: its stages up to the antenna stage come from release 1.6, the clean-clone run of commit 5309854, and only the ECO, the fill, the GDS, the sign-off, the reports and the hand-off views were made at commit 4d79197 in that build folder. The flow repeats at a fixed thread count (release 1.2 was reproduced exactly), but a clean-checkout `make signoff` of commit 4d79197 was not run.
- The stage checksums in `build/rxdfe/sums` hold each script's path as well as its hash, so a checkout at another path rebuilds every stage even when no script changed.
- The lane phase detector row (commit c1b8052) stopped two of the three runs that had it in the global route's settling rounds on one cell that the detailed placer could not legalise (DPL-0005, DPL-0033). A likely cause, found by reasoning on a like failure in the ECO stage and not checked on those runs, is a FIRM cell of the row resized in place ([runs/lane-symmetry.rst](runs/lane-symmetry.rst)).
- The RTL match proves 14,411 of 14,491 registers' next states and passes the other 80 on 64 random runs of 20,000 cycles, as the sign-off allows; it is not a full proof for those registers.
- Functional mode bounds every path into a scan data pin and out of a scan output to 10 ns without clock latency, and the testbench asserts `scan_en` and `test_mode` low at every core clock edge of a functional run. The scan shift simulation asserts `scan_en` high at every shift edge, which backs shift mode's false path to the functional data pins.
- At TAPS = 7 and 8 the IQ model's noise training can end below its 38 dB goal (36.2 dB, the worst of 100 noise records); at the build's TAPS = 4 the worst is 43.2 dB (IQ correction chapter, Verification).
- The cell count is three times the plan's estimate; it is within the locked ceiling of 220,000.
- Review case S1 is fixed by a delayed third sample in the phase detector; `test=lanes` sweeps the lane phase over the whole cycle. Case S2 stands as a stated limit: with a 1 ns Q delay, training reaches 38 dB on a one-sided signal's side and leaves about 25 dB on its empty side, which no update rule can see (IQ correction chapter, Known limits).
- The output keeps 16 bits of an 18-bit path (a gain of 1/4 at state 0), so a full-scale converter tone leaves at -36 dBFS and one output step equals four converter steps.
- The sign-off sets mutants aside by its rule when they change only scan mode, a RAM's idle pins or unused reads, and redraws them; the testbench catches none of those set aside (verification chapter, Mutants).
- ABC's area script maps the half-band filters' carry chains near ripple whatever the delay target; HB1 held the worst global-route paths of release 1.4 (-0.315 ns there) and met timing after the detailed route.

## Building and testing

The project needs the tools installed on the chip machine: `signoff` (the sign-off command, which judges the project), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy (and SciPy to regenerate the filter coefficients), and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the design rules, the testbench, coverage and mutants under `signoff`, the reference model's checks, synthesis, the floorplan and global placement, the placement checks, `signoff run --early` on the placed database, and the floorplan check. A clean-checkout run of `.ci/run` at commit d662d5e, with an empty home folder, passed in 1,704 s with eight jobs.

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
| `make cts`, `grt`, `route`, `balance`, `antenna`, `eco`, `final`, `gds` | Clock trees, global and detailed routing, the core clock's balance on the routed database, antenna repair on the detailed route, the ECO on the antenna stage's route (clock mux sizing, clock input repeaters, tie cells by their loads, the transmit and lane clocks' early groups, one hold cell ahead of every lane capture flop, setup and hold), fill and GDS |
| `make signoff` | The flow to GDS, the whole `signoff run`, and the lane, clock and utilisation reports |
| `make lane-report`, `clock-report`, `utilisation-report` | The project's own reports on the final (or placed) database |
| `make layout-picture` | A picture of the routed layout |
| `make unit-picture` | A picture of the standard cells coloured by unit, with the macros and a legend, on the final database (`UNIT_PICTURE_DB` names another) |
| `make handoff` | GDS, abstract LEF, Liberty per corner, netlists, SPEF per corner, SDC of each mode and a pin table in `handoff/` |
| `make scan-shift`, `make xcheck-netlist` | Scan shift through every chain, and the four-state reset check, on the final netlist |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

The manual starts at [doc/plan.rst](doc/plan.rst). The interface (ports, registers, packets) is [doc/interface.rst](doc/interface.rst), the review table is [doc/design_review.rst](doc/design_review.rst), and the run records are in [runs/](runs/).
