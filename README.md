# A/B line arbiter

`abarb_top` is the A/B line arbiter of a market-data feed-handler ASIC. The
exchange publishes each multicast group on redundant A and B lines. The
arbiter passes the first copy of every message in each matching unit's
sequence order, drops the second copy, holds early arrivals until their gap
fills, and reports gaps that time out. It is built on ASAP7 at 850 MHz as a
top level and one hardened partition (`abarb_part`, 128 units) placed six
times, with 36 SRAM macros, and serves as the lead vehicle of our
OpenROAD-flow-scripts production flow.

![Routed top level with its six partitions (top-route-2)](runs/top_route_2.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, integration notes in `doc/integration.rst`, the design
review in `doc/design_review.rst`, and the per-layer RC, stage margins and
their correlation in `doc/parasitics.rst`.

## Status

The design is **not signed off**. Both levels are routed with no violation
and streamed to GDS. The partition's sign-off is open on one item (slew on
one net); the top's fails on setup, hold, slew, port skew, IR drop and two
equivalence items, and the project's flat timing and correlations miss at
the top. Every miss stands in `signoff/pending` with its figure. The RTL is
frozen (see RTL freeze). Each figure below names the run that made it; the
run records in `runs/` give the commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 1.176 ns | partition +6.0 ps (after the post-route ECO; -24.4 ps before it); top -48.4 ps on 6 endpoints | part-route-2, top-route-2 |
| Hold at FF and SS, 8 ps uncertainty | no violation | partition +0.3 ps; top -29.1 ps at FF (3 endpoints), -3.5 ps at SS (14) | part-route-2, top-route-2 |
| Port registers within 5% of the period of the mean clock arrival | 58.8 ps | partition 28.2 ps; top 83.1 ps | part-route-2, top-route-2 |
| Line rate, even workload | 1,000 per 1,000 cycles | 1,000 | bench run `workload` |
| In-sequence latency | at most 9 cycles | 8 | bench run `latency` |
| Capture bus latency | exactly 3 cycles | 3 | bench run `capture` |
| Line and branch coverage | 90% | 99.6% and 98.3% (top), 99.4% and 99.4% (partition) | CI, part-route-2 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30 and 19 of 20 (top) | CI |
| Placed instances | about 183,000 | 200,353: the top's 32,344 cells and 8,139 taps, and six partitions of 23,740 cells, 2,899 taps and 6 macros | top-route-2, part-route-2 |
| Partition outline | 1:1.8 at 54% | 100.22 x 179.55 um (1:1.79), 54.1% placed, 56.3% routed | part-route-2 |
| Top plain channels | at most 12 um | 10.08 um | top-route-2 |
| SLVT share | at most 28% of instances | partition 0.6%, top 9.4% | part-route-2, top-route-2 |
| Static IR drop | 1% partition, 2% top | partition 0.69%; top 12.2% from 8 supply pins on M9 | part-route-2, top-route-2 |
| Scan shift through every chain | pass | partition's five chains pass (5,587 flops); top not run on its final netlist | part-route-2 |
| Flat timing across the hierarchy | met | setup -37.0 ps, hold -64.1 ps at SS (partition outputs into the merge) | top-route-2 |
| Estimated against extracted net capacitance | median within 5%, 90% within 10% | partition 0.882 and 30.7%, top 0.761 and 8.5% (missed) | part-route-2, top-route-2 |
| Post-CTS margin against routed slack | no endpoint that met it fails | partition none of 12,261 after the ECO; top 6 (missed) | part-route-2, top-route-2 |

## RTL freeze

The RTL is frozen at commit 606591a, the last to change `rtl/`. The first
full pass at both levels called for no RTL change: its misses are physical
and are listed in `signoff/pending`. A later RTL change needs a reason from
a report, a review or a failing test, and names it in its commit.

## Tools

The project needs the installed `signoff` command (sign-off of every level),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and, for
`make model` only, the Debian package `rumur`.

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
| `make scan-shift`, `make scan-shift-cases` | the scan shift simulation of both levels, and its bad cases |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks |
