Ennis-LDPC specification
========================

Ennis-LDPC decodes a quasi-cyclic LDPC code over GF(16) for a microwave-backhaul
modem. It takes bit LLRs from the demapper, decodes each 2,048-bit rate-1/2
codeword in one of four decoder cores, and returns the 1,024 information bits
of every codeword in arrival order. The block is built in ASAP7 for a 1.0 GHz
decoder clock at SS, 0.63 V, 100 C, as two hardened levels: the core partition
``ldpc_core``, instantiated four times as ``u_core0`` to ``u_core3``, and the
shared top ``ldpc_top``.

This document is the specification. The ports and registers, with what is seen
at them, are in the interface description (``doc/interface.rst``). The
reference model in ``model/`` computes exactly what this document describes,
and the testbench compares the RTL with it word for word.

Code
----

A codeword holds 512 GF(16) symbols in eight block columns of 64 symbols.
Symbol ``n`` is column ``c = n / 64``, position ``v = n % 64``, and carries
codeword bits ``4n`` to ``4n+3`` (bit ``t`` of the symbol value is codeword bit
``4n+t``). The parity-check matrix has 256 checks in four layers of 64. It is
built from a 4 x 8 base matrix of 64 x 64 circulant permutations, each with a
nonzero GF(16) coefficient. Check ``k`` of layer ``r`` covers, for each of the
four columns ``c`` of that layer, the symbol at position ``(k + s[r][c]) % 64``,
and requires::

    sum over the layer's columns of h[r][c] * x(c, (k + s[r][c]) % 64) = 0

GF(16) uses the polynomial x^4 + x + 1. The base matrix is fixed in hardware
only through the bank layout, which needs every layer to hold two even and two
odd columns. The default base matrix is

======= ==================
Layer   Columns
======= ==================
0       0, 1, 2, 3
1       4, 5, 6, 7
2       0, 1, 4, 5
3       2, 3, 6, 7
======= ==================

Layers 0 and 1 share no column, nor do layers 2 and 3, so only two of the four
layer changes of an iteration can wait for posteriors. The even columns 0, 2,
4 and 6 carry the information symbols and the odd columns the parity. The
shifts and coefficients are chosen offline so that the parity part of the
matrix is invertible, and the encoder of the reference model is systematic on
the even columns. The decoded output is the information symbols in the order
column 0, 2, 4, 6, each from position 0 to 63.

A code profile is the set of shifts, coefficients and schedule settings. It is
loaded into every core through the register port. ``model/profiles.py`` holds
two: ``default``, and ``stress``, whose short group gap (see below) makes
writes meet reads in long runs and exercises the spill registers and the spill
stall.

Messages
--------

A message is a list of ``NM`` entries ``(symbol, llr)`` sorted by ascending
LLR, with a 4-bit symbol and a 6-bit LLR (0 to 63, 0 the most likely). The
symbols of one list are distinct and the first LLR is 0. Entry ``i`` occupies
bits ``10i+3:10i`` (symbol) and ``10i+9:10i+4`` (LLR) of a 64-bit word, and the
bits above ``10 NM`` are 0. ``NM`` is a parameter of ``ldpc_core`` from 4 to
6, chosen after the first synthesis (see "Size").

The lookup ``L(M, a)`` is the LLR of the first entry of ``M`` whose symbol is
``a``, or the LLR of the last entry when ``a`` is not in the list. The zero
message has every entry ``(0, 0)``, so every lookup gives 0.

Channel messages
----------------

A bit LLR is a 5-bit two's-complement number ``x``, positive when the bit is
more likely 0. Its hard bit is 1 when ``x`` is negative, and its magnitude is
``min(|x|, 15)``. The cost of symbol value ``a`` is the sum of the magnitudes of
the bits in which ``a`` differs from the hard bits (0 to 60). The channel
message of a symbol is the ``NM`` symbol values with the lowest cost, in order
of cost and, at equal cost, of symbol value, each with its cost as LLR.

Decoding
--------

The cores run layered extended min-sum. Each symbol has a posterior message
``P``, initialised to its channel message, and each edge (check, symbol) has a
check-to-symbol message ``C``, which is the zero message at the start of a
codeword. A layer processes its 64 checks. For a check with edges ``e = 0..3``
in the order of the schedule table, coefficients ``h_e``, posteriors ``P_e``
and check messages ``Cold_e``:

1. Subtraction. For each entry ``i`` of ``P_e``, ``d_i = P_e.llr_i - L(Cold_e,
   P_e.sym_i)``. With ``m = min d_i``, the entry becomes ``(P_e.sym_i,
   min(63, d_i - m))``. The list ``V_e`` is these entries sorted by LLR, entries
   of equal LLR keeping their order.
2. Coefficient. ``U_e`` is ``V_e`` with every symbol multiplied by ``h_e``.
3. Check node. With the elementary check node ``ECN`` below,
   ``E01 = ECN(U0, U1)``, ``E23 = ECN(U2, U3)``, ``W0 = ECN(U1, E23)``,
   ``W1 = ECN(U0, E23)``, ``W2 = ECN(E01, U3)`` and ``W3 = ECN(E01, U2)``.
4. New check messages. ``Cnew_e`` is ``W_e`` with every symbol multiplied by
   the inverse of ``h_e``.
5. New posteriors. The candidates are, for each entry ``i`` of ``V_e``, the
   symbol ``V_e.sym_i`` with LLR ``min(63, V_e.llr_i + L(Cnew_e, V_e.sym_i))``,
   numbered ``i``, and for each entry ``j`` of ``Cnew_e`` the symbol
   ``Cnew_e.sym_j`` with LLR ``min(63, L(V_e, Cnew_e.sym_j) + Cnew_e.llr_j)``,
   numbered ``NM + j``. Of the candidates that share a symbol only the one with
   the lowest LLR is kept, the lower number winning a tie. The kept candidates
   are sorted by LLR and then by number, the first ``NM`` are taken, and the
   first one's LLR is subtracted from every LLR to give the new ``P_e``.

``ECN(A, B)`` forms the candidates ``(i, j)`` with ``(i+1)(j+1) <= NM``,
numbered in order of ``i`` and then ``j``, each with symbol ``A.sym_i xor
B.sym_j`` and LLR ``min(63, A.llr_i + B.llr_j)``. Of the candidates that share
a symbol only the one with the lowest LLR is kept, the lower number winning a
tie. The kept candidates are sorted by LLR and then by number, and the first
``NM`` form the result. The candidates with ``i = 0`` have distinct symbols,
so there are always ``NM`` of them.

Step 5 lets a symbol that the channel ranked below the first ``NM`` enter the
posterior once the checks support it. Keeping only the symbols of ``V_e`` there
fixes every posterior to the channel's list, and a codeword then fails whenever
one transmitted symbol lies outside its channel list. With the reference model
at 6 dB that rule failed 4 of 30 codewords and the merged rule none, and at
5 dB 13 of 30 against none (``NM`` = 6, early stop, eight iterations).

The syndrome of a check is the GF(16) sum of ``h_e`` times the hard decision
(first symbol) of each ``P_e`` as read. A layer is clean when every check of it
has a zero syndrome and no new posterior of it has a first symbol different
from the posterior it replaced.

Layers run in the order 0, 1, 2, 3, for at most ``max_iterations`` iterations.
A count of consecutive clean layers is kept over the codeword. With early stop
enabled, decoding ends after the first layer that brings the count to four.
Otherwise it ends after the last iteration. The codeword succeeds when the
count is at least four at the end, and ``fail`` is set otherwise. Four
consecutive clean layers visit every check once on a word that no later write
changes, so a successful word satisfies every check.

This is also the answer to the case in which layer 0 accepts a symbol that
layer 2 then changes: layer 2 is not clean, the count restarts, and the word is
only accepted after four further clean layers.

Core schedule
-------------

The four check-node lanes of a core take four adjacent checks ``4m`` to
``4m+3`` of a layer, a group. Each group reads its four edges one per cycle,
in the slot order of the schedule table, and every read cycle delivers to
lane ``j`` the posterior at position ``(4m + s + j) % 64`` of the slot's column
and the lane's stored check message of that edge. Groups run from 0 to 15 in
every layer.

After the fourth read of a group the sequencer leaves at least ``gap`` cycles
without a read (``gap`` from 3 to 15, set per profile). A lane returns its four
new posteriors and check messages on four consecutive cycles, a fixed time
after the group's fourth read, so with the default gap of 5 (a 9-cycle group)
the writes fall into the gap and one cycle of each group stays free for the
loader. That is 576 cycles for an iteration without stalls, and 64 free bank
cycles. At a gap ``g`` a whole iteration takes at least 64 (4 + ``g``) cycles.

An iteration takes at most 640 cycles with the default profile's table at a
gap of at most 5 and with the stress profile's table at gap 3. Other tables
can take longer, because more of their layer changes wait for posteriors (see
"Posterior waits").

The loop from a read to its write takes 23 cycles:

======================= ====== ==========================================
Stage                   Cycles Work
======================= ====== ==========================================
Read decision           1      The sequencer decides the next cycle's read
SRAM read               1      Address, enable at the bank pins
Read data               1      SRAM output or spill bypass, registered
Read shifter            1      Banks rotated to lanes, registered
Lane                    16     Slot 3 input to slot 0 output
Write shifter           1      Lanes rotated to banks, registered
Collision and write     1      Arbitration drives the bank pins
======================= ====== ==========================================

Counted from the fourth read of a group at the bank pins to the write of the
result of slot ``e``, a write lands ``20 + e`` cycles later.

Bank layout
-----------

Each core has eight banks (``u_bank0`` to ``u_bank7``) of 256 words of 64 bits.
Banks 0 to 3 form half 0 and banks 4 to 7 half 1.

============ ======================================================
Words        Contents
============ ======================================================
0 - 63       Posteriors of region 0
64 - 191     Check messages
192 - 255    Posteriors of region 1
============ ======================================================

The posterior of column ``c``, position ``v`` lies in bank ``4 (c % 2) + (v %
4)`` at word ``16 (c / 2) + v / 4`` of its region. The check message of edge
(layer ``r``, column ``c``, check ``k``) lies in bank ``4 (1 - c % 2) + k % 4`` at
word ``64 + 32 r + 16 q + k / 4``, where ``q`` is 0 for the first and 1 for the
second column of that parity in the layer's slot order. In every read and
write cycle the four posteriors use the four banks of one half and the four
check messages the other half, so the eight accesses of a cycle always use
eight different banks. The read shifter rotates the posterior half by ``(4m +
s) % 4`` into lane order, and the write shifter rotates it back.

The two posterior regions alternate between codewords: one holds the codeword
being decoded, the other receives the next one from the loader or is read by
the unloader.

Spill registers and collisions
------------------------------

A bank port serves one access per cycle. Its candidates, in order of priority:

1. The read that the sequencer decided in the previous cycle.
2. The oldest spill register, when there is no read.
3. The write arriving from the write shifter, when there is no read and no
   spill register is full. A write that finds the port taken enters the next
   free spill register.
4. The unloader's read, then the loader's write, in a cycle in which no bank
   has a read, an arriving write or a full spill register.

Each bank has two spill registers, drained oldest first. A read of an address
held in a spill register returns the spill register's data (bypass). The
sequencer never lets a write find both registers full: in each cycle it
computes, from the registered write-shifter stage, whether the write arriving
in the next cycle would find its bank's spill registers full if that cycle
held a read, and then withholds the next read (a spill stall). The decision is
one cycle ahead because a read already decided cannot be withdrawn, and the
lanes are never held.

Posterior waits
---------------

A read of a column waits while writes of that column from an earlier layer are
still pending, that is, not yet past the collision stage. Writes of the current
layer to the same column never block it, since the groups of one layer touch
disjoint positions. A write past the collision stage is either in the bank or
in a spill register, where the bypass finds it. Every read therefore returns
the latest write, and the core computes exactly the sequential layered
schedule above.

With early stop enabled, reads go on over a layer boundary while the writes of
the layer just read pass, as they do without it. The write that completes the
fourth clean layer is the last one kept. Every later write belongs to a later
layer and is dropped in the write shifter, so the banks hold the state of the
sequential schedule at the stop and the result does not depend on timing.
Reads end at the first group boundary after the stop, because a lane returns
a group's writes only after its fourth read, and the codeword ends when the
dropped writes have left the lanes. No layer boundary waits for the count.

Loading and unloading
---------------------

The top sends a codeword to a core as 512 channel messages in bank order:
message ``i`` goes to bank ``i % 8``, word ``i / 8`` of the free region, and is
the symbol of column ``2 (i / 128) + (i / 4) % 2``, position ``4 ((i / 8) %
16) + i % 4``. The loader gathers eight messages and writes them to the eight
banks in one free cycle.

After decoding, the unloader reads the information posteriors of the region
(banks 0 to 3, words 0 to 63), takes the first symbol of each, and sends 16
words of 64 bits. Word ``w`` holds the information symbols ``16w`` to ``16w+15``
in its 4-bit fields, lowest first, and the last word carries ``last`` and
``fail``.

Core control
------------

A core accepts a new codeword only while its enable bit is set and a region is
free. Clearing the enable stops new codewords only: every codeword already
assigned, including one in transfer, is decoded and returned, and the core then
reports idle. Configuration writes (mode register and schedule table) are
refused while the core is enabled or not idle. A refused write sets the
core's refused flag, and the enable cannot be set while that flag is set. The
order for a new table is: clear enable, wait for idle, clear the flag, write
the table and mode, set enable.

Top data flow
-------------

``llr_queue`` gathers three beats of 160 bits into a row and writes the row to
its four 256 x 128 SRAMs at once, each SRAM holding one 40-bit quarter of each
beat. A codeword starts on a row boundary and takes 22 rows, so the queue holds
eleven codewords. Its last row, a single beat, is written as soon as the
codeword ends. ``symbol_converter`` reads the rows of the oldest complete
codeword in bank order and produces one channel message a cycle.
``dispatcher`` gives each codeword to the lowest-numbered core that is ready
for one, and allocates it the next of sixteen reorder slots in arrival order.
``output_buffer`` writes the decoded words into its 256 x 64 SRAM at ``16 slot
+ word`` and sends the slots in order. ``output_slice``, a two-entry register
slice by the south pins, drives the decoded-output ports from its registers and
takes ``out_ready`` into its registers alone. ``input_slice``, a two-entry
register slice by the north pins, does the same for the LLR input ahead of the
queue, and the register port registers its request and fields at its pins.

Clocks, resets and modes
------------------------

========== =========== ==============================================
Clock      Period      Domain
========== =========== ==============================================
clk_dec    1.000 ns    Cores, queue, converter, dispatcher, output,
                       register file
clk_tx     1.3563 ns   Sample pass-through (two stages)
clk_reg    10.0 ns     Register port front end
========== =========== ==============================================

The clocks are asynchronous. The only crossing is the register port, a
four-phase handshake whose request and acknowledge pass two-flop
synchronizers, and whose address, write data and read data are held stable
while they are sampled.

Each clock has an active-low reset input, synchronized by two flops in its own
domain and applied synchronously. The cores get their reset through two more
stages. Every clock-gate enable is ORed with its domain's reset, so a reset
clears the registers behind a closed gate. What each reset does alone:

============ ==========================================================
Reset        Effect
============ ==========================================================
rst_dec_n    Clears the cores, input slice, queue, converter,
             dispatcher, output buffer, output slice and register file.
             Codewords in the block are lost, core enables and refused
             flags clear, tables keep their contents. ``llr_ready`` is 0
             while it is applied. After it, the LLR input drops beats
             until one with ``llr_first``. A register request waits until
             47 cycles after it ends.
rst_tx_n     Clears both sample stages to 0.
rst_reg_n    Clears the register port front end. ``reg_ack`` falls and a
             new request is taken only after the synchronized acknowledge
             is low.
============ ==========================================================

Each reset must be held low for at least 8 cycles of its own clock. The
longest path it must clear is the decoder reset: two synchronizer stages, two
stages to the cores and one clock edge with reset active, which is five
cycles. The resets may come in any order and may overlap. The register
handshake needs no more, because its held registers have no reset and the
acknowledge is re-synchronized after either reset. At power-up the register
side's request is undefined until its own reset has acted, about three
``clk_reg`` cycles (30 ``clk_dec`` cycles) after ``rst_reg_n`` falls, so the
register file takes no request for 47 cycles after the decoder reset ends:
the 30 cycles, one missed edge of the register reset's synchronizer and the
two request synchronizer stages (design review case S-2).

The modes are ``func`` and ``shift``. In ``shift`` all three clocks run at
100 MHz, ``scan_en`` and ``scan_mode`` are 1, and the synchronized resets are
held inactive. There are 20 chains: four in each core and four in the top
(two ``clk_dec``, one ``clk_tx``, one ``clk_reg``), each of one domain.

Size
----

The planned size is about 33,000 synthesized cells a core and 8,000 in the
top, at ``NM`` = 5. The first plan of 27,000 cells a core and 12,000 in the
top was set before the first synthesis. The core's figure was corrected up,
because a core of 27,000 cells needs a list of four, which decodes worse than
five (below), and the top's down, because its own logic came out smaller. The
locked limits keep the first plan's bars of twice those figures (54,000 and
24,000 cells), which both levels meet. ``NM``
is the parameter that moves the core's size most, and it is 5. The first synthesis
at ``NM`` = 6 gave 37,807 cells a core, of which the four lanes took about
26,800; a lane alone takes 6,697 cells at 6, 4,692 at 5 and 3,390 at 4. A list
of four comes nearest 27,000 cells, but the reference model loses 14 of 60
codewords with it at 4.5 dB (eight iterations, early stop), against none with
five or six. Five is therefore the shortest list that keeps the decoding of
six at the noise level of the test sets, and saves about 8,000 cells a core
against six. The run record of the first synthesis gives the counts.

Floorplan
---------

The floorplan follows the architecture: banks in two rows of four facing pairs
along the north and south edges of each core, lanes in the middle band,
sequencer and configuration at its west end, link registers along the north
edge by the pins; at the top, the four cores in a 2 x 2 array with a 10 um
vertical and a 12 um horizontal channel and a 90 um north band for the queue,
port, converter, dispatcher and output buffer. The sizes are derived in
``doc/floorplan.rst``.

Protocol models
---------------

Two Murphi models check the places where requests meet in time: the bank port
of a core, and the register port between ``clk_reg`` and ``clk_dec``. You run
them with ``make model`` (``model/murphi/run.sh``, Rumur, about a minute on two
threads). Each configuration passes when it gives its expected result, either
no error or one named failure.

The bank-port model follows one bank cycle by cycle, since every bank sees the
same reads and writes in a cycle. It holds the read decision one cycle ahead,
the SRAM read and the read data register with bypass, the lanes as a fixed
delay, the write-shifter register and the collision stage with the port
priority above, two spill registers, ``spill_block``, the per-column pending
counts with their layer tag, the gap and a loader. Each word carries a version
number, and a read must return the version of the latest write before it in
the sequential layered schedule. The sizes are cut to the smallest at which
writes meet reads and both spill registers fill:

=========================== ============ ======
Quantity                    Core         Model
=========================== ============ ======
Slots a group               4            2
Groups a layer              16           2
Layers                      4            4
Columns                     8            4
Gap                         3 to 15      1 or more
Last read to first write    20           4
=========================== ============ ======

It checks that every read returns the latest write, that no write finds both
spill registers full, that writes reach the bank in order, that the bank port
serves one access a cycle, and that reads keep being issued and the loader is
served. Cover points show that the bypass, both registers full, the spill
stall, a posterior wait, a loader write and the age stall are reached. A
pending count falls in the cycle in which the write-shifter register holds the
write. The bypass may compare in the read cycle or the cycle after, but not
in the read cycle together with a count that falls a cycle earlier: that pair
gives a stale read. The model leaves out data values, the check-message words
(read again at least 448 cycles after their write), the unloader, region
changes and reset. The layer tag holds only the layer number, which is safe
because three layers pass between two layers of the same number.

A configuration with the stall decided from the write of the current cycle,
instead of the next, loses a write: in the model's trace the read of cycle 28
is already decided when the write of that cycle finds both registers full.
This is review case R-1, and the bench run ``stress`` is its test. A third
configuration adds the revision-B0 age stall, in which an entry that has
waited a full layer first withholds the next read and then drains in that
cycle; every check passes. The configuration ``age_bound`` runs the model at
the core's four slots, 20 cycles from the fourth read to the first write and
the smallest gap of 3 (eight columns, two groups a layer), and asserts that
no spill entry is held for 6 cycles after the cycle in which it entered; it
passes, and with a limit of 5 (``age_bound_short``) it fails, so the longest
wait is 5 cycles. Since the sequencer may hold any read, this holds for every
schedule and gap, and the B0 age stall, which needs an entry held over two
layer ends, is never reached in the core.

The register-port model holds a four-phase master that may drop its request
during a port reset, ``register_port`` and ``register_file`` as explicit
states, a two-flop synchronizer each way whose first flop may miss a change,
the held registers without reset, and one target register that the decoder
reset clears. A reset starts at any edge and lasts at least 8 cycles of its
clock. It checks that the port never sees an acknowledge that its state does
not expect, one access per request phase, no access after its acknowledge,
held values never torn, the read data of the request itself, and that
requests complete after the last reset. With a register file whose
acknowledge the decoder reset clears, the model fails: the access is repeated
in the same request phase, and the port can see the acknowledge fall while
its request is up. The acknowledge is therefore kept through a decoder reset
while the synchronized request is high (see the interface description), and
with that rule every check passes; the bench run ``reset_reg`` is the test. A
port reset of only 4 cycles lets a stale acknowledge reach the idle port,
which the 8-cycle minimum excludes. The model leaves out the configuration
handshake to the cores and the power-up values of the registers without
reset. Its register file has no state beyond the acknowledge, which rises
only with the synchronized request, as in the RTL. The RTL's wait of 47
cycles after the decoder reset behaves like a longer reset, and the model's
resets may last any number of cycles beyond 8.

RTL freeze
----------

The RTL was frozen as it stood at commit ``b4566cd``, and both levels were
routed, streamed and run through the whole sign-off from it (runs R07 to
R09). The models in ``sim/`` and every file under ``rtl/common`` are
unchanged since then, and under ``rtl/core`` only the sequencer and write
shifter have changed (the last row below). A later change to the RTL needs a
reason from a sign-off report, a review case or a failing test, given in its
commit and in the design review table, and the runs that it touches are
repeated.

Five changes have been made since the freeze:

================================= =============================================
Change                            Reason
================================= =============================================
Output register slice             Flat timing across both levels misses setup
(``output_slice``, between        by 1.6 ps in ``func`` mode at SS, from
``u_output_buffer`` and the       ``out_ready`` to
``out_*`` ports)                  ``u_output_buffer.send_slot[1]`` (run R09).
                                  The port is on the south edge and the buffer
                                  in the north band, about 400 um away, and
                                  ``out_ready`` reached the buffer's slot logic
                                  without a register.
Register-file acknowledge and     The four-state simulation of the top netlist
reset                             keeps ``reg_ack`` unknown when both resets
                                  end 8 cycles after power-up (run R09), so the
                                  integration notes asked for a 31-cycle
                                  decoder reset at power-up. The state now
                                  resets to idle, the acknowledge rises only
                                  with the synchronized request and falls once
                                  that request is low in any state, and no
                                  request is taken for 47 cycles after the
                                  decoder reset. The first two parts alone
                                  still left ``reg_ack`` unknown, because a
                                  request taken from the undefined power-up
                                  value made the state unknown. With all three
                                  the synthesized top passes the four-state
                                  simulation with an 8-cycle decoder reset.
LLR input slice and register      The ports check on the signed-off top (run
port input registers              R13) finds the LLR input meeting the queue's
(``input_slice``, between the     gather registers up to 133 um from its pins,
``llr_*`` ports and               and ``llr_first`` and ``llr_valid`` meeting
``u_llr_queue``; pin registers    logic before any register. ``reg_req`` meets
in ``register_port``)             the port's take logic before a register, and
                                  ``reg_we``, ``reg_addr`` and ``reg_wdata``
                                  reach their held registers through it. The
                                  target is that every port meets a register
                                  beside its pin (the README's state table,
                                  row "Registers at the ports"). Each input
                                  bit now goes into a slice or pin register
                                  through at most one gate, and ``llr_ready``
                                  comes from a register. The LLR input gains
                                  one cycle of latency and the register port
                                  one ``clk_reg`` cycle on each edge of
                                  ``reg_req``. ``llr_ready`` is gated by the
                                  decoder reset, so that no beat transfers
                                  while the logic is in reset (review case
                                  T-5).
Scan port registers               The same check finds ``scan_in`` and
(``scan_in_stage`` and            ``scan_out`` of chains 0 to 15 running
``scan_out_stage`` in             straight to the partitions' scan pins, up to
``ldpc_top``)                     422 um from the south pins (run R13). Each
                                  of these chains now has a register at its
                                  input pin and one at its output pin, which
                                  load at every ``clk_dec`` edge in every mode,
                                  so the chains are two flops longer. The
                                  scan pins of the ``clk_tx`` and ``clk_reg``
                                  chains move beside their flops.
Early stop without a boundary     With early stop on, a layer boundary with
wait (``layer_sequencer``,        three clean layers counted waited until every
``write_shifter``)                write of the layer had passed. When the layer
                                  was not clean, that wait cost about 20
                                  cycles, and in a codeword's last iteration
                                  it made the iteration 643 cycles with the
                                  default table at gap 5, over the 640 of the
                                  specification (``make unit-early-stop``).
                                  Reads now go on over every boundary, and the
                                  writes after the stop are dropped (see "Core
                                  schedule" and "Posterior waits").
================================= =============================================

The first four changes touch the top only, so the top's runs from placement
to sign-off and the flat timing had to be repeated on them. The fifth changes
the core, so both levels are laid out again from synthesis, and B0 is built
again by its ECOs on the new A0 layouts.

Revision B0
-----------

B0 is the next stepping of the block, built as a metal-only change of A0 from
the spare cells of both levels. It gives spill entries a priority over reads
once they have waited a full layer (review cases DR-3 and R-3) and reports
spill stalls to software. Decoded data are the same as in A0. The tree in
``rtl/`` stays A0, and B0 is the patch ``eco/b0_rtl.patch``, which you apply
to a copy with ``make b0-rtl`` (see ``eco/README.rst``).

=========== ================================================ ==============
Level       Change                                           New registers
=========== ================================================ ==============
ldpc_core   Each spill register has an age bit, shared by    ``first_age``,
            the eight banks as the occupancy is. An entry is ``second_age``
            aged at the first layer end that it is held
            over, a layer end being the write of a layer's
            last read at the collision stage. Held over a
            second layer end, it raises the spill stall for
            that cycle, the read issue of all four lanes is
            withheld in the next cycle, and the entry drains
            in it ahead of the loader.
ldpc_core   ``eco_out[0]`` carries the spill stall, from     ``spill_stall``
            full spill registers or from an aged entry,
            registered.
ldpc_top    SPILL_STALL (0x0003) keeps one bit per core,     ``spill_seen``
            set by that core's ``eco_out[0]`` and cleared    (4 bits)
            by writing 1.
=========== ================================================ ==============

The age stall is decided one cycle ahead like the spill stall, so a read
already decided is never withdrawn. With a gap of at least 3 every group
leaves three cycles without a read, and A0 already stalls the lanes when both
spill registers are full, so the oldest entry drains within a group. The spill
model's configuration ``age_bound`` proves a longest wait of 5 cycles for any
schedule and gap (see "Protocol models"), and consecutive layer ends are at
least 112 cycles apart, so no input at the ports reaches the age stall. The
spill priority is kept in B0 as the requirement asks for it. It is a
safeguard that this architecture never triggers.

Because the ports can't reach it, the age logic is verified where its inputs
are free. ``make unit-tests`` runs a unit testbench of the B0 spill buffer that
drives the schedule directly and a proof of the same properties with
unconstrained inputs, and ``make b0-spill-wait`` measures each core's longest
spill wait in the B0 bench runs. The spill model counts an entry's age in
cycles, with a limit of two standing for a layer, where the core counts layer
ends.
