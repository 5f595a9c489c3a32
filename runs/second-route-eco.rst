ECO on the second route
=======================

The ECO stage of commit 863a664 ran on the second pass's detailed route (build ``p3``,
``5_2_route.odb``), in a build of its own (``p4f``), to repair antennas, slew, setup and
hold on the routed wires and to route the block again. This record gives what the stage
did and why its detailed route was stopped after five passes.

How the pass was run
--------------------

The route's parasitics were extracted in a session of their own
(``flow/scripts/extract.tcl``, 1.7 minutes), and the ECO stage ran at 14 threads with
``ROUTE_ITERATIONS=8``, the setting of the route it repairs. Three earlier attempts failed
in the detailed route and were stopped:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
   * - Extraction in the ECO's session, changed nets' wires removed
     - The router stopped in its first pass on diagonal segments of 91 nets that no repair
       had touched (DRT-1010). Extraction rewrites the router's wires, so it moved to a
       session of its own.
   * - Extraction apart, changed nets' wires removed, with and without the clock split
     - The router made a first pass over the whole die (17,385 violations at 30% of it,
       against 13,673 in the route's own first pass) and stopped 17 minutes into it on the
       reset pin of an untouched flop, ``u_accumulators/fresh[27]``, that had no access
       point left (DRT-1231), in both runs.
   * - Every signal wire removed (this pass)
     - routes every net again from its guide, as below.

What the stage did
------------------

Figures before the route are the stage's own, with the route's extracted parasitics at
both corners (the kit's extraction rules hold one process model) and the functional
constraints.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Parasitics
     - worst slew 2.60 ns at ``u_gain_comp/_17285_/A2`` against 1.0 ns; worst capacitance
       0.62 pF on ``comp_gain[9].u_gain/value[14]`` against 0.37 pF
   * - Clock split
     - 277 clock leaf nets whose register clock pins spread over more than 150 um (x plus
       y) were split into groups of at most 80 um, with 941 ``clkbuf_8``
   * - Slew and capacitance repair
     - 875 slew and 61 capacitance violations; 687 cells resized and 18 buffers in 881
       nets, none left
   * - Setup repair
     - setup -1.820 ns, TNS -308.6 ns before; -1.633 ns, TNS -191.1 ns and 172 endpoints
       after (684 cells resized, 3 buffers, 10 clones, 122 pin swaps). The worst path is the
       IQ filter's product adder, ``u_filter/product[32]``, 11.6 ns of logic at ss
   * - Hold repair
     - 56 endpoints, -0.221 ns before (26 without the clock split, -0.686 ns at the
       ``comp_gain`` registers); 50 buffers, +0.020 ns after
   * - Antenna repair
     - 1,223 nets over the ratio on the drawn wires; 3,774 diodes
   * - Legalising and routing
     - 6,571 nets changed; every signal wire removed and the whole block routed again from
       the guides

The detailed route converged much more slowly than the route it repairs:

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations, this pass
     - 97,502
     - 74,150
     - 71,873
     - 46,008
     - 39,722
   * - Violations, the second route
     - 64,963
     - 33,956
     - 31,015
     - 7,480
     - 2,299

Each pass took 15 to 20 minutes at 14 threads, against 10 to 12 in the second route (the fifth ran beside another job at low priority). The
stage adds 941 clock buffers, 3,774 diodes, 81 repair buffers and clones, and resizes about
1,370 cells, and the 6,571 changed nets take new guides from an incremental global route
that allows congestion.

The guides were checked after the route was stopped, with a copy of the stage (not in the
repository) that ends after the edits with a global route of the changed nets and its
congestion report, at 3 threads. With the clock split the 6,567 routed nets left 4,124
overflowing edges, and without it the 5,323 routed nets left 3,822, against 546 in the
second route's own global route of all 121,095 nets. The changed nets' new guides overflow
with or without the split, which is the likelier cause of the slow route: the ECO needs a
global route that gives the changed nets room, or its repairs must come before the
detailed route.

Sign-off
--------

Not run on this pass. The detailed route was stopped in its sixth pass, about 100 minutes
into the stage, because it was not converging: 39,722 violations after five passes, where
the second route had 2,299 and ended at 141 after eight. The ECO stage therefore has no
routed result yet. The whole run of record is that of the second route
(:doc:`second-route`), and ``signoff/pending`` holds its figures.
