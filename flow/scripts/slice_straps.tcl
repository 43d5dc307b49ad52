# Slice strap geometry

# M6 straps are also the slice's supply pins, so the pin edge gives up their tracks.
# M5 straps stand at half the M6 pitch, since the M1 and M2 rails between them set most of
# the drop, which the slice must hold to 0.4%. Over the macros they are denser again, and
# wider, since each macro draws about 11 mA through the vias from its M4 rails up to M6.
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set strap_m5_macro {width 0.216 spacing 0.072 pitch 1.08 offset 0.25}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
