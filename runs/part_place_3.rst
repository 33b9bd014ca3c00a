part-place-3: placement with time_stop
======================================

The partition flow on the RTL of commit 8a073db, which adds the ``time_stop``
input (the gap time stops while a record waits behind another partition's).
``make part-place`` took 5.4 minutes on six threads. Setup WNS at SS was +126
ps and the worst hold at SS -2.9 ps, before any hold repair. The picture is
``part_place_3.png``. It placed 21,130 cells and 2,899 taps.
