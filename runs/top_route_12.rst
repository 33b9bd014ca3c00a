top-route-12: the top on part-route-5, slew met, one hold endpoint 0.1 ps short (make signoff)
================================================================================================

top-route-12 is the run of ``make signoff SIGNOFF_FLAGS=--record`` on commit
997d597, 01:43 to 05:38 UTC on 2026-12-28 (235 minutes), in the scratch clone that built
part-route-5 and top-route-11 (one clone path and build folder, so the
top's stamps, which hold absolute paths, could be reused). By their content
stamps, make kept the kit, the partition (part-route-5, which this run
signed off) and the top up to its routed database (top-route-11's, built on
part-route-5's views from synthesis), and rebuilt the top's final stage,
whose rerouting ECO (``flow/common/eco_route.tcl``) commit 997d597 changed.
The picture is ``top_route_12.png``. The lock check is not applicable in
this clone, which has no copy of the locked limits beside it; the lock is
compared by ``make ci`` on main.

What changed, and why
---------------------

top-route-11's final stage left three pins over the slew limit of 0.32 ns,
all outputs of HB4xp67 delay cells (hold11290/Y 0.3718 ns, hold11349/Y
0.3371 ns, hold11350/Y 0.3230 ns), each driving a single partition input of
the ring 50 to 80 um away. A delay cell has one size; the ECO had taken
them to their SLVT twin, at 93 to 117% of its working limit (256 ps).
Reading both databases (scratch scripts, not in the repository):

* The ECO's legalization had moved 128 of the 313 cells that took only
  their threshold twin, by up to 21.9 um, against at most 5.8 um for the
  297 cells sized to a larger footprint. The three delay cells had moved
  11 to 12 um further from their loads (hold11290: 11.3 um), and
  hold11290/Y read 1.50 times its reading in the ECO.
* Of the 17 delay cells still over the working limit after their twin,
  the ones that stayed in place read 0.94 to 1.06 times as much after the
  reroute; the moved ones 0.81 to 1.18.

Commit 997d597 keeps a cell that took its threshold twin locked in the
ECO's legalization, as an unchanged cell is. Two other remedies were tried
first, on this run's own first extraction, in scratch runs of the round up
to its global route, and dropped:

* A BUFx2 at the output of each delay cell over the working limit (commit
  5d06eca, 53 cells): hold repair then made 40 insertions instead of 4, and
  the incremental global route after it was still in maze routing after
  45 minutes, against 13 seconds without it. This run's first start (00:24)
  was stopped there.
* Moving such a delay cell to the midpoint between its driving pin and its
  loads (commit 1f4d4cb, 17 cells): global route took 5 seconds, but
  legalization left the cells up to 24 um from that point, since the rows
  there are full of delay cells, and the ring links' cells ended further
  from their loads than before. The second start (01:37) was stopped
  before its legalization.

How it ran
----------

- 01:43 start. The partition's sign-off ran beside the top's final stage
  and read SIGNOFF PASS (27 checks).
- Top final stage, 01:43 to 04:21: first extraction and report; the
  rerouting ECO; the whole detailed route 2 h 02 min at 8 threads (peak
  23.3 GB), 0 violations after 41 passes (2 shorts on M2 held through the ten passes
  before the last); second extraction, the footprint ECO, the final extraction,
  report and GDS.
- 04:21 the top's sign-off (``-j 8``) beside the project's own checks; the
  top's sign-off ended at 05:15 (drc 57 minutes of it).

The ECO
-------

On the first extraction (setup -18.6 ps, hold -7.9 ps at SS and -11.8 ps at
FF, 138 pins over the libraries' slew limit), the same database as
top-route-11's:

- Sizing: 1,248 pins over the working limit; 730 drivers sized in the first
  pass, 2 in the second.
- Hold: 4 insertions; +15.1 ps at SS and +15.0 ps at FF at the ECO's
  reading.
- 2,225 cells new or resized; legalization moved a cell by 25.4 um at most;
  4,780 nets with changed pins, and every net routed again from the global
  routes.

The footprint-keeping ECO on the new extraction read setup -19.3 ps and hold
+12.6 ps (SS), swapped 4 cells to SLVT for setup and 2 for slew, and read
setup +22.5 ps and no pin over the slew limit.

Top (top-route-12)
------------------

**SIGNOFF FAIL** at ``abarb_top`` (not signed off): 26 checks passed;
failed: slack (hold at FF, one endpoint, below) and electrical, whose only
failing item is the pending row of the slew limit, which nothing fails
under any more (the row is removed by this record); not applicable: lock,
frozen, antenna, rebuilt, faults, record. drc and lvs pass. No pin is over
the slew or capacitance limit at any corner: the top's first run with none.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-10
     - top-route-12
   * - Setup at SS
     - +10.9 ps
     - +26.8 ps (merge_ready into the skid entry's clock gate)
   * - Hold at SS / TT / FF
     - +37.4 / +19.3 / +7.3 ps
     - +32.3 / +20.5 / -0.122 ps (FF: 1 of 29,736 endpoints, below)
   * - Port skew, core_clk at SS (limit 58.8 ps)
     - 26.9 ps
     - 26.1 ps
   * - Clock slew at TT (limit 60 ps)
     - 43.6 ps
     - 42.0 ps, none over
   * - Slew at SS (limit 0.32 ns)
     - 1 pin over, 0.3224 ns
     - none over; worst 0.3195 ns (u_capture.g_stage[2].stored[330]/D);
       capacitance worst 21.18 fF against 23.04 fF
   * - IR drop VDD / VSS (limit 2%)
     - 1.31 / 1.54%
     - 1.31 / 1.54%
   * - Power
     - 291.5 mW
     - 292.4 mW
   * - Standard cells, SLVT share (``make checks``)
     - 40,637, 8.2%
     - 41,485, 7.8%
   * - Router and drc violations
     - 0, 0
     - 0, 0
   * - Coverage, mutants
     - 99.6% / 98.3%, 26 of 30 (19 of 20 in control logic)
     - the same

Sign-off's own records are in ``runs/signoff.csv``. With the pending file
of this record (the slew row removed, a row for the hold endpoint added),
``signoff run signoff/abarb_top.toml --only electrical,slack`` on the same
build read electrical PASS (13 items) and slack OPEN (05:20 to 05:25).

The hold endpoint
-----------------

``u_ring_head.u_port.out_data[29]`` into ``u_ring_head.u_node.out_data[29]``,
both on ring_clk, misses hold at FF by 0.122 ps (1 of 29,736 endpoints).
The launching register sits on the tree's foot branch (clock at 97 ps) and
the capturing one on the spine branch (274 ps), so the path needs 177 ps of
data delay; it has two delay cells and two long-wire buffers. The ECO read
it met with its 15 ps margin; the ECO does not read the second extraction
at FF, and the footprint ECO after it times SS only. It is listed in
``signoff/pending``.

Own checks
----------

- ``checks``, ``checks-cases``: pass (SLVT share 0.5% at the partition and
  7.8% at the top; each bad case rejected).
- ``timing``: fails on flat timing and on the two correlations.

  - Flat timing (both netlists, every copy's extraction): setup met
    (+26.8 ps at SS), hold missed: -11.9 ps at SS (10 endpoints, -52.3 ps
    in all) and -1.9 ps at FF (2 endpoints), in both modes. All but one
    are partition outputs of the drain (``out_data[203]``, one
    ``out_data[155]``) into the merge's buffers, which sign-off, through
    the partitions' views, reads met; the other is the ring head's endpoint
    above (-0.1 ps). On part-route-5 the drain's output registers clock
    further before the mean than on part-route-4 (``runs/part_route_5.rst``),
    so its outputs leave earlier; why the flat reading is 12 ps worse than
    the view's was not read. top-route-10, on part-route-4, met flat timing
    (hold +9.3 ps at SS).
  - Capacitance correlation after global routing: partition median 1.384,
    49.3% of 2,668 long nets within 10% (part-route-5); top 0.903, 26.2% of
    21,717 long nets (goals 5% and 90%, missed); placement estimate 0.946 /
    41.5% and 0.781 / 12.3%.
  - Stage margin: no endpoint that met the post-CTS margin fails after
    routing (none of 12,261 at the partition, none of 30,647 at the top).
- ``scan-shift`` and its cases: pass (partition 5 chains, 5,587 flops; top
  9 chains, 46,414 flops through the partitions' chains).
- ``coupling-part`` on part-route-5: pass. Setup at SS +28.6 ps without a
  cover, +29.1 ps under a grounded wire on every M6 track and +29.0 ps
  under top-route-12's own M6; hold at FF +0.6, +1.0 and +0.5 ps.
- ``abstract-check``, ``handoff``, ``bench-cases``: pass. ``abstract-check`` compared 4,038
  arcs of the partition's views with the partition's own timing at SS and
  FF, none beyond 5 ps (worst 0.6 ps), and rejected its bad cases; the
  bench's bad cases were rejected. Of the project's own checks only
  ``timing`` failed.

What is open or was not checked
-------------------------------

* Hold at FF on one top endpoint, -0.122 ps (above), in
  ``signoff/pending``. The final stage's checks read FF hold on the first
  extraction only.
* Flat timing misses hold by 11.9 ps at SS on the drain's outputs into the
  merge's buffers (above), in ``signoff/pending``.
* Both capacitance correlations, as in ``signoff/pending``.
* The sign-off figures of top-route-11 are only those of its subset run.
* The lock check ran nowhere in this run (no locked limits beside the
  clone); ``make ci`` on main compares them.
