# Warkworth-RXDFE

Warkworth-RXDFE is the receive digital front end of a two-antenna small-cell radio, built as one flat sky130hd block at a 90 MHz core clock with six SRAM macros. Each antenna's 12-bit I/Q samples arrive at 180 MS/s on a double-data-rate lane. The block removes the converter offset, compensates the attenuator's steps on the exact sample, decimates by eight to 22.5 MS/s, corrects I/Q mismatch with FIR filters trained by LMS per attenuator state, and sends the samples east to the baseband. A 128-bit transmit bus passes through on its own clock. The specification is in [doc/plan.rst](doc/plan.rst).

![Routed layout, met2 to met5](runs/layout.png)

![Standard cells of the routed layout by unit, with the macros](runs/units.png)

Release 1.6 is one `make signoff` of commit 5309854 in a clean clone with an empty build folder, at 8 jobs and threads (07:38 to 12:38 on 2026-12-24). It adds a step latency for each antenna (GC_STEP_LATENCY0 at 0x027, GC_STEP_LATENCY1 at 0x02c), a synchroniser simulation model that takes a bit as it is until the bit first changes, a 0.3 ns slew limit on the SRAM address and write mask pins in the flow's run-time views, an early-group delay on each lane clock in the ECO stage, and an ECO step that takes out a hold cell ahead of a lane data port buffer. The layout is clean in routing, DRC, LVS and antennas, but **release 1.6 is not signed off**: its `signoff run` ended `SIGNOFF FAIL rxdfe (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, slack, record` ([excerpt](runs/release-1.6-signoff.txt)). The bench, coverage, mutant and gate-level failures come from the clone's testbench, which predated the per-antenna register; with the testbench of commit a5df0cf, `signoff run --only lock,design,bench,gatesim` on the same build passed (gatesim 24 of 24), and `--only lock,design,bench,mutants,coverage` passed on the RTL (30 of 30 and 20 of 20 mutants, 99.8% lines, 99.1% branches). The real misses are functional hold at ss, -0.007 ns on three lane 0 rising-edge capture flops, lane 0's rising-edge data delay spread (1.213 ns at ss, limit 0.4 ns, from hold cells on bits 21 to 23), and the record, which stays at release 1.5's figures ([signoff/pending](signoff/pending)). Its other figures: setup +0.043 ns at ss after the ECO's extraction, hold ff +0.043 ns (func) and +0.041 ns (shift), port skew 0.332 ns, clock slew at tt 139.1 ps, lane write-side skew 0.317 and 0.172 ns at ss (met, where release 1.5 missed), lane start margin left for drift +0.716 ns or more at ss and +0.765 ns or more at ff, worst SRAM address pin slew 0.270 ns at ss, power 182.5 mW at tt (estimate), 108,471 logic cells, scan shift and four-state netlist checks passed, hand-off views within 0.010 ns ([report excerpt](runs/release-1.6-reports.txt)). The table below still gives release 1.5, the last signed-off release; the integration chapter gives release 1.6's hand-off figures.

Release 1.5 is the route of the release 1.4 run of commit 1ed0119 through its antenna stage, followed by the ECO stage of commit 1a6f654: `make signoff` of commit 1a6f654 at 7 jobs and threads, in a checkout whose build folder held the release 1.4 run, rebuilt only what the new stage changed (the antenna stage's route extracted at each corner, the ECO, the fill, the GDS, the whole `signoff run`, the reports and the hand-off views; 4,272 s). It is not a run from a clean checkout: every stage up to the antenna stage comes from the release 1.4 run, one `make signoff` in a clean checkout with an empty build folder at 7 jobs and threads (13,472 s), and a clean-checkout run of commit 1a6f654 was not made. The ECO sizes both lane clock muxes to mux2_8, puts a repeater halfway along the transmit clock's input wire, gives an SRAM's tied write mask a tie cell at each pin, delays the transmit clock's two early register groups, and repairs setup by sizing and buffering with 100 ps in hand; it routed its 44 changed nets without violation (see [runs/release-run.rst](runs/release-run.rst)).

On that route the whole `signoff run` passed every check but four: three pending rows that no longer match a miss, and the record. With those rows removed, `signoff run --record` on the same route, at 6 jobs, ended `SIGNOFF PASS rxdfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record` and renewed [runs/signoff.csv](runs/signoff.csv) ([excerpt](runs/release-1.5-record.txt)) and `signoff run --release` on the same route, at 8 jobs ([excerpt](runs/release-1.5-release.txt)), ended `SIGNOFF PASS rxdfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`. Setup at ss is +0.082 ns, hold +0.028 ns (func and shift, ff), no pin is over a slew or capacitance limit, and every port skew, the clock slew at tt and the core and transmit clock reports are met. One project target misses: the lane clock skew over the write-side flops, 0.561 and 0.583 ns at ss against 0.5 ns, which the ECO's larger lane clock muxes caused ([signoff/pending](signoff/pending) and the misses below).

Release 1.4 (the release run of commit 1ed0119 alone) ended `SIGNOFF FAIL rxdfe (not signed off): 25 passed; failed: electrical, record; open: slack, clocks`: 11 pins over the slew limit (lane 0's clock mux output, a tied SRAM write mask, the transmit clock's input wire), setup -0.017 ns on 1 endpoint, shift ff hold -0.0065 ns on 1 endpoint and tx_clk port skew 0.546 ns. Those are what the ECO stage fixes.

Release 1.3 is the release run of commit 215b68e; it ended with setup -0.263 ns on 23 endpoints, the core clock at 3.601 ns insertion and 0.804 ns skew, and lane 0's data delay spread at 1.465 ns ([runs/release-run.rst](runs/release-run.rst)).

The RTL of releases 1.4 and 1.5 is that of commit 1ed0119 (the DC loop's per-branch shift copies, commit 5fc9d98, on the IQ filter's and LMS trainer's carry-save products of commit 74e7e75). Synthesis gives 108,666 logic cells at TAPS = 4 (the smallest accepted value, nearest the plan's estimate of about 37,000 cells; the sign-off counts 108,660) and 46.30% starting utilisation in the fixed outline (die 2,569.56 x 1,982.88 um, 5.095 mm2; core 2,549.3 x 1,961.1 um).

## Targets and measured results

Figures come from release 1.5 (commit 1a6f654's `make signoff` on the release 1.4 run of commit 1ed0119, as above; [runs/release-run.rst](runs/release-run.rst)). Sign-off figures are from its whole `signoff run` ([excerpt](runs/release-1.5-signoff.txt)); the lane and clock figures are the project's reports on the sign-off's own parasitics at ss and ff ([excerpt](runs/release-1.5-reports.txt)). Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock at ss, 5% OCV, 3% uncertainty | 11.111 ns met | Setup WNS +0.082 ns (lane 0's read pointer into `raw_i1[3]`), no endpoint missing; +1.333 ns at tt, +1.411 ns at ff | whole `signoff run`, release 1.5 |
| Hold, every mode and corner | met | func +0.359 ns at ss, +0.095 ns at tt, +0.028 ns at ff; shift +0.341, +0.085 and +0.028 ns; reset removal at least +0.084 ns (ff) | same |
| Lane window, every capture flop, ss and ff | setup and hold met | worst setup +0.937 ns (lane 0, rising edge), worst hold +0.875 ns (lane 0, falling edge), both at ss | `make lane-report`, release 1.5 |
| Lane pin-to-capture delay spread | within 0.4 ns | at most 0.078 ns (lane 0) and 0.061 ns (lane 1) at ss | same |
| Lane clock insertion and skew | 3.0 ns, 0.5 ns | insertion 1.980 and 1.961 ns; write-side skew 0.561 and 0.583 ns at ss (not met), 0.209 and 0.217 ns at ff | same |
| core_clk insertion and skew | 3.5 ns, 0.6 ns | 3.310 ns and 0.560 ns at ss, 1.272 and 0.223 ns at ff, over all 13,124 sinks | `make clock-report`, release 1.5 |
| tx_clk balance between the stages | 0.6 ns | 0.413 ns at ss over all 260 sinks, 0.137 ns at ff | same |
| Port skew, every mode | 0.5 ns (func), 1.2 ns (shift) | core 0.332, lanes 0.322 and 0.308, tx 0.342 ns at ss; `scan_clk` 0.352 ns | whole `signoff run`, release 1.5 |
| Clock slew at tt | 150 ps | worst 129.4 ps (lane 0's phase detector synchroniser), none of 14,262 pins over | same |
| Attack latency, sample leaving the lane buffer to the code at the pins | at most 5 core cycles | 4 cycles in each of the four attacks | bench `test=attack` within the release 1.5 sign-off |
| Compensation on the exact sample | exact | antennas within 5 LSB through every attack and step (limit 10) | same |
| Throughput | at most 4.0 core cycles per sample per antenna | 4 (sign-off figure `bench_cycles_per_sample`) | bench `test=workload`, same |
| Size | about 37,000 cells (estimate) | 108,660 logic cells in the sign-off's count (108,666 in synthesis) at TAPS = 4 | release 1.5 |
| Starting utilisation, aspect | 46%, 1.3 | 46.30%, 1.2999 (core 2,549.3 x 1,961.1 um) | `make utilisation-report`, release 1.5 |
| Signal layers, DRC | met1 to met4, no markers | met1 to met4; no router violation, no DRC marker, LVS clean over 522,446 instances | whole `signoff run`, release 1.5 |
| Static IR drop, each SRAM at 6 mW | at most 3% per rail | 0.0645% on VPWR, 0.0566% on VGND (estimate: SRAM power from the given figure, supplies fed at the met5 pin shapes) | same |
| Power at the workload | (no limit) | 183.2 mW at tt (estimate, SRAM power from the given figure) | same |
| Antennas | no net over the ratio | none over | same |
| Pin slew and capacitance | within the Liberty and SDC limits | none over; worst slew 0.913 ns at ss (an SRAM address pin); a buffer at every switching port | same |
| RTL match and equivalence | proved | RTL match passes (14,402 of 14,482 registers proved, the rest by 64 random runs of 20,000 cycles); routed netlist equal to the synthesised one (14,259 registers) | same |
| Scan shift through every chain, final netlist | all eight chains | 8 of 8 pass (1,782 or 1,783 flops each), `scan_en` high at all 2,041 shift edges | `make scan-shift`, release 1.5 |
| No control output unknown after each reset, final netlist | none unknown | passes: no unknown sample on any control output after each reset (Icarus) | `make xcheck-netlist`, release 1.5 |
| Hand-off views read back | every view builds and reads back | built and read back; every port figure of the models within 0.010 ns of the routed block | `make handoff`, release 1.5 |
| Line and branch coverage | 90% | 99.85% lines, 99.09% branches | whole `signoff run`, release 1.5 |
| Mutants caught | 85% of all, 70% of control | 30 of 30 and 20 of 20 caught, after the sign-off's rule set aside and redrew mutants 9, 17 and 25 and, among control, 104 | same |

## Known misses and open points

- Release 1.6 misses functional hold at ss by 0.007 ns (3 endpoints, lane 0 rising-edge capture) and lane 0's rising-edge data delay spread (1.213 ns against 0.4 ns): the hold repairs of the stages before the ECO put a hold cell after the port buffer on bits 21 to 23 only. The next layout should give every rising-edge bit of a lane the same hold cell, as every falling-edge bit has; that was not run. Release 1.5's lane write-side skew miss (0.561 and 0.583 ns) is met on release 1.6 (0.317 and 0.172 ns) by a clkbuf_4 on each early lane clock group.
- The lane start margin is measured by the lane report on each layout, not bounded by the SDC, and the SRAM address pin bound of 0.3 ns lives in the flow's views and the lane report, since OpenSTA takes no pin max transition; setup and hold at those pins still rest on tables that end at 0.04 ns ([signoff/pending](signoff/pending)).
- `test=powerup` shows the old synchroniser model's fault on one seed (55) of the random initial values; 6 of seeds 1 to 100 fail on the old model, and a rename in the lane buffer can change which do. `test=lanes` requires the two lanes to agree on the start edge only outside the synchroniser model's window.
- The decimated detector's wait after a code sequence A, B, A can end on a sample of A taken before both changes; at step latencies above about 128 raw samples a block of quiet signal could then step the code down with the blocker still present (gain control chapter, Decimated steps). The LMS unit's comment calls the step shift static configuration, which it is not while training runs.
- Release 1.5 is not a clean-checkout run: its stages up to the antenna stage are the release 1.4 run's, and only the stages that commit 1a6f654 changed were rebuilt in that build folder. The flow repeats at a fixed thread count (release 1.2 was reproduced exactly), but a clean-checkout `make signoff` of commit 1a6f654 was not run.
- The stage checksums in `build/rxdfe/sums` hold each script's path as well as its hash, so a checkout at another path rebuilds every stage even when no script changed.
- The lane phase detector row (commit c1b8052) stopped two of the three runs that had it in the global route's settling rounds on one cell that the detailed placer could not legalise (DPL-0005, DPL-0033). A likely cause, found by reasoning on a like failure in the ECO stage and not checked on those runs, is a FIRM cell of the row resized in place ([runs/lane-symmetry.rst](runs/lane-symmetry.rst)).
- The RTL match proves 14,402 of 14,482 registers' next states and passes the other 80 on 64 random runs of 20,000 cycles, as the sign-off allows; it is not a full proof for those registers.
- Functional mode bounds every path into a scan data pin and out of a scan output to 10 ns without clock latency, and the testbench asserts `scan_en` and `test_mode` low at every core clock edge of a functional run. The scan shift simulation asserts `scan_en` high at every shift edge, which backs shift mode's false path to the functional data pins.
- The cell count is three times the plan's estimate; it is within the locked ceiling of 220,000.
- Review case S1 is fixed by a delayed third sample in the phase detector; `test=lanes` sweeps the lane phase over the whole cycle. Case S2 stands as a stated limit: with a 1 ns Q delay, training reaches 38 dB on a one-sided signal's side and leaves about 25 dB on its empty side, which no update rule can see (IQ correction chapter, Known limits).
- The output keeps 16 bits of an 18-bit path (a gain of 1/4 at state 0), so a full-scale converter tone leaves at -36 dBFS and one output step equals four converter steps.
- The sign-off sets mutants aside by its rule when they change only scan mode, a RAM's idle pins or unused reads, and redraws them; the testbench catches none of those set aside (verification chapter, Mutants).
- ABC's area script maps the half-band filters' carry chains near ripple whatever the delay target; HB1 held the worst global-route paths of release 1.4 (-0.315 ns there) and met timing after the detailed route.

## Building and testing

The project needs the tools installed on the chip machine: `signoff` (the sign-off command, which judges the project), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy (and SciPy to regenerate the filter coefficients), and the sky130A kit in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the design rules, the testbench, coverage and mutants under `signoff`, the reference model's checks, synthesis, the floorplan and global placement, the placement checks, `signoff run --early` on the placed database, and the floorplan check. A clean-checkout run of `.ci/run` at commit 1a6f654, with an empty home folder, passed in 1,099 s with eight jobs, on a machine shared with a run of seven threads.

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
