Clock balance and antenna repair on the routed database
========================================================

Release 1.1 missed the core clock's skew at ss (0.639 ns against 0.6 ns) and left 91 nets
over the antenna ratio and 2 pins over the slew limit (see :doc:`release-run`). These trials
ran on release 1.1's own detailed route (``5_2_route.odb`` of the release run of commit
257bd3b), each in a scratch build of its own, with the scripts of commit 8e20726 or the
earlier forms stated.

Where the core clock's sinks land
---------------------------------

Each trunk branch's rising-edge register and SRAM clock pins, on the sign-off's parasitics of
release 1.1 at ss (arrivals with the SDC's derates), against the clock stage's figures on
placement estimates (``4_cts.log``):

.. list-table::
   :header-rows: 1

   * - Zone
     - Sinks
     - Routed, earliest to latest (ns)
     - Clock stage estimate (ns)
   * - north
     - 3,352
     - 2.675 to 3.143
     - 2.770 to 3.111
   * - south
     - 3,107
     - 2.721 to 3.222
     - 2.789 to 3.182
   * - upper
     - 1,995
     - 2.713 to 3.073
     - 2.763 to 3.099
   * - lower
     - 2,189
     - 2.772 to 3.153
     - 2.845 to 3.144
   * - upper east
     - 771
     - 2.908 to 3.314
     - 2.930 to 3.251
   * - lower east
     - 776
     - 2.890 to 3.279
     - 2.898 to 3.235

The west and middle zones' earliest sinks came 0.05 to 0.10 ns earlier on the routed wires
than estimated, and the east zones' latest 0.04 to 0.06 ns later. The earliest sinks are
antenna 0's first half-band filter (north), the power detector's products and the
accumulator bank's SRAM (upper); the latest are output queue registers at the end of the
upper east branch. No estimate before the route shows this, so the balance is made on the
routed wires.

Extraction with the kit's rules
-------------------------------

The ECO stage read one SPEF extracted with the platform's single rule set
(``rcx_patterns.rules``). On release 1.1's route that read setup -0.56 ns (TNS -5.76 ns), hold
+0.05 ns and core clock sinks from 2.595 to 3.191 ns, where the sign-off read -0.770 ns
(-21.75 ns), +0.071 ns and 2.675 to 3.314 ns. The sign-off extracts each corner with the kit's
OpenRCX rules for it (max at ss, min at ff) and the via resistances of the kit's nominal
technology LEF. ``flow/scripts/rc.tcl`` now does the same, reading both from the kit at run
time; on the same route it read setup -0.77 ns (TNS -21.54 ns), hold +0.07 ns and sinks from
2.675 to 3.314 ns.

Groups that lie early
---------------------

A group is the register clock pins on one leaf net. On the kit's extraction, the groups whose
latest sink lies more than a given limit before the overall latest (3.314 ns) number:

.. list-table::
   :header-rows: 1

   * - Limit (ns)
     - 0.50
     - 0.52
     - 0.54
     - 0.56
     - 0.58
     - 0.60
   * - Groups
     - 388
     - 286
     - 182
     - 72
     - 28
     - 8

Each delayed group gets a ``clkbuf_4`` at the centre of its clock pins, which then drives the
group. A group whose inputs hold by less than 0.10 ns, or whose outputs' paths have less than
0.30 ns of setup, is to be left as it is; at a limit of 0.56 ns no group was (worst hold at
their inputs +0.172 ns, worst setup through their outputs +1.010 ns).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Form
     - Result
   * - b2
     - limit 0.58 ns (28 groups, 56 nets changed), buffer at each group's instance centre, no
       repair, 6 threads
     - The route stopped on DRT-1231 at an IQ filter register's reset pin, routed that reset
       leaf net again and then held 60 violations from its third pass to its fortieth. The
       SRAM group's buffer, put at the macro's centre, was legalised 222 um away, and its
       clock pin arrived at 3.693 ns.
   * - b1, b3
     - limit 0.56 ns (72 groups, 144 nets); b3 also repaired the two slew pins (one cell
       resized), 3 threads
     - The same DRT-1231, then 78 (b1) and 89 (b3) violations held to the fortieth pass; the
       same SRAM buffer.
   * - b5
     - as b3, with each buffer at the centre of its group's clock pin shapes, 6 threads
     - Sinks 2.754 to 3.316 ns at ss (0.561 ns) on a new extraction; setup -0.770 ns,
       TNS -21.26 ns, hold +0.073 ns; 98 violations held; the repaired driver's own driver
       (``u_config/u_regs/_1799_``) then read 1.02 ns.
   * - b7
     - detailed route of b5's database with no net removed
     - 0 violations reported in its first pass: the router judges only the regions of the
       nets that it routes, so a later route does not see violations left by an earlier one.
   * - b8
     - the wires of the 84 signal nets named in b5's 98 violations removed and those nets
       routed again
     - 250, 24, 8 and 0 violations in four passes, 5.8 minutes at 8 threads.
   * - b4, b6
     - the antenna stage on b2's and b5's databases
     - 92 nets over the ratio; 172 diodes (b6), 120 nets routed again; no net over the
       ratio after two rounds (b4, 17.6 minutes) or one (b6, 7.4 minutes), with no violation
       in those routes. On b6 at ss: setup -0.77 ns (TNS -21.38 ns), hold +0.07 ns with both
       corners' parasitics, and 2 pins at 1.02 ns on the net of ``_1799_``.

   * - b10
     - the antenna stage of commit 3dbff29 on b8's database (b5's balance, then one route of
       its violations' nets): the whole chain of the new flow, 6 threads
     - 91 nets over the ratio, 119 nets routed again, routed without violation (27, 13 and
       0 in its last passes); no net over the ratio after one round, 9.2 minutes. On a new
       extraction at both corners: core clock sinks 2.752 to 3.316 ns at ss (0.564 ns), setup
       -0.77 ns (TNS -22.21 ns), hold +0.07 ns, and 4 pins over the 1.0 ns slew limit at ss
       (1.02 ns at ``u_config/u_regs/_1799_``'s output and its load, 1.00 ns on a second net of
       the configuration unit).
   * - b9
     - commit 8e20726 from the route: the balance with a 5% slew margin (11 cells resized,
       179 nets changed), 6 threads
     - The route held 273 violations from its fifth pass to its fortieth; the route of the 221
       nets named in them went 1,827, 417, 340, 279 and then held 273 again. Stopped by hand
       in its second route of those nets.

``drt::check_drc`` over a box around b5's first violations reported none on b5's database,
so it was not used to judge a route.

What went into the flow
-----------------------

Commit 8e20726 makes these the stages after the detailed route:

- ``extract.tcl`` writes the route's SPEF at each corner with the kit's rules;
- ``balance.tcl`` delays the groups more than 0.56 ns (``BALANCE_LIMIT``) before the latest
  sink, each buffer at its group's clock pin shapes, repairs the pins over a slew or
  capacitance limit on the same parasitics, and routes the changed nets (commit 8e20726
  repaired with a margin of 5%, which trial b9 showed to hold 273 violations; the commit
  after it repairs only the pins over a limit);
- ``antenna.tcl`` follows the balance rather than the ECO (``ECO=1`` keeps the old order);
- the shared route of changed nets (``reroute.tcl``) removes the wires of every signal net
  named in the violations that a route leaves and routes them again, at most three times,
  after which it reports what remains.

Useful skew for setup
---------------------

The failing setup paths on b5's database launch 0.2 to 0.5 ns later than they capture: the
worst, from ``u_config/comp_gain0[20]`` into antenna 1's ``u_gain_comp/scaled[39]``, has
3.02 ns of launch clock against 2.49 ns of capture clock at ss (with the early derate), the
DC loop's paths from the lane registers 2.87 against 2.67 ns, and the power detector's
2.93 to 3.15 against 2.64 to 2.73 ns. A trial in timing alone (no route) gave each failing
endpoint's capture group a ``clkbuf_4`` where the group's latest sink had 0.25 ns to the
core clock's latest, its inputs held by 0.12 ns and its outputs had 0.35 ns of setup, in two
rounds (43 and 9 groups), with the new nets unextracted: TNS went from -21.55 to -8.14 ns,
but the worst slack only from -0.77 to -0.61 ns, and hold stayed at +0.07 ns. With launch
and capture clocks equal, the worst path would still miss by about 0.24 ns (-0.77 ns plus its
0.53 ns of clock difference), so useful skew narrows the miss but cannot close it; it was not
put into the flow.
