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
DR-3  A B0 takeover of one bank by an aged spill       high     The takeover holds the read issue of all     Spill model, ``age_priority`` and
      entry starves one lane among lanes in step                lanes; collision check against issued reads  ``age_bound``; B0 spill buffer unit test
                                                                                                             and proof (``make unit-tests``); spill
                                                                                                             wait monitor (``make b0-spill-wait``)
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
R-3   In B0 an aged spill entry takes a port from a    high     The aged entry first raises the stall, then  Spill model, ``age_priority`` and
      read already issued                                       writes in the next read-free cycle ahead of  ``age_bound``; B0 spill buffer unit test
                                                                the loader                                   and proof (``make unit-tests``); spill
                                                                                                             wait monitor (``make b0-spill-wait``)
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
D-5   An early stop decided while the next layer is    medium   Reads go on over the boundary; every write   Reference model equality in bench
      already being read makes the result depend on             after the one that completes the fourth      ``early_stop``; unit test ``make
      timing                                                    clean layer is dropped, and reads end at     unit-early-stop`` (three clean layers,
                                                                the next group boundary                      then one that is not, in a last
                                                                                                             iteration, against 640 cycles)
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

Review of the input slice, pin registers and scan port registers
----------------------------------------------------------------

The third change after RTL freeze (commit ``47fa1f6``: ``input_slice``
between the ``llr_*`` ports and the queue, pin registers in
``register_port``, and a register at each end of chains 0 to 15) was reviewed
against the requirements, the plan, the interface description and the RTL,
with cases worked cycle by cycle at the ports. Cases marked simulated ran in
Verilator on the RTL of that commit: in short testbenches kept outside the
repository (the input slice alone, the slice with the LLR queue and the
decoder reset synchronizer, and the register port with the register file and
both reset synchronizers), in the unit bench
``tests/units/register_crossing_tb.sv``, and in the bench runs
``backpressure``, ``reset_dec``, ``reset_reg``, ``reset_all +then=reset_both``,
``framing`` and ``workload``, with ``reset_dec`` also on the parent commit
``c3526e8``. The scan cases were read from the top placed through scan
stitching from commit ``47fa1f6`` with the flow of that commit. The other
cases were reasoned through only.

The following cases were worked without a fault:

* Simulated: the input slice alone under random ``llr_valid`` and queue ready
  with random resets, in 15 runs of 200,000 cycles. Every beat taken at the
  pins reached the queue once and in order with its ``llr_first`` bit, no
  more than two beats were held, and outside reset ``llr_ready`` always
  equalled the queue's ready of the cycle before. A copy of the slice that
  never sets ``pin_held`` fails the same testbench.
* Simulated: the queue filling while the sender holds ``llr_valid`` at 1. The
  queue takes the last beat of its eleventh codeword at edge n, ``llr_ready``
  falls at edge n + 1, and the beats taken at the pins at edges n and n + 1
  wait in the skid entry and the pin register. After a slot is released the
  queue takes them at consecutive edges and ``llr_ready`` rises one cycle
  after the queue's ready. A beat passes the slice in one cycle, and with the
  queue ready the pins take one beat a cycle.
* Simulated: a decoder reset while two beats wait. Both are lost with the
  queue's codewords, ``llr_ready`` is 0 until the fourth edge after
  ``rst_dec_n`` rises, and the following beats are dropped until the next
  ``llr_first``.
* Simulated: the register port at four phases of ``clk_dec``. A top read or
  write raises ``reg_ack`` four cycles after the edge that first samples
  ``reg_req`` at 1, and lowers it four cycles after the edge that first
  samples it at 0. A master that answers in the next cycle starts a request
  every 12 cycles.
* Simulated: a request raised in the first cycle after ``rst_reg_n`` rises.
  The pin register samples it at the first edge, and the port takes it at the
  third, the first edge with the synchronized reset at 0, and answers with
  the ID.
* Simulated: a request with new fields raised in the cycle after ``reg_ack``
  is seen at 0 is taken with those fields.
* Simulated: a reset of either side during a transfer, both resets together
  and random resets, in the eight tests of ``register_crossing_tb``, which
  pass.
* Simulated: bench runs ``reset_reg``, ``reset_all +then=reset_both``,
  ``framing`` and ``workload`` pass. ``workload`` sustains 846.3 Mb/s over
  three whole rounds of the four cores, with a longest iteration of 623 cycles
  (run R20). Runs ``backpressure`` and ``reset_dec`` fail
  (cases T-6 and T-7).
* Reasoned: ``reg_req`` dropped for one cycle while ``reg_ack`` is 1 and
  raised again, which the interface does not allow. The pin register samples
  the low cycle, the request is cleared, and the new request is taken with
  the fields then at the pins once ``reg_ack`` has fallen, as before the
  change.
* Reasoned: the register reset still clears ``request`` directly, so the
  power-up case S-1 and the 47-cycle wait of case S-2 are unchanged by the pin
  registers.
* Reasoned: the queue sees the beats in the order of the pins with their
  ``llr_first`` bits, so its drop and restart rules give the same outcome as
  without the slice. A held beat without ``llr_first`` after the eleventh
  codeword is dropped when the queue takes it.
* Reasoned: scan capture. The two registers of a chain load the same nets in
  shift and capture, so after a capture edge ``scan_out[i]`` first shows the
  output register's copy of the partition's last flop from before the
  capture and then the partition's captured bits. A test generator must
  model them as pipeline stages without capture. This holds only once case
  T-1 is fixed.

Not checked in this review: the timing in ``func`` mode at 1.0 GHz of the
paths that the scan port registers add (from ``scan_in_stage`` to the
partitions' first chain flops and from their last chain flops to
``scan_out_stage``, up to 422 um), the top's layout after placement, its
sign-off, the four-state runs, mutants, coverage, and the bench runs not
named above.

===== ================================================ ======== ============================================ ==========================================
Case  Failing case                                     Severity Fix                                          Covered by
===== ================================================ ======== ============================================ ==========================================
T-1   The top's flow swaps every flop for a scan flop  high     Fault. Keep the 32 registers out of the      Scan shift of the final netlists
      and stitches every ``clk_dec`` scan flop into             top's chains, each with its scan input tied  (``make scan-shift-final``), not run on
      chains 16 and 17, the 32 scan port registers              to its own data net, list them beside the    this change; shown on the stitched
      included. On the top placed through scan                  chains in ``chains.txt``, and let the top's  placement only
      stitching from commit ``47fa1f6``,                        scan shift pass through them. The RTL stays
      ``scan_in_stage[5]`` takes its scan input from            as it is.
      ``scan_in_stage[7]`` and ``scan_in_stage[0]``
      from ``u_output_buffer.out_data[18]``, with the
      scan enable on ``scan_en``, and chains 16 and 17
      hold 1,490 and 1,491 flops. In shift mode chain
      ``i`` (0 to 15) is then fed from chain 16 or 17,
      no flop reads ``scan_in[i]``, and
      ``scan_out[i]`` shows top flops. The interface
      description says that the registers load from
      their pins at every edge in every mode.
T-2   The integration notes' chain table still gives   medium   Document error. Give 2,189 flops and the     ``make scan-shift-final``, not run
      2,187 flops for chains 0 to 15 at the top's scan          registers in the chain table and its text,
      ports and says that they pass straight to the             and let the scan shift and the constraint
      partitions. The interface description makes them          comment allow for one register at each end.
      two flops longer, so 2,189 and still inverted.
      The top's scan shift expects the straight link
      as well (the partition's ``scan_in`` one cycle
      behind ``scan_in``, ``scan_out`` equal to the
      partition's ``scan_out`` in every cycle), so it
      fails on a correctly stitched top, and the
      comment on the scan budget in the top's
      constraints says the same (read, not run).
T-3   The interface description puts the scan pins of  low      Document error while the pin settings and    Item ``pin_sides`` of
      chain 18 on the west and east edges and those of          the check's side rules keep these four pins  ``make check-floorplan CHECK_LEVEL=top``,
      chain 19 among the register port's pins on the            south. Move them in both, or keep the text   once its rules name these pins
      north edge. At this commit the top's pin                  to what the layout does.
      settings keep every scan pin in the south test
      group, and the floorplan check wants every
      ``scan_`` pin on the south edge. The placed top
      has ``scan_in[18]``, ``scan_out[18]``,
      ``scan_in[19]`` and ``scan_out[19]`` on the
      south edge beside ``scan_in[0]`` (read from the
      placement).
T-4   Codewords are sent back to back with             low      Document error. Say that the slice holds the Bench ``backpressure``, once it counts the
      ``llr_valid`` held at 1. The queue takes the              next two beats in order and that the queue   held beats (T-6)
      last beat of its eleventh codeword, and the pins          treats them like any other beat.
      then take beats 0 and 1 of the twelfth, which
      wait in the skid entry and the pin register.
      After a slot is released the queue keeps both
      (simulated). The interface description says that
      a beat held in the slice while the queue is full
      is the first beat of the next codeword or a beat
      that the queue drops, which beat 1 is not.
T-5   ``rst_dec_n`` falls between two edges. The       low      Fault, present since the freeze. Drive       Bench ``reset_dec``, once its check of
      synchronized reset acts from the second edge              ``llr_ready`` from the slice's ready         ``llr_ready`` in reset includes the cycle
      after it, but ``llr_ready``, a register, falls            register ANDed with the inverted             before the third edge
      only at the third, so a beat offered in the               synchronized reset, both placed by the north
      cycle before the third edge transfers while the           pins, so that it is 0 from the edge at which
      slice and the queue are in reset, and is lost             the reset acts. Because the beat is lost
      (simulated: beat 47 of a codeword taken at the            with its codeword anyway, stating the one
      pins with the reset applied). The requirements            cycle as an exception would also do.
      let no port accept a transfer while the logic
      behind it is in reset, and the interface
      description says that ``llr_ready`` is 0 during
      a decoder reset. The queue's own ready register
      had the same timing before the slice.
T-6   Bench ``backpressure`` sends 27 codewords with   medium   Test error. Expect the eleven codewords and  Bench ``backpressure``
      no core enabled and expects the pins to have              up to two more beats, and check that the two
      taken exactly eleven codewords (704 beats) once           are the next beats in order.
      the queue is full. With the slice the pins take
      706, as the interface description says, and the
      run fails with "706 beats taken with no core
      enabled, expected 704 (eleven codewords)"
      (simulated, bench on this commit).
T-7   Bench ``reset_dec`` fails with "reg_ack rose     medium   Test error. Count an acknowledge as one that Bench ``reset_dec``
      29.0 ns after rst_dec_n rose, for a request               waited only when it is seen more than four
      raised before; it may not rise before 57.0 ns"            ``clk_reg`` periods and three ``clk_dec``
      in its sweep of an 8-cycle decoder reset over a           periods after the fall (five periods where
      SCRATCH write, and then on its 45 us watchdog             the synchronizer may miss an edge), and give
      (simulated, bench on this commit). A trace shows          the run a longer watchdog.
      the write done and the acknowledge raised at the
      ``clk_dec`` edge just before ``rst_dec_n``
      falls. The acknowledge is kept through the
      reset, as the interface description says, and
      the bench sees ``reg_ack`` 37 ns after the fall.
      The bench takes every acknowledge seen more than
      3.5 ``clk_reg`` periods after the fall as one
      that waited, but the synchronizer, the answer
      register and its own sampling take up to four.
      The extra cycle of the pin register moved a
      sweep point into that gap. The accesses of the
      run are two ``clk_reg`` cycles longer, so the
      run no longer ends within 45 us. On the parent
      commit ``c3526e8`` the run passes at 38.3 us.
T-8   The plan's reset table (section "Clocks, resets  low      Document error, partly older than this       None needed
      and modes") names what ``rst_dec_n`` clears               change. Name both slices and give 47 cycles.
      without the input slice or the output slice, and
      gives the wait of a register request after the
      decoder reset as 31 cycles, as does the section
      "Protocol models". The wait has been 47 cycles
      since case S-2.
===== ================================================ ======== ============================================ ==========================================

The cases were resolved as follows.

==== ===========================================================================
Case Resolution
==== ===========================================================================
T-1  The top's stitch ties each scan port register's scan input to its own
     data net and keeps it out of the top's chains (commit ``e6c9190``). The
     floorplan check traces chains 0 to 15 through both registers, and the
     top's scan shift of all 20 chains passes on the placed netlists (run R15).
T-2  The chain table of the integration notes gives 2,189 flops, the scan
     shift allows for one register at each end, and the constraints' comment
     on the scan budget names the registers.
T-3  The pin settings and the floorplan check's side rules place the scan pins
     of chains 18 and 19 as the interface description says (commit
     ``e6c9190``).
T-4  The interface description says that the held beats are the next beats in
     order, which the queue treats like any other beat.
T-5  ``llr_ready`` is now the slice's ready register gated by the decoder
     reset, so it is 0 from the edge at which the reset is applied. The
     interface description and the plan's reset table say so. Bench run
     ``input_slice`` checks the edge after every decoder reset and offers a
     first beat at each edge from the one before the reset to the fourth
     after it; it fails on the slice without the gate.
T-6  Bench ``backpressure`` expects the eleven codewords and the slice's two
     beats, and bench run ``input_slice`` checks which cycles the pins take
     beats in as the queue fills.
T-7  Bench ``reset_dec`` treats as waiting only a request whose decoder reset
     fell within one ``clk_reg`` cycle of the edge that first sampled it, and
     has a longer watchdog. Bench run ``register_restart`` checks the access
     latency and a request in the first cycle after ``rst_reg_n``.
T-8  The plan's reset table names both slices and gives 47 cycles, as does the
     section "Protocol models".
==== ===========================================================================
