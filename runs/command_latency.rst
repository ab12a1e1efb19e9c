Command latency at the ports
============================

A command crossing that sets launch[1] instead of launch[0] when it copies a command starts every command two clk edges after the copy instead of three.
Every test in CI passed on it at commit b69b6ac.
The Interface (Commands) now gives the command latency in clk edges, and a bench of its own checks it; no RTL changed.

Runs
----

All runs are on commit 8e801eb, or on its working tree just before it where marked, on this host.

- ``make command-latency`` on the committed RTL: COMMAND LATENCY PASS, 48 commands (24 LOADs with s_axis_tready first high at clk edge 9, 24 UNLOADs with m_axis_tvalid first high at clk edge 14); the first clk edge after the end of the COMMAND write's wait state came 0.002 to 0.893 ns after it, the latter where a clk edge fell on that hclk edge. The run takes under 0.1 s after a build of about 20 s.
- The same bench on the faulty crossing (``make scripts-fail``, command_latency): every LOAD is first ready at edge 8 and every UNLOAD first valid at edge 13, and the check fails.
- ``scripts/operand_bus_check.sh`` with the faulty crossing swapped in (working tree): all eleven runs of the array bench pass, reset_sweep among them, with no assertion failure. The bench cannot tell the fault from the design, and its reset sweep, which cuts FOLD handshakes with hresetn at every clk cycle, accepts either a fold or none.
- ``make ci`` through .ci/run in a fresh clone at commit 8e801eb, with an empty HOME: ci: pass in 20 min 55 s (06:22 to 06:43 UTC). The array's function checks with the new extra bench: bench 15 of 15, mutants 30 of 30 caught in the first draw and 19 of 20 in the control draw (product_lane.sv:186, m0_hold, survives as listed in the verification notes). This is over the 20-minute aim for CI; the previous CI, at bdc2896 on another host, took 10 minutes.
- The array's function checks alone without the extra bench, in the same clone: mutants took 411 s, against 470 s with it in a run of the working tree, so the extra bench adds about one minute.

Single-word UNLOAD
------------------

The Interface first gave edge 14 for every UNLOAD. An UNLOAD that moves a single word (one tile in SIZE.mask, an unload count of 1) is first valid at edge 13, since the unload port forms a beat once its upper half, or the UNLOAD's last word, is read from a tile, and a single word is both. The design is kept as it is; the Interface (Commands) now gives both figures, and the bench's comments say that its UNLOADs move four words each.

- A copy of the bench at commit 08b4be8, not committed, set to n = 1, t = 1, SIZE.mask 0x01, load and unload counts of 1, one beat per LOAD, and edge 13 for an UNLOAD, run by ``scripts/command_latency.sh`` on this host: COMMAND LATENCY PASS, 48 commands (24 LOADs at edge 9, 24 single-word UNLOADs at edge 13), the first clk edge 0.002 to 0.885 ns after the end of the wait state.
- ``make command-latency`` on the bench with its comments changed, on the commit that gives both figures: COMMAND LATENCY PASS, 48 commands, as before.
- ``make ci`` through .ci/run in a fresh clone at commit 5a579aa, with an empty HOME: ci: pass in 17 min 52 s (10:05 to 10:23 UTC), within the 20-minute aim; both levels' bench, coverage and mutant checks pass (array mutants in 453 s), and the command latency check passes 48 commands.

What this does not cover
------------------------

The bench checks the latency with the array idle and STATUS.busy clear, after LOADs, UNLOADs, EVALs and FOLDs of one small layer (n = 2, two tiles), at the sign-off periods (0.893 ns and 2.0 ns). It has not been run at other clock ratios, in scan mode, or after a reset, and it writes no single-word UNLOAD, so the edge 13 of such an UNLOAD is not checked in CI.
That the faulty crossing still cancels every start that an hresetn cutting the write must cancel, which the three edges after the copy are for, rests on reasoning only (verification notes, Command latency bench): within the clock ratio that the Interface allows, hresetn reaches the core side in time for both, so no output but the latency differs.
