A/B line arbiter: power grid and bumps
======================================

The chip feeds ``abarb_top`` from an array of VDD and VSS bumps that land on
the block's M9. M8 and M9 carry only power and spread the current from the
bumps over the whole block. M7 and M6 take it down to the top's own M5 straps
in the spine and the channels, and to the M5 straps that are each partition's
supply pins. The partition's grid (M1, M2 and M5) stays inside the partition
and is signed off with it. ``flow/abarb_top/pdn.tcl`` builds the grid and the
bumps, finding the partitions and the straps by query.

Budget
------

The specification allows a static drop of 3% a rail, shared as 1% for the
partition and 2% for the top. The partition's own sign-off of part-route-2
measured 0.69% (4.82 mV). We size the top for 1.3% (9.2 mV), the top's 2% less
the partition's share, so that the drop from a bump to a partition's cells
stays within the top's 2%.

The workload of top-route-2 draws 295.7 mW, 422 mA a rail at 0.7 V, of which
the six partitions take 45.18 mW each. A partition covers 100.2 x 179.6 um, so
it draws 3.59 A/mm2, against 2.73 A/mm2 over the whole block. The densest
logic of the top is the broadcast register in the spine, which draws up to
about 11 W/mm2 in 10 um squares, so the spine's lower grid is denser than the
drop over the whole block would need.

Sign-off gives a hardened partition's current to the middle of each of its M5
supply pins, so all of a partition's 64 mA enters the top's grid along the
partition's middle row. The top's grid over a partition is laid out for that.
A VDD and VSS pair of M6 straps straddles the middle row, 48 nm from it, M7
crosses it every 5.4 um, and a pair of M8 straps straddles it as well. The M8
pitch is the distance between the two rows' middle rows divided by 42
(6.061 um), so that both rows get the same M8 pair.

Bump pitch
----------

M8 and M9 straps of 2.0 um at about 6.0 um a rail give each rail a sheet of
R = 0.4 x 6.0 / 2.0 = 1.2 ohm a square in each direction (0.4 ohm a square is
the resistance of M8 and M9 in sign-off). A bump that feeds an area A at a
current density J sees a drop of about

   dV = J R A / (2 pi) x (ln(r / a) - 1/2), with r = sqrt(A / pi),

at the edge of its area, where a is the radius of the pad (about 9 um for a
16 um pad). We give the bump array a third of the 9.2 mV, 3 mV, which at the
partitions' 3.59 A/mm2 allows A = 4,500 um2 a bump, or a checkerboard of
about 47 um. The array follows the floorplan below that: the rows are 42.43
um apart, six from the south row's middle to the north row's, so a row
passes over each partition's middle row, and the columns are 36.77 um apart,
three to a partition column. That gives A = 3,120 um2 and 1.6 mV.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pitch
     - 36.77 um (x) by 42.43 um (y), VDD and VSS in a checkerboard
   * - Same-rail bumps
     - 56.1 um apart on the diagonal, 3,120 um2 each
   * - Count
     - 99 in 9 columns and 11 rows: 49 VDD and 50 VSS
   * - Pad
     - 16 x 16 um, above M9
   * - Pin
     - one block pin a bump, with a 2.0 x 16 um box on each M9 strap of its
       net under the pad (2 or 3 a bump, 114 for VDD and 111 for VSS)
   * - Current
     - 8.6 mA a bump on average, 11.2 mA over a partition

Straps
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Where
     - Width (um)
     - Spacing (um)
     - Pitch a rail (um)
   * - M9 (vertical)
     - whole block
     - 2.0
     - 1.0
     - 6.0
   * - M8 (horizontal)
     - whole block, a pair on each partition row's middle row
     - 2.0
     - 1.0
     - 6.061
   * - M7 (vertical)
     - whole block, in step with each partition over it
     - 0.544
     - 0.192
     - 5.4
   * - M6 (horizontal)
     - over the partitions, a pair straddling the middle row
     - 0.544
     - 0.096
     - 5.4
   * - M6 (horizontal)
     - spine and channels
     - 0.544
     - 0.096
     - 10.8
   * - M5 (vertical)
     - spine and channels
     - 0.12
     - 0.072
     - 2.7
   * - M1, M2
     - rows, following the cells' rails
     - 0.018
     -
     - 0.54

M8 is at its widest (2.0 um) and M8 and M9 at their wide-metal spacing. M8 and
M9 cover two thirds of their layers, M7 a fifth, M6 a fifth over the
partitions and a tenth over the spine.

Via stacks
----------

Every crossing of two straps of one net gets a via array. Above M6 the kit's
rules need wider cut pitches than pdngen's default arrays: 78 nm for V6, so
that its cuts stand 46 nm apart where the rules want 45 nm, and 114 nm for V8,
for the wide-via spacing.

.. list-table::
   :header-rows: 1

   * - Via
     - Array
     - VDD
     - VSS
   * - V8 (M8 to M9)
     - 2.0 x 2.0 um, 17 x 18 cuts at 114 nm
     - 4,200
     - 4,275
   * - V7 (M7 to M8)
     - 0.544 x 2.0 um, 7 x 26 cuts at 78 nm
     - 4,590
     - 4,590
   * - V6 (M6 to M7)
     - 0.544 x 0.544 um, 7 x 7 cuts at 78 nm
     - 4,394
     - 4,398
   * - V5 (M6 to M5)
     - 0.12 x 0.544 um, 2 x 8 cuts, 3,762 a rail on the partitions' pins
     - 5,034
     - 5,074
   * - V2 to V4 (M2 to M5)
     - a stack where a row's M2 rail crosses an M5 strap of its net
     - 22,345
     - 23,150

Arrays cut by the die's edge or a partition's halo have fewer cuts. The
counts are those of the grid built on the floorplan of top-route-2.

Measured drop
-------------

The sign-off of top-route-2 fed each rail over its eight M9 straps, which were
then the block's supply pins, and read 12.2% on VDD (85.4 mV) and 11.9% on VSS
(83.0 mV), worst in the north row's middle partition. About 40 mV of that lay
in the partitions' own M5 pins, between their middle, where a partition's
current enters, and the nearest M6 straps of the old grid 5.3 um away, in
0.12 um of M5 at 3.9 ohm/um. Most of the rest lay in the old M6 (0.288 um
every 10.8 um) and M7 (every 21.6 um), which carried that current sideways to
M8.

The new grid was measured in a scratch run on the top-route-2 database with
the new grid. The routed database had its old grid and supply pins removed
and this grid and its bumps built in their place. Its signal wires on M6 and
M7 were left as they were, so the database serves for the drop only, and the
new grid has not yet been through placement and routing. The sign-off's
``grid``, ``power`` and ``ir`` checks ran on it with the partitions at their
own run's 45.18 mW.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Worst point
   * - Sign-off of top-route-2, old grid, fed at 8 M9 straps
     - 12.20% (85.4 mV)
     - 11.86% (83.0 mV)
     - partition ``g_part[4]``, middle row
   * - Scratch run on the top-route-2 database with the new grid, fed at the
       bumps (114 VDD and 111 VSS pin boxes)
     - 1.31% (9.2 mV)
     - 1.49% (10.4 mV)
     - VDD in the spine at (111.9, 234.6) um, VSS in ``g_part[4]``, middle
       row

Both rails are within the top's 2%. VDD meets the 1.3% that leaves room for
the partition's own 0.69%, and VSS misses it by 0.2% (1.2 mV). The worst VDD
point lies in the spine's broadcast register, the densest logic of the top,
and the partitions' middle rows follow within 0.3 mV. On VSS the partitions
of the middle column are worst, with the broadcast register 0.4 mV behind. Check ``grid`` passed on the
same database (every rail in one piece, fed at its bumps), and
``check_power_grid`` found no unconnected shape when the grid was built on the
floorplan of top-route-2 as the flow builds it.

Routing with the grid
---------------------

top-route-3 was the first run of the flow with this grid. Its global route
ended with 2,391 overflow, 2,220 of it on M6 in the spine: the 0.544 um M6
straps took about a tenth of M6's tracks there, and the M6 pairs every 5.4 um
a fifth over the partitions, where the spine's horizontal signals spill over.
top-route-4 therefore keeps top-route-2's 0.288 um M6 straps every 10.8 um
outside the partitions and one 0.544 um pair every 10.8 um over them (the pair
that straddles each partition's middle row stays), and M7 every 5.4 um feeds
M6 at each crossing. Its global route had no overflow. top-route-5 carries
the same grid and is the first routed database with it (352 router
violations left, see its run record): sign-off read 1.33% (9.3 mV) on VDD,
worst at partition 0, and 1.56% (10.9 mV) on VSS, worst at partition 4,
against the limit of 2% and against 1.31% and 1.49% in the scratch run with
the thicker M6. Workload power at TT was 299.4 mW.
