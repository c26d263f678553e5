Servo re-seed (release 1.3)
===========================

Release 1.1's servo takes its first delay sample after the enable as its reference and estimate, and rejects every later sample that lies more than ``SERVO_WINDOW`` from the estimate. The estimate moves only on accepted samples. A lasting step in the delay larger than the window, such as a change of path in the fronthaul network, therefore leaves every later sample rejected until you clear ``SERVO_ENABLE``, while ``STATUS.SERVO_LOCKED`` still reads 1. Release 1.3 re-seeds the servo on a run of rejected samples. The change is kept as patches in ``eco/`` that ``eco/eco.mk`` applies to a copy of the released sources in ``build/eco/source``, so the released RTL, model, testbench and documents stay as they were released.

Defect on the released RTL
--------------------------

The bench case ``servo_step`` (in ``eco/bench.patch``) enables the servo at the reset gains and window, sends five samples near zero and then 24 samples of a lasting 5,000 ns step with up to 70 ns of noise. It expects the servo to take the step after eight rejected samples, the run length at the reset value of the new ``RESEED_SHIFT``. ``make reseed-defect THREADS=4`` runs it on the released RTL and passes only if the case fails with every step sample rejected and ``SERVO_LOCKED`` at 1. Run defect-1 printed:

.. code-block:: text

   reseed-defect: the released servo rejects the whole step
   [7313000] servo_step: after the step: 24 samples rejected, 0 accepted, SERVO_LOCKED 1
   [7313000] BENCH FAIL servo_step: samples rejected after the step is 24, model 8
   [7313000] BENCH FAIL servo_step: samples accepted after the step is 0, model 16
   BENCH FAIL servo_step: 2 errors

Specification
-------------

The interface text for release 1.3 is the patch ``eco/spec.patch`` to the interface specification and the design plan, applied with the RTL. The released documents therefore still describe release 1.1's function, which is what the released layout holds, and the patched copy carries the text that its bench is written from. The patch adds the re-seed to the section Delay servo and PLL, the field ``SERVO_GAINS.RESEED_SHIFT`` (26:24, reset 3), the counter ``SERVO_RESEEDS`` at 0x084, ID version 2, and rows of Requests that meet for a ``SERVO_RESEEDS`` write at a re-seed, counter reads during a run, a ``SERVO_GAINS`` write during a run, a disable and a core reset. It also states that a write answers with the register's value from before the write, which the release already does and which the bench uses to tell on which side of a re-seed a clear landed. The plan's Servo section gains the run count and sum.

The sum holds each rejected sample's difference from the estimate rather than the sample itself. The delay is formed modulo 2^32 from two unrelated clocks, so it can sit anywhere on the 32-bit circle, and a sum of signed samples would give a wrong mean for a run that straddles the wrap. The differences are those of the window test, so the mean is measured the short way round from the estimate, and a 36-bit sum holds 16 of them without overflow.
