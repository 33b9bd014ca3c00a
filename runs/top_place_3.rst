top-place-3: 75 um spine
========================

The same flow as top-place-2 with the spine at 75 um, on the RTL of commit
8a073db (with ``time_stop``) and the partition abstract of part-place-3.
``make part-abstract top-place`` took 6.5 minutes on four threads, and the
scratch global route (M2 to M7, adjustments 0.5, 0.3 and 0.25, three
congestion iterations, six threads) 1.8 minutes. The die is 340.85 x 454.14
um. The picture is ``top_place_3.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-2 (60 um spine)
     - top-place-3 (75 um spine)
   * - Placed cells, taps and endcaps
     - 27,553, 7,680
     - 27,911, 8,139
   * - WNS at SS, ideal clocks (ps)
     - +282.2
     - +340.5
   * - Worst hold at SS (ps)
     - +12.6
     - +8.9
   * - Global-route overflow
     - 16,049
     - 2,336

::

    Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
    M2        865614   229400  26.50%    6 / 0 / 331
    M3       1545177   440530  28.51%    0 / 3 / 92
    M4       1274597   444989  34.91%    6 / 0 / 514
    M5       1236412   380807  30.80%    0 / 3 / 67
    M6       1719189   323529  18.82%    6 / 0 / 1277
    M7       2694543   145485   5.40%    0 / 2 / 55
    Total    9335532  1964740  21.05%   18 / 8 / 2336

The wider spine took out six sevenths of the overflow. What remains is local
(at most six tracks over in any cell) and was not given more congestion
iterations. Detailed routing waits until a global route with the clock tree
ends with none.
