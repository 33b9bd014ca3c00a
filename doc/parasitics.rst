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
taken for a minimum-width wire between the layers below and above it (M1 has
only M2 above, M9 only M8 below), with each track beside it taken with the
layer's track use *u*, independently on each side: the nearest taken track is
*k* tracks away with probability u(1-u)^(k-1), and the wire sees that
distance's ground and fringe term (half of it for each side) plus its coupling
term. The track use is a routed wire's view of its layer: the global router's
demand over its adjusted capacity in each gcell, averaged with each gcell
weighted by its demand, read by ``scripts/track_use.py`` from the flow's route
guides and written in ``flow/common/track_use.mk`` (M2 to M5 from the
partition of part-route-2, which holds most of those layers' wires; M6 and M7
from the top of top-route-2). The derivation reads the kit and the router's
guides, never an extraction. The rules hold no via resistance, so the
platform's via values are kept.

.. list-table::
   :header-rows: 1

   * - Layer
     - Track use
     - Resistance (ohm/um)
     - Capacitance (fF/um)
     - Both neighbours at minimum spacing (fF/um)
   * - M1
     - 0.50
     - 31.3
     - 0.144
     - 0.209
   * - M2
     - 0.81
     - 29.7
     - 0.172
     - 0.196
   * - M3
     - 0.75
     - 31.3
     - 0.171
     - 0.202
   * - M4
     - 0.45
     - 18.0
     - 0.153
     - 0.224
   * - M5
     - 0.51
     - 19.0
     - 0.161
     - 0.227
   * - M6
     - 0.73
     - 11.9
     - 0.208
     - 0.249
   * - M7
     - 0.45
     - 12.5
     - 0.176
     - 0.275
   * - M8
     - 0.50
     - 8.4
     - 0.159
     - 0.222
   * - M9
     - 0.50
     - 8.9
     - 0.158
     - 0.225
   * - Signal wires (mean of M2 to M5)
     -
     - 24.5
     - 0.164
     -
   * - Clock wires (M5)
     -
     - 19.0
     - 0.161
     -

Vias are 17.2 ohm (V1 to V3), 11.8 ohm (V4, V5), 8.2 ohm (V6, V7) and 6.3 ohm
(V8). The placement estimate (``estimate_parasitics -placement``) uses only
the signal and clock figures. The estimate after global routing
(``estimate_parasitics -global_routing``), which the flow's last repair before
detailed routing times with, gives each guide segment its own layer's figures.
M8 and M9 get the values that the platform leaves out. The platform's own
figures are a correlation from other designs (its clock wire is 51 ohm/um) and
are not used.

Until part-route-2 the capacitance assumed a neighbour at minimum spacing half
the time and one track away otherwise (0.135 to 0.167 fF/um on M2 to M5, 0.152
for signal wires); the routed partition's wires averaged 0.166 fF/um.

Slew and capacitance margins
----------------------------

A wire can still see both neighbours at minimum spacing. The widest gap
between such a wire and the estimate over M2 to M5 (the layers of the signal
average) is 46.6%, on M4 against its own figure.
``flow/common/kit_stage_margins.tcl`` gives ``repair_design`` that gap at the
floorplan and the same share of it as of the setup margin at later stages:
31% after placement, 16% after the clock tree, 8% after global routing and
none on the routed design, which is judged on its extraction. The partition's
flow and the top's pass them as SLEW_MARGIN and CAP_MARGIN to each stage.

Fanout
~~~~~~

The stepped margins have no fanout bound. ``scripts/fanout_slew.tcl`` lists
every signal net with 8 loads or more (clock nets left out) and the worst
slew at its loads; ``scripts/fanout_slew.py`` compares two such lists. The
figures below are from part-route-4's databases in the release build: the
final database on the flow's own extraction and the placement database on
the placement estimate, both at SS in mode ``func``, against the libraries'
320 ps. They were read on 2026-12-27 and were not run again since.

.. list-table::
   :header-rows: 1

   * - Loads
     - Nets
     - Median slew (ps)
     - Worst slew (ps)
     - Over 80% of the limit
     - Slew growth from placement, median and worst
   * - 8 to 15
     - 145
     - 104.7
     - 200.1
     - 0
     - 1.06, 1.55
   * - 16 to 31
     - 84
     - 149.1
     - 208.0
     - 0
     - 1.08, 1.41
   * - 32 to 63
     - 233
     - 191.3
     - 319.5
     - 6
     - 1.19, 1.91
   * - 64 and more
     - 53
     - 195.4
     - 310.0
     - 4
     - 1.28, 2.05

Every net over 80% of the limit on the final database has at least 32
loads. They are the placement repair's buffers that broadcast a select to
a register bank's gates or a scan enable to its flops, within boxes of 7 to
40 um: the 48-load net of part-route-2's slew miss (167 ps at placement,
319.5 ps on the final database after its driver's threshold swap), 85 loads
(166 to 310 ps) and 114 loads (144 to 295 ps). The placement margin of 31%
lets a net's slew grow by 1.45 times before it fails, and nets of 32 loads
or more grew by up to 2.05 times. A fanout bound is therefore justified,
and the partition's SDC sets one of 31 loads, which its repairs keep.

On part-route-5, the partition built with the bound (a scratch run, not yet
under a built top), the timing-driven placement split 54 nets, cell area
grew by 1.4%, and the final database read 158 nets of 8 to 15 loads (worst
201.6 ps) and 672 of 16 to 31 (worst 266.4 ps, one over 80% of the limit).
Sign-off read setup +28.6 ps at SS, against +8.4 ps on part-route-4, and a
worst slew of 0.2664 ns (``runs/part_route_5.rst``).

The top also buffers every wire longer than a derived length
(``flow/abarb_top/wire_length.tcl``, 116 um on M3 with the current figures):
on top-route-2 the router ran vertical nets of up to 232 um on M2 and M3 in
the channels, 7.4 kohm and 48 fF, which read 0.69 ns of slew at every corner.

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

Working margins at the top's final stage
----------------------------------------

The top's final stage ends in three rounds. The rerouting ECO
(``flow/common/eco_route.tcl``) sizes drivers to a working slew limit of
256 ps and repairs hold with a 15 ps margin on the first extraction, and then
routes the whole design again. The footprint ECO (``flow/common/eco.tcl``)
swaps cells on the second extraction until setup has 20 ps to spare at SS,
and swaps the drivers of pins over 320 ps. The hold round
(``flow/common/eco_hold.tcl``) times the final extraction at SS, TT and FF
and swaps threshold twins only, so no cell or wire moves after it and its
reading is the flow's last. In release 2.0 the last two rounds stopped at the
limits themselves, and sign-off passed with a worst slew of 0.3195 ns against
0.32 ns and hold at FF of +3.0 ps.

The working margins below are those of the release 2.0.1 candidate. Its
hold round is kept outside the build (``eco/unbuilt``), so the build's hold
round stops at the limits, as in release 2.0, and release 2.0 is rebuilt
byte for byte.

Two spreads set how far from the limits the last round must stop: the spread
between the flow's last reading and sign-off's on one database, and the spread
between rebuilds. The second matters because the same commit built on another
machine of the same kind gives another layout, and that machine's last round
then starts from another place.

The flow's last reading against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Database
     - Flow's last reading
     - Sign-off
     - Spread
   * - Hold at FF
     - top-route-12, final
     - -0.122 ps (hold round)
     - -0.122 ps
     - 0
   * -
     - top-route-13, final
     - +3.246 ps (hold round, worst)
     - +3.003 ps (``cap_in_data[260]``)
     - 0.24 ps, the flow kinder
   * -
     - part-route-5, rebuilt on the Intel machine
     - +0.609 ps (hold round session)
     - +0.609 ps
     - 0
   * -
     - the same after 16 swaps of a scratch hold round
     - +7.897 ps (the round's second session)
     - +7.897 ps (``--only timing``)
     - 0
   * - Slew at SS
     - top-route-10, final
     - 322.5 ps (extraction of its scratch trial)
     - 322.4 ps
     - 0.1 ps, the flow harsher
   * -
     - part-route-5, rebuilt on the Intel machine
     - 266.4 ps (hold round session)
     - 266.4 ps
     - 0
   * - Setup at SS
     - top-route-13, final
     - +22.5 ps (hold round)
     - +26.8 ps
     - 4.3 ps, the flow harsher
   * -
     - top-route-6, after its footprint ECO
     - +13.5 ps (footprint ECO)
     - -2.1 ps
     - 15.6 ps, the flow kinder

The Intel machine is the one of the clean rebuild of release 2.0 on
2026-12-29 (15 cores, Intel Xeon at 2.0 GHz). Its partition read SIGNOFF PASS
with part-route-5's figures, and the hold round's session on its final
database read what sign-off read to the last digit. The flow's SDC times the
partitions' arcs 7% faster for hold and 4% slower for setup than sign-off does,
so the flow reads the partitions' paths harsher: the hold round read release
2.0's hold at +12.6 ps at SS and +14.6 ps at TT, where sign-off read +32.3 and
+21.7 ps.

The 0.24 ps of top-route-13 lay on a port path, and its cause was not read.
Port paths are where a session can drift from sign-off, because a session keeps
the mean clock arrival of the port registers that its SDC gave at the start,
and a clock swap moves that mean. Two scratch trials showed it. On
part-route-5's database, a target high enough to make 227 clock swaps left
the worst port path at SS 1.4 ps kinder within the session than in a fresh
session on its output. On the global-route database of the Intel machine's
rebuild (on the placement estimate), swaps in the clock of line B's entry
registers read one of their inputs at +16.1 ps at FF within the session and at
-1.2 ps afresh, since those registers are themselves port registers and the
mean moved with them. Reading the SDC again within a session is no cure: on a
database with no swap at all it moved a port path by 0.9 ps. The hold round
therefore never speeds the capture clock of a path from an input port, and the
flow runs the round a second time in a fresh session on its own output, which
repairs what that reading still finds.

The rerouting ECO's reading is not the last one, and its spread is larger:
it read hold at FF +15.0 ps after its repair in top-route-8, top-route-10 and
top-route-12, and sign-off then read +11.4, +7.3 and -0.122 ps, so the reroute
took 3.6 to 15.1 ps. That is the reason for the hold round, and it is not a
spread between readings of one layout.

Between rebuilds
~~~~~~~~~~~~~~~~

The release machine's figures are those of top-route-12 and release 2.0,
which gave the same files. The AMD machine (15 cores, AMD EPYC, 47 GB) built
commit 3bb59fe from a clean checkout, and its run was stopped in the
rerouting ECO's detailed route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release machine
     - AMD machine
     - Intel machine
   * - Partition, sign-off setup and hold at FF
     - +28.551, +0.609 ps
     - +28.551, +0.609 ps
     - +28.551, +0.609 ps
   * - Rerouting ECO, first reading: setup, hold at SS and FF
     - -18.6, -7.9, -11.8 ps
     - -61.6, -8.1, -19.7 ps
     - -18.6, -7.9, -11.8 ps
   * - Rerouting ECO, first reading: pins over 320 ps, and over 256 ps
     - 138, 1,248
     - 161, not recorded
     - 138, 1,248
   * - Rerouting ECO after repair: setup, hold at SS and FF
     - not recorded, +15.1, +15.0 ps
     - -27.6, +15.0, +14.6 ps
     - -18.6, +15.1, +15.0 ps
   * - Cells new or resized
     - 2,225
     - 2,348
     - 2,225
   * - Detailed route of the whole design
     - 0 violations after 41 passes, 2 h 02 min
     - 21 violations after about 28 passes, stopped at 6 h 45 min
     - not reached
   * - Sign-off: worst slew at SS, hold at FF
     - 0.3195 ns, +3.0 ps
     - not reached
     - not reached

rebuild-amd-1, a later clean build of release 2.0's flow on an AMD EPYC
machine, read the release machine's first reading (-18.6, -7.9 and
-11.8 ps, 138 pins), routed the rerouting ECO with 0 violations after 41
passes, and ended with release 2.0's final figures. So the AMD column above
belongs to that one run, not to the kind of machine.

The partition came out the same on all three machines, and the Intel
machine's top read the release machine's figures to the last digit up to the
rerouting ECO, whose detailed route was still running when these margins were
derived. So two machines agree and the first AMD run is the outlier. The first
reading is the last place where all three have been compared. After it the rerouting ECO repairs both layouts to its own margin,
so their estimates agree within 0.4 ps, but the reroute that follows is not
measured on the AMD machine.

The margins
~~~~~~~~~~~

A rebuild's last round reads its own layout as well as the release
machine's does. What it may lack is reach: it swaps twins only, and on another
layout it can run out of them on a path where the release machine's round
still had some. So we hold the result to a margin that covers the spread
between rebuilds on top of the spread between readings. A rebuild whose last
round starts worse by the rebuild spread and gains as much as the release
machine's then still passes sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuild spread
     - Reading spread
     - Working margin
   * - Hold, every corner
     - 7.9 ps at FF (first reading, -11.8 against -19.7 ps)
     - 0.24 ps (top-route-13)
     - 9 ps, on top of the SDC's 8 ps hold uncertainty
   * - Slew at SS
     - 4.5 ps (below)
     - 0.1 ps (top-route-10)
     - 315 ps, the libraries' 320 ps less 5 ps
   * - Setup at SS
     - 43.0 ps at the first reading, repaired by sizing and swaps
     - 15.6 ps (top-route-6)
     - 20 ps, the footprint ECO's spare and the hold round's floor

Hold takes 7.9 and 0.24 ps rounded up to a whole picosecond. At SS and TT,
where the flow reads harsher than sign-off, the same target costs nothing
in release 2.0.

For slew the rebuilds give only counts: 138 pins over 320 ps on the release
machine's first extraction and 161 on the AMD machine's. The release
machine's first extraction also had 1,248 pins over 256 ps (the rerouting
ECO's first sizing pass in top-route-12). If the count falls exponentially
between these two points, 161 pins lie over 315.5 ps, so the AMD layout reads
like the release machine's with 4.5 ps more slew everywhere. With the
reading's 0.1 ps, the working limit is 315.4 ps, taken as 315 ps. The Intel
machine's first extraction, the same as the release machine's, was read at SS
afterwards (a scratch session): 190 pins over 315 ps, 167 over 317 ps, 155
over 318 ps and 145 over 320 ps, so on the measured distribution the AMD
count corresponds to about 2.5 to 3 ps, and the fit is on the safe side. The
AMD machine's own distribution was not recorded.

Setup is not held to its rebuild spread. The 43.0 ps at the first reading
are repaired by the rerouting ECO's sizing (-61.6 to -27.6 ps on the AMD
machine) and the footprint ECO's swaps, which stop at 20 ps to spare. That
spare covers the largest reading spread, 15.6 ps. In release 2.0 the
footprint ECO needed 4 of its 50 swaps. The hold round only guards setup: no
swap takes it below 20 ps, or below its value before the swap where that is
lower.

What the hold round cannot reach stays at what the reroute left, and its log
lists it. There are three cases:

- A path whose data cells are all LVT and whose capturing register shares its
  clock cells with the launching one. On part-route-5's database (a scratch
  trial, since the partition's flow has no such round) the round with the
  9 ps target lifted hold at FF from +0.6 to +7.9 ps in 16 swaps and stopped
  on such scan paths. The fresh second session read the same figures and
  swapped nothing.
- A path from an input port or a partition's output. An input port's capture
  clock is not sped up (above), a partition's clock cells are not known to the
  round, and the data cells of both are mostly LVT delay cells already. In
  release 2.0 the worst hold at FF, +3.0 ps on ``cap_in_data[260]``, was such
  a path. The working margin
  there rests on the rerouting ECO's 15 ps less what the reroute takes, which
  was 3.6 to 15.1 ps in the runs above.
- A net driven by an SLVT cell or by a partition's output, which has no
  footprint-keeping remedy for slew. Of the library's other drive strengths
  only ``CKINVDCx11`` and ``x12`` share a footprint and pins, so the round
  resizes nothing.

The round was also tried on the top's first extraction of the Intel
machine's rebuild, the rerouting ECO's input, which is a far harder start than
the round ever gets in the flow (a scratch run at 6 threads, 12 minutes). It
made 154 swaps, 123 for slew and 31 for hold, and took the pins over 315 ps
from 190 to 50 (the worst from 394.5 to 343.9 ps, 22 drivers without a twin)
and hold at FF from -11.8 to -9.5 ps, with setup unchanged at -18.6 ps. What
was left at FF and TT was line B's inputs, and at SS a partition's outputs
into the merge's buffers, which only the rerouting ECO's delay cells can
repair. A fresh session on its output read hold at FF -10.0 ps and at TT
-4.2 ps where the round had read -9.5 and -3.6 ps, which is the drift that
the second session is there for. That session made 2 more slew swaps in
3 minutes and left 46 pins over 315 ps.

The rerouting ECO keeps its 15 ps hold margin and its slew limits. Carrying
the 9 ps to the input ports would take a margin of about 24 ps there (15.1 ps
for the reroute and 9 ps), which adds delay cells and moved cells, and the AMD
machine's reroute, with 2,348 cells new or resized, had not converged after
6 h 45 min. Whether that helps or hurts can only be judged on a full run of
the final stage, which has not been made, so the input ports' hold at FF is
the one figure whose working margin is stated but not yet enforced.

Correlation
-----------

Two figures check these choices on the final routed database of each level.
``make timing-rc`` compares each routed signal net's capacitance in OpenRCX
extraction under the kit's rules with the estimate that the flow's last repair
before detailed routing times with: the estimate after global routing, each
guide segment on its own layer with that layer's figures
(``scripts/net_caps_grt.tcl`` routes the level's global-route database again
with the level's own router settings, since the database's guides cannot be
estimated from once read back). That estimate is the one judged, because it
is the last one that decides repairs; the placement estimate (one averaged
figure per micron), which decides every repair before global routing, is
recorded beside it. The median ratio must lie within 5% of one, and 90% of
the nets longer than 20 um must lie within 10%. ``make timing-margins`` times
every endpoint on the post-CTS database (placement estimate, propagated
clocks) and again on the final database with its extracted SPEF, both at SS
with the flow's SDC. No endpoint that met the 19 ps post-CTS margin may fail
after routing. Each target writes its figures under ``build/timing`` even
when a goal is missed, and fails in that case.
The figures come from ``make timing`` inside ``make signoff``: the
partition's from the release run (part-route-4, whose figures equal
part-route-3's and which the runs of top-route-8 and top-route-10 measured
again with the same result), the top's from top-route-10, both routed with
no violation. top-route-6's, in brackets
where given, come from ``make timing`` on its final database after a second
ECO pass by hand.

.. list-table::
   :header-rows: 1

   * - Figure
     - Level
     - Goal
     - Result
     - Run
   * - Median ratio, estimate after global routing over extraction
     - partition
     - 0.95 to 1.05
     - 1.410 over 23,737 nets (missed); 1.030 over the 2,402 nets over 20 um
     - part-route-4
   * -
     - top
     - 0.95 to 1.05
     - 0.909 (missed); 0.848 over the nets over 20 um (top-route-8: 0.910
       and 0.849; top-route-7: 0.916 and 0.852; top-route-6: 0.913 and
       0.848)
     - top-route-10
   * - Nets over 20 um within 10%, estimate after global routing
     - partition
     - at least 90%
     - 47.2% (missed)
     - part-route-4
   * -
     - top
     - at least 90%
     - 26.4% (missed; top-route-8: 26.9%; top-route-7: 27.0%; top-route-6:
       26.6%)
     - top-route-10
   * - Median ratio and long nets within 10%, placement estimate (not judged)
     - partition
     - as above
     - 0.953 and 40.8%; 0.882 and 30.7% in part-route-2, with the earlier
       capacitance figures
     - part-route-4
   * -
     - top
     - as above
     - 0.788 and 12.6%; 0.788 and 12.7% in top-route-8, 0.794 and 12.8% in
       top-route-7, 0.788 and 12.7% in top-route-6, 0.761 and 8.5% in
       top-route-2, with the earlier capacitance figures
     - top-route-10
   * - Endpoints that met the post-CTS margin and fail after routing
     - partition
     - none
     - none of 12,261 (met; the ECO swapped no cell for setup)
     - part-route-4
   * -
     - top
     - none
     - none of 30,647 (met; the same in top-route-8, top-route-7 and
       top-route-6; 6 endpoints in top-route-2)
     - top-route-10

The estimate after global routing reads twice the extraction on nets under
2 um (12,908 of them on part-route-2's database), where each pin reaches the
router's gcell centre (0.57 um gcells), and 1.0 to 1.05 on nets over 10 um.
Over all nets its median is therefore set by the short nets, and the goal is
missed for that reason. The spread of the long nets (10% to 90% between 0.78
and 1.29 on part-route-3's partition) is coupling that a per-layer figure at
an average track use cannot follow: on M3 a wire with both neighbours at
minimum spacing has 0.202 fF/um and one with none within three tracks
0.080 fF/um.

Three estimates have been measured against the same kind of extraction of
the partition: one averaged figure with neighbours at minimum spacing half
the time (part-route-2: median 0.882, 30.7%), the per-layer figures at track
use after global routing (part-route-3: 1.410, 47.2%) and the same figures in
the placement estimate (part-route-3: 0.953, 40.8%). None brings 90% of the
long nets within 10%.

At the top the long nets miss for a different reason: their extracted
capacitance per micron is higher than the layer figures, because the spine
between the two rows of partitions packs its wires more tightly than the
partition, whose track use the figures of M2 to M5 take. Length and layer
choice are not the cause. These figures come from a single reading of the
release run's files (top-route-7, with part-route-4 for the partition): the
routed wires of each level's final database, the flow's route guides, and the
net table and SPEF files of ``make timing-rc``. The scripts of that reading
(the split by region and main layer, the neighbour figure per wire) were not
committed, so the figures below cannot be made again from the repository. They
are a one-off reading, kept as read, and no check, margin or setting of the
flow rests on them. Of the 21,621 nets over 20 um, 20,643 run mostly in the
spine (median 0.848, 26.9% within 10%), 840 in the channels and along the edge
(0.935, 31.1%) and 83 mostly over the partitions (1.158, 12.0%). Every length
bin from 20 to 150 um has its median between 0.83 and 0.89. By main layer, the
nets mostly on M4 (5,317 nets, 0.799, 19.1%) and on M5 (3,998 nets, 0.804,
17.5%) read lowest, and those on M3 (4,760 nets, 0.949, 40.4%) closest. The
guides and the routed wires agree: the median guide length is 0.990 of the
routed length, and each layer's share of length is within 0.6 points of its
share in the guides. The layer figures applied to the routed wires themselves
give 0.836 and 24.8% at the top, against 0.986 and 54.3% in the partition.
Nets with at least 80% of their length on one layer extract, in fF/um, 0.196
on M2, 0.180 on M3, 0.214 on M4, 0.208 on M5, 0.224 on M6 and 0.205 on M7,
where the layer figures are 0.172, 0.171, 0.153, 0.161, 0.208 and 0.176; in
the partition they extract 0.164 on M3, 0.175 on M4 and 0.164 on M5. The next
track at minimum spacing holds another shape beside 61.5% of the top's
long-net wire on M4 and 55.8% on M5, against 29.0% and 41.2% in the partition,
and beside 54.5% on M2, 49.7% on M3, 62.1% on M6 and 45.0% on M7 (partition:
40.4% on M2, 47.8% on M3). A power strap is on that track beside at most 0.1%
of the top's signal wire on M3 to M7, and a rail beside 16.9% on M2
(partition: 17.7%), so coupling to the straps is not the cause. When each wire
is given the rules' capacitance for the neighbours measured beside it, up to
four tracks away (the neighbour figure), the extraction reads 1.215 times that
figure in the partition and 1.241 times at the top, summed over the long nets
(medians 1.229 and 1.245). Scaled by the partition's median, the top's long
nets read a median of 0.987 with 84.0% within 10% (the partition reads 1.000
and 91.5%). Per-layer figures fitted to the top's own extraction give 0.983
but only 47.3% within 10%. The neighbours vary from net to net, and no
per-layer figure can follow that variation. The ten nets with the lowest
ratios (0.24 to 0.37) are a separate case. The flow's global route makes them
2.2 to 4.3 times as long as the half perimeter of their pins' box, and the
detailed route follows those guides to within 5%, while the new global route
of ``make timing-rc`` keeps them close to that half perimeter. On the flow's
own guides they read 0.75 to 1.21. That new route reads under 0.8 of the layer
figures on the flow's guides for 4.0% of the long nets. With the layer figures
on the flow's guides instead, and the median allowance for the pins' stubs,
the long nets read 0.845 and 26.8%, so the new route widens the tail but does
not set the median. The slew net ``u_merge.chain[610]`` runs 118 um (guide 115
um, half perimeter 108 um), 84 um of it on M4 in the spine, with a neighbour
at minimum spacing beside 78% of its wire. It extracts 0.231 fF/um against
0.161 from the layer figures, 27.4 fF against an estimate of 18.4 fF. Not
measured: the other 18 nets over the slew limit; slews timed again with a
corrected estimate (no extraction or timing was run again); the source of the
constant factor between the neighbour figure and the extraction (coupling to
crossing wires above and below, and tracks beyond the fourth, are not
counted); and why the new global route differs from the flow's for the
detoured nets.

Coupling from the top's M6
--------------------------

The partition routes M2 to M5 and the top routes M6 and M7 over it, but the
partition's sign-off extraction sees nothing above M5, so the coupling of its
M5 wires to the top's M6 is missing from its timing. ``make coupling-part``
extracts the partition's final database with OpenRCX and the kit's rules
three times: without M6, with a grounded wire on every M6 track over the whole
die (the technology LEF's 64 nm pitch and 32 nm width, which covers half the
area), and with the top's own M6 wires and straps over one copy. The top's
shapes are taken from its final database over the copy with the most signal
wire on M6, and the south row's shapes are mirrored (MX) into the partition's
frame. Every added shape is a stripe of VSS. Each SPEF is timed at SS and FF
in mode ``func`` with the partition's SDC and the LVT, SLVT and macro Liberty.
The target fails if setup at SS under either cover, or hold at SS or FF with
or without a cover, has negative slack. ``make coupling-cases`` runs it with
``tests/cases/coupling_setup_margin.mk``, which asks for a whole period of
setup slack, and passes only if the target then fails on setup.

The figures below come from ``make coupling-part`` in top-route-10's run
(part-route-4, with the top's M6 of top-route-10 cut over ``g_part[1]``,
south row, MX: 594.9 um of signal wire on M6 above it, the most of the six,
which range from 56.0 to 594.9 um, and M6 covering 10.1 to 10.2% of each
copy's box) and from the same target run in the scratch clone of
part-route-5 with the track cover only (``COUPLING_COVERS=tracks``). Without
a cover each run gives its partition's own sign-off figures, so only the
cover differs.

.. list-table::
   :header-rows: 1

   * - M6 above the partition
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Failing endpoints
   * - none, part-route-4
     - 8.4
     - 8.6
     - 1.5
     - none
   * - the top's M6 over ``g_part[1]``, part-route-4
     - 7.8
     - 8.7
     - 1.3
     - none
   * - a grounded wire on every track, part-route-4
     - -6.8
     - 10.2
     - 0.4
     - 1 (setup at SS)
   * - none, part-route-5
     - 28.6
     - 16.8
     - 0.6
     - none
   * - a grounded wire on every track, part-route-5
     - 29.1
     - 16.6
     - 1.0
     - none

.. list-table::
   :header-rows: 1

   * - M6 above the partition
     - Median increase, nets on M5
     - Total increase
     - Median increase, nets with over 20 um of M5
     - Added per um of M5 (fF)
   * - the top's M6 over ``g_part[1]``, part-route-4
     - 0.7% of 1,839
     - 1.0%
     - 1.2% of 664
     - 0.0029
   * - a grounded wire on every track, part-route-4
     - 6.2% of 1,839
     - 8.5%
     - 10.3% of 664
     - 0.0246
   * - a grounded wire on every track, part-route-5
     - 6.0% of 1,964
     - 8.8%
     - 10.8% of 640
     - 0.0243

The increases are in the wire capacitance that the timer sees at SS. On
part-route-4 one setup path misses by 6.8 ps under the full cover, 15.2 ps
below its slack without one. A capture bus routed on M6 over the north row,
as the floorplan plans it, would bring the cover closer to the full case, so
the partition is held to that one. Since commit 0c2dc76 the partition's
final ECO times setup on an extraction under the full cover
(``mk/flow_part.mk``), and the same commit's fanout bound took setup to
+28.6 ps; on part-route-5 the ECO read +29.1 ps under the cover and swapped
nothing. Hold at FF, which the ECO does not repair, is +1.0 ps under the
cover and +0.6 ps without it. On part-route-2 (the first run of this
target) setup was +2.3 ps under the full cover and hold at FF -1.1 ps.

The cover is grounded. A top wire that switches against a partition wire
raises its effective coupling for setup and lowers it for hold, and that is
not modelled. M7, the top's vias and the ``shift`` mode are left out, and
the typical corner is not timed.
