Test
====

Warkworth-RXDFE has full scan. Every flop is replaced by its scan flop in the flow, and after global placement the flops are stitched into eight chains between ``scan_in[7:0]`` and ``scan_out[7:0]``. Shift runs on ``scan_clk`` at 25 MHz. The scan ports stand in the RTL, where ``scan_out`` is tied low, and the flow reconnects them.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Use in shift
   * - ``test_mode``
     - high: every functional clock mux selects ``scan_clk``, and every reset synchroniser is bypassed so the reset pins act directly
   * - ``scan_en``
     - high: every scan flop takes its scan input, every clock gate (``sky130_fd_sc_hd__sdlclkp_2``, test enable on ``scan_en``) passes the clock, and every SRAM wrapper holds its chip select inactive
   * - ``scan_clk``
     - shift clock, 25 MHz
   * - ``scan_in[k]``, ``scan_out[k]``
     - input and output of chain k

During shift the functional clocks and data inputs are held, and the four reset pins are held high.

Chains
------

The stitching stage (``flow/scripts/scan_stitch.tcl``) reads the globally placed database, ``3_place.odb``, and writes ``3_1_stitch.odb`` beside it. It finds everything by query: scan flops by their ``SCD`` pin, each flop's domain by tracing its clock pin through buffers, inverters and clock gates to the test clock mux and the functional clock port behind it, and its edge from the number of inversions on that path and the flop's own clock pin (``CLK`` or ``CLK_N``). A falling-edge flop built as a rising-edge flop behind an inverter is therefore counted as falling. Any plain flop left in the database is first swapped for its scan twin in place (``flow/scripts/scan_replace.tcl``).

The chains are built as follows:

1. The rising-edge flops of each domain are ordered along one nearest-neighbour path through the placement, domain after domain in the order ``core_clk``, ``lane0_clk``, ``lane1_clk``, ``tx_clk``. The first path starts at the scan pins.
2. The total is split into eight chains of equal length, within one flop. Each chain takes a contiguous stretch of the path, so a domain can span several chains and a chain can hold several domains in order.
3. The falling-edge flops of each domain go to the head of one chain, ordered from that chain's ``scan_in`` pin. Each domain gets a chain of its own, the one that holds its first rising flops where that chain is free.
4. A lockup latch (``sky130_fd_sc_hd__dlxtn_1``, transparent while its clock is low) is inserted wherever a chain passes from one domain's rising flops to another's. It takes its clock from the launching flop's clock net and is placed beside that flop.
5. No chain ends on a synchroniser's first stage (the register ``meta`` of ``rxdfe_sync`` and ``rxdfe_reset_sync``). If one would, the last other flop of the chain is moved to the end.
6. The last flop drives ``scan_out[k]`` through a ``sky130_fd_sc_hd__buf_4`` placed beside it, and the tie cell that the RTL left on the port is removed.

A chain never passes from a rising to a falling flop, or between the falling flops of two domains. A falling flop followed by a rising flop, in the same domain or another, already has half a cycle of hold margin, so no latch is needed there.

The stage then checks that every ``SCE`` pin is driven from ``scan_en``, walks each chain back from its port to ``scan_in`` and stops with an error if the count differs from the plan or a flop is missing, legalises the new cells and writes the report ``reports/chains.txt`` under the build folder. The report gives, for each chain, the ports, the length, the lockups, the domains in order and an estimate of the scan wire, followed by one line per flop (position, domain, edge, instance) and one per lockup (domain, instance, clock net).

Chain latency
-------------

A chain shifts one bit per flop, and a lockup latch adds no cycle. The tester changes ``scan_in`` after the rising edge (the shift SDC allows 16 ns of the 40 ns period), so a falling-edge head captures the bit in the same cycle and its chain delivers one cycle earlier than its length. The expected latency is therefore the number of flops, less one for a chain with a falling-edge head.

Excluded logic
--------------

The SRAM macros are not in the chains. Their wrappers hold the chip select inactive while ``scan_en`` is high, and the read-data capture flops behind them are in the chains like every other flop. The clock gates and the test clock muxes are not scanned. The reset synchronisers are scanned, but ``test_mode`` bypasses them, so the reset pins control every reset during shift and capture.

Running the checks
------------------

Both scripts fail on a missing tool or file, or on an input they cannot read. Their work files go in the build folder (``BUILD``, by default ``build/rxdfe``).

To shift a pattern through every chain of the stitched database, run::

   scripts/scan_shift_sim.sh [-d DATABASE | -n NETLIST] [-c CHAINS] [-w WORK]

Without ``-n`` the script writes the netlist from ``db/3_1_stitch.odb`` with OpenROAD. It reads ``reports/chains.txt``, checks that every listed flop is a scan flop of the netlist and that every scan flop is listed once, and simulates the netlist in Icarus with the kit's functional models (``-DFUNCTIONAL -DUNIT_DELAY=#1``) and SRAM models. With ``test_mode`` and ``scan_en`` high it shifts a 256-bit random pattern into each chain and checks every bit at ``scan_out`` at exactly the chain's latency.

To check that no control output is unknown after reset, run::

   scripts/xcheck_sim.sh [-n NETLIST] [-o rtl|netlist] [-c CYCLES] [-w WORK]

It simulates the RTL and the synthesised netlist (by default ``synth/rxdfe.v``) in four states with all inputs driven, random lane samples on both edges and random transmit words. Every reset is applied together from power-up and released one domain at a time. Then each reset is applied alone for eight core cycles in mid-traffic. Before every rising edge of its clock it checks ``cfg_ready``, ``out_valid``, ``out_tag``, ``atten0_code``, ``atten1_code`` and ``tx_out_valid``, and ``out_data`` while ``out_valid`` is high. Icarus cannot elaborate the RTL's generate loops over unpacked array ports, so the RTL is simulated as Yosys's slang frontend elaborates it, with its processes kept and nothing optimised. Note that this turns each ``if`` into a multiplexer, which is more pessimistic about an unknown select than the RTL.

The kit's SRAM models use their array before declaring it and carry no timescale, which Icarus rejects. Both scripts compile a copy in their work folder with the declaration moved up and the access messages turned off.

Results
-------

The flow's synthesis did not finish (ten memories inferred in ``rxdfe_lms`` and ``rxdfe_tap_store`` are left unmapped), so the stitching was developed on a separate database: the RTL synthesised flat by Yosys with a minimal mapping script and those memories removed, placed with the flow's floorplan, macro, pin and scan stages and a plain global placement. That database has 145,162 instances and 12,989 flops, far more than the planned size, so the figures below show the method, not the block.

.. list-table:: Chains on the separate database
   :header-rows: 1

   * - Chain
     - Flops
     - Lockups
     - Domains in order
     - Scan wire (mm)
   * - 0
     - 1,624
     - 0
     - ``core_clk`` falling (16), ``core_clk``
     - 23.5
   * - 1 to 5
     - 1,623 to 1,624
     - 0
     - ``core_clk``
     - 18.7 to 29.9
   * - 6
     - 1,623
     - 0
     - ``lane1_clk`` falling (24), ``core_clk``
     - 34.6
   * - 7
     - 1,623
     - 3
     - ``lane0_clk`` falling (24), ``core_clk``, ``lane0_clk``, ``lane1_clk``, ``tx_clk``
     - 39.3

The stage found 22 synchroniser first stages and 64 falling-edge flops (16 in ``core_clk`` behind the phase detector's and pointer synchronisers' inverted clock, 24 in each lane). All 12,989 flops are in the chains, with 218 mm of scan wire in total.

.. list-table:: Check runs
   :header-rows: 1

   * - Run
     - Result
   * - ``scan_shift_sim.sh`` on the stitched separate database
     - all eight chains pass, 256 bits each, latency 1,623 or 1,624 (1,622 or 1,623 with a falling head), 2 minutes
   * - the same, one flop removed from the chain report
     - fails reading the report: ``flop 101 follows flop 99``
   * - the same, one ``SCD`` tied low in the netlist
     - fails: chain 2 (flop 500 of 1,624 cut off from its predecessor) has 128 of 256 bits wrong, the other seven chains pass
   * - ``xcheck_sim.sh -o rtl``
     - fails: 30 samples of ``out_data`` are unknown while ``out_valid`` is high, all in the first 900 ns after the power-up reset, none after a later reset; every control output is known throughout
   * - ``xcheck_sim.sh -o rtl`` after the interface declared the first 32 samples of each antenna after a core reset undefined, and the check skipped them
     - passes: no control output and no later sample is unknown after any reset
   * - ``xcheck_sim.sh -o netlist`` on the separate database's netlist, and with the reset of the ``out_valid`` flop removed
     - not finished: at 145,000 cells the gate-level run takes longer than 10 minutes

The unknown ``out_data`` after power-up comes from data-path registers without reset (filter delay lines and the IQ filter's accumulator), which still hold power-up values when the first samples are marked valid. It is not seen after a core reset in mid-traffic, because those registers hold real samples by then.

Open items
----------

- The stitching has not run on the flow's own placed database, which did not exist yet. The stage's input and output names follow the flow's stages.
- The chains were not timed in shift mode, and the lockup latches' hold margin is not checked by the simulation, which has no clock tree.
- The netlist check has not been seen to finish. It must be run on the flow's netlist once synthesis completes, together with one run on a copy in which a control flop's reset is removed, to see it fail.
