Lane buffer
===========

Each lane has its own buffer (``rxdfe_lane_buffer``) that takes the double-data-rate lane into the core clock domain at a fixed latency. Its write side runs on the lane clock and sits in the lane fence at the pins. Its read side runs on the core clock and drives stage A, the register that holds the two raw samples of each core cycle.

Write side
----------

The lane data pins drive the capture flops directly, with no cell between pin and flop, because the data window at the pins is only 1.8 ns either side of each lane edge. One bank of 24 flops captures on the rising edge and one on the falling edge. Both banks take the lane reset, so the falling-edge bank maps to a falling-edge flop with reset.

At every lane rising edge the previous rising-edge sample and the falling-edge sample that followed it are written as one 48-bit pair word into one of eight entries. The rising-edge sample is the earlier one (s0) and takes bits [47:24]. The entries are flops, and each half entry has its own clock gate. A 3-bit write pointer selects the entry, and a Gray-coded copy of the pointer, taken from a register, is what the core side sees. A toggle flop changes state at every lane rising edge for the phase detector, and a running flag is set at the first lane rising edge after the lane reset is released. Writing starts one edge later, when the first pair is complete.

Read side
---------

The Gray write pointer is synchronised by two flops. The first stage is clocked on the core rising edge when ``start_edge`` is 0 and on the core falling edge when it is 1. Both synchronisers run all the time and ``start_edge`` selects one of them, so the falling-edge copy reaches the read logic half a cycle after its second stage. The running flag has its own synchroniser on the rising edge.

The fill is the synchronised write pointer minus the read pointer. It is checked in every core cycle, and reading follows these rules:

1. While the lane is down, the read pointer is set equal to the write pointer in every cycle in which the lane is not running, ``start_edge`` has just changed, or the fill is above 4. Otherwise it holds.
2. In the first cycle in which the lane is running and the fill is exactly 4, one pair word is read into stage A and the lane is up. One word is read in every cycle after that.
3. While the lane is up, the fill must stay between 3 and 5 and the lane must be running. In the first cycle in which either fails, stage A loads zeros, the lane goes down and the read pointer is set equal to the write pointer, which starts again at rule 1.

A change of ``start_edge`` counts as a failure of rule 3, so the buffer always restarts under the new setting and takes that setting's latency. Because reading starts only at a fill of exactly 4 and then advances at the write rate, every start at a given setting and lane phase gives the same latency.

The core side reads an entry only while the synchronised pointer shows a fill of at least 3, so the word has been stable for at least two core cycles when it is sampled.

Latency
-------

Let T be the core period (11.111 ns) and φ the delay from a core rising edge to the next lane rising edge, with 0 < φ < T. A pair whose rising-edge sample is captured at a lane rising edge appears at stage A in the core cycle that begins N core rising edges later. The latency from the capture edge to the start of that cycle is therefore N·T − φ.

.. list-table::
   :header-rows: 1

   * - ``start_edge``
     - lane phase φ
     - N
     - latency
   * - 0
     - any, clear of the core rising edge
     - 7
     - 7T − φ
   * - 1
     - below T/2, clear of the core falling edge
     - 6
     - 6T − φ
   * - 1
     - above T/2, clear of the core falling edge
     - 7
     - 7T − φ

The synchroniser's first stage resolves the pointer cleanly only when the lane edge is at least a quarter cycle from the sampling edge. You should therefore use ``start_edge`` 0 for T/4 ≤ φ ≤ 3T/4 (latency 69.4 to 75.0 ns, N = 7) and ``start_edge`` 1 for φ ≤ T/4 (63.9 to 66.7 ns, N = 6) or φ ≥ 3T/4 (66.7 to 69.4 ns, N = 7). Near the sampling edge a start can land on either of two cycles, and the latency then differs by one core cycle between restarts. Note that N changes with the setting and the phase, so the step latency of the gain control must be set for the N in use.

The phase φ is taken at the flops, with ideal clocks. In the chip it is the pin phase plus the lane clock insertion and the clock-to-output delay of the Gray pointer register, less the core clock insertion, and it moves by about 1 ns between corners.

Phase detector
--------------

The lane toggle is sampled on the core rising edge and on the core falling edge, each through its own two-flop synchroniser. Both results are then registered on the rising edge, so ``phase_fall`` is always taken half a cycle after ``phase_rise``. Each bit alternates from cycle to cycle, and only their comparison carries the phase.

.. list-table::
   :header-rows: 1

   * - ``phase_rise`` XOR ``phase_fall``
     - lane rising edge
   * - 1
     - in the first half of the core cycle (φ < T/2)
   * - 0
     - in the second half (φ > T/2)

The detector gives the half cycle, not the quarter. A lane edge just after the core rising edge reads the same as one just before the core falling edge, although the first needs ``start_edge`` 1 and the second ``start_edge`` 0. Firmware therefore cannot always choose the safe edge from the detector alone. This is an open point of the design.

Status
------

.. list-table::
   :header-rows: 1

   * - signal
     - register field
     - meaning
   * - ``phase_rise``
     - LANE_STATUS[0]
     - lane toggle at a core rising edge
   * - ``phase_fall``
     - LANE_STATUS[1]
     - lane toggle at the following core falling edge
   * - ``lane_up``
     - LANE_STATUS[2], STATUS lane up
     - stage A carries samples, equal to ``raw_valid``
   * - ``down_event``
     - STATUS lane down seen (sticky)
     - one-cycle pulse in the first cycle in which the lane is down after being up
   * - ``start_edge``
     - LANE_CTRL[0]
     - first synchroniser stage on the rising (0) or falling (1) core edge

While the lane is down, ``raw_valid`` is low and all four raw samples are zero. A lane that has not yet come up after a reset raises no ``down_event``.

Resets and a stopped lane clock
-------------------------------

A reset of the lane alone clears the capture flops, the write pointer, the toggle and the running flag. The entries keep their contents, and the words still waiting in them are dropped when the lane goes down. The read side takes the lane down under rule 3 within three core cycles of the reset being asserted. When the reset is released the lane writes again, and the read side starts at a fill of 4 within nine core cycles of the release, with the same latency as before. The write pointer jumps to zero when the reset is asserted, so for one cycle the read side can see a wrong fill. It then either drops the lane at once or reads words that were written before the reset, which are still in order.

A reset of the core alone clears the read side, the synchronisers and the phase detector while the lane keeps writing. The buffer restarts at a fill of 4 with the same latency.

When the lane clock stops, the fill falls out of the window and the lane goes down within five core cycles of the last lane edge. When the clock returns, the buffer restarts at a fill of 4 within seven core cycles. The pair captured just before the stop is written at the first lane edge after it, so that one pair arrives late by the length of the stop. The pairs after it have the normal latency.

Crossings
---------

Only these signals pass from the lane clock to the core clock, and nothing passes the other way.

.. list-table::
   :header-rows: 1

   * - signal
     - receiver
     - scheme
   * - Gray write pointer
     - ``u_pointer_rise``, ``u_pointer_fall``
     - two-flop synchroniser
   * - running flag
     - ``u_running_sync``
     - two-flop synchroniser
   * - lane toggle
     - ``u_phase`` (two synchronisers)
     - two-flop synchroniser
   * - buffer entries
     - stage A registers
     - data words qualified by the synchronised pointer
