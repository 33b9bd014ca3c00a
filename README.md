# A/B line arbiter

`abarb_top` is the A/B line arbiter of a market-data feed-handler ASIC. The
exchange publishes each multicast group on redundant A and B lines. The
arbiter passes the first copy of every message in each matching unit's
sequence order, drops the second copy, holds early arrivals until their gap
fills, and reports gaps that time out. It is built on ASAP7 at 850 MHz as a
top level and one hardened partition (`abarb_part`, 128 units) placed six
times, with 36 SRAM macros, and serves as the lead vehicle of our
OpenROAD-flow-scripts production flow.

![Placed top level with its six partitions (top-place-3)](runs/top_place_3.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, integration notes in `doc/integration.rst`, and the
design review in `doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels are placed and globally routed
as trials. No clock tree, detailed routing or GDS exists yet, scan chains are
not stitched, and RTL freeze has not been declared. Each figure below names
the run that made it (`runs/runs.rst`, whose records give the commit). The
bench figures come from `signoff run --only bench` on the commit that last
changed this page, where six of the twelve bench runs fail. They are
listed in `signoff/pending` with their first error.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 35 ps setup uncertainty | 1.176 ns | partition WNS +126 ps, top WNS +340.5 ps, placed, ideal clocks (estimates) | part-place-3, top-place-3 |
| Hold at FF, 8 ps uncertainty | no violation | not measured: no clock tree or hold repair yet | |
| Line rate, even workload | 1,000 per 1,000 cycles | 1,000 | bench run `workload` |
| In-sequence latency | at most 9 cycles | 8 | bench run `latency` |
| Capture bus latency | exactly 3 cycles | 3 | bench run `capture` |
| Placed instances | about 183,000 | 180,260 with taps and macros, before the clock tree and hold repair | part-place-3, top-place-3 |
| Partition outline | 1:1.8 at 54% | 1:1.79, 54.1% | part-place-1 |
| Top plain channels | at most 12 um | 10.04 um between partitions, 10.02 um at the edges | top-place-3 |
| Spine | from 60 um, confirmed by global route | 75 um, 2,336 overflow left | top-place-3 |
| SLVT share | at most 28% of instances | 0% in the partition at placement | part-place-1 |
| Static IR drop | 1% partition, 2% top | not measured | |
| Estimated against extracted net capacitance | median within 5%, 90% within 10% | not measured: no routed database | |
| Post-CTS margin against routed slack | no endpoint that met it fails | not measured | |

Open items are listed in `signoff/pending`.

## Tools

The project needs the installed `signoff` command (sign-off of every level),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
read_slang, OpenROAD, OpenSTA, Verilator and, for `make model` only, the
Debian package `rumur`.

## Test

    .ci/run

which runs `make ci` (about 10 minutes on this machine): sign-off's lock, design and bench checks at both levels,
the partition flow through global placement with the project's floorplan
check (and its bad case), `signoff run --early` at both levels, and the top's
floorplan check on its bad case. Mutants join CI once every bench run passes.
The protocol models run outside CI with `make model`.

## Make targets

| Target | What it does |
|---|---|
| `make ci` | what CI runs |
| `make bench` | the testbench on the RTL with Verilator |
| `make model` | the Murphi protocol models (outside CI) |
| `make kit` | the kit-derived don't-use list, clock cells, layer RC and stage margins |
| `make part-place` | the partition through placement |
| `make part-abstract` | the partition's LEF and Liberty for each corner |
| `make top-place` | the top through placement |
| `make signoff` | both levels as far as the flow goes, then the whole sign-off of each (fails until the design is routed) |
