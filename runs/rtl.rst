Register pairing with the RTL
=============================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. On route-5 (signoff-full-2) it failed with 5,748 of 15,890 registers unpaired or unproved, 10,498 points in all, and took 3,745 s to fail. ``equiv`` passed on the same netlist, so the function was sound and the names were at fault.

Two causes were read from the check's list of points:

- The buffer manager's arrays (``head_word``, ``next_word``, ``last_word``, ``held``, ``offset``, ``words``) are unpacked arrays that are written in one cycle. Synthesis merged their write ports into wide ports and ``opt_mem_widen`` reshaped each array into two rows of four elements, so ``memory_map`` named ``head_word[4 + k/128][k%128]`` as ``head_word[1][k]``. The check paired those bits with the wrong RTL registers or found no partner.
- ``opt_merge`` folded registers with equal next states into one: the top bits of each FIFO's binary and Gray pointers, the frame timer's copies of its increment (``inc_word[7..31]`` into ``inc_wrap``), bit 72 of the egress write data, and a few more. With one copy unpaired, nothing that reads it could be proved, and the FIFO memories, the parsers' outputs, the lane data and the framers' sample registers fell with them.

Synthesis now runs the coarse steps with ``memory -nomap -nowiden``, and marks every register ``keep`` from ``proc`` to ``dfflibmap`` so that ``opt_merge`` leaves twins apart. Constant registers are still removed, and the attribute is taken off again before the final ``opt``.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - rtl registers
     - Points
     - Synthesis cells
     - Flip-flops
   * - signoff-full-2
     - route-5 final
     - 5,748 of 15,890 differ
     - 10,498
     - 74,263
     - 16,606
   * - rtl-1
     - floorplan of the new synthesis
     - 16,747 of 16,747 proved
     - 0
     - 72,991
     - 16,653

rtl-1 took 77 s. The 47 extra flip-flops are the twins that are no longer merged (32 in the frame timer, 8 in the FIFOs, 4 in the parsers, 2 in the framers, 1 in the servo). The buffer manager loses about 1,600 cells because the wide ports' decode logic is gone, and the frame timer gains 423 because its two adders can no longer be shared. rtl-1 ran on a floorplan of the new netlist, before scan, repair and the clock trees; the routed figure is in the sign-off record.
