Mutarex-SSP interface
=====================

Mutarex-SSP receives one DSC 1.2 super-frame on a 64-bit valid/ready stream and sends each display's share of it on one of four 32-bit credit-based streams. This document specifies everything that is visible at the block's ports and registers. NUM_SLICES is the synthesis parameter that sets the number of slice columns tracked (8, 12, 16, 20 or 24, with 20 as the default). All ports are synchronous to core_clk except the register port, which is synchronous to reg_clk. The wide-ring derivative mutarex_ssp_wide has the same ports and registers with a larger ring, and the figures in which it differs are given in section Wide-ring derivative.

One layout serves two speed grades. The 137 MHz grade runs core_clk at up to 137 MHz (7.299 ns) and the 150 MHz grade at up to 150 MHz (6.667 ns), which carries 9.6 Gbit/s at the input. Ports, registers, packet formats and every latency counted in core_clk cycles are the same at both grades, and so are the timing budgets outside the block, which are absolute figures (Mutarex-SSP integration notes, section Port budgets). reg_clk runs at up to 25 MHz at either grade.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - Core clock, up to 137 MHz or 150 MHz by speed grade
   * - core_rst_n
     - in
     - 1
     - async
     - Core reset, active low
   * - in_valid
     - in
     - 1
     - core_clk
     - Input word valid
   * - in_data
     - in
     - 64
     - core_clk
     - Input word, first byte in bits 7:0
   * - in_sof
     - in
     - 1
     - core_clk
     - Marks the first word of a super-frame
   * - in_eol
     - in
     - 1
     - core_clk
     - Marks the last word of a line
   * - in_ready
     - out
     - 1
     - core_clk
     - The block accepts the word in this cycle
   * - outD_credit (D = 0 to 3)
     - in
     - 1
     - core_clk
     - One credit for one 32-bit word
   * - outD_valid
     - out
     - 1
     - core_clk
     - Output word valid
   * - outD_data
     - out
     - 32
     - core_clk
     - Output word, first byte in bits 7:0
   * - outD_last
     - out
     - 1
     - core_clk
     - Marks the last word (the CRC) of a packet
   * - reg_clk
     - in
     - 1
     -
     - Register port clock, 25 MHz, asynchronous to core_clk
   * - reg_rst_n
     - in
     - 1
     - async
     - Register port reset, active low
   * - reg_req
     - in
     - 1
     - reg_clk
     - Request, four-phase
   * - reg_we
     - in
     - 1
     - reg_clk
     - Write when high, read when low
   * - reg_addr
     - in
     - 8
     - reg_clk
     - Register address
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - Write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - Acknowledge, four-phase
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - Read data, valid while reg_ack is high after a read
   * - test_mode
     - in
     - 1
     - static
     - Test mode, 0 in functional use, changed only with both clocks stopped
   * - scan_en
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional use
   * - scan_in
     - in
     - 8
     - core_clk
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     - core_clk
     - Scan chain outputs

Byte order is little-endian on every data port: byte 0 of a word is in bits 7:0 and is the first byte of the stream. Multi-byte fields inside the picture parameter set (PPS) are big-endian, as DSC defines them.

Input stream
------------

A word is accepted in a cycle in which in_valid and in_ready are both high at the rising edge of core_clk. While in_valid is high and in_ready is low, the source must hold in_data, in_sof and in_eol. in_valid may be low between any two words.

A super-frame is a PPS followed by pic_height lines:

* The word that carries in_sof is PPS word 0. Words 0 to 15 carry the 128 bytes of the DSC 1.2 PPS.
* Each line carries one chunk of chunk_size bytes for each slice column 0 to S-1, in slice order, with S = pic_width / slice_width. The line is padded with zero bytes to a whole word, so it has W = ceil(S x chunk_size / 8) words, and its last word carries in_eol.

The block reads these PPS fields:

.. list-table::
   :header-rows: 1

   * - Field
     - PPS bytes
     - PPS word, byte lanes
   * - pic_height
     - 6 to 7
     - word 0, bytes 6 (MSB) and 7
   * - pic_width
     - 8 to 9
     - word 1, bytes 0 (MSB) and 1
   * - slice_width
     - 12 to 13
     - word 1, bytes 4 (MSB) and 5
   * - chunk_size
     - 14 to 15
     - word 1, bytes 6 (MSB) and 7

Frame acceptance
----------------

A frame is processed only if CTRL.ENABLE is 1 when its in_sof word is accepted. The slice-to-display map (MAP_LO, MAP_HI) is sampled in the same cycle. When PPS word 15 is accepted the PPS and map are checked in this order, and the first failing check sets STATE.REJECT_CAUSE:

.. list-table::
   :header-rows: 1

   * - Cause
     - Frame is rejected when
   * - 1
     - chunk_size is less than 8
   * - 2
     - slice_width is 0, or pic_width is not a multiple of slice_width, or pic_width is 0
   * - 3
     - S is greater than NUM_SLICES
   * - 4
     - pic_height is 0
   * - 5
     - a display has more than NUM_SLICES/4 of the slices 0 to S-1
   * - 6
     - a display with n slices has 2 x ceil(n x chunk_size / 8) greater than 750

A rejected frame sets STATUS.FRAME_REJECTED. Its words are discarded, with in_ready high, up to the next in_sof, and no display sends anything for it. A display with no slices sends nothing for an accepted frame, not even the PPS packet.

The ring of each display holds 750 words of 8 bytes, so the last check keeps two lines of every display in its ring. For a display with n slices it allows a chunk_size of at most 3,000 / n bytes, which is 600 bytes at five slices.

Slice capacity
--------------

Each slice of an accepted frame has a capacity of 2 x chunk_size bytes that have been accepted and not yet sent. in_ready is low in a cycle in which a line word is due and a slice that the current line has not yet passed has fewer than 8 bytes of room. A word that is accepted therefore always fits.

Only line words are held back for capacity. Discarded words and PPS words 1 to 15 never are. A slice that the current line has passed takes no more bytes before the next line, so it does not hold the later words of the line, even while it is full. A line that is being completed with zero bytes waits only while a slice that it still has to write has fewer than 8 bytes of room.

For each slice, the bytes accepted, including the zero bytes of completed lines, less the payload bytes of that slice sent on its display's port are at most 2 x chunk_size + 24. The 24 bytes are the payload of up to three reads, whose bytes leave the slice's share when the read is issued and reach the port up to five cycles later. Beyond 2 x chunk_size, the difference is also at most 4 bytes for each credit that the display has been granted and not yet used for a word that has been sent.

Input errors
------------

Every error keeps the word stream aligned to lines, so the packets sent stay well formed. A line that is cut short is completed with zero bytes. The block holds in_ready low while it writes the missing bytes of the line to every display that has slices, one word per cycle except while it waits for room, as described in Slice capacity.

.. list-table::
   :header-rows: 1

   * - Event
     - Result
     - STATUS bit
   * - in_sof inside a line (not on a line's first word)
     - The in_sof word is accepted, in_ready is then low while the line is completed with zero bytes, and the in_sof word starts a new frame
     - SOF_EARLY
   * - in_sof on PPS word 1 to 15
     - The partial PPS is abandoned and the in_sof word starts a new frame
     - SOF_EARLY
   * - in_sof on a line's first word before pic_height lines were received
     - The in_sof word starts a new frame
     - FRAME_SHORT
   * - in_eol on a line word other than the last
     - The line is completed with zero bytes after that word
     - EOL_ERROR
   * - in_eol missing on a line's last word
     - The line ends on its length as usual
     - EOL_ERROR
   * - A word after the last line of a frame, before the next in_sof
     - Discarded
     - EXTRA_WORDS

in_eol on a PPS word or on a discarded word is ignored. Words received before the first in_sof after a reset, after a rejected frame, or while ENABLE is 0 are discarded without a status bit. This includes words after the last line of a frame once ENABLE has been cleared, even if ENABLE is set again before the next in_sof. EXTRA_WORDS reports a source that sends more than the frame it announced, and a stream that software has stopped is not such a fault.

Output streams
--------------

Each display D sends packets on outD_valid, outD_data and outD_last, one word per cycle at most. For every accepted frame in which display D has n slices (n at least 1), the display sends the frame's PPS packet and then one line packet for each line of the frame, in order. Packets of consecutive frames follow one another in frame order. outD_valid may be low between any two words, inside a packet too.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - Header
     - Bits 31:28 packet type (1 = PPS, 2 = line), bits 27:24 zero, bits 23:16 line number within the frame modulo 256 (0 for a PPS packet), bits 15:0 payload length in bytes (128 for a PPS packet, n x chunk_size for a line packet)
   * - Payload
     - The payload bytes in stream order, four to a word, padded with zero bytes to a multiple of 8 bytes. A PPS packet has 32 payload words and a line packet 2 x ceil(n x chunk_size / 8)
   * - CRC
     - CRC-32 of the payload words, with outD_last high

The payload of a PPS packet is the frame's PPS with bytes 8 and 9 (pic_width) replaced by n x slice_width, big-endian. Every other PPS byte is sent unchanged. The payload of a line packet is the display's chunks of that line, in slice order, each chunk_size bytes long, followed by the zero padding.

The CRC is the CRC-32 of IEEE 802.3: polynomial 0x04C11DB7 in reflected form (0xEDB88320), initial value 0xFFFFFFFF, input and output reflected, final XOR 0xFFFFFFFF. It covers every payload byte, padding included, in stream order, and not the header. The CRC of the nine ASCII bytes "123456789" is 0xCBF43926. The CRC word carries bits 7:0 of the CRC in byte 0.

outD_data changes only in a cycle in which outD_valid is high. Between words it holds the last word sent, and it is 0 after a core reset until the first word.

Credits
-------

A display sends one word for each credit. After a core reset it holds no credits. The link layer grants credits by pulsing outD_credit high for one cycle per credit, and grants at least 16 after reset. It must not pulse outD_credit before the ninth rising edge of core_clk after core_rst_n rises. The block leaves reset through a two-stage synchronizer by the third edge, and a credit that arrives earlier is lost, so the ninth edge leaves a margin of several cycles. Each display's credit counter holds up to 255 credits. A credit that would take it past 255 is dropped and sets STATUS.CREDIT_OVERFLOW for that display. A credit that meets a full counter in the same cycle as a word's use of a credit is counted and sets no CREDIT_OVERFLOW. The number of words that a display has sent since reset never exceeds the credits it has received.

Register port
-------------

The register port is a four-phase handshake on reg_clk. The master raises reg_req with reg_we, reg_addr and reg_wdata, and holds all four until reg_ack is high. The block performs the access and raises reg_ack, and for a read drives reg_rdata, which stays valid while reg_ack is high. The master then lowers reg_req, and the block lowers reg_ack. The master raises reg_req again only after reg_ack is low. reg_ack rises about four reg_clk cycles after reg_req rises and falls about four reg_clk cycles after reg_req falls. The core side finishes within four core_clk cycles of each level change.

Registers
~~~~~~~~~

Addresses are register numbers. Addresses not listed read 0 and ignore writes, and so do the bits that no field names. Writes to read-only fields are ignored. Reset values apply after core_rst_n.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - CTRL
     - RW
     - Bit 0 ENABLE
     - 0
   * - 0x01
     - BIST_CTRL
     - W
     - Bit 0 START: writing 1 requests a memory BIST run. Reads 0
     - 0
   * - 0x02
     - STATUS
     - RW1C
     - Sticky event bits, cleared by writing 1 (an event in the same cycle as the clear wins): bit 0 FRAME_REJECTED, bit 1 SOF_EARLY, bit 2 EOL_ERROR, bit 3 EXTRA_WORDS, bit 4 FRAME_SHORT, bit 5 ENABLE_REFUSED, bit 6 BIST_REFUSED, bit 7 BIST_DONE, bits 11:8 CREDIT_OVERFLOW of displays 3 to 0 (bit 8 is display 0)
     - 0
   * - 0x03
     - STATE
     - R
     - Bit 0 ENABLE (the value of CTRL.ENABLE), bit 1 IDLE, bit 2 BIST_RUNNING, bit 3 IN_FRAME, bits 7:4 REJECT_CAUSE of the last rejected frame, bit 8 BIST_PASS of the last run
     - 0x002 after the reset has ended
   * - 0x04
     - MAP_LO
     - RW
     - Bits 2i+1:2i give the display of slice i, for slices 0 to 15. Bits of slices NUM_SLICES and above read 0
     - Slice i on display i div (NUM_SLICES/4)
   * - 0x05
     - MAP_HI
     - RW
     - Bits 2i+1:2i give the display of slice 16+i, for slices 16 to NUM_SLICES-1. Other bits read 0
     - As MAP_LO
   * - 0x06
     - BIST_RESULT
     - R
     - Bits 11:0 fail flag of each macro, bit 3D+B for bank B of display D, of the last run
     - 0
   * - 0x07
     - CREDITS
     - R
     - Bits 8D+7:8D credit count of display D
     - 0
   * - 0x08
     - FRAME_SIZE
     - R
     - Bits 15:0 chunk_size, bits 31:16 slice_width of the last accepted frame
     - 0
   * - 0x09
     - FRAME_PICTURE
     - R
     - Bits 15:0 pic_width, bits 31:16 pic_height of the last accepted frame
     - 0
   * - 0x0A
     - FRAME_SLICES
     - R
     - Bits 4:0 S, bits 10:8, 14:12, 18:16 and 22:20 the slice count n of displays 0 to 3 of the last accepted frame, bits 31:24 NUM_SLICES
     - NUM_SLICES in bits 31:24
   * - 0x0B
     - FRAME_COUNT
     - R
     - Bits 15:0 accepted frames, bits 31:16 rejected frames, each counting modulo 65536
     - 0
   * - 0x0C
     - ID
     - R
     - Bits 7:0 METAL_REVISION, bits 15:8 RELEASE (0x16), bits 31:16 BLOCK_CODE (0x5350)
     - 0x5350_1600 in the base layers

ID identifies the block to software. The compact derivative is laid out from the same RTL and reads the same ID. BLOCK_CODE and RELEASE change only with a new mask set. METAL_REVISION is 0 in the base layers and is raised by each metal-only change, which sets its bits by moving tie connections in the metal layers. ID holds its value through both resets, and writes to it are ignored.

STATE.IDLE is 1 when no line is being received or completed and every display has sent all that it has buffered, with no packet open and no read in flight. It stays 1 during a memory BIST run, because no BIST access makes the datapath busy. STATE.IN_FRAME is 1 from the word after an in_sof that is taken with ENABLE at 1, or from the end of the hold for a pending PPS packet, until the frame is rejected or discarded or its last line has been received or completed.

FRAME_SIZE, FRAME_PICTURE, FRAME_SLICES and the accepted count of FRAME_COUNT take a frame when it is applied, which is at PPS word 15 or, for a frame that waits for a configuration change, at the end of the wait.

Enable and memory BIST
~~~~~~~~~~~~~~~~~~~~~~

Setting ENABLE takes effect at the next in_sof. Clearing ENABLE takes effect at the next word boundary, also while no word arrives. A line in progress is completed with zero bytes, and words are then discarded until ENABLE is set and an in_sof arrives, so setting ENABLE again before the next in_sof does not resume the frame. Packets already buffered are still sent.

Writing 1 to BIST_CTRL.START starts a memory BIST run only if ENABLE is 0, STATE.IDLE is 1 and no run is in progress. Otherwise the write sets STATUS.BIST_REFUSED and nothing else happens. A run tests the three macros of display 0, then of displays 1, 2 and 3, with March C- at the core clock, and takes about 10,400 core_clk cycles. It then sets STATUS.BIST_DONE, BIST_RESULT and STATE.BIST_PASS. Writing ENABLE to 1 while a run is in progress, or in the first core_clk cycle after it ends, leaves ENABLE at 0 and sets STATUS.ENABLE_REFUSED. The buffers hold no valid data after a run, and traffic restarts at the next in_sof.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - MAP write and an in_sof
     - The frame uses the map as it was when its in_sof word was accepted. A write whose reg_ack rises at least eight core_clk cycles before that acceptance is in effect; for a write closer to it the outcome is free (the old or the new map, never a mixture)
   * - ENABLE write and an in_sof
     - As for MAP
   * - ENABLE cleared inside a line
     - The line is completed with zero bytes before words are discarded
   * - A frame whose S, chunk_size, slice_width or map of slices 0 to S-1 differs from the previous accepted frame's
     - in_ready is held low after PPS word 15 until the datapath is idle, so that the previous frame's lines are sent with their own sizes. in_ready rises in a cycle from max(L + 4, P + 2) to max(L + 4, P + 8), where L is the core_clk cycle in which the last word of the earlier frames is sent (outD_valid and outD_last high on the last display to finish) and P is the cycle in which PPS word 15 is accepted. The cycle within that range is free. Output data are the same as with no wait. A frame whose ENABLE is cleared during the wait is still applied and counted at the end of the wait, and its lines are then discarded. A change of pic_height or of any other PPS byte causes no wait
   * - The first accepted frame after a core reset
     - No wait for a configuration change, because nothing is buffered before it. The frame is applied at PPS word 15
   * - An in_sof while a display has not yet sent the previous frame's PPS packet
     - in_ready is held low after the in_sof word until that packet has been read
   * - BIST start and ENABLE
     - As in Enable and memory BIST. The two never take effect together
   * - Writer and reader on one display's banks
     - The writer stores at most two words per cycle, in different banks, and announces them a cycle ahead. The reader reads only a bank that is not written in that cycle, so while the input writes a display's banks a read can wait one cycle for its bank, or two next to a PPS write, and a read of bank 0 waits as long as in_sof words follow one another, since each writes PPS word 0 into bank 0 of every display. Each wait leaves as many idle cycles inside the packet, even with credits and data at hand. At full load this costs a line packet about one cycle in five while its display is written, and nothing once the writes have ended. The credit round trip counts the wait (Mutarex-SSP integration notes, section Resets)

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own clock domain.

A core reset (core_rst_n low) resets every core register to the values above, including the map, ENABLE, the credit counters and all buffered data. While it lasts, and until its release has passed the synchronizer, in_ready, every outD_valid and every outD_last are low. reg_ack leaves a reg_clk flip-flop. It falls at the first rising edge of reg_clk after core_rst_n falls, or at the second where the fall comes less than a setup time before the first, and stays low until the release has passed the synchronizers. The link layer's credit state must be reset with core_rst_n. No register access is taken while the core is in reset. A register access in progress at a core reset is either completed, with reg_ack rising about eight reg_clk cycles after the core reset ends, or abandoned if the master lowers reg_req first. A completed access is performed after the reset, so a write that the core had performed before it, but whose reg_ack the master had not seen, is performed again. An access whose reg_ack the master has seen and answered by lowering reg_req is never performed again. The first input word after a core reset can be accepted in the cycle in which in_ready first rises, and is discarded unless ENABLE has been set and it carries in_sof.

A register-port reset (reg_rst_n low) alone resets the register port's request, synchronizer and response flip-flops, and leaves every core register unchanged. reg_ack is low while it lasts. A request that the core side had already taken when the reset began is completed inside the core with the address and data that were captured, so a write is never torn or redirected, but it is not acknowledged. The reset ends when reg_rst_n rises at the pin. The port then takes a new request once the core side has finished the earlier one, which takes at most eight core_clk cycles. For a request raised in the first reg_clk cycle after the reset ends, after a register-port reset alone or after power-up, reg_ack rises about eight reg_clk cycles after reg_req, where an ordinary access takes about four.

Test
----

With test_mode at 1 the register-port flip-flops run on core_clk and both reset synchronizers are bypassed. With scan_en at 1 every flip-flop shifts through eight scan chains from scan_in to scan_out. In functional use test_mode and scan_en are 0. scan_out is 0 in the RTL, before the chains are stitched.

test_mode selects the clock of the register-port flip-flops and the path of both resets, so it must never change while a clock runs. It is changed in this order:

1. Stop core_clk and reg_clk low, after at least one full period of each since its last rising edge.
2. Change test_mode, and keep both clocks low for at least 40 ns after the change, so that the register-port clock multiplexer and both reset paths have settled.
3. Restart both clocks, each with a full low phase before its first rising edge.

Registers keep their values through the sequence. A register access must not be in progress while test_mode changes: reg_ack must be low and reg_req must stay low until the clocks run again. scan_en changes only between shift and capture, with core_clk stopped low.

Wide-ring derivative
--------------------

mutarex_ssp_wide holds 1,518 words in the ring of each display, where the block holds 750. Its ports, input framing, packet formats, credits, register map, resets and test access are those of the block, and so are the five-cycle read latency and the order of the words in each packet. It has one speed grade, 137 MHz. The figures in which it differs are these:

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Wide-ring derivative
   * - Ring of each display
     - 750 words (6,000 bytes)
     - 1,518 words (12,144 bytes)
   * - Frame check 6 (cause 6) rejects a display with n slices when
     - 2 x ceil(n x chunk_size / 8) is greater than 750
     - 2 x ceil(n x chunk_size / 8) is greater than 1,518
   * - Largest chunk_size for one, two, three, four and five slices on a display
     - 3,000, 1,500, 1,000, 750 and 600 bytes
     - 6,072, 3,036, 2,024, 1,518 and 1,214 bytes
   * - Capacity of a slice (2 x chunk_size)
     - Up to 6,000 bytes
     - Up to 12,144 bytes
   * - Memory BIST run
     - About 10,400 core_clk cycles
     - About 22,600 core_clk cycles
   * - ID in the base layers
     - 0x5350_1600 (BLOCK_CODE 0x5350, RELEASE 0x16)
     - 0x5357_1600 (BLOCK_CODE 0x5357, RELEASE 0x16)
   * - core_clk
     - Up to 137 MHz or 150 MHz by speed grade
     - Up to 137 MHz

On a display with one slice the derivative therefore accepts a chunk_size of 6,072 and rejects 6,073 with REJECT_CAUSE 6. FRAME_SIZE reports chunk_size in its 16 bits as in the block, and FRAME_SLICES reports NUM_SLICES 20.
