top-route-10: one slew pin left, every other check met (make signoff)
=====================================================================

top-route-10 is the top built by ``make signoff SIGNOFF_FLAGS=--record`` on
commit eb35e44, in the clone and build folder of the release run
(``runs/release_1_0.rst``). By their content stamps, make kept the kit, the
partition (part-route-4, signed off again) and the top up to its routed
database (top-route-7's). It rebuilt the top's final stage, whose rerouting
ECO (``flow/common/eco_route.tcl``) commits 7f7780b and 65b47e4 changed:
the drivers are sized to a working slew limit 20% under the libraries'
320 ps, a driver within 90% of the limit takes only its threshold twin,
hold repair times the nets it makes on a scaled placement estimate, and the
whole design is routed again. The picture is ``top_route_10.png``.

How it ran
----------

- 18:21 start. The partition's sign-off ran beside the top's final stage
  and read SIGNOFF PASS (27 checks) at 18:40.
- Top final stage, 18:21 to 20:15: first extraction and report; the
  rerouting ECO (its timing, sizing and hold repair about 6 minutes); the
  whole detailed route 1 h 29 min at 8 threads (peak 17.2 GB), 47 passes
  to 0 violations, the same as the scratch run of the same script in
  ``runs/top_route_9.rst``; second extraction, the footprint ECO, the final
  extraction, report and GDS.
- 20:15 the top's sign-off (``-j 8``) beside the project's own checks; the
  top's sign-off ended at 21:04 and the run at 21:07 (166 minutes).

The ECO
-------

On the first extraction (setup -12.6 ps, hold -5.8 ps at SS and -20.5 ps
at FF, 121 pins over the libraries' limit):

- Sizing: 1,277 pins over the working limit of 256 ps; 727 drivers sized,
  444 to their SLVT twin and 283 to a larger cell.
- Hold: 273 delay cells (top-route-8: 897); +15.7 ps at SS and +15.0 ps at
  FF at the ECO's reading.
- 1,790 cells new or resized; 39,362 nets routed again from the global
  routes.

The footprint-keeping ECO on the new extraction read setup -17.4 ps and
hold +14.5 ps (SS), swapped 2 cells to SLVT for setup (+22.7 ps, to
+5.3 ps at its reading) and left one pin over the slew limit, whose driver
is already SLVT.

Top (top-route-10)
------------------

**SIGNOFF OPEN** at ``abarb_top`` (not signed off): 27 checks passed; open:
electrical, under its pending row; not applicable: lock, frozen, antenna,
rebuilt, faults, record. drc and lvs pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-8
     - top-route-10
   * - Setup at SS
     - +10.7 ps
     - +10.9 ps (line_a_valid into line A's entry clock gate)
   * - Hold at SS / TT / FF
     - +36.3 / +21.4 / +11.4 ps
     - +37.4 / +19.3 / +7.3 ps, none failing (FF: line_a_data[141] into
       line A's entry register)
   * - Port skew, core_clk at SS (limit 58.8 ps)
     - 27.7 ps
     - 26.9 ps
   * - Clock slew at TT (limit 60 ps)
     - 45.8 ps
     - 43.6 ps, none over
   * - Slew at SS (limit 0.32 ns)
     - 17 pins, worst 0.462 ns; 1 capacitance pin (27.5 fF against
       23.0 fF)
     - 1 pin, 0.3224 ns (``u_merge.g_column[1].g_stage.u_column/_199_/A``),
       none at TT or FF; no capacitance pin (worst 20.84 fF against
       23.04 fF)
   * - IR drop VDD / VSS (limit 2%)
     - 1.31 / 1.54%
     - 1.31 / 1.54%
   * - Power
     - 291.5 mW
     - 291.5 mW
   * - SLVT share of standard cells (``make checks``)
     - 7.4%
     - 8.2% of 40,637
   * - Router and drc violations
     - 0, 0
     - 0, 0

Sign-off's own records are in ``runs/signoff.csv``.

The pin over the limit
----------------------

The net ``u_merge.chain[695]`` is driven by ``_27297_``, an OR4x1 SLVT of
the merge's column chain, and ends on the OR2x6 input above. Its slew read
275.1 ps (86% of the limit) on the first extraction and 322.4 ps after the
reroute. The rule of commit 65b47e4 gave a driver within 90% of the limit
only its threshold twin, and an SLVT driver has no twin left, so the round
left it alone, and the footprint ECO after the reroute had nothing to swap
it to. A reading of both extractions at SS in OpenSTA, of the worst slew at
every standard-cell driver's loads (a scratch script, not in the
repository), found 67 SLVT drivers, nearly all
OR4x1 of the merge's chains, between the working limit and 90% that the
round left alone, and that the slew of the 34,966 drivers whose cell the
round did not change grew by 0.2% at the median, 5.2% at the 90th, 17.4% at
the 99th and 42.5% at the 99.9th percentile.

Commit 6fcebd7 lets a driver that is already SLVT take a larger cell from
15% under the limit (1 - 1/1.174). On the same first extraction its round
sizes 759 drivers in its first pass instead of 726 (a scratch run of the
sizing alone). It has not been run through a reroute or sign-off; it runs
with the top rebuilt on part-route-5.

Own checks
----------

- ``checks``, ``checks-cases``: pass (SLVT share 0.5% at the partition and
  8.2% at the top; each bad case rejected).
- ``timing``: fails only on the two correlations. Flat timing is met in
  all four sessions: setup +8.4 ps at SS (inside the partitions), hold
  +9.3 ps at SS (a partition output into a merge buffer) and +1.5 ps at FF
  (inside the partitions). Capacitance correlation after global routing:
  partition median 1.410, 47.2% of long nets within 10% (part-route-4,
  unchanged); top 0.909, 26.4% of 21,608 long nets (goals 5% and 90%,
  missed); placement estimate 0.953 / 40.8% and 0.788 / 12.6%. Stage
  margin: no endpoint that met the post-CTS margin fails after routing
  (none of 30,647 at the top).
- ``scan-shift`` and its cases: pass (partition 5 chains, 5,587 flops; top
  9 chains, 46,414 flops through the partitions' chains).
- ``coupling-part``: fails as before on the full cover (part-route-4:
  setup -6.8 ps at SS on one path, hold +0.4 ps at FF); under top-route-10's
  own M6 over its densest copy (``g_part[1]``, 594.9 um of signal wire)
  setup +7.8 ps and hold +1.3 ps at FF. part-route-5 meets the full cover
  (``runs/part_route_5.rst``).
- ``abstract-check``: pass at SS and FF. ``handoff``, ``bench-cases``:
  pass.

What is open or was not checked
-------------------------------

* Slew on one pin (above), in ``signoff/pending``.
* Hold at FF is +7.3 ps, 4.1 ps under top-route-8's; the ECO read +15.0 ps
  after its hold repair and +14.5 ps at SS on the new extraction. The FF
  reading of the new extraction was not logged by the footprint ECO.
* Both capacitance correlations and the partition's full M6 cover stay
  open for this run, as in ``signoff/pending``.
