part-place-2: placement after the time-base changes
===================================================

The same flow as part-place-1 on the RTL of commit 19d629f, in which the gap
time stops per partition only in cycles that issue no record, the stop
decision is registered, and the overflow mark keeps a saturated flag. ``make
part-place`` redid synthesis, floorplan and placement in 6 minutes on six
threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-place-1
     - part-place-2
   * - Synthesized cells
     - 21,456
     - 20,622
   * - Placed cells, taps
     - 21,357, 2,903
     - 21,158, 2,899
   * - WNS at SS (ps)
     - +54
     - +123
   * - Worst hold at SS (ps)
     - +5
     - -6.9

Hold is not repaired before the clock tree, so the hold figure only shows
where repair will be needed.
