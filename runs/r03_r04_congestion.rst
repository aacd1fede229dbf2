r03 and r04: congestion at the column mouths
============================================

r02 left 41 tracks of global-route overflow before the repair on global
routes and 75 after it, each edge over by one or two tracks. Detailed routing
cleared all of them in five passes. The overflow gathers in the gcells that
hold the M5 straps near x = 54.3, 91.8, 102.9 and 113.7 um. There the M2 to
M5 via stacks of the grid block one M4 track in five.

Placement's own congestion check ran without the router's layer
adjustments, so it showed no overflow at all. It now sets the same ones, and
r02's placement then reads 464 tracks, tightest at the mouth of column 2
(91.2, 70.7 um).

Two ways to spread the logic were tried and both were taken back:

==================================== ======== ========= ========== ========
Run                                  placed   at route  after      setup at
                                     (tracks) (tracks)  repair     SS (ps)
==================================== ======== ========= ========== ========
r02, density 0.72                    464      41        75         +9.2
r03, density 0.50                    276      592       557        +13.1
r04, soft keep-out over the columns  130      284       938        +3.7
==================================== ======== ========= ========== ========

Both looked better at placement and worse at the router. In r03 the columns
held about as many cells as in r02 (3,305 against 3,400 above the macro
bottom), so the loss came from the band below the macros, where the clock
tree and 4,700 hold buffers went in after placement. In r04 the columns held
33 cells after placement and 85 after the clock tree. The SRAM drivers then
sat in the band, and we take it that the SRAM nets, which all leave a column
through its mouth, grew longer there. Placement's check therefore does not
foretell the route stage on this floorplan, and the density stays at 0.72.

The overflow that is left stays open. Fewer M5 straps would free the M4
tracks at the straps, but sign-off already reads a static drop of 0.69% on
VDD against the limit of 1.0%, so the grid was left as it is.
