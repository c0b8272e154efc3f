Interface
=========

iliamna-fec takes the carrier samples and channel descriptors of one OFDM interleaver block from the demodulator, decodes the block in up to three passes, and hands the descrambled bytes of each Reed-Solomon codeword to the MAC, each codeword followed by a status word. A serial register ring configures the block and reads its counters. This note gives everything that can be seen at the ports and registers. The internal organisation is in the specification.

Ports
-----

=====================  ====  =====  ==========  =====  ==========================================
Port                   Dir   Width  Clock       Edge   Function
=====================  ====  =====  ==========  =====  ==========================================
``clk``                in    1                  north  core clock, 90 or 80 MHz by grade
``rst_n``              in    1      async       north  core reset, active low
``sample_valid``       in    1      clk         west   sample word offered
``sample_data``        in    24     clk         west   sample word
``sample_ready``       out   1      clk         west   sample word accepted at this edge
``descriptor_valid``   in    1      clk         west   descriptor word offered
``descriptor_data``    in    32     clk         west   descriptor word
``descriptor_ready``   out   1      clk         west   descriptor word accepted at this edge
``byte_valid``         out   1      clk         east   decoded byte offered
``byte_data``          out   8      clk         east   decoded byte
``byte_last``          out   1      clk         east   last byte of a codeword
``byte_ready``         in    1      clk         east   MAC takes the byte at this edge
``status_valid``       out   1      clk         east   status word offered
``status_data``        out   16     clk         east   status word
``status_ready``       in    1      clk         east   MAC takes the status word at this edge
``ring_clk``           in    1                  north  register ring clock, 20 MHz
``ring_rst_n``         in    1      async       north  register ring reset, active low
``ring_in``            in    1      ring_clk    north  serial frame input
``ring_out``           out   1      ring_clk    north  serial frame output
``scan_en``            in    1                  north  scan shift enable, holds the SRAMs
``test_mode``          in    1                  north  test mode, bypasses the reset synchronizers
``scan_in``            in    8      see below   north  scan chain inputs
``scan_out``           out   8      see below   north  scan chain outputs
=====================  ====  =====  ==========  =====  ==========================================

Every transfer is a valid/ready handshake on the rising edge of its clock: a word moves at an edge where both are high. A valid, once raised, stays high with its data unchanged until the transfer. The block's ready outputs and valid outputs leave registers. ``byte_ready`` and ``status_ready`` reach the load enables of the output registers directly, and from release 1.2 also the enables of their clock gates, whose clock arrives ahead of the registers' mean. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``. Scan ports are tied off in the RTL and stitched after placement.

Sample word
-----------

=======  =======  ===========================================================
Bits     Name     Meaning
=======  =======  ===========================================================
7:0      i        in-phase component, two's complement
15:8     q        quadrature component, two's complement
22:16    carrier  carrier index of this sample, 0 to carriers - 1
23       last     last sample of the block
=======  =======  ===========================================================

Samples of a block arrive symbol by symbol, and within a symbol in ascending carrier order. A block therefore has carriers x symbols samples. The sample for carrier c of symbol t is the t-th sample of carrier c.

Descriptor words
----------------

Bit 31 marks a header word. A descriptor is header word A, header word B, then one estimate word per carrier in ascending carrier order. A descriptor describes the next run of samples and must be accepted in full before the first sample of its block is offered.

Header word A (bit 31 = 1, bit 30 = 0):

=======  ===========  ==================================================================
Bits     Field        Meaning
=======  ===========  ==================================================================
1:0      modulation   coded bits per carrier: 1 BPSK, 2 QPSK, 3 8PSK; 0 is invalid
8:2      carriers     1 to 72
20:9     symbols      OFDM symbols in the block, at least 1; carriers x symbols at most 2,048
21       rs_code      0 RS(255,239), t = 8; 1 RS(255,247), t = 4
23:22    pass_limit   1 to 3; 0 is invalid
29:24    reserved     ignored
=======  ===========  ==================================================================

Header word B (bit 31 = 1, bit 30 = 1):

=======  ===========  ==================================================================
Bits     Field        Meaning
=======  ===========  ==================================================================
7:0      length0      bytes in codeword 0, 2t + 1 to 255
15:8     length1      bytes in codeword 1, 0 for none, else 2t + 1 to 255
22:16    seed         scrambler seed, not 0
29:23    reserved     ignored
=======  ===========  ==================================================================

Estimate word (bit 31 = 0), one per carrier:

=======  ===========  ==================================================================
Bits     Field        Meaning
=======  ===========  ==================================================================
11:0     coef_re      real part of the correction coefficient, two's complement, 256 = 1.0
23:12    coef_im      imaginary part, two's complement
30:24    llr_scale    LLR scale, unsigned, 64 = 1.0
=======  ===========  ==================================================================

A header word A always starts a new descriptor and drops a partial one. Header word B is taken only directly after header word A. Estimate words outside a descriptor are discarded. A descriptor is complete after its last estimate word. The header is checked on completion: a modulation or pass limit of 0, carriers outside 1 to 72, symbols of 0, more than 2,048 carrier-symbols, a seed of 0, a codeword length outside its range, or codewords whose 8 x (length0 + length1) + 6 bits exceed the block's trellis steps make the descriptor invalid. An invalid descriptor is still paired with the next run of samples, and that block is dropped.

``descriptor_ready`` is low while a complete descriptor waits for its run of samples to close, so at most one descriptor is pending beside the block under decode.

Block framing
-------------

A run of samples belongs to the pending descriptor. The run is closed by the descriptor's count (carriers x symbols) or by a sample with the last flag, whichever comes first.

- A run closed by the count on a sample with the last flag is a good block, unless a carrier index did not match its position or the descriptor is invalid.
- A run closed by the last flag before the count is dropped (short block).
- A run closed by the count on a sample without the last flag is dropped (long block). The samples that follow are then accepted and discarded up to and including the next sample with the last flag, and only then is the next descriptor used.
- Samples offered while no descriptor is pending are accepted and discarded up to and including the next sample with the last flag.

A dropped block produces one status word of kind "dropped" and is never decoded. Within a run, ``sample_ready`` stays high for every sample except the one that reaches the count, which waits until the decoder can start the block at once, so every block's latency counts from its own last sample. Between runs, the first sample of the next run waits while the closed run is handled, a few cycles, and longer while the dropped-block queue is full. Earlier samples of the next block are accepted while the current block decodes.

Decoded bytes and status words
------------------------------

For each codeword, the k = length - 2t message bytes leave on the byte port in order, descrambled, with ``byte_last`` on the last one. Its status word follows on the status port. The status word of codeword n is never offered before byte_last of codeword n has been taken, and bytes of codeword n + 1 are not offered before the status word of codeword n has been taken. While ``byte_ready`` is high, the bytes of a codeword leave one a cycle, except in a cycle that a correction read of the next codeword takes (section "Where requests meet"). The delay to a codeword's first byte is bound only by the latency.

Status word:

=======  ===========  ==================================================================
Bits     Field        Meaning
=======  ===========  ==================================================================
15:14    kind         0 codeword, 1 block dropped, 2 abort after a core reset
13:10    block        block number modulo 16, counted from 0 after reset over all blocks, dropped ones included
9        final        kind 0: last codeword of its block
8        fallback     kind 0: 2t or more weak bytes, decoded for errors only
7:3      corrected    kind 0: bytes changed by the correction (0 to 15)
2:1      pass         kind 0: pass in which the codeword was output (1 to 3)
0        failed       kind 0: the codeword did not decode in any pass
3:0      reason       kind 1: 1 invalid descriptor, 2 short block, 3 long block, 4 carrier index mismatch, 5 no descriptor
=======  ===========  ==================================================================

For kind 1 bits 9:4 are 0. For kind 2 all other bits are 0. A failed codeword's bytes are output as received, uncorrected and descrambled, with corrected = 0.

The fallback flag and the corrected count have this meaning from release 1.1 on. Release 1.0 set the flag only above 2t weak bytes, and erased all weak bytes of a codeword with exactly 2t, so that one further error gave wrong bytes under a good status word and up to 16 bytes could be corrected. Release 1.1 decodes such a codeword for errors only. It is corrected when at most t of its bytes are wrong, and otherwise fails or, rarely, is still miscorrected (bounded-distance decoding). The FAILED register can therefore count codewords that release 1.0 counted as good, and a failed codeword gives the re-estimator no points in later passes, which can cost a neighbouring codeword its correction. No other field or register changes.

Output order
------------

Every codeword of a good block is output exactly once, in order. A codeword is output in the first pass in which it and every codeword before it have decoded, or in the block's last pass with its failed flag set. Once a codeword has decoded, its corrected bytes are kept, and later passes neither overwrite them nor change its status. A block ends after a pass in which every remaining codeword was output, or at its pass limit. The FIXED_PASSES bit runs every block to its pass limit. The next pass does not start while bytes of the previous pass wait for the MAC.

The status word of a dropped block is output in block order, after every codeword of the block before it.

Latency
-------

From the transfer of a block's last sample to the transfer of its last byte, with the MAC always ready and the descriptor delivered before the last sample, the decoder takes at most 45,000 core cycles for any block over three passes.

Register ring
-------------

The ring is a serial loop through every node on ``ring_clk``. A node delays the loop by 40 bits in a shift register. Idle bits are 0. A frame is 40 bits, sent most significant bit first:

=======  ===========  ==================================================================
Bits     Field        Meaning
=======  ===========  ==================================================================
39       start        1
38       write        1 write, 0 read
37:32    node         node address; this block answers to 6'h05
31:24    address      register address
23:8     data         write data; read data on return
7        ack          set by the addressed node when it took the frame
6:0      reserved     0, passed through
=======  ===========  ==================================================================

A frame is recognised when its start bit reaches the last stage of the shift register, with the whole frame inside. The block then acts on a frame with its node address and ack 0: a write updates the register and a read puts the register in the data field. In both cases the block sets ack. Frames for other nodes pass unchanged. Frames are separated by at least one idle bit. The pass-through register has no reset, and the block follows where each frame ends through a ring reset of any length. A frame whose start bit enters on the first ``ring_clk`` edge after ``ring_rst_n`` rises, or later, is taken. A frame whose start bit entered before the rise passes whole and unchanged. In test mode the reset synchronizer is bypassed, so a frame is taken when its start bit entered on the third edge before ``ring_rst_n`` rises or later.

Registers
~~~~~~~~~

=======  ================  ====  =======  =====================================================
Address  Name              R/W   Reset    Contents
=======  ================  ====  =======  =====================================================
0x00     ID                R     0x1FEC   constant
0x01     CONTROL           R/W   0x0049   see below
0x08     CODEWORDS         R     0        codewords output, modulo 2^16
0x09     FAILED            R     0        codewords output with the failed flag
0x0A     DROPPED           R     0        blocks dropped
0x0B     LOST              R     0        status words that the core could not pass to the ring
0x0C     LAST_STATUS       R     0        last status word received from the core
=======  ================  ====  =======  =====================================================

CONTROL:

=======  ==================  =======  ========================================================
Bits     Field               Reset    Meaning
=======  ==================  =======  ========================================================
1:0      erase_threshold     1        a byte whose reliability is below this is weak; 0 turns erasures off
4:2      diff_shift          2        metric differences are shifted right by this before the 2-bit limit
5        fixed_passes        0        run every block to its pass limit
6        gate_enable         1        the re-estimator's clock gate closes while it is idle
15:7     reserved            0        read as 0
=======  ==================  =======  ========================================================

From release 2.0 gate_enable acts on the re-estimator's clock gate alone, because the equalizer, the SOVA and the RS decoder run on the free clock. Its reset value, readback and the copy while no block decodes are unchanged, and no port shows the field.

Reads of unlisted addresses return 0 and are acknowledged. Writes to read-only or unlisted addresses are acknowledged and ignored.

Configuration and status crossings
----------------------------------

Every write to CONTROL toggles an update flag in the ring domain. When the synchronised flag changes, the core copies CONTROL. The copy is applied at the next block boundary. A write and the core's copy are otherwise free in order: a block uses the CONTROL value whose copy completed before the block started decoding.

Each status word the core outputs is sent to the ring by a request and acknowledge toggle pair and updates CODEWORDS, FAILED, DROPPED and LAST_STATUS. A status word that finds the previous request still open is not sent, and the core counts it. The count is sent with the next request and added to LOST. A status word output while the crossing is not yet active after a core reset (the abort word, usually) is held and sent once it is, even if a ring reset comes in between, so LAST_STATUS can show an abort word taken before the ring's reset.

Resets
------

Each reset passes a three-flop reset synchronizer in its own domain, on assertion as well as on release, so it acts on clock edges only and needs the clock running. The port registers close (``sample_ready``, ``descriptor_ready``, ``byte_valid`` and ``status_valid`` low) at the third rising edge of the domain's clock after the reset pin falls, and the readies rise at the fifth edge after it rises. While a domain is in reset its ports accept nothing. In test mode each synchronizer is bypassed by its reset pin, and these are the first and the second edges.

After power-up, ``ring_rst_n`` stays low for at least 40 ``ring_clk`` edges with ``ring_in`` at 0, so that the pass-through register holds no power-up bits when the reset ends. Behind another node of this kind, count the edges from when that node's output is idle.

Core reset alone:

- The block under decode, both frame store banks and any pending descriptor are dropped.
- The first output after the reset is a status word of kind 2 (abort), so the MAC can close a codeword cut short.
- The block counter restarts at 0.
- The core asks the ring for a fresh copy of CONTROL, and uses reset defaults until the copy arrives.
- Status words that the core has not yet sent to the ring, and its pending lost count, are dropped and counted in no register. This covers a word taken less than about one ``ring_clk`` period before ``rst_n`` falls, and any word taken after it falls.
- Input words accepted before the ports close are dropped with the block, and so is a partial descriptor. Output words taken before they close are delivered.

Ring reset alone:

- The ring registers, counters and CONTROL return to their defaults.
- The core sees the ring's reset as a synchronized level, keeps its last copy of CONTROL, ignores the crossings' toggles while the level is asserted, and counts the status words that it cannot send.

Each side sends its own reset to the other as a level, held until the other side acknowledges it. While that level is asserted the receiver ignores toggles from the sender and reloads its edge detectors from its synchronizer outputs. The sender makes no request until the other side has acknowledged the release. A reset of one side therefore never creates a request or stalls a crossing, however short it is.

Test modes
----------

================ ========== =========== ======================================================
Mode             scan_en    test_mode   Behaviour
================ ========== =========== ======================================================
functional       0          0           normal operation
shift            1          1           the eight chains shift; every SRAM port is held deselected and unclocked
capture          0          1           one functional edge from the scanned state; SRAMs can be written
================ ========== =========== ======================================================

From release 2.1 the SRAMs keep their contents over shift. A capture edge can write them from the scanned selects, so patterns must treat SRAM contents as unknown after any capture. Scanning the select registers low protects the contents for one capture pulse only.

``scan_en`` and ``test_mode`` change only while ``clk`` and ``ring_clk`` are stopped low, for at least 10 ns before the next rising edge. To enter test mode, ``test_mode`` rises and then ``scan_en``.

To leave test mode:

1. ``rst_n`` and ``ring_rst_n`` go low while ``scan_en`` is still 1.
2. ``scan_en`` falls.
3. At least three ``clk`` edges and 40 ``ring_clk`` edges pass with ``test_mode`` at 1, both resets low and ``ring_in`` at 0. Behind another node of this kind, the ``ring_clk`` edges count from when that node's output is idle.
4. ``test_mode`` falls.
5. At least three more ``clk`` edges pass with both resets low, then both resets rise.

From the first edge after ``scan_en`` falls, ``sample_ready``, ``descriptor_ready``, ``byte_valid`` and ``status_valid`` are 0 until the resets rise, and the ring comes out of the sequence at its reset values with an empty pass-through register. With fewer ``ring_clk`` edges in step 3, scanned bits are still in that register when ``ring_rst_n`` rises, and the node follows them as frames, so a frame that enters just after the release can be missed or misread. If ``scan_en`` and ``test_mode`` fall with ``rst_n`` high, the scanned state runs and can write the SRAMs at the first functional edges.

Where requests meet
-------------------

- Each SRAM has a read-write port and a read port. The design never reads and writes one address on the two ports in one cycle. Every memory wrapper asserts this in simulation.
- Estimate sets: the descriptor writes the set of the next block while the estimator writes the set of the block under decode. When both write in one cycle, the estimator's write goes first and the descriptor word waits one cycle.
- The block buffer: the correction reads of one codeword can meet the output of the codeword before it. Each correction read goes first and costs the byte port one cycle. Re-encoding runs between passes.
- CONTROL: see the crossings above.
