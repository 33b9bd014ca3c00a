Parasitics and stage margins
============================

Until a level is routed and extracted, the flow times it with wires estimated
from placement. Both levels use the same per-layer resistance and capacitance,
and each stage repairs setup against a margin that shrinks as more of the
layout becomes real. ``make kit`` derives both from the installed ASAP7 kit,
so a change of kit changes them with it.

Per-layer RC
------------

``flow/common/kit_layer_rc.tcl`` reads the kit's OpenRCX rules
(``rcx_patterns.rules``) and writes ``build/kit/layer_rc.tcl``. A layer's
resistance is the first entry of its ``RESOVER 0`` table. Its capacitance is
taken for a minimum-width wire between the layers below and above it (M1
has only M2 above, M9 only M8 below). We assume that a wire has a neighbour
at minimum spacing on each side half the time and one track away otherwise,
which is what a partition at about half track use sees. For each of the two
spacings the ground and fringe term plus twice the coupling term is taken,
and the two results are averaged. On M2, for example, the rules give 0.196
fF/um at 18 nm spacing and 0.074 fF/um at 54 nm, so 0.135 fF/um. The rules
hold no via resistance, so the platform's via values are kept.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance (ohm/um)
     - Capacitance (fF/um)
   * - M1
     - 31.3
     - 0.153
   * - M2
     - 29.7
     - 0.135
   * - M3
     - 31.3
     - 0.141
   * - M4
     - 18.0
     - 0.166
   * - M5
     - 19.0
     - 0.167
   * - M6
     - 11.9
     - 0.180
   * - M7
     - 12.5
     - 0.202
   * - M8
     - 8.4
     - 0.165
   * - M9
     - 8.9
     - 0.165
   * - Signal wires (mean of M2 to M5)
     - 24.5
     - 0.152
   * - Clock wires (M5)
     - 19.0
     - 0.167

Vias are 17.2 ohm (V1 to V3), 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm
(V8). The placement estimate (``estimate_parasitics -placement``) uses only
the signal and clock figures. The per-layer figures serve the estimate after
global routing, and give M8 and M9 the values that the platform leaves out.
The platform's own figures are a correlation from other designs (its clock
wire is 51 ohm/um) and are not used.

Stage margins
-------------

``flow/common/kit_stage_margins.tcl`` times a chain of ``INVx2_ASAP7_75t_L``
inverters, each loaded by four of its kind, at SS and writes
``build/kit/stage_margins.mk``. The fanout-of-four delay is 19.4 ps, and each
stage's setup margin is a whole or half multiple of it, on top of the 35 ps
setup uncertainty of the SDC.

.. list-table::
   :header-rows: 1

   * - Stage
     - FO4 delays
     - Margin (ps)
     - Still unseen at that stage
   * - Floorplan
     - 3
     - 58
     - wires, skew, clock-gate latency, hold buffers
   * - Placement
     - 2
     - 39
     - skew, clock-gate latency, hold buffers
   * - Clock tree
     - 1
     - 19
     - routed wires
   * - Global route
     - 0.5
     - 10
     - detours and coupling
   * - Detailed route
     - 0
     - 0
     - nothing, the SDC's uncertainty alone

Correlation
-----------

Two figures check these choices on the final routed database of each level.
``make timing-rc`` compares each routed signal net's estimated capacitance
with OpenRCX extraction under the same rules. The median ratio must lie within
5% of one, and 90% of the nets longer than 20 um must lie within 10%.
``make timing-margins`` times every endpoint on the post-CTS database (placement
estimate, propagated clocks) and again on the final database with its
extracted SPEF, both at SS with the flow's SDC. No endpoint that met the
19 ps post-CTS margin may fail after routing. Each target writes its figures
under ``build/timing`` even when a goal is missed, and fails in that case.

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - Goal
     - Result
     - Run
   * - Median ratio, estimated over extracted capacitance
     - partition
     - 0.95 to 1.05
     - 0.919 (missed)
     - ``6_final.odb`` of 2026-12-26 02:05
   * -
     - top
     - 0.95 to 1.05
     - not measured yet
     - none
   * - Nets over 20 um within 10%
     - partition
     - at least 90%
     - 34.4% of 2,385 (missed)
     - ``6_final.odb`` of 2026-12-26 02:05
   * -
     - top
     - at least 90%
     - not measured yet
     - none
   * - Endpoints that met the post-CTS margin and fail after routing
     - partition
     - none
     - 4 of 17,868 (missed)
     - ``4_cts.odb`` of 2026-12-26 00:55, ``6_final.odb`` of 02:05
   * -
     - top
     - none
     - not measured yet
     - none

The partition's routed database descends from the post-CTS database named
beside it. On long nets the extraction gives 0.166 fF per routed micron where
the estimate assumes 0.152, while the estimated and routed lengths agree at
the median to within 2%, so the per-layer capacitance is the part that
misses. After routing, the median endpoint lost 24 ps against its post-CTS
slack, more than the 19 ps margin. The four endpoints that failed are the
``SE`` pins of the clock gates in ``u_fifo_b`` (worst -13.2 ps at SS), on
paths from ``scan_en``. Both sessions read the partition SDC of that run,
which still timed ``scan_en`` in the flow's mode. With the present SDC, which
leaves those paths out, the same routed database has a worst setup slack of
+6.5 ps at SS.
