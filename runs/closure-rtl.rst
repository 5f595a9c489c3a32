Closure RTL batch
=================

The second routed pass and the reviews left five reasons to change the RTL once more before
the next layout: setup paths that no ECO can close, the gain table's 512-wire fan-out at the
cause of the routing shorts, review cases S1 and S2, IQ training at TAPS = 8, and HB3's merged
register. This record gives the changes, the size and the placed timing of the new netlist,
and what the bench and model checks showed. Each change's reason is also stated in its
chapter of the specification.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Change
     - Reason
   * - Configuration block, gain compensation, power detector
     - The six 32:1 gain selections (compensation of each raw sample pair and the power
       detector, per antenna) and their registers sit in the configuration block beside the
       table. Only the selected 16-bit gains travel to the chains. Latencies are unchanged.
     - The 512-bit table fanned into both antennas (up to 650 fF a table output). The routing
       shorts, the DRC and LVS markers and most of the 546 overflowing global-route edges of
       the second route lay where it crossed the front end.
   * - Gain compensation
     - One radix-4 Booth product per sample with a constant sign correction, registered from
       bit 9 up, then rounding and saturation in the second cycle.
     - Area: the batch had grown the synthesised area by 1.3%. Proved equal to the previous
       form for all 8,192 samples and 65,536 gains by simulation.
   * - Configuration link and registers
     - The read value is registered in the cycle the read takes its response entry, so a
       register read responds in cycle n + 3 instead of n + 2 (interface chapter).
     - ``header`` to ``resp_data`` was the worst path of the second route (-2.373 ns at ss).
   * - HB3
     - The products are reduced in two groups to sum and carry words, registered, reduced
       again and added in a last stage. No register holds a copy of another's bit. The
       latency stays 42 cycles.
     - The pre-add to quarter path took 10.39 ns of the placed 11.11 ns period, and the RTL
       match of sign-off could not pair the merged register ``quarter_q[36]``.
   * - Power detector
     - The operand registers load every cycle and the two equal top bits are held once.
     - ``operand_b`` to ``product`` took 9.55 ns placed.
   * - IQ filter, LMS, accumulator bank
     - Products are registered as two partial products, the corrector's sum is kept in
       carry-save form, the trainer registers each gradient term once more, and each delta
       carries the bits its shift dropped into the next delta. Latency is unchanged.
     - The product adder took 11.6 ns at ss. The dropped bits made the taps drift at TAPS 7
       and 8 (1,331 LSB against 48) and cost the four-tone figure at every TAPS.
   * - Lane phase detector
     - A delay line of three ``dlygate4sd3_1`` cells delays the lane toggle, both core edges
       sample the delayed toggle, and LANE_STATUS gains ``near_rise`` and ``toggling``.
       Firmware sets ``start_edge`` to ``near_rise``.
     - Review case S1.
   * - LMS direct taps
     - Unchanged. The full-gradient update was withdrawn after review (S14, S15).
     - Review case S2: a one-sided signal cannot show the image on its empty side under any
       rule, and the present rule already reaches the target on the signal's side.

Size
----

Synthesis of the batch at TAPS = 4 (build ``p6``; the synthesis in build ``rxdfe`` of the commit
that adds this record, after the gain compensation's arrays were written packed, gave the same
counts)::

    cells: logic 112057, total 115862
    cells: buffers 3786, ties 19, macros 6, flops 13345, clock gates 327
    floorplan: cells 793654 um2, macros 1519579 um2, utilisation 0.463

Yosys gives a chip area of 2,313,233 um2 against 2,298,810 um2 at the last freeze (+0.63%).
Before the gain compensation and the selection were reworked, the batch gave 114,519 logic
cells and 2,328,740 um2 (+1.30%, utilisation 0.466). The fixed outline holds the new netlist
at 46.3% starting utilisation. TAPS = 8 synthesises to 143,362 logic cells.

Placed timing
-------------

Placement of the new netlist at a density of 0.42 (build ``p6``, ideal clocks, ss), against
the fourth placement of the frozen netlist at 0.5:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth placement (5bc86e8)
     - Closure batch (``p6``)
   * - Setup WNS after the placement's repair
     - -1.263 ns
     - -0.763 ns
   * - Failing endpoints
     - 336
     - 25
   * - Worst endpoint
     - LMS ``term``
     - DC loop accumulator, a one-cycle loop

The DC loop's update must close in one core cycle, so its 9.4 ns of placed logic stays.

Bench and model checks
----------------------

On the batch's RTL as committed, ``signoff run --only lock,design,bench,mutants,coverage -j 8``
passed: bench 19 of 19, coverage 5 of 5 (99.8% of lines, 99.1% of branches) and both mutant
bars (27 of 30 and 19 of 20); the survivors are listed in the verification chapter. ``make model-check``
and ``make model-check-all`` pass at TAPS 4 to 8, and ``make xcheck`` passes. The first
coverage run failed because the simulation package sat among the bench's files while the
RTL's models name it, so the RTL did not build alone; the package is now one of the design's
files.

With three cores the bench simulated for 53 to 63 s in all, against about 38 s before; the
run with eight cores above took 29.7 s. Most of the rise
comes from the synchroniser and delay line models.

After the freeze
----------------

The sign-off's RTL match stopped on the closure route: its RTL reader inferred a memory from
the LMS trainer's unpacked array of gradient terms, which each unit writes from its own
gated clock, and could not map it (``$mem_v2``); its second reader stopped on the simulation
package's variables. Commit e95489c declared the terms as a packed array and changed
nothing else. ``signoff run --only lock,design,bench,coverage,mutants -j 4`` passed on it
with the same bench results, and ``--only rtl`` on build ``B0`` then read the RTL, but
found the 88 term registers and the 768 pre-accumulator and flush registers that they feed
to differ from the laid-out netlist, which was synthesised from the unpacked form and names
the term registers per element. The next commit took the change back, so that the RTL of
record is the one that was synthesised; the packed form waits for the next synthesis and
layout, and the RTL match stays open.
