IQ correction and training
==========================

Each antenna has one IQ correction unit (``rxdfe_iq_corr``) at the end of its
sample path. It takes one complex sample every fourth core cycle from HB3,
replaces Q by a corrected Q' built from two real FIR filters, rounds both
branches to 16 bits and trains the filter taps with an LMS rule. Every
attenuator state has its own set of taps in a 256 x 32 tap macro. Gradient
terms are summed over blocks of eight samples and flushed into one of two
512 x 32 accumulator macros, which the baseband unloads.

The unit is split into five modules.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``rxdfe_iq_corr``
     - stage strobes, per-sample flags, discard counter, macro access routing
   * - ``rxdfe_iq_filter``
     - delay lines, ``ceil(2*TAPS/4)`` multipliers of 18 x 16 bits, carry-save
       running sum, output rounding
   * - ``rxdfe_lms``
     - operand histories, ``ceil(TAPS/2)`` gradient units that each form one
       gradient term per cycle from two products of about 10 x 10 bits, tap
       deltas and their remainders, pre-accumulators and flush buffer
   * - ``rxdfe_tap_store``
     - working and standby tap sets, initialisation, prefetch, swap, write-back,
       configuration access to the tap macro
   * - ``rxdfe_accumulator_bank``
     - two accumulator macros, flush, fresh bits, bank swap, unload reads

The Python model ``model/iq_model.py`` is bit-exact with the RTL and is the
reference for every rule below. Run it directly to repeat the training checks.

Corrector
---------

Let ``c = TAPS / 2`` (integer division). The unit keeps the last ``TAPS`` input
samples of each branch, newest first, in ``q[0..TAPS-1]`` and ``i[0..TAPS-1]``.
Tap ``t`` of a set is a signed 16-bit value with 14 fraction bits. Taps
``0..TAPS-1`` are the QQ taps and taps ``TAPS..2*TAPS-1`` the QI taps. For each
sample period the corrector computes:

.. code-block:: text

   acc   = sum(t = 0..TAPS-1) tap[t] * q[t] + tap[TAPS + t] * i[t]
   y     = sat18((acc + 2^13) >>> 14)
   out_q = sat16((y + 2) >>> 2)
   out_i = sat16((i[c] + 2) >>> 2)

The I output is ``i[c]``, the input delayed by ``c`` samples, so I and Q' are
aligned on the centre tap. The default set has ``tap[c] = 16384`` and all other
taps zero, which passes Q unchanged. The output of the sample that entered ``c``
samples earlier appears ``8`` cycles after the capture cycle, so the latency
from ``in_valid`` to ``out_valid`` for one sample is ``4*c + 8`` cycles (20 at
``TAPS = 6``, 24 at ``TAPS = 8``). The products are spread over the four cycles
of a sample, one group of ``ceil(2*TAPS/4)`` products per cycle.

The datapath is pipelined to keep the logic between two registers to about 9.5
ns at the slow corner, against the 11.111 ns period. Each multiplier's operands
are selected and registered one cycle ahead of its product. The product itself
is registered as two partial products, the tap times the upper nine sample bits
and the tap times the lower nine, because the whole 18 x 16 bit multiply took up
to 10.8 ns of logic at the slow corner in the placed design at ``TAPS = 4``. Each
partial product is formed with radix-4 Booth digits and registered as a sum and a
carry word, so no carry propagates in the multiplier's cycle. On the global route
of release 1.3's netlist the partial products, each with its own carry chain,
still missed the cycle by up to 0.86 ns at ss on the stage's parasitics. The
running sum is kept as a sum word and a carry word, so the partial products of
each group are added by a tree of carry-save adders without a carry chain. The
whole sum is held in the cycle after the last group. In that cycle each rounding
constant is folded into the two words, so ``out_q`` and the gradient operand
``b(n)`` each take a single carry chain. The two roundings of Q' give exactly
one rounding at ``2^16``, ``out_q = sat16((acc + 2^13 + 2^15) >>> 16)``, so the
RTL never forms ``y``. The trainer also needs ``-b(n)`` in that cycle, and takes
it from the inverted sum: with ``x + 2^21 = 2^22 v + r``,
``floor((~x + 2^21) / 2^22)`` is exactly ``-v``, so the negation costs no carry
chain after the rounding. These registers sit inside the four cycles of a
sample, so the latency is the same as before they were added.

The trainer and the flush are pipelined in the same way (see LMS rule and Blocks
and flush). On the synthesised netlist, timed at the slow corner without wires,
the longest path in the unit is now a partial product, 6.1 ns at ``TAPS = 4`` and
6.3 ns at ``TAPS = 8``. The whole product took 8.1 ns there before, and 10.8 ns
once placed. The unit has not been placed since, so its placed figures are still
open.

Every sample carries the state of the set used for it. The state of an output
sample is the tag of its centre sample ``i[c]``.

LMS rule
--------

The criterion is the complementary correlation of the corrected sample
``z = I + jQ'``. The unit drives both parts of ``E[z(n) z(n-k)]`` towards zero:
the real part ``E[I(n)I(n-k)] - E[Q'(n)Q'(n-k)]`` with the QQ taps and the
imaginary part ``E[I(n)Q'(n-k)] + E[Q'(n)I(n-k)]`` with the QI taps.

The gradient operands are 10-bit copies of the output sample, rounded and
saturated:

.. code-block:: text

   a(n) = sat10((i[c] + 2^7) >>> 8)          I at 10 bits
   b(n) = sat10((acc + 2^21) >>> 22)         Q' at 10 bits, taken from acc

For every lag ``k = 0..TAPS-1`` each sample gives two gradient terms, 21 bits
wide, from four products:

.. code-block:: text

   re(k) = a(n) a(n-k) - b(n) b(n-k)
   im(k) = a(n) b(n-k) + b(n) a(n-k)

Each gradient unit registers its two products apart, each as a sum and a carry
word formed with radix-4 Booth digits (on the global route of release 1.3's
netlist the products with their carry chains missed the cycle by up to 0.65 ns at
ss). Two levels of full adders reduce the four words to two. In the next cycle it
registers their sum and, for the trained lags, their sum with the delta's
remainder (see below). The pre-accumulator's addition and the delta's shift
follow in the cycle after. The trained lags come first, so that their deltas
are ready for the update. No sum of two products exceeds 20 bits, so the order of the
additions does not change any result.

Only the lags that have a tap on both sides of the centre are used for the
update, ``k = 0..L-1`` with ``L = (TAPS-1)/2 + 1``. With ``s`` the step shift
(``LMS_CTRL[7:4]``), each delta takes its term together with the low bits that
the previous delta of the same lag and part shifted out:

.. code-block:: text

   v_re(k)  = re(k) + r_re(k)
   d_re(k)  = sat17(v_re(k) >>> s)
   r_re(k) <= v_re(k) mod 2^s                    (0 when s = 0)

and in the same way ``d_im(k)`` from ``im(k)`` and ``r_im(k)``. For every tap
index ``j`` with lag ``k = |j - c| < L``:

.. code-block:: text

   tap[j]        = sat16(tap[j] + d_re(k))
   tap[TAPS + j] = sat16(tap[TAPS + j] - d_im(k))

The remainders ``r`` are unsigned, up to 15 bits wide, and zero after reset.
They are updated for every sample, whether or not its delta is applied. They are
not part of a tap set, so a swap carries them to the next state, which moves its
taps by less than one LSB. Over many samples the taps move by exactly the sum of
the terms shifted down by ``s``, as if they had ``s`` more fraction bits.

The remainders replace a rounding of each delta on its own. A narrowband signal
repeats the same rounding errors every period, so their mean does not vanish. In
the directions that the signal cannot observe nothing pulls the taps back, and
the taps followed that bias without limit. A balanced tone at +2 MHz moved the
lag 3 taps by 1,333 LSB at ``TAPS = 7`` and 1,331 LSB at 8 in 60,000 samples.
After 100,000
samples of the testbench run's four tones the image rejection had fallen to
23.4 dB at ``TAPS = 5`` and 19.0 dB at ``TAPS = 8`` (the model check below). With
the remainders the same tone moves no tap by more than 9 LSB.

For even ``TAPS`` the taps at index 0 (lag ``c``) have no partner on the other
side of the centre. They are not trained and keep the value that you write.
Training them was found to add noise in a direction that the criterion barely
sees, which cost several dB of image rejection in the model.

The deltas of sample ``m`` are added to the working set at the end of the
capture cycle of sample ``m + 3``, so samples ``m + 1`` and ``m + 2`` do not yet
see them (an update delay of two samples). An update is applied only when all
of the following hold:

* ``train_enable`` is high in the cycle of the update,
* sample ``m`` was corrected with the taps of its own state,
* no swap took place from the capture of sample ``m + 1`` to the capture of
  sample ``m + 3``, both included.

The real deltas of a sample take the step shift that ``LMS_CTRL`` holds nine
cycles after the sample's capture cycle, and its imaginary deltas the one held
ten cycles after it. A shift written while training runs can therefore reach
the two parts of one sample's deltas a cycle apart.

All ``2*TAPS`` gradient terms are computed for every sample whether or not
training is enabled, and they always go to the pre-accumulators.

Blocks and flush
----------------

Samples are counted in blocks of eight from reset. The terms of a block are
summed in 24-bit pre-accumulators (wrapping). Entry ``e < TAPS`` holds
``re(e)``, entry ``e >= TAPS`` holds ``im(e - TAPS)``. Each entry moves to the
flush buffer when the eighth sample's term is added to it, and the next block
starts.

A block is kept only when all eight samples were corrected with the taps of
their own state and no swap took place at the capture of samples two to eight.
Any other block is discarded and ``discard_count`` is incremented (it saturates
at 65535).

A kept block is flushed into the accumulator bank that was active in the cycle
in which its first sample was pre-accumulated, at the state of the working set.
Which bank takes the block under way when the BANK_SWAP value word is
transferred is free. Every block goes whole to one bank.
The flush starts in the cycle after the eighth sample's first terms are added
and handles two entries per four cycles: read ``e``, read ``e+1``, write ``e``,
write ``e+1``. It takes ``4*TAPS`` cycles of the 32 in a block, and it reads each
entry of the buffer after the entry's last term has arrived. The write data is
the entry read from the macro plus the sign-extended 24-bit sum. The sum is
selected in the cycle that reads the entry and travels with the read, so one
32-bit adder lies between the read register and the macro input. Entries wrap
modulo ``2^32``.
A block adds at most ``2^22`` in magnitude, so an entry cannot wrap within 512
blocks (4096 samples).

Accumulator banks
-----------------

One fresh bit per state and bank records that the bank holds data for that
state. The first flush of a state into a bank whose fresh bit is clear writes
the block sum instead of adding it, and sets the bit. After reset bank 0 is
active and every fresh bit is clear.

A bank swap is requested with a one-cycle pulse on ``swap_request``
(``BANK_SWAP`` register). In the cycle after the request ``active_bank`` has
changed, the fresh bits of the newly active bank are clear, and ``swap_busy`` is
high. The swap applies to blocks that begin after it. The block in progress and
a flush still running go to the old bank, and ``swap_busy`` stays high until the
last of them is written or discarded. While samples flow this takes at most
``32 + 4*TAPS`` cycles. A request while ``swap_busy`` is high is ignored.

Unload reads (``mem_target = 1``) always read the bank that is inactive when
the read is granted. A read of a state whose fresh bit is clear in that bank,
or of an entry ``e >= 2*TAPS``, returns zero. Writes to the accumulators are
accepted and ignored.

Address maps
------------

.. list-table:: Tap macro, address ``{state[4:0], word[2:0]}``
   :header-rows: 1

   * - bits
     - contents
   * - ``[15:0]``
     - tap ``2*word`` (QQ tap ``t`` for ``t < TAPS``, QI tap ``t - TAPS`` otherwise)
   * - ``[31:16]``
     - tap ``2*word + 1``

Words ``TAPS`` to 7 of each state are not used by the corrector. You can write
and read them, and they live only in the macro.

.. list-table:: Accumulator macro, address ``{state[4:0], entry[3:0]}``
   :header-rows: 1

   * - entry
     - contents (32-bit signed)
   * - ``0`` to ``TAPS-1``
     - real part for lag ``entry``
   * - ``TAPS`` to ``2*TAPS-1``
     - imaginary part for lag ``entry - TAPS``

On the configuration link the antenna is the top address bit, as given in the
interface specification.

Tap sets
--------

The working set holds the taps of the working state and feeds the corrector.
The standby set receives the taps of the next state from the macro. After a
core reset the working set holds the default taps for state 0, and the unit
writes the default set into all 256 words of the tap macro, one word per cycle.
During these 256 cycles no prefetch or swap takes place and configuration
accesses to the tap macro wait. A tag change in these cycles is handled when
they end.

Prefetch starts when the tag at HB3's input (``early_tag`` while
``early_valid``) changes. The change is handled in the next cycle, or one cycle
later when that cycle is a swap. If the new tag differs from the working state,
the standby set is invalidated and refilled from the macro for the new state,
one word per cycle, restarting from word 0 if a prefetch was under way. If the
new tag equals the working state, the prefetch and the swap are cancelled and
the working set is kept. The samples of the state that was skipped are then
corrected with the working set and do not train it, and training resumes when
the working state's samples arrive.

The swap happens in the capture cycle of the sample that brings the
prefetched state to the centre tap, provided the prefetch has completed. From
that sample on, the corrector uses the new set. The outgoing set moves to the
standby flops and is written back to the macro, one word per cycle, before the
next prefetch can start. A sample whose state is neither the working state nor
a completed prefetch is corrected with the working set without training.

Write-back and prefetch together take at most ``2*TAPS + 2`` cycles, well
inside HB3's delay from its input to its output, so a swap is never late in
normal operation.

Configuration access to the taps
--------------------------------

A configuration access to the tap macro is granted in a cycle in which the
port is not used by initialisation, write-back or prefetch (including the
prefetch reads still returning). A tap word of the working state or of the
completed standby state is held in flops as well as in the macro:

* a write also writes the flop set. A write to the working set is granted only
  in the capture cycle of a sample and never in a swap cycle. It takes effect
  for the sample captured in the grant cycle and replaces that word's training
  update in the same cycle.
* a read returns the flop word, which includes all training so far.

Any other word is read from the macro. Read data arrives on ``mem_read_valid``
two cycles after ``mem_grant`` in every case.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - tap macro port
     - initialisation first, then write-back, prefetch, configuration
   * - configuration write and swap, same state
     - the write waits for a cycle without a swap. If the state was prefetched
       and the swap has happened, the write reaches the new working set.
   * - configuration write to the old state during its write-back
     - the write waits until the write-back ends and then goes to the macro
   * - configuration access during a prefetch
     - waits until all prefetch data has returned
   * - configuration read in a swap cycle
     - returns the word as it was before the swap
   * - training update and configuration write, same word
     - the written value is kept
   * - training update and swap
     - the update is dropped
   * - flush and unload read, same bank
     - only after a swap, while ``swap_busy`` is high. The unload read waits for
       the flush.
   * - bank swap and unload reads
     - reads granted before the swap read the bank that was inactive then;
       reads after it read the other bank. Wait for ``swap_busy`` low before
       the first read after a swap.
   * - bank swap and a block in progress
     - the block goes to the bank that was active when it began

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``early_valid``, ``early_tag[4:0]``
     - in
     - tag at HB3's input, starts prefetches
   * - ``in_valid``, ``in_i``, ``in_q``, ``in_tag``
     - in
     - HB3 output, one sample every fourth cycle
   * - ``out_valid``, ``out_i``, ``out_q``
     - out
     - corrected sample, 16 bits each
   * - ``train_enable``, ``step_shift[3:0]``
     - in
     - ``LMS_CTRL`` fields for this antenna
   * - ``swap_request``, ``swap_busy``, ``active_bank``
     - in, out, out
     - bank swap
   * - ``discard_count[15:0]``
     - out
     - discarded blocks
   * - ``mem_request``, ``mem_write``, ``mem_target``, ``mem_address[8:0]``,
       ``mem_write_data``
     - in
     - macro access, request held until ``mem_grant``
   * - ``mem_grant``, ``mem_read_valid``, ``mem_read_data``
     - out
     - grant pulse, read data two cycles after the grant

The unit relies on ``in_valid`` arriving exactly every fourth cycle. The
capture cycle used for working-set writes is derived from a counter that is
restarted by ``in_valid``.

Verification
------------

The model check (``python3 model/iq_model.py``, run at the build's ``TAPS`` by
``make model-check`` and at 4 to 8 by ``make model-check-all``) trains from the
default taps in four cases and measures the image rejection with the taps frozen,
taking the worst over its test tones:

* complex noise band-limited to 10.5 MHz at -18 dBFS per branch, with a gain
  mismatch of 1.06 and a phase mismatch of 4 degrees. The step shift is 10 for
  20,000 samples, 13 for 40,000 and 15 for 100,000. The test tones are at 0.5,
  2, 4, 6 and 8.5 MHz.
* the four tones of the testbench run below at their levels at the corrector's
  input (a tone of 500 LSB at the converter is 15,811 LSB there), with the same
  mismatch, step shift 10 for 20,000 samples, 13 for 40,000 and 15 for 40,000.
  The test tones are the four tones.
* one-sided noise from 0.3 to 10.5 MHz, and in a second run from -10.5 to
  -0.3 MHz, at -18 dBFS per branch with Q delayed by 1 ns and no other
  mismatch, step shift 10 for 20,000 samples and 13 for 40,000. The test tones
  are at 0.5 to 8.5 MHz on the signal's side of DC. The same tones on the empty
  side are reported as a limit and not checked (see Known limits).
* a balanced tone at +2 MHz and -6 dBFS without mismatch, step shift 14 for
  60,000 samples, recording the largest tap movement.

.. list-table::
   :header-rows: 1

   * - check
     - goal
     - 4
     - 5
     - 6
     - 7
     - 8
   * - noise, before training
     - below 30 dB
     - 26.8 dB
     - 26.8 dB
     - 26.8 dB
     - 26.8 dB
     - 26.8 dB
   * - noise, after training
     - at least 38 dB
     - 45.6 dB
     - 44.1 dB
     - 43.9 dB
     - 43.3 dB
     - 47.3 dB
   * - noise, after training, worst of 100 records
     - at least 38 dB
     - 43.2 dB
     - 39.7 dB
     - 39.8 dB
     - 36.2 dB
     - 36.2 dB
   * - four tones
     - at least 38 dB
     - 57.8 dB
     - 44.2 dB
     - 44.3 dB
     - 55.9 dB
     - 55.8 dB
   * - 1 ns delay, signal above DC, signal side
     - at least 38 dB
     - 52.4 dB
     - 52.9 dB
     - 53.5 dB
     - 60.2 dB
     - 60.5 dB
   * - 1 ns delay, signal below DC, signal side
     - at least 38 dB
     - 52.4 dB
     - 53.4 dB
     - 53.4 dB
     - 59.0 dB
     - 59.3 dB
   * - 1 ns delay, empty side (both runs)
     - limit
     - 25.3 dB
     - 25.3 dB
     - 25.4 dB
     - 25.4 dB
     - 25.4 dB
   * - tap movement, balanced tone
     - at most 48 LSB
     - 8 LSB
     - 9 LSB
     - 9 LSB
     - 8 LSB
     - 9 LSB

The noise row after training uses the record of seed ``TAPS``, and the worst of
100 records (seeds 0 to 99) comes from
``python3 model/iq_model.py --taps 4 5 6 7 8 --noise-seeds 100``. At
``TAPS = 7`` and 8 the schedule above can end below the 38 dB goal, at worst
36.2 dB (seed 14, 0.5 MHz).

Untrained, the 1 ns delay gives 31.5 dB at 8.5 MHz on either side. With each
delta rounded on its own, the same check failed in the four-tone case (23.4 dB
at ``TAPS = 5``, 19.0 dB at 8) and in the tap movement at ``TAPS = 8``
(1,331 LSB), and with training disabled at ``TAPS = 4`` it failed in every image
rejection case.

The RTL of the unit is compared with the model sample by sample at ``TAPS = 4``
to 8 over 1,600 samples of the mismatched noise, at step shifts 2, 8 and 13,
with training on and state changes that include four swaps and a cancelled
prefetch. After a bank swap every accumulator entry and every tap word of
states 0 to 9 is read. Outputs, tap words, accumulator entries and the discard
count all matched. This comparison does not cover configuration writes.

Training in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench run ``test=lms`` has no time for the 160,000 samples above and
trains on four tones instead of noise: 0.9, 2.7, -4.3 and 6.6 MHz at 500, 400,
400 and 300 LSB at the converter, in state 30, with the same gain and phase
mismatch. It trains with step shift 8 for 2,500 samples, 10 for 2,500 and 12
for 1,500, freezes the taps and takes the worst image of the four tones over
450 samples. The figures below come from the model on the same samples, passed
through the sample path, and are the lowest and the median over 32 start
alignments (eight decimation phases, four start samples). The testbench
requires the RTL to reach the lowest figure for its ``TAPS`` less 1 dB. It
still holds the lower figures of the deltas rounded one by one (41.1, 39.5,
39.2, 42.3 and 42.5 dB). With those deltas, the earlier schedule of step shift
10, 12 and 14 (3,000, 2,000 and 1,500 samples) reached at most 34.2 dB at
``TAPS = 4``.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - lowest
     - median
   * - 4
     - 43.6 dB
     - 44.7 dB
   * - 5
     - 41.1 dB
     - 42.6 dB
   * - 6
     - 40.8 dB
     - 41.8 dB
   * - 7
     - 49.7 dB
     - 51.2 dB
   * - 8
     - 49.7 dB
     - 51.7 dB

Known limits and open points
----------------------------

* The criterion uses second-order statistics only. A pure delay mismatch
  between I and Q cannot be seen when I and Q are independent with equal
  spectra, because the second-order statistics of such a signal do not change.
* A one-sided signal trains the image response at the frequencies that it
  occupies and leaves the other side of DC free, whichever taps are trained,
  because ``E[z(n) z(n-k)]`` of such a signal does not depend on the image
  response on the empty side. With a 1 ns Q delay, a signal above DC (or below)
  is trained to 52 dB or more on its own side, and the empty side is left at
  about 25 dB, 6 dB below the untrained 31.5 dB, because the QI taps that cancel
  the delay on one side double it on the other. Training the QQ taps from the
  imaginary part as well cannot change this. The same delta on both sides of the
  centre keeps the QQ taps symmetric, and a symmetric filter cannot form a delay.
  Opposite deltas need a sign that depends on the side of DC, and on a two-sided
  signal with equal spectra the antisymmetric direction is invisible, so nothing
  holds the taps in it. In the model, an antisymmetric QQ term weighted by the
  signal's own correlation, so that its sign follows the side of DC, left the
  empty side at 29 to 33 dB and cost 2 to 4 dB on the trained side. The update
  therefore stays as described under LMS rule (design review case S2). A delay
  must be removed with information that the blind criterion lacks, for example a
  calibration with known content on both sides of DC, or a delay trim set by
  firmware.
* With a strong narrowband signal the per-sample update ripples at twice the
  signal frequency, and the taps follow that ripple in directions that the
  signal cannot observe. Its mean is zero, and with the remainders the taps do
  not drift, so a balanced tone at -6 dBFS and step shift 14 moves no tap by
  more than 9 LSB.
* The image rejection after training is limited by gradient noise and varies
  by up to 15 dB with the noise record. Except for the worst of 100 records,
  the figures above are for one record each.
* Lags ``L`` to ``TAPS-1`` are accumulated for the baseband but not used by the
  update.
