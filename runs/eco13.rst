Release 1.3 ECO
===============

Release 1.3 is made as a functional ECO on release 1.1's final database (plan, Functional ECO). This record covers the netlist step, the placement trials on release 1.1's detailed route, and the ECO on release 1.1's final database. The servo change itself, its specification, bench, mutants and coverage are in runs/servo_reseed.rst.

Netlist step
------------

``eco/eco_diff.py`` was first run on release 1.1's detailed route (``base-12``'s database, the release's stage hashes), since the final database was still being built. Each run took 20 to 26 s on one core.

.. list-table::
   :header-rows: 1

   * - Run
     - Patched netlist
     - Registers changed / new
     - Cells added
   * - eco-diff-1
     - release 1.1's own synthesis netlist
     - 0 / 0
     - 0
   * - eco-diff-2
     - first patch, re-seed in one cycle
     - 132 / 76
     - 2,915
   * - eco-diff-3
     - re-seed moved one cycle later, replaced cones reusable
     - 132 / 109
     - 2,409
   * - eco-diff-4
     - proportional term cleared in its register
     - 131 / 109
     - 2,026
   * - eco-diff-5
     - counter with its own select
     - 130 / 110
     - 2,020
   * - eco-diff-6
     - D pins kept with one OR or AND gate
     - 130 / 110
     - 1,713
   * - eco-diff-7
     - released nets with three or more new loads tapped
     - 130 / 110
     - 1,837

eco-diff-1 compares the released synthesis netlist with the released database: every one of 16,653 registers is unchanged and the change list is empty. Every run's change list was applied to the released netlist and simulated again with a second seed, and each matched the patched netlist at every register, output port and macro input. The check fails as it should on a broken list: dropping connection 1 (a new register's output), 5,000 (a gate input) or 11,555 (a moved D pin) of eco-diff-2's list each made the tool exit 1 with 33, 1 and 1 registers differing.

Synthesis maps even unchanged units differently once the patched units are in the design (``u_buffer_manager`` went from 19,738 to 20,625 cells), so the tool matches nets by function, never by name. In eco-diff-2 the ECO rebuilt the register read mux (581 cells) because the new lane word changed every bit of ``page_part``, and the PI sum (380 cells) because the proportional term was forced to zero at the adder's input. The RTL now keeps both functions (runs/servo_reseed.rst, RTL), and eco-diff-6 keeps 21 of the 32 ``page_part`` D pins and every ``p_term`` D pin with one OR or AND gate on the released D.

eco-diff-7 adds 1,837 cells (1,383 in ``u_servo``, 454 in ``u_regs``), of which 110 are registers, 124 are tap buffers, and the rest are the new run sum, mean and counter logic. It reuses 606 released nets (29 through a new inverter) and leaves 1,183 released cells in the replaced cones, which stay in place. The largest groups by the registers they feed:

.. list-table::
   :header-rows: 1

   * - Cells
     - Logic
   * - 551
     - run sum adder and shift into ``reseed_mean`` and ``run_sum``
   * - 222
     - ``page_part`` bits that take the whole cone (ID version, ``SERVO_GAINS`` field)
   * - 188
     - ``reseed_mean``
   * - 160
     - estimate + mean into ``estimate`` and ``reference``
   * - 96
     - ``reseed_count``

Placement trials
----------------

``eco/eco_place.tcl`` ran on release 1.1's detailed route with 4 threads (``/var/cache`` build folders, not in the flow), each in about 15 minutes. Timing is on placement parasitics, worst over the paths through new cells, in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change list
     - Setup SS after repair
     - Hold FF after repair
   * - eco-place-1
     - eco-diff-6
     - -187.6 (worst of all paths -218.4)
     - +8.5
   * - eco-place-2
     - eco-diff-7
     - -14.2
     - +10.5
   * - eco-place-3
     - eco-diff-7, setup repaired again after legalizing
     - +6.3 (worst of all paths +0.3)
     - +11.0

In eco-place-1 the new cells loaded released nets that repair may not buffer: an AND3x1 of the servo's update stage drove 47 pins (409 ps), and a released path to ``integral[0]`` missed by 218.4 ps. eco-diff-7 therefore feeds such nets' new loads through one buffer, and eco-place-2's worst path became the new run sum adder into ``reseed_mean[8]``, -14.2 ps after the new cells were legalized up to 5.4 um from where repair had left them at +0.3 ps. The released cells read +24.3 ps worst on the same estimate. The placement step now repairs setup a second time after legalizing. In every trial no released cell moved, turned, changed master or was removed.
