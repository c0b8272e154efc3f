Block control and output stage
------------------------------

``block_control`` takes the closed runs from the frame store, numbers every block, loads the parameters of a good block and runs its passes. ``output_stage`` merges the RS decoder's codewords with the status words of dropped blocks and of a core reset, and drives the byte and status ports.

Blocks
~~~~~~

Every close taken from the frame store gets the next block number (modulo 16, from 0 after a core reset), good or dropped. A good block is taken only while ``decoder_idle`` is high and no dropped block waits to enter the output queue. A dropped block is taken whenever its record register is free, and its number and reason go to the output queue.

Taking a good block loads the block parameters (see "Block parameters" above) from the frame store's header registers. ``block_bank`` is the bank of the run and ``block_set`` is the current ``descriptor_set``, which then toggles, so the next descriptor writes the other EQ set. ``decoder_idle`` falls, and ``block_active`` rises until the block ends.

The configuration copy from ``ring_core_bridge`` is followed while ``decoder_idle`` is high and frozen while a block decodes. A block therefore runs on the copy taken before it started. Reset values are those of CONTROL (threshold 1, difference shift 2, fixed passes 0, gate enable 1).

Pass sequence
~~~~~~~~~~~~~

================ ==================================================================================
State            Action
================ ==================================================================================
idle             wait for a good block
start            ``pass_start`` for one cycle to the equalizer, SOVA and RS decoder, with ``block_start`` in pass 1
pass             collect ``equalizer_done``, ``sova_done`` and ``rs_pass_done``, then wait for ``output_idle``
select           ``estimate_select`` high, two cycles, then ``estimate_start`` for one cycle
estimate         wait for ``estimate_done``, then ``estimate_select`` low
release          two cycles, then the next pass
================ ==================================================================================

The block ends after a pass when that pass was ``block_last_pass`` (the pass number equals the header's pass limit), or when ``rs_block_complete`` is set and fixed passes is off. ``decoder_idle`` then rises and ``block_active`` falls. The two cycles in select and release cover the frame store's registered request selects. ``output_idle`` makes a pass wait until the MAC has taken its last byte and status word.

The first ``pass_start`` comes two cycles after the good block is taken, so every unit sees the new parameters and bank for at least one cycle before it starts.

Output order
~~~~~~~~~~~~

The output stage works codeword by codeword. Between codewords it either sends one of its own status words or lets the RS decoder open a codeword. It then passes bytes up to ``out_last``, waits until the MAC has taken ``byte_last``, takes the RS status word, and waits until the MAC has taken that word. Its own words (abort and dropped) also wait until taken before the next codeword opens.

- The abort word ``16'h8000`` is pending after every core reset and goes out first.
- Dropped blocks wait in a four-entry queue. Each entry keeps the value of ``block_parity`` at the time it was pushed, which toggles with every good block taken. An entry whose parity differs from the current ``block_parity`` was closed before the block under decode and goes out before that block opens a codeword. An entry with the same parity goes out once ``block_active`` is low. Dropped status words thus leave in block order.

A full queue holds back the close of the next dropped block, and with it ``sample_ready``.

Both ports are two-entry skid buffers whose output registers are the port registers. ``byte_ready`` and ``status_ready`` reach only their load enables and the phase register. ``output_idle`` is high between codewords with both port registers empty.

Every status word taken by the MAC is reported one cycle later to ``ring_core_bridge`` as ``status_report_valid`` with ``status_report_word``.

Clock gating and resets
~~~~~~~~~~~~~~~~~~~~~~~

The re-estimator's clock is gated by a ``clock_gate`` with enable ``estimate_select | ~gate_enable`` and test enable ``scan_en``. The equalizer, SOVA and RS decoder run on the free clock from release 2.0, their register banks gated by synthesis, as the clocking section of the specification describes. The frame store runs on the free clock. Port registers (skid buffers) reset synchronously from ``port_rst_n``, everything else asynchronously from ``logic_rst_n`` of the same reset synchronizer. Each skid buffer also has a register on the logic reset that lets its ready rise only at the second edge after ``logic_rst_n`` rises. A word offered during a reset is then never taken while the logic behind the port still ignores it, even when the simulator orders the two reset edges the other way.

Ports of block_control
~~~~~~~~~~~~~~~~~~~~~~

===================== ==== ===== =====================================================
Port                  Dir  Width Function
===================== ==== ===== =====================================================
decoder_idle          out  1     no block under decode
close_*               --   --    closed run from the frame store
descriptor_set        out  1     EQ set for the next descriptor
drop_valid            out  1     dropped block record for the output queue
drop_ready            in   1     queue takes it
drop_number           out  4     block number
drop_reason           out  4     reason
block_active          out  1     a good block is under decode
block_parity          out  1     toggles with every good block taken
control_*             in   --    configuration copy from the ring bridge
block_*, config_*     out  --    block parameters
pass_start            out  1     start pulse of the equalizer, SOVA and RS decoder
block_start           out  1     with pass_start in pass 1
equalizer_done        in   1     pulse
sova_done             in   1     pulse
rs_pass_done          in   1     pulse
rs_block_complete     in   1     every codeword of the block has been output
output_idle           in   1     output stage between codewords and empty
estimate_select       out  1     memories lent to the re-estimator
estimate_start        out  1     re-estimator start pulse
estimate_done         in   1     re-estimator done pulse
enable_estimate       out  1     clock gate enable of the re-estimator
===================== ==== ===== =====================================================
