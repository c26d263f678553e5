First synthesis and the context count
=====================================

The first synthesis of the full RTL decided ``NUM_CONTEXTS``. Both runs used the flow's synthesis stage (``make synth``) with LVT and RVT cells at the slow corner and inferred clock gates, on the working tree of commit 27484dc, in which every unit had its body.

.. list-table::
   :header-rows: 1

   * - Run
     - NUM_CONTEXTS
     - Cells
     - Flops
     - Clock gates
   * - synth-n16
     - 16
     - 121,996
     - 22,570
     - 200
   * - synth-n8
     - 8
     - 72,739
     - 16,594
     - 256

Each context costs about 5,800 cells, mostly in its three-word sample buffer (384 flops and the shift and select logic), its four 32-bit counters and the register read path. The plan's estimates of 55,000 cells at 16 contexts were low by a factor of two, because ASAP7 has no flop with a true output (each DFFHQN needs an inverter where its output cannot be absorbed, 8,873 inverters at 16 contexts) and because the synthesis script leaves about 7,500 buffers for placement to replace.

``NUM_CONTEXTS`` is therefore set to 8, the lowest value allowed and the one nearest 50,000 placed cells. The design was not cut to reach the planned size. At 8 contexts it places at about 78,800 cells, which is 58% above the plan and below the 100,000 ceiling of the limits.

.. list-table::
   :header-rows: 1

   * - Unit (synth-n8)
     - Cells
     - Flops
   * - u_buffer_manager
     - 19,858
     - 5,230
   * - u_regs
     - 12,248
     - 2,562
   * - u_scheduler
     - 7,024
     - 754
   * - u_servo
     - 6,260
     - 954
   * - u_egress0, u_egress1 (each)
     - 3,931
     - 1,222
   * - u_ingress0, u_ingress1 (each)
     - 3,575
     - 1,110
   * - u_frame_timer
     - 2,376
     - 392
   * - u_framer0, u_framer1 (each)
     - 1,880
     - 261
   * - u_parser0, u_parser1 (each)
     - 1,717
     - 398
   * - u_classifier
     - 1,406
     - 340

Not tried yet: removing the synthesis buffers before placement, and storing the flops' inverted value so that synthesis can absorb the output inverter, which together may take 10,000 to 15,000 cells off.
