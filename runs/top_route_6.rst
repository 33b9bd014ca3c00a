top-route-6: the broadcast register once per column, routed clean
==================================================================

top-route-6 takes the top from synthesis with six copies of part-route-3
(the views written from it one corner a session) and three changes (commit
e14abcf):

- the RTL registers each line's record once for each column of partitions
  (abarb_broadcast), each copy clock-gated on its two partitions' valids,
  in a floorplan region under its column's line pins, between the south
  merge buffers and the middle strip; one register for all six partitions
  had made each of its 590 bits one net across the die, and the detailed
  routing of top-route-4 and top-route-5 stalled beside its drivers (design
  review, the broadcast row);
- the channels between the south row's partitions keep rows, for the
  repeaters of the wires that climb from the south edge to the spine
  (top-route-5 read up to 0.727 ns of slew on them);
- ring_clk's spine registers hang on one branch for each column (one branch
  for them all left three ring reset copies 120 um apart on one leaf).

Why
---

See top-route-5: 345 of its 352 router violations lay beside the broadcast
register's drivers and their long-wire buffers.

Placement and global route
--------------------------

The placement repair inserted 6,638 buffers (top-route-5: 5,806) and read
607 capacitance violations before it (120): the line inputs' record mux
now drives three copies along the spine. The long-wire buffers of those
nets gather below the line inputs' region (455 BUFx4f in x 70 to 110 um,
y 210 to 215 um), with up to 1,096 signal pins in a 10 x 5 um bin, as many
as top-route-5's densest bin. Cell area is lower: on the global-route
database the densest bin of the spine covers 85.2% of its area
(top-route-5: 101.0%), and one bin lies over 85% (eight in top-route-5)
(``scripts/cell_density.tcl``). Global routing needed 13 extra passes
against overflow, as top-route-5 did, and ended with none; its repair
buffered 370 nets (998) and added 135 hold cells, with setup +20.2 ps
against the flow's margin.

Detailed routing
----------------

Violations after each pass: 33,253, 10,806, 9,293, 1,858, 777, 375, 185,
130, 45, 45, 28, 28 and 0 after the 13th pass, in 58 minutes on 8 threads
(top-route-5 after the same passes: 33,151, 12,343, 11,050, 3,584, 2,502,
1,918, 1,720, 1,471, 1,379, 1,199, 977, 815, 731, and it stalled). The
committed flow ran unchanged (``make -f mk/flow_top.mk top-route``): no
pass limit on the command line.

Final stage and ECO
-------------------

``make -f mk/flow_top.mk top-final``: the footprint-keeping ECO read setup
+13.5 ps and hold +0.4 ps before its swaps, and swapped drivers of 53 slew
violations to SLVT without clearing them. Its first sign-off (below, run A)
read setup -2.1 ps on one port path that the ECO had read at +13.5 ps, so
the ECO now goes on until 20 ps are spare at the top (commit 41d8e98). It
was run again on the final database with that setting, by hand with the
flow's own commands (ECO, ``do-6_report``, ``do-gds``): one AND2 took its
SLVT twin, and the ECO read +26.1 ps. The measured database (run B) is
that one. A rebuild from the committed files runs the ECO once with the
20 ps setting.

An ECO with rerouting (``ECO_ROUTE`` in ``flow/common/eco.tcl``, on a copy
of the final database, with the top's routing layers): repair_design
resized 25 cells and added 14 buffers for 50 slew violations, and the
router stopped three times with DRT-1231 (a scan-enable pin of a merge
buffer or broadcast flop without an access point), although the nets of
every cell within 2 um of a moved one were rewired too. It is not part of
the flow.

Sign-off
--------

Run A: ``signoff run signoff/abarb_top.toml -j 10`` on the database from
``top-final`` (44 min 35 s, every check). Run B: the same with
``--record`` on the database after the second ECO pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5 (without drc and lvs)
     - top-route-6, run A
     - top-route-6, run B
   * - Router violations
     - 352
     - 0
     - 0
   * - drc, lvs
     - not run
     - pass, pass
     - pass, pass
   * - Setup at SS (sign-off, through the views)
     - +15.9 ps
     - -2.1 ps (merge_ready into the skid entry's clock gate)
     - +10.4 ps
   * - Hold at FF / SS
     - +1.8 ps / +15.0 ps
     - +3.2 ps / +21.3 ps
     - +3.2 ps / +21.3 ps
   * - Port registers from the mean arrival, core_clk at SS
     - 40.2 ps
     - 30.7 ps (limit 58.8)
     - 30.7 ps
   * - IR drop (worst rail)
     - 1.56%
     - 1.56%
     - 1.54% (limit 2%)
   * - Slew over 0.32 ns at SS
     - 106 pins, worst 0.727 ns
     - 53 pins, worst 0.411 ns
     - 53 pins, worst 0.411 ns
   * - Capacitance over the limit
     - 23 pins
     - 1 pin (23.5 fF)
     - 1 pin
   * - Clock slew over 60 ps at TT
     - 18 pins, worst 177.8 ps
     - 43 pins, worst 126.6 ps
     - 43 pins, worst 126.6 ps
   * - Power at TT (workload)
     - 299.4 mW
     - 294.6 mW
     - 291.3 mW
   * - Cell area, placed cells
     - 7,809.5 um2, 37,260
     - 7,770.5 um2, 39,444
     - 7,770.5 um2, 39,444
   * - Wire, vias
     - 1,193,900 um
     - 1,209,341 um, 703,363
     - 1,209,341 um, 703,363
   * - Mutants (all, control)
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Flat timing, func (make timing-flat)
     - setup +8.4 ps, hold -2.2 ps at SS
     - setup -3.9 ps (the same port path), hold +7.8 ps at SS, +1.5 ps at FF
     - setup +8.4 ps (inside the partitions), hold +7.8 ps at SS, +1.5 ps at FF
   * - Stage margin (make timing-margins)
     - none of 28,283 fails
     - 1 of 30,647 fails
     - none of 30,647 fails
   * - Scan shift (make scan-shift-top)
     - 9 chains, 45,234 flops
     - not run
     - 9 chains, 46,414 flops, pass

Run A read SIGNOFF FAIL with 22 checks passed, failing slack (the port path above), levels (the partition's sign-off was older than the top's new RTL) and routing on its pending row; run B SIGNOFF FAIL with 24
passed, failing routing and record only on pending rows that nothing failed
under any more (removed since), and levels passed once the partition's run
was repeated (part-route-3 again SIGNOFF PASS, 29 checks: its sign-off
reads the top's RTL, which had changed). equiv and rtl were open on their
``tool:`` rows; holding the partitions' ``scan_in`` pins at 0 in
``[[inserted]]`` (the RTL's tie-off) made both pass in a run of those two
checks, and the rows were removed.

Run C: ``signoff run signoff/abarb_top.toml -j 8`` on run B's database
after commit f0601d0 (the broadcast's column mask as one vector, since
Icarus Verilog takes no packed array parameter; the logic is unchanged) and
with the ``[[inserted]]`` hold (59 min, beside the partition's sign-off and
a CI run): 26 checks passed, equiv and rtl among them, clocks and
electrical open on their rows, and levels and record failed. The
partition's sign-off, repeated for the RTL change (SIGNOFF PASS, 29
checks), ran at the same time and emptied its report folder as it began:
run C's power read 24.6 mW, without the partitions' share (run B: 291.3
mW), and levels found no partition run that had judged its GDS. The two
were not run one after the other again in this session, so run B's figures
stand as the record.

What is open on run B and why:

- Slew on 53 pins: the inverter after each broadcast copy's scan flop
  (SDFHx1 has only QN) is an INVx1 that drives its column's two partition
  pins, 13 to 24 um below and 51 to 61 um above the copies' band. The
  repairs before routing saw the nets within the limit; the footprint-keeping
  ECO swapped them to SLVT (0.411 ns left at worst), and an ECO that resizes
  needs the router (see above). At the cause: a stronger driver for the
  copies' outputs before routing, or the copies nearer the north pins.
- Clock slew at TT on 43 pins: a ring head register in the new rows of a
  south column channel, on a leaf of 9 registers over 100 um of the channel
  (126.6 ps); two gated leaves of about 20 registers each, line A's entry 0
  and merge buffer 4's entry 0 (up to 110 ps, cause not read); ring reset
  copies 1 and 4 on one leaf across a column (75 and 68 ps). The channel
  rows were meant for repeaters only.
- The capacitance correlation at the top (``make timing-rc``): median 0.913,
  26.6% of the 21,690 nets over 20 um within 10% (placement estimate 0.788
  and 12.7%).

The picture ``top_route_6.png`` shows the final database.
