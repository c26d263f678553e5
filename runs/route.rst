Routing run route-1
===================

``make gds`` at bbf4b69 took the hold-repaired database through global route, setup repair on the routed estimates and detailed route, on eight threads.

Global route took 22 s and ended with no overflow on any layer. Repair then brought setup from -197.5 ps (the scan enable tree in scan shift, timed from the clock edge because the multi-mode session drops the port's reference pin) to +12.4 ps in every mode, with hold at -9.1 ps at FF, both with estimated parasitics.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              799118        282411           35.34%             0 /  0 /  0
    M3             1125280        385638           34.27%             0 /  0 /  0
    M4              860474        219476           25.51%             0 /  0 /  0
    M5              939335         71751            7.64%             0 /  0 /  0
    M6              751960        127697           16.98%             0 /  0 /  0
    M7              502080          1655            0.33%             0 /  0 /  0
    Total          4978247       1088628           21.87%             0 /  0 /  0

The congestion map (congestion_global_route.png) shows two warm areas in the north half, over the context registers (``u_regs``) and the buffer manager's sample buffers, and no gcell above its capacity.

Detailed route. The first pass took 41 minutes and 28 GB and left 31,349 violations, most of them on M2:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    EOL                  0   1634      0    334      0    203
    Metal Spacing      120    813      0   1384      0    801
    Short                0   3116    118    797     20    525
    eolKeepOut           0   9246      0   1193      0    906

Iteration 1 left 4,759 violations and iteration 2 left 3,344; iteration 3 was at 60% with 1,686 when the session ended, about 2 hours 20 minutes into detailed routing. The stage had not finished, so no routed database, fill, extraction or GDS exists yet. Most of the time went to M2 end-of-line and short markers in the dense north half; raising the M2 adjustment at global route, so that more wires go up to the nearly empty M5 and M7, is the next change to judge at global route. It has not been run.
