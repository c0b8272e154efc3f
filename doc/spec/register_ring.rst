Register ring
-------------

``register_ring`` is the ring node, on ``ring_clk``. It holds CONTROL and the counters of the interface note, and the ring side of the crossings. ``ring_core_bridge`` holds the core side on ``clk`` and sits beside ``block_control`` in the top. Every crossing signal leaves a register and enters the other domain through a ``synchronizer``.

Frames
~~~~~~

The node delays the loop by a 40-bit shift register whose last stage drives ``ring_out``. Frame bit b sits in stage b when the start bit reaches stage 39, so the node reads the fields in place. On the next edge it shifts the frame on with ack set, and on a read with the register in the data field. After a start bit the node skips the 39 bits that follow, so only a 1 after them is the next start bit. Neither the shift register nor the skip count has a reset, because frames keep passing while the node is in reset. The count therefore follows every frame through a ring reset of any length. It also clears whenever stages 39 to 1 all hold 0, since no start bit can then be skipped, and that settles it during the power-up reset. This is the ring of release 2.3. The checkout's rtl/register_ring.sv holds release 2.1's ring, whose count loaded only on a frame that the node could take and was cleared by the logic reset, because it is the RTL of the layout that release 2.3 changes by metal alone; eco/ring.patch carries the change (specification, "Register ring mend").

The node acts on a frame only after the settle counter has reached 37. Before that a start bit still starts the skip, and its frame passes unchanged. The counter is cleared by the logic reset and counts every edge after it. Because the logic reset ends three edges after ``ring_rst_n`` rises, 37 is reached exactly 40 edges after the rise. A frame whose start bit entered on the first edge after the rise is therefore taken, and a frame whose start bit entered before the rise passes whole and unchanged. In test mode the synchronizer is bypassed, so a frame is taken when its start bit entered on the third edge before ``ring_rst_n`` rises or later. Frames are also passed unchanged while the port reset is asserted.

Status words from the core update the counters as follows: CODEWORDS counts kind 0, FAILED kind 0 with bit 0 set, DROPPED kind 1, LAST_STATUS takes every word, and LOST adds the core's lost count sent with the word. Every counter wraps at 2^16.

Crossing signals
~~~~~~~~~~~~~~~~

====================== ============ ====================================================
Signal                 From         Meaning
====================== ============ ====================================================
config_toggle          ring         flips when config_value is new
config_value[15:0]     ring         CONTROL as sent, bits 15:7 zero
ring_reset_level       ring         the ring is in or just out of reset
status_ack_toggle      ring         equals the request toggle once the word is taken
core_reset_ack         ring         follows the synchronized core_reset_level
status_request_toggle  core         flips when status_value is new
status_value[15:0]     core         the status word
lost_count[7:0]        core         words lost since the previous request
core_reset_level       core         the core is in or just out of reset
ring_reset_ack         core         follows the synchronized ring_reset_level
config_request         core         the core wants a fresh copy of CONTROL
====================== ============ ====================================================

config_value, status_value and lost_count have no reset. They change only together with their toggle, and the receiver samples them three of its edges after the toggle changed, so these buses are qualified crossings. Because they have no reset, a reset of the sending side never changes a bus that the other side may be sampling. The ring spaces its config toggles by at least four ring edges, and the core makes a new request only after the previous one was acknowledged.

Reset handshake
~~~~~~~~~~~~~~~

Each side raises its own reset level from its reset. The level is held for a minimum time, then until the other side's acknowledge is seen high. The side is active once the acknowledge is seen low again. The minimum time is the settle count of 37 edges on the ring and 64 cycles in the core, both far longer than a round trip, so an acknowledge left over from an earlier reset can never release the level.

- A receiver reloads its edge detector from the delayed synchronizer output while its own level or the sender's synchronized level is high, and takes no toggle then. An open status request is thereby acknowledged and dropped, and the core counts it as lost when it sees the ring's level rise.
- Every toggle passes one register more than the reset level on its way in. A toggle that the sender's reset flips together with its level is thus never seen before the level, even when the two synchronizers resolve one edge apart.
- The ring sends a config toggle only while it is active, the core's level is low and its own acknowledge of the core's release has already dropped. It sends one after every CONTROL write and once for each rise of ``config_request``.
- The core makes a status request only while it is active, the ring's level is low and no request is open.

After a core reset the copy returns to the CONTROL defaults, and the bridge raises ``config_request`` when it becomes active. The ring answers with the current CONTROL, and the request drops when the copy is taken. A status word that arrives before the bridge is active, such as the abort word, is held in one register and sent once the bridge is active. Any later word that finds a request open, the ring's level high or the holding register full is lost. The lost count saturates at 255.

Ports
~~~~~

``register_ring`` has ``ring_clk``, ``ring_port_rst_n``, ``ring_logic_rst_n`` (both from the ring's ``reset_synchronizer``), ``ring_in``, ``ring_out`` and the crossing signals above. ``ring_core_bridge`` has ``clk``, ``rst_n``, the crossing signals, and these core ports:

====================== ==== ====== ===================================================
Port                   Dir  Width  Function
====================== ==== ====== ===================================================
config_threshold       out  2      CONTROL erase_threshold, reset 1
config_diff_shift      out  3      CONTROL diff_shift, reset 2
config_fixed_passes    out  1      CONTROL fixed_passes, reset 0
config_gate_enable     out  1      CONTROL gate_enable, reset 1
status_report_valid    in   1      a status word leaves the core
status_report_word     in   16     that status word
====================== ==== ====== ===================================================

Verification
~~~~~~~~~~~~

``python3 tests/unit/ring/run.py --source DIR`` builds the unit testbench, from the sources under DIR (the checkout by default), in Verilator with both reset synchronizers and the PDK's cell models, and runs it. It writes and reads CONTROL over the ring, reads ID and an unlisted address, writes read-only addresses, passes frames of another node and frames with ack set, and checks the core copy after every step. A monitor fails the run if the copy ever changes to a value other than the last two written or the defaults after a core reset. It sends spaced and back-to-back status words and checks every counter. It covers a ring reset after one and after two CONTROL writes (with words sent while the ring is down), a core reset after one and after two writes, a two-cycle core reset while both toggles are 1, a ring reset while the core waits for its fresh copy, a request still open when the ring resets, 300 words lost while the ring is down, and frames that start on the first ``ring_clk`` edge after ``ring_rst_n`` rises. ``--corrupt`` expects a wrong ID, and the bench then fails.

Frames across a ring reset are streamed bit by bit, and every returned bit is compared, idle bits included. A read of node 9 (data 0x8500) that starts 1 to 16 edges before the rise is followed one idle bit later by a read of node 4, which must pass unchanged, or by a read of ID, which must be answered. The same frame with data 0xC501 and only idle bits behind it must leave CONTROL at 0x0049. A ring reset of 1 to 4 edges falls at each of 80 edges of a passing node-9 frame, with a read of ID one idle bit behind it. That read must be answered when its start bit entered on the first edge after the rise or later, and pass unchanged otherwise. The script runs the bench twice, with a stale start bit reaching the last stage 37 and 39 edges after the rise, and both runs must pass. ``make ring-unit`` runs it on the patched copy, where it must pass, and on the checkout's sources, where release 2.1's ring must fail it.
