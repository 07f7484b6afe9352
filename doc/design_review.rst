Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, clock and power plans, and the design's own hazards. A second
review of the plan added R-1 to R-6, and the cases found while writing the
specification are D-1 to D-6. Each row gives the failing case, its severity,
the fix (or the reason for none) and the test or run that covers it. Bench
runs are named as in ``tb/bench_runs.txt``.

First review
------------

===== ================================================ ======== ============================================ ==========================================
Case  Failing case                                     Severity Fix                                          Covered by
===== ================================================ ======== ============================================ ==========================================
DR-1  A loader writing one message per free cycle      high     At least 64 free bank cycles an iteration,   Bench ``workload``: ``info_mbps`` at least
      loads a codeword in about four iterations, so             eight words (one per bank) per free cycle    800 and ``iteration_cycles`` at most 640
      four cores reach about 400 Mb/s
DR-2  Without a bit mask, a 40-bit quarter write       medium   Three beats gathered, whole rows written,    Bench ``early_stop`` (one codeword, then idle);
      overwrites a row's other beats, and a lone last           codeword on a row boundary, 22 rows, last    ``backpressure`` (eleven codewords queued)
      beat never completes if the demapper pauses               row written when the codeword ends
DR-3  A B0 takeover of one bank by an aged spill       high     The takeover holds the read issue of all     Spill model, B0 configuration; B0 bench
      entry starves one lane among lanes in step                lanes; collision check against issued reads  (revision B0, not built yet)
DR-4  ``rst_reg_n`` mid-handshake clears held address  high     Held registers without reset, loaded only    Handshake model; bench ``reset_reg``
      and data while the decoder side still acts                while request and synchronized acknowledge
                                                                are both low
DR-5  The queue dispatches before the tables are       high     Per-core enable resets to 0, disabled core   Bench ``registers``
      loaded, or a table reload meets a busy core               is busy, table writes to an enabled or busy
                                                                core refused
DR-6  A decoder reset in mid-codeword misframes every  medium   ``llr_first`` marks the first beat; beats    Bench ``reset_dec``
      later codeword                                            dropped after reset until ``llr_first``
DR-7  A synchronous reset behind a closed clock gate   medium   Every clock-gate enable ORed with its        Bench ``reset_all`` (random start state);
      leaves a spill entry valid; spare flops on gated          domain's reset; spare flops on ungated       spare-cell check
      leaves                                                    leaves only
DR-8  216 pins of every core on the vertical channel   high     Partitions in R0, pins north, broadcast      First top global route (runs/)
      exceed its tracks                                         buses per pair, top over the partitions on
                                                                M6 and M7
DR-9  141 x 141 um is too small once flops are         high     Outline from synthesized area with scan      First synthesis; utilization check on the
      counted at scan size                                      flop size plus 15%                           placed core
DR-10 Output budget taken from the clock pin leaves    medium   No change: budgets count from the mean       Sign-off port budget and skew items
      too little                                                clock arrival, and the insertion delay is
                                                                published
DR-11 Spare flops out of reach of the spill registers  medium   A group at the centre of each bank-pair      Spare-cell check on the placed core
                                                                channel, a grid over the middle band
DR-12 256 sample pins do not fit the channel mouth     medium   12 um horizontal channel, pins on M4 and M6  Pin-side check in CI; first top route
      at two-track pitch                                        at one-track pitch
===== ================================================ ======== ============================================ ==========================================

Second review
-------------

===== ================================================ ======== ============================================ ==========================================
Case  Failing case                                     Severity Fix                                          Covered by
===== ================================================ ======== ============================================ ==========================================
R-1   A write that finds both spill registers full is  high     The stall is decided one cycle ahead from    Spill model (the late-stall configuration
      lost, because a stall decided in the collision            the write-shifter stage, so a read is        fails, as expected); bench ``stress``
      cycle only frees the port a cycle later                   withheld before the write arrives
R-2   Early stop can return a word that fails a check  high     Success only after four consecutive clean    Reference model; bench ``early_stop`` and
      that an earlier layer passed                              layers (zero syndromes, no changed hard      ``fail``
                                                                decision); the pause at a layer boundary
                                                                keeps it independent of timing
R-3   In B0 an aged spill entry takes a port from a    high     The aged entry first raises the stall, then  Spill model, B0 configuration; not built
      read already issued                                       writes in the next read-free cycle ahead of  yet
                                                                the loader
R-4   Clearing enable during a codeword stops the      high     Enable gates only the assignment of new      Bench ``registers``
      core for good and halts all output                        codewords; assigned ones finish
R-5   Refused table writes leave a mixed table that    high     Refused writes set a flag that blocks the    Bench ``registers``
      the core then runs                                        enable until cleared; the order is stated
R-6   After a decoder reset a receiver cannot tell a   medium   The receiver frames on ``out_last`` and      Bench ``reset_dec`` (reset after each
      cut codeword from the next                                keeps the sixteen words ending with it       output word)
===== ================================================ ======== ============================================ ==========================================

Specification cases
-------------------

===== ================================================ ======== ============================================ ==========================================
Case  Failing case                                     Severity Fix                                          Covered by
===== ================================================ ======== ============================================ ==========================================
D-1   A beat holds eight consecutive symbols of one    high     The converter sends messages in bank order,  Model vectors ``*_ch.hex``; bench
      column, which fall on the same four banks twice,          eight consecutive messages on eight banks    ``workload``
      so the loader cannot fill eight banks from it
D-2   With layer 0 on columns 0 to 3, information on   high     Information on the even columns, parity on   Model self-test (encoded words satisfy
      columns 0 to 3 is constrained by layer 0, so the          the odd columns, parity part checked         every check)
      code is not systematic there                              invertible
D-3   Strict alternation of read and write cycles      medium   Nine-cycle groups (four reads, gap of five), Bench ``workload`` (``iteration_cycles``)
      leaves no room for layer turn-around within 640           writes fixed at 20 cycles after the fourth
      cycles                                                    read, so they fill the gap
D-4   A sender that registers ``ready`` sends one or   medium   ``ready`` means room for two more words on   Bench ``backpressure``
      two words after the receiver drops it                     the core links
D-5   An early stop decided while the next layer is    medium   Pause at the layer boundary only when three  Reference model equality in bench
      already being read makes the result depend on             clean layers are counted                     ``early_stop``
      timing
D-6   A posterior read in the layer after its write    high     Reads wait per column on pending writes of   Spill model; bench ``stress``
      can return the stale value                                earlier layers; spill bypass
===== ================================================ ======== ============================================ ==========================================
