part-route-5: the partition with a fanout bound and its ECO timed under the M6 cover
===================================================================================

part-route-5 is the partition built by ``make part-final`` (``PART_CORES=6``,
the thread count of ``make signoff``) in a scratch clone of main with the
two changes of commit 0c2dc76 applied (the same content), in a build folder that
held a copy of part-route-4's kit and partition. By their content stamps,
make kept synthesis and rebuilt the partition from the floorplan, since the
SDC changed. It ran from 18:33 to 19:21 UTC on 2026-12-27, beside the top's
final stage of top-route-10. ``signoff run signoff/abarb_part.toml -j 4``
then read SIGNOFF PASS (28 checks) in 17 minutes, and ``make coupling-part
COUPLING_COVERS=tracks`` passed. The picture is ``part_route_5.png``. This is
not the release run: the top on this partition is not built yet.

What changed, and why
---------------------

* A fanout bound, ``set_max_fanout 31`` in the partition's SDC. On
  part-route-4 every net that routed to over 80% of the slew limit had 32
  loads or more, and such nets' slew grew up to 2.05 times from the
  placement estimate to the extraction, where the placement margin allows
  1.45 (doc/parasitics.rst, Fanout). The timing-driven placement's repair
  found 54 nets over the bound and split them; the later repairs keep it.
* The final ECO times setup on a second extraction of the routed database
  with a grounded wire on every M6 track above it (the bound that ``make
  coupling-part`` judges, ``scripts/m6_coupling.tcl``), so that setup is
  repaired against the top's M6 as well. On part-route-4 setup under that
  cover was -6.8 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - part-route-4
     - part-route-5
   * - Placed cells, utilization
     - 23,357, 56.1%
     - 24,040 by sign-off's count, 56.4%
   * - Cell area
     - 3,757.3 um2
     - 3,809.9 um2 (+1.4%)
   * - Setup at SS
     - +8.4 ps (the ECO swapped one driver, for slew)
     - +28.6 ps (the ECO swapped nothing: +29.1 ps under the cover)
   * - Hold at FF
     - +1.5 ps
     - +0.6 ps
   * - Worst slew (limit 0.32 ns)
     - 0.3195 ns, after the ECO took a 48-load driver to SLVT
     - 0.2664 ns at SS (``u_release_queue.g_entry[3].u_gate.u_icg/SE``)
   * - Worst fanout (bound 31)
     - not bounded (114 loads)
     - 31
   * - Port skew at SS, core_clk (limit 58.8 ps)
     - 24.6 ps
     - 42.0 ps (the drain's output registers 42 ps before the mean)
   * - Static IR drop
     - 0.69%
     - 0.69%
   * - Power (sign-off workload)
     - 44.46 mW
     - 44.59 mW
   * - Setup at SS under a grounded wire on every M6 track
     - -6.8 ps (1 endpoint)
     - +29.1 ps
   * - Hold at FF with and without that cover
     - +0.4 ps, +1.5 ps
     - +1.0 ps, +0.6 ps

Nets of 8 loads or more on the final database, by ``scripts/fanout_slew.tcl``
on the flow's extraction at SS: 158 nets of 8 to 15 loads (worst 201.6 ps)
and 672 nets of 16 to 31 loads (worst 266.4 ps, one over 80% of the limit).
On part-route-4 the worst were 319.5 ps (48 loads) and 310.0 ps (85 loads).

What is open or was not checked
-------------------------------

* No top on this partition has been signed off. Its views change, so the
  top is rebuilt from synthesis; a scratch build of it (top-route-11) ran
  through its final stage beside top-route-10's sign-off, and the README's
  state gives its ECO readings.
* Hold at FF is +0.6 ps. Flat timing has read hold inside a block a few ps
  worse than the block alone; that reading waits for the top.
* Port skew rose from 24.6 to 42.0 ps and is within its limit. Read after
  the run (OpenSTA on both final databases with sign-off's SS extraction,
  clock arrival at every core_clk register, a scratch script): the main
  register branch arrives later than on part-route-4 (median 350.3 ps
  against 291.7 ps; the tree builder placed 41 delay buffers against 36),
  while the branch behind the drain's output clock gate
  (``u_drain.u_out_gate``, 297 registers) rose less (median 315.4 ps against
  281.8 ps). The drain's output registers, which are port registers, so
  sit further before the mean. The tree is the stock builder's; no change
  was made for this.
* The ECO under the cover swapped no cell, so this run does not show it
  repairing a path; it reads the cover and would repair one.
* Hold under the cover is judged by ``make coupling-part`` only; the ECO
  repairs no hold.
* ``make timing`` (correlations and flat timing) and the scan shift were not
  run on this partition.
