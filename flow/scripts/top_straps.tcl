# Top strap geometry

# M5 and M6 serve the spine and channels, M7 ties the slices' M6 pins, and M8 and M9 carry
# the mesh from the bumps. M7 straps also cross the north and south pin edges.
# M8 and M9 are at the deck's widest strap (2 um) and its 1 um spacing to the other rail,
# since the sign-off resistance of both (0.4 ohm a square) is that of M7.
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.096 pitch 10.8 offset 2.0}
set strap_m8 {width 2.0 spacing 1.0 pitch 6.0 offset 3.0}
set strap_m9 {width 2.0 spacing 1.0 pitch 6.0 offset 3.0}

# Over the slices M7 stands at the slices' M6 pitch, one strap pair on each pin pair
set strap_m7_slice {width 0.544 spacing 0.096 pitch 5.4 offset 4.7}

# Over each staging macro M6 and M7 are dense too, since each macro draws about 11 mA
set strap_m6_staging {width 0.288 spacing 0.096 pitch 1.08 offset 0.2}
set strap_m7_staging {width 0.544 spacing 0.096 pitch 1.28 offset 0.2}
