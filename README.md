# A/B line arbiter

`abarb_top` is the A/B line arbiter of a market-data feed-handler ASIC. The
exchange publishes each multicast group on redundant A and B lines. The
arbiter passes the first copy of every message in each matching unit's
sequence order, drops the second copy, holds early arrivals until their gap
fills, and reports gaps that time out. It is built on ASAP7 at 850 MHz as a
top level and one hardened partition (`abarb_part`, 128 units) placed six
times, with 36 SRAM macros, and serves as the lead vehicle of our
OpenROAD-flow-scripts production flow.

![The top level with its six partitions, routed with no violation (top-route-12; top-route-13 moved no cell or wire)](runs/top_route_12.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, integration notes in `doc/integration.rst`, the clock
tree in `doc/clocking.rst`, the power grid and bumps in `doc/power.rst`, the
design review in `doc/design_review.rst`, and the per-layer RC, stage margins
and their correlation in `doc/parasitics.rst`.

## State: top-route-13 on part-route-5, signed off

Release 1.0 is the design and flow of commit 2ec7932, built and judged by
`make signoff SIGNOFF_FLAGS=--record` (the release run, `runs/release_1_0.rst`:
partition part-route-4, top top-route-7). Later runs of the same command
rebuilt the top's final stage, the rerouting ECO on the first extraction
(`flow/common/eco_route.tcl`): top-route-8 to top-route-10
(`runs/top_route_10.rst`) and top-route-12 (`runs/top_route_12.rst`, on
part-route-5: one FF hold endpoint 0.122 ps short).

The latest run is release 2.0 (`runs/release_2_0.rst`): `make signoff
SIGNOFF_FLAGS=--record` on commit d965dad in a fresh clone of main with an
empty build folder, started 09:30 UTC on 2026-12-28; both sign-offs had
passed by 15:18. It built both levels from synthesis and gave the same files as the earlier runs byte for byte:
the partition's final database equals part-route-5's (commit 0c2dc76,
`runs/part_route_5.rst`), and the top's routed and final databases, netlist
and extraction equal top-route-13's (`runs/top_route_13.rst`), whose
stages had been built across several runs of one scratch clone. The figures
below are part-route-5's and top-route-13's, which this run read again,
unless a run is named.

**Both levels are signed off.** `abarb_part` reads SIGNOFF PASS (27
checks, part-route-5) and `abarb_top` SIGNOFF PASS (28 checks,
top-route-13), and release 2.0 gave both from a clean checkout: drc, lvs,
setup and hold at every corner, the slew and capacitance limits, port skew,
clock slew, IR drop, power, equivalence and every function check pass.
Flat timing across the hierarchy meets setup and hold in both modes at SS
and FF. The project's own checks pass except the two capacitance
correlations, which stay open in `signoff/pending`. Each figure below
names its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 1.176 ns | partition +28.6 ps; top +26.8 ps after its ECOs, through the partitions' views; flat +26.8 ps | part-route-5, top-route-13 |
| Hold at FF and SS, 8 ps uncertainty | no violation | partition +0.6 ps at FF, +16.8 ps at SS; top +3.0 ps at FF, +21.7 ps at TT, +32.3 ps at SS (top-route-12: -0.122 ps at FF); flat +0.6 ps at FF and +19.5 ps at SS | part-route-5, top-route-13 |
| Port registers within 5% of the period of the mean clock arrival | 58.8 ps | partition 42.0 ps; top 26.1 ps at SS | part-route-5, top-route-13 |
| Clock slew at TT | 60 ps | partition 38.2 ps; top 42.0 ps | part-route-5, top-route-13 |
| Slew at SS | 0.32 ns | partition within, worst 0.2664 ns; top within, worst 0.3195 ns, no capacitance pin (top-route-10: 1 pin over, 0.3224 ns) | part-route-5, top-route-13 |
| Line rate, even workload | 1,000 per 1,000 cycles | 1,000 | bench run `workload` |
| In-sequence latency | at most 9 cycles | 8 (9 where the timeout scanner issued the same unit in the cycle before) | bench run `latency` |
| Capture bus latency | exactly 3 cycles | 3 | bench run `capture` |
| Line and branch coverage | 90% | partition 99.4% and 99.4%; top 99.6% and 98.3% | part-route-5, top-route-13 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control logic | partition 29 of 30 and 17 of 20 in control logic; top 26 of 30 and 19 of 20 | part-route-5, top-route-13 sign-off |
| Placed instances | about 183,000 | 200,353 in top-route-2: the top's 32,344 cells and 8,139 taps, and six partitions of 23,740 cells, 2,899 taps and 6 macros; top-route-13's top has 41,485 standard cells, and part-route-5 24,040 cells | top-route-2, top-route-13, part-route-5 |
| Partition outline | 1:1.8 at 54%, at most 18,000 um2 | 100.22 x 179.55 um (1:1.79, 17,995 um2), 56.4% routed (part-route-4: 56.1%) | part-route-5 |
| Top outline and plain channels | at most 155,000 um2, channels at most 12 um | 340.85 x 454.14 um (154,793 um2), channels 10.08 um | top-route-13 |
| SLVT share | at most 28% of instances | partition 0.5%, top 7.8% | part-route-5, top-route-13 (`make checks`) |
| Static IR drop | 1% partition, 2% top | partition 0.69%; top 1.31% on VDD and 1.54% on VSS from the bump array | part-route-5, top-route-13 |
| Scan shift through every chain | pass | partition: 5 chains, 5,587 flops; top: 9 chains, 46,414 flops through the partitions' chains, all pass with the full pattern in Verilator | part-route-5, top-route-13 |
| Flat timing across the hierarchy | met | met in both modes: setup +26.8 ps at SS, hold +19.5 ps at SS and +0.6 ps at FF, with the coupling at the partitions' ports counted (top-route-12 read -11.9 ps at SS without it) | top-route-13 |
| Estimated against extracted net capacitance | median within 5%, 90% of nets over 20 um within 10% | estimate after global routing: partition median 1.384 and 49.3% of long nets within 10%, top 0.903 and 26.2% (missed); placement estimate: partition 0.946 and 41.5%, top 0.781 and 12.3% | part-route-5, top-route-13 |
| Post-CTS margin against routed slack | no endpoint that met it fails | partition none of 12,261; top none of 30,647 | part-route-5, top-route-13 |

## Closed and open

Closed: the sign-off of both levels (part-route-5 and top-route-13,
SIGNOFF PASS, rebuilt from a clean checkout by release 2.0), with the partition's setup under a grounded wire on every M6
track (`make coupling-part`: +29.1 ps); at the top, detailed routing with
no violation, drc and lvs, setup, the slew and capacitance limits
(top-route-12: a cell that took its threshold twin keeps its place in the
rerouting ECO's legalization), hold at every corner (top-route-13: the hold
round by threshold swaps on the final extraction), port skew, clock slew at
TT (the leaves reshaped after the tree, `doc/clocking.rst`), IR drop,
power, placement, levels, equivalence, the rtl check and every function
check; flat timing in both modes (top-route-13, with the coupling at the
partitions' ports that `read_spef -path` had dropped, `doc/integration.rst`);
scan shift on both levels' final netlists; the locked outline goals at both
levels.

Open, in `signoff/pending` with its figure and cause:

- the capacitance correlation at both levels: short nets carry the router's
  gcell stubs in the partition, and the top's spine packs its wires more
  tightly than the partition's track use that the layer figures take
  (`doc/parasitics.rst`); three estimates measured at each level.

Surviving mutants: partition 19, 96 and 109, which no output can show in a
short run (a write value that no write stores, the time base's reset that
every trusted start cancels, a 32-bit counter's saturation), and 102 (the
time hold's term in the scanner), for which no test has been written; at
the top 6 (as partition 19), 3 and 30 (clock-gate enables, which only save
power), 101 (a release term that is false whenever a new head is written)
and 28 (line B's blocked flag, not yet shown by a test).
The hand-off views are built by `make handoff` (run inside both runs),
and the integration notes are in `doc/integration.rst`.

## RTL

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

## Tools

The project needs the installed `signoff` command (sign-off of every level),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog and, for
`make model` only, the Debian package `rumur`. The scan shift simulation runs
the final netlists in Verilator with cell models that Yosys writes from the
kit's Liberty at run time.

Where sign-off cannot express the design, the item stands in
`signoff/pending` with a reason that starts with `tool:`, and the project's
own check that stands in is named there. No such row is open: the
partitions' `scan_in` pins that the top's chain stitching rewires after
synthesis, once such a row, are held at the RTL's 0 in the top's
`[[inserted]]` entry, since with `scan_en` at 0 they reach only scan inputs
that the flops ignore; `make scan-shift` tests the chains themselves.

## Test

    .ci/run

which runs `make ci` (13 to 18 minutes on this machine; on commit 172efee, 15 min 55 s from a clean clone with an empty HOME, beside top-route-8's final stage): sign-off's lock,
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
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-final` | the top stage by stage; `top-final` runs the rerouting and the footprint ECO (kept as `6_eco.odb`), then the hold round by threshold swaps (`flow/common/eco_hold.tcl`), the final extraction and the GDS |
| `make checks`, `make checks-cases` | reset simulation, SLVT share and outlines, and their bad cases |
| `make timing`, `make timing-cases` | flat timing across both levels and the two correlations, and their bad cases |
| `make scan-shift`, `make scan-shift-cases` | the scan shift simulation of both levels in Verilator, and its bad cases |
| `make coupling-part`, `make coupling-cases` | the partition extracted and timed with the top's M6 above it, and its bad case |
| `make abstract-check`, `make abstract-check-case` | the partition's hand-off Liberty (late views for setup, early views for hold) against flat timing of its port paths at SS and FF, and its bad cases |
| `make bench-cases` | the bench's gap-timer runs on RTL with the time_stop fix taken out, which must fail |
| `make handoff` | the hand-off views of both levels into `build/handoff` |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the project's own checks: the partition's sign-off runs beside the top's flow, the top's beside the own checks (logs in `build/logs/signoff`); `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv` |
