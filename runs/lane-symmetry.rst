Lane capture symmetry
=====================

On release 1.2's route lane 0 had 1.25 to 1.29 ns from pin to capture flop on both edges at
ss, while lane 1 had 0.28 to 0.35 ns on the rising edge and 1.46 to 1.60 ns on the falling
edge. Lane 1 was left with the smallest window margins (+0.911 ns setup falling, +0.261 ns
hold rising). At placement both lanes read 0.039 to 0.056 ns. These runs were made on
commit 72d410e, before and with the change below, with ``JOBS=4 THREADS=4`` through ``make
cts``, and the lane figures were read with ``make lane-report`` on ``4_cts.odb`` with
placement parasitics.

Cause
-----

The difference is made by the clock stage's hold repair (``repair_timing -hold -hold_margin
0.05`` in ``cts.tcl``). The input delay is 1.8 ns at least, while the propagated lane clocks
reach the capture flops 1.7 to 2.3 ns late at ss, so the capture flops' hold checks fail by
up to 0.4 ns once the trees are built::

   [INFO RSZ-0046] Found 82 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.408 | -16.439 | u_lane0/u_capture/fall_sample[13]$_DFF_NN0_/D
   [INFO RSZ-0032] Inserted 58 hold buffers.

Of these, 24 are ``dlygate4sd3_1`` cells on the lane 0 pin nets, each shared by the bit's
two flops (``hold4847`` on ``lane0_data[5]``, 1.05 ns), and 24 are on the lane 1 falling-edge
branches only (``hold4869`` before ``fall_sample[5]``, 0.99 ns). Lane 1's rising flops get
none.

The lanes differ at the root of their trees. The lane gate retap in ``cts.tcl`` moved three
lane 0 buffer gates onto the net below the clock mux that feeds the capture tree, and the
net split then copied its ``clkbuf_16`` three times along the lane. The lane 0 mux drove
five ``clkbuf_16`` over 230 um, against two beside the mux on lane 1::

   0.92    0.94 ^ u_lane0_clock_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)
   0.60    1.55 ^ clkbuf_regs_0_/X (sky130_fd_sc_hd__clkbuf_16)
   2.26 ^ u_lane0/u_capture/rise_sample[5]$_DFF_PN0_/CLK

   0.59    0.61 ^ u_lane1_clock_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)
   0.38    1.00 ^ clkbuf_regs_1_/X (sky130_fd_sc_hd__clkbuf_16)
   1.68 ^ u_lane1/u_capture/rise_sample[5]$_DFF_PN0_/CLK

Both lane 0 edges failed, so the repair put its cell on the pin net. On lane 1 the rising
flop (``sdfrtp_1``, hold time -0.20 ns) passed at +0.32 ns with no cell, while the falling
flop (``sdfrtn_1``, -0.03 ns) failed, since the mux passes the falling edge 0.21 ns later
(0.80 against 0.59 ns). The repair then buffered that branch alone. The grt stage's port
buffers and its own hold repair added the rest seen on the route, which was not rerun here.

Fix
---

``lanes.tcl`` puts one ``dlygate4sd3_1`` between each data pin and each of its capture
flops, in the bit's row nearest the pin, and ``open.tcl`` keeps these 96 cells and their
nets from every repair with the phase delay lines. The cell delays the data by about the
lane clock insertion, which centres the window.

The phase detector's toggle flop, its four first stages with their second stages, and the
three delay cells are placed in the row above each lane's array, 45 um from one delay cell
to the next. The global placer had left the toggle flop by the lane and the delay line by the
core, and the toggle's 320 to 800 um wire made the line's delay.

Results at the clock stage
--------------------------

``make lane-report`` on ``4_cts.odb``, ss, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 0 before
     - Lane 1 before
     - Lane 0 after
     - Lane 1 after
   * - d, rising edge (ns)
     - 1.249 to 1.279
     - 0.039 to 0.053
     - 1.230 to 1.241
     - 1.230 to 1.241
   * - d, falling edge (ns)
     - 1.249 to 1.278
     - 1.210 to 1.273
     - 1.205 to 1.216
     - 1.205 to 1.216
   * - setup slack, rising / falling (ns)
     - +1.508 / +1.438
     - +2.269 / +1.147
     - +1.161 / +1.276
     - +1.258 / +1.359
   * - hold slack, rising / falling (ns)
     - +0.772 / +0.631
     - +0.293 / +0.934
     - +1.186 / +0.847
     - +1.082 / +0.768
   * - capture insertion (ns)
     - 2.267
     - 1.882
     - 1.953
     - 2.042
   * - write-side skew (ns)
     - 0.369
     - 0.310
     - 0.286
     - 0.384

The spread of d is 0.011 ns on each edge after the change. At ff every window margin is
+1.376 ns or more. The clock stage's hold repair now inserts one buffer, outside the lanes.

The delay line's slack at the clock stage, from ``report_checks`` on the SDC's bounds:

.. list-table::
   :header-rows: 1

   * - Bound
     - Lane 0 before
     - Lane 1 before
     - Lane 0 after
     - Lane 1 after
   * - 5.9 ns maximum, ss
     - +0.33 ns
     - +0.06 ns
     - +0.40 ns
     - +0.37 ns
   * - 1.35 ns minimum, ff
     - +0.19 ns
     - +0.26 ns
     - +0.16 ns
     - +0.17 ns

The larger share is left to the maximum, since the route's detours add delay there.

Not checked
-----------

The global route, the detailed route and the sign-off were not run on this change, so the
routed lane figures and the delay line's routed slack are not known. Whether the grt
stage's ``buffer_ports`` buffers the kept pin nets was not seen; either way both lanes are
treated alike. The lane clock insertion still depends on where the gate retap lands, 1.95
and 2.04 ns in this run against 2.27 and 1.88 ns before.

Global route trial
------------------

The change (commit ccf0455) was then run with the RTL of commit 74e7e75 through ``make grt``
at four threads, on a machine shared with the release run. Synthesis, placement, the clock
tree stage and the global route's first passes completed; the stage stopped in its third
settling round, after 88 minutes, when the detailed placer's check found one overlap and one
padding fault after a repair had inserted 111 buffers::

   [WARNING DPL-0005] Overlap check failed (1).
   [WARNING DPL-0011] Padding check failed (1).
   [ERROR DPL-0033] detailed placement checks failed.

The stage's database was not written, so the cell was not found, nor whether the new fixed
cells of the lane arrays or the new netlist caused it. The change was taken out of the flow
again (commit edc3c61), and release 1.3's lane 0 spread stays open.

Phase detector row (release 1.4)
--------------------------------

Commit c1b8052 places each lane's phase detector (the toggle flop, its synchronisers and the
three delay cells, 45 um apart) in the row above the lane array. In the release 1.4 run
(commit 1ed0119) the delay line held +0.24 ns on its bound at the global route, and on the
route both lanes' data delay spread was at most 0.080 ns at ss (lane 0 insertion 2.654 ns,
lane 1 2.434 ns). Two other runs with the row, the global route trial above and the release
1.4 candidate of commit 9764033, stopped in the global route's settling rounds on DPL-0005,
DPL-0011 and DPL-0033, one cell each.

The cause was not found in those runs. A likely one, found by reasoning and not checked on
them: the ECO stage of release 1.5 stopped the same way when a clock mux that the flow had
placed as FIRM was resized in place, since the detailed placer does not move a FIRM cell and
the larger cell then overlapped its neighbours. The row's cells are placed FIRM as well, and
the global route's repairs may resize one of them. The ECO stage now frees a resized FIRM
cell while it is legalised; the global route stage does not.
