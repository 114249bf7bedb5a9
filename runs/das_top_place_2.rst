das_top_place_2: width of the top region
==========================================

The top region sits east of band 3 at the height of a copy (1054.62 um). Its four two-port
SRAMs (402.61 x 219.77 um) stand two side by side along the north edge (R0, pins facing south)
and two along the south edge (MX, pins facing north), so the rows of SRAMs alone take 814.8 um
with their halos. The committed floorplan added a 60 um strip east of them, which made the
region 878.4 um wide. With the present netlist (261,903 um2 of cells, flops counted as their
scan twins) the area alone asks for 789 um at 56%.

The search was for an arrangement that keeps every SRAM's pins facing the logic and needs less
width:

- One SRAM to a row in four rows. The pins of the two middle SRAMs then face each other across
  a middle band, and those of the outer ones face the bands beside them. The SRAMs take
  879 um of the 1054.6 um height, which leaves 175 um for three bands of logic with halos,
  about 50 um each, and the middle SRAM rows would stand across band 3's lanes, whose pins lie
  between 409 and 650 um.
- SRAMs turned by 90 degrees, in columns with their pins facing east and west. The floorplan
  rules take R0 and MX only, and the SRAMs' Metal4 supply pins would run along the Metal5
  straps that have to cross them.

Neither is legal here, so the two rows stay. The strip east of the SRAMs is dropped instead,
because the logic between the rows (607 um high) reaches the east edge and its pins. The region
is now exactly as wide as the SRAM rows, and the die loses 62 um.

=================================== ============ ============
figure                              878.4 um     816.0 um
=================================== ============ ============
top region width                    878.4 um     816.0 um
die                                 5246.4 um    5184.0 um
cells over the top region's rows    51.0%        57.0%
cells over all rows (west margin)   49.3%        54.9%
worst setup, placed, ideal clocks   -0.650 ns    0.770 ns
worst hold, placed, ideal clocks    0.027 ns     0.002 ns
=================================== ============ ============

Both were placed from the same netlist, SDC and partition views. The setup figure of the wider
region comes from a configuration check path in ``top_front`` that placement spread further,
not from the width as such, and timing repair later closes either. After routing the region
holds 58.5% (run das_top_route_2), inside the 52 to 62% that the floorplan check allows.
