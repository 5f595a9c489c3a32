Gain control
============

Each antenna has its own gain control (``rxdfe_gain_control``). It drives the 5-bit attenuator code at the west-edge pins and tags every raw sample at stage A with the attenuator state that applied to it at the converter, so that compensation changes gain on exactly the sample where a step arrives. Two detectors step the code. The raw detector watches stage A for blockers and raises the attenuation within four cycles. The decimated detector (``rxdfe_power_detector``) averages the power at the HB3 output and moves the code by one in either direction. A step queue (``rxdfe_step_queue``) holds the pending steps until they reach the samples.

The code register holds the code last issued and is read back in ATTEN_CODE0 and ATTEN_CODE1. The pin register follows it one cycle later and drives ``atten0_code`` or ``atten1_code`` directly. Both reset to 0, the lowest attenuation.

Registers
---------

Both antennas share the settings except the auto bit, the manual code and the step latency. GC_STEP_LATENCYa below stands for GC_STEP_LATENCY0 or GC_STEP_LATENCY1, the step latency of antenna a.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Register
     - Reset
     - Use in the gain control
   * - GC_CTRL [0], [1]
     - 0
     - Auto mode for antenna 0 and 1. When clear, the code follows the manual code.
   * - GC_CTRL [2]
     - 0
     - Raw detector enable (attacks)
   * - GC_CTRL [3]
     - 0
     - Decimated detector enable (steps of one)
   * - GC_BLOCK_THRESHOLD [10:0]
     - 0x7ff
     - Blocker threshold on the magnitude of raw I and Q
   * - GC_ATTACK_STEP [4:0]
     - 6
     - Code increase of an attack
   * - GC_HIGH_THRESHOLD [15:0]
     - 0xffff
     - High threshold on the mean converter-input power, in units of 256 LSB²
   * - GC_LOW_THRESHOLD [15:0]
     - 0
     - Low threshold, same units
   * - GC_HOLD [15:0]
     - 64
     - Hold time of the decimated detector, in core cycles
   * - GC_CODE_LIMITS [4:0], [12:8]
     - 0x1f00
     - Lowest and highest code of automatic steps
   * - GC_STEP_LATENCY0, GC_STEP_LATENCY1 [8:0]
     - 16
     - Raw samples from a new code at the pin register to the first sample it applies to, for antenna 0 and 1
   * - GC_MANUAL_CODE0, GC_MANUAL_CODE1 [4:0]
     - 0
     - Code in manual mode
   * - COMP_GAIN[state]
     - round(1024 x 10^(state/20))
     - Compensation gain, also used to scale the detector thresholds

Attack path
-----------

The raw detector compares the magnitude of I and Q of both samples in stage A with GC_BLOCK_THRESHOLD. A sample hits when either magnitude is equal to or greater than the threshold (the magnitude of -2048 is 2048). Samples count only while the lane is up (``raw_valid``). In auto mode with the raw detector enabled, a hit raises the code by GC_ATTACK_STEP at once. Whatever step came before does not delay it, and the 32-cycle guard of the decimated detector does not apply.

The path has four register stages after stage A.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Content
   * - c
     - Stage A
     - Raw samples 2c (s0) and 2c+1 (s1)
   * - c+1
     - Compare
     - A hit in either sample, after blanking
   * - c+2
     - Decide
     - Attack request, gated by auto mode, enable and blanking
   * - c+3
     - Code
     - The raised code
   * - c+4
     - Pin
     - The raised code at ``atten_code``

A blocker in stage A in cycle c therefore gives the new code at the pin register in cycle c+4, which reaches the pin within the 5 core cycles allowed by Warkworth-RXDFE requirements, item 6. Each stage is a compare or a 5-bit add, so each closes well within the 11.1 ns cycle.

Attack blanking
~~~~~~~~~~~~~~~

After an attack, hits are ignored until the attack's own step has reached the raw samples. The step queue marks the entry of an attack, and blanking ends on the sample where that entry applies. If the step lands on s1, a hit on s0 of that cycle is still blanked and a hit on s1 counts. A blocker that remains above the threshold at the new state therefore raises the code again, and consecutive attacks come at the pin every floor(GC_STEP_LATENCYa / 2) + 4 cycles. At the reset latency of 16 that is 12 cycles.

When an attack cannot raise the code, because the code is already at the upper limit or the step is 0, no step is queued and blanking ends in the code stage.

Decimated detector
------------------

The detector takes the HB3 output of its antenna (``dec_i``, ``dec_q`` and ``dec_tag``), one sample in every four cycles. It sums I² + Q² over blocks of 16 samples and compares the sum with the two thresholds, each scaled by the square of the compensation gain of the samples' state. The comparison therefore measures the power at the converter input, which an attenuator step does change, while the compensated samples stay at the same level.

For a block of 16 samples with tag s:

.. code-block:: text

   S      = sum of (I*I + Q*Q) over the block        40 bits, exact
   P      = S[39:8]                                  32 bits
   g      = COMP_GAIN[s]                             unsigned, 10 fraction bits
   T_high = floor(GC_HIGH_THRESHOLD * g*g / 2^16)    32 bits
   T_low  = floor(GC_LOW_THRESHOLD * g*g / 2^16)     32 bits
   above  = P > T_high
   below  = P < T_low

With unity filter gain this amounts to comparing the mean of I² + Q² at the converter input, in raw LSB², with 256 times the threshold. A full-scale tone at the converter (amplitude 2047) has a mean power of 4.19 x 10^6 LSB², which is a threshold of 16,368. At the reset values (high 0xffff, low 0) neither condition can become true. Set GC_HIGH_THRESHOLD at or above GC_LOW_THRESHOLD; otherwise the decimated steps are not defined.

The average restarts when the tag changes, so a block never mixes states. The three multiplications share one 18 x 18 multiplier with a register at its inputs and at its output. In each sample's four cycles it forms I², Q² and one of the five products that scale the thresholds (g², then each threshold times the lower and the upper 16 bits of g²). The scaled thresholds of a new state are therefore ready 5 samples after the restart, well before the block ends. A write to a threshold or to the gain table takes effect within 10 samples.

The operand registers of the multiplier load in every cycle, and the products formed outside a sample's three multiplications are not read. This is for setup at ss. On the placed database the multiplier had up to 9.55 ns of logic (slack -0.082 ns), from an operand register with a load enable, whose clock-to-output delay is about 0.4 ns longer than that of a plain flop. The upper two bits of both operands are always equal (the sign of the sample, or zero for the scaling products), so they are held once. Synthesis would otherwise merge the two copies, which the sign-off's register match cannot pair. No cycle count above changes. A synthesis of ``rxdfe_power_detector`` alone with the flow's settings, timed at ss without wires, gives the multiplier 7.05 ns of logic against 7.42 ns before. A split of the multiplication over two cycles would delay I² and Q² by a cycle, and with them the end of every block.

The product register holds the product in carry-save form: the multiplier recodes the second operand into nine radix-4 Booth digits, and five levels of full adders reduce the nine rows and the row of the negative rows' missing ones to a sum and a carry row, both sign-extended to 40 bits. No carry propagates in the multiplier's cycle. The stages that read the product add the two rows: the window's sum adds them to itself through one level of full adders and one 40-bit adder, the threshold jobs add them (and the held partial product) in the same way at 32 bits. The two rows sum to the product modulo 2^40, and every value kept is exact: a square is at most 2^34, and the threshold jobs keep 32 bits. No cycle count changes. With the whole multiply and its adder in one cycle, the product register missed the cycle by up to 0.48 ns at ss on the placed database of release 1.2's netlist, with ideal clocks.

The gain g is not selected in the detector. The detector sends the tag of its block (``gain_tag``) to the configuration block, which registers COMP_GAIN of that tag in every cycle and returns it on ``gain``. The register sits where the detector held its own copy of the gain before, so no cycle count above changes. The selection was moved next to the table because the 512-bit table bus to the chains caused the routing shorts of the last layout (see Gain compensation in the Warkworth-RXDFE specification).

Decimated steps
~~~~~~~~~~~~~~~

Each valid block sets the detector level to above, below or neither. A new level restarts the hold time. The code rises by one when all of the following hold, and falls by one under the same rules with below instead of above:

- auto mode and the decimated detector are enabled
- the level is above and has stayed so for GC_HOLD cycles
- at least 32 cycles have passed since any code change
- the code is below the upper limit (above the lower limit for a fall)

When the code register changes at the end of cycle t, a decimated step can change it at the end of cycle t+32 at the earliest.

After any code change the level is cleared and blocks are ignored until the change has reached the detector. If the code register last changed at the end of cycle t, the detector waits for a sample that reaches it in cycle t+2 or later with a ``dec_tag`` equal to the code register, that is the code issued last. When the code returns to an earlier value A (A, B, A, for example a decimated step down and an attack back to the upper limit two cycles later), a sample of A taken before both changes therefore ends the wait. The detector restarts the average on the sample that ends the wait, and the first complete block of 16 samples after it sets the level again and starts the hold time. Blocks that begin before that sample are never used. The wait matters after an attack. The step reaches the detector only after the step latency and about 40 cycles of filter delay, and an older average of a quiet signal would otherwise lower the attenuation while the blocker is still present.

If the first sample of the new state is at the detector input in cycle v and its block shows the same condition, the code register changes at the end of cycle v + 66 + GC_HOLD at the earliest. An attack in the same cycle as a decimated step takes precedence, and the decimated step is dropped.

Code limits and manual mode
---------------------------

Automatic steps keep the code within GC_CODE_LIMITS. An attack raises the code to at most the upper limit. A decimated step never moves the code away from the limits. An automatic step never moves the code against its own direction, so an attack leaves a code above the upper limit (left over from manual mode) as it is.

When GC_CTRL.auto of an antenna is clear, the code register follows GC_MANUAL_CODE of that antenna in every cycle, and neither detector changes the code. The limits do not apply in manual mode. A new manual value is at the pin two cycles after the register changes and goes through the step queue like any other change. The decimated detector keeps measuring, so when you set auto mode again the code starts from the manual value and the wait for the last change applies as usual.

Step queue and step latency
---------------------------

A code change of antenna a at its pin register in cycle P, the first cycle in which ``atten_code`` shows the new code, applies to raw sample 2P + GC_STEP_LATENCYa of that antenna, counted at its stage A. With an even latency the step lands on s0 of cycle P + GC_STEP_LATENCYa / 2, and with an odd latency on s1 of cycle P + (GC_STEP_LATENCYa - 1) / 2. You must set each GC_STEP_LATENCYa to the number of raw samples between the antenna's attenuator pin and its stage A, that is the converter's pipeline plus the buffer latency of its lane given in the lane buffer chapter. The two lanes can start with different N, so the two values can differ even when both converters have the same pipeline.

The step queue outputs ``tag0`` and ``tag1``, the states that apply to s0 and s1 of stage A in the current cycle. They are registered and travel with the samples through DC removal to compensation. The chain also sends them to the configuration block, which registers the compensation gain of each tag while the samples pass DC removal.

Compensation (``rxdfe_gain_comp``) takes three cycles. The first registers the samples and their gains beside the multiplier. The second forms each product with radix-4 Booth digits of the sample and keeps it as a sum and a carry row from 2^9 up, with the carry out of the lower nine bits. The third adds the rows, rounds at 2^10 (half up) and saturates to 18 bits. The result equals ``sat18((x * gain + 512) >>> 10)`` for every sample and gain. The tags move with the samples, so compensation still changes on exactly the sample that the step reaches. The configuration block selects each gain with a tree of 4:1 steps on the tag bits, which takes less logic than an indexed selection.

Each antenna has its own queue of 8 entries, each with a countdown in cycles, the odd-sample bit, the code and the attack mark. Every change at the pin register is entered with the antenna's latency in force at that time. Entries are applied in the order they were made, so write GC_STEP_LATENCYa only while no step of antenna a is pending.

Queue full
~~~~~~~~~~

A change that arrives while 8 steps are pending replaces the newest entry. The state of that entry never reaches the samples, and the tags go from the state before it straight to the new code, on the new change's sample. In auto mode the queue cannot fill. A decimated step needs a complete block of 16 samples (64 cycles) after the last code change, and an attack waits until the previous attack has reached stage A, so fewer than 8 steps are pending within the longest latency of 511 raw samples. In manual mode you must not write more than 8 new codes of one antenna within GC_STEP_LATENCYa / 2 cycles.

Reset
-----

The core reset asserts asynchronously. It sets the code register, the pin register and both tags to 0, empties the step queue and clears blanking, the detector level, the hold time, the guard and the running average. The attenuator pins go to code 0 at once, and steps that were pending are lost. After the reset the detector takes its first level from the first complete block of 16 samples.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Port
     - Width
     - Function
   * - ``raw_valid``, ``raw_i0``, ``raw_q0``, ``raw_i1``, ``raw_q1``
     - 1, 12
     - Stage A, s0 and s1
   * - ``tag0``, ``tag1``
     - 5
     - States of stage A's s0 and s1 in the current cycle
   * - ``dec_valid``, ``dec_i``, ``dec_q``, ``dec_tag``
     - 1, 18, 5
     - HB3 output, one sample in four cycles
   * - ``auto_enable``, ``raw_enable``, ``dec_enable``
     - 1
     - GC_CTRL bits of this antenna
   * - ``block_threshold``, ``attack_step``, ``high_threshold``, ``low_threshold``, ``hold_cycles``, ``code_min``, ``code_max``, ``step_latency``, ``manual_code``
     - as registers
     - Settings, with this antenna's GC_STEP_LATENCYa and manual code
   * - ``gain_tag``
     - 5
     - Output, tag of the detector's block, for the gain lookup in the configuration block
   * - ``gain``
     - 16
     - COMP_GAIN[``gain_tag``], registered in the configuration block
   * - ``atten_code``
     - 5
     - Pin register
   * - ``code``
     - 5
     - Code register, for ATTEN_CODE readback
