# A/B line arbiter

`abarb_top` is the A/B line arbiter of a market-data feed-handler ASIC. The
exchange publishes each multicast group on redundant A and B lines. The
arbiter passes the first copy of every message in each matching unit's
sequence order, drops the second copy, holds early arrivals until their gap
fills, and reports gaps that time out. It is built on ASAP7 at 850 MHz as a
top level and one hardened partition (`abarb_part`, 128 units) placed six
times, with 36 SRAM macros, and serves as the lead vehicle of our
OpenROAD-flow-scripts production flow.

![The top level with its six partitions at global routing (top-route-4)](runs/top_route_4.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, integration notes in `doc/integration.rst`, the clock
tree in `doc/clocking.rst`, the power grid and bumps in `doc/power.rst`, the
design review in `doc/design_review.rst`, and the per-layer RC, stage margins
and their correlation in `doc/parasitics.rst`.

## Status

The design is **not signed off**. The partition is: part-route-3 reads
SIGNOFF PASS at `abarb_part` with 28 checks passed. The top is not: its last
routed and signed-off run, top-route-2, fails on setup, hold, slew, port
skew, IR drop and equivalence. top-route-4 carries a fix for each (a bump
array and M6 to M9 grid, the top's own clock tree, stepped repair margins
and long-wire buffering, partition views without the doubled output load,
the kept reset copies) and passed global routing with no overflow and no
setup violation at its margin, but had not finished detailed routing when
this page was last written, so its routed figures are not known. Every miss
stands in `signoff/pending` with its figure. Each figure below names the
run that made it; the run records in `runs/` give the commit. No release has
been made.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 1.176 ns | partition +8.4 ps (the same before the post-route ECO); top -48.4 ps on 6 endpoints (top-route-2); top-route-4 met its 10 ps margin at global routing | part-route-3, top-route-2, top-route-4 |
| Hold at FF and SS, 8 ps uncertainty | no violation | partition +1.5 ps; top -29.1 ps at FF (3 endpoints), -3.5 ps at SS (14) (top-route-2) | part-route-3, top-route-2, top-route-4 |
| Port registers within 5% of the period of the mean clock arrival | 58.8 ps | partition 24.6 ps; top 83.1 ps (top-route-2); the new tree read 11.4 ps on placement estimates (scratch run) | part-route-3, top-route-2, top-route-4 |
| Line rate, even workload | 1,000 per 1,000 cycles | 1,000 | bench run `workload` |
| In-sequence latency | at most 9 cycles | 8 (9 where the timeout scanner issued the same unit in the cycle before) | bench run `latency` |
| Capture bus latency | exactly 3 cycles | 3 | bench run `capture` |
| Line and branch coverage | 90% | 99.4% and 99.4% | sign-off of part-route-3 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30 and 15 of 20 in control logic | sign-off of part-route-3 |
| Placed instances | about 183,000 | 200,353 in top-route-2: the top's 32,344 cells and 8,139 taps, and six partitions of 23,740 cells, 2,899 taps and 6 macros; part-route-3 has 23,357 cells | top-route-4, part-route-3 |
| Partition outline | 1:1.8 at 54%, at most 18,000 um2 | 100.22 x 179.55 um (1:1.79, 17,995 um2), 56.1% routed | part-route-3 |
| Top outline and plain channels | at most 155,000 um2, channels at most 12 um | 340.85 x 454.14 um (154,793 um2), channels 10.08 um | top-route-2, top-route-4 |
| SLVT share | at most 28% of instances | partition 0.5%, top 9.4% (top-route-2) | part-route-3, top-route-2, top-route-4 |
| Static IR drop | 1% partition, 2% top | partition 0.69%; top 12.2% from 8 supply pins on M9 (top-route-2); the bump grid read 1.31% (VDD) and 1.49% (VSS) in a scratch run on top-route-2's database | part-route-3, top-route-2, top-route-4 |
| Scan shift through every chain | pass | partition: 5 chains, 5,587 flops (part-route-3); top: 9 chains, 45,222 flops through the partitions' chains (top-route-2), all pass with the full pattern in Verilator | part-route-3, top-route-2, top-route-4 |
| Flat timing across the hierarchy | met | setup -37.0 ps, hold -64.1 ps at SS on partition outputs into the merge (top-route-2; missed) | top-route-2 |
| Estimated against extracted net capacitance | median within 5%, 90% of nets over 20 um within 10% | estimate after global routing: partition 1.410 and 47.2%, top not measured with this estimate (missed); placement estimate: partition 0.953 and 40.8%, top 0.761 and 8.5% (top-route-2) | part-route-3, top-route-2, top-route-4 |
| Post-CTS margin against routed slack | no endpoint that met it fails | partition none of 12,261; top 6 endpoints (top-route-2; missed) | part-route-3, top-route-2, top-route-4 |

## Closed and open

Closed in this state: the partition's sign-off (part-route-3, with setup
met before its ECO and slew, the last open item of part-route-2, within the
limit); the partition's stage margin; the bench's two gap-timer cases
(`held_behind`, `stall_timeout`) with their bad RTL; scan shift on both
levels' final netlists; the locked outline goals at both levels.

Open, each in `signoff/pending` with its figure and cause: every top item
until top-route-4 is routed and signed off; the capacitance correlation at
both levels (three estimates measured on the partition, none brings 90% of
long nets within 10%); the partition's setup under a grounded wire on every
M6 track (-6.8 ps on one path); the partition's Liberty against flat timing
on its output arcs (`make abstract-check`: output hold up to 35 ps kinder in
the view, one table serving early and late paths); flat timing at the top;
the equivalence of the partitions' rewired `scan_in` pins, which sign-off
cannot express (`tool:` row, scan shift and gatesim stand in). The hand-off
views are built by `make handoff`, and the integration notes are in
`doc/integration.rst`; release 1.0 has not been made.

## RTL

The RTL was frozen at commit 606591a. Two changes followed, each with the
report that asked for it: the line inputs' credit counters became one
register each and the reset synchronizers' per-partition copies are kept
through synthesis (sign-off's rtl check of top-route-2 found 620 registers
merged or renamed), in commit 80412dd. The same commit's registered-only
merge grant, for the grant path's setup miss of top-route-2, made the
in-sequence latency 10 in one case and was taken back in commit 5df69bf.

## Tools

The project needs the installed `signoff` command (sign-off of every level),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and, for
`make model` only, the Debian package `rumur`. The scan shift simulation runs
the final netlists in Verilator with cell models that Yosys writes from the
kit's Liberty at run time.

Where sign-off cannot express the design, the item stands in
`signoff/pending` with a reason that starts with `tool:`, and the project's
own check that stands in is named there: the partitions' `scan_in` pins that
the top's chain stitching rewires after synthesis cannot be listed under
`[[inserted]]`, which takes only the top's own ports, so `make scan-shift`
(every chain of both final netlists) and gatesim with `scan_en` at 0 stand in
for the equivalence of those pins.

## Test

    .ci/run

which runs `make ci` (about 15 minutes on this machine): sign-off's lock,
design, bench, mutants and coverage checks at the top and lock, design and
bench at the partition; the partition flow through global placement with the
project's floorplan and chain check (and its bad case); `signoff run --early`
at both levels; the top's floorplan check on its bad case; and the project's
reset simulation with the bad cases of the reset, SLVT and outline checks.
The protocol models run outside CI with `make model`.

## Make targets

| Target | What it does |
|---|---|
| `make ci` | what CI runs |
| `make bench` | the testbench on the RTL with Verilator |
| `make model` | the Murphi protocol models (outside CI) |
| `make kit` | the kit-derived don't-use list, clock cells, layer RC and stage margins |
| `make part-place`, `part-cts`, `part-grt`, `part-route`, `part-final` | the partition stage by stage; `part-final` runs the post-route ECO and streams the GDS |
| `make part-abstract` | the partition's LEF and Liberty for each corner, each in a session of its own |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top stage by stage |
| `make checks`, `make checks-cases` | reset simulation, SLVT share and outlines, and their bad cases |
| `make timing`, `make timing-cases` | flat timing across both levels and the two correlations, and their bad cases |
| `make scan-shift`, `make scan-shift-cases` | the scan shift simulation of both levels in Verilator, and its bad cases |
| `make coupling-part`, `make coupling-cases` | the partition extracted and timed with the top's M6 above it, and its bad case |
| `make abstract-check`, `make abstract-check-case` | the partition's Liberty against flat timing of its port paths at SS and FF, and its bad case |
| `make bench-cases` | the bench's gap-timer runs on RTL with the time_stop fix taken out, which must fail |
| `make handoff` | the hand-off views of both levels into `build/handoff` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks |
