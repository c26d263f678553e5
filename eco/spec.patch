--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -294,6 +294,10 @@
 
 A delay measurement message with action type 0 or 1 gives one delay sample: the arrival stamp minus the sender's time (seconds x 10^9 + nanoseconds, modulo 2^32) minus the compensation value's integer nanoseconds. With ``CONTROL.SERVO_ENABLE`` 1, the first sample sets the servo's reference delay and its delay estimate. A later sample that differs from the estimate by more than ``SERVO_WINDOW`` ns is rejected and counted in ``SERVO_OUTLIERS``. Every other sample is counted in ``SERVO_SAMPLES``, moves the estimate by (sample - estimate) / 2^``EST_SHIFT``, and drives a PI loop on (sample - reference delay) that trims the frame timer: trim = -(error / 2^``KP_SHIFT`` + integral), where the integral adds error / 2^``KI_SHIFT`` at each sample. The trim is limited to plus or minus 2^23 - 1 units of 2^-32 ns per core cycle.
 
+A lasting step in the delay larger than the window, such as a change of path in the network, would leave every later sample rejected. The servo therefore re-seeds on a run of rejected samples. With k = ``SERVO_GAINS.RESEED_SHIFT`` from 1 to 4 (5 to 7 act as 4), it counts consecutive rejected samples and adds up each one's difference from the estimate. That difference is sample - estimate modulo 2^32 taken as a signed 32-bit value, the same difference that the window test uses, and the sum is kept in 36 bits, which holds 16 of them without overflow. The sample that brings the count to 2^k re-seeds the servo. The reference delay and the estimate both become the estimate + (sum / 2^k) modulo 2^32, with the division rounded towards minus infinity (an arithmetic shift). This is the run's mean rounded down, measured the short way round from the estimate like the window test, and a run across the 2^32 wrap of the delay gets its true mean. The new reference and estimate apply from the next sample. The integral is kept and the proportional term restarts at zero, which makes the trim -integral, within its limit, as the re-seed takes effect. ``SERVO_RESEEDS`` counts the re-seed, and the count and sum clear. Each sample of the run is still rejected and counted in ``SERVO_OUTLIERS``, ``SERVO_DELAY`` keeps the last accepted sample, and ``STATUS.SERVO_LOCKED`` stays 1. A step of at most ``SERVO_WINDOW`` is accepted and followed by the PI loop as before.
+
+The count and sum clear on an accepted sample, while ``SERVO_ENABLE`` is 0, and on the core reset. With ``RESEED_SHIFT`` 0 a rejected sample clears them as well, so the servo behaves exactly as in release 1.1. A write to ``SERVO_GAINS`` or ``SERVO_WINDOW`` does not clear them, and a new ``RESEED_SHIFT`` applies from the next sample. A rejected sample that finds the count already at or above 2^k, as it can after ``RESEED_SHIFT`` is lowered during a run, starts a new run with a count of 1 and its own difference as the sum. Messages that give no delay sample leave the count and sum as they are.
+
 With ``CONTROL.PLL_ENABLE`` 1, the PLL loop samples lane 0's egress FIFO fill, as the core side sees it, at every basic frame start. The first sample after lane 0 starts sending becomes the loop's target, which ``PLL_GAINS.FILL_TARGET`` reads. At every later basic frame the error is fill minus target, and ``pll_freq_word`` becomes ``PLL_NOMINAL`` plus error x 2^``PLL_KP_SHIFT`` plus an integral that adds error x 2^``PLL_KI_SHIFT`` each basic frame. A larger word raises the PLL frequency. This locks the lane clocks to the frame timer, so the egress FIFOs neither fill nor run dry, and the lane latency stays what it was at the start. While lane 0 is not sending, the loop holds its word and integral. With ``PLL_ENABLE`` 0 the word is ``PLL_NOMINAL``. ``pll_freq_update`` pulses for one cycle in the cycle after each change of ``pll_freq_word``.
 
 Register port
@@ -301,6 +305,8 @@
 
 A transfer is a four-phase handshake. The master raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable, and holds them until ``csr_ack`` rises. The block raises ``csr_ack`` with ``csr_rdata`` and ``csr_err`` and holds them until ``csr_req`` falls, and then lowers ``csr_ack``. The next request may rise in the cycle after ``csr_ack`` falls. A transfer takes about ten ``cfg_clk`` cycles.
 
+A write that is not refused answers with the value that the register held before the write.
+
 ``csr_err`` is 1 for an address with bits 1:0 not zero, an address that holds no register, a write to a read-only register other than a counter, and every request while the core is in reset. Such a transfer changes nothing and reads 0.
 
 Registers
@@ -318,7 +324,7 @@
    * - 0x000
      - ID
      - RO
-     - 31:16 0x4957, 15:8 version 1, 7:0 N
+     - 31:16 0x4957, 15:8 version 2, 7:0 N
    * - 0x004
      - CONTROL
      - RW
@@ -354,7 +360,7 @@
    * - 0x024
      - SERVO_GAINS
      - RW
-     - 4:0 KP_SHIFT (4), 12:8 KI_SHIFT (8), 20:16 EST_SHIFT (3)
+     - 4:0 KP_SHIFT (4), 12:8 KI_SHIFT (8), 20:16 EST_SHIFT (3), 26:24 RESEED_SHIFT (3)
    * - 0x028
      - SERVO_DELAY
      - RO
@@ -403,6 +409,10 @@
      - LANE_FILL
      - RO
      - 4:0 lane 0 egress FIFO fill, 12:8 lane 1
+   * - 0x084
+     - SERVO_RESEEDS
+     - counter
+     - servo re-seeds
    * - 0x400 + 0x40 x c
      - CTX_CONTROL
      - RW
@@ -470,6 +480,16 @@
      - the playout goes first, so the slot plays as zero samples and the message counts as an overrun
    * - ``CONTROL.OPTION`` write during traffic
      - the switch sequence above; traffic is placed and played on as before
+   * - write of ``SERVO_RESEEDS`` and a re-seed in one cycle
+     - the counter is cleared and the re-seed is counted, so it reads 1; the sample that re-seeds is counted in ``SERVO_OUTLIERS`` in the same cycle
+   * - read of ``SERVO_OUTLIERS`` or ``SERVO_RESEEDS`` during a run
+     - each read returns the count before any update in its cycle; a run in progress is not counted in ``SERVO_RESEEDS`` until its last sample
+   * - ``SERVO_GAINS`` write during a run
+     - the run goes on with its count and sum, and the new ``RESEED_SHIFT`` sets the length from the next sample; a rejected sample that finds the count at or above the new 2^k starts a new run, and 0 clears the run at the next sample
+   * - ``CONTROL.SERVO_ENABLE`` written 0 during a run
+     - the run is lost with the reference, estimate and integral, and the trim returns to zero; after the next enable the first sample sets the reference again
+   * - core reset during a run
+     - the run is lost, and every servo register and counter returns to its reset value
    * - frame sync and a trim in one cycle
      - both take effect; the order is free
    * - frame sync during playout
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -221,7 +221,7 @@
 Servo
 ~~~~~
 
-The servo reduces the sender's time to 32 bits by a pipelined multiplication of the seconds by 10^9 (13 shifted terms), subtracts it and the compensation from the arrival stamp, and runs the outlier test and the PI loop described in the interface specification. The PLL loop measures lane 0's egress FIFO fill as seen by the write side at each basic frame start. Each pipeline stage closes in one core cycle, so the servo needs no multicycle path.
+The servo reduces the sender's time to 32 bits by a pipelined multiplication of the seconds by 10^9 (13 shifted terms), subtracts it and the compensation from the arrival stamp, and runs the outlier test and the PI loop described in the interface specification. From release 1.3 it also keeps a 4-bit count and a 36-bit sum of the current run of rejected samples. The sum adds the window test's difference in the update stage, where the re-seeding sample also registers the run's mean. The estimate and reference take estimate + mean one cycle later, because the 36-bit add, the shift and the 32-bit add missed the core clock by 105 ps at SS in one stage on the synthesized netlist. A delay sample needs a message of at least five records (a head, three data records and an end), so samples reach the update stage at least five cycles apart, and the next sample is still tested against the new estimate. An assertion in the servo checks that no sample meets the move. The PLL loop measures lane 0's egress FIFO fill as seen by the write side at each basic frame start. Each pipeline stage closes in one core cycle, so the servo needs no multicycle path.
 
 Option switch
 ~~~~~~~~~~~~~
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -336,7 +336,7 @@
      - A re-seed of the servo on one sample after a step moves the frame phase by that sample's noise, and with a count of 1 two spikes in a row re-seed onto a spike and back.
      - serious
      - Release 1.3 re-seeds to the mean of the run of 2^k rejected samples; a step of at most the window stays with the PI loop.
-     - open: bench cases of release 1.3's patch
+     - bench ``servo_reseed``: lasting step with noise, spikes of seven, steps exactly at the window
    * - RV2
      - New counter flops placed on an existing clock gate count that gate's events, not their own.
      - serious
@@ -351,7 +351,7 @@
      - A re-seed count of 0 re-seeds every outlier.
      - minor
      - ``RESEED_SHIFT`` 0 turns the re-seed off.
-     - open: release 1.3 bench case at 0 against release 1.1's counts
+     - bench ``servo_reseed``: the lasting step at ``RESEED_SHIFT`` 0 gives release 1.1's counts
    * - RV5
      - Whole fan-in cones of the changed read data register do not fit the ECO's size.
      - minor
