Clock tree of the top
=====================

``core_clk`` reaches about 11,500 registers in the top and the clock pins of
six partitions. Each partition has its own tree behind its pin, and its
timing views give that pin the partition's mean insertion delay (288 ps at
SS) as a clock tree path. The top's tree is built so that the partitions'
registers and the top's registers see the same edge, and so that the port
registers (line inputs, capture pipe, merge output) arrive at the mean
clock arrival that the port budgets count from. The script is
``flow/abarb_top/cts.tcl``. It finds every object by query: the partitions
by their master, the clock pins by the clock nets' loads, the spine from the
partitions' rows and the trunk's height from the register regions.

Structure
---------

``core_clk`` enters on the south edge beside the channel between the
first and the middle column. That channel has no rows, so a BUFx16f at its
foot drives one wire up the channel to a BUFx16f at the spine's south edge,
which drives the trunk's centre buffer in the middle of the spine. The trunk
runs at the height of the widest band of the spine that no register region
covers (y = 211.3 um in top-route-2's floorplan). From the centre a BUFx16f
goes half a column pitch east and one west, and each of them drives two
BUFx12f taps over the column centres, so every tap is reached through the
same cells and the same length of wire. The middle column has one tap from
each half: its registers by their side of the centre, its partitions by
their row.

.. code-block:: text

        P5 pin                 P4 pin                 P3 pin
          |                      |                      |
      west tap --- west half --- centre --- east half --- east tap
      (x 60.2)     (x 115.3)      |        (x 225.6)    (x 280.7)
          |                  middle taps                |
        P0 pin               (x 170.4)                P2 pin
                                 |
                               P1 pin

      foot buffer at the core_clk pin --- channel wire (x 115.3) ---
      spine entry --- centre (x 170.4, y 211.3)

Each tap drives:

* a BUFx12f beside each partition clock pin that it serves, so the pin sees
  a short wire and a sharp edge,
* a gate branch (BUFx12f) to the clock gates of its registers,
* a register branch (BUFx12f) to the registers that no gate drives.

The registers of the reset synchronizers, which stand by their pins below
the south row, hang on their own branch at the foot of the channel. The
stock tree builder then buffers the branch nets and every clock gate's
output, and nothing above them, since ``cts.tcl`` names only those nets in
``CTS_ARGS``.

Leaves
------

Before the balance, ``cts.tcl`` reshapes the tree builder's leaves. On
top-route-6 the 43 registers over the clock slew limit at TT (60 ps) all sat
on leaf nets that were long for their load, for two causes read there. The
legalizer keeps every cell that is not in a region's group out of the
region, and the tree builder's buffers join no group: merge buffer 4's entry
0 had its leaf buffer 18 um below its 23 registers (109 ps). And the tree
builder's clustering leaves some leaves wide: line A's entry 0 spread 17
registers over 50 um (110 ps), and its H-tree takes the ring's few registers
without clustering (a ring head leaf 100 um along a channel, 126.6 ps). A
sink cluster diameter of 20 um, tried on the same placement, still left
leaves of 68 um. Every leaf whose registers' clock pins spanned a
half-perimeter under 40 um stayed under 54 ps (517 leaves). So each leaf
whose clock pins span more than 40 um is cut across its longer side into
two halves, the second driven by a copy of the leaf's buffer from the same
input net, until no leaf is wider; then every leaf buffer, with the tree
builder's dummy loads on its net, stands at its registers' centre and joins
their region's group. Only registers' clock pins count: the nets from a
gate branch to its clock gates are left as the tree builder made them.
Split like leaves (a scratch run), they put each copy at its gates' centre,
far from its source, and at global route the line inputs' gated registers
came out 75 ps late, which the placement estimate (M5 clock wire) had not
shown.

Scratch runs on top-route-6's placement, at SS, with the balance after
the reshaping and the final-route repair (``flow/common/grt_repair.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - top-route-6's tree
     - reshaped leaves
   * - Worst register clock slew, placement estimate
     - 67.5 ps (36 registers over 50 ps)
     - 43.6 ps
   * - Worst register clock slew, global route estimate
     - 99.5 ps (205 over 50 ps)
     - 47.3 ps (none over 50 ps)
   * - Top registers' largest distance from their mean, global route estimate
     - 26.6 ps
     - 33.3 ps (line A's entry 0)
   * - Balance: worst group off its target, placement estimate
     - 16.7 ps
     - 16.6 ps

Sign-off's clock slew limit applies at TT, where slews are lower than at
SS; the routed figures are those of the release run.

Balance
-------

After the tree is built, ``cts.tcl`` measures the mean arrival of every
group of registers at the slow corner: the registers behind one clock gate,
or the ungated registers on one leaf net. The target is the mean arrival of
the partitions' registers, which is each partition pin's arrival plus the
insertion delay that its Liberty gives. The delay that every group under a
branch needs goes in once, as BUFx4 stages ahead of the branch buffer. Each
group then gets its own stages ahead of its clock gate or leaf buffer, in
rounds that count the step that the round before measured (about 24 ps),
until every group lies within half a step of the target. Stages never go
between a leaf buffer and its registers, so the registers keep the edge of
the tree builder's buffers.

``ring_clk`` has a small tree of its own, laid out like the trunk of
``core_clk``: a BUFx16f at the foot of the same channel and one at the
spine's edge, a BUFx4 beside each partition's ``ring_clk`` pin, and
register branches (BUFx12f): one for the synchronizer and ring port at the
foot, and one for each column's registers in the spine, below which the
tree builder buffers the registers and the outputs of the two clock gates.
One branch for every spine register left three of the ring reset's copies,
120 um apart, on one leaf, which the repair after the tree buffered as a
long wire (177.8 ps of clock slew at TT on top-route-5). With a branch for
each column, top-route-6 still had two copies across one column on one
leaf (75 and 68 ps), and a ring head register that global placement put
into a south column channel's rows on a leaf 100 um long (126.6 ps); the
leaf split above takes both apart. Its port budgets are 4 ns, so it is not
balanced against ``core_clk``.

Choices
-------

.. list-table::
   :header-rows: 1

   * - Choice
     - Reason
   * - Trunk cells BUFx16f, taps and branches BUFx12f, delay stages BUFx4
     - All from the kit's clock-cell list (``CTS_BUF_LIST``). The trunk's
       runs are 55 to 190 um long and take the strongest buffer. A tap
       drives a few loads within half a column. BUFx4 is the smallest cell
       of the list and gives the most delay for its area.
   * - Channel run without repeaters
     - The channels between partitions have no rows. One BUFx16f drives
       the 185 um run.
   * - Trunk in the spine's widest free band
     - Cells placed inside a register region are moved out of it by the
       legalizer, so the trunk stays clear of the regions.
   * - Wire estimate ``set_wire_rc -clock -layer M5`` (the kit's layer RC)
     - The balance and the repair after it use the same estimate. The
       clock nets are routed on M4 to M7 (the global router's clock layers).
       M6 and M7 have less resistance than M5, so the trunk comes out
       faster than estimated, but it is shared by the partitions' pins and
       the top's registers alike, so the balance holds.
   * - No non-default rule (``-apply_ndr none``)
     - In the crowded spine the global router took the tree's rules off one
       net at a time and restarted its passes each time. A rule on the
       trunk alone has not been routed.
   * - Balance by delay stages, not by the tree builder's latency balance
     - The tree builder does not balance gated branches against ungated
       ones or against a block's insertion delay closely enough: the stock
       tree left the line inputs' write pointers 60 ps after the mean.

Measured figures
----------------

Both trees were built on a copy of top-route-2's placed database, with the
partition's final views. The own tree was built as the flow's tree step
runs it: ``cts.tcl`` before the tree builder with the resulting
``CTS_ARGS``, legalization, and ``cts.tcl`` again for the balance, without
the timing repair that follows it. The stock tree was built by the tree
builder with the earlier ``CTS_ARGS`` alone. Both were timed at SS (0.63 V,
100 C) with placement estimates and the kit's layer RC, after legalization.
Port skew is the largest distance of a port register's clock arrival from
the mean arrival of all the top's registers. Arrivals are midway between
early and late.

.. list-table::
   :header-rows: 1

   * - Figure at SS, placement estimates
     - Stock tree
     - Own tree
   * - ``core_clk`` mean arrival, top registers
     - 637.6 ps
     - 590.1 ps
   * - ``core_clk`` top registers, earliest and latest
     - 587.5 to 739.8 ps
     - 567.3 to 606.2 ps
   * - ``core_clk`` port skew (2,688 port registers, limit 58.8 ps)
     - 59.5 ps, 9 over
     - 11.4 ps
   * - ``core_clk`` partition pins, spread
     - 298.0 to 337.0 ps (39.0 ps)
     - 295.0 to 309.3 ps (14.3 ps)
   * - Partitions' registers (pin + 288 ps), mean
     - 601.7 ps
     - 591.0 ps
   * - ``ring_clk`` port skew (101 port registers, limit 500 ps)
     - 89.3 ps
     - 128.5 ps
   * - ``ring_clk`` partition pins, spread
     - 299.5 to 336.9 ps (37.4 ps)
     - 189.3 to 345.2 ps (155.9 ps)
   * - Largest slew at a register or partition clock pin
     - not measured
     - 57.9 ps
   * - Buffers added by the tree step
     - 1,074
     - 1,038, of them 215 delay stages

The flow's own tree step, run with this configuration on the same
database, gave the same figures after its timing repair (port skew 11.5 ps,
partition pins 295.0 to 309.3 ps, largest clock pin slew 57.9 ps). Its repair
found no setup violation at the stage margin and inserted 2,077 hold
buffers.

The routed sign-off of top-route-2, with the stock tree, read 83.1 ps of
port skew at SS, 24 ps more than the same tree's placement estimate above.
The own tree has not been routed yet. The slew limit of sign-off applies at
the typical corner, where slews are lower than at SS. The largest slew in
the tree (205 ps at SS) is at the input of a ``ring_clk`` partition buffer,
at the end of the run along the spine.
