Setup batch at the RTL cause
============================

Release 1.2 missed setup at ss by 0.770 ns on 116 endpoints, and every earlier attempt on it
was made in the flow. This record gives the RTL changes made at the cause of each failing
group, and the placed timing before and after them. Both placements are of the same flow and
floorplan, at ss with placement parasitics, ideal clocks, 5% OCV and 3% uncertainty, read by
``make place-report`` and by a listing of the worst endpoint of each pair of units (start unit
to end unit) within 1.2 ns of the period.

Cause
-----

The placed database of release 1.2's netlist (commit 72d410e, RTL of 14aa059) ended with
82 failing endpoints::

    report: core_clk   setup wns   -0.628 ns  tns    -11.047 ns  failing     82 of  28112
    report: core_clk   path   -0.628 ns  from u_lane1 (core_clk)  to g_antenna[1].u_chain/u_dc_loop
    report: core_clk   path   -0.477 ns  from g_antenna[1].u_chain/u_gain_control/u_power_detector (core_clk)  to g_antenna[1].u_chain/u_gain_control/u_power_detector
    report: core_clk   path   -0.432 ns  from g_antenna[1].u_chain/u_dc_loop (core_clk)  to g_antenna[1].u_chain/u_gain_comp

The worst path runs from the lane buffer's output register through the DC loop's pair adder,
its 30-bit subtract, the variable shift and the 30-bit add into ``acc``: 9.8 ns of small NAND
cells and no long wire, so the loop itself is too deep. The power detector forms its 18 x 18
product and propagates the carry in the multiplier's cycle. Gain compensation forms the whole
Booth product in one cycle, from the DC loop's sample register and from the configuration
block's gain register, whose clock on the routed release arrived about 0.5 ns after the
capture clock (the sign-off's worst path, -0.770 ns). HB2 summed its 13 rows, the centre and its constant, and propagated
the carry in one cycle (-0.157 ns).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Unit
     - Change
     - Cycles
   * - Gain compensation
     - Samples and gains registered beside the multiplier; Booth rows reduced to sum and carry
       rows by four levels of full adders and registered with the carry out of the lower nine
       bits; the carry-propagate add moves into the rounding stage
     - three, from two; tags follow the samples, so a step lands on its sample
   * - DC loop
     - ``acc + (x0 <<< 16 >>> s) + (x1 <<< 16 >>> s) + (~acc >>> s) + c`` by two levels of full
       adders and one 30-bit adder, with c set when the lowest s bits of ``acc`` are zero; the
       shift is held beside the loop
     - one, unchanged; a new shift applies one cycle later
   * - Power detector
     - The product register holds the Booth product as sum and carry rows (40 bits); the window's
       sum and the threshold jobs add them with one level of full adders and one adder
     - unchanged
   * - HB2
     - The rows are reduced to a sum and a carry word by six levels of full adders and
       registered; the saturation stage adds them
     - unchanged

Each new unit was compared with the former one in a random simulation of its ports (Icarus or
Verilator, one to three million cycles, with full-scale and saturating inputs), and each
matched on every output in every cycle; the DC loop matched with the former one's shift
delayed by a cycle. These comparisons were scratch runs and are not kept in the project. The
testbench (19 of 19 items), coverage (99.84% of lines, 99.06% of branches) and mutants (30 of
30, 20 of 20 among control) pass on the new RTL, and synthesis gives 110,570 logic cells at
TAPS = 4 (112,057 before) and a starting utilisation of 46.4% in the same outline.

Result
------

.. list-table::
   :header-rows: 1

   * - Start and end units
     - Before (72d410e)
     - After (49af7d6)
   * - ``u_lane1`` to antenna 1's DC loop
     - -0.628 ns
     - over +1.2 ns
   * - DC loop within itself (antenna 0, 1)
     - -0.468, -0.218 ns
     - +0.065, +0.151 ns (from the shift register)
   * - Power detector (antenna 1, 0)
     - -0.477, -0.323 ns
     - over +1.2 ns
   * - DC loop to gain compensation (antenna 1, 0)
     - -0.432, +0.006 ns
     - over +1.2 ns
   * - Configuration block to gain compensation (antenna 0, 1)
     - -0.015, +0.233 ns
     - over +1.2 ns
   * - HB2 (antenna 0, 1)
     - -0.157, -0.045 ns
     - over +1.2 ns
   * - IQ filter's multiplier (antenna 0, 1)
     - -0.054, -0.100 ns
     - -0.114, -0.021 ns
   * - LMS update (antenna 0, 1)
     - -0.098, -0.054 ns
     - -0.093, +0.027 ns
   * - IQ filter to LMS (antenna 0, 1)
     - -0.157, +0.155 ns
     - +0.101, -0.076 ns
   * - Lane toggle to the delay line's first flop (lane 0, 1)
     - +0.014, +0.120 ns
     - +0.021, -0.021 ns (a 5.9 ns bound)

The IQ filter's multiplier, the LMS update and the path between them keep about 10 ns of logic
at placement and were not changed in this batch; on release 1.2 the flow's repairs closed
them after the clock tree. The delay line's paths are bounded by the delay line's own
constraints, not by the period.

On the route
------------

Release 1.3 (release run record) is the route of this batch. Its sign-off reads -0.263 ns
of setup at ss on 23 endpoints (TNS -2.40 ns), against -0.770 ns on 116 endpoints for
release 1.2, and no path of the gain compensation, the power detector or HB2 is among them.
The misses left are the DC loop's update from its held shift register (-0.263 ns, launched
0.57 ns after its capture clock), the LMS trainer's product (-0.232 ns), the configuration
link's header into a tap store clock gate's enable (-0.139 ns) and lane 1's delay line
(-0.067 ns against its bound). On the global route of the same netlist, read on the stage's
own parasitics, the IQ filter's partial products were the worst group (-0.86 ns), then the
trainer's product (-0.65 ns) and the DC loop (-0.63 ns).

A second batch (commit 74e7e75) registers the IQ filter's two partial products and the
trainer's two products as sum and carry words, formed with radix-4 Booth digits; the trees
that read them take the extra words. Both modules matched the former ones on every output
in random simulations of two million cycles (filter at TAPS = 4 and 8, trainer at 4 and 7),
and the testbench (19 of 19), coverage (99.85% of lines, 99.08% of branches) and mutants (30
of 30, 20 of 20) pass. Synthesis gives 108,718 logic cells. On its placed database those
groups are no longer within 1.2 ns of the period. Commit 6ddcfdb then gives each
branch of the DC loop its own copy of the held shift for its acc shifter, the first copy
driving the samples' shifts, since 1.1 ns of the loop's missing path on release 1.3 was
buffering from the single register. The copies reset to different values so that synthesis
keeps them apart. The loop matched the former one over three million random cycles, and the
testbench, coverage and mutants pass; it was not placed in this record.

The flow at commit 7f2df7e (both batches and the DC loop's shift copies, without the lane
change) was run through ``make grt`` at six threads. The global route ended with no
overflow, no net over the antenna ratio and one pin over a capacitance limit on the stage's
estimate, and read setup -0.56 ns and TNS -6.54 ns on the stage's parasitics, against -0.83
ns and -18.54 ns for release 1.3's netlist at the same stage. Release 1.3's route then read
0.57 ns better at sign-off than at the global route. The detailed route and sign-off were not
run on it.

After the global route of commit 7f2df7e
----------------------------------------

That global route's database was read by group: the worst setup slack at ss for each pair
of start and end units, on the stage's parasitics after a fresh global route of the saved
database with the stage's layer settings (the figures of such a read differ from the stage's
own by a few tens of ps).

.. list-table::
   :header-rows: 1

   * - Group (start to end)
     - Worst slack
     - Endpoints within 1.2 ns
     - Read from the path
   * - ``cfg_valid`` to a copy of the configuration link's payload clock gate
     - -0.530 ns
     - 6
     - 1.6 ns of buffered wire from the east pin to the link's logic near x = 1,100 um and
       1.6 ns on to the gate copy; the gate's clock at 2.174 ns against the 3.225 ns mean
       arrival from which the port's budget counts
   * - DC loop, from the shift register that fed the four sample shifters
     - -0.366 ns (antenna 0), -0.179 ns (antenna 1)
     - 29 and 29
     - 1.26 ns of buffering from ``step`` to the shifters, then the carry chain
   * - HB1, ``pre`` to ``scaled``
     - -0.349 ns, -0.304 ns
     - 22 and 25
     - the carry-propagate adder maps to a chain of about 25 two-input gates
   * - Lane 1's pointer into the lane logic
     - -0.239 ns
     - 53
     - a Gray-to-binary chain and a select of 10 loads
   * - Lane 1's delay line against its 5.9 ns bound
     - -0.229 ns, -0.215 ns
     - 1 and 1
     - the toggle flop's wire, as on release 1.3
   * - Power detector, sample count into the power sum
     - -0.176 ns
     - 43
     - the sum's carry chain

Three changes followed from this reading; which of release 1.4's candidates carries each
is stated in the release run record:

- The DC loop: each branch holds its own copy of the shift for its two sample shifters
  beside the copy for its acc shifter, and the shared register is gone (commit 5fc9d98).
  Bench 19 of 19, 99.85% of lines (1,294 of 1,296), 99.09% of branches (543 of 548),
  mutants 30 of 30 and 20 of 20.
- The configuration link: its header, high word and payload registers load through an
  enable and not through clock gates (commit 9764033), so that the path from ``cfg_valid``
  ends at the registers' own clock. The path had +1.88 ns at release 1.3's sign-off,
  -0.530 ns on this global route and -0.658 ns on that of release 1.4's second candidate
  (release run record), so it is not a matter of one placement. Bench 19 of 19, 99.85% of lines (1,296
  of 1,298), 99.10% of branches (548 of 553), mutants 30 of 30 and 20 of 20. The release
  1.4 run's route met the path without it, and the candidate that carried it stopped in its
  global route, so it was taken out again (commit c42c8c6) and waits for the next release.
- The balance stage repairs setup by sizing on the route's extracted wires (commit
  1ed0119), and lane 1's delay line gets its row by the array (commit c1b8052, lane
  symmetry record).

The chains of two-input gates in the carry paths of HB1, the DC loop and the power
detector were read against the synthesis settings. Yosys maps the adders to Kogge-Stone
prefix trees before ABC, but ABC's area script (``map -B 0.9``) takes no delay target:
synthesis with ``ABC_CLOCK_PERIOD_IN_PS`` at 7,000 and at 8,500 gave the same cell count
and area as at 11,111 (108,757 logic cells, 2,315,517 um2), and on the DC loop alone a
plain ``map`` read a longer delay in ABC's own model (14.5 against 13.2 ns). The synthesis
settings were not changed.
