part-place-1: first placement of the partition
==============================================

The first placement of ``abarb_part`` at 850 MHz, made by ``make
part-place`` on six threads in about 7 minutes from a clean build folder. The
core was sized from the synthesized area, with flops counted as their scan
twins, to 54% at 1:1.8, which gave 99.25 x 178.74 um. Synthesis gave 21,456
cells. Placement ended at 21,357 cells, 2,903 taps and 6 macros. The picture
is ``part_place_1.png`` (pool macros at the north edge, register files in the
middle, pins on the south edge).

Timing at SS with scan flops, clock gates, 5% OCV and 35 ps uncertainty,
ideal clocks::

    tns max 0.00
    worst slack max 54.09
    worst slack min 5.37
    u_scanner.prescale_count[15]$_SDFFE_PP0N_/D (SDFHx1_ASAP7_75t_L) 1111.33 1057.24   54.09 (MET)

The worst path starts at the ``time_hold`` input (600 ps budget) and runs
through ten levels of the time-base stop logic into the prescaler. The stop
decision was then moved behind a register, one cycle ahead of the prescaler
(the gap time margin allows for it). That is part-place-2.

The partition goal of worst slack within 5% of the period (-59 ps) was met.
