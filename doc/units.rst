Ennis-LDPC units
================

This page fixes the modules, their ports and their cycle timing, so that every
unit can be built and tested on its own. Cycle ``x`` is the clock period
between two rising edges; a register's output "in cycle ``x``" is the value it
took at the edge that starts cycle ``x``. Widths are in bits. ``NM`` is the
message list length (parameter, 4 to 6, default 5).

Files
-----

One module per file, named as the module, in ``rtl/common`` (wrappers),
``rtl/core`` and ``rtl/top``. Every clock gate is a ``clock_gate`` instance,
every synchronizer a ``sync_cell`` and every SRAM a ``bank_sram`` or
``queue_sram``. Resets inside the block are synchronous and active high
(``reset``), except the core port ``rst_n``.

Wrappers
--------

``clock_gate`` (``clk``, ``enable``, ``test_enable``, ``gated_clk``)
  Instantiates ``ICGx1_ASAP7_75t_R`` (``CLK``, ``ENA``, ``SE``, ``GCLK``).
  Callers pass ``enable | reset`` and ``test_enable = scan_en``.

``sync_cell`` (``clk``, ``d``, ``q``)
  Two flops in series, no reset.

``reset_sync`` (``clk``, ``rst_in_n``, ``test_mode``, ``reset``)
  Two flops that take ``~rst_in_n``; ``reset`` is the second flop's output
  ANDed with ``~test_mode``.

``bank_sram`` (``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data[63:0]``, ``read_data[63:0]``)
  Instantiates ``fakeram_256x64`` as ``u_ram``. A read with ``enable`` at 1 in
  cycle ``x`` gives ``read_data`` during cycle ``x+1``. A write returns the old
  word.

``queue_sram``
  The same for ``fakeram_256x128`` with 128-bit data.

The simulation models of the two SRAMs (``sim/``) write the word as given.

Core (``ldpc_core``)
--------------------

``ldpc_core`` holds ``u_bank0`` to ``u_bank7`` (``bank_sram``), ``u_lane0`` to
``u_lane3`` (``check_lane``), ``u_read_shifter``, ``u_write_shifter``,
``u_spill_buffer``, ``u_sequencer`` (``layer_sequencer``), ``u_loader``
(``codeword_loader``), ``u_unloader`` (``decision_unloader``) and ``u_regs``
(``core_regs``). It converts ``rst_n`` to ``reset = ~rst_n`` through one
register. ``scan_out`` and ``eco_out`` are 0 in the RTL; the scan chains are
stitched after placement.

Bank addresses (``bank_address``)
  Combinational, shared by the sequencer and the write shifter. Inputs:
  ``column[2:0]``, ``base[5:0]`` (``v0 = (4m + s) % 64``), ``check_word[7:0]``,
  ``region``. Output ``address[63:0]``, bank ``b`` at ``8b+7:8b``. For the
  posterior half ``h = column[0]``, bank ``4h + beta`` gets position
  ``v = v0 + ((beta - v0) mod 4)`` (mod 64) and word ``192 region + 16
  (column >> 1) + v / 4``. Banks of the other half get ``check_word``.

Read command (``layer_sequencer`` to ``spill_buffer`` and down the read path)
  Registered in the sequencer, in cycle ``t`` (the SRAM cycle):
  ``read_valid``, ``read_address[63:0]``, and side fields ``read_half``,
  ``read_rotate[1:0]`` (``v0 % 4``), ``read_slot[1:0]``, ``read_coefficient[3:0]``,
  ``read_first`` (iteration 0: check messages are taken as zero). The side
  fields are delayed two cycles by the read shifter to meet the data.

``spill_buffer``
  Drives the pins of the eight banks combinationally from registers, in cycle
  ``t``, by the priority of the specification: read command, oldest spill
  register, arriving write, unloader read, loader write. Inputs: the read
  command; the write ``write_valid``, ``write_address[63:0]``,
  ``write_data[511:0]`` (bank ``b`` at ``64b+63:64b``) from the write shifter's
  register; ``write_next`` (the lane outputs are valid in this cycle, so a
  write arrives in the next); ``unload_request`` with ``unload_word[7:0]``
  (banks 0 to 3); ``load_request`` with ``load_word[7:0]`` and
  ``load_data[511:0]``. Outputs: ``unload_grant`` and ``load_grant``
  (combinational, in the cycle of the access), ``read_data[511:0]`` (the read
  data register, in cycle ``t+2`` for a read in cycle ``t``, with bypass from a
  spill register that holds the address), ``spill_block`` (1 when a read in
  the next cycle must be withheld: a write arrives in the next cycle and that
  cycle's spill occupancy would be 2 in some bank), ``spill_empty``. A cycle is
  free for the unloader and loader when it has no read, no arriving write and
  no spill register in use. Each bank has two spill registers of address and
  data, clock-gated. Occupancy for the next cycle is ``occ + W`` after a read,
  ``occ - 1 + W`` when ``occ > 0`` and there is no read, and 0 otherwise.

``read_shifter``
  Registers ``read_data`` rotated to lanes: lane ``j`` gets posterior bank
  ``4 half + ((rotate + j) mod 4)`` and check bank ``4 (1 - half) + j``, with
  the delayed side fields. Output in cycle ``t+3`` (lane input cycle ``T``).

``check_lane``
  Inputs (registered upstream): ``in_valid``, ``in_slot[1:0]``, ``in_first``,
  ``in_coefficient[3:0]``, ``in_posterior[63:0]``, ``in_check[63:0]``. Outputs
  (registered): ``out_valid``, ``out_slot[1:0]``, ``out_posterior[63:0]``,
  ``out_check[63:0]``, ``out_changed`` (new first symbol differs from the
  posterior read), ``out_syndrome_ok`` (with slot 3: the check's syndrome was
  zero). The inputs of one check come in slot order 0 to 3 in any cycles; when
  slot 3 arrives in cycle ``T``, slot ``e`` leaves in cycle ``T + 16 + e``. The
  next check's slot 3 comes 7 or more cycles after, and its slot 0 four or more
  cycles after. Computes steps 1 to 5 of the specification and the syndrome.

``write_shifter``
  When the lanes' ``out_valid`` is 1 in cycle ``x`` it takes the oldest write
  tag from the sequencer and registers, for cycle ``x+1``: ``write_passed``,
  ``write_valid`` (``write_passed`` unless the sequencer drops the write),
  ``write_address`` (from ``bank_address``), ``write_data`` (lane ``j``
  posterior to bank ``4 half + ((rotate + j) mod 4)``, check message to
  ``4 (1 - half) + j``), and ``write_column``, ``write_last`` (last write of a
  layer), ``write_changed`` (OR over lanes), ``write_syndrome_ok`` (AND over
  lanes, slot 3 only, else 1).

``layer_sequencer``
  Holds the two region states (free, loading, loaded, decoding, done), the
  layer, group, slot, iteration and gap counters, and issues the read command.
  A read of column ``c`` waits while the column has pending writes from a layer
  other than the current one. It also waits on ``spill_block`` and on the
  gap. Each issued read pushes a write tag (``column``, ``base``,
  ``check_word``, ``region``, ``last``) into a FIFO of 16 that the write
  shifter pops. Pending counts rise at issue and fall when the write shifter's
  register holds the write, kept or dropped. The layer's clean flag and the
  clean count follow the specification over the kept writes. With early stop,
  the write that brings the count to four is the last one kept: the sequencer
  drops every later write of the codeword and ends its reads at the next group
  boundary. Decoding ends when every write has passed; the region is then done
  with its fail flag.
  Reports ``iteration_cycles`` with a strobe at the end of each iteration.

``codeword_loader``
  Registers ``ch_valid`` and ``ch_data``, drives ``ch_ready`` from a register,
  gathers eight messages and requests a load into the region that the
  sequencer assigned. Counts 512 messages a codeword and then reports the
  region loaded.

``decision_unloader``
  For a done region, reads words ``4w`` to ``4w+3`` of banks 0 to 3 for each
  output word ``w``; nibble ``4k + beta`` of word ``w`` is the first symbol of
  bank ``beta`` at word ``4w + k``. Drives ``hd_valid``, ``hd_data``,
  ``hd_last`` and ``hd_fail`` from registers, registers ``hd_ready``, and frees
  the region after word 15.

``core_regs``
  Registers the configuration port, holds the registers of the interface
  description and applies the refusal rule. Outputs ``enable``,
  ``early_stop``, ``max_iterations[3:0]``, ``gap[3:0]`` and ``table`` (entry
  ``i`` at ``14i+13:14i``). The table registers are clock-gated on their write.

Top (``ldpc_top``)
------------------

``ldpc_top`` holds ``u_rst_dec``, ``u_rst_tx``, ``u_rst_reg`` (``reset_sync``),
``u_register_port``, ``u_register_file``, ``u_input_slice``, ``u_llr_queue`` (with ``u_ram0`` to
``u_ram3``), ``u_symbol_converter``, ``u_dispatcher``, ``u_output_buffer``
(with ``u_ram``), ``u_output_slice``, ``u_sample_pipe`` and ``u_core0`` to
``u_core3``. Each
core's ``rst_n`` is the decoder reset through two more registers, inverted.
Top ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` connect to core ``k``;
chains 16 to 19 are the top's own, stitched after placement (``scan_out``
16 to 19 are 0 in the RTL).

``register_port`` (``clk_reg``)
  Registers ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` at every
  edge in pin registers without reset (``pin_request``, ``pin_we``,
  ``pin_address``, ``pin_write_data``), and no other logic reads the ports.
  Takes a request when ``pin_request`` is 1, ``reg_ack`` is 0, and the
  internal request and the synchronized acknowledge are both 0. Loads the held
  ``we``, ``address`` and ``write_data`` registers (no reset) from the pin
  registers only then, raises ``request``, waits for the synchronized
  acknowledge, loads ``reg_rdata`` from the decoder side's held read data,
  raises ``reg_ack``; lowers ``request`` when ``reg_ack`` is 1 and
  ``pin_request`` is 0, and ``reg_ack`` when the synchronized acknowledge
  falls. A request sampled at the edge that starts cycle ``x`` raises
  ``request`` at the edge that ends it when the port is free.

``register_file`` (``clk_dec``)
  Synchronizes ``request``, performs the access (top register, or a
  four-phase ``cfg`` access on the addressed core), loads the held read data
  (no reset) and raises ``acknowledge``, which it lowers in the cycle after the
  synchronized request is seen at 0, in any state. The acknowledge rises only
  while that request is 1, and a reset keeps it until the request falls. The
  state resets to idle, and no request is taken during reset or in the 47
  cycles after it (``hold_off``, six bits).

``input_slice``
  Two-entry register slice between the ``llr_*`` ports and ``llr_queue``: a
  pin register and a skid entry of 161 bits each (``llr_data`` and
  ``llr_first``) and four control flops, 326 flops in all. ``llr_data`` and
  ``llr_first`` reach only the pin register, through its load enable, which
  is ``in_ready``. ``llr_valid`` reaches only ``pin_arrived``, through an AND
  with ``in_ready``. ``in_ready`` (the ``llr_ready`` port) is a register that
  takes the queue's ready (``out_ready``) at every edge, and 0 in reset. The
  queue sees the skid entry while it is full and the pin register otherwise
  (``out_valid``, ``out_first``, ``out_data``). A beat that transfers at the
  edge that starts cycle ``x`` is offered to the queue in cycle ``x``, and
  taken at the edge that ends it if the skid entry is empty and the queue is
  ready. A beat that the queue refuses while the skid entry is empty moves to
  the skid entry. While the skid entry is full the pin register holds its
  beat, and ``in_ready`` is 0, because the skid entry fills only when the
  queue refused a beat in the previous cycle. With the queue ready the slice
  passes one beat a cycle. The decoder reset empties both entries and holds
  ``in_ready`` at 0.

``llr_queue``
  As in the specification; eleven slots of 22 rows; row writes have priority
  over converter reads on the SRAM port.

``symbol_converter``
  Reads rows for message ``i`` in bank order and produces one channel message
  a cycle on a valid/ready output to the dispatcher.

``dispatcher``
  Chooses the lowest-numbered core whose registered ``ch_ready`` is 1 at a
  codeword start, allocates the next reorder slot (waits while all sixteen are
  in use), streams 512 messages, and keeps a FIFO of two slot numbers per core.

``output_buffer``
  Takes ``hd`` words from the four cores (registered ready, a two-word FIFO
  each, round robin into the SRAM), writes them at ``16 slot + word``, marks a
  slot complete on its last word with its fail flag, and sends complete slots
  in order to ``output_slice``, at most one word every three cycles.

``output_slice``
  Two-entry register slice between the output buffer and the ``out_*``
  ports: the output register and a skid entry. ``out_valid``, ``out_data``,
  ``out_last`` and ``out_fail`` are register outputs, and ``out_ready`` feeds
  only the enables and selects of the slice's own registers. The ready to the
  buffer (``in_ready``) is the skid entry's empty flag, a register. A word
  taken from the buffer at the edge that starts cycle ``x`` is at the ports in
  cycle ``x``, unless an older word is held there; a word held while the skid
  entry is full leaves the skid entry at the edge that takes the held word,
  and ``in_ready`` is 1 from that edge. With ``out_ready`` at 1 the slice
  passes one word a cycle. The decoder reset empties both entries
  (``out_valid``, ``out_last`` and ``out_fail`` at 0, ``in_ready`` at 1).

``sample_pipe`` (``clk_tx``)
  Two 256-bit stages, cleared by the transmit reset.
