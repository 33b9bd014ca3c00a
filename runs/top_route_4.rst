top-route-3 and top-route-4: the top with its bump grid, its own clock tree and part-route-3's views
=====================================================================================================

Both runs take the top from the RTL to the stage they reached with six
copies of the partition of part-route-3, whose views were written one corner
a session from its routed database and extraction with the output load no
longer counted twice (commit 59a91ea). Against top-route-2 they add:

* the bump array and the M6 to M9 grid of ``doc/power.rst`` (commit 27cd304);
* the clock structure of ``doc/clocking.rst``: a core_clk trunk up the
  channel beside its pin to the spine's centre, balanced east and west, and
  ring_clk as its own tree (commit ba487dd);
* design-rule repair after placement, the tree and global routing with the
  kit's stepped margins and a 116 um limit on unbuffered wires (commits
  12838a6, dfbfd00);
* in the flow's constraints only, the partitions' output arcs derated early
  7% and late 4% beyond the variation derate, since the views read output
  hold up to 28.5 ps kinder and output setup up to 16 ps harsher than flat
  timing (commit 5d4f8b6);
* the footprint-keeping ECO on the top's extraction before the final report.

An earlier start of top-route-3 with the registered-only merge grant (commit
80412dd) was stopped in global routing when the latency run showed 10 cycles
on its second seed; the grant was taken back (commit 5df69bf) and the top
started again from synthesis.

top-route-3
-----------

Placement added 5,721 buffers on 1,590 long wires. The first global route
ended with 2,391 overflow, 2,220 of it on M6 in the spine, with at most 7
over in a gcell: the new grid took about a tenth of M6's tracks in the spine
(0.544 um straps every 10.8 um) and a fifth over the partitions (M6 pairs
every 5.4 um), where the spine's signals spill over. The flow stopped there
(GRT-0116).

top-route-4
-----------

M6 went back to top-route-2's 0.288 um straps outside the partitions and to
one pair every 10.8 um over them, with M7 feeding M6 every 5.4 um, and M4
keeps 85% of its tracks in global routing (commit b4974f4). A scratch route
of top-route-3's tree database had halved the overflowing gcells with M4 at
0.15. The global route then ended with no overflow after its extra passes.

At global routing the flow's repair found no setup violation against the
10 ps margin, with the partitions' output arcs derated as above, and repaired
hold on 587 endpoints with 484 cells; the repair after the tree had added
2,198 hold cells, and the one after global routing 1,683 buffers on 1,303
long wires.

Detailed routing converged slowly: 35,008 violations after the first pass,
12,603 and 11,913 after the next two (mostly spacing, end-of-line keep-out
and shorts on M2 to M4 in the spine), then 3,948, 2,860, 2,401, 1,869, 1,604,
1,449, 1,232, 742, 610, 464, 306, 240 and 210 (each pass took 3 to 10
minutes beside other runs). The session stopped while it still ran, so this
run has no final database, extraction or sign-off, and none of its routed
figures is known. Its global-route database is kept in the build folder, so
the next run can start from detailed routing.

The picture ``top_route_4.png`` shows the global-route database: the six
partitions and the spine, with the top's cells in grey.

What the routed top still has to show, with the figure from top-route-2 that
each fix answers: setup on the merge grant path (-48.4 ps), hold at the
partitions' outputs and on ``scan_in[8]`` (-3.5 ps SS, -29.1 ps FF), slew
(1,304 pins), port skew (83.1 ps; 11.4 ps on placement estimates with the new
tree), IR drop (12.2%; 1.31% and 1.49% in the scratch run of the new grid),
the kept registers in the rtl check, and flat timing (-37.0 ps setup,
-64.1 ps hold).

