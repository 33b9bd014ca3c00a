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
