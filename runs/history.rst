History of the releases
=======================

This page keeps how release 1.0 and release 2.0 came about, as the README
read at release 2.0 (commit 3bb59fe). The run records named here are in
this folder.

Release 2.0: top-route-13 on part-route-5
-----------------------------------------

Release 1.0 is the design and flow of commit 2ec7932, built and judged by
``make signoff SIGNOFF_FLAGS=--record`` (the release run, ``runs/release_1_0.rst``:
partition part-route-4, top top-route-7). Later runs of the same command
rebuilt the top's final stage, the rerouting ECO on the first extraction
(``flow/common/eco_route.tcl``): top-route-8 to top-route-10
(``runs/top_route_10.rst``) and top-route-12 (``runs/top_route_12.rst``, on
part-route-5: one FF hold endpoint 0.122 ps short).

The latest run is release 2.0 (``runs/release_2_0.rst``): ``make signoff
SIGNOFF_FLAGS=--record`` on commit d965dad in a fresh clone of main with an
empty build folder, started 09:30 UTC on 2026-12-28; both sign-offs had
passed by 15:18. It built both levels from synthesis and gave the same files as the earlier runs byte for byte, on the machine
that had built them (a rebuild on an AMD EPYC machine of the same kind
gave a different top layout, ``runs/rebuild_intel_1.rst``):
the partition's final database equals part-route-5's (commit 0c2dc76,
``runs/part_route_5.rst``), and the top's routed and final databases, netlist
and extraction equal top-route-13's (``runs/top_route_13.rst``), whose
stages had been built across several runs of one scratch clone. The figures
below are part-route-5's and top-route-13's, which this run read again,
unless a run is named.

Both levels are signed off. ``abarb_part`` reads SIGNOFF PASS (27
checks, part-route-5) and ``abarb_top`` SIGNOFF PASS (28 checks,
top-route-13), and release 2.0 gave both from a clean checkout: drc, lvs,
setup and hold at every corner, the slew and capacitance limits, port skew,
clock slew, IR drop, power, equivalence and every function check pass.
Flat timing across the hierarchy meets setup and hold in both modes at SS
and FF. The project's own checks pass except the two capacitance
correlations, which stay open in ``signoff/pending``. Each figure below
names its run.


Closed and open at release 2.0
------------------------------

Closed: the sign-off of both levels (part-route-5 and top-route-13,
SIGNOFF PASS, rebuilt from a clean checkout by release 2.0), with the partition's setup under a grounded wire on every M6
track (``make coupling-part``: +29.1 ps); at the top, detailed routing with
no violation, drc and lvs, setup, the slew and capacitance limits
(top-route-12: a cell that took its threshold twin keeps its place in the
rerouting ECO's legalization), hold at every corner (top-route-13: the hold
round by threshold swaps on the final extraction), port skew, clock slew at
TT (the leaves reshaped after the tree, ``doc/clocking.rst``), IR drop,
power, placement, levels, equivalence, the rtl check and every function
check; flat timing in both modes (top-route-13, with the coupling at the
partitions' ports that ``read_spef -path`` had dropped, ``doc/integration.rst``);
scan shift on both levels' final netlists; the locked outline goals at both
levels.

Open, in ``signoff/pending`` with its figure and cause:

- the capacitance correlation at both levels: short nets carry the router's
  gcell stubs in the partition, and the top's spine packs its wires more
  tightly than the partition's track use that the layer figures take
  (``doc/parasitics.rst``); three estimates measured at each level.

Surviving mutants: partition 19, 96 and 109, which no output can show in a
short run (a write value that no write stores, the time base's reset that
every trusted start cancels, a 32-bit counter's saturation), and 102 (the
time hold's term in the scanner), for which no test has been written; at
the top 6 (as partition 19), 3 and 30 (clock-gate enables, which only save
power), 101 (a release term that is false whenever a new head is written)
and 28 (line B's blocked flag, not yet shown by a test).
The hand-off views are built by ``make handoff`` (run inside both runs),
and the integration notes are in ``doc/integration.rst``.


RTL changes after the freeze
----------------------------

The RTL was frozen at commit 606591a. Two changes followed, each with the
report that asked for it: the line inputs' credit counters became one
register each and the reset synchronizers' per-partition copies are kept
through synthesis (sign-off's rtl check of top-route-2 found 620 registers
merged or renamed), in commit 80412dd. The same commit's registered-only
merge grant, for the grant path's setup miss of top-route-2, made the
in-sequence latency 10 in one case and was taken back in commit 5df69bf. For the top's detailed routing, which did not converge
beside the single broadcast register (design review, the broadcast row),
the broadcast registers the records once for each column of partitions
since commit e14abcf; bench, mutants and equivalence were run on it.
