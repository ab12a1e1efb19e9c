Runs
====

One line for each run that decided something.
WNS and TNS are setup at SS in func mode with 5% OCV and uncertainty, hold is at FF, and area is standard-cell area.
In the rows of the closing ECOs hold is the worst over modes and corners (the closing ECO's in shift mode at FF, the last one's at SS).

===================================  ==============  ================  =========  ========  ========  ========  ======  ===================  =================================
Run                                  Commit          Stage reached     WNS (ps)   TNS (ps)  Hold      Overflow  DRC     Area (um2)           Record
===================================  ==============  ================  =========  ========  ========  ========  ======  ===================  =================================
tile, 2 lanes, hierarchical          03449bf         detailed place    +104       0         n/a       n/a       n/a     4,698                tile_place_flat.rst
tile, 2 lanes, flat                  03449bf         detailed place    +69.7      0         +0.1      n/a       n/a     4,773                tile_place_flat.rst
tile, 1 lane, flat                   b5bf530         detailed place    +42.0      0         n/a       n/a       n/a     3,754                tile_place_one_lane.rst
tile, 1 lane, routed + ECO           a95db2f         sign-off          +29.3      0         +6.4      0         0       3,733                tile_route_signoff.rst
tile, denser grid, SIGNOFF PASS      ed231d1         sign-off          +28.7      0         +6.0      0         0       3,734                tile_grid_signoff.rst
array, placed, test inputs           e796f28         detailed place    -402.9     -726,246  n/a       n/a       n/a     n/a                  array_place_cts.rst
array, round-sum register            e796f28         detailed place    -133.5     -6,400    n/a       n/a       n/a     n/a                  array_place_cts.rst
array, clock tree                    e796f28         global route      -89.7      -2,280    +10.2     391       n/a     5,602                array_place_cts.rst
array, tready and one-hot            305f3af         detailed place    -152.3     -4,335    n/a       n/a       n/a     n/a                  array_place_cts.rst
array grid alone                     32b83aa         floorplan         n/a        n/a       n/a       n/a       n/a     n/a                  array_grid_early.rst
array, flank branch, RTL fixes       fcf1860         clock tree        -6.7       n/a       +9.7      n/a       n/a     n/a                  array_route.rst
array, pop registered per bank       0e606c2         detailed place    -96.3      -2,260    n/a       n/a       n/a     n/a                  array_route.rst
array, scan_en hold budget           0e606c2         global route      -23.6      -282      met       0         n/a     n/a                  array_route.rst
array, routed                        4a7b028         sign-off          -74.4      -5,949    -23.7     0         0       6,172                array_route.rst
array, first ECO                     b7f5087         sign-off          -61.2      -2,356    -16.6     0         0       6,350                array_eco.rst
array, timing and routing ECOs       ecb4c9e         sign-off          -18.5      -51       -24.0     0         0       6,399                array_eco.rst
array, placed, bus multicycle        1392122         detailed place    -1.4       -1.4      n/a       n/a       n/a     n/a                  array_close.rst
array, closing ECO                   a2eed3b         sign-off          +5.4       0         -1.5      0         0       6,403                array_close.rst
array, RVT scan buffer, PASS         6dc1477         sign-off          +5.4       0         +1.3      0         0       6,403                array_close.rst
same, read with derated tile views   05d9406         sign-off          -36.2      -1,985    +1.3      0         0       6,403                boundary_timing.rst
array, folded flow, derated views    47ca099         detailed place    -62.2      -2,154    n/a       n/a       n/a     n/a                  array_reflow.rst
array, folded flow, derated views    47ca099         global route      -45.8      n/a       +14.6     0         n/a     n/a                  array_reflow.rst
array, folded flow, derated views    9fbc1b0         sign-off          -86.6      -4,519    -3.9      0         0       6,389                array_reflow.rst
tile, make signoff from empty build  fb29170         sign-off          +28.7      0         +6.0      0         0       3,734                signoff_clean.rst
array, same run, flow as it leaves   fb29170         detailed route    -86.6      n/a       n/a       0         n/a     n/a                  signoff_clean.rst
array, same run, closing ECO         fb29170         sign-off          -25.4      -382      +10.7     0         0       6,513                signoff_clean.rst
array, ECO second round, full route  e3fbf51         sign-off          -21.4      -274      met       0         0       n/a                  eco_trim.rst
array, second round, tile inputs     71d92ab         sign-off          -17.9      -132      +11.6     0         0       6,547                eco_trim.rst
tile, sign-off with record           e3fbf51         sign-off          +28.7      0         +6.0      0         0       3,734                eco_trim.rst
array, extraction read back, v4      3101330         sign-off          +1.2       0         +0.8      0         0       6,539                eco_trim.rst
array, halfway buffers, PASS         1668bb0         sign-off          +2.5       0         +0.6      0         0       6,539                eco_trim.rst
tile, release run, clean checkout    4355cf9         sign-off          +28.7      0         +6.0      0         0       3,734                release_run.rst
array, release run, clean checkout   4355cf9         sign-off          +2.5       0         +0.6      0         0       6,539                release_run.rst
tile, twelve threads, capture mode   2e87a45         sign-off          +28.7      0         +6.0      0         0       3,734                release_1_1.rst
array, held words, fitted wire RC    20f568d         detailed place    -66.8      -1,444    n/a       n/a       n/a     n/a                  release_1_1.rst
array, same run                      20f568d         global route      +10.3      0         +15.0     0         n/a     n/a                  release_1_1.rst
array, same run, flow as it leaves   20f568d         detailed route    -18.9      -51.5     n/a       0         0       n/a                  release_1_1.rst
array, single closing ECO            a412a0f         ECO route stop    n/a        n/a       n/a       0         n/a     n/a                  release_1_1.rst
array, ECO routed again, PASS        91d8d0c         sign-off          +9.1       0         +8.8      0         0       6,472                release_1_1.rst
array, ECO with the top's wire fit   8433c00         sign-off timing   +11.4      0         +5.0      0         0       6,475                release_1_1.rst
array, own-fit ECO, PASS (run A)     78b0ff7         sign-off          +11.4      0         +5.0      0         0       6,475                eco_own_fit.rst
tile, sign-off beside run B          f289f95         sign-off          +28.7      0         +6.0      0         0       3,734                eco_own_fit.rst
array, boundary hold cell, PASS (B)  f289f95         sign-off          +13.7      0         +5.8      0         0       6,475                eco_own_fit.rst
tile, reset fix, own flow            f670891         final report      -6.9       -49       +4.0      0         0       n/a                  tile_reset_scan_enable.rst
tile, setup repair, routed again     bd7bf5d         tile ECO          +1.9       n/a       +4.1      0         0       n/a                  tile_reset_scan_enable.rst
tile, reset fix, clean checkout      bc1ad50         sign-off          +1.9       0         +5.0      0         0       3,751                tile_reset_scan_enable.rst
array, reset fix, flow as it leaves  a076906         detailed route    -25.3      -206      n/a       0         0       n/a                  tile_reset_scan_enable.rst
array, reset fix, ECO, port skew     bc1ad50         sign-off          +10.0      0         +6.0      0         0       6,503                tile_reset_scan_enable.rst
tile, reset fix, clean checkout      82f2db8         sign-off          +1.9       0         +5.0      0         0       3,751                tile_reset_scan_enable.rst
array, port register move, PASS      82f2db8         sign-off          +12.4      0         +4.2      0         0       6,503                tile_reset_scan_enable.rst
array, command latency bench, CI     8e801eb         function checks   n/a        n/a       n/a       n/a       n/a     n/a                  command_latency.rst
array, single-word UNLOAD docs, CI   5a579aa         function checks   n/a        n/a       n/a       n/a       n/a     n/a                  command_latency.rst
===================================  ==============  ================  =========  ========  ========  ========  ======  ===================  =================================

The first synthesis of both levels is in cell_table.rst.
