Interface
=========

The array is a GKR sumcheck prover for one layer of a regular arithmetic circuit over the field of the Mersenne prime p = 2^31 - 1.
You load each active tile's slice of the gate-value tables A and B over the AXI4-Stream load port, run the evaluation and fold pass of each round by commands on the AHB-Lite port, read the round sums from registers, and unload the folded values at the end.
This page gives everything that can be seen at the ports of both levels, sumcheck_array and sumcheck_tile.

Values
------

A field value is 31 bits in a 32-bit slot.
On input, bit 31 of a slot is ignored, and 2^31 - 1 is accepted as a second encoding of zero.
On output, bit 31 is zero, and every result and unloaded value is reduced to 0 ... p - 1.

A table entry x holds A(x) and B(x).
Entry 2k and entry 2k + 1 form pair k, which is stored in one 128-bit bank word:

===========  ==========================
Word bits    Contents
===========  ==========================
31:0         A(2k), the pair's A(0, k)
63:32        B(2k), the pair's B(0, k)
95:64        A(2k+1), the pair's A(1, k)
127:96       B(2k+1), the pair's B(1, k)
===========  ==========================

A tile holds at most 512 entries, that is 256 words, in each of its two banks.

Protocol
--------

A layer has n local variables (1 to 9) and t tile variables (0 to 3), with n + t at most 12.
The point z has coordinates z(0) ... z(n + t - 1); z(0) ... z(n - 1) belong to the local variables and z(n) ... z(n + t - 1) select the tile.
The active tiles are ranked 0, 1, 2 ... in ascending tile number, and a tile's rank supplies its tile-variable bits.

A job runs as follows:

1. Write SIZE, RANGE and POINT0 to POINT11, then the LOAD command, and stream 2^(n-1) words for every active tile.
2. For each round i = 1 ... n, issue EVAL and read Q0, Q1 and Q2, derive the challenge r, write it to CHALLENGE and issue FOLD.
3. Issue UNLOAD to read the folded values.

Round i binds the lowest remaining local variable.
It has 2^(n-i) pairs per tile, indexed by x with bits x(0) ... x(n-i-1).
Each pair's equality factor is

   e(x) = c * product over k = 0 ... n-i-1 of eq(z(i+k), x(k))

where eq(z, 1) = z, eq(z, 0) = 1 - z, and c = product over k = 0 ... t-1 of eq(z(n+k), bit k of the tile's rank).
The factor of z(i-1) and of the variables already bound is left to the host.
With A(2, x) = 2 A(1, x) - A(0, x), and B(2, x) alike, the evaluation pass returns, summed over the active tiles,

   q(s) = sum over x of e(x) A(s, x) B(s, x),   s = 0, 1, 2.

The fold pass with challenge r writes A'(x) = A(0, x) + r (A(1, x) - A(0, x)) and B'(x) likewise, as entry x of the next round's table, into the other bank.
When the round has an odd number of pairs (one pair in round n), the last word is written half filled, with zero in bits 127:64.
After the fold of round n each active tile holds one entry, A and B at the layer's challenge point, in word 0 of its current bank.

To bind the tile variables, reload the eight final entries into one tile (a one-tile mask) as a problem with n = 3 and t = 0.

Top-level ports
---------------

=====================  =====  =========  ============================================================
Port                   Dir    Width      Description
=====================  =====  =========  ============================================================
clk                    in     1          Core clock, 893 ps
rst_n                  in     1          Core reset, active low, asynchronous
hclk                   in     1          AHB-Lite clock, 2 ns, asynchronous to clk
hresetn                in     1          AHB-Lite reset, active low, synchronous to hclk
s_axis_tdata           in     256        Load data, two bank words a beat
s_axis_tvalid          in     1          Load valid
s_axis_tready          out    1          Load ready
s_axis_tlast           in     1          Last load beat
m_axis_tdata           out    256        Unload data, two bank words a beat
m_axis_tvalid          out    1          Unload valid
m_axis_tready          in     1          Unload ready
m_axis_tlast           out    1          Last unload beat
digest_in_data         in     256        Commitment digest in (clk)
digest_in_valid        in     1          Digest valid in
digest_out_data        out    256        Digest out, ten clk cycles later
digest_out_valid       out    1          Digest valid out
hsel                   in     1          AHB-Lite select
haddr                  in     8          Byte address within the register block
htrans                 in     2          Transfer type
hwrite                 in     1          Write
hsize                  in     3          Transfer size
hwdata                 in     32         Write data
hready                 in     1          Bus ready
hreadyout              out    1          Ready out
hresp                  out    1          Response (0 OKAY, 1 ERROR)
hrdata                 out    32         Read data
scan_en                in     1          Scan shift enable
scan_mode              in     1          Scan mode
scan_in                in     SCAN       Scan chain inputs
scan_out               out    SCAN       Scan chain outputs
=====================  =====  =========  ============================================================

SCAN is the array's scan chain count, given in the plan.
The stream ports, the digest ports and the scan ports belong to clk; the AHB-Lite ports belong to hclk.

Registers
---------

Every register is 32 bits at a word address.
Reads of an unlisted address return zero, and writes of a word to one are ignored.
Both complete with OKAY.

=======  ===========  ======  =======================================================================
Offset   Name         Access  Fields
=======  ===========  ======  =======================================================================
0x00     COMMAND      W       2:0 code (1 LOAD, 2 EVAL, 3 FOLD, 4 UNLOAD); reads as zero
0x04     STATUS       R       see below
0x08     SIZE         RW      3:0 local variables n, 5:4 tile variables t, 15:8 tile mask
0x0C     RANGE        RW      8:0 load words per tile, 24:16 unload words per tile
0x10     CHALLENGE    RW      30:0 challenge r
0x14     PASS_CYCLES  R       15:0 core cycles of the last command, saturating
0x18     Q0           R       30:0 q(0)
0x1C     Q1           R       30:0 q(1)
0x20     Q2           R       30:0 q(2)
0x40     POINT0       RW      30:0 z(0)
...      ...          ...     ...
0x6C     POINT11      RW      30:0 z(11)
=======  ===========  ======  =======================================================================

Unused bits of every register read as zero.
POINT and CHALLENGE read back bits 30:0 as written.

STATUS:

=====  ==============  ==========================================================================
Bit    Name            Meaning
=====  ==============  ==========================================================================
0      busy            A command is in progress, or the core is still finishing one
1      core_reset      The core is in reset
2      aborted         A core reset ended the last command before it completed
3      sequence_error  The last command was not executed (see Commands)
4      tlast_error     The last load saw s_axis_tlast on a beat other than the last
8      loaded          The core was loaded when the last command completed
15:12  round           The round that the next EVAL or FOLD runs (1 ... n + 1), zero before a load
=====  ==============  ==========================================================================

Bits 3, 4, 8 and 15:12 and PASS_CYCLES take their new values together when a command completes, no later than busy clears.
Q0 to Q2 take new values when an EVAL completes without sequence_error.
tlast_error describes the last LOAD, and other commands leave it as it is.
Bit 2 is set when a command ends by a core reset and cleared by the next accepted command write.

AHB-Lite transfers
------------------

The register port has no wait states for OKAY, except that a COMMAND write takes one, because its code is only known in the data phase.
A transfer is taken when hsel, hready and htrans(1) are high; IDLE and BUSY transfers get OKAY and do nothing.
A write takes hwdata in its data phase.
A read returns hrdata in its data phase.

An ERROR response takes two cycles (hreadyout low with hresp high, then both high), and the write has no effect.
A transfer gets ERROR when:

- it writes with hsize other than a word (2);
- it writes COMMAND, SIZE, RANGE, CHALLENGE or a POINT register while STATUS.busy or STATUS.core_reset is set;
- it writes COMMAND with a code other than 1 to 4.

A COMMAND write that finds STATUS.busy and STATUS.core_reset clear gets its ERROR after its one wait state when its code is not 1 to 4 or the core enters reset during that wait state.
Every other ERROR comes at once.

Reads never get ERROR, whatever their size, and return the whole word. STATUS may be polled at any time.
A read of a register in the same transfer that completes a command returns the value before the command's results.
A STATUS read in the transfer that follows a command write shows busy.

Because configuration writes are refused while busy, the registers that a command reads are stable until it completes.
The core copies them into its own domain when it starts the command.

Commands
--------

Only one command runs at a time.
A command can start, and move the stream ports, before its COMMAND write's data phase ends.

A command written with STATUS.busy clear has a fixed latency in clk edges, counted from the hclk edge that ends its COMMAND write's wait state (the first edge of its data phase, at which hreadyout is low).
Edge 1 is the first clk edge after that hclk edge.
A LOAD holds s_axis_tready high at edge 9, so its first beat can move there, and an UNLOAD first holds m_axis_tvalid high at edge 14, or at edge 13 when it moves a single word (one tile in SIZE.mask and an unload count of 1): a beat is formed once its upper half, or the UNLOAD's last word, is read from a tile, and a single word is both its first and its last.
Edges 1 and 2 carry the command's request through its synchronizer, edge 3 copies the command, and the core starts it at edge 6, three edges after the copy: the time that an hresetn which clears the registers during the copy needs to reach the core side and cancel the start.
Where the hclk edge falls within the synchronizer's resolution window before a clk edge, the count may begin one clk edge later.
The core side holds the round counter, the current bank of each tile and the loaded flag; all three are cleared by a core reset.

========  ===========================================================================================
Command   Action
========  ===========================================================================================
LOAD      Clears loaded and the round, sends the layer's size, its tile rank and the point z to every active
          tile (which builds the first round's equality tables from them), then writes load words per
          tile from s_axis into bank 0, address by address and within an address in tile order.
          Completes with loaded set, round 1 and bank 0 current.
EVAL      Streams the current bank's 2^(n-round) pairs through every active tile and completes with the
          round sums in Q0 to Q2. The pass starts in each tile only when that tile's tables for the round
          are ready.
FOLD      Streams the same pairs with the challenge, writes the folded table into the other bank, makes it
          current and advances the round. The tiles build the next round's tables during this pass.
UNLOAD    Reads unload words per tile from each active tile's current bank, in the load order, onto
          m_axis.
========  ===========================================================================================

EVAL and FOLD complete at once with sequence_error set, and leave the core's state as it was, when loaded is clear or the round is above n.
UNLOAD does the same when loaded is clear.
Every command checks SIZE and RANGE first: a zero tile mask, n outside 1 ... 9, or a load or unload count of zero or above 256 makes it complete at once with sequence_error set, and it then leaves the core's state as it was.
A SIZE write after a LOAD leaves the round sums and folded values undefined until the next LOAD, and every command still completes.

A load beat carries two consecutive words of the load sequence, the earlier one in tdata 127:0.
When the total word count is odd, the last beat carries one word, and tdata 255:128 is ignored.
With two or more active tiles the two words of a beat go to different banks and the port takes one beat a cycle.
With one active tile both go to the same bank, and s_axis_tready is low in every other cycle.
s_axis_tlast is expected on the last beat only, and tlast_error is set if it is seen on another beat or missing on the last; the word count decides the end either way.
s_axis_tready is low whenever no load is running.

Load data are reduced on their way into the banks, so the banks hold values in 0 ... p - 1.

The unload uses the same order and packing, and gives a beat at most every other cycle.
With m_axis_tready held high, once its first beat is out it gives one beat exactly every other cycle.
The last beat has m_axis_tlast, and with an odd total its tdata 255:128 is zero.
m_axis_tvalid is low whenever no unload is running, and a beat is held until m_axis_tready takes it.

PASS_CYCLES counts the core cycles from the start of the command to its completion, both included, also for a command that ends in sequence_error.
The sustained workload uses it for the throughput figure.

Digest feedthrough
------------------

digest_in_data and digest_in_valid reach digest_out_data and digest_out_valid exactly ten clk cycles later, through one register at each port and one in each tile.
The path never stalls and does not depend on the commands.
digest_out_valid is low during a core reset and for ten cycles after it; digest_out_data is not reset.

Clock domains and resets
------------------------

The clocks are unrelated, and in functional mode clk's period must be at most half of hclk's.
Both clocks must run while either reset is asserted.
Either clock may stop while both resets are high, and a command then waits for it.

rst_n is asynchronous and passes through a two-stage synchronizer into clk.
Hold it low for at least 16 clk cycles and 8 hclk cycles.
It clears the core, the tiles, the stream ports, the bank controllers' state, the core side of the command crossing and the digest valid bits.
SRAM contents and the tiles' point and tables are left as they were, but loaded is cleared, so a new LOAD is needed.
While the core is in reset, s_axis_tready and m_axis_tvalid are low, STATUS.core_reset is set, and writes to COMMAND, SIZE, RANGE, CHALLENGE and the POINT registers get ERROR.
A command in progress is abandoned, so STATUS.busy clears and STATUS.aborted is set, without any results.
The command is never replayed after the reset.
STATUS bits 3, 4, 8 and 15:12 and PASS_CYCLES keep their values until the next command completes.

hresetn is synchronous to hclk, and is used directly as that domain's reset.
Hold it low for at least 4 hclk cycles.
It clears the RW registers, Q0 to Q2, STATUS.aborted and the hclk side of the command crossing, and its synchronized copy clears the core side of the crossing.
STATUS bits 3, 4, 8 and 15:12 and PASS_CYCLES then read zero until a command written after hresetn completes, which shows the core's loaded, round and the last LOAD's tlast_error again.
It does not stop a command that the core is running, and does not reset the stream ports or the tiles.
After hresetn, STATUS.busy stays set until the core has finished that command, whose results are discarded, and writes to COMMAND, SIZE, RANGE, CHALLENGE and the POINT registers get ERROR until then.
If a core reset ends that command, aborted stays clear.
A command written just before hresetn either runs, with STATUS.busy set from the first transfer after hresetn until it ends, or is dropped, with busy clear.
An AHB transfer in the first cycle after hresetn rises is taken as usual.

With both resets asserted together, both sides are cleared and no command is pending.

With scan_mode high, each reset takes effect straight from its pin, without its synchronizer or the tile's reset register, so that a tester controls it. The function is otherwise unchanged, and scan_en must stay low outside scan shift.
The first load beat or register write after a reset is accepted as usual once the port shows ready.

Tile ports
----------

The tile has no straps, so all eight instances are one netlist.
Its rst_n is the array's synchronized core reset and is used as a synchronous reset.

=====================  =====  =========  ============================================================
Port                   Dir    Width      Description
=====================  =====  =========  ============================================================
clk                    in     1          Core clock
rst_n                  in     1          Synchronous reset, active low
opnd_in_valid          in     1          Operand beat valid
opnd_in_ready          out    1          Operand beat ready
opnd_in_data           in     128        Operand beat
opnd_in_kind           in     2          0 pair, 1 configuration, 2 point, 3 reserved
opnd_out_valid         out    1          Result beat valid
opnd_out_ready         in     1          Result beat ready
opnd_out_data          out    64         Result beat
opnd_out_kind          out    1          0 folded value, 1 round sum
digest_in_data         in     256        Digest in
digest_in_valid        in     1          Digest valid in
digest_out_data        out    256        Digest out, one cycle later
digest_out_valid       out    1          Digest valid out
scan_en                in     1          Scan shift enable
scan_mode              in     1          Scan mode
scan_in                in     CHAINS     Scan chain inputs
scan_out               out    CHAINS     Scan chain outputs
=====================  =====  =========  ============================================================

A beat moves in a cycle in which valid and ready are both high.
Valid, once high, stays high with its data unchanged until the beat moves.
A sender never waits for ready before it raises valid, and a receiver may wait for valid before it raises ready.
A reserved beat (kind 3) is taken and dropped at any time, also inside a sequence.

Configuration beat (opnd_in_kind 1):

===========  ======================================================
Bits         Field
===========  ======================================================
1:0          pass: 0 setup, 1 evaluation, 2 fold
5:2          round i (1 ... 9)
9:6          local variables n
11:10        tile variables t
14:12        tile rank
62:32        challenge r (fold only)
===========  ======================================================

A setup beat is followed by three point beats (kind 2), each with four coordinates in ascending order from bits 31:0: z(0) to z(3), z(4) to z(7), then z(8) to z(11).
The tile then builds the equality tables for the setup's round.

An evaluation or fold beat is followed by exactly 2^(n-i) pair beats (kind 0) in the word layout above.
The evaluation pass returns two round-sum beats, q(0) in bits 30:0 and q(1) in bits 62:32, then q(2) in bits 30:0.
The fold pass returns one folded beat per pair, in pair order, with A'(x) in bits 30:0 and B'(x) in bits 62:32.
During it, when i < n, the tile builds the tables for round i + 1.
Unused bits of result beats are zero.

A tile's tables are for the round of its last setup beat, advanced by one at the end of each fold pass.
A pass waits for its tables. The tile takes at most two pair beats into its input buffer before they are ready, and opnd_in_ready then stays low until they are.
The tables are ready at most 69 cycles after the cycle in which the third point beat moves, and at most 52 cycles after the cycle in which the last folded beat of a fold pass moves.
The tile has one product lane. At full rate it takes a pair every eight cycles in the evaluation pass and a pair every two cycles in the fold pass, and then needs opnd_out_ready held high.

The tile registers rst_n once and, in functional mode, resets from that register, so it leaves reset one cycle after rst_n rises.
Hold rst_n low for at least one clk cycle.
opnd_in_ready is low in every cycle in which that register holds the tile in reset, from the cycle after rst_n falls to the first cycle after rst_n rises.
A beat offered in the first cycle after rst_n rises therefore waits one cycle, and every beat that moves is kept.
A beat that moves in the cycle in which rst_n falls is cleared with the rest of the job.
