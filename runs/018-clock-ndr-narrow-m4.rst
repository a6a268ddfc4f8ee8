Clock rule with the default width on M4
=======================================

Second attempt. The same 176 nets as run 017, with double width on M5 to M7
only, so that the rule takes fewer M4 tracks.

::

   [WARNING ODB-1003] (M4) layer's width from (CLOCK_TRUNK) NDR is not defined. Using the default value 0.024
   M4              381879         98559           25.81%             1 /  0 /  1
   Total          2202558        434631           19.73%             1 /  0 /  1

Global routing gave exactly the same demand and the same overflowed edge on
M4: it reserves tracks for the rule's spacing, which did not change, so the
width on M4 was not the cause. Skew 24.1 / 17.3 / 15.3 ps at SS / TT / FF,
mean insertion delay 201.0 / 146.1 / 115.4 ps, clock pin slew 62.2 / 45.5 /
37.8 ps, setup +27.7 ps and hold +8.5 ps. Not kept, for the overflow.
