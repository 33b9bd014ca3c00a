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

## Releases

| Release | What | Commit | State |
|---|---|---|---|
| 2.0 | partition part-route-5, top top-route-13 | 3bb59fe | signed off at both levels (`runs/release_2_0.rst`); its history is in `runs/history.rst` |
| 2.1 | ECO 1 on release 2.0's databases: a saturated overflow flag is cleared with its count, and a busy unit's scanner visit no longer costs it a record slot (`doc/integration.rst`, Release 2.1) | ae93cf1 | partition part-eco1-7 SIGNOFF PASS (setup +12.2 ps, hold +5.2 ps; `runs/part_eco1_7.rst`); top top-eco1-2 SIGNOFF OPEN, 29 checks passed and frozen open on its `tool:` row, with `make top-eco1-unchanged` standing in; the project's own ECO checks pass (`runs/top_eco1_2.rst`); not yet rebuilt from a clean checkout |

Scripts and patches that no build runs stay in `eco/unbuilt`. The release
2.0.1 candidate's hold round (`release_2_0_1_hold_round.patch`) runs at
commit 2cd87c5. The per-line accepted counters (`rtl_accepted_counters.patch`
and its reset check patch) run at commit 5285a7d, with their record in
`runs/part_eco1_1.rst`.

Release 2.0's databases came out byte for byte the same in a clean rebuild
on the machine that built them. A rebuild on an Intel Xeon machine matched
the release's figures at every stage it reached (the top's rerouting ECO,
`runs/rebuild_intel_1.rst`). A later rebuild on an AMD EPYC machine
(`runs/rebuild_amd_1.rst`) ran to the top's final database with release
2.0's figures, and every stage that both rebuilds checksummed is the same
but the top's 5_1_grt database, whose netlist and next stage agree. An
earlier clean run on an AMD EPYC machine had read a different top layout
from the rerouting ECO on (`runs/release_2_0.rst`).

The table gives release 2.0's figures; ECO 1's are in its run record.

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


## Open

- ECO 1's partition closes with +12.2 ps of setup and +5.2 ps of hold
  (part-eco1-7), little room for a rebuild on another machine, and
  `make signoff` has not been run from a clean checkout on release 2.1.
- ECO 1 at the top (`abarb_top_eco1`): sign-off's frozen check stops on a
  final database equal to its start, which the top's ECO leaves as released
  (`signoff/pending`, a `tool:` row); `make top-eco1-unchanged` stands in
  and requires the two files to be equal byte for byte.
- Mutants of ECO 1's partition that survive sign-off's draw with no test
  that catches them: 0, 105 and 107 (`runs/part_eco1_6.rst`); 20 and 98
  cannot be shown at the ports.
- The pipeline model holds one trailing visit a run (protocol models page).
- ECO 1's `scenarios` run replays the protocol models' scenarios in `make
  eco1-bench` and CI only: sign-off's bench takes twelve runs, all taken.
  Neither scenario file holds `merge_ready` low, and `revisit_busy_unit`
  passes on release 2.0's RTL too, so it does not tell the releases apart.
- The bench's `corner` run skips a trace line of fewer than five words
  without an error.
- The capacitance correlation at both levels, in `signoff/pending` with its
  figures and cause (`doc/parasitics.rst`); three estimates measured at each
  level.
- Surviving mutants and their tests are listed in the run records.

## Tools

The project needs the installed `signoff` command (sign-off of every level),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with
read_slang and its ABC (`yosys-abc`, which ECO 1's cone comparison runs to
prove cones equal), OpenROAD, OpenSTA, Verilator, Icarus Verilog and, for
`make model` only, the Debian package `rumur`. The scan shift simulation runs
the final netlists in Verilator with cell models that Yosys writes from the
kit's Liberty at run time.

Where sign-off cannot express the design, the item stands in
`signoff/pending` with a reason that starts with `tool:`, and the project's
own check that stands in is named there. One such row is open: sign-off's
frozen check on ECO 1's top (`abarb_top_eco1:frozen`) stops with "frozen.start
is the final layout itself", because the top's ECO leaves the top's final
database exactly as released; `make top-eco1-unchanged` stands in. The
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
| `make eco1-src`, `make eco1-bench` | the RTL, model and bench with the patches of `eco/` applied, in `build/eco1/src`, and the bench on that copy, including the `scenarios` run that replays the protocol models' scenarios in `tests/cases/murphi` |
| `make eco1-bench-before`, `make eco1-bench-case` | the patched bench and model on release 2.0's RTL, where the repairs' checks in `overflow`, `same_unit` and `scenarios` must fail, and the `scenarios` run on the patched copy with one expected number wrong, which it must reject |
| `make part-eco1` | ECO 1 on the released partition database: the patched synthesis, the cone comparison (`scripts/eco_cones.py`) and the ECO stage (`flow/abarb_part/eco1.tcl`), then the final report and GDS, in `build/eco1/part` |
| `make part-eco1-views`, `make top-eco1` | the ECO partition's views, with its LEF compared with the release's, and the top's ECO stage on the released top database |
| `make stage-table` | each stage's database checksum and figures for both levels, into `build/stage_table.csv` (`scripts/stage_table.py`) |
| `make signoff` | both levels from a clean checkout to GDS, ECO 1 included, `signoff run` on each, and the project's own checks: the partition's sign-off runs beside the top's flow, the top's beside the own checks (logs in `build/logs/signoff`); `SIGNOFF_FLAGS=--record` records the figures in `runs/signoff.csv` |
