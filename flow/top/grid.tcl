# bfc_top M7 straps, shared by the power grid and the pin plan
# The offset is the first strap's centre line. The straps keep their place
# against the banks, which stand a strip's width (2.268 um) from the west edge.
# VDD and VSS alternate every half pitch.
array set m7_strap {width 0.544 pitch 10.8 offset 4.428}
