Ennis-LDPC interface
====================

This page gives what is seen at the ports and registers of ``ldpc_top`` and
``ldpc_core``, and the outcome wherever requests meet on one address or
resource. All times are in cycles of the named clock.

Top ports
---------

============== ===== ======= ========= ==========================================
Port           Dir   Width   Clock     Use
============== ===== ======= ========= ==========================================
clk_dec        in    1                 Decoder clock, 1.0 GHz
clk_tx         in    1                 Sample clock, 737.28 MHz
clk_reg        in    1                 Register clock, 100 MHz
rst_dec_n      in    1       async     Decoder reset, active low
rst_tx_n       in    1       async     Sample reset, active low
rst_reg_n      in    1       async     Register reset, active low
llr_valid      in    1       clk_dec   Beat valid
llr_ready      out   1       clk_dec   Beat accepted when valid and ready
llr_first      in    1       clk_dec   First beat of a codeword
llr_data       in    160     clk_dec   32 bit LLRs of 5 bits, LLR j at 5j+4:5j
out_valid      out   1       clk_dec   Decoded word valid
out_ready      in    1       clk_dec   Word taken when valid and ready
out_data       out   64      clk_dec   Information bits
out_last       out   1       clk_dec   Sixteenth word of a codeword
out_fail       out   1       clk_dec   Codeword did not decode (on the last word)
reg_req        in    1       clk_reg   Register request
reg_we         in    1       clk_reg   Write when 1
reg_addr       in    16      clk_reg   Word address
reg_wdata      in    32      clk_reg   Write data
reg_ack        out   1       clk_reg   Acknowledge
reg_rdata      out   32      clk_reg   Read data, valid while reg_ack is 1
tx_in          in    256     clk_tx    Sample bus in
tx_out         out   256     clk_tx    Sample bus out, two cycles later
scan_en        in    1       all       Scan shift enable
scan_mode      in    1       all       Test mode, holds resets inactive
scan_in        in    20      all       Chain inputs
scan_out       out   20      all       Chain outputs
============== ===== ======= ========= ==========================================

LLR input
~~~~~~~~~

A beat transfers at a rising edge of ``clk_dec`` where ``llr_valid`` and
``llr_ready`` are both 1. Beat ``b`` (0 to 63) of a codeword carries codeword
bits ``32b`` to ``32b+31``; the first beat has ``llr_first`` set. A codeword
is 64 beats. ``llr_ready`` depends only on the queue state, never on
``llr_valid`` in the same cycle, and is 0 during a decoder reset.

* After a decoder reset, and until the first beat with ``llr_first``, beats
  are accepted and dropped. So are beats without ``llr_first`` between two
  codewords.
* A beat with ``llr_first`` in the middle of a codeword drops the partial
  codeword and starts a new one in the same queue slot.
* The queue holds eleven codewords. While eleven are held and no codeword is
  being received, the queue is not ready, and ``llr_ready`` is 0 from one
  cycle later.

``llr_valid``, ``llr_first`` and ``llr_data`` go only into the registers of a
two-entry input slice, and ``llr_ready`` comes straight from a
register of that slice. The slice holds a pin register and a skid entry and
passes the beats to the queue in order. ``llr_ready`` is the queue's ready of
the previous cycle, so it depends on the queue alone.

============================================== =========================
Step                                           Latency in ``clk_dec``
============================================== =========================
Beat transferred at the pins to the queue      1 cycle, when the slice
taking it                                      holds no older beat and
                                               the queue is ready
Queue ready or not ready to ``llr_ready``      1 cycle
Slice throughput with the queue ready          One beat a cycle
============================================== =========================

Because ``llr_ready`` follows the queue one cycle late, the pins can take up
to two beats that the queue refuses, and the slice holds them. The queue's
ready falls at the edge at which it takes the last beat of its eleventh
codeword, and ``llr_ready`` falls at the next edge. Where that beat passes
straight through the slice, ``llr_ready`` therefore falls at the second rising
edge after the beat transferred at the pins, and a sender that keeps
``llr_valid`` at 1 transfers two more beats. The first goes to the skid entry
when the queue refuses it, and the second stays in the pin register, which
loads only while ``llr_ready`` is 1. The skid entry is empty whenever
``llr_ready`` is 1, so no third beat can arrive while both entries are full,
and nothing is lost. Once a codeword has left the queue, the queue takes the
skid entry first and then the pin register, one a cycle, and ``llr_ready``
rises one cycle after the queue is ready again.

The queue applies its drop and restart rules to the beats as they leave the
slice. The order of the beats and their ``llr_first`` bits are kept, so every
beat has the same outcome as if it had reached the queue at the pins. The
beats held in the slice while the queue is full are the next beats in order
(with codewords sent back to back, beats 0 and 1 of the twelfth), and the
queue treats them like any other beat once a slot is free.

The decoder reset empties the slice along with the queue. ``llr_ready`` is 0
while the synchronized decoder reset is applied, that is from the second
rising edge of ``clk_dec`` after ``rst_dec_n`` falls, and stays 0 until the
fourth rising edge after ``rst_dec_n`` rises, so no beat transfers while the
logic behind the pins is in reset. ``llr_ready`` is the slice's ready
register gated by that reset, one gate between register and pin. A beat that
transferred at the pins before the reset acted and was still in the slice is
lost, together with the partial codeword it belongs to. The register and
sample resets do not touch the slice.

Decoded output
~~~~~~~~~~~~~~

A word transfers at a rising edge where ``out_valid`` and ``out_ready`` are
both 1. ``out_valid``, ``out_data``, ``out_last`` and ``out_fail`` come
straight from registers by the pins, and ``out_ready`` goes only into those
registers. ``out_valid`` stays 1 and ``out_data`` stays unchanged until the
word is taken. Codewords leave in the order their first beats arrived, 16
words each, with ``out_last`` on the sixteenth; ``out_fail`` is meaningful on
that word only and is 0 on the others. Word ``w`` bit ``t`` is information
bit ``64w + t``, that is bit ``t % 4`` of information symbol ``16w + t / 4``.

The output buffer sends at most one word every three cycles of ``clk_dec``,
far above the decoded rate of one word every 80 cycles. A register slice of
two entries, the output register and a skid entry, lies between the buffer
and the pins:

============================================== =========================
Step                                           Latency in ``clk_dec``
============================================== =========================
Word offered by the buffer to ``out_valid``    1 cycle, when the output
                                               register is free
``out_ready`` to the buffer seeing room again  1 cycle
Slice throughput with ``out_ready`` at 1       One word a cycle
============================================== =========================

The buffer sees room whenever the skid entry is empty, so ``out_ready``
matters to it only after the slice has filled. The table below shows a held
output: word A is at the pins from cycle 1, ``out_ready`` is 0 in cycles 1 to
5, and the buffer offers B in cycle 3 and C in cycle 6.

===== ========= ============= ============= ======================
Cycle out_ready At the pins   Skid entry    Room for the buffer
===== ========= ============= ============= ======================
1 - 2 0         A             empty         yes
3     0         A             empty, takes  yes
                              B at the edge
4 - 5 0         A, unchanged  B             no
6     1         A, taken      B             no, C waits
7     1         B, taken      empty         yes, C taken at the edge
8     1         C             empty         yes
===== ========= ============= ============= ======================

No word is lost, repeated or reordered, and a word leaves the skid entry
only after the word held at the pins. With ``out_ready`` held at 0 the block
fills the slice, its sixteen reorder slots, then its cores and the queue, and
then holds ``llr_ready`` at 0; nothing is lost.

The decoder reset empties the slice along with the buffer. ``out_valid`` is 0
from the third rising edge of ``clk_dec`` after ``rst_dec_n`` falls until the
first word of a new codeword arrives. The codeword that was leaving is cut
short. A receiver frames on ``out_last``: the sixteen words ending with a word
that has ``out_last`` set form a codeword, and earlier words since the
previous ``out_last`` are discarded. The register and sample resets do not
touch the slice.

Resets
~~~~~~

Each reset must be held low for at least 8 cycles of its own clock. The
three resets may be asserted and released in any order, overlapping or not.
At power-up all three resets must be low from the moment the supply is
valid, as a power-on reset holds them, and may then be released in any order.
``clk_reg`` must run from the moment the supply is valid; where it starts
later, ``rst_dec_n`` must stay low until three cycles of ``clk_reg`` after
``clk_reg`` starts (design review case S-1). The decoder side takes no
register request until 47 cycles of ``clk_dec`` after its reset ends, by
which time the register reset has cleared the register side's request (three
cycles of ``clk_reg`` after ``rst_reg_n`` falls, plus one missed edge of that
reset's synchronizer and the two stages of the request's synchronizer, case
S-2).

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake on ``clk_reg``. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` is 1. ``reg_rdata`` is valid while ``reg_ack`` is 1.
The master then lowers ``reg_req`` and the block lowers ``reg_ack``. A new
request may be raised once ``reg_ack`` is 0.

``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` go only into registers
by the pins, which load at every rising edge of ``clk_reg`` and have no reset.
``reg_ack`` and ``reg_rdata`` come from registers. The port therefore sees
each change of ``reg_req`` one cycle after the edge that samples it, and the
fields it holds for the decoder side are those sampled at the same edge as
the request.

=============================================== ==========================
Step                                            Latency in ``clk_reg``
=============================================== ==========================
Edge that first samples ``reg_req`` at 1 to     1 cycle
the held request seen by the decoder side
Edge that first samples ``reg_req`` at 1 to     4 cycles, top register
``reg_ack`` at 1
Edge that first samples ``reg_req`` at 1 to     4 cycles, core register
``reg_ack`` at 1
Edge that first samples ``reg_req`` at 0 to     4 cycles
``reg_ack`` at 0
=============================================== ==========================

Each figure is one cycle more than without the pin registers. The edges of
``reg_ack`` pass the acknowledge synchronizer, whose first stage can miss a
change, so either edge can come one cycle later. A core register costs the
same number of ``clk_reg`` cycles as a top register, because the core's own
handshake adds six cycles of ``clk_dec``, which fit in one cycle of
``clk_reg`` at the rated clocks. Only the 47 cycles after a decoder reset
delay an access of either kind.

* ``reg_ack`` falls within three cycles of ``clk_reg`` after ``rst_reg_n``
  falls, because the reset passes its synchronizer first. A master must hold
  its own request low until its reset ends. After the reset the port takes a
  request only once the decoder side has dropped its acknowledge. A request
  that is still high then is performed; a write that the decoder side had
  already done before the reset is therefore done again with the same data,
  and the target holds the new value.
* The pin registers keep sampling through every reset. The port takes no
  request while its own reset is applied, so the first request after it is
  taken in the first cycle after the synchronized reset ends at the earliest,
  from the value sampled at the edge before. No stale request can be taken
  from them, because they follow ``reg_req`` every cycle.
* During ``rst_dec_n`` a request waits. The decoder side performs it 47
  cycles of ``clk_dec`` after the reset ends; a write to a register that the
  reset cleared is then applied to the cleared register.
* The decoder side keeps its acknowledge at 1 through its own reset for as
  long as the synchronized request is still 1. Without that exception a
  decoder reset in the acknowledge phase would make the decoder side repeat
  the request, and the register side could take the second acknowledge as the
  answer to its next request.
* The decoder side raises its acknowledge only while the synchronized
  request is 1, and lowers it in the cycle after that request is seen at 0,
  whatever it is doing. An access that was in progress on a core when the
  register reset dropped the request is finished on the core without an
  acknowledge.
* With both resets asserted, an access already taken by the decoder side is
  done once or not at all. At power-up no access is performed, because the
  register side's request is cleared within three cycles of ``clk_reg`` after
  ``rst_reg_n`` falls, and the decoder side takes no request until 47 cycles
  of ``clk_dec`` after its own reset ends.
* An access is never torn: the address and data that the decoder side uses
  are those the master held.
* Writes return ``reg_rdata`` = 0.

Sample bus
~~~~~~~~~~

``tx_out`` equals ``tx_in`` delayed by two rising edges of ``clk_tx``. The
reset passes a two-flop synchronizer, so ``tx_out`` is 0 from the third rising
edge of ``clk_tx`` after ``rst_tx_n`` falls through the third after it
rises.

Scan
~~~~

In ``shift`` mode (``scan_mode`` and ``scan_en`` at 1) each chain shifts one
bit per rising edge of its clock from ``scan_in[i]`` to ``scan_out[i]``.
ASAP7 scan flops have only an inverted output, so a chain inverts an odd or
even number of times as the chain table in ``doc/integration.rst`` states.
Chains 0 to 15 run through the cores (four each, core ``k`` holding chains
``4k`` to ``4k+3``) and chains 16 to 19 through the top. Each of chains 0 to
15 has one register at its input pin and one at its output pin, which load at
every edge of ``clk_dec`` in every mode, so it is two flops longer than the
core's chain and inverts as often. The scan pins of chain 18 (``clk_tx``) lie
beside the sample bus, ``scan_in[18]`` on the west edge and ``scan_out[18]`` on
the east, and those of chain 19 (``clk_reg``) among the register port's pins on
the north edge.

Register map
------------

``reg_addr[15:12]`` selects the target: 0 for the top, 1 to 4 for cores 0 to
3. Within a core, ``reg_addr[9:0]`` is the core's address and
``reg_addr[11:10]`` must be 0. Reads of unmapped addresses return 0 and writes
to them are ignored.

Top registers
~~~~~~~~~~~~~

======== ============ ===== ===============================================
Address  Name         Type  Fields
======== ============ ===== ===============================================
0x0000   ID           RO    0x4C445043
0x0001   STATUS       RO    [3:0] queued codewords, complete codewords only,
                            the one being converted included; [8:4]
                            reorder slots in use
0x0002   SCRATCH      RW    [31:0] free for software, resets to 0
0x0003   SPILL_STALL  W1C   B0 only. [3:0] bit ``k`` set when core ``k``
                            has raised a spill stall since the bit was last
                            cleared; resets to 0
======== ============ ===== ===============================================

SPILL_STALL exists from revision B0 on, and in A0 its address reads 0. Bit
``k`` is set in the cycle after core ``k`` drives ``eco_out[0]`` at 1, that
is, two cycles after any cycle in which the core raised its spill stall,
whether the stall came from full spill registers or from an aged entry and
whether or not a read was due in that cycle. Writing 1 to a bit clears it,
writing 0 leaves it, and bits [31:4] of the write are ignored. When a stall
and a clearing write of the same bit fall in one cycle the bit stays set, so
no stall is lost. A read returns the register as it stands in the cycle in
which the register file takes the access, so a stall in that cycle shows in
the next read. The decoder reset clears the register, and a stall during the
reset is not kept.

Core registers
~~~~~~~~~~~~~~

======== ============ ===== ===============================================
Address  Name         Type  Fields
======== ============ ===== ===============================================
0x000    ENABLE       RW    [0] enable, resets to 0
0x001    MODE         RW*   [0] early stop, resets to 0; [7:4] maximum
                            iterations, 1 to 15, resets to 8 (0 acts as 1);
                            [11:8] group gap, resets to 5 (below 3 acts as 3)
0x002    STATUS       RO    [0] idle, [1] refused, [2] enable
0x003    CLEAR        WO    write [1] = 1 to clear the refused flag; reads 0
0x004    ITER_CYCLES  RO    [15:0] longest iteration since the last write to
                            this address; a write clears it
0x005    DECODED      RO    [15:0] codewords decoded, [31:16] of them failed;
                            both wrap
0x010 -  TABLE        RW*   Entry ``4r + slot``: [2:0] column, [8:3] shift,
0x01F                       [12:9] coefficient, [13] ``q``
======== ============ ===== ===============================================

RW* marks configuration registers. A write to one of them while the core is
enabled or not idle is refused: the register keeps its value and the refused
flag is set. A write to ENABLE while the refused flag is set clears the
enable, whatever its data. A core is idle when it holds no codeword, receives
none and sends no decoded word. A core register is read in the cycle in which
the core takes the access.

An iteration is counted from the first read of layer 0 to the first read of
the next iteration's layer 0, or for the last iteration to the moment its last
write passes, and ITER_CYCLES takes each iteration's length as the iteration
ends. When early stop ends a codeword, its last write is the one that
completes the fourth clean layer. Reads of the next layer can have started by
then, and their writes are dropped. A first read of layer 0 among them starts
an iteration that is counted up to the stop.

Requests that meet
------------------

================================================ ==================================
Case                                             Outcome
================================================ ==================================
Table write to an enabled or busy core           Refused, flag set, decoding
                                                 unaffected
Enable write while the refused flag is set       Enable cleared, whatever the
                                                 data
Enable cleared during a codeword                 Assigned codewords finish, then
                                                 idle
Register access while a core loads or decodes    Performed; only RW* writes refused
Two cores finish in one cycle                    Both kept; order in the output is
                                                 by slot, the writes into the
                                                 reorder SRAM go in either order
Codeword ready and several cores free            Lowest-numbered ready core
No core enabled                                  Codewords wait in the queue
Output held (``out_ready`` 0)                    Reorder slots, cores, queue fill;
                                                 ``llr_ready`` 0; nothing lost
Queue full                                       ``llr_ready`` 0 one cycle later;
                                                 up to two beats wait in the
                                                 input slice
``llr_first`` in mid-codeword                    Partial codeword dropped, new one
                                                 starts in the same slot
Decoder reset during output                      Codeword cut, slice emptied;
                                                 framing on ``out_last``
Register and decoder reset together              Port idle after both; a pending
                                                 access completes at most once
Spill stall meets a SPILL_STALL clear of its bit Bit stays set (B0)
================================================ ==================================

Core ports
----------

All core ports are on the north edge of ``ldpc_core`` and are registered next
to their pins, inputs and outputs alike.

============== ===== ======= ==========================================
Port           Dir   Width   Use
============== ===== ======= ==========================================
clk_dec        in    1       Clock
rst_n          in    1       Synchronous reset, active low
ch_valid       in    1       Channel message valid
ch_ready       out   1       Room for two more messages
ch_data        in    64      Channel message
hd_valid       out   1       Decoded word valid
hd_ready       in    1       Room for two more words
hd_data        out   64      Decoded word
hd_last        out   1       Sixteenth word
hd_fail        out   1       Codeword failed (with hd_last)
cfg_req        in    1       Configuration request (four-phase)
cfg_we         in    1       Write when 1
cfg_addr       in    10      Core register address
cfg_wdata      in    32      Write data
cfg_ack        out   1       Acknowledge
cfg_rdata      out   32      Read data, valid while cfg_ack is 1 on a
                             read and meaningless on a write
scan_en        in    1       Scan shift enable
scan_in        in    4       Chain inputs
scan_out       out   4       Chain outputs
eco_in         in    2       Reserved for revisions, unread
eco_out        out   2       [0] spill stall of the previous cycle (B0,
                             0 in A0); [1] reserved, driven 0
============== ===== ======= ==========================================

The ``ch`` and ``hd`` links use a registered ready. The receiver drives
``ready`` from a register and keeps it at 1 only while it can take two more
words. Every cycle with ``valid`` at 1 transfers one word, and ``valid`` may be
1 one or two cycles after a cycle of ``ready`` at 1, one word for each such
cycle. As the receiver of ``ch``, the core counts the last three cycles of
``ch_ready`` as messages in flight, so a sender may decide from a copy of
``ready`` up to two cycles old. As the sender of ``hd``, the core registers
``hd_ready``, decides from that copy and registers ``hd_valid``, so
``hd_valid`` follows ``hd_ready`` by two cycles and can be 1 while the copy
is 0. It sends at most one word in seven cycles, so a receiver with room for
two words loses none. A core holds ``ch_ready`` at 0 at a codeword boundary unless it is
enabled and has a free region, so a 1 there means that a new codeword may
start.

The configuration port is a four-phase handshake on ``clk_dec``: the top raises
``cfg_req`` with the other fields stable, the core answers with ``cfg_ack`` and
``cfg_rdata``, the top lowers ``cfg_req``, the core lowers ``cfg_ack``.
On a write the top discards ``cfg_rdata``.
