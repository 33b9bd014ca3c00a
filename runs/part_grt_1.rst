part-grt-1: global route of the first placement
===============================================

A global route of part-place-1, without a clock tree, to judge routability
before the clock tree is built. It used the platform's layer adjustment of
0.25 on M2 to M5, signals on M2 to M5 and the clock on M4 and M5, 30
congestion iterations, six threads, 76 s::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              295922         68054           23.00%             1 /  0 / 986
    M3              408697        190508           46.61%             0 /  0 /  0
    M4              313810         64644           20.60%             1 /  0 / 116
    M5              300297         77208           25.71%             0 /  1 /  3
    Total          1318726        400414           30.36%             2 /  1 / 1105

Average use is low (30%), and every one of the 1,102 overflowed cells in the
congestion report has zero capacity. They lie in two bands over the pool
macros, x 30 to 70 um and y 100 to 120 um and 160 to 178 um. The macros block
M1 to M4, so over them only M5, which runs north-south, has tracks, and
nothing can cross them east-west. Nets that join the pins of the two middle
macros (which face outwards, into the two channels) to logic on the other side
try to cross there.

This was left open at this run. The fixes considered were to turn the two
middle macros so that all four pin edges face one of two channels that logic
can reach from the south, or to route around the pool on M5 with placement
that keeps those nets short. part-route-1 paired the macros by their shared
write data instead, and its global route had no overflow. The run was a
scratch script, not a make target.
