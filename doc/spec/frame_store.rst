Frame store
-----------

``frame_store`` takes the sample and descriptor ports, frames the runs of samples, checks each descriptor and writes the samples of a run into the bank that is not under decode. It owns FS0 to FS3 and serves the bank under decode to the equalizer and, between passes, to the re-estimator. Two modules do the port work:

- ``descriptor_parser`` frames descriptor words, holds the header of the pending descriptor, checks it, and writes the estimate words into EQ.
- ``sample_writer`` frames the runs of samples, computes the carrier-major address and writes each sample.

Both frame their words at the pin transfer itself, not behind the skid buffer. The ready registers can then close in the cycle right after the word that requires it (the last estimate word of a descriptor, or a sample that leaves the next one closing a run).

Descriptor framing
~~~~~~~~~~~~~~~~~~

The parser has four states: waiting for header A, waiting for header B, taking estimate words, and complete. Header A always moves it to waiting for B and loads the A fields. Header B is taken only in the state after header A, and is ignored elsewhere. An estimate word directly after header A drops the partial descriptor. In the estimate state, word n is the estimate of carrier n, and the descriptor is complete after carrier ``carriers - 1``. A header with 0 carriers is complete at header B.

Estimate words for carriers 0 to 71 go to a two-entry queue and then to the EQ write request, at address ``{descriptor_set, carrier}``. Words for carriers 72 and above are counted and dropped. The request registers hold ``descriptor_eq_write``, the address and the data until a cycle in which ``descriptor_eq_grant`` is high, and the word is written at the end of that cycle. ``descriptor_set`` comes from ``block_control`` and is the set of the next block to decode.

A complete descriptor stays pending, with ``descriptor_ready`` low, until its run of samples is closed and taken by ``block_control``. ``descriptor_ready`` rises again at the second edge after the close is taken.

Descriptor checks
~~~~~~~~~~~~~~~~~

The checks of the interface run in three pipeline stages on the header registers. Their results are settled three cycles after the last header word. The stages also give the values that ``block_control`` loads for a good block.

============ ====== ==============================================
Value        Width  Definition
============ ====== ==============================================
area         19     carriers x symbols
columns      13     symbols x modulation
steps        12     floor(area x modulation / 2)
info bits    13     8 x (length0 + length1) + 6
============ ====== ==============================================

The descriptor is good when every field is in its range, area is at most 2,048 and the info bits are at most steps (computed on 20 bits).

Sample framing
~~~~~~~~~~~~~~

The writer keeps a position (carrier c, symbol t) in the current run and the carrier-major address a = c x S + t. Samples arrive symbol-major, so a steps by S after each sample and restarts at t + 1 when c wraps. The run reaches its count at c = C - 1 and t = S - 1. A descriptor with 0 carriers or 0 symbols has no count, and its run closes on the last flag.

============== =======================================================================
Mode           Behaviour of an accepted sample
============== =======================================================================
idle           With a descriptor pending, opens a run at position 0 and is handled as in run. Without one, closes a run of reason 5 if it has the last flag, else goes to discard.
run            Written at a. Closes the run at the count or on the last flag, whichever comes first.
discard        Dropped. The last flag closes the run with reason 5. A descriptor completed meanwhile waits.
discard long   Dropped. The last flag returns to idle without a close.
close          No sample is accepted.
============== =======================================================================

A run closed at the count without the last flag moves on to discard long once the close is taken.

The carrier field of each sample in a run is compared with c. A difference marks the run as mismatched.

Closes
~~~~~~

A closed run is offered to ``block_control`` once its last write has left the writer, the descriptor checks have settled and every estimate word has been written into EQ. The outcome is the first that applies:

======= ======================================================
Reason  Condition
======= ======================================================
5       the run had no descriptor
1       the descriptor failed its checks
2       short: closed by the last flag before the count
3       long: closed at the count without the last flag
4       a carrier index did not match its position
0       good block
======= ======================================================

When ``block_control`` takes a good block, the writer moves to the other bank and the block's bank becomes the bank under decode. A run that used the descriptor releases it one cycle after the close is taken.

Last-sample hold
~~~~~~~~~~~~~~~~

``sample_ready`` for the next cycle is low when the next sample would reach the count of a run (or of the pending descriptor, at position 0) while ``decoder_idle`` is low. It is also low from the closing transfer until one cycle after ``block_control`` takes the close. The hold applies before the checks are known, so a run with an invalid descriptor is held too. ``decoder_idle`` only rises while the hold is active, so a good block is always taken at once.

Bank writes
~~~~~~~~~~~

Sample address a (11 bits) of the write bank lands in memory ``2 x bank + a[10]``, word ``a[9:1]``, half ``a[0]``. The writer drives port 0 with the mask ``4'b0011`` for the low half and ``4'b1100`` for the high half, and the data ``{q, i, q, i}``. The write request of a sample is loaded into its registers one cycle after the sample's transfer.

Read ports
~~~~~~~~~~

The bank under decode (``block_bank``) is read through port 1 by the equalizer. While ``estimate_select`` is high, the re-estimator reads it through port 0 and port 1. The re-estimator does not write the frame store, so its ``estimate_fs_p0_write``, mask and write data are not taken. Addresses are word addresses of the bank (10 bits). Every read enables both memories of the bank at address bits 8:0, and bit 9 chooses the word after the capture registers. Data is usable two cycles after the request and holds until the next read of that port completes, as at a wrapper. ``fs_read_data`` and ``fs_p1_rdata`` are the same port 1 data.

The request selects of each memory are registers, loaded from ``estimate_select`` and ``block_bank``. They follow those signals one cycle later, so a new owner must not request in the cycle after ``estimate_select`` changes. The equalizer must also leave one cycle between a change of ``block_bank`` and its first read, which ``block_control`` always gives.

Ports
~~~~~

====================== ==== ===== =====================================================
Port                   Dir  Width Function
====================== ==== ===== =====================================================
clk                    in   1     core clock
rst_n                  in   1     core logic reset
port_rst_n             in   1     port reset, synchronous, one edge ahead of rst_n
sample_*               --   --    sample port of the interface
descriptor_*           --   --    descriptor port of the interface
descriptor_set         in   1     EQ set for estimate words
descriptor_eq_write    out  1     EQ write request
descriptor_eq_address  out  8     EQ word address
descriptor_eq_data     out  32    estimate word
descriptor_eq_grant    in   1     request written at the end of this cycle
decoder_idle           in   1     a good block closing now could start at once
close_valid            out  1     a closed run is offered
close_ready            in   1     block control takes it
close_good             out  1     good block
close_reason           out  4     reason of a dropped block
close_bank             out  1     bank of the run
close_modulation etc.  out  --    header fields and derived values, named as the block parameters
block_bank             in   1     bank under decode
estimate_select        in   1     memories lent to the re-estimator
fs_read_enable         in   1     equalizer read
fs_read_address        in   10    word of the bank under decode
fs_read_data           out  32    read data
estimate_fs_p0_enable  in   1     re-estimator read on port 0
estimate_fs_p0_address in   10    word of the bank under decode
estimate_fs_p1_enable  in   1     re-estimator read on port 1
estimate_fs_p1_address in   10    word of the bank under decode
fs_p0_rdata            out  32    port 0 read data
fs_p1_rdata            out  32    port 1 read data
====================== ==== ===== =====================================================
