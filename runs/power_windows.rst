Virus power: evaluation and fold windows
========================================

The sign-off power of both levels is taken over one window of the bench's virus run (test=virus).
The bench measures round 1 of a nine-variable layer and prints two windows, each trimmed by 40 clk cycles at both ends: the evaluation pass (EVAL, 2,079 cycles) and the fold pass (FOLD, 528 cycles).
The committed configurations of both levels name the fold window.
The static IR drop must be signed off on the window with the higher power, so both windows were run at both levels on the current routed databases.

Results
-------

The fold window binds at both levels.
At the tile it is 0.681 mW (4.5%) above the evaluation window, and at the array 14.03 mW (6.3%) above it.
The committed [power] window can stay as it is.

==========  ==========  ==========  ==========  =========  ========  =========  ========  ========
Level       Window      Start (ns)  End (ns)    Total mW   Internal  Switching  Leakage   Macros
==========  ==========  ==========  ==========  =========  ========  =========  ========  ========
tile        fold        2,993.71    3,393.78    15.656     9.860     5.779      0.017     0
tile        evaluation  1,089.71    2,874.82    14.975     9.515     5.443      0.017     0
array       fold        2,993.71    3,393.78    235.605    17.090    13.199     0.071     205.577
array       evaluation  1,089.71    2,874.82    221.576    14.106     7.594     0.073     199.830
==========  ==========  ==========  ==========  =========  ========  =========  ========  ========

All figures are at the typical corner (TT) in func mode, with clk at 0.893 ns, and every run annotated 100% of the pins.
At the array the total is the cells' internal, switching and leakage power plus the power added for the macros: each of the eight tiles at its own level's figure for the same window, and each of the 16 SRAMs at the specification's 5 mW.
The macros column also holds the switching power at the macros' pins (0.31 mW in the fold window, 0.02 mW in the evaluation window), which the switching column already counts.

Of the array's 14.03 mW difference, 5.45 mW comes from the tiles (8 times 0.681 mW) and 8.59 mW from the top's own cells (30.36 mW against 21.77 mW).
The top's switching power falls from 13.20 mW to 7.59 mW in the evaluation window, while its clock power is the same in both (7.50 mW).

Digest activity
---------------

Both figures were taken with the digest feedthrough toggling.
The virus test sets the digest driver to its toggling mode before the load, and nothing in the test sets it back, so every data bit and the valid are inverted after every clk edge to the end of the run.
This was confirmed in the activity that each power run annotated: every digest port bit (514 at the tile, and at the array 514 ports plus 514 pins on each of the eight tiles) makes exactly one transition per clk cycle at a duty of 0.5, in both windows.

Runs
----

Every figure comes from one run of the power-windows make target (scripts/power_windows.sh), which ran the power check alone once for each level and window.
The tile runs come first, because each array run counts the tiles with the tile run of its own window.

===========  ===========================================================================================
Run          Command
===========  ===========================================================================================
tile_fold    ``signoff run build/power_windows/fold/sumcheck_tile.toml --only power -j 2 --out build/power_windows/tile_fold``
tile_eval    ``signoff run build/power_windows/eval/sumcheck_tile.toml --only power -j 2 --out build/power_windows/tile_eval``
array_fold   ``signoff run build/power_windows/fold/sumcheck_array.toml --only power -j 2 --out build/power_windows/array_fold``
array_eval   ``signoff run build/power_windows/eval/sumcheck_array.toml --only power -j 2 --out build/power_windows/array_eval``
===========  ===========================================================================================

Each configuration is a copy of the committed one with from_ns and to_ns naming the window's FIGURE lines (eval_window_start_ns and eval_window_end_ns for the evaluation window).
The array's copies add ``macro_mw.sumcheck_tile`` under [power] with the tile run's figure of that window.
The tile's fold copy equals the committed file, and the array's fold copy differs only by that line, whose value (15.6556 mW) is the one that the array's sign-off already takes from the tile's own run.
The array fold figure, 235.605 mW, equals that sign-off's (235.6 mW at commit 1668bb0).

The databases were the tile's eco/6_final.odb (sha256 74bec704...) and the array's eco_trim/6_final.odb of the closing ECO's second round (sha256 ebcb6b8c...), the ones that the current sign-off reports read.
The runs were made at commit 1668bb0, beside the top's sign-off.
Each tile run took about 5 minutes and each array run about 3 minutes, 16 minutes in all with two threads.
The earlier runs, on the databases of commit 6dc1477, gave the same tile figures and 235.523 mW against 221.913 mW at the array.
``make power-windows`` ran again in the release run's checkout at commit 4355cf9, after that run, from 22:50 to 23:06 UTC on the databases that it had rebuilt, which have the same SHA-256 (74bec704... and ebcb6b8c...): POWER WINDOWS PASS, 4 runs, with every figure of the table above unchanged (runs/release_run.rst).

::

   PASS  power        3 of 3 items passed, 440 s
           note: activity is counted from 1089.71 to 2874.82 ns of the run's 13618.7
   figures: power_mw=14.975
   SIGNOFF PARTIAL sumcheck_tile (not signed off): 1 passed; not run: ...

   sumcheck_tile: the fold window binds, 15.656 mW against 14.975 mW on the eval window, 0.681 mW (4.5%) higher
   sumcheck_array: the fold window binds, 235.605 mW against 221.576 mW on the eval window, 14.029 mW (6.3%) higher

Rerunning the comparison
------------------------

Run ``make power-windows``.
It checks that the bench prints both ends of each window, runs the four power checks in build/power_windows, prints the table above and names the binding window at each level.
It fails if a run fails or times out (90 minutes each), if a figure or the activity window cannot be read, or if a digest pin does not toggle every cycle in a window.
POWER_WINDOWS sets the windows, for example ``make power-windows POWER_WINDOWS="fold eval"``.

Not checked
-----------

The IR drop was not run on either window.
The activity comes from a run without cell delays, so glitch power is left out of both windows alike.
Each SRAM counts as 5 mW whatever it does, so apart from the switching at their pins the SRAMs add nothing to the difference between the windows.
The tile's figure is that of the tile at dut.u_tile_0, and all eight tiles are counted with it.
