Servo re-seed (release 1.3)
===========================

Release 1.1's servo takes its first delay sample after the enable as its reference and estimate, and rejects every later sample that lies more than ``SERVO_WINDOW`` from the estimate. The estimate moves only on accepted samples. A lasting step in the delay larger than the window, such as a change of path in the fronthaul network, therefore leaves every later sample rejected until you clear ``SERVO_ENABLE``, while ``STATUS.SERVO_LOCKED`` still reads 1. Release 1.3 re-seeds the servo on a run of rejected samples. The change is kept as patches in ``eco/`` that ``eco/eco.mk`` applies to a copy of the released sources in ``build/eco/source``, so the released RTL, model, testbench and documents stay as they were released.

Defect on the released RTL
--------------------------

The first bench case written (``servo_step``, in the first version of ``eco/bench.patch``) enables the servo at the reset gains and window, sends five samples near zero and then 24 samples of a lasting 5,000 ns step with up to 70 ns of noise. It expects the servo to take the step after eight rejected samples, the run length at the reset value of the new ``RESEED_SHIFT``. ``make reseed-defect THREADS=4`` runs it on the released RTL and passes only if the case fails with every step sample rejected and ``SERVO_LOCKED`` at 1. Run defect-1 printed:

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

Model and bench cases
---------------------

The model (``eco/bench.patch``, on the reference model) follows the specification text: the run count and the sum of differences from the estimate, the re-seed at 2^k with the integral kept and the trim at -integral, the new run when the shift is lowered below the count, the clear at ``RESEED_SHIFT`` 0, and the loss of the reference, integral and run when the servo is disabled. The register map gains ``SERVO_RESEEDS``, the ``SERVO_GAINS`` mask and reset value, and ID version 2, which the ``regs`` run checks at every address.

The cases are one new bench run, ``servo_reseed``, the twelfth and last that the sign-off check allows. The bench predicts the measured delay of a sample to within 2 ns only, because the arrival stamp depends on the clock phases. The model therefore takes each accepted sample as ``SERVO_DELAY`` reads it, and a rejected one as aimed plus the last measured offset. A re-seed's mean is then known to a few ns, and the first accepted sample after it fixes the reference exactly from ``TRIM`` (proportional shift 0), within 4 ns of the model's mean. After every sample the run compares ``SERVO_SAMPLES``, ``SERVO_OUTLIERS``, ``SERVO_RESEEDS`` and ``TRIM`` with the model exactly, except inside the bulk runs, where it compares them at the end.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - lasting step
     - ``RESEED_SHIFT`` 3, five samples near 100 ns, then 24 at 5,000 ns with up to 70 ns of noise
     - 8 rejected and one re-seed at the run's mean, ``SERVO_DELAY`` and ``SERVO_LOCKED`` unchanged, trim at -integral, 16 accepted after it
   * - lowered below the count
     - two rejected samples at ``RESEED_SHIFT`` 3, then 1, then two more
     - a new run starts, and the second sample after the write re-seeds
   * - 4, and 5 to 7 as 4
     - 15 rejected samples, then one more, at each value
     - no re-seed after 15, one after 16
   * - spikes
     - three bursts of seven rejected samples, each followed by an accepted one
     - no re-seed, 21 outliers, trim as the model
   * - step at the window
     - window 300 ns, estimate shift 0, samples aimed at exactly 300 ns from the estimate
     - two samples measured exactly 300 ns away are accepted, and the PI loop follows them (trim as the model)
   * - ``SERVO_GAINS`` written in a run
     - 3 raised to 4 after five samples; 4 lowered to 2 after ten; 0 for one sample; other gains only
     - re-seed after 16; a new run of four; the run cleared; the run kept
   * - disable in a run
     - five rejected samples, ``SERVO_ENABLE`` 0, enable, seven rejected, one more
     - trim 0 and ``SERVO_LOCKED`` 0 while off, no re-seed after seven, one after eight
   * - wrap
     - ``RESEED_SHIFT`` 2, reference 1,500 ns below 2^31, four samples 1,500 ns above it
     - re-seed across the wrap, and ``SERVO_DELAY`` of the next sample negative
   * - ``SERVO_RESEEDS`` written at a re-seed
     - 30 trials at ``RESEED_SHIFT`` 1, the clear swept in 1.1 ns steps across the second sample
     - the write answers n and reads 1 afterwards, or answers n + 1 and reads 0; both seen
   * - ``RESEED_SHIFT`` 0
     - the stimulus of the lasting step
     - release 1.1's counts: 5 accepted, 24 rejected, no re-seed, ``SERVO_LOCKED`` 1
   * - core reset in a run
     - five rejected samples, core reset, enable, seven rejected, one more
     - reset values of ``SERVO_GAINS`` and the counters, no re-seed after seven, one after eight

With the bench of this patch, ``make reseed-defect`` now runs ``servo_reseed`` on the released RTL (run defect-2) and prints the same lines for the lasting step:

.. code-block:: text

   reseed-defect: the released servo rejects the whole step
   [19633000] servo_reseed: after the step: 24 samples rejected, 0 accepted, SERVO_LOCKED 1
   reseed-defect: 61 BENCH FAIL lines

RTL
---

``eco/rtl.patch`` changes the servo, the register file and the top's wiring between them. The servo gains a 4-bit run count and a 36-bit run sum in the update stage, next to the outlier test. A rejected sample adds the window test's difference to the sum, and the sample that completes the run registers the sum shifted right by k (``reseed_mean``). One cycle later the estimate and reference both take the estimate plus that mean. The same sample clears the proportional term in its register, so the next PI sum, and the trim, is -integral. The register file gains the 3-bit field, the 32-bit counter ``SERVO_RESEEDS`` on the lane page with its own select register and the same clear-and-count rule as the other counters, and ID version 2. Every new flop is in the ``core_clk`` domain.

The first version of the patch loaded the estimate and reference in the re-seeding sample's own cycle and forced the proportional term to zero at the PI sum. Synthesized with the released script and timed without wires at SS (OpenSTA on the synthesis netlist, ``func_opt10``), the one-cycle path from ``est_diff`` through the run sum, the shift and the add to the estimate missed by 105.2 ps, where the released netlist's worst path read +95.0 ps. With the move one cycle later, and the two changes below, the patched netlist reads +95.0 ps worst, as the released one, and +181.3 ps on the worst path through the servo. The later move needs the next sample to be at least two cycles away: a delay sample needs a message of at least five records, and an assertion in the servo (``sample_after_reseed``) checks it in every bench run. The other two changes are for the ECO: the cleared proportional register and the counter's own select leave the released PI sum and read mux functions in place, so the ECO reuses them (runs/eco13.rst).

``make reseed-sim THREADS=4`` builds the fully patched copy at -O0 and runs ``servo_reseed`` (run sim-1). It passed, and the sweep of the ``SERVO_RESEEDS`` clear crossed the re-seed:

.. code-block:: text

   [121733000] servo_reseed: clear before or with the re-seed 12 times, after it 18 times
   [143393000] servo_reseed: re-seeded at 2987 ns, the run's mean as aimed 2988 ns
   BENCH PASS

Bench build time
----------------

The first sign-off builds of the patched bench (run bench-1, run released-1 and run mutants-1, started together on two cores each) were still compiling the bench's class after 60 minutes, where the released bench takes 14 minutes in all. Verilator expands every call of a task that waits in place, and the cases called the sample task with its register reads about 45 times, which grew the bench's largest C++ file from 10.5 MB to 18.4 MB. The three runs were stopped. The cases now form a script of steps that one loop plays, so each waiting task is expanded a few times only, and the file is 12.2 MB. The run prints the same lines as before, and ``servo_reseed`` passed on the patched copy at -O0 (run sim-2). The design review rows RV1 and RV4 name the run as their cover in ``eco/spec.patch``.

.. list-table::
   :header-rows: 1

   * - Bench
     - Largest C++ file
   * - released
     - 10.5 MB
   * - patched, plain calls
     - 18.4 MB
   * - patched, script of steps
     - 12.2 MB

Sign-off runs of the patched copy
---------------------------------

``make reseed-bench``, ``reseed-mutants`` and ``reseed-coverage`` copy the tracked files to a folder under ``build/eco``, apply the three patches, and write the copy's ``design.json`` (the bench's runs plus ``+test=servo_reseed``, twelve in all) and ``signoff/meldorf_iwf_reseed.toml`` (the released configuration under its own name) with ``eco/reseed_config.py``. Sign-off then runs from the copy's root with ``--only design,bench``, ``--only mutants`` or ``--only coverage``. The lock check is left out, because the copy under ``build/eco`` has no lock to compare with. The released files that the lock covers are not patched. ``make reseed-bench-fails`` runs the same bench check on a copy with only the specification and bench patches, that is the patched bench on the released RTL, and compares each run's verdict with the expected one (``eco/check_bench.py``).

Run bench-2 (``make reseed-bench RESEED_JOBS=1``, beside the other runs and a detailed route on the same machine):

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        20 of 20 items passed, 1199 s
   SIGNOFF PARTIAL meldorf_iwf_reseed (not signed off): 2 passed; not run: lock, coverage, mutants, ...

The twelve runs simulated for 4.9 s in all (release 1.1: 4.0 s), ``servo_reseed`` for 0.93 s of 144 us, and it printed:

.. code-block:: text

   [20173000] servo_reseed: after the step: 8 samples rejected, 16 accepted, SERVO_LOCKED 1
   [50813000] servo_reseed: 2 samples landed exactly on the window
   [121733000] servo_reseed: clear before or with the re-seed 12 times, after it 18 times
   BENCH PASS

Run released-2 (``make reseed-bench-fails RESEED_JOBS=1``) failed the bench check, as it must, with these runs failing:

.. list-table::
   :header-rows: 1

   * - Run
     - Fail lines
     - Cause
   * - ``regs``
     - 6
     - ID version 1, ``SERVO_GAINS`` without ``RESEED_SHIFT``, 0x084 answered with ``csr_err``
   * - ``resets_alone``
     - 2
     - ID version 1, read after the core and cfg resets
   * - ``resets_together``
     - 60 shown of 250
     - ID version 1, read during the reset run
   * - ``servo_reseed``
     - 61 shown
     - the lasting step rejected whole (24 of 24, ``SERVO_LOCKED`` 1), TRIM and counts off the model, 0x084 refused

The other eight runs passed. The first expectation of the target named only ``regs`` and ``servo_reseed``, so its check failed with 10 of 12 runs as expected. The reset runs compare ID with the register map of the model, which the patch moves to version 2, so the target now expects them to fail and checks that every fail line in them is an ID read. ``make reseed-bench-fails-check`` on the same report then gave:

.. code-block:: text

   check_bench: 12 of 12 runs as expected
   reseed-bench-fails: resets_alone failed on the ID version only, 2 reads
   reseed-bench-fails: resets_together failed on the ID version only, 60 reads
   [19633000] servo_reseed: after the step: 24 samples rejected, 0 accepted, SERVO_LOCKED 1

``eco/check_bench.py`` was also seen to fail on the passing report of bench-2 with ``regs`` named as a run that must fail (11 of 12, exit 1), and on a missing report (exit 1).

Run mutants-2 (``make reseed-mutants RESEED_JOBS=2``) drew its mutants from the patched RTL with the default seed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1664 s
   all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Three of the draw fell in the new logic. ``accept || reseed`` stuck at 0 in the servo's trim stage was caught (``frame_sync`` failed first), and the lost reset of ``SERVO_RESEEDS`` was caught by ``regs``. Bit 1 of ``RESEED_SHIFT`` stuck at 1 in the compare with 4 was proved to change no output, because it only turns 4 into 6 and 5 into 7, which all act as 4, and sign-off drew another in its place. The seven survivors are the same as in a mutants run of the released RTL on this clone (see the note at the end), a scheduler wrap term, a lane reset synchronizer's reset, the lane mux's scan input, a classifier type bit, the classifier's idle test, a bank pair's reset in the option switch and the scheduler's window test, none in the changed files.

A second draw, for review (run mutants-3, ``make reseed-mutants RESEED_SEED=2 RESEED_JOBS=2``), failed the bar of the first group:

.. code-block:: text

   all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught
   SIGNOFF FAIL meldorf_iwf_reseed (not signed off): 0 passed; failed: mutants

Its eleven survivors all lie in files that the patch does not touch (the framer, the egress FIFOs and their synchronizers, the lane mux's scan input, the scheduler, the pool write and a parser). The one mutant of this draw in the new logic, ``run_over`` inverted in the run sum, was caught by ``servo_reseed``. The same draw on the released design (run mutants-4, ``signoff run signoff/meldorf_iwf.toml --only mutants --seed 2 -j 4``) caught 22 of 30 (73.3%) and 15 of 20, with the same survivors in those units and three more. The sign-off bar applies to the default draw, which passes, and these survivors need better tests of the released units rather than of the re-seed.

Run coverage-2 (``make reseed-coverage RESEED_JOBS=2``):

.. code-block:: text

   PASS  coverage     7 of 7 items passed, 1087 s
   lines pass 99.507 % (at least 90), 1414 of 1421 covered
   branches pass 99.112 % (at least 90), 558 of 563 covered

Release 1.1 read 99.5% of lines and 99.1% of branches. Every line and branch of the new servo and register logic is reached, and the five branches left uncovered are those of release 1.1, in the parser, the frame timer and the scheduler.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Patched copy
   * - Bench runs
     - 11 of 11 pass
     - 12 of 12 pass
   * - Simulated time of all runs
     - 4.0 s
     - 4.9 s
   * - Mutants, all modules
     - 26 of 30
     - 26 of 30
   * - Mutants, control logic
     - 17 of 20
     - 17 of 20
   * - Lines, branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%
   * - Patched bench on the released RTL
     - 4 runs fail (``regs``, both reset runs on ID, ``servo_reseed``)
     - not applicable

Runs on the final patch
-----------------------

The runs above are of the first patch. After the re-seed's move was put one cycle later and the proportional term and the counter's select were changed for the ECO (RTL, above), the three sign-off runs were repeated on the final patch, each on 3 or 4 jobs beside a detailed route:

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - bench-5
     - ``make reseed-bench RESEED_SOURCE=build/eco/work2``
     - design 14 of 14, bench 20 of 20 (1,097 s)
   * - mutants-5
     - ``make reseed-mutants RESEED_SOURCE=build/eco/work2 RESEED_JOBS=3``
     - 26 of 30 (86.7%, one more proved equivalent) and 17 of 20 (85%), pass (1,552 s)
   * - coverage-5
     - ``make reseed-coverage RESEED_SOURCE=build/eco/work2 RESEED_JOBS=3``
     - lines 99.51% (1,422 of 1,429), branches 99.12% (564 of 569), pass (1,140 s)

The four survivors of the first group in mutants-5 are in the scheduler, a lane reset synchronizer, the lane mux's scan input and the classifier, none in the changed files. ``servo_reseed`` passed with the moved re-seed at -O0 before the full bench (runs sim-3 to sim-5, the last with ``regs`` as well, on the counter's own select).

Not run and open
----------------

The layout ECO and its sign-off are in runs/eco13.rst. ``reseed-defect`` and ``reseed-bench-fails`` were not run again on the final patch, whose specification and bench patches did not change apart from the sentence on when the new reference applies.

The mean of a re-seed is checked to within 4 ns of the mean as aimed, because the bench predicts a measured delay to within 2 ns only. A fault in the low bits of the run sum that moves the mean by less than that would pass, and the first accepted sample after the re-seed then takes its reference from the block. The ``SERVO_RESEEDS`` sweep checks that each clear either precedes or follows the re-seed consistently, but the bench cannot tell whether one of its 30 trials landed in exactly the re-seed's cycle.

The patched bench's class is 16% larger than the released one, and bench-2 built it in about 20 minutes on one core beside other work. Its effect on the 30-minute CI budget has not been measured. ``make reseed-defect`` was last run on the bench before the cases became a script (defect-2), and released-2 prints the same step line on the current bench.

Note on a stray run. A dry run of the Makefile (``make -n gds signoff ci``, to compare the flow's stage commands before and after the ``eco/eco.mk`` include) executed the ``signoff`` target's recipe, because make runs recipe lines that call ``$(MAKE)`` even under ``-n``. It started ``signoff run signoff/meldorf_iwf.toml --record`` on the released design with 14 jobs, for about 17 minutes, beside the runs above. Its layout checks failed for want of a flow database, its bench, coverage and mutants passed, and it rewrote ``runs/signoff.csv``, which was restored from the repository. Only ``make -n gds``, whose recipes call no ``$(MAKE)``, is safe: its 19 stage commands, with their settings and inputs, are identical with and without the include.
