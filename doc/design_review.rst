Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries
and corners, clock and power plans, and the design's own hazards. A second
review of the plan added R-1 to R-6, and the cases found while writing the
specification are D-1 to D-6. Each row gives the failing case, its severity,
the fix (or the reason for none) and the test or run that covers it. Bench
runs are named as in ``tb/bench_runs.txt`` and directed runs as in
``tb/directed_runs.svh``, both selected by ``+test=``. Models are those of
``make model``, own checks those of ``scripts/checks/checks.mk``, and runs
R01 to R09 are recorded in ``runs/``.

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
DR-4  ``rst_reg_n`` mid-handshake clears held address  high     Held registers without reset, loaded only    Model ``register_handshake``
      and data while the decoder side still acts                while request and synchronized acknowledge   (``make model``); bench ``reset_reg``
                                                                are both low
DR-5  The queue dispatches before the tables are       high     Per-core enable resets to 0, disabled core   Bench ``registers``
      loaded, or a table reload meets a busy core               is busy, table writes to an enabled or busy
                                                                core refused
DR-6  A decoder reset in mid-codeword misframes every  medium   ``llr_first`` marks the first beat; beats    Benches ``reset_dec`` (reset with a
      later codeword                                            dropped after reset until ``llr_first``      codeword half sent) and ``framing``
                                                                                                             (``llr_first`` in mid-codeword)
DR-7  A synchronous reset behind a closed clock gate   medium   Every clock-gate enable ORed with its        Bench ``reset_all``; sign-off ``gatesim``
      leaves a spill entry valid; spare flops on gated          domain's reset; spare flops on ungated       (every run from three random starts and
      leaves                                                    leaves only                                  from all ones); own check ``spares``
                                                                                                             (``make check-spares``)
DR-8  216 pins of every core on the vertical channel   high     Partitions in R0, pins north, broadcast      Trial global route of the placed top
      exceed its tracks                                         buses per pair, top over the partitions on   (R02); routed top with no router violation
                                                                M6 and M7                                    (R08, R09)
DR-9  141 x 141 um is too small once flops are         high     Outline from synthesized area with scan      First synthesis (R01); own check
      counted at scan size                                      flop size plus 15%                           ``utilization``
                                                                                                             (``make check-utilization-core``)
DR-10 Output budget taken from the clock pin leaves    medium   No change: budgets count from the mean       Sign-off items ``output_setup`` and
      too little                                                clock arrival, and the insertion delay is    ``output_hold`` (check ``slack``) and
                                                                published                                    ``port_skew`` (check ``clocks``)
DR-11 Spare flops out of reach of the spill registers  medium   A group at the centre of each bank-pair      Item ``spares`` of
                                                                channel, a grid over the middle band         ``make check-floorplan``; own check
                                                                                                             ``spares`` (``make check-spares-core``)
DR-12 256 sample pins do not fit the channel mouth     medium   12 um horizontal channel, pins on M4 and M6  Item ``pin_sides`` of
      at two-track pitch                                        at one-track pitch                           ``make check-floorplan CHECK_LEVEL=top``
                                                                                                             (R08); routed top (R08, R09)
===== ================================================ ======== ============================================ ==========================================

Second review
-------------

===== ================================================ ======== ============================================ ==========================================
Case  Failing case                                     Severity Fix                                          Covered by
===== ================================================ ======== ============================================ ==========================================
R-1   A write that finds both spill registers full is  high     The stall is decided one cycle ahead from    Model ``spill_pipeline`` (``make model``;
      lost, because a stall decided in the collision            the write-shifter stage, so a read is        its ``late_stall`` configuration fails, as
      cycle only frees the port a cycle later                   withheld before the write arrives            expected); bench ``stress``; unit test
                                                                                                             ``make unit-tests``
R-2   Early stop can return a word that fails a check  high     Success only after four consecutive clean    Model self-test (``make model-test``);
      that an earlier layer passed                              layers (zero syndromes, no changed hard      benches ``early_stop`` and ``fail``
                                                                decision); the pause at a layer boundary
                                                                keeps it independent of timing
R-3   In B0 an aged spill entry takes a port from a    high     The aged entry first raises the stall, then  Spill model, B0 configuration; not built
      read already issued                                       writes in the next read-free cycle ahead of  yet
                                                                the loader
R-4   Clearing enable during a codeword stops the      high     Enable gates only the assignment of new      Bench ``registers``
      core for good and halts all output                        codewords; assigned ones finish
R-5   Refused table writes leave a mixed table that    high     Refused writes set a flag that blocks the    Bench ``registers``
      the core then runs                                        enable until cleared; the order is stated
R-6   After a decoder reset a receiver cannot tell a   medium   The receiver frames on ``out_last`` and      Bench ``framing`` (decoder reset after
      cut codeword from the next                                keeps the sixteen words ending with it       each output word position)
===== ================================================ ======== ============================================ ==========================================

Specification cases
-------------------

===== ================================================ ======== ============================================ ==========================================
Case  Failing case                                     Severity Fix                                          Covered by
===== ================================================ ======== ============================================ ==========================================
D-1   A beat holds eight consecutive symbols of one    high     The converter sends messages in bank order,  Bench ``workload``
      column, which fall on the same four banks twice,          eight consecutive messages on eight banks
      so the loader cannot fill eight banks from it
D-2   With layer 0 on columns 0 to 3, information on   high     Information on the even columns, parity on   Model self-test (``make model-test``):
      columns 0 to 3 is constrained by layer 0, so the          the odd columns, parity part checked         encoded words satisfy every check
      code is not systematic there                              invertible
D-3   Strict alternation of read and write cycles      medium   Nine-cycle groups (four reads, gap of five), Bench ``workload`` (``iteration_cycles``)
      leaves no room for layer turn-around within 640           writes fixed at 20 cycles after the fourth
      cycles                                                    read, so they fill the gap
D-4   A sender that registers ``ready`` sends one or   medium   ``ready`` means room for two more words on   Directed run ``core_latency`` (a core that
      two words after the receiver drops it                     the core links                               ignores ``hd_ready`` finishes early);
                                                                                                             bench ``backpressure``
D-5   An early stop decided while the next layer is    medium   Pause at the layer boundary only when three  Reference model equality in bench
      already being read makes the result depend on             clean layers are counted                     ``early_stop``
      timing
D-6   A posterior read in the layer after its write    high     Reads wait per column on pending writes of   Model ``spill_pipeline`` (``make model``);
      can return the stale value                                earlier layers; spill bypass                 bench ``stress`` (first spill register);
                                                                                                             unit test ``make unit-tests`` (both
                                                                                                             registers)
===== ================================================ ======== ============================================ ==========================================

Review of the output slice and reset changes
--------------------------------------------

The two changes made after RTL freeze, the output register slice and the
register-file acknowledge with its 31-cycle hold-off (now 47 cycles, case S-2), were reviewed against
the requirements, the specification, the interface description and the RTL,
with cases worked by hand and in short simulations of copies of the RTL.
The following cases were worked without a fault: ``out_ready`` falling in
every cycle around a word's arrival with the skid entry empty and full, the
held-output table, ``out_last`` framing after a decoder reset at each word of
a codeword and with words in the slice, latency and throughput against the
figures of the interface description, a decoder reset while the slice holds a
word not yet taken, the register handshake with each reset starting in each
phase of a transfer, an access in the first cycle after each reset ends,
power-up in each release order with every clock running from the supply, the
output budget of 500 ps (470 ps remain after the uncertainty for the slice
flop's clock offset of at most 30 ps at SS, its clock-to-output delay and the
wire to its pin), and the register-port budget of 4.5 ns, which the change
does not touch.

===== ================================================ ======== ============================================ ==========================================
Case  Failing case                                     Severity Fix                                          Covered by
===== ================================================ ======== ============================================ ==========================================
S-1   At power-up ``clk_reg`` starts 30 ns after the   high     The interface description and integration    Four-state run ``late_register_clock``
      supply is valid and every reset is held for its           notes require ``clk_reg`` to run from the    (``+reg_clock_start_ns=30``) on the RTL
      8-cycle minimum. The hold-off ends at 41 ns, but          moment the supply is valid, or else          and on the synthesized top, with the
      the register side's request keeps its power-up            ``rst_dec_n`` to stay low until three        register side's power-up values unknown
      value until 52 ns. A request powered up at 1              ``clk_reg`` cycles after ``clk_reg``
      with a held write of 1 to core 0 ENABLE enables           starts. The four-state check also starts
      the core at 43.6 ns without any access, and the           ``clk_reg`` late once
      bring-up's table writes are then refused
S-2   A decoder reset falls after core 0 has done a    low      Hold-off of 47 cycles (a 6-bit counter),     Bench test ``reset_both`` in the run
      write of 1 to ENABLE but before the acknowledge,          which covers three ``clk_reg`` cycles, one   ``+test=reset_all +then=reset_both``:
      and ``rst_reg_n`` falls 2.6 ns before                     missed synchronizer edge and the two         a register reset starting in each of the
      ``rst_dec_n`` rises, just after a ``clk_reg``             request synchronizer stages. Without the     last 10 ns of a 16-cycle decoder reset
      edge. When the first flop of the register                 miss the margin is 4 cycles                  that starts at every second cycle of the
      reset's synchronizer misses the fall once, the                                                         first half of a write of 1 to core 0
      request is cleared at 565 ns but the hold-off                                                          ENABLE, 100 pairs
      ends at 561 ns, so the write is done again and
      ENABLE reads 1, not once or not at all
===== ================================================ ======== ============================================ ==========================================
