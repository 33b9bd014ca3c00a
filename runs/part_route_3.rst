part-route-3: the partition with per-layer estimates and stepped repair margins, signed off
=============================================================================================

The partition flow on commit 12838a6 (kit and margins) with commit dfbfd00's
repair script, from the floorplan to GDS: ``make part-final PART_CORES=8``
took 63.5 minutes, 45 of them in detailed routing while other runs shared the
machine. Synthesis was unchanged and not rerun. The picture is
``part_route_3.png``.

What changed, and why
---------------------

* Per-layer capacitance at each layer's track use (``flow/common/kit_layer_rc.tcl``,
  ``flow/common/track_use.mk``): the signal average rose from 0.152 to
  0.164 fF/um. On part-route-2 the estimate read 0.882 of the extraction at
  the median.
* ``repair_design`` margins that step down by stage: 31% after placement,
  16% after the tree (now also repaired there, ``flow/common/post_cts.tcl``)
  and 8% after global routing. On part-route-2 one net (a BUFx5 driving 48
  AO21 inputs across 40 um) was under the limit on estimates and 0.338 ns
  after routing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - part-route-2
     - part-route-3
   * - Placed cells (taps, fill and macros apart)
     - 23,740
     - 23,357
   * - Utilization (routed)
     - 56.3%
     - 56.1%
   * - Setup WNS at SS, routed, before the ECO
     - -24.4 ps
     - +8.4 ps (the ECO swapped no cell for setup)
   * - Setup at SS, sign-off
     - +6.0 ps
     - +8.4 ps
   * - Hold at FF, sign-off
     - +0.3 ps
     - +1.5 ps
   * - Worst slew at SS, sign-off (limit 0.32 ns)
     - 0.338 ns (20 loads over)
     - 0.3195 ns at ``_25172_/A``, after the ECO took its driver
       (``place3378``, BUFx5) to SLVT
   * - Port skew at SS (limit 58.8 ps)
     - 28.2 ps
     - 24.6 ps
   * - Static IR drop
     - 0.69%
     - 0.69%
   * - Power (sign-off workload)
     - not recorded here
     - 45.0 mW
   * - SLVT share of standard cells
     - 0.6%
     - 0.5%
   * - Capacitance, estimate after global routing over extraction
     - not measured
     - median 1.410 over 23,737 nets; 1.030 and 47.2% within 10% over the
       2,402 nets longer than 20 um (goals 1 +- 0.05 and 90%: missed)
   * - Capacitance, placement estimate over extraction
     - median 0.882; 30.7% of long nets within 10%
     - median 0.953 (goal met); 40.8% of long nets within 10% (missed)
   * - Endpoints that met the post-CTS margin and fail after routing
     - none of 12,261
     - none of 12,261 (worst change -140 ps, median -2.1 ps)
   * - Setup at SS with a grounded wire on every M6 track above
     - +2.3 ps
     - -6.8 ps (1 endpoint)
   * - Hold at FF with every M6 track grounded / with the top's M6 of top-route-2
     - -1.1 ps / +0.2 ps
     - +0.4 ps / +1.4 ps

Sign-off: ``signoff run signoff/abarb_part.toml -j 4 --record`` read
SIGNOFF PASS with 28 checks passed (lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions, goals); frozen, antenna, rebuilt, levels and
faults had nothing to judge. Its figures are in ``runs/signoff.csv``.

Sign-off again after the bench's new directed tests (commit 0d1c342, the
same database): ``signoff run signoff/abarb_part.toml -j 4`` read SIGNOFF
PASS with 29 checks passed (the record check too; it was run without
``--record``), in 23 min 49 s. Mutants: 29 of 30 and 17 of 20 in control
logic (28 and 15 before); the survivors are 19 (a write value that no write
stores), 96 (the time base's reset, which every trusted start cancels), 102
(the time hold's term in the scanner, not yet shown by a test) and 109 (a
32-bit counter's saturation, out of reach of a short run). Coverage 99.4%
of lines and 99.4% of branches. The other figures are unchanged.

What is open or was not checked
-------------------------------

* The slew limit is met by 0.5 ps on the 48-load net, and only after the
  footprint-keeping ECO's threshold swap of its driver: the stepped margins
  did not split it before routing (the estimate after placement saw it
  within 69% of the limit).
* Under a grounded wire on every M6 track the partition misses setup by
  6.8 ps on one path (``make coupling-part``); the top's own M6 of
  top-route-2 costs 1.5 ps. The full cover is the bound for the capture bus
  routed over the north row as planned.
* The estimate after global routing over-reads short nets (median 2 on nets
  under 2 um, from the router's gcell-centre stubs); over long nets it reads
  1.03 at the median. Neither estimate brings 90% of long nets within 10%.
