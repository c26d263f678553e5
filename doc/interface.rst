Meldorf-IWF interface
=====================

Meldorf-IWF receives eCPRI IQ data messages on two Ethernet receive ports and plays their samples out on two CPRI lanes at the antenna-carrier's air time. This document gives what is seen at the ports and in the registers, fully enough to verify the block from. The parameter ``NUM_CONTEXTS`` (written N below) sets the number of antenna-carrier contexts.

Ports
-----

Every input is registered next to its pin and every output comes straight from a register, except the clocks, resets and ``scan_mode``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1105.92 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tu_frame_sync``
     - in
     - 1
     - ``core_clk``
     - radio frame sync from the timing unit, high for at least one cycle
   * - ``pll_freq_word``
     - out
     - 32
     - ``core_clk``
     - frequency word for the CPRI PLL
   * - ``pll_freq_update``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse when ``pll_freq_word`` changes
   * - ``eth_rx_clk0``, ``eth_rx_clk1``
     - in
     - 1
     -
     - receive MAC clocks, 390.625 MHz
   * - ``rst_eth0_n``, ``rst_eth1_n``
     - in
     - 1
     - async
     - receive port resets, active low
   * - ``ethP_rx_data``
     - in
     - 64
     - ``eth_rx_clkP``
     - frame bytes, first byte in bits 63:56
   * - ``ethP_rx_valid``
     - in
     - 1
     - ``eth_rx_clkP``
     - word valid
   * - ``ethP_rx_sop``, ``ethP_rx_eop``
     - in
     - 1
     - ``eth_rx_clkP``
     - first and last word of a frame, valid with ``ethP_rx_valid``
   * - ``ethP_rx_empty``
     - in
     - 3
     - ``eth_rx_clkP``
     - unused bytes at the low end of the last word, valid with ``ethP_rx_eop``
   * - ``ethP_rx_err``
     - in
     - 1
     - ``eth_rx_clkP``
     - frame error (FCS or MAC), valid with ``ethP_rx_eop``
   * - ``cpri_clk_10``
     - in
     - 1
     -
     - option-10 lane clock from the PLL, 368.64 MHz
   * - ``cpri_clk_7``
     - in
     - 1
     -
     - option-7 lane clock from the PLL, 122.88 MHz
   * - ``rst_lane0_n``, ``rst_lane1_n``
     - in
     - 1
     - async
     - lane resets, active low
   * - ``cpriL_tx_data``
     - out
     - 64
     - lane L clock
     - lane word, first byte in bits 63:56
   * - ``cpriL_tx_ctrl``
     - out
     - 8
     - lane L clock
     - control character marks, bit 7 for bits 63:56
   * - ``cpriL_tx_bf_start``
     - out
     - 1
     - lane L clock
     - high on the first word of each basic frame
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``csr_req``, ``csr_we``
     - in
     - 1
     - ``cfg_clk``
     - request and write select
   * - ``csr_addr``
     - in
     - 12
     - ``cfg_clk``
     - byte address
   * - ``csr_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``cfg_clk``
     - acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid with ``csr_ack``
   * - ``csr_err``
     - out
     - 1
     - ``cfg_clk``
     - error, valid with ``csr_ack``
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode, 0 in operation
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable, 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - per chain
     - scan chain ends

The lane clock of lane L is ``cpri_clk_10`` at option 10 and ``cpri_clk_7`` at option 7, switched inside the block. Both lanes always run the same option.

Resets
------

Each reset is asserted asynchronously and released synchronously inside the block. Each must be held low for at least 100 ns, which covers three cycles of the slowest clock that it must reach. The resets can be asserted in any order and overlap in any way.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What the other domains see
   * - ``rst_core_n``
     - every register, context, counter, the pool state, the frame timer and the servo
     - both receive ports drop frames until the reset has ended and then wait for the next start of frame; both lanes send idle words and restart at a basic frame; a register request is answered with ``csr_err``
   * - ``rst_ethP_n``
     - port P's parser and the write side of its ingress FIFO
     - a message of port P that is in progress in the core is ended as a bad frame and counted in ``RX_BAD``; the other port is unaffected
   * - ``rst_laneL_n``
     - lane L's output stage, the read side of its egress FIFO and its clock mux
     - the lane outputs are idle words (all zero) from the moment the reset is asserted, and the word during which it is asserted is undefined, so the PCS lane must be reset with it; lane L's clock stops after one edge; lane L restarts at the next basic frame after the reset ends, with the same latency as before; the other lane and the core are unaffected
   * - ``rst_cfg_n``
     - the register port's request side
     - a request in progress in the core completes there, and its answer is discarded; ``csr_ack`` is low from the first ``cfg_clk`` edge after ``rst_cfg_n`` falls

No port accepts a transfer while the logic behind it is in reset. The inside of the block leaves reset two to three cycles of each clock after its reset port rises. A request whose ``csr_req`` is high in the first ``cfg_clk`` cycle after ``rst_cfg_n`` is released is served, because it is held until ``csr_ack``. A frame whose first word comes in the first three ``eth_rx_clkP`` cycles after its port's reset ends, or in the first four after ``rst_core_n`` ends, is either received whole or ignored whole; a frame that starts later is received. A register request in the first six ``cfg_clk`` cycles after ``rst_core_n`` ends may still be answered with ``csr_err``.

Ethernet receive
----------------

The MAC delivers a frame as consecutive valid words from the word with ``sop`` to the word with ``eop``, with the FCS removed. Words with ``valid`` low may appear inside a frame. Between ``eop`` and the next ``sop`` there are at least two cycles with ``valid`` low. The block never stalls the MAC.

A frame is accepted as eCPRI when its EtherType is 0xAEFE, either at bytes 12 and 13 or, behind one VLAN tag (0x8100 at bytes 12 and 13), at bytes 16 and 17. The eCPRI common header follows it. Its revision (the upper four bits of its first byte) must be 1, its concatenation bit 0, and its message type 0 (IQ data) or 5 (one-way delay measurement).

.. list-table::
   :header-rows: 1

   * - eCPRI field
     - Bytes after the common header
     - Use
   * - PC_ID (eAxC ID)
     - 0 and 1 (type 0)
     - selects the context
   * - SEQ_ID
     - 2 and 3 (type 0)
     - 16-bit message sequence number
   * - IQ samples
     - 4 onwards (type 0)
     - 16-bit I then 16-bit Q, big-endian
   * - measurement ID, action type
     - 0, 1 (type 5)
     - action type 0 gives a delay sample
   * - timestamp
     - 2 to 11 (type 5)
     - 48-bit seconds then 32-bit nanoseconds of the sender's time
   * - compensation value
     - 12 to 19 (type 5)
     - signed, in units of 2^-16 ns

The payload size of the common header counts the bytes after it. For type 0 it must be 4 plus 16 times the context's message length (``MSG_LEN``), and for type 5 at least 20. A type 0 payload size that is not 4 plus 16 times 1 to 127 fails the header check, whatever the PC_ID. The frame must hold at least that many bytes, and any bytes beyond them are ignored. A frame that fails any of these checks is dropped and counted in ``RX_DROPPED``, also when the shortage shows only at its end. A frame with ``err`` set on its last word is counted in ``RX_BAD``, whatever it holds, and not in ``RX_DROPPED``, except an IQ message whose payload size is 4 plus 16 times 1 to 127 but does not fit its context's ``MSG_LEN``, which is counted in ``RX_DROPPED`` at its header. When several enabled contexts have the PC_ID of an IQ message, the one with the lowest number takes it. An IQ message whose PC_ID matches no enabled context is counted in ``RX_UNKNOWN`` at its header, so such a frame that also ends with ``err`` counts in both. ``RX_FRAMES`` counts every frame that ends while the port and the core are out of reset.

Each frame is stamped with the block's time (``TIME_NS``) as its first word is received.

Contexts
--------

A context is one antenna-carrier. Software gives it an eAxC ID, a lane, a region of the pool and a message length, a start sequence ID, an air time and a container in the lane's basic frame. The pool holds 2,048 words of 128 bits, which is four IQ samples.

Placement. The region of context c starts at pool word ``BASE`` and holds ``SLOTS`` message slots of ``MSG_LEN`` words each. Word addresses wrap at 2,048. The regions of two enabled contexts must not overlap. The context keeps a reference sequence ID and a reference slot, which start at ``START_SEQ`` and 0 when the context is enabled. A message with sequence ID s has the distance d = (s - reference) mod 65,536. It goes to slot (reference slot + d) mod ``SLOTS`` when d is less than ``SLOTS``, and is dropped otherwise. It is also dropped when its slot already holds a committed message, when the other port is writing that slot, or when d is 0 and the reference slot is already being played. A dropped message is counted in ``CNT_OVERRUNS`` at its end, if the end is good. A slot counts as committed from its message's good end on, and for the first 15 core cycles after that end a second message for the same slot is dropped even if the slot has already been played in that time.

Commit. A message is written into its slot as it arrives but counts only from its good end. At a good end (no ``err``, enough bytes) the slot is marked committed, ``CNT_MESSAGES`` counts it, and if s differs from the expected sequence ID ``CNT_SEQ_ERRORS`` counts it. The expected sequence ID becomes s + 1 at every good end, and starts at ``START_SEQ``. A message whose end is bad leaves its slot uncommitted and changes nothing else. A message whose slot started playing before its good end is counted in ``CNT_OVERRUNS`` and not committed; its SEQ_ID is still compared with the expected one. While both ports receive at line rate with frames of at least 60 bytes, a message's placement is decided at most 2 ``eth_rx_clkP`` cycles plus 16 core cycles after its port samples the word that holds its SEQ_ID, and its end takes effect (its commit or its drop) at most 3 ``eth_rx_clkP`` cycles plus 22 core cycles after its port samples the word with ``eop``. Each pool write that waits for its bank in that time adds up to two core cycles.

Playout. At the start of the basic frame before the air time (``AIR_TIME`` minus one basic frame), the context starts reading its reference slot into its sample buffer. Each slot is played in full, in order. When a slot's first word is read, the slot is played as IQ if it is committed, and as zero samples otherwise, counting one ``CNT_UNDERRUNS``. When its last word has been read, the slot is cleared, and the reference sequence ID and slot advance by one. From the basic frame that starts at the air time on, the context sends ``LENGTH`` samples in every basic frame at sample positions ``POSITION`` to ``POSITION + LENGTH - 1`` of its lane's IQ block. Sample n of the context's playout (counting from 0 at the air time) is sample n mod (4 x ``MSG_LEN``) of message ``START_SEQ`` + n div (4 x ``MSG_LEN``). The sample buffer reads up to three words (12 samples) ahead of playout. A message that is committed while the context's playout is still more than 12 samples before its first sample always plays, and one committed after its first sample has been played never does; in between the outcome is free. Every message whose first sample is among the first 12 samples of playout must be committed before the basic frame ahead of the air time starts. The air time must lie at least two basic frames after the enable.

Disable. Clearing ``ENABLE`` stops the context at once. Its container sends zero samples, its buffer is emptied, and a message of it that is in progress is dropped at its end without counting.

Containers of one lane must not overlap. Where they do, the context with the lower number takes the sample. A sample position that no playing context covers carries zero.

CPRI lanes
----------

Each lane sends one 64-bit word per lane clock cycle. A basic frame is 96 words at option 10 and 32 words at option 7, one every 288 core cycles at the nominal rate.

.. list-table::
   :header-rows: 1

   * - Word
     - Option 10
     - Option 7
     - Content
   * - 0
     - 0
     - 0
     - bits 63:56 0xBC, 55:48 basic frame number X, 47:40 hyperframe number, 39:28 BFN, rest 0; ``ctrl`` 0x80, ``bf_start`` 1
   * - control
     - 1 to 5
     - 1
     - zero
   * - IQ
     - 6 to 95
     - 2 to 31
     - IQ sample 2k in bits 63:32 and 2k + 1 in bits 31:0, for word 6 + k (option 10) or 2 + k (option 7)

The IQ block holds 180 samples at option 10 and 60 at option 7. X counts 0 to 255 within a hyperframe, the hyperframe number 0 to 149 within a radio frame, and BFN 0 to 4,095. A lane sends idle words (all zero, ``ctrl`` and ``bf_start`` 0) while it is not running.

The lane word timing follows the frame timer, which is trimmed to the sender's time by the servo. A basic frame therefore carries exactly 96 or 32 words however the timer is trimmed. The lane stage starts sending when four words wait in its egress FIFO, so a word leaves the block about seven lane words after it was written. Until the lane restarts, that delay stays within one lane word of its start-up value with ``CONTROL.PLL_ENABLE`` 0, and within two lane words with the frequency loop on. The first word of each basic frame therefore leaves the block at a phase to the frame timer that stays within the same bound. A lane whose FIFO runs dry sends idle words, discards the rest of that basic frame and starts again at the next basic frame that finds four words waiting.

Option switch
-------------

Writing ``CONTROL.OPTION`` starts a switch when the new value differs from the option in force. Both lanes change together:

1. Both framers finish the current basic frame and then stop.
2. Both lane clock muxes switch to the new clock. Words of that last frame that have not yet left a lane are sent on the new clock or cleared in the next step, so the last frame before a switch can end early at the lane port.
3. The sequencer waits until both new clocks run, then clears both egress FIFOs.
4. Both framers restart at the first word of the next basic frame, in the new format.

``STATUS.SWITCH_BUSY`` is 1 from the write until the restart, and ``STATUS.OPTION_ACTIVE`` changes at the restart. A write to ``CONTROL.OPTION`` during a switch is taken when the switch ends. A switch waits at step 3 while a lane is held in reset, and goes on when the reset ends. Traffic continues during a switch. Contexts keep playing from the frame timer, so samples whose positions pass while the lanes are stopped are not sent. A container that passes the IQ block of the new option takes only the samples that fit, so that context falls behind its air time until software corrects its ``LENGTH``. No lane clock pulse is shorter than half a period of ``cpri_clk_10``.

Frame timer and frame sync
--------------------------

The frame timer counts time in nanoseconds with 32 fraction bits, adding ``INC_NOMINAL`` plus the servo's trim every core cycle. ``TIME_NS`` gives its integer part, which wraps at 2^32. Lane words, basic frames (X), hyperframes and BFN follow from the same timer, so 1,152 option-10 lane words last exactly 3,125 ns of timer time.

Writing 1 to ``CONTROL.SYNC_ARM`` arms frame sync. The first core cycle with ``tu_frame_sync`` high while armed starts a new radio frame: two core cycles later a basic frame starts with X 0, hyperframe 0 and BFN ``SYNC_BFN``, and the arm is cleared. A sync pulse while not armed has no effect. A trim that arrives in the same cycle as a sync takes effect as well, and the order is free.

Delay servo and PLL
-------------------

A delay measurement message with action type 0 (Request) gives one delay sample: the arrival stamp minus the sender's time (seconds x 10^9 + nanoseconds, modulo 2^32) minus the compensation value's integer nanoseconds, rounded down. Messages with any other action type, among them Request with Follow_Up (1) and Follow_Up (5), give none. Both ports' samples feed the one servo, so the paths from the sender to the two ports must agree within ``SERVO_WINDOW``. With ``CONTROL.SERVO_ENABLE`` 1, the first sample sets the servo's reference delay and its delay estimate. A later sample that differs from the estimate by more than ``SERVO_WINDOW`` ns is rejected and counted in ``SERVO_OUTLIERS``. Every other sample is counted in ``SERVO_SAMPLES``, moves the estimate by (sample - estimate) / 2^``EST_SHIFT``, and drives a PI loop on (sample - reference delay) that trims the frame timer: trim = -(error / 2^``KP_SHIFT`` + integral), where the integral adds error / 2^``KI_SHIFT`` at each sample. The trim is limited to plus or minus 2^23 - 1 units of 2^-32 ns per core cycle. Each division by 2^k is an arithmetic shift, rounded down. The first sample is counted in ``SERVO_SAMPLES``, sets ``SERVO_DELAY`` and ``STATUS.SERVO_LOCKED``, and gives an error of 0. The trim after a sample uses the integral that includes it, and the integral saturates at the signed 32-bit range.

A lasting step in the delay larger than the window, such as a change of path in the network, would leave every later sample rejected. The servo therefore re-seeds on a run of rejected samples. With k = ``SERVO_GAINS.RESEED_SHIFT`` from 1 to 4 (5 to 7 act as 4), it counts consecutive rejected samples and adds up each one's difference from the estimate. That difference is sample - estimate modulo 2^32 taken as a signed 32-bit value, the same difference that the window test uses, and the sum is kept in 36 bits, which holds 16 of them without overflow. The sample that brings the count to 2^k re-seeds the servo. The reference delay and the estimate both become the estimate + (sum / 2^k) modulo 2^32, with the division rounded towards minus infinity (an arithmetic shift). This is the run's mean rounded down, measured the short way round from the estimate like the window test, and a run across the 2^32 wrap of the delay gets its true mean. The new reference and estimate apply from the next sample. The integral is kept and the proportional term restarts at zero, which makes the trim -integral, within its limit, as the re-seed takes effect. ``SERVO_RESEEDS`` counts the re-seed, and the count and sum clear. Each sample of the run is still rejected and counted in ``SERVO_OUTLIERS``, ``SERVO_DELAY`` keeps the last accepted sample, and ``STATUS.SERVO_LOCKED`` stays 1. A step of at most ``SERVO_WINDOW`` is accepted and followed by the PI loop as before.

The count and sum clear on an accepted sample, while ``SERVO_ENABLE`` is 0, and on the core reset. With ``RESEED_SHIFT`` 0 a rejected sample clears them as well, so the servo never re-seeds, as in release 1.1. A write to ``SERVO_GAINS`` or ``SERVO_WINDOW`` does not clear them, and a new ``RESEED_SHIFT`` applies from the next sample. A rejected sample that finds the count already at or above 2^k, as it can after ``RESEED_SHIFT`` is lowered during a run, starts a new run with a count of 1 and its own difference as the sum. Messages that give no delay sample leave the count and sum as they are.

With ``CONTROL.PLL_ENABLE`` 1, the PLL loop samples lane 0's egress FIFO fill, as the core side sees it, at every basic frame start. The first sample after each start of lane 0 becomes the loop's target, which ``PLL_GAINS.FILL_TARGET`` reads. At every later basic frame the error is fill minus target, and ``pll_freq_word`` becomes ``PLL_NOMINAL`` plus error x 2^``PLL_KP_SHIFT`` plus an integral that adds error x 2^``PLL_KI_SHIFT`` each basic frame. A larger word raises the PLL frequency. This locks the lane clocks to the frame timer, so the egress FIFOs neither fill nor run dry, and the lane latency stays within the bound given in CPRI lanes. While lane 0 is not sending, the loop holds its word and integral. With ``PLL_ENABLE`` 0 the word is ``PLL_NOMINAL``. ``pll_freq_update`` pulses for one cycle in the cycle after each change of ``pll_freq_word``.

Register port
-------------

A transfer is a four-phase handshake. The master raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable, and holds them until ``csr_ack`` rises. The block raises ``csr_ack`` with ``csr_rdata`` and ``csr_err`` and holds them until ``csr_req`` falls, and then lowers ``csr_ack``. The next request may rise in the cycle after ``csr_ack`` falls. A transfer takes about ten ``cfg_clk`` cycles.

A write that is not refused answers with the value that the register held before the write.

``csr_err`` is 1 for an address with bits 1:0 not zero, an address that holds no register, a write to a read-only register other than a counter, and every request while the core is in reset. Such a transfer changes nothing and reads 0.

Registers
---------

All registers are 32 bits, at byte addresses. Fields not listed read 0 and ignore writes. Counters count to 2^32 - 1 and wrap. A write of any value to a counter clears it, and an event in the same cycle is counted after the clear.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - 31:16 0x4957, 15:8 version 2, 7:0 N
   * - 0x004
     - CONTROL
     - RW
     - 0 OPTION (0: option 10, 1: option 7), 8 SERVO_ENABLE (0), 9 PLL_ENABLE (0), 16 SYNC_ARM (write 1 to arm, 0 has no effect; reads the arm state)
   * - 0x008
     - STATUS
     - RO
     - 0 OPTION_ACTIVE, 1 SWITCH_BUSY, 2 LANE0_RUNNING and 3 LANE1_RUNNING (the lane sends words from its FIFO), 4 LANE0_UNDERRUN and 5 LANE1_UNDERRUN (the FIFO ran dry while sending; cleared when the lane starts again), 8 SERVO_LOCKED (a delay sample was accepted since ``SERVO_ENABLE`` was set)
   * - 0x00C
     - SYNC_BFN
     - RW
     - 11:0 BFN loaded at frame sync (0)
   * - 0x010
     - TIME_NS
     - RO
     - frame timer integer nanoseconds
   * - 0x014
     - FRAME
     - RO
     - 27:16 BFN, 15:8 hyperframe, 7:0 X
   * - 0x018
     - INC_NOMINAL
     - RW
     - fraction of the per-cycle increment in units of 2^-32 ns (0xE77B425F)
   * - 0x01C
     - TRIM
     - RO
     - servo trim, signed, sign-extended from 24 bits
   * - 0x020
     - SERVO_WINDOW
     - RW
     - outlier window in ns (1,000)
   * - 0x024
     - SERVO_GAINS
     - RW
     - 4:0 KP_SHIFT (4), 12:8 KI_SHIFT (8), 20:16 EST_SHIFT (3), 26:24 RESEED_SHIFT (3)
   * - 0x028
     - SERVO_DELAY
     - RO
     - last accepted delay sample in ns, signed
   * - 0x02C
     - SERVO_SAMPLES
     - counter
     - accepted delay samples
   * - 0x030
     - SERVO_OUTLIERS
     - counter
     - rejected delay samples
   * - 0x034
     - PLL_NOMINAL
     - RW
     - nominal frequency word (0x80000000)
   * - 0x038
     - PLL_GAINS
     - RW
     - 4:0 PLL_KP_SHIFT (4), 12:8 PLL_KI_SHIFT (0), 20:16 FILL_TARGET (read-only, the loop's target)
   * - 0x03C
     - PLL_WORD
     - RO
     - current ``pll_freq_word``
   * - 0x040 + 0x20 x P
     - RX_FRAMES
     - counter
     - frames ended on port P
   * - 0x044 + 0x20 x P
     - RX_BAD
     - counter
     - frames with the error mark
   * - 0x048 + 0x20 x P
     - RX_DROPPED
     - counter
     - frames failing the header or length checks
   * - 0x04C + 0x20 x P
     - RX_OVERFLOW
     - counter
     - frames cut or lost because the ingress FIFO was full
   * - 0x050 + 0x20 x P
     - RX_UNKNOWN
     - counter
     - IQ messages for no enabled context
   * - 0x080
     - LANE_FILL
     - RO
     - 4:0 lane 0 egress FIFO fill, 12:8 lane 1
   * - 0x084
     - SERVO_RESEEDS
     - counter
     - servo re-seeds
   * - 0x400 + 0x40 x c
     - CTX_CONTROL
     - RW
     - 0 ENABLE (0), 1 LANE (0), 31:16 EAXC (0)
   * - 0x404 + 0x40 x c
     - CTX_REGION
     - RW
     - 10:0 BASE (0), 22:16 MSG_LEN (1), 29:24 SLOTS (1)
   * - 0x408 + 0x40 x c
     - CTX_START
     - RW
     - 15:0 START_SEQ (0)
   * - 0x40C + 0x40 x c
     - CTX_AIR_TIME
     - RW
     - 27:16 BFN, 15:8 hyperframe, 7:0 X (0)
   * - 0x410 + 0x40 x c
     - CTX_CONTAINER
     - RW
     - 7:0 POSITION (0), 23:16 LENGTH in samples (0)
   * - 0x414 + 0x40 x c
     - CTX_STATE
     - RO
     - 15:0 reference sequence ID, 20:16 reference slot, 25:24 phase (0 idle, 1 waiting for the air time, 2 reading ahead of the air time, 3 playing)
   * - 0x420 + 0x40 x c
     - CNT_MESSAGES
     - counter
     - committed messages
   * - 0x424 + 0x40 x c
     - CNT_SEQ_ERRORS
     - counter
     - placed messages whose SEQ_ID was not the expected one, counted at their good end
   * - 0x428 + 0x40 x c
     - CNT_OVERRUNS
     - counter
     - messages dropped by placement or committed too late
   * - 0x42C + 0x40 x c
     - CNT_UNDERRUNS
     - counter
     - slots played as zero samples

Contexts exist for c below N. ``MSG_LEN`` must be 1 to 127 and ``SLOTS`` 1 to 32, with ``SLOTS`` x ``MSG_LEN`` at most 2,048. ``POSITION`` plus ``LENGTH`` must not pass the IQ block of the option in force. Writes to a context's other registers take effect in the next core cycle, enabled or not; software should change them only while the context is disabled.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - register write and hardware update of one counter in one cycle
     - the counter is cleared and the event is counted, so it reads 1
   * - register read and hardware update of one counter in one cycle
     - the read returns the value before the update
   * - write of ``CTX_CONTROL.ENABLE`` 0 and a commit of that context in one cycle
     - the context is disabled and the commit is discarded without counting
   * - write of ``CTX_CONTROL.ENABLE`` 1 while a message for the context is in progress
     - that message is dropped, because it was not matched at its header
   * - pool write and prefetch read on one bank in one cycle
     - the read goes first, and the write waits in its holding register until its bank is free; no data is lost
   * - both ports on one context
     - each message is placed by its own SEQ_ID; when both aim at one slot, the one whose header reaches the core second is dropped and counted in ``CNT_OVERRUNS``; for headers less than 20 ns apart at the ports, either may be the one dropped
   * - a commit and the start of playout of the same slot in one cycle
     - the playout goes first, so the slot plays as zero samples and the message counts as an overrun
   * - ``CONTROL.OPTION`` write during traffic
     - the switch sequence above; traffic is placed and played on as before
   * - write of ``SERVO_RESEEDS`` and a re-seed in one cycle
     - the counter is cleared and the re-seed is counted, so it reads 1; the sample that re-seeds is counted in ``SERVO_OUTLIERS`` in the same cycle
   * - read of ``SERVO_OUTLIERS`` or ``SERVO_RESEEDS`` during a run
     - each read returns the count before any update in its cycle; a run in progress is not counted in ``SERVO_RESEEDS`` until its last sample
   * - ``SERVO_GAINS`` write during a run
     - the run goes on with its count and sum, and the new ``RESEED_SHIFT`` sets the length from the next sample; a rejected sample that finds the count at or above the new 2^k starts a new run, and 0 clears the run at the next sample
   * - ``CONTROL.SERVO_ENABLE`` written 0 during a run
     - the run is lost with the reference, estimate and integral, and the trim returns to zero; after the next enable the first sample sets the reference again
   * - core reset during a run
     - the run is lost, and every servo register and counter returns to its reset value
   * - frame sync and a trim in one cycle
     - both take effect; the order is free
   * - frame sync during playout
     - the basic frame is cut short and a new one starts; contexts keep their sample order, and a context whose air time has passed keeps playing
   * - frame sync while a context reads ahead of its air time
     - the context keeps what it has read (a slot read as zero stays zero) and starts with sample 0 at its air time in the new count, in phase 1 until the frame ahead of it; an air time that the sync has passed comes round again when BFN wraps
   * - frame sync whose first basic frame is the air time of a context that has not started reading ahead
     - that frame has no frame ahead of it, so the context misses the air time and waits until it comes round again when BFN wraps
