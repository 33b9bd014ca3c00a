top-route-5: the middle strip recentred, and the broadcast pile in detailed routing
===================================================================================

top-route-5 takes the top from synthesis with the same RTL, views and flow
as top-route-4 (six copies of part-route-3), with one change in the
floorplan (commit 3a8c3f3): the spine's middle strip, which holds the line
inputs, the broadcast register, the merge stages and the output register,
stands halfway between the south merge buffers and the capture banks
instead of on the spine's centre line. Centred, it left 7.5 um between
itself and the banks, and top-route-4's detailed routing kept most of its
last violations in that gap under the middle bank and in the broadcast's
corner.

Why: top-route-4's detailed routing
-----------------------------------

top-route-4's detailed routing was run twice from its global-route database,
with the same result at each pass (35,008 violations after the first pass,
then 12,603, 11,913, 3,948, 2,860, 2,401, 1,869, 1,604, 1,449, 1,232, 742,
610, 464, 306, 240 and 210). The second run was stopped at its 14th pass.
The last passes took 6 to 10 minutes each on 8 threads with about 1.25
cores busy: the router's work had shrunk to a few windows. The report of
the 15th pass put all 210 violations in two places: 143 at x 90 to 110 um,
y 230 to 245 um, and 67 at x 160 to 190 um, y 230 to 250 um. Cell counts of
the global-route database in 10 x 5 um bins (``scripts/cell_density.tcl`` over the
database) showed both as the densest bins of the spine: 90 to 100% cell
area at the first, and up to 1,142 signal pins in 50 um2 (23 per um2) at
the second, against a median of 7 over the 349 bins of the spine with more than 20 cells. The first
holds the broadcast register's drivers and the long-wire buffers of its
nets (186 of them, with BUFx12f, BUFx16f and BUFx24 cells) beside the line
inputs; the second the middle capture bank's and middle merge stage's
logic with 272 wire buffers, in the 7.5 um between the two regions.

Global routing
--------------

With the middle strip recentred, the repair after global routing buffered
998 long wires (1,683 in top-route-4) and added 293 hold cells (484). The
global route had no overflow and the flow's repair found no setup violation
against its 10 ps margin.

Detailed routing
----------------

Violations after each pass: 33,151, 12,343, 11,050, 3,584, 2,502, 1,918,
1,720, 1,471, 1,379, 1,199, 977, 815, 731, 576, 442, 419, 352, then 2,498
at the 18th pass, where the router works in wider windows; the 19th pass
had not ended after 25 minutes when the run was stopped, 2 h 30 min after
detailed routing began. Up to the 9th pass each count lies below
top-route-4's; from the 11th the two runs are level. The pile under the
middle bank is gone: of the 977 violations in the report after the 10th
pass, 953 lie at x 80 to 120 um around the broadcast's drivers, the first
pile of top-route-4 (see the design review's row on the broadcast).

The measured database: detailed routing stopped at 16 passes
-------------------------------------------------------------

To measure the routed top in the session, detailed routing was run again
from the same global-route database with the router's pass limit at 16
(``DETAILED_ROUTE_END_ITERATION=16`` on the flow's command line, not in the
committed configuration), with the same counts pass by pass, and ended with
352 violations, 345 of them at x 90 to 115 um, y 220 to 240 um. Fill, the
final extraction, the footprint-keeping ECO and the GDS followed by hand with
the flow's own commands (the final stage's recipe). The ECO first stopped on
a partition instance among the slew drivers and had timed the port paths
from an ideal clock (setup -444.5 ps and hold -482.2 ps on the ports); both
were fixed (commit 2648225), and it then read setup +1.4 ps and hold -8.7 ps
at SS before its swaps and setup +15.9 ps after them, with 106 slew
violations left.

Sign-off: ``signoff run signoff/abarb_top.toml -j 10 --only
function,logic,timing,layout,project`` (drc and lvs left out, 18 min 44 s)
read 20 checks passed and failed rtl, routing, ir, slack, clocks and record,
with equiv and electrical open. ir, slack and the port-skew items of clocks
failed only on pending rows that nothing failed under any more (removed
since), and rtl on its registers row likewise; record fails because the
figures differ from top-route-2's recorded run.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2
     - top-route-5
   * - Setup at SS (sign-off, through the views)
     - -48.4 ps
     - +15.9 ps
   * - Hold at FF / SS
     - -29.1 ps / -3.5 ps
     - +1.8 ps / +15.0 ps
   * - Port skew, core_clk at SS
     - 83.1 ps
     - 40.2 ps (limit 58.8)
   * - IR drop, VDD / VSS
     - 12.2% / 11.9%
     - 1.33% / 1.56% (limit 2%)
   * - Slew over 0.32 ns at SS
     - 1,304 pins, worst 0.693 ns
     - 106 pins, worst 0.727 ns
   * - Capacitance over the limit at SS
     - about 90 pins
     - 23 pins, worst 27.2 fF against 23.04
   * - Clock slew at TT
     - not among its pending items
     - 18 pins over, worst 177.8 ps
   * - Router violations
     - 0
     - 352
   * - Flat timing, func (make timing-flat)
     - setup -37.0 ps, hold -64.1 ps at SS
     - setup +8.4 ps, hold -2.2 ps at SS (3 endpoints), -1.4 ps at FF (2)
   * - Power at TT (workload)
     - about 296 mW
     - 299.4 mW
   * - Scan shift (make scan-shift-top)
     - 9 chains, 45,222 flops, pass
     - 9 chains, 45,234 flops, pass

The worst slews are on wires from the south edge channel up the column
channels into the spine (wire11789, wire11663, wire7600: about 190 um up and
50 um across, driven by a long-wire buffer at each end), where the channels
have no rows for a repeater in between. The worst setup path is the merge's
skid entry into its output clock gate; the worst hold paths run from
partition 4's outputs into its merge buffer.

With the partition (make coupling-part on top-route-5's M6 over its densest
copy, g_part[5], 871 um of signal wire): setup +7.8 ps at SS, hold +1.3 ps at
FF, and +1.5 ps at FF without a cover; a grounded wire on every M6 track
still costs the one path 6.8 ps of setup.

What was not checked: drc and lvs (the route is known to hold shorts); the
SLVT share and the capacitance correlation at the top were not measured on
this database when this record was written.

The picture ``top_route_5.png`` shows the final database.
