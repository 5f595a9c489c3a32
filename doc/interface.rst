Interface
=========

Warkworth-RXDFE receives two antennas' converter lanes on its west edge, sends
decimated and corrected samples to the baseband on its east edge, and passes a
128-bit transmit bus from its north edge to its south edge. The baseband
configures the block through a 16-bit packet link on the east edge, and read
responses share the 32-bit output with the samples.

All cycle numbers below count rising edges of ``core_clk`` unless a port of
another domain is named. A word is transferred in a cycle in which both valid
and ready are high at the rising edge that ends the cycle.

Ports
-----

The block has five clock domains. Every functional clock passes through a test
clock multiplexer that selects ``scan_clk`` while ``test_mode`` is high, and
every reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 18 40

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - west, mid-height
     - Core clock, 90 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west, mid-height
     - Core reset, active low
   * - ``lane0_clk``
     - in
     - 1
     -
     - west, north half
     - Clock forwarded with lane 0, 90 MHz, both edges used, placed in the middle of ``lane0_data``
   * - ``lane0_rst_n``
     - in
     - 1
     - async
     - west, north half
     - Lane 0 reset, active low
   * - ``lane0_data``
     - in
     - 24
     - ``lane0_clk``, both edges
     - west, north half
     - Antenna 0 sample, I in [23:12] and Q in [11:0], two's complement. The sample at the rising edge is the earlier one.
   * - ``atten0_code``
     - out
     - 5
     - ``core_clk``
     - west, beside lane 0
     - Attenuator code of antenna 0, driven from a flop
   * - ``lane1_clk``, ``lane1_rst_n``, ``lane1_data``
     - in
     - 1, 1, 24
     - as lane 0
     - west, south half
     - Lane 1 (antenna 1), as lane 0
   * - ``atten1_code``
     - out
     - 5
     - ``core_clk``
     - west, beside lane 1
     - Attenuator code of antenna 1
   * - ``tx_clk``
     - in
     - 1
     -
     - north, middle third
     - Transmit clock, 100 MHz
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - north, middle third
     - Transmit reset, active low
   * - ``tx_in_data``
     - in
     - 128
     - ``tx_clk``
     - north, middle third
     - Transmit bus in, bit 0 westmost
   * - ``tx_in_valid``
     - in
     - 1
     - ``tx_clk``
     - north, middle third
     - Transmit word valid
   * - ``tx_out_data``
     - out
     - 128
     - ``tx_clk``
     - south, same x as north
     - Transmit bus out, bit 0 westmost
   * - ``tx_out_valid``
     - out
     - 1
     - ``tx_clk``
     - south, same x as north
     - Transmit word valid
   * - ``cfg_data``
     - in
     - 16
     - ``core_clk``
     - east, mid-height
     - Configuration packet word
   * - ``cfg_valid``
     - in
     - 1
     - ``core_clk``
     - east, mid-height
     - ``cfg_data`` holds a word
   * - ``cfg_ready``
     - out
     - 1
     - ``core_clk``
     - east, mid-height
     - The block can take a word in this cycle, driven from a flop
   * - ``out_data``
     - out
     - 32
     - ``core_clk``
     - east, mid-height
     - Sample (I in [31:16], Q in [15:0]) or response word
   * - ``out_tag``
     - out
     - 2
     - ``core_clk``
     - east, mid-height
     - Kind of ``out_data`` (see `Output`_)
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - east, mid-height
     - ``out_data`` and ``out_tag`` hold a word
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - east, mid-height
     - The baseband takes the word in this cycle
   * - ``scan_clk``
     - in
     - 1
     -
     - south, west third
     - Scan shift clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - south, west third
     - Selects ``scan_clk`` for every domain and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south, west third
     - Scan shift enable, also opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - south, west third
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - south, west third
     - Scan chain outputs, tied low in the RTL and connected when the chains are stitched

The external delays are 5.0 ns on the ``cfg_*`` and ``out_*`` ports against
``core_clk``, 5.0 ns on the ``tx_*`` ports against ``tx_clk`` and 4.4 ns on the
attenuator codes against ``core_clk``. Lane data is valid from 1.8 ns before
to 1.8 ns after each lane clock edge at the pins.

Configuration packets
---------------------

A packet is a header word followed by its payload words. The header holds the
opcode in [15:12] and an address in [11:0]. You can leave ``cfg_valid`` low for
any number of cycles between words, within a packet as well as between
packets, and you can hold a word on ``cfg_data`` with ``cfg_valid`` high for as
long as ``cfg_ready`` is low. The block carries out one packet at a time in
the order received.

.. list-table::
   :header-rows: 1
   :widths: 8 22 30 40

   * - Opcode
     - Packet
     - Payload words
     - Response
   * - 1
     - Register write
     - 1 (value)
     - none
   * - 2
     - Register read
     - 0
     - {header, value[15:0]}
   * - 3
     - Tap write
     - 2 (bits [31:16] first, then bits [15:0])
     - none
   * - 4
     - Tap read
     - 0
     - the 32-bit tap word
   * - 5
     - Accumulator read (unload)
     - 0
     - the 32-bit accumulator entry
   * - 0, 6 to 15
     - Ignored
     - 0
     - none

A header with an ignored opcode is consumed alone, and the next word is taken
as a header. The address of a register packet is the full 12 bits. Tap and
accumulator packets use the address fields below, and the higher address bits
are ignored.

.. list-table::
   :header-rows: 1

   * - Packet
     - Antenna
     - State
     - Word or entry
   * - Tap write, tap read
     - [8]
     - [7:3]
     - word [2:0]
   * - Accumulator read
     - [9]
     - [8:4]
     - entry [3:0]

Each antenna has a tap macro that holds one set of taps per attenuator state.
Taps are signed 16-bit values with 14 fraction bits, two per word. Tap ``t``
(0 to 2·TAPS-1) is held in word ``t/2``, in bits [15:0] when ``t`` is even and
in bits [31:16] when ``t`` is odd. Taps below TAPS are the QQ taps (tap ``t``
is QQ tap ``t``), and the rest are the QI taps (tap ``t`` is QI tap
``t - TAPS``). Words TAPS to 7 are stored but not used by the corrector.

Each antenna has two accumulator banks, of which the baseband unloads the
inactive one. Entry ``e`` of a state is a 32-bit signed sum. Entries below
TAPS hold the real part of the correlation at lag ``e``, and entries TAPS to
2·TAPS-1 hold the imaginary part at lag ``e - TAPS``. An unload of a state
that the inactive bank has not received since that bank last became active
returns 0.

Registers
---------

Registers are 16 bits wide. Unused bits read as 0, reads of unmapped
addresses return 0, and writes to read-only or unmapped addresses are ignored.
Every register in the table returns to its reset value on a core reset. The
access column uses RO for read only, RW for read and write, RW1C for sticky
bits that a written 1 clears, WC for a count that any write clears and WO for
write only. Live fields follow the logic that they report.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 40 20

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ID
     - RO
     - [15:0] 0x5244
     - 0x5244
   * - 0x001
     - STATUS
     - RW1C
     - [0] lane 0 up, [1] lane 1 up (both live, read only), [2] lane 0 down seen, [3] lane 1 down seen, [4] samples dropped (sticky)
     - 0 for [4:2]
   * - 0x002
     - DROP_COUNT
     - WC
     - [15:0] samples dropped, saturating at 0xffff
     - 0
   * - 0x003
     - CAPABILITY
     - RO
     - [3:0] TAPS, the taps of each IQ branch in this build (4 to 8). Tap words 0 to TAPS - 1 of a state hold its taps.
     - TAPS
   * - 0x010
     - LANE0_CTRL
     - RW
     - [0] start_edge, the core edge that samples the write pointer (0 rising, 1 falling)
     - 0
   * - 0x011
     - LANE0_STATUS
     - RO
     - [0] lane toggle sampled at the core rising edge, [1] lane toggle sampled at the core falling edge, [2] up, [3] near_rise (delayed toggle pair), [4] toggling (both delayed samples changed in the last cycle); see the lane buffer chapter
     - live
   * - 0x018
     - LANE1_CTRL
     - RW
     - as LANE0_CTRL
     - 0
   * - 0x019
     - LANE1_STATUS
     - RO
     - as LANE0_STATUS
     - live
   * - 0x020
     - GC_CTRL
     - RW
     - [0] automatic control of antenna 0, [1] automatic control of antenna 1, [2] raw detector enable, [3] decimated detector enable
     - 0x0000
   * - 0x021
     - GC_BLOCK_THRESHOLD
     - RW
     - [10:0] blocker threshold on the raw magnitude
     - 0x07ff
   * - 0x022
     - GC_ATTACK_STEP
     - RW
     - [4:0] code step of an attack
     - 0x0006
   * - 0x023
     - GC_HIGH_THRESHOLD
     - RW
     - [15:0] high threshold of the decimated detector. Set GC_HIGH_THRESHOLD at or above GC_LOW_THRESHOLD; otherwise the decimated steps are not defined.
     - 0xffff
   * - 0x024
     - GC_LOW_THRESHOLD
     - RW
     - [15:0]
     - 0x0000
   * - 0x025
     - GC_HOLD
     - RW
     - [15:0] hold time in core cycles
     - 0x0040
   * - 0x026
     - GC_CODE_LIMITS
     - RW
     - [4:0] minimum code, [12:8] maximum code
     - 0x1f00
   * - 0x027
     - GC_STEP_LATENCY0
     - RW
     - [8:0] step latency of antenna 0 in raw samples
     - 0x0010
   * - 0x028
     - GC_MANUAL_CODE0
     - RW
     - [4:0] code of antenna 0 while GC_CTRL[0] is 0
     - 0x0000
   * - 0x029
     - GC_MANUAL_CODE1
     - RW
     - [4:0] code of antenna 1 while GC_CTRL[1] is 0
     - 0x0000
   * - 0x02a
     - ATTEN_CODE0
     - RO
     - [4:0] current code of antenna 0
     - live
   * - 0x02b
     - ATTEN_CODE1
     - RO
     - [4:0] current code of antenna 1
     - live
   * - 0x02c
     - GC_STEP_LATENCY1
     - RW
     - [8:0] step latency of antenna 1 in raw samples
     - 0x0010
   * - 0x030
     - DC_CTRL
     - RW
     - [3:0] loop shift (0 acts as 1), [4] enable
     - 0x001c
   * - 0x031 to 0x034
     - DC_I0, DC_Q0, DC_I1, DC_Q1
     - RO
     - [15:0] rounded DC estimate, signed 12-bit, sign-extended
     - live
   * - 0x040 to 0x05f
     - COMP_GAIN[0] to COMP_GAIN[31]
     - RW
     - [15:0] compensation gain of state ``s`` = address - 0x040, unsigned with 10 fraction bits
     - round(1024·10^(s/20)), see below
   * - 0x060
     - LMS_CTRL
     - RW
     - [0] train antenna 0, [1] train antenna 1, [7:4] step shift
     - 0x00a0
   * - 0x061
     - BANK_SWAP
     - WO
     - A write of any value swaps the accumulator banks of both antennas. Reads return 0.
     -
   * - 0x062
     - BANK_STATUS
     - RO
     - [0] active bank of antenna 0, [1] active bank of antenna 1
     - 0
   * - 0x063
     - DISCARD_COUNT0
     - RO
     - [15:0] training blocks of antenna 0 discarded because they spanned a state change, saturating
     - 0
   * - 0x064
     - DISCARD_COUNT1
     - RO
     - as DISCARD_COUNT0, antenna 1
     - 0

The COMP_GAIN reset values, in state order, are 1024, 1149, 1289, 1446, 1623,
1821, 2043, 2292, 2572, 2886, 3238, 3633, 4077, 4574, 5132, 5758, 6461, 7249,
8134, 9126, 10240, 11489, 12891, 14464, 16229, 18210, 20431, 22925, 25722,
28860, 32382 and 36333. The table is shared by both antennas.

A write to STATUS clears each sticky bit ([4:2]) whose bit in the value is 1.
Bits [1:0] of the value are ignored. The events that set the sticky bits are a
lane going down (including a lane reset) and a sample dropped by the output
queue.

Register writes and reads
~~~~~~~~~~~~~~~~~~~~~~~~~

When the value word of a register write is transferred in cycle ``n``, the
register holds the new value from cycle ``n + 2``. A register read in the
next packet always returns the new value.

The live fields (lane status, codes, DC estimates, bank status and discard
counts) are sampled in the cycle in which the read takes its response entry.

A register read takes two cycles inside the block. In the cycle in which the
read takes its response entry, the register file decodes the address and
registers the value, with the COMP_GAIN table and the other registers held
apart. In the next cycle the link merges the two and registers the response.
The read was split because the path from the header register through the
address decode and the read select to the response register was the worst
setup path of the last layout (-2.373 ns at ss). It moved the response of a
register read from cycle ``n + 2`` to ``n + 3`` (see `Configuration ready`_).

Responses
---------

A tap read or an accumulator read returns the 32-bit macro word. A register
read returns the header word as received in [31:16] and the register value in
[15:0] (for example 0x20005244 for a read of ID). Every response is one word
with ``out_tag`` 2. Responses leave the block in the order of their packets,
because the link carries out one packet at a time.

Output
------

.. list-table::
   :header-rows: 1

   * - ``out_tag``
     - ``out_data``
   * - 0
     - Sample of antenna 0, I in [31:16] and Q in [15:0], signed 16-bit
   * - 1
     - Sample of antenna 1, same format
   * - 2
     - Response
   * - 3
     - never sent

The sample path delivers one sample of each antenna every four core cycles
(22.5 MS/s per antenna), and both antennas' samples can arrive in the same
cycle. Responses use the free cycles. The port follows the usual valid and
ready rules. While ``out_valid`` is high and ``out_ready`` is low, ``out_data``
and ``out_tag`` hold their value. A word that arrives at an empty queue in
cycle ``n`` is presented from cycle ``n + 1``.

The filters' delay lines are not reset, so the first 32 samples of each
antenna after a core reset carry what the delay lines held before it. Their
values are not defined, and you must discard them.

Output queue
~~~~~~~~~~~~

The output queue holds 16 words in arrival order. Twelve entries are for
samples and four for responses, and neither kind uses the other's entries.

- When two samples and a response arrive in the same cycle, they are queued in
  the order antenna 0, antenna 1, response.
- A sample that finds the twelve sample entries full is dropped. Every dropped
  sample adds 1 to DROP_COUNT and sets STATUS[4]. When both antennas' samples
  arrive together and one entry is free, the antenna 0 sample is kept.
- An entry freed by a transfer on the output counts as free from the next
  cycle.
- A read packet waits, with ``cfg_ready`` low, until a response entry is free.
  The entry is reserved for it, so a response is never dropped.
- Samples never hold ``cfg_ready`` low. You can therefore configure the block
  with ``out_ready`` held low from reset, and a read still gets its response
  once you take words from the output.

Configuration ready
-------------------

``cfg_ready`` is low in these cases, and high otherwise:

- while ``core_rst_n`` is asserted, and in the first cycle after the core
  reset is released inside the block,
- from the cycle after the header of a read is transferred until the read has
  a free response entry (at least one cycle for every read). A read whose
  header is transferred in cycle ``n + 2`` of a register read, the first cycle
  it can be, waits one more cycle, because the earlier response is pushed into
  the queue in that cycle and does not yet count against the free entries,
- while a tap write, tap read or accumulator read waits for its macro port or
  its read data,
- while a bank swap completes.

The table gives the cycles for a packet whose last word is transferred in
cycle ``n`` and that meets no wait.

.. list-table::
   :header-rows: 1

   * - Packet
     - ``cfg_ready`` low
     - Response pushed into the queue
   * - Register write (not BANK_SWAP)
     - never
     - none
   * - Register read
     - cycle ``n + 1``
     - cycle ``n + 3``
   * - Tap write
     - from ``n + 1`` until the cycle in which the port grants the write (``g``)
     - none
   * - Tap read, accumulator read
     - from ``n + 1`` until the read data returns, ``cfg_ready`` high again in the cycle after
     - the cycle after the read data returns
   * - BANK_SWAP write
     - from ``n + 1`` until the old bank's last flush has been written (at least two cycles)
     - none

A macro access waits while the corrector uses the port of the macro. Only
one antenna's macros are accessed at a time.

Transmit pass-through
---------------------

The transmit bus passes two register stages on ``tx_clk``. ``tx_out_valid``
is ``tx_in_valid`` delayed by two ``tx_clk`` cycles, and ``tx_out_data``
carries the word transferred with it. Each stage loads its data only when its
input is valid, so ``tx_out_data`` holds the last valid word while
``tx_out_valid`` is low.

Resets
------

A reset of one domain resets only that domain. The other domains continue,
and the block stays consistent because it never takes a transfer on a port
whose logic is in reset.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - Core (``core_rst_n``)
     - Every core register returns to its reset value and the output queue is emptied, so samples and responses not yet taken are lost. ``cfg_ready`` and ``out_valid`` are low during the reset, and ``cfg_ready`` also in the first cycle after it. The attenuator pins go to code 0. The tap macros are rewritten with the default taps of every state in the first 256 cycles after the reset, and tap accesses wait until then. The accumulator macros keep their contents. The lanes and the pass-through continue, and each lane buffer restarts with ``start_edge`` 0 until you write back the stored setting (lane buffer chapter, Resets and a stopped lane clock).
   * - Lane 0 or lane 1 (``laneN_rst_n``)
     - The lane's capture flops and the write side of its buffer are reset. The core sees the lane as down: the antenna's raw samples are replaced by zeros, STATUS and LANEN_STATUS show the lane down, and the sticky down bit is set. When the lane returns, the buffer restarts at its start fill level of four words. The core, the other lane and the pass-through continue.
   * - Transmit (``tx_rst_n``)
     - ``tx_out_valid`` is low during the reset and until a valid word has passed both stages after it. The stages' data flops are not reset. The core and the lanes continue.

Core reset and the packet link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset, the first word transferred is taken as a header. A packet
that a core reset cuts is not completed, and its later words would be read as
headers, so you must abandon the cut packet and send it again in full. It is
the baseband's duty to notice the cut, which it learns from the chip's reset
control. The same applies to a read whose response has not been taken from
the output. A tap write whose last word was transferred before the reset may
already have been written to the macro, so send it again.

Colliding requests
------------------

The table lists every case in which two requests can meet on one address or
resource, and its outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Samples and a response arrive at the output queue in the same cycle
     - They are queued in the order antenna 0, antenna 1, response.
   * - Samples fill the output queue while reads are pending
     - Samples are dropped and counted. Responses use their own four entries, and a read waits only for a response entry.
   * - Packets and output back-pressure while the core is in reset
     - No word is transferred on either port during the reset or in the first cycle after it. ``out_ready`` has no effect while ``out_valid`` is low.
   * - First word after a core reset
     - It is a header.
   * - Core reset in the middle of a packet
     - The packet is abandoned (see `Core reset and the packet link`_).
   * - Sticky event in the cycle of a write that clears the bit
     - The bit stays set.
   * - Dropped sample in the cycle of a DROP_COUNT write
     - The count restarts at the number of samples dropped in that cycle.
   * - Register read after a write to the same register
     - The read returns the new value.
   * - Tap swap against configuration access to the taps
     - The tap macro's port serves, in this order, the write-back of the old state's trained taps, the prefetch and the configuration access. A configuration write or read of a state held in the working or standby tap set also writes or reads that set, so a read returns, and a write changes, the taps that the corrector uses. A write to the working set takes effect for the sample captured in the grant cycle. See the IQ correction chapter for the detail.
   * - Training flush against unload
     - A flush writes the bank that was active when its block of samples began, and an unload reads the inactive bank. A block that began before a swap is flushed into the old bank, which the swap packet waits for. Which bank takes the block under way when the BANK_SWAP value word is transferred is free. Every block goes whole to one bank. See the IQ correction chapter for the detail.
   * - Bank swap against unload reads
     - A swap applies to the blocks that begin after it, and the swap packet completes, with the old bank's last flush written, before the next packet is taken. An unload after the swap packet therefore reads the complete old bank. See the IQ correction chapter for the detail.
   * - Tap write followed by a read of the same word
     - The read returns the written word.
   * - Accesses to the two antennas
     - The link serves one access at a time, in packet order.
