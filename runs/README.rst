====
Runs
====

Each run that decided something has a record beside this table. Slacks are
in ns at the slow corner, hold before any hold repair where no clock tree
was built, and area is the placed cell and SRAM area in um2. A routed run
gives sign-off's slacks on extracted wires, with hold at its worst corner.
Overflow is that of global placement for the tile, and the gcell edges over
the adjusted capacity of global routing for the top. DRC counts the
router's markers.

==================================  ==============  ======  ======  ======  ========  ===  =======
Run                                 Stage reached   WNS     TNS     Hold    Overflow  DRC  Area
==================================  ==============  ======  ======  ======  ========  ===  =======
orc_tile-01-grid-and-chains         placement       -0.379  -0.379  -0.645  -         -    994,285
orc_tile-02-place                   placement       +0.079  0.000   -0.650  0.098     -    990,852
orc_tile-03-unit-bands (bands)      placement       -1.362  -5.846  -0.416  -         -    970,672
orc_tile-03-unit-bands (flat)       placement       -0.041  -0.041  -0.632  0.099     -    956,694
orc_tile-04-two-contexts (columns)  placement       -0.099  -0.099  -0.632  0.099     -    821,470
orc_tile-04-two-contexts (wedges)   placement       +0.409  0.000   -0.624  0.099     -    821,494
orc_tile-05-timing-rtl              placement       +0.790  0.000   -0.620  0.099     -    833,814
orc_top-01-place                    placement       +0.680  0.000   -0.666  15        -    -
orc_top-02-chains                   placement       +0.610  0.000   -0.642  44        -    -
orc_top-03-tile-abstract            placement       +1.122  0.000   -0.602  58        -    -
orc_top-04-route                    routed GDS      +0.741  0.000   -0.592  58        0    927,892
orc_top-05-routed-tile              routed GDS      +1.204  0.000   +0.056  7         0    927,965
orc_top-06-whole-signoff            sign-off        +1.204  0.000   +0.056  7         0    927,965
orc_tile-06-route                   routed GDS      +0.651  0.000   +0.076  0         0    853,588
orc_tile-eco-01-kit-update          routed GDS      +0.584  0.000   +0.106  2         0    920,229
orc_top-eco-01-kit-update           routed GDS      +0.748  0.000   +0.133  199       0    -
orc_top-07-corner-extraction        routed GDS      +1.211  0.000   +0.127  -         0    933,515
signoff-03-one-commit (ECO top)     sign-off        +0.764  0.000   +0.133  -         0    1,006,084
orc_tile-seed-01-functional-eco     routed GDS      +0.583  0.000   +0.107  0         0    920,549
signoff-04-release-1-1 (seed top)   sign-off        +0.764  0.000   +0.133  -         0    1,006,084
grade125-01-budget (1.1 at 8.00)    timing only     -0.071  -0.071  -       -         -    -
orc_tile_125-01-layout              sign-off        +0.516  0.000   +0.057  0         0    876,115
orc_top_125-01-layout               sign-off        +0.810  0.000   +0.139  0         0    953,258
signoff-05-release-1-2 (grade top)  sign-off        +0.810  0.000   +0.139  -         0    953,258
orc_tile_lp-01-gated                sign-off        +0.525  0.000   +0.055  0.099     0    866,752
orc_top_lp-01-gated                 sign-off        +0.901  0.000   +0.111  104       0    968,183
orc_tile_lp-02-frame-pops           sign-off        +0.525  0.000   +0.055  0.099     0    866,752
orc_tile_lp-03-low-corner           bench only      -       -       -       -         -    -
orc_top-08-output-stall             bench only      -       -       -       -         -    -
==================================  ==============  ======  ======  ======  ========  ===  =======
