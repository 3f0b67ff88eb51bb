trk-place-1: first partition placement
======================================

The first synthesized partition (11,180 cells, 2,938 registers) placed at
52.0% utilization in the 830.40 x 1,262.52 um outline, so the outline stands.
The worst setup slack was +0.891 ns, on the read of a bank into its capture
register. Global routing left no overflow.

The TopMetal1 pitch of 79.46 um put a ``VDD`` strap over the short ``VDD!``
pins of both side banks, and grid vias landed on all 68 ``VDD!``, 64
``VDDARRAY!`` and 68 ``VSS!`` pin shapes of each bank. The static drop
estimated at placement was 0.14% on ``VDD`` and 0.13% on ``VSS``, against
1.5%.
