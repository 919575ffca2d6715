Mutarex-SSP specification
=========================

Mutarex-SSP splits one DSC 1.2 super-frame into four display streams for a four-display automotive serializer. The head unit sends a super-frame whose slices tile up to four displays side by side. The block copies the chunks of each slice, without decoding them, into the chunk buffer of the display that the slice-to-display map names. Each display's packetizer then sends a picture parameter set (PPS) carrying that display's picture width, followed by one packet per line with a CRC-32. Input is one 64-bit valid/ready stream, and each display has a 32-bit credit-based output stream to the serializer's link layer.

The block is implemented flat in IHP SG13G2, and one layout serves two speed grades, 137 MHz (7.299 ns) and 150 MHz (6.667 ns), at the slow corner (1.08 V and 125 °C). The layout is closed at 6.667 ns (section Speed grades). It contains twelve RM_IHPSG13_1P_256x64_c2_bm_bist single-port SRAM macros and about 32,000 standard cells. Its ports, packet formats, registers and reset behaviour are specified in the Mutarex-SSP interface specification and are not repeated here.

Units and hierarchy
-------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - u_core_reset_sync
     - ssp_reset_sync
     - Releases core_rst_n synchronously to core_clk
   * - u_reg_clock_mux
     - ssp_clock_mux
     - Passes reg_clk to the register port, or core_clk in test mode
   * - u_reg_reset_sync
     - ssp_reset_sync
     - Releases reg_rst_n synchronously to the register port clock
   * - u_reg_port
     - ssp_reg_port
     - Four-phase handshake on reg_clk and its crossing to core_clk
   * - u_regs
     - ssp_regs
     - Register map, status, and the enable and BIST start rules
   * - u_parser
     - ssp_parser
     - Input capture, PPS fields, frame checks, and the split of each line word among the displays
   * - u_parser/u_rate_model
     - ssp_rate_model
     - One fullness counter per slice column, and the stall flag behind in_ready
   * - u_parser/u_reencoder
     - ssp_reencoder
     - Each display's PPS copy with its pic_width, and each display's line sizes
   * - u_buffer_0 to u_buffer_3
     - ssp_chunk_buffer
     - One display's chunk buffer, with its three capture registers
   * - u_buffer_D/u_writer
     - ssp_chunk_writer
     - Byte aligner, bank announce register and write register
   * - u_buffer_D/u_bank_0 to u_bank_2
     - ssp_sram
     - One macro each (instance u_macro) with its tied pins
   * - u_buffer_D/u_collar_0 to u_collar_2
     - ssp_mbist_collar
     - BIST bus register, pattern expansion and compare at one macro
   * - u_packetizer_0 to u_packetizer_3
     - ssp_packetizer
     - Read scheduling against credits, packet framing, CRC-32 (ssp_crc32) and output register
   * - u_mbist
     - ssp_mbist
     - March C- controller

Clock gates (ssp_clock_gate) and synchronizers (ssp_sync) are instantiated inside the units through their wrappers. The layout scripts find units and macros by these instance names.

The sizing parameter NUM_SLICES is the number of slice columns that the rate model tracks. It may be 8, 12, 16, 20 or 24, and its default is 20. A display carries at most NUM_SLICES/4 slices in a line (five at the default), so a display's slice count fits in 3 bits. NUM_SLICES moves the cell count more than any other choice, mainly through the rate model. The default is the value whose placed cell count came nearest to the estimate of 32,000 cells, as the run record Sizing by slice columns shows.

Data flow
---------

Data flows from west to east. Input words enter on the west edge, where the parser splits each word among the displays. Each display's writer stores its bytes in a ring held in its three macros, and the display's packetizer reads the ring and sends packets from the east edge. The packetizers report the bytes they read back to the rate model, which holds in_ready low before the buffered share of any slice could overflow. This report is the only path from east to west.

Parser
~~~~~~

An accepted word is loaded into the 64-bit input capture register, which sits behind the parser's clock gate. The gate opens for every word that is used (the in_sof word, PPS words and line words), so a discarded word does not clock it. PPS words 0 to 15 start with the in_sof word. The parser takes pic_height from word 0 and pic_width, slice_width and chunk_size from word 1. It computes S = pic_width / slice_width with a small sequential divider during words 2 to 14, and samples CTRL.ENABLE and the map when the in_sof word is accepted. The frame checks of the Mutarex-SSP interface specification, section Frame acceptance, are evaluated in their order by PPS word 15.

A line word holds bytes of at most two slices, because chunk_size is at least 8. The parser tracks its position with a slice index and a count of the bytes left in the current chunk, so no division is needed. The displays of the two slices in the word and the chunk and line ends are held in registers of their own (the decoded position), because the written-byte decode that the stall flag waits for starts from them. They are loaded from the map at slice 0 when a configuration is applied, and from the advanced position when a word is written or generated, and an assertion checks in every cycle that they equal the decode of the slice index and byte count. For each display the parser drives write_valid, write_first and write_count, which select a run of contiguous byte lanes of write_data, and write_line_end, which marks the display's last bytes of the line. When both slices of a word belong to one display, that display receives both as one run. Padding bytes at the end of a line go to no display, and a display without slices receives no writes.

The parser also counts, for each display, the slices of the current line that it has passed, up to all of them (three bits). These counts, for the case in which the next word is written and the case in which it is not, go to the rate model with the local ranks of the slices in the word.

A line that ends early is completed with zero bytes. This happens for an in_sof inside a line, an in_eol before the line's last word, and ENABLE cleared inside a line. in_ready is held low while the parser generates the missing words, one per cycle, for the displays that have slices. The rate model counts these bytes like accepted ones, so a completion word waits while a slice that the rest of the line still has to write is short of room (see Rate-buffer model). The status bits of each case are listed in the interface specification, section Input errors.

The active configuration is chunk_size and, for each display, its slice count n (display_slices), its line length in ring words ceil(n x chunk_size / 8) (display_line_words), its line length in bytes n x chunk_size (display_line_bytes), and the display and local rank of each slice. The writers, the packetizers and the rate model all use it. A configuration-valid flag records that a frame has been applied since the core reset. The first accepted frame after reset is applied at PPS word 15, like an unchanged one, because nothing can be buffered before it. When a later accepted frame's S, chunk_size, slice_width or map of slices 0 to S-1 differs from the active configuration, in_ready is held low after PPS word 15 until the datapath is idle. The new configuration is then applied in all units in the same cycle, so the previous frame's buffered lines leave with the sizes they were written with. A frame with an unchanged configuration does not wait, which the sustained rate across back-to-back frames depends on. The rate model reloads its room counters only when the configuration changes, including the first frame after reset. The datapath is idle (datapath_idle) when, for two consecutive cycles, the parser is neither inside a line nor completing one and all writers and packetizers report idle.

An in_sof word that is accepted while a display still has its previous PPS packet to read (pps_pending) is held, with in_ready low, until all pps_pending bits are low. The new PPS would otherwise overwrite the rows that packet is read from.

A clear of ENABLE stops the frame even where the parser acts on it only later: at the end of a line's completion that waits for room, at the end of the wait for an idle datapath, and at the end of the hold for a pending PPS packet. The flag that records the in_sof word's ENABLE (frame_enable) is cleared by any clear of ENABLE and is tested at each of those points, so setting ENABLE again before the next in_sof does not resume the frame. The parser's clock gate opens for the cycle in which the flag is cleared.

While BIST runs, the parser treats ENABLE as 0.

Rate-buffer model
~~~~~~~~~~~~~~~~~

The model keeps one 13-bit room counter for each slice, indexed by display and local rank (NUM_SLICES counters in all, 20 at the default). A counter is loaded with 2 x chunk_size, up to 6,000 bytes, when a changed configuration is applied, falls by the bytes written to its slice and rises by the bytes drained from it. Written bytes are counted when a word is accepted or a completion word is generated. Drained bytes arrive from the drain registers of the four packetizers as one byte count for each local slice, so they enter the counters with no slice lookup.

The acceptance of the next word depends on the stall flag, so the bytes written and drained in one cycle must reach the flag at the next edge. For each slice the model therefore computes, from registered state and the drain counts, the room after the edge once as if the current word is written and once as if it is not, and flags a slice whose room would fall below eight bytes. Room of 16 bytes or more is decided from the registered count alone, so the late drain counts meet only a short compare. A slice is left out of the flags while the line has already passed it, because it takes no bytes before the next line and must not hold the words of the slices after it. The flags of the remaining active slices are ORed for each case.

Capacity counts only when the word after the edge can write slice bytes: a line word of an accepted frame, the first line word after PPS word 15, or a completion word. The parser reports this for both cases, so discarded words and the PPS words after the in_sof word are never held for capacity. in_valid selects between the two stall terms at the stall flop, which also takes the parser's holds described above. The flag rises when a slice that the next word can reach could not take eight more bytes, so the word accepted in the cycle in which it rises still fits. in_ready is the inverted stall flop, placed at the west pins, and it is low during reset.

The room counters are updated in the same way. Both next values are formed from registered state and the drain counts, and write_now, which carries in_valid, selects between them at the register. A change of -8 to +8 bytes passes a five-bit add, whose carry or borrow selects the upper bits stepped from the register.

A completion word is generated only while the registered capacity flag is low, so it waits while any slice that the rest of the line still has to write has room for fewer than eight bytes. Such a slice holds more than 2 x chunk_size - 8 bytes, which is at least chunk_size, so a completion can wait only while that slice's display still holds more than one line of the slice.

Two assertions in the RTL check the loop. Each slice's fullness at t+1 equals its fullness at t plus the bytes written at t less the bytes drained at t, and no slice's room exceeds 2 x chunk_size.

Re-encoder
~~~~~~~~~~

The re-encoder forwards PPS words 0 and 2 to 15 to the writers of all displays as they arrive (pps_write, pps_index, pps_data). It keeps word 1 and writes it last, in the cycle after word 15 is written when the frame is applied at word 15, and only for an accepted frame and to the displays that have slices. A frame that waits for idle has its word 1 written once it is applied. In that word, PPS bytes 8 and 9 (pic_width) are replaced by n x slice_width (pps_width), which is formed by shifts and adds. The re-encoder also computes the slice count, line words, line bytes and local slice ranks of each display from S and the sampled map, in time for the checks at word 15.

Chunk writer
~~~~~~~~~~~~

Each display's writer (u_writer) has three stages: a byte aligner, an announce register (P) and a write register (W) that drives the macro pins. The aligner holds a partial word of up to seven bytes and appends the display's new bytes. At a line end it flushes the partial word padded with zero bytes, so each display line starts on a ring word boundary. At a line end, seven held bytes and eight new bytes fill two ring words in one cycle. Consecutive ring words lie in different banks, so both are written in the same cycle and the writer never holds back the parser.

P holds either up to two line words or one PPS word, each with its bank and row. PPS word 1 can arrive in the same cycle as the first line word of its frame, so a PPS write holds the line bytes of that cycle in the aligner for one cycle. An assertion checks that a PPS write never meets a forced flush or more than eight held and new bytes. The banks held in P during cycle k-1 are sent to the packetizer as busy_banks, and they are the banks written in cycle k.

The valid bits of P and W and busy_banks are on the ungated clock, and only the stage data are gated, each slot of P and of W behind a gate of its own. A slot of P loads only with a valid word. A slot of W has no load mux, and its gate opens only on the edge after its slot of P has loaded, so W takes each word once while P holds it. A word therefore moves through the writer on two gated edges, one into P and one into W, and the macro write pins do not toggle between words.

ring_words counts the line words written since reset, modulo 1024. It steps as W loads, one cycle before the macro samples the write. A read issued on the new count loads its request register at the edge at which the macro samples the write, so the macro reads the word one cycle after writing it. pps_ready pulses for one cycle as PPS word 1 is written. In that cycle ring_words counts all line words of earlier frames and none of the new frame, and the packetizer uses this count to place the PPS packet in the stream. writer_idle is high when the aligner holds no bytes, P and W are empty and no write arrives.

Chunk buffer
~~~~~~~~~~~~

Each display's ring is spread over its three macros of 256 words of 64 bits:

.. list-table::
   :header-rows: 1

   * - Content
     - Bank
     - Row
   * - Ring word w (0 to 749)
     - w mod 3
     - w div 3 (0 to 249)
   * - PPS word j (0 to 15)
     - j mod 3
     - 250 + j div 3 (250 to 255)

The ring pointer is kept as a bank and row pair. The bank steps 0, 1, 2, then the row steps, and the row wraps from 249 to 0, so no division is needed.

A_MEN is high only in a cycle that reads or writes that bank, and the same holds for A_BIST_MEN. A_ADDR carries the write row in a write cycle and the read row in a read cycle. A_BM and A_BIST_BM are tied to all ones and A_DLY to 1, as the macro's datasheet recommends. A_CLK and A_BIST_CLK of a macro are one net, because the macro's Liberty times A_DOUT from A_CLK only.

Each bank has a 64-bit capture register (capture_0 to capture_2) at the macro's pin edge. It loads A_DOUT at the edge that ends the cycle after a read of that bank, functional or BIST, and holds otherwise. No logic sits between A_DOUT and the capture register (see SRAM read path), so the load condition is applied by the bank's own clock gate, whose enable is a read flag (read_done) set by the read.

Packetizer
~~~~~~~~~~

Each packetizer sends its display's packets in the formats of the interface specification, section Output streams. The PPS packet of a frame starts when pps_ready has been seen, the read pointer has reached the ring_words count marked with it, and no packet is open. Its 32 payload words are read from the PPS rows. Line packets follow back to back. A line packet's header carries type 2, the line number since the PPS packet modulo 256 and the length line_bytes. It is followed by 2 x line_words payload words read from the ring in order, and by the CRC word with outD_last. A line packet starts as soon as its first ring word has been written, and a payload read of ring word w is issued only when ring_words counts w. A display without slices sends nothing.

A read request loads the request register (read_valid, read_bank, read_row) only with a bank that busy_banks shows free in the cycle of the read. A request is not held once loaded. A read whose bank the writer holds is not loaded until the bank is free, which takes one cycle, or two beside a PPS write, and leaves that many idle cycles in the packet. While in_sof words follow one another, each makes the re-encoder write PPS word 0, which the writer places in bank 0, so a read of bank 0 is not loaded until the run of in_sof words has ended, and leaves as many idle cycles. Each read delivers two 32-bit output words. Header and CRC words pass a delay that matches the read path, so words leave in order. An assertion checks for each request that both its words reach the port within five cycles.

read_valid, the read stage bits, the bank stage and the high-word flag are on the ungated clock, beside the outD_valid and outD_last flops that they feed. The other registers are gated in five groups (see Clock structure), and each group's gate opens only for the edges at which that group loads. An open packet that waits for data or credits keeps every gate closed. The output register loads only for a word that leaves, so outD_data holds its last word between words.

An input flop samples outD_credit. The credit counter holds up to 255, and a credit beyond that is dropped with a pulse on credit_overflow. Each word takes one credit when it is issued, so a read takes two, and no word is issued without a credit. The credit flop and the counter are ungated like the output valid and last flops, so a credit that arrives after a packet has ended is not lost. The link layer's side of the protocol is in the interface specification, section Credits.

ssp_crc32 computes the CRC-32 of IEEE 802.3 over the payload bytes in stream order, with the parameters given in the interface specification, section Output streams.

When a payload read request of a line packet loads, the same edge loads the drain register (drain_bytes) with a 4-bit byte count for each local slice, NUM_SLICES/4 counts in all (five at the default). At most two counts are nonzero, for the slice the word starts in and for a second slice whose chunk starts inside the word. The report is decoded before the register, so the counts enter the rate model's adders after the long wire with no slice compare. Padding bytes count for no slice, and the register clears at the next edge. The packetizer tracks chunk boundaries with a local slice index and a count of the bytes left in the chunk. PPS reads report nothing.

pps_pending is high from pps_ready until the last PPS payload read request has loaded. The packetizer's idle output is high when no packet is open, nothing is pending, the read pointer equals ring_words and the read pipeline is empty.

Register port
~~~~~~~~~~~~~

u_reg_port has a reg_clk side and a core side. On the reg_clk side, capture flops for reg_we, reg_addr and reg_wdata load when a new request is taken. They have no reset, so a register-port reset cannot alter a request that the core side has already taken. A request level (request_n, active low) passes through a synchronizer (ssp_sync) to the core side. When the synchronized level falls, the core side pulses access_valid for one cycle, with access_write, access_addr and access_wdata taken from the capture flops, which are stable while the synchronized request is active. u_regs returns access_rdata in the next cycle into a held response register, and the core side lowers a done level (done_n) that returns through a second synchronizer. The reg_clk side then loads reg_rdata and raises reg_ack, which leaves a reg_clk flip-flop. When reg_req falls, the request is withdrawn, the core side raises done_n, and reg_ack falls once the synchronized done_n is high.

The reg_clk side takes a new request only while its synchronized done_n is high and core_ready is high. After a register-port reset, which sets the synchronized done_n low, it therefore waits until the core side has finished the request it had taken. core_ready is the core reset brought into reg_clk. It falls with the synchronized core reset and rises two reg_clk edges after its release. While core_ready is low the reg_clk side withdraws its request and drops reg_ack at the next reg_clk edge.

Both levels are active low so that a core reset leaves the core side in the served state. The synchronized request resets to active and done_n resets low, so after a core reset the core side performs no access until it has seen the request withdrawn. An access whose reg_ack the master has seen and answered is therefore never performed again, and one that the master still holds is taken afresh once core_ready is high, performed and acknowledged. An assertion checks that the capture flops do not change while the synchronized request is active on the core side.

u_regs holds the registers of the interface specification, section Registers, in the core domain, and applies the rules of its section Enable and memory BIST.

Identification
~~~~~~~~~~~~~~

The ID register has no flip-flops of its own. Its read value is a constant of the read multiplexer in u_regs, loaded into access_rdata like any other register. BLOCK_CODE, RELEASE and METAL_REVISION are parameters of the package ssp_release_pkg, which the reference model also reads, so a metal-only change and its model cannot disagree about the revision.

BLOCK_CODE and RELEASE are ordinary constants that synthesis folds into the multiplexer. METAL_REVISION is not, because a metal-only change must be able to alter it without new gates. u_metal_revision gives each of its eight bits two tie cells, u_tie_high (sg13g2_tiehi) and u_tie_low (sg13g2_tielo), under g_bit[i]. The parameter connects one of them to the bit, and the other output is left open. Both are kit instances, so synthesis keeps them and cannot propagate the constant into the multiplexer, and the layout keeps both as dont_touch cells placed side by side. A metal-only change sets a bit by moving the bit's net from one tie cell's output to the other's, which changes wiring alone.

RELEASE is 0x16 in every layout, so the block and the compact derivative read 0x5350_1600 in their base layers. It was 0x13 in the block and the compact derivative and 0x15 in the wide-ring derivative up to release 1.5, and is raised for release 1.6 because the split tie-off nets of the spare clusters change the base layers of all three layouts (section Spare cells).

Memory BIST
~~~~~~~~~~~

u_mbist runs March C- at the core clock, one operation per cycle, on one display's three macros together, starting with display 0. The sequence over rows 0 to 255 is up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). That is ten operations per row and 2,560 cycles per display.

The controller drives a bus shared by the four chunk buffers, with bist_select (the A_BIST_EN level) and bist_access (A_BIST_MEN for the current operation) for each display. Each collar registers the bus once beside its macro and expands the pattern bit to the 64 bits of A_BIST_DIN. A buffer passes the shared write, read, address and pattern lines to its collars only while its bist_select is high, and the expected bit only with a check of its own display, so the collars of the displays not under test hold zeros while their gate is closed. Three cycles after the controller issues a read, the collar compares the functional capture register with the expected bit, delayed to match, and a mismatch sets its sticky fail flag. bist_clear clears the flags at the start of a run, and the controller samples a display's flags at least four cycles after its last read. Comparing the capture register rather than A_DOUT keeps logic off the read path, and only a few wires cross the die.

The capture register of a bank is clocked through its own gate, which opens on the edge after a BIST read of that macro as after a functional read. The collar gate of a display is open at bist_clear and from the cycle its bist_select rises until the compare of its last read has set the fail flag and the collars' operation registers have cleared. A capture gate that opened for functional reads alone would leave the collar comparing the last word read before BIST, which fails a good macro or passes a faulty one.

Neither A_MEN nor A_BIST_MEN may be high in the cycle before or after A_BIST_EN changes. The controller therefore leaves at least two idle cycles after raising bist_select and after the last access before lowering it, and raises the bist_select of one display at a time. An assertion checks this at the controller's outputs. The run flag is a single flop named running whose output drives the selects of the BIST paths, because the mbist mode holds that output at 1 by case analysis. At the end of a run the controller pulses done and leaves each macro's fail flag (bit 3D + B for bank B of display D) and the pass bit for BIST_RESULT and STATE.BIST_PASS. The buffers hold no valid data after a run.

Sizes and margins
-----------------

Ring capacity
~~~~~~~~~~~~~

Rows 0 to 249 of the three banks hold 3 x 250 = 750 ring words, or 6,000 bytes, per display. Rows 250 to 255 hold 18 words, of which the PPS takes 16 (128 bytes).

Slice capacity
~~~~~~~~~~~~~~

Each slice may hold 2 x chunk_size bytes that have been accepted and not yet read. A display's lines are written and read in the same order, so its unread words form one run in the ring. A run of more than two lines of data would hold more than 2 x chunk_size bytes of some slice, so the run holds at most 2 x n x chunk_size data bytes for a display with n slices. Counting the padded words of such a run, which can start part way into one line and end part way into the line after next, gives at most 2 x ceil(n x chunk_size / 8) ring words. Frame check 6 keeps that figure at or below 750, so an accepted frame cannot overflow the ring at any credit rate.

Check 6 holds exactly when n x chunk_size is at most 375 x 8 = 3,000 bytes, so the largest chunk_size for a display with n slices is 3,000 / n, rounded down:

.. list-table::
   :header-rows: 1

   * - Slices on the display (n)
     - Largest chunk_size (bytes)
     - Ring words per line
   * - 1
     - 3,000
     - 375
   * - 2
     - 1,500
     - 375
   * - 3
     - 1,000
     - 375
   * - 4
     - 750
     - 375
   * - 5 (NUM_SLICES 20 or 24)
     - 600
     - 375
   * - 6 (NUM_SLICES 24)
     - 500
     - 375

Full load uses all 20 slices of the default, five on each display, at the largest chunk_size of 3,000 / 5 = 600 bytes. Each display's line is then 3,000 bytes or 375 ring words, and two lines fill the ring.

Read latency
~~~~~~~~~~~~

A packetizer's read request must reach the output port within five cycles, because the link layer's credit loop counts on it. The latency is counted for each 32-bit word:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - k
     - The request register holds bank and row
   * - k+1
     - The macro has sampled the request, and A_DOUT settles
   * - k+2
     - Capture register beside the macro
   * - k+3
     - Transfer register in the east strip, with the bank select
   * - k+4
     - Output register drives the low 32 bits on outD_data
   * - k+5
     - Output register drives the high 32 bits

The high half reaches the port in the fifth cycle, so there is no spare cycle. No stage may be added to this path, and a request may not wait for a bank. The writer announces its banks for cycle k during cycle k-1, which lets the packetizer choose a free bank before it loads the request.

SRAM read path
~~~~~~~~~~~~~~

At the slow corner, clock to A_DOUT is up to 5.3 ns for the loads and clock slews of this design, and 5.6 ns with the 5% late derate. The 7.299 ns cycle less 5.6 ns and the 0.22 ns setup uncertainty leaves about 1.5 ns. The derate on the clock branches below their common point takes about 0.1 ns of it, so about 1.4 ns remain for the wire, the skew and the capture flop's setup, which is about 0.3 ns for a scan flop. A_DOUT therefore feeds a capture register at the macro's pin edge with no logic between, and a macro's clock pin must not arrive later than its capture flops. The early clock of the macro pins (see Clock structure) adds about 0.3 ns to this margin.

The capture register leaves a whole cycle for the transfer to the east strip. The farthest transfer, from a west-column macro, is about 2.1 mm long and takes about 2.2 ns by estimate.

Rate loop timing
~~~~~~~~~~~~~~~~

in_valid arrives 2.9 ns after the mean clock arrival. With the 0.22 ns setup uncertainty, about 4.2 ns remain for its path to the stall flop, the room registers and the clock gate enables of the parser and the rate model, less their setup. On that path in_valid only selects between values formed from registered state: one multiplexer at the stall flop, and through write_now one multiplexer at each of the NUM_SLICES room registers, which it reaches through a buffer tree. The written bytes of the next word come from the parser's registered decoded position and stay in the west strip.

The drain registers sit in the east strip, and their per-slice counts enter the rate model in the west strip directly, about 2 mm away. About 4 ns of the cycle is allowed for that wire by estimate, which leaves about 3 ns for the five-bit add of each room counter, the short compare of each flag, the OR of the flags and the multiplexer.

At the first placement with ideal clocks, at the slow corner, the worst setup slack was -0.013 ns, on a drain wire to a room register. The drain register to the stall flop had +0.028 ns, in_valid to any register +0.20 ns, and the decoded position to the stall flop +0.14 ns. The drain wires are buffered only lightly before repair.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
   * - Input
     - One 64-bit word per cycle, 8.77 Gbit/s
   * - Capacity of one output port
     - One 32-bit word per cycle, 4.38 Gbit/s
   * - Input line at full load
     - 20 x 600 bytes = 12,000 bytes = 1,500 words
   * - One display's line at full load
     - 3,000 bytes = 750 payload words, plus header and CRC
   * - Output port use at full load
     - 752 words in 1,500 cycles, about 50%

Input is accepted at one word per cycle, sustained, as long as no slice reaches its capacity and the configuration does not change between frames. At full load each display carries a quarter of the input, so its port runs at about half its capacity, which leaves room for the credit loop. The sign-off figure bench_input_words_per_cycle is measured by the testbench's workload run and must be at least 1.0.

Clock insertion
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at the slow corner
   * - Pin to rib tap, about 2 mm of buffered wire
     - 1.0 ns
   * - Clock gate
     - 0.4 ns
   * - Below the gate
     - 0.8 ns
   * - Balancing
     - 0.2 ns
   * - Insertion at any flop or macro pin
     - 2.4 ns, against the 3.0 ns limit
   * - Skew among the flops
     - 0.4 ns, against the 0.6 ns limit

The macro clock pins are scheduled about 0.3 ns ahead of the mean flop arrival. Measured over all flops and macro pins, the skew is then about 0.5 ns (the upper half of the flop spread plus the offset), which leaves about 0.1 ns of the 0.6 ns limit for the spread among the macro pins. These are budgets, and the measured figures come from the clock tree.

Hold allowance for a metal fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal fix routes again only the nets whose pins change and puts spare gates in front of the registers that it changes. In the ECO drill on the release 1.2 layout (run record ECO drill, commit 41a1469) the sign-off's hold at the fast corner rose at the changed endpoint access_rdata[9] (0.273 to 0.297 ns), and the largest loss at any endpoint was 2.5 ps (access_rdata[31], on its scan input). The new register's path through two spare gates kept 0.233 ns, and the layout's worst hold stayed at 0.124 ns. The flow's extraction reads hold within 13 ps of sign-off's at the fast corner (run record Extraction against sign-off). The ECO stage's hold margin of 0.1 ns therefore covers the residual and keeps about 30 times the drill's loss for a metal fix, and it stays at 0.1 ns. A fix that takes more from an endpoint puts a spare delay cell in front of it.

Power budget
~~~~~~~~~~~~

Standard-cell power must be at most 15% of full load when idle and at most 40% of full load in the one-display workload. Full load is the testbench's workload run, in which all 20 slices arrive at chunk_size 600 and one input word per cycle. Because the limits are ratios, they are met through the clock gates rather than through a low full-load figure.

Let B be the power that remains with all gates closed, which is the clock tree up to the gates, the 155 ungated flops and leakage. With the link up and no video every gate is closed, so the block draws B, which is under 15% of full load by estimate.

The one-display workload is the testbench's one_display run. Display 0 receives NUM_SLICES/4 = 5 slices at chunk_size 600 through the reset map, so its line is 3,000 bytes, as at full load. Input words arrive at one in four cycles, with three idle cycles between words, which is the rate at which each display receives its words at full load. Displays 1 to 3 have no slices, and their writers, buffers and packetizers keep their gates closed. The same workload is also run with each of the other displays alone, because the macros of displays 1 and 2 span two logic channels while those of displays 0 and 3 lie in one, so their write buses are longer and more wire switches for each of their words. The limit applies to the worst display.

The clock power behind a gate is proportional to its flops and to the fraction of cycles in which it is open. The shared units have one gate each:

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops behind it
     - Open at full load
     - Open in one_display
   * - Parser
     - 338
     - about 1
     - 0.251
   * - Rate model
     - 260
     - about 1
     - 0.249
   * - Re-encoder
     - 130
     - about 0
     - 0.003

The parser loads once for each word, which is every cycle at full load and one cycle in four in one_display. The rate model loads for each word and for each drain report, and in one_display the reports fall in the cycles of the words. The re-encoder loads only for PPS words.

A display receives the 375 words of its line in one run of 375 cycles at full load, a quarter of the line, and at one word in four cycles in one_display. Each word moves the aligner, slot 0 of P and W and the ring count on one edge each, so these groups are open a quarter of the time in both workloads. The slot 1 groups load once a line. The 375 reads of a display's line come every other cycle for about 750 of the 1,500 cycles at full load and every fourth cycle in one_display. A read opens the request group, the transfer register and one capture register on one edge each, and the drain report, the read flags, the output data and the CRC on two. The open fractions of a display's groups are therefore the same in both workloads:

.. list-table::
   :header-rows: 1

   * - Groups of one display
     - Flops
     - Open fraction
     - Flops clocked per cycle
   * - Aligner, slot 0 of P and W, ring count
     - 239
     - 0.25
     - 59.8
   * - Slot 1 of P and W
     - 148
     - 0.001
     - 0.1
   * - Read flags
     - 3
     - 0.5
     - 1.5
   * - Capture registers, each
     - 64
     - 0.083
     - 16.0 for the three
   * - BIST collars
     - 60
     - 0
     - 0
   * - Request and header state, transfer register
     - 145
     - 0.25
     - 36.3
   * - Drain report, output data, CRC
     - 92
     - 0.5
     - 46.0
   * - Total
     - 895
     -
     - 159.7

With one gate for each unit, as in release 1.0, each gate opened whenever any of its groups loaded. At full load the loads of successive words share cycles, but at one word in four cycles they do not, so the writer's gate was open two cycles in four, and the buffer's and packetizer's gates three in four. The active display then clocked 560 flops per cycle instead of 342 at full load, and the one-display workload clocked 710 flops per cycle against 1,970 at full load, a ratio of 0.36.

With the group gates each display clocks 160 flops per cycle in both workloads. The shared units clock 598 flops per cycle at full load and 150 in one_display, so the block clocks 1,237 flops per cycle at full load and 310 in one_display, a ratio of 0.25. The data power follows the words as before. The shared units see a quarter of the full-load words and the active display sees the same words as at full load, so data power also falls to a quarter of its full-load value.

For a full-load power P, the one-display power is therefore B + 0.25 (P - B), whatever the share of the gated clock in P - B. The group gates add 56 gates whose clock pins run at every edge, which adds to B. With B at 12% of P, the one-display power is 34% of full load. The measured idle, one-display and full-load figures, with each display alone in turn, are given in the run records.

No macro is enabled in a cycle without an access, so SRAM power also follows the words. Memory BIST runs one display's three macros at a time, which draws about 23 mW of SRAM power by estimate. That is below full-load power, so the grid sized for full load also serves BIST.

IR drop
~~~~~~~

Static drop is proportional to the current drawn. A drop of at most 1.6% of the supply at full load (17 mV at 1.08 V) therefore gives at most 2.0% at 1.25 times full load, which is the limit. The figure applies to each rail, VDD and VSS. The drop of a chip-level grid adds to it.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops in the RTL
     - Cells by estimate
   * - Parser and re-encoder
     - 496
     - 3,700
   * - Rate model (20 slices)
     - 262
     - 3,300
   * - Chunk buffers, four
     - 2,352
     - 9,300
   * - Packetizers, four
     - 1,036
     - 8,000
   * - Register block, register port and reset synchronizers
     - 208
     - 2,500
   * - Memory BIST and collars
     - 272
     - 2,900
   * - Hold delay cells at the macro inputs
     - 0
     - 1,000
   * - Total
     - 4,626
     - 30,700

The flop counts follow from the register widths of the RTL at NUM_SLICES 20. Five groups of registers depend on NUM_SLICES: the room counters (13 bits per slice), the drain registers (4 bits per local slice of each packetizer), and the map copies in the register block, the re-encoder and the parser (2 bits per slice each). Each step of 4 slices therefore changes the count by 92 flops. The rate model's cell estimate is scaled from 16 to 20 slices, and the other cell figures are estimates. The ceiling on synthesized cells is twice the estimate, because synthesis settings alone can move the count by half.

Outline
~~~~~~~

The outline was frozen at RTL freeze, from the cell area of the routed layout at 20 slices, and no longer follows the cell count. The chip team plans around it.

.. list-table::
   :header-rows: 1

   * - Item
     - Area or size
   * - Macros, 12 x 784.48 um x 118.78 um
     - 1,118,166 um2
   * - Standard cells of the final layout at RTL freeze
     - 574,800 um2
   * - Core for 53% utilization
     - 3,194,275 um2
   * - Core, 386 rows of 3.78 um by 4,560 sites of 0.48 um
     - 2,188.80 um x 1,459.08 um (3,193,634 um2)
   * - Die, with 11.52 um (24 sites) at the west and east and 7.56 um (2 rows) at the north and south
     - 2,211.84 um x 1,474.20 um (3,260,693 um2)

The core is 3:2 in whole rows and sites, and the die keeps that aspect. The utilization that follows is 53.0%. The final layout must stay between 52.5% and 53.5%, which allows standard cells of 558,500 um2 to 590,400 um2, about 3% either way. A larger change of the RTL needs a new outline, and the die area goal of 3,270,000 um2 leaves room for only 0.3% more die.

Floorplan
---------

The core is divided into five columns from west to east:

.. list-table::
   :header-rows: 1

   * - Column
     - Width
     - Contents
   * - West strip
     - 300 um
     - Parser, rate model and re-encoder at mid-height behind the input pins, the four writers, the register block at the north end
   * - West macro column
     - 784.5 um
     - Six macros
   * - Centre channel
     - 80 um
     - Clock spine and BIST controller
   * - East macro column
     - 784.5 um
     - Six macros
   * - East strip
     - 300 um
     - Transfer registers and the four packetizers in display order

Each macro column holds six macros in three facing pairs, starting about 10 um below the north core edge. The upper macro of a pair is placed in R0 with its pins down and the lower one in MX with its pins up, and the 235 um between them is a logic channel that runs across the full width of the core. The backs of adjacent pairs are 30 um apart. The stack is 10 + 3 x (2 x 118.78 + 235) + 2 x 30 = 1,488 um high. Every macro has a 10 um placement halo.

.. list-table::
   :header-rows: 1

   * - Row, north to south
     - Orientation
     - West column (display, bank)
     - East column (display, bank)
   * - 0
     - R0
     - 0, 0
     - 0, 2
   * - 1
     - MX
     - 0, 1
     - 1, 1
   * - 2
     - R0
     - 1, 0
     - 1, 2
   * - 3
     - MX
     - 2, 0
     - 2, 2
   * - 4
     - R0
     - 2, 1
     - 3, 1
   * - 5
     - MX
     - 3, 0
     - 3, 2

Rows 0 and 1 face logic channel 0, rows 2 and 3 channel 1, and rows 4 and 5 channel 2. A display's banks are numbered in the order of its places, west column first and north to south. Display 0 thus lies in channel 0, displays 1 and 2 each span two channels, and display 3 lies in channel 2, which follows the order of the output pins.

Each display's writer sits in the west strip at the height of its macros. Capture registers and BIST collars sit along each macro's pin edge in the logic channel.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - core_clk, core_rst_n
     - North
     - Over the centre channel
   * - reg_*
     - North
     - Over the west strip
   * - test_mode, scan_en, scan_in, scan_out
     - North
     - Over the east strip
   * - in_*
     - West
     - Centred
   * - outD_* (D = 0 to 3)
     - East
     - Display 0 northmost, each group at the mean height of its display's macro pin edges

The top macros reach within 10 um of the north edge, so north pins stand only over the strips and the centre channel.

Every signal port other than the clocks has a buffer of its own, placed at its pin and held there through global placement, so that the hand-off views give each pin the buffer's capacitance rather than a wire's. scan_en drives the root of its scan enable tree instead. core_rst_n's pin stands over the centre channel, and legalization takes its buffer 140 to 220 um in.

The power grid uses Metal5, TopMetal1 and TopMetal2 and the Metal1 rails of the cell rows. Signals are routed on Metal1 to Metal5. Metal5 straps cross the macros' Metal4 supply pins and the cell rows. TopMetal1 straps run vertically and carry current between the north and south edges. TopMetal2 carries an edge strap of each rail along the north and south edges, under the taps, and horizontal straps across the core. Each rail has five taps on TopMetal2. VDD has three on the north edge and two on the south, VSS two on the north and three on the south, and the rails alternate along each edge.

Clock structure
---------------

core_clk enters at the north edge over the centre channel. A spine runs down the centre channel, with ribs along the three logic channels and the two strips, and the tree builder works below the rib taps. A path from the pin to a sink crosses at most one clock gate. The insertion budget is derived under Sizes and margins, section Clock insertion.

The macro clock pins are scheduled about 0.3 ns ahead of the mean flop arrival. This helps the read path, and the macro inputs need it, because their hold time at the slow corner is up to 1.05 ns on A_DIN and A_BM and 0.85 ns on A_ADDR. About 1,000 delay cells for the remaining hold repair are included in the size estimate.

The gates are instantiated in the RTL through ssp_clock_gate. The parser, the rate model, the re-encoder, the register block and the BIST logic have one gate each. Each display's writer, buffer and packetizer have a gate for each register group, and a group's gate is enabled by exactly the group's load condition:

.. list-table::
   :header-rows: 1

   * - Unit
     - Group
     - Flops
     - Load condition
   * - Chunk writer
     - Aligner (partial word, byte count, ring position)
     - 78
     - A write arrives, or a full partial word waits (partial_count is 8)
   * - Chunk writer
     - Announce slot 0 (word, bank, row, PPS flags)
     - 76
     - A line word is emitted or a PPS word is written
   * - Chunk writer
     - Announce slot 1
     - 74
     - A second line word is emitted, which happens only at a line end
   * - Chunk writer
     - Write slot 0
     - 74
     - Slot 0 of P is valid
   * - Chunk writer
     - Write slot 1
     - 74
     - Slot 1 of P is valid
   * - Chunk writer
     - Ring count and PPS hand-over
     - 11
     - A slot of P is valid, or pps_ready is high
   * - Chunk buffer
     - Macros (A_CLK and A_BIST_CLK)
     - 3 macros
     - A write or read of a bank, bist_select, or a busy collar
   * - Chunk buffer
     - Read flags, one for each bank
     - 3
     - A functional or BIST read, or a read flag is set
   * - Chunk buffer
     - Capture register, one group for each bank
     - 64 each
     - The bank's read flag is set
   * - Chunk buffer
     - BIST collars
     - 60
     - bist_select or bist_clear is high, or a collar is busy
   * - Packetizer
     - Request and header state
     - 81
     - A header, read or CRC issue, pps_ready, or a header or CRC stage bit
   * - Packetizer
     - Drain report
     - 20
     - A line payload read is issued, or the report is nonzero
   * - Packetizer
     - Transfer register
     - 64
     - Read stage 2
   * - Packetizer
     - Output data and line number
     - 40
     - A word is loaded for the output port
   * - Packetizer
     - CRC
     - 32
     - A header or payload word is loaded for the output port

A collar is busy while its operation register is enabled or accessing or a compare is pending. The announce and write registers are split into slots because slot 1 loads only at a line end, and the drain report has a gate of its own because it loads on the edge of a read and clears on the next. Each split keeps a large group to one edge for each word. The gain is derived under Power budget.

A gate may be cloned for each placement region with the same enable. Synthesis infers no further gates. A gate's enable is computed from registered state or early inputs. It is true in each cycle in which a register of its group would take a new value, and only in the cycles of its load condition. A register that loads at every open edge of its gate (a write slot, a capture register) therefore relies on its source holding between loads. For every group of the three display units an RTL assertion checks that the gate's enable is high in each cycle in which the group's next state differs from its state. Every gate also opens while the core is in reset, so that each register behind it takes its reset value in simulation. A path from core_clk to a sink still crosses exactly one gate.

The flops that must see every edge are ungated: the stall flop, the credit flops and counters, the output valid and last flops, the packetizer's read pipeline valid bits, the writer's stage valid bits and busy_banks, the parser's write pulses and PPS hand-over flags, the idle flags, the synchronizers and the enable logic. In the RTL at NUM_SLICES 20 they are 155 of its 4,634 flops (3.3%), and they must stay under 5%. Their number does not depend on NUM_SLICES. Each gate takes scan_en as its test enable.

reg_clk passes through u_reg_clock_mux to the register port's reg_clk flops at the north end of the west strip.

Resets and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - core_clk
     - reg_clk
     - test_mode
     - scan_en
     - BIST run flag
   * - func
     - 7.299 ns
     - 40 ns, asynchronous
     - 0
     - 0
     - Not fixed
   * - mbist
     - 7.299 ns
     - 40 ns, asynchronous
     - 0
     - 0
     - 1
   * - shift
     - 40 ns
     - Held low, the register port runs on core_clk
     - 1
     - Not fixed, so shift and capture paths are both timed
     - Not fixed

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns in each mode, with 5% derates early and late on cells and nets. Timing is checked at the slow and fast corners.

All registers are in the core domain except the register port's capture, synchronizer and response flops, which run on reg_clk. Each reset is asserted asynchronously and released through a two-stage synchronizer of its own domain (u_core_reset_sync, u_reg_reset_sync). All flops have an asynchronous reset except the register port's capture flops. What a reset of one domain alone does is specified in the interface specification, section Resets.

test_mode switches the register port flops to core_clk through u_reg_clock_mux and bypasses both reset synchronizers, so that scan controls the resets directly.

Test
----

All flops are scan flops, swapped in after the floorplan. They form eight chains whose lengths differ by at most one flop (about 580 flops each for the 4,634 flops of the RTL), stitched by location after the first global placement. The scan ports are declared in the RTL, with scan_out tied low until the chains are stitched. scan_en is driven by a separate buffer tree. No chain ends on the first stage of a synchronizer, because a chain's last flop drives scan_out and a synchronizer's first stage may drive nothing but its second stage. Each chain begins and ends on a flop of core_clk's domain, traced from its clock pin with test_mode at 0, because the scan ports are timed against core_clk: a chain that began on a register-port flop would make its scan_in a crossing into reg_clk, whose bound ignores clock latency, and a Liberty view folds the block's own reg_clk insertion into that arc, so that the chip would read it late by that insertion (about 0.5 ns at the slow corner). Shift runs at 25 MHz on core_clk, and capture is timed at the same 40 ns period.

Memory BIST is started from the register port and runs at 137 MHz on one display's three macros at a time. Testing all twelve macros at once would draw about 93 mW of SRAM power by estimate, about three times full load, which the grid is not sized for. BIST starts only while the datapath is disabled and idle, and the interface specification, section Enable and memory BIST, gives the rules and the run length.

Scan shift through each chain and a complete BIST run must pass in simulation on the final netlist.

Spare cells
-----------

Spare cells stand in clusters across the core, so that a metal-only change can add or alter logic near any register. Every cluster of a layout holds the same cells, named spare_<k>_<kind>, where k numbers the clusters from 0, north to south. The block and the compact derivative hold the set below; the wide-ring derivative's set differs in its flops and two-input gates (section Wide-ring derivative, Spares of the derivative):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Area
   * - inv_0, inv_1
     - sg13g2_inv_1
     - 2 x 5.44 um2
   * - nand2
     - sg13g2_nand2_1
     - 7.26 um2
   * - nor2
     - sg13g2_nor2_1
     - 7.26 um2
   * - and_or
     - sg13g2_a21o_1
     - 12.70 um2
   * - or_and
     - sg13g2_o21ai_1
     - 9.07 um2
   * - mux2
     - sg13g2_mux2_1
     - 18.14 um2
   * - xor2
     - sg13g2_xor2_1
     - 14.52 um2
   * - buf_0, buf_1
     - sg13g2_buf_2
     - 2 x 9.07 um2
   * - delay
     - sg13g2_dlygate4sd3_1
     - 16.33 um2
   * - diode
     - sg13g2_antennanp
     - 5.44 um2
   * - tiehi, tielo
     - sg13g2_tiehi, sg13g2_tielo
     - 2 x 7.26 um2
   * - flop_0, flop_1
     - sg13g2_sdfrbpq_1
     - 2 x 63.50 um2
   * - tie_0 to tie_3 (tie-offs)
     - sg13g2_tielo
     - 4 x 7.26 um2
   * - Cluster
     - 20 cells
     - 290.30 um2, 76.80 um of row

The cluster's 31 spare inputs, those of its gates, the diode's pin and the CLK, D, SCD, SCE and RESET_B pins of its flops, are tied low on four tie-off nets, spare_<k>_low_0 to spare_<k>_low_3. Each net is driven by its own tie-off, spare_<k>_tie_0 to spare_<k>_tie_3, and holds at most eight inputs. The inputs fill the nets in the order of the table, so the first three hold eight and the last seven. Every output is left open, so the spare flops are held in reset with their clock low. The gates, the diode, the tie cells, the tie-offs and the tie-off nets are dont_touch. The flops are not, because the tree builder stops on a dont_touch flop. Tied off, they have no timing path for repair to change. The placement, clock tree, routing and ECO stages stop if a spare cell, its connections or its dont_touch differ from what the spare step made.

Up to release 1.5 one tie-off drove all the inputs of its cluster on one net, 31 in the block and the compact derivative and 30 in the wide-ring derivative. That is over the kit's default_max_fanout of 8, which the sign-off does not count on constant nets but a chip's own checks may. The split adds three tie cells to each cluster, 72 in the block, 66 in the compact derivative and 87 in the wide-ring derivative (522, 479 and 631 um2).

Every flop of the design must lie within 200 um of the centre of a complete cluster. A cluster's centre is the mean of its cells' centres, and the distance is the straight-line distance from that centre to the centre of the flop. A cluster is complete when it holds every kind with its cell, each of its four tie-off nets driven by its own tie-off alone, every spare input on one of those nets, and every other output open. Each cell of a cluster must lie within 40 um of the cluster's centre.

The clusters are placed after global placement and the stitching of the chains, so they join no chain, in the standard-cell rows at least 20 um clear of the macro halos, which keeps the rows along the pin edges free for the capture registers. The sites are the fewest that reach every flop within 187 um, found as an exact set cover on the flop places of a trial legalization. The later stages moved flops and cluster centres apart by up to 8 um. Each cluster fills two rows about its site and is legalized with the other cells.

The spare flops are scan flops of the design's own type but belong to no chain. With the clock tied low they could not shift, and a metal-only change that puts one to use must not have to cut and rejoin a chain. The scan shift and floorplan checks therefore leave them out by name (spare_*_flop_*), and the chains hold the 4,634 functional flops.

Each bit i of the metal revision in the identification register has a tie cell of either value, u_regs.u_metal_revision.g_bit[i].u_tie_high and u_tie_low, of which one drives the bit and the other's output is open. Both are dont_touch, with their nets, so that repair neither removes the unloaded one nor merges them with other ties. The two stand side by side in one row, at most 1.44 um (three sites) apart, so that a metal-only change moves one connection. They are placed on legal sites after global placement and held there (FIRM), since the legalizer had parted some pairs by eight sites.

The spares aim at 1% of the standard-cell area and count in the utilization, which must stay between 52.5% and 53.5% (section Outline). The 200 um rule sets their number. In the layout of commit 3481e5c it takes 24 clusters of 6,445 um2, 1.10% of the 584,937 um2 of standard cells, and the utilization is 53.33%. The farthest flop lies 192.6 um from a cluster centre. Release 1.1 had left 2,900 um2 below the upper bound. The rest came from area recovery in the layout stages, which took 15,100 um2 off a layout with the same spares and the earlier flow settings (Spare cells and area recovery, section Area recovery).

The layouts built from commit d04e43a, with four tie-offs in each cluster, hold the spares below (run record Release 1.6). The compact and wide-ring derivatives aim at about 1.1% (sections Derivative spares and clock, Spares of the derivative).

.. list-table::
   :header-rows: 1

   * - Layout
     - Clusters
     - Spare area
     - Share of the standard cells
     - Farthest flop from a cluster centre
     - Utilization
   * - mutarex_ssp
     - 24
     - 6,967 um2
     - 1.20% of 581,795 um2
     - 192.8 um
     - 53.23%
   * - mutarex_ssp_compact
     - 22
     - 6,387 um2
     - 1.08% of 592,213 um2
     - 193.6 um
     - 65.43%
   * - mutarex_ssp_wide
     - 29
     - 6,998 um2
     - 1.20% of 581,194 um2
     - 190.4 um
     - 52.78%

Metal-only ECO
--------------

A metal-only ECO changes the function of the released layout by wiring alone. Every cell of the base layout keeps its master and place, fill included, and only the nets whose pins change are routed again. New logic is built from the spare clusters, and a metal revision bit is set by moving its net to the other tie cell of its pair (section Identification). The old logic of a changed register stays in place, unloaded.

The change is a patch to the committed tree that carries the release, with the RTL, the reference model and the bench changed together and METAL_REVISION raised. ``make metal-eco CHANGE=FILE.patch`` applies it to a copy of the tree in build/NAME/tree, NAME being the patch's file name, and synthesizes that copy with the project's synthesis script and settings. This netlist is the reference of the ECO's equivalence check. The stage then works on the base's final netlist and database:

1. Both netlists are simulated on the same 16,384 random samples of their cut points (register, clock gate and macro outputs, and input ports), drawn by name. A register input, macro input or output port whose samples differ between the two is a changed sink, and a register that the base lacks is a new register.
2. A tied pin in the fan-in of a changed sink is moved to a tie of the other level where that move alone explains the change. A revision tie that the new netlist loads and the base does not is taken first.
3. A remaining sink of an existing register is written as a function of its old value and of at most three signals that the base already carries, the new registers first. Where no such function fits every sample, its fan-in in the new netlist is copied down to the signals that the base carries, or their complements.
4. The patch logic is synthesized onto the spare gate kinds and each cell goes to the nearest free spare of its kind. A spare is free while all its inputs are on its cluster's tie-off nets. Each patch input takes, among the base nets that carry its signal, the one nearest its readers whose fanout stays within 8, passing over port and clock nets.
5. A new register takes the nearest free spare flop. Its clock is a leaf of its RTL module's gated branch with fewer than 8 loads, nearest the flop, and its reset is a net of its register's reset tree. Its SCE and SCD stay on their tie-off nets, so it joins no scan chain and loads its D in shift mode.
6. The edits are made inside an incremental global route, the wires of every touched net are removed, and the detailed router routes those nets again without curing antennas itself. An antenna violation is repaired only by joining the nearest free spare diode to the net, and a hold violation on a touched path only by putting the nearest free spare delay cell in front of its endpoint.

The stage stops if a base cell was added, removed, moved or changed, if the route has a violation or an antenna violation, if setup or hold slack is negative, if a touched net drives more than 8 loads, or if a new clock sink's late insertion at the slow corner is over 3.0 ns or the skew of core_clk with it is over 0.6 ns. The samples prove nothing, so the ECO is signed off with a configuration of its own, run from the patched tree, whose equivalence check proves the final netlist against the change's netlist and whose frozen check compares the base layers, pins, outline and clock tree with the base's final DEF. The used spare flops are excepted from the clock tree, with the reason.

The stage refuses a change that removes a register, needs a constant at a sink, or needs more spares of a kind than the clusters hold. Logic that does not reduce to the spare kinds within these limits needs a new layout.

Drills
~~~~~~

The stage is exercised by drills, changes held as patches in tests/cases that are never shipped. Each drill is laid out with ``make metal-eco`` on a base layout and signs off with configurations of its own at each grade of that layout, with the base layers, pins, outline and clock tree frozen. Its record gives the spares used, the nets routed again, and the hold or antenna figures before and after any repair. The first drill raises METAL_REVISION to 1 and adds a sticky flag at STATE bit 9, and runs on all three layouts. It takes one spare flop and five spare gates and needs neither repair of step 6.

Two more drills run on the block at both grades, one for each repair.

The hold drill adds a register on a spare flop late in the clock tree and feeds it with a short wire from a flop early in it. The stage repairs hold only below zero and adds no margin of its own, so a new path between two flops of one leaf would keep its clock-to-output and wire delay as positive slack and place no delay cell. With the launching flop's clock early and the capturing flop's late, the rerouted path has a real hold violation at the fast corner, which the stage must repair with spare delay cells until hold meets. The drill fails if the stage's report lists no delay cell, and its sign-off must meet hold like that of any layout.

The antenna drill joins a register about a millimetre away to a spare gate input, as a real metal fix may when the free spares stand far from the signal. A net of that length can break the antenna rule at the gate input unless the router's layer changes break it up. The stage must join a spare diode to each net on which its antenna check finds a violation, and it stops if a violation remains. If the router's own layer changes leave no violation, the drill passes without the repair, its record gives the net's length and layers, and the spare-diode repair stays listed as untried.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, so the registers on port paths are clocked close to the mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside budget
     - Left inside the block
   * - in_valid, in_data, in_sof, in_eol, outD_credit
     - core_clk
     - Input delay 2.9 ns
     - 4.2 ns to the first register, less its setup
   * - in_ready, outD_valid, outD_data, outD_last
     - core_clk
     - Output delay 3.3 ns
     - 3.8 ns from the clock at the output register to the pin
   * - reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - reg_clk
     - 20 ns each way
     - 19.8 ns
   * - All ports in shift mode
     - core_clk at 40 ns
     - 20 ns each way
     - 19.8 ns

Each figure left inside is the period less the outside budget and the 0.22 ns setup uncertainty. Minimum input and output delays are 0 ns. in_data and outD_credit therefore go to registers at the pins through at most a load multiplexer. in_valid takes the rate loop path above, and in_sof and in_eol enter the parser's decisions for the stall flop and its clock gate enable within the same 4.2 ns. Each stream output comes straight from a register at its pins (the stall flop for in_ready, the output register for outD_*).

Speed grades
------------

The layout is closed at 6.667 ns and signed off at both grades, each with its own sign-off configuration (signoff/mutarex_ssp.toml at 7.299 ns, signoff/mutarex_ssp_150.toml at 6.667 ns). The constraints take core_clk's period in the func and mbist modes from the variable CORE_PERIOD_NS, and the crossing bounds follow it. Scan shift stays at 40 ns and reg_clk at 40 ns. The port budgets, the uncertainty (0.22 ns setup, 50 ps hold) and the 5% OCV are the same at both grades, because the receiver and the link layer are the same parts at either rate. The function, the ports and the two fixed latencies do not change with the grade.

The budgets at 6.667 ns follow. Each figure left is the period less the fixed delays and the 0.22 ns setup uncertainty, and the measured slack is that of the release 1.3 layout on the flow's extraction (run record 150 MHz grade: path classes).

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at 6.667 ns
     - At 7.299 ns
     - Slack measured at 6.667 ns
   * - SRAM A_DOUT to capture register
     - 0.85 ns after 5.6 ns of clock to A_DOUT (late derate included), about 0.75 ns after the derate on unshared clock branches, plus the macro clock lead of about 0.37 ns, for wire, skew and a 0.3 ns scan flop setup
     - 1.4 ns plus the lead
     - +0.792 ns
   * - in_valid to a flop (stall flop, room registers)
     - 6.667 - 2.9 - 0.22 = 3.55 ns, less the flop's setup
     - 4.18 ns
     - +0.237 ns
   * - in_valid to a clock gate enable
     - About 3.1 ns, because the gate's clock pin arrives about 0.4 ns ahead of the mean flop arrival, less the gate's setup of 0.2 to 0.43 ns
     - About 3.8 ns
     - +0.305 ns
   * - Other clock gate enables, the synchronized core reset among them
     - One cycle less the gate's earlier clock (about 0.4 ns, and about 0.75 ns at the gates of the macros and BIST collars) and the gate's setup
     - 0.63 ns more
     - +0.297 ns
   * - Drain counts to the room counters and the stall flop
     - One cycle, with about 3.4 ns for the 2 mm wire and about 3 ns for the add, compare, OR and multiplexer
     - About 4 ns for the wire
     - +0.350 ns
   * - Capture register to transfer register
     - 6.45 ns less setup, for up to 2.1 mm (about 2.2 ns by estimate)
     - 7.08 ns
     - +1.410 ns
   * - Register port crossings, reset to its synchronizer
     - Bounded by set_max_delay to one core period, 6.667 ns
     - 7.299 ns
     - +1.670 ns

The ports leave less inside the block at 150 MHz, because their outside budgets are absolute figures:

.. list-table::
   :header-rows: 1

   * - Ports
     - Left inside at 6.667 ns
     - Left inside at 7.299 ns
   * - in_valid, in_data, in_sof, in_eol, outD_credit
     - 3.55 ns to the first register, less its setup
     - 4.18 ns
   * - in_ready, outD_valid, outD_data, outD_last
     - 3.15 ns from the clock at the output register to the pin
     - 3.78 ns
   * - Register port, and all ports in shift mode
     - 19.8 ns
     - 19.8 ns

At 150 MHz the input carries 9.6 Gbit/s and each output port up to 4.8 Gbit/s. Memory BIST runs at the core_clk rate of the grade, so a run lasts about 68 us at 150 MHz. Power scales with the clock rate at a given load, and the ratios of the power budget hold at both grades.

A faster grade keeps every margin of the slower one. Hold keeps 0.1 ns at the fast corner, insertion stays at most 3.0 ns and skew within 0.6 ns at every flop and macro pin, and the spare clusters and their 200 um reach stay as they are. The release 1.2 RTL met 6.667 ns once the flow repaired at that period, so release 1.3 adds no register and no pipeline stage.

Compact derivative
------------------

mutarex_ssp_compact is a second layout of the block for a chip with a smaller slot. It has the same RTL, macros, ports, pin edges and targets, and the same flow builds it from settings of its own. Its outline is 3:2 at 65% utilization over the core, and its sign-off configurations at both grades take the block's limits with a die area of at most 2,700,000 um2. The block itself is unchanged at 53%. The derivative keeps the block's stack of macros but not its macro order. Where this section gives no rule, the derivative follows the sections above.

Derivative outline
~~~~~~~~~~~~~~~~~~

The core is sized for the release 1.3 content at 65%, and the die adds the margins of the block, 24 sites at the west and east and 2 rows at the north and south.

.. list-table::
   :header-rows: 1

   * - Item
     - Area or size
   * - Macros, 12 x 784.48 um x 118.78 um
     - 1,118,166 um2
   * - Standard cells of release 1.3, spares included
     - 581,428 um2
   * - Core for 65% utilization
     - 2,614,761 um2, or 1,980.44 um x 1,320.29 um at 3:2
   * - Core, 349 rows of 3.78 um by 4,128 sites of 0.48 um
     - 1,981.44 um x 1,319.22 um (2,613,955 um2)
   * - Die, with 11.52 um at the west and east and 7.56 um at the north and south
     - 2,004.48 um x 1,334.34 um (2,674,658 um2)

The 349.3 rows of the ideal core are rounded down to 349, and 4,128 sites then put the release 1.3 content at 65.02% with an aspect of 1.502. The die is 18% smaller than that of the block and 25,342 um2 (0.9%) below the limit. The final layout must stay between 64.5% and 65.5%, spares included, which allows standard cells of 567,835 um2 to 593,974 um2. Release 1.3 lies 13,593 um2 above the lower bound and 12,546 um2 below the upper one, about 2.3% and 2.2%.

Derivative macro stack
~~~~~~~~~~~~~~~~~~~~~~

The stack keeps the rules of the block: 10 um margins at the north and south, 30 um between macro backs, an 80 um centre channel and a 10 um halo. The three logic channels share the height that the margins, the six macro rows and the two back gaps leave, (1,319.22 - 20 - 6 x 118.78 - 60) / 3 = 175.51 um. The two strips share the width that the columns and the centre channel leave, (1,981.44 - 2 x 784.48 - 80) / 2 = 166.24 um. The west column stands on the 7.2 um grid of global routing, at 180.00 um, which makes the west strip 2.24 um wider than this and the east strip 2.24 um narrower.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - Derivative
   * - Logic channel, macro to macro
     - 222.13 um
     - 175.51 um
   * - Logic channel between the halos
     - 202.13 um
     - 155.51 um
   * - Cell rows in channels 0, 1 and 2
     - 53, 52, 53
     - 40, 41, 40
   * - West and east strip, core edge to macro
     - 269.28 um, 270.56 um
     - 168.48 um, 164.00 um
   * - Parser lane
     - 40 um
     - 20 um

The channels lose 21% of their height and the strips 38% of their width. Each capture row is four cell rows deep in both layouts. The derivative asks for at least 16 um against 12 um in the block, because on its row grid a 12 um box lost one of its rows to the halo.

Each display keeps its three banks in one column, displays 0 and 2 in the west column and displays 1 and 3 in the east column. As in the block, the upper macro of each facing pair is placed in R0 with its pins down and the lower one in MX with its pins up. Rows 0 and 1 face logic channel 0, rows 2 and 3 channel 1 and rows 4 and 5 channel 2, and a display's banks are numbered north to south.

.. list-table::
   :header-rows: 1

   * - Row, north to south
     - West column (display, bank)
     - East column (display, bank)
   * - 0
     - 0, 0
     - 1, 0
   * - 1
     - 0, 1
     - 1, 1
   * - 2
     - 0, 2
     - 1, 2
   * - 3
     - 2, 0
     - 3, 0
   * - 4
     - 2, 1
     - 3, 1
   * - 5
     - 2, 2
     - 3, 2

Channel 0 is thus faced by two banks of display 0 in the west column and two of display 1 in the east column, and channel 2 by two banks each of displays 2 and 3. Channel 1 is faced by one bank of each display, and these four are called the lone banks below. The block's order was not kept. With it, the write bus of every display crossed the centre channel to reach a bank in the other column, 73 wires for each such bank. The trial global routes of the first two floorplans of the derivative overflowed on 985 and 730 gcell edges, almost all of them in channel 1 and where it meets the centre channel. With the banks of a display in one column no write bus crosses the centre channel. Only the parser's broadcast bus to two of the writers and the read buses cross it, and the trial of this order overflowed on 5 edges (run record Compact derivative).

Writer places
~~~~~~~~~~~~~

Each writer stands at the west end of the channel that holds two of its banks, between the capture rows. Writers 0 and 2 take channels 0 and 2 of the west column, where the block also places its writers. Writers 1 and 3 take channels 0 and 2 of the east column, next to the centre channel, where the parser's bus arrives from the west. Their bus from the parser is about 0.86 mm longer than that to writers 0 and 2, about 0.35 ns more at 6.667 ns by estimate. With all four writers in the west column the west half would fill 65% of its rows and the east half 36% (section Area budget by half).

A lone bank of the west column (bank 2 of display 0, bank 0 of display 2) is written across the west strip, as in the block. Its input cells stand in its capture row, and its 73 write wires turn north or south in the parser lane. A lone bank of the east column (bank 2 of display 1, bank 0 of display 3) would have its write bus turn in the centre channel, next to its writer. Its input cells are therefore placed in the east third of its display's other channel, at mid-height, and only its 75 macro inputs (64 data, 8 address, enable, write and read) leave that channel. They cross to channel 1 in the east strip. The block applies the same rule to its one lone bank in the east column. A trial placed writers 0 and 2 at the east end of their channels and wrote their lone banks through the centre channel. Its global route overflowed on 617 edges in the centre channel, and the west ends were kept.

The core reset synchronizer and its test-mode bypass stand in a region 30 um high in the middle of the centre channel, just below the BIST controller, at the hub of the clock spine. The synchronized reset reaches a clock gate enable in every unit. In the first trial the two stood at the north end of the west strip, and the reset path to the macro gate of display 1 had a slack of -1.548 ns at the trial clock tree, on a route of 2.2 mm for 1.25 mm of distance. From the middle of the centre channel no gate is more than about 1.2 mm away. The region is higher than its three cells need, to leave room for the first buffers of the reset tree, which join it once placed there.

Area budget by half
~~~~~~~~~~~~~~~~~~~

The derivative sizes its placement regions at a density of 0.65, against 0.6 in the block. The region lines of the global placement of this arrangement hold 493,715 um2 of the 501,322 um2 of the synthesized netlist with scan flops, and the rest are top-level cells that join a region later or cells in no region. Release 1.3 finished with 581,428 um2, spares included, which is 16.0% over its scan netlist and 17.8% over its region cells. The final area of each part below is therefore its region cells times 1.178, an estimate. The rows are counted in the floorplan: the west strip inside its halo, each column's three channels between the halos, the east strip, and the centre channel only where the logic channels cross it (121 rows of 80 um).

.. list-table::
   :header-rows: 1

   * - Part
     - Cells in regions
     - Final, by estimate
     - Rows
     - Filled
   * - West strip: parser, register block
     - 117,902 um2
     - 138,848 um2
     - 209,001 um2
     - 66.4%
   * - Channels of the west column: writers 0 and 2, capture rows of displays 0 and 2
     - 122,652 um2
     - 144,442 um2
     - 363,379 um2
     - 39.7%
   * - West half
     - 240,554 um2
     - 283,291 um2
     - 572,380 um2
     - 49.5%
   * - Centre channel: BIST controller, core reset
     - 3,384 um2
     - 3,985 um2
     - 36,590 um2
     - 10.9%
   * - Channels of the east column: writers 1 and 3, capture rows of displays 1 and 3, input cells of the lone banks
     - 122,700 um2
     - 144,499 um2
     - 363,379 um2
     - 39.8%
   * - East strip: packetizers
     - 127,077 um2
     - 149,653 um2
     - 202,815 um2
     - 73.8%
   * - East half
     - 249,777 um2
     - 294,152 um2
     - 566,194 um2
     - 52.0%

With all four writers in the west column, the west half would fill 65.1% of its rows (372,876 um2) and the east half 36.1% (204,566 um2). Writers 1 and 3 take 76,071 um2 of cells east and leave the halves at 49.5% and 52.0%, close to the 49.5% of all rows. The strips stay the fullest parts. The regions of the parser and the register block cover 87% of the rows of the west strip, and the four packetizer regions 96% of those of the east strip.

Routing tracks
~~~~~~~~~~~~~~

Metal2 and Metal4 run vertically at a pitch of 0.48 um, and Metal3 and Metal5 horizontally at 0.42 um. In the trial global route and at the routing stage, the router keeps 10% of Metal2 and Metal3, 5% of Metal4 and 10% of Metal5 free, where the block keeps 20% of Metal2 and Metal3 and 10% of Metal4 and Metal5. The global routes of this arrangement at the routing stage left one to three edges a track or two over the reserved capacity, with free tracks beside them, most in the west strip where display 0's bus turns south to its lone bank. Each smaller reserve moved the edge rather than removing it, until the reserve above gave none, and detailed routing then finished without a violation. The clock tree stage keeps 25% of Metal2 and 20% of Metal3, as in the block. The macros block Metal1 to Metal3 and much of Metal4. Wires therefore cross a column lengthwise in its logic channels or on Metal5 over the macros, and they turn north or south in the strips and the centre channel. Each TopMetal1 strap has a via stack down to each rail of its net, which takes about one track of each signal layer where it stands. The centre channel has no TopMetal1 straps. Over each macro the 12 Metal5 straps of the macro grid, 2 um wide, take about 72 of the 282 tracks.

The wire counts come from the RTL. The parser sends each writer 158 wires, and the 132 of write_data, pps_data and pps_index among them are shared by all four writers. A writer sends each bank 73 (64 data, 8 row and the write strobe). The byte mask is tied at the macro, and the BIST inputs come from the collar beside it. A packetizer sends 11 read request wires to its banks and receives 64 from each capture register, and a writer sends its packetizer 14. The BIST controller sends 14 wires to all collars and 2 to each display, and receives a fail flag from each bank. About 22 of these run north and south from the controller, and about 20 turn into each side of each logic channel. Between the halves run 88 drain, idle and pending wires from the packetizers to the parser, 128 configuration wires back, 36 credit wires to the register block and 16 between the register block and the BIST controller.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Tracks
     - Wires to pass
   * - Mouth of channel 0 or 2, Metal3 and Metal5 across 175.51 um
     - 417 a layer, 729 free
     - 311: the bus to writer 1 or 3 (158), two captures of display 0 or 2 (128), writer 0 or 2 status (14), a read request (11)
   * - Mouth of channel 1
     - 417 a layer, 729 free
     - 150: the captures of the two lone banks of the west column (128), two read requests (22)
   * - Logic channel under a TopMetal1 strap
     - About 397 a layer, about 694 free
     - At most about 360, near the east end of the east column's channels 0 and 2: the west captures (128), the captures of the display's two banks there (128), the 75 macro inputs of its lone bank, status and read request (25)
   * - Centre channel, Metal2 and Metal4 across 80 um
     - 166 a layer, 290 free
     - About 22 BIST wires each way from the controller, and the core reset tree
   * - West strip lane with the halo, Metal2 and Metal4 across 30 um
     - 62 a layer, about 105 free
     - 73 from writer 0 south to bank 2 of display 0, and 73 from writer 2 north to bank 0 of display 2
   * - East strip, Metal2 and Metal4 across 164.00 um
     - 341 a layer, about 589 free
     - About 290 on each side of channel 1: the 75 macro inputs of a lone bank of the east column, the 64 capture wires of a lone bank, the 128 of display 1's banks in channel 0 or of display 2's in channel 2, a writer's status and a read request (25)
   * - Metal5 over the six macro rows
     - 282 a row, about 190 free
     - The 268 wires between the halves

The mouths carry 311, 150 and 311 wires, and the centre channel carries little but the BIST wires along its length. The lane of the west strip has the smallest margin, with 73 write wires among about 105 free tracks before the parser's own wiring, and two of the three edges that the first route left over capacity lay beside it. These counts take the shortest route for each bus, by estimate, and leave out the wiring within each region and the buffers that repair adds.

Derivative pins and grid
~~~~~~~~~~~~~~~~~~~~~~~~

The pins follow the rules of section Floorplan, and no north pin stands over a macro. Positions are measured along the edge from the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - core_clk, core_rst_n
     - North
     - 999.36 um and 1,009.44 um, over the centre channel (964.48 um to 1,044.48 um)
   * - reg_* (77)
     - North
     - 26.40 um to 163.20 um at a pitch of 1.8 um, over the west strip
   * - test_mode, scan_en, scan_in, scan_out (18)
     - North
     - 1,838.40 um to 1,981.44 um at a pitch of 8.4 um (a 143 um span), over the east strip
   * - in_* (68)
     - West
     - 526.68 um to 808.08 um at a pitch of 4.2 um, centred on the die
   * - outD_* (35 each)
     - East
     - At a pitch of 4.2 um, from 1,001.70 um to 1,144.50 um, 839.16 um to 981.96 um, 352.38 um to 495.18 um and 189.84 um to 332.64 um for displays 0 to 3

Displays 0 and 1 have the same band, the mean of their macro pin edges at 991.81 um, and displays 2 and 3 share the band at 342.54 um. The output groups of each pair are therefore stacked in display order, 20 um apart (19.74 um on the track grid), and centred on the mean of the two bands. Along the east edge the order stays display 0 to 3, north to south. The packetizer regions of a pair would overlap, and they meet at the middle of the two group centres instead, on the row grid at 990.36 um and 343.98 um. Packetizer 1 thus lies mostly between channels 0 and 1, and packetizer 2 mostly between channels 1 and 2. The longest capture wire runs from the west end of bank 2 of display 0 to packetizer 0, about 1.9 mm, within the 2.1 mm of section Speed grades.

The grid follows the rules of the block, with signals on Metal1 to Metal5 and the grid on Metal5, TopMetal1 and TopMetal2. TopMetal1 straps of 2.2 um alternate between VSS and VDD every 37.8 um from 44.02 um, 24 west and 24 east of the centre channel. One of them, at 157.42 um, stands in the parser lane. TopMetal2 carries the edge strap pairs and 34 core straps from 41.47 um to 1,288.87 um. Each rail has five taps on TopMetal2, 20 um wide, centred at 341.76, 672.00, 1,002.24, 1,332.48 and 1,662.72 um on the north and south edges, VDD three on the north and two on the south and VSS the other way round.

Derivative spares and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare clusters follow section Spare cells. They aim at about 1.1% of the standard-cell area and count in the utilization, and each flop must lie within 200 um of the centre of a complete cluster. The rule of 20 um clear of the macro halos leaves 115.5 um of the 155.51 um between the halos of a channel for cluster sites. The number of clusters follows from the placement and is that of the final layout in the run record Compact derivative.

The clock structure is that of the block, with the spine down the centre channel and ribs along the three logic channels and the two strips. A display's banks face two channels here, so a gate moved to the centre of its loads can stand 300 um from its enable logic and from the scan enable leaf that placement gave it. After the move the scan enable tree is built again for the gates' new places, and a gate more than 100 um from the driver of its enable gets a buffer beside that driver. The spine reaches the rib of channel 2 after about 1.11 mm instead of 1.23 mm, and the strip ribs are 140 um shorter. The channel ribs keep their length, because the columns are as wide as in the block. The budgets of section Clock insertion stay as they are, and the shorter spine adds to the margin of the segment from the pin to the rib tap. The measured insertion and skew are given in the run record Compact derivative.

Wide-ring derivative
--------------------

mutarex_ssp_wide is a derivative of the block for displays with longer compressed lines. Frame check 6 refuses a display whose two lines do not fit its ring of 750 words, so no display line of the block can be longer than 3,000 bytes. A head unit that sends wider slices, or more bits per pixel at a lower line rate with the input still at one word per cycle, cannot use the block. The derivative doubles the line storage with an RM_IHPSG13_1P_512x64_c2_bm_bist macro (784.48 x 191.34 um) in each of the twelve banks. Its units, ports, pin edges, register map, NUM_SLICES (20) and targets are those of the block at 137 MHz, which is its only speed grade. Its sign-off configuration, mutarex_ssp_wide, takes the block's limits with a die area of at most 4,750,000 um2. The block and the compact derivative do not change and are built from the same commit. Where this section gives no rule, the derivative follows the sections above.

Ring and frame check 6
~~~~~~~~~~~~~~~~~~~~~~

Each bank has 512 rows. Rows 0 to 505 hold the ring and rows 506 to 511 the PPS:

.. list-table::
   :header-rows: 1

   * - Content
     - Bank
     - Row
   * - Ring word w (0 to 1,517)
     - w mod 3
     - w div 3 (0 to 505)
   * - PPS word j (0 to 15)
     - j mod 3
     - 506 + j div 3 (506 to 511)

The ring holds 3 x 506 = 1,518 words, or 12,144 bytes, for each display. The row wraps from 505 to 0, and A_ADDR and A_BIST_ADDR have nine bits.

Frame check 6 keeps 2 x ceil(n x chunk_size / 8) at or below 1,518 for a display with n slices, which holds exactly when n x chunk_size is at most 759 x 8 = 6,072 bytes. The argument of section Slice capacity does not depend on the ring size, so an accepted frame cannot overflow the ring at any credit rate. In the block and the derivative the bound on n x chunk_size is 12 x RING_ROWS bytes, because three banks of eight-byte words must hold two lines.

.. list-table::
   :header-rows: 1

   * - Slices on the display (n)
     - Largest chunk_size, block (bytes)
     - Largest chunk_size, derivative (bytes)
     - Ring words per line, derivative
   * - 1
     - 3,000
     - 6,072
     - 759
   * - 2
     - 1,500
     - 3,036
     - 759
   * - 3
     - 1,000
     - 2,024
     - 759
   * - 4
     - 750
     - 1,518
     - 759
   * - 5
     - 600
     - 1,214
     - 759

The derivative is built with NUM_SLICES at 20, so a display has at most five slices.

Counter widths
~~~~~~~~~~~~~~

The block carries chunk_size in 12 bits from the parser on, which holds its largest value of 3,000. In the derivative a display with one slice may take 6,072 bytes, which 12 bits would wrap. Four displays of one slice each at chunk_size 6,000 pass check 6 (1,500 of 1,518 words), but units of 12 bits would run at 6,000 - 4,096 = 1,904 bytes, cut the chunks in the wrong places and send bytes to the wrong displays under valid CRCs. chunk_size is therefore 13 bits wide in the derivative from the parser on: the active configuration (frame_chunk_size), the byte count of the current chunk (bytes_left), the check 6 table (chunk_limit), the rate model's load value and assertions, and the packetizer's chunk count (chunk_left). Check 6 compares the whole 16-bit PPS field with the table, so every accepted value fits in 13 bits. Line words (at most 759) and line bytes (at most 6,072) keep the block's 10 and 16 bits.

Each room counter is loaded with 2 x chunk_size, up to 12,144 bytes, so it has 14 bits where the block's has 13. A cycle changes the room by -8 to +8 bytes whatever the counter's width, so the late drain counts still pass the same five-bit add on the low four bits. Its carry or borrow selects the upper field, bits 13:4, stepped by one from the register. Only this registered step widens by a bit, and it stays off the drain path. The flags keep their shortcut. A word writes at most eight bytes to a slice, so a room of 16 bytes or more cannot fall below eight in one cycle, and the compare with the drain counts matters only while bits 13:4 are all zero.

ring_words counts modulo 2,048 (11 bits), where the block counts modulo 1,024. The packetizer finds unread words by comparing its read count with ring_words, so the modulus must exceed the most words that can be unread, which is the whole ring. The read count and the PPS mark have 11 bits as well.

Full load of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's full load is all 20 slices, five on each display, at the largest chunk_size of 1,214 bytes and one input word per cycle. The one-display and idle workloads use the same sizes, and bench_input_words_per_cycle is measured on the full-load run.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Block
     - Derivative
   * - Input line
     - 20 x 600 = 12,000 bytes, 1,500 words
     - 20 x 1,214 = 24,280 bytes, 3,035 words
   * - One display's line
     - 3,000 bytes, 375 ring words
     - 6,070 bytes, 759 ring words with 2 bytes of padding
   * - Two lines of one display
     - 750 words, the whole ring
     - 1,518 words, the whole ring
   * - Capacity of one slice
     - 1,200 bytes
     - 2,428 bytes
   * - Output port use
     - 752 words in 1,500 cycles, about 50%
     - 1,520 words in 3,035 cycles, about 50%

Two-cycle read
~~~~~~~~~~~~~~

The kit's slow Liberty gives the 512x64 macro a clock to A_DOUT of 6.42 to 6.73 ns, against 5.15 to 5.46 ns for the 256x64 macro, and the same input setup and hold times. With the 5% late derate that is about 6.9 ns at the loads and clock slews of this design.

.. list-table::
   :header-rows: 1

   * - Slow corner, 7.299 ns
     - Block, one cycle
     - 512x64, one cycle
     - 512x64, two cycles
   * - Clock to A_DOUT with the late derate
     - 5.6 ns
     - About 6.9 ns
     - About 6.9 ns
   * - Time to the capture edge, less the 0.22 ns setup uncertainty
     - 7.08 ns
     - 7.08 ns
     - 14.38 ns
   * - Left for the wire, the capture flop's setup (about 0.3 ns) and the derate on unshared clock branches (about 0.1 ns)
     - About 1.5 ns
     - About 0.2 ns
     - About 7.5 ns

A one-cycle read would miss. Even the whole 0.6 ns skew limit spent as macro clock lead would leave almost nothing, and no skew for the rest of the tree. The read therefore takes two cycles, and the transfer register is removed so that the latency stays at five cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Block
     - Derivative
   * - k
     - The request register holds bank and row
     - The request register holds bank and row
   * - k+1
     - The macro has sampled the request, and A_DOUT settles
     - The macro has sampled the request, and A_DOUT starts to settle
   * - k+2
     - Capture register beside the macro
     - A_DOUT settles
   * - k+3
     - Transfer register in the east strip, with the bank select
     - Capture register beside the macro
   * - k+4
     - Output register drives the low 32 bits on outD_data
     - Output register drives the low 32 bits, taken from the capture register through the bank and half selects
   * - k+5
     - Output register drives the high 32 bits
     - Output register drives the high 32 bits

The capture register still loads from A_DOUT with no logic between, through its bank's own clock gate, whose read flag now waits one more edge. It then holds until the next read of its bank. That read comes at least two cycles later, so its capture edge is no earlier than the edge at which the output register takes the high word. The bank select is registered one-hot in the packetizer, so that each capture bus meets one AND-OR level. Header and CRC words keep the delay of the block, and packets leave with the block's word order and timing.

Read multicycle path
~~~~~~~~~~~~~~~~~~~~

The path from each macro's A_CLK through A_DOUT to its capture register is timed over two cycles for setup, with hold at the launch edge, in the func and mbist modes. The exception ends at the capture registers u_buffer_*.capture_*[*] alone, 768 endpoints (four displays, three banks, 64 bits), and no other path from a macro is relaxed. It stands in a constraint file of its own (constraints/wide_read.sdc), which only the derivative's design file, flow setup, sign-off configuration and hand-off constraints read. The block and the compact derivative share the other constraint files, where a pattern on u_buffer_*.u_bank_*.u_macro would also match their 256x64 macros and relax their one-cycle read. The view check counts the endpoints of the exception, 768 in the derivative and none in the constraints of the other two layouts at either grade. The shift mode, at 40 ns, needs no exception.

The exception is safe only while A_DOUT holds from the macro's sampling edge until the capture edge two cycles later. In the kit's behavioural model of the macro core, the output register loads only on a read or on a write with A_REN high (a write-through). A write with A_REN low, or a cycle without access, leaves A_DOUT as it was. The macro's datasheet does not state this, so the Mutarex-SSP integration notes list it as an assumption of the design. The derivative keeps two rules, on the functional and on the BIST port:

* No macro is read on two consecutive edges.
* No macro writes through, so A_REN and A_WEN are never both high while the port is enabled.

Functional reads keep the first rule by construction. Each read brings two output words and the port takes one a cycle, so a display reads at most every other cycle, and consecutive reads of a display go to different banks. The BIST controller keeps it with an idle cycle after each read of the last March element (section BIST timing of the derivative). A bank's port is busy only at its sampling edge, so the writer may write the bank between a read and its capture, and busy_banks, the bank choice and the write priority stay as in the block. A word written at one edge can still be read at the next (section Chunk writer).

Hold is checked at the launch edge, where the next access of the bank may change A_DOUT. The kit's fast Liberty gives a clock to A_DOUT of at least 2.32 ns, far more than the capture flop's hold time, the hold uncertainty and the macros' clock lead together.

Three assertions hold the rules in every testbench run on the RTL and on the final netlist. No macro is read on two consecutive edges, A_REN and A_WEN are never both high with the port enabled, and each capture register loads exactly at the second edge after its bank's read.

Capture to output path
~~~~~~~~~~~~~~~~~~~~~~

Without the transfer register, the word crosses the die in one cycle from the capture register to the packetizer's output register, through the bank select and the half select. The farthest such path, from a west-column macro to the east strip, is about 2.4 mm long by estimate from the planned outline, against 2.1 mm to the block's transfer register.

The path ends at the output register alone. The CRC takes each payload word from the output register (outD_data) one cycle after it loads there, not from the half select, so the CRC update stays inside the east strip. In the block, high_pending to the CRC remainder is already the packetizer's worst path (+0.610 ns at 7.299 ns, run record Final layout and whole sign-off), and the wire across the die would add about 2.5 to 2.8 ns to it. The CRC word that follows the last payload word is the complement of the remainder updated with the word that the output register then holds, so it equals the block's.

The budget of the path starts from the block's capture to transfer figure:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack
   * - Capture register to transfer register, release 1.3 layout at 6.667 ns (run record 150 MHz grade: path classes)
     - +1.410 ns
   * - The longer cycle at 7.299 ns
     - +0.632 ns
   * - About 0.3 mm more wire, at the block's 2.2 ns for 2.1 mm
     - About -0.3 ns
   * - Two more multiplexer levels, the half select and the output word select, at about 0.25 ns each for a two-input multiplexer of the kit at the slow corner
     - About -0.5 ns
   * - Capture register to output register at 7.299 ns, by estimate
     - About +1.2 ns

The path classes of the trial clock tree and of the final layout give the capture to output class apart from the class within a packetizer.

BIST timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

u_mbist runs the block's March C- over rows 0 to 511, ten operations per row. Elements up(r0, w1) to down(r1, w0) follow each read with a write, so their reads of a macro are two edges apart. The last element, up(r0), reads every cycle in the block, so the derivative's controller leaves an idle cycle after each of its 512 reads. A display then takes 10 x 512 + 512 = 5,632 cycles, and a run with the idle cycles around each change of display takes about 22,600 core_clk cycles. The collars compare the capture register four cycles after the controller issues a read, where the block's compare after three, because the capture register loads one cycle later. A display's fail flags are sampled six cycles after its last read, against five in the block.

Identification of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's ID reads 0x5357_1600 in its base layers (BLOCK_CODE 0x5357, RELEASE 0x16, METAL_REVISION 0), so software can tell it from the block and knows its larger limit of check 6. RELEASE follows the base layers as in section Identification. ssp_release_pkg holds both pairs of values, and each top passes its own to u_regs as parameters. METAL_REVISION and its tie cells are as in section Identification.

Selection in the RTL
~~~~~~~~~~~~~~~~~~~~

One RTL serves the three layouts. The shared units take the sizes that differ as parameters whose defaults are the block's values, and each top sets them as local parameters:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Block
     - Derivative
     - Sets
   * - RING_ROWS
     - 250
     - 506
     - Ring rows, the row wrap and the first PPS row. The parser takes 3 x RING_ROWS as its ring size for check 6
   * - ROW_BITS
     - 8
     - 9
     - A_ADDR, A_BIST_ADDR, the row pointers and the BIST row counter
   * - RING_COUNT_BITS
     - 10
     - 11
     - ring_words, the packetizer's read count and PPS mark
   * - CHUNK_BITS
     - 12
     - 13
     - chunk_size from the parser on, and one bit more for the room counters
   * - READ_CYCLES
     - 1
     - 2
     - The capture edge, the transfer register, the CRC's source, the BIST idle cycle and the collars' compare delay
   * - BLOCK_CODE, RELEASE
     - 0x5350, 0x16
     - 0x5357, 0x16
     - The ID register

The top module mutarex_ssp_wide has the ports of mutarex_ssp with the same names, widths and directions, and NUM_SLICES is 20 by default in both. The two tops include the same port list and body from rtl/, so every instance of the derivative has the block's name (u_parser, u_buffer_D.u_writer, u_buffer_D.u_bank_B.u_macro, u_buffer_D.capture_B, u_packetizer_D, u_regs, u_mbist and so on), and the layout scripts, checks and constraint patterns find it as in the block.

The SRAM wrapper ssp_sram of the derivative is rtl/ssp_sram_wide.sv, which places the 512x64 macro at u_macro. A parameter could select the macro only inside a generate scope, which would rename the block's macro instances, while the block's synthesized netlist must stay byte for byte that of release 1.4. The wrapper is therefore chosen by the file list. The derivative's design file lists the block's files with rtl/ssp_sram_wide.sv in place of rtl/ssp_sram.sv and rtl/mutarex_ssp_wide.sv in place of rtl/mutarex_ssp.sv, with rtl/ on the include path.

Floorplan, clock and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is one flat layout with the block's stack of macro columns, logic channels and strips, grown to the 512x64 macro. Its floorplan was planned before the first floorplan was drawn (run record Wide-ring derivative, section Plan) and then judged at trial clock trees. The values below are those of the final layout, which was built from the third floorplan tried. Where the final layout differs from the plan, the reason is given here, and the floorplans tried and the routing attempts are in the same record, sections Floorplans tried and Routing the third floorplan.

Outline of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^

The core is sized for the twelve macros and about 590,000 um2 of standard cells at 53% utilization over the core, the block's figure. The die adds the block's margins, 24 sites at the west and east and 2 rows at the north and south.

.. list-table::
   :header-rows: 1

   * - Item
     - Area or size
   * - Macros, 12 x 784.48 um x 191.34 um
     - 1,801,229 um2
   * - Standard cells by estimate, release 1.3 less the four transfer registers, plus the wider counters and the repair on longer wires
     - About 590,000 um2
   * - Core for 53% utilization
     - 4,511,753 um2, or 2,601.47 um x 1,734.31 um at 3:2
   * - Core, 459 rows of 3.78 um by 5,420 sites of 0.48 um
     - 2,601.60 um x 1,735.02 um (4,513,828 um2)
   * - Die, with 11.52 um at the west and east and 7.56 um at the north and south
     - 2,624.64 um x 1,750.14 um (4,593,487 um2)

The 458.8 rows of the ideal core are rounded up to 459, and 5,420 sites then give an aspect of 1.4995 and put 590,000 um2 of cells at 52.98%. The die is 156,513 um2 (3.3%) below the limit of 4,750,000 um2. The final layout must stay between 52.5% and 53.5% utilization, spares included, which allows standard cells of 568,531 um2 to 613,669 um2.

The area of each part is estimated from the cells in regions, which are those of the synthesized netlist with scan flops as the first global placement grouped them. Release 1.3 finished with 17.8% more than its region cells, so the final area of each part is its region cells times 1.178. The rows are counted in the floorplan: each strip inside its halo, each column's channels and back gaps, and the centre channel between the halos where the logic channels cross it.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells in regions
     - Final, by estimate
     - Rows
     - Filled
   * - West strip: parser with rate model and re-encoder, register block, writers 0 and 2
     - 199,845 um2
     - 235,417 um2
     - 812,025 um2
     - 29.0%
   * - Channels of the west column: capture rows of displays 0 and 2
     - 49,027 um2
     - 57,754 um2
     - 355,789 um2
     - 16.2%
   * - Centre channel: BIST controller, core reset
     - 3,527 um2
     - 4,155 um2
     - 26,536 um2
     - 15.7%
   * - Channels of the east column: capture rows of displays 1 and 3, with the input cells of their lone banks
     - 49,011 um2
     - 57,735 um2
     - 355,789 um2
     - 16.2%
   * - East strip: packetizers
     - 112,637 um2
     - 132,686 um2
     - 805,504 um2
     - 16.5%
   * - Writers 1 and 3, in the east strip
     - 78,181 um2
     - 92,097 um2
     - The east strip's rows, which the writers and packetizers together fill to 27.9%
     -
   * - Total
     - 492,228 um2
     - 579,845 um2
     - 2,355,643 um2
     - 24.6%

Every region is sized at a density of 0.6, as in the block. The capture rows are at least 16 um deep, four cell rows, as in the compact derivative. The estimate of 579,845 um2 lies 11,314 um2 above the bottom of the window and 33,824 um2 below its top.

Macro stack and routing tracks of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The stack keeps the rules of the block: 10 um margins at the north and south, 30 um between macro backs, an 80 um centre channel and a 10 um halo. The three logic channels share the height that the margins, the six macro rows and the two back gaps leave, (1,735.02 - 20 - 6 x 191.34 - 60) / 3 = 168.99 um. The two strips share the width that the columns and the centre channel leave, (2,601.60 - 2 x 784.48 - 80) / 2 = 476.32 um. The west column stands on the 7.2 um grid of global routing at 489.60 um, which makes the west strip 1.76 um wider and the east strip 1.76 um narrower.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block
     - Compact derivative
     - Wide derivative
   * - Macro column, six macros and two back gaps
     - 772.68 um
     - 772.68 um
     - 1,208.04 um
   * - Logic channel, macro to macro
     - 222.13 um
     - 175.51 um
     - 168.99 um
   * - Cell rows in each channel, between the halos
     - 53, 52, 53
     - 40, 41, 40
     - 39
   * - West and east strip, core edge to macro
     - 269.28 um, 270.56 um
     - 168.48 um, 164.00 um
     - 478.08 um, 474.56 um

The channels are 4% narrower than the compact derivative's, and the strips are 77% wider than the block's. The logic therefore moves from the channels to the strips.

Each display keeps its three banks in one column, as in the compact derivative, displays 0 and 2 in the west column and displays 1 and 3 in the east column, each display's banks numbered north to south. With the block's order every display's write bus crossed the centre channel, and the compact derivative's trial global routes of that order overflowed on 985 and 730 gcell edges in its 175.51 um channels (run record Compact derivative). With this order no write bus crosses the centre channel.

.. list-table::
   :header-rows: 1

   * - Row, north to south
     - Orientation
     - West column (display, bank)
     - East column (display, bank)
   * - 0
     - R0
     - 0, 0
     - 1, 0
   * - 1
     - MX
     - 0, 1
     - 1, 1
   * - 2
     - R0
     - 0, 2
     - 1, 2
   * - 3
     - MX
     - 2, 0
     - 3, 0
   * - 4
     - R0
     - 2, 1
     - 3, 1
   * - 5
     - MX
     - 2, 2
     - 3, 2

Writers 0 and 2 stand in the west strip against the parser lane, each centred on the channel that two of its banks face. With the parser and the register block they fill 29% of the strip's rows, and the west column's channels are left to the capture rows, the read buses and the parser's bus to the east.

Writers 1 and 3 stand in the west half of the east strip, beside the east lane, each against the packetizers of its band on the side of its channel. The plan first placed them at the west end of the east column's channels 0 and 2, as in the compact derivative, next to where the parser's bus crosses the centre channel. There the writer regions filled 42% of the channel rows, the trial global route overflowed on 2 gcell edges just east of them, and the congestion map showed both east channels hot over their whole length. In the east strip the parser's bus to these writers grows from about 0.9 mm to 1.7 mm, yet at the trial clock tree the parser to writer class rose from +0.371 to +0.689 ns, and the gcells over 100% on the map fell from 2,836 to 1,967 (run record Wide-ring derivative, section Floorplans tried). All six channels then hold only capture rows. The input cells of a lone bank of the east column (bank 2 of display 1, bank 0 of display 3) stand in its own capture row, because its writer's bus now arrives from the east strip at the east mouth of channel 1.

The east strip has a lane of 40 um along the east column, the match of the 40 um parser lane in the west strip, and the packetizer and writer regions begin at its east side. Without the lane the capture buses and the writers' buses turned north and south inside the regions at the channel mouths. With it the trial map had 1,382 gcells over 100%, the fewest of the floorplans tried.

The packetizers of a band stand side by side in the east strip. Displays 0 and 1, and 2 and 3, share a band (the mean of their macro pin edges, 1,291.0 um and 459.1 um), so their output groups are stacked on the east edge in display order. The packetizer of the west-column display (0 or 2) takes the west half of the strip, because its capture bus crosses the die and its drain wires run to the rate model in the west strip. The packetizer of the east-column display takes the east half, next to its output pins. The core reset synchronizer and its test-mode bypass stand in a region at the hub of the clock spine below the BIST controller, as in the compact derivative.

Metal2 and Metal4 run vertically at a pitch of 0.48 um, and Metal3 and Metal5 horizontally at 0.42 um. The wire counts come from the RTL. A writer sends each bank 74 wires (64 data, 9 row and the write strobe), and the parser sends each writer about 160, of which 132 are shared by all four. A packetizer sends 12 read request wires to its banks and receives 64 from each capture register, and a writer sends its packetizer 15. Between the halves run 88 drain, idle and pending wires, 128 configuration wires, 36 credit wires and 16 between the register block and the BIST controller. The free tracks below are those left by the block's reserve, 20% of Metal2 and Metal3 and 10% of Metal4 and Metal5, against which the plan was made.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Tracks
     - Wires to pass
   * - West mouth of channel 0 or 2, Metal3 and Metal5 across 168.99 um
     - 402 a layer, 683 free
     - 343: a west writer to its two banks there (148), the parser's bus east (160), a writer's status (15), BIST (about 20)
   * - East mouth of the east column's channel 0 or 2
     - 402 a layer, 683 free
     - About 330: the captures of the west display's two banks (128) and of the east display's two (128), an east writer's bus to its two banks from the east strip (148), less the parser's bus, read requests and status (about 50)
   * - East mouth of channel 1
     - 402 a layer, 683 free
     - About 430: the captures of the four lone banks (256), the buses of the two east lone banks from the east strip (148), read requests (24)
   * - Centre channel, Metal2 and Metal4 across 80 um
     - 166 a layer, 282 free
     - About 22 BIST wires each way from the controller, and the core reset tree
   * - West and east strip, Metal2 and Metal4
     - 996 and 988 a layer, about 1,690 free
     - At most about 300 on either side of a channel mouth
   * - Metal5 over a macro row
     - 455 a row, about 355 free beside the 10 straps of the macro grid
     - The 268 wires between the halves

The mouths are the narrow places, at half to two thirds of their free tracks before the wiring inside the capture rows and the repair buffers. The counts take the shortest route of each bus and are an estimate.

The routing stage keeps the compact derivative's reserve, 10% of Metal2 and Metal3 and 5% of Metal4, and 5% of Metal5, half of the block's. With the block's reserve its global route left 3 edges one track over the adjusted capacity, and detailed routing could not start. None of the other changes tried on the same floorplan cleared the overflow (run record Wide-ring derivative, section Routing the third floorplan). With the compact derivative's reserve the global route of the routing stage of release 1.5 had no edge over capacity, and detailed routing finished with no violation. The trial of that final database showed 2 edges over and 1,980 gcells over 100% on the map. The layout with four tie-offs in each spare cluster left one Metal5 edge two tracks over its adjusted capacity at the final global route, with free tracks beside it, which stopped the routing stage, so Metal5 keeps half of the block's reserve.

The tightest place is the corner under display 3's bank 1 (row 4), at x = 2,135 um. Its pin edge lies 3.5 um inside a gcell, the most of the six macro rows, and global routing gives the vertical edge into that gcell 3 tracks, two of which the macro's last data pins take.

Pins and grid of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The pins follow the rules of section Floorplan, and no north pin stands over a macro. Positions are measured along the edge from the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - core_clk, core_rst_n
     - North
     - 1,308.96 um and 1,319.04 um, over the centre channel (1,274.08 um to 1,354.08 um)
   * - reg_* (77)
     - North
     - 25.44 um to 473.76 um, over the west strip
   * - test_mode, scan_en, scan_in, scan_out (18)
     - North
     - 2,303.52 um to 2,446.56 um at a pitch of 8.4 um, over the east strip
   * - in_* (68)
     - West
     - 734.58 um to 1,015.98 um at a pitch of 4.2 um, centred on the die
   * - outD_* (35 each)
     - East
     - 1,301.16 um to 1,443.96 um, 1,138.20 um to 1,281.00 um, 469.14 um to 611.94 um and 306.18 um to 448.98 um for displays 0 to 3

The grid keeps the block's layers, widths and pitches, so its strap count grows with the die. TopMetal1 straps of 2.2 um alternate between VSS and VDD every 37.8 um from 44.02 um, 32 west and 32 east of the centre channel, and one of them (459.82 um) stands in the parser lane. TopMetal2 carries the edge strap pairs and 44 core straps from 60.37 um to 1,685.77 um. Each rail has five taps on TopMetal2, 20 um wide, centred at 445.12, 878.72, 1,312.32, 1,745.92 and 2,179.52 um on the north and south edges, VDD three on the north and two on the south and VSS the other way round. Metal5 straps of 2 um every 20 um cross each macro's Metal4 supply pins.

Each TopMetal1 strap has a via stack down to each rail, which takes a track in each cell row. The strap at 2,123.02 um stands over the east ends of the east capture rows of channels 0 and 2, where the first global routes of the chosen floorplan overflowed. Moving the straps 18.5 um east, so that the east column's last strap stood in its halo, only moved the overflow to the corner under display 3's bank 1, so the straps keep the block's places.

Clock structure of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The clock structure is the block's, with the spine down the centre channel and ribs along the three logic channels and the two strips. The trunk runs 875 um from the pin to the hub in channel 1. The channel ribs reach 582 um to channels 0 and 2 and 694 um along them, and the strip ribs 1,063 um from the hub to the middle of each strip and 723 um along it. The farthest tap, at a strip's end, is 2.66 mm from the pin, about 0.36 mm farther than in the block.

.. list-table::
   :header-rows: 1

   * - Segment, slow corner
     - Block
     - Wide derivative
   * - Pin to rib tap, buffered wire
     - 1.0 ns
     - 1.2 ns
   * - Clock gate
     - 0.4 ns
     - 0.4 ns
   * - Below the gate
     - 0.8 ns
     - 0.8 ns
   * - Balancing
     - 0.2 ns
     - 0.2 ns
   * - Insertion at any flop or macro pin
     - 2.4 ns
     - 2.6 ns, against the 3.0 ns limit
   * - Skew among the flops
     - 0.4 ns
     - 0.4 ns, against the 0.6 ns limit

The macro clock pins lead the mean flop arrival by 0.3 ns, as in the block. The two-cycle read no longer needs the lead, but the macro's input hold times are those of the 256x64 macro (up to 1.05 ns on A_DIN and 0.85 ns on A_ADDR at the slow corner), and the lead saves delay cells there. A larger lead would take skew from the flops.

The macro and collar gates of each display serve its two banks in one channel and its lone bank in the next. Moved to the centre of their loads, they would stand over a macro, and each lone bank's clock would run from there across a macro row. Each of these eight gates therefore has a clone with the same clock, enable and test enable, which takes the lone bank's loads and stands in the lone bank's channel. The ungated ribs end at gates beside their loads, and no gated net crosses a macro row. The gates of the writers, capture rows and packetizers stand each in one region.

A clone's enable comes from the enable logic beside the original gate, a channel away. As in the compact derivative, a gate more than 100 um from the driver of its enable gets a buffer beside that driver, and the scan enable tree is built again after the gates move. A scan enable leaf whose loads lie in two channels runs round a macro row, and two such buf_1 leaves drove 0.37 and 0.38 pF against their 0.30 pF limit. The 12 leaves whose loads lie more than 200 um apart in height are therefore buf_2.

At the trial clock tree of the chosen floorplan the tree reached the flops at 1.860 to 2.070 ns and the macros at 1.627 to 1.714 ns (0.443 ns over all pins), within the budget (run record Wide-ring derivative, section Attempt 3: a lane in the east strip).

Spares of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^

The spare clusters follow section Spare cells, aiming at about 1.1% of the standard-cell area with every flop within 200 um of a cluster's centre. The set cover at the planned reach of 187 um needs 29 sites in the derivative's core, against 24 in the block, since the core is 41% larger and its flops are spread along six macro rows. With the block's set of 268.53 um2 a cluster the spares came to 7,787 um2, 1.33% of the standard-cell area of the layout of commit b87708f. A reach cannot be traded for area, and fewer sites leave flops beyond 200 um, so the cluster is made lighter instead.

Each cluster of the derivative keeps every gate kind of the block's set, so that a patch is mapped onto the same cells in all three layouts and the metal-only ECO stage takes the same spare kinds. It holds one flop in place of two and a second nand2 and nor2. Its list is the shared list of section Spare cells with flop_1, nand2 and nor2 taken out and nand2_0, nand2_1, nor2_0 and nor2_1 added:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Area
   * - inv_0, inv_1
     - sg13g2_inv_1
     - 2 x 5.44 um2
   * - nand2_0, nand2_1
     - sg13g2_nand2_1
     - 2 x 7.26 um2
   * - nor2_0, nor2_1
     - sg13g2_nor2_1
     - 2 x 7.26 um2
   * - and_or, or_and, mux2, xor2
     - sg13g2_a21o_1, sg13g2_o21ai_1, sg13g2_mux2_1, sg13g2_xor2_1
     - 12.70, 9.07, 18.14 and 14.52 um2
   * - buf_0, buf_1
     - sg13g2_buf_2
     - 2 x 9.07 um2
   * - delay, diode
     - sg13g2_dlygate4sd3_1, sg13g2_antennanp
     - 16.33 and 5.44 um2
   * - tiehi, tielo
     - sg13g2_tiehi, sg13g2_tielo
     - 2 x 7.26 um2
   * - flop_0
     - sg13g2_sdfrbpq_1
     - 63.50 um2
   * - tie_0 to tie_3 (tie-offs)
     - sg13g2_tielo
     - 4 x 7.26 um2
   * - Cluster
     - 21 cells
     - 241.32 um2, 63.84 um of row

A cluster of the derivative has 30 spare inputs, which fill its four tie-off nets with eight, eight, eight and six. A metal fix most often needs gates, and the nand2 and nor2 are the kinds into which a patch is mapped most; a new register is rarer, and every flop still has a spare flop within 200 um. The derivative carries 29 spare flops against the block's 48. A change that needs more new registers near one place than the clusters there hold needs a new layout (section Metal-only ECO).

On the final layout of commit 8b217c7, with one tie-off in each cluster, the 29 clusters took 6,367 um2, 1.10% of the 581,316 um2 of standard cells, the farthest flop lay 191.5 um from a cluster centre, and the utilization was 52.78% (run record Wide-ring derivative, section Spares at about 1.1%). The three more tie-offs in each cluster of release 1.6 add 631 um2 and bring the spares to 1.20% in the layout of commit d04e43a (section Spare cells).

Power and IR drop of the derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The derivative's full load is about 37 mW, about 8% more per unit of core area than the block's.

Static drop grows with the current density and with the square of the distance to the taps. The block dropped 0.53% at its 137 MHz full load (24.48 mW). The derivative's core is 19% taller, so its drop is expected at about 1.08 x 1.41 x 0.53% = 0.8%, and 1.0% at 1.25 times full load, against the limits of 1.6% and 2% of section IR drop.

A BIST run drives three macros of one display every cycle, about 27 mW of SRAM power. The three macros stand within about 800 um of the edge whose taps feed them, and the current of the run is about three quarters of the full load's, so its drop is expected below the full load's.

On the final layout of commit 8b217c7 the sign-off read 27.22 mW at full load with a drop of 0.59% on VDD and 0.54% on VSS (0.73% on VDD at 1.25 times), and 7.87 mW in a BIST run with 0.49% on VDD and 0.37% on VSS (run record Wide-ring derivative, section Spares at about 1.1%; the layout of commit b87708f read 27.29 mW, 0.60% and 0.49%, and 7.90 mW, 0.50% and 0.39%). The BIST run's drop peaks at the clock trunk in the middle of the die, not at the macros.
