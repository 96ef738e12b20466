Tunnel adapter switch interface
===============================

This document gives what you see at the block's ports and registers. The behaviour behind them is in the tunnel adapter switch specification. Every port is synchronous to ``core_clk`` unless the table says otherwise, and every input is sampled and every output driven by a register next to its pin. The one exception is the ready input of each master port, which drives the load enable of that port's output register directly.

Ports
-----

.. list-table:: Clocks, resets and scan
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - west
     - core clock, 75 MHz
   * - ``core_rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     - south
     - register-port clock, 25 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - south
     - register-port reset, active low, asynchronous assertion
   * - ``scan_clk``
     - in
     - 1
     - west
     - scan shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     - south
     - selects ``scan_clk`` for both trees, holds resets inactive, deselects the SRAMs; 0 in operation
   * - ``scan_en``
     - in
     - 1
     - south
     - shift enable, also the clock gates' test enable; 0 in operation
   * - ``scan_in[7:0]``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - south
     - scan chain outputs, 0 until scan insertion

.. list-table:: Link ports, N = 0 to 3, west edge, ``pcs0`` at the north
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``pcsN_rx_data``
     - in
     - 32
     - container word from the PCS
   * - ``pcsN_rx_valid``
     - in
     - 1
     - ``pcsN_rx_data`` holds a word
   * - ``pcsN_rx_sof``
     - in
     - 1
     - the word is word 0 of a container, ignored while ``pcsN_rx_valid`` is 0
   * - ``pcsN_tx_data``
     - out
     - 8
     - container byte to the PCS
   * - ``pcsN_tx_valid``
     - out
     - 1
     - ``pcsN_tx_data`` holds a byte; high for 64 cycles per container
   * - ``pcsN_tx_sof``
     - out
     - 1
     - the byte is byte 0 of a container

The link ports have no flow control. The PCS may present a word in every cycle.

On ``pcsN_tx`` the downstream sent count of a record counts exactly the data containers of its tunnel and epoch that went out on the link before the credit container that carries the record. A data container that has been assembled but not yet sent is never counted. A tunnel's data container goes out only after a credit container that carries a record of the container's epoch, so after an enable the tunnel's first downstream container waits for the credit container that carries the tunnel's first record, and ``eth_in_tready`` or ``cbus_in_ready`` can stay low meanwhile.

.. list-table:: Video ports, N = 0 and 1, east edge, AXI4-Stream masters
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``vidN_tdata``
     - out
     - 64
     - payload bytes, byte 0 in bits 7:0
   * - ``vidN_tkeep``
     - out
     - 8
     - valid bytes, contiguous from byte 0; 0 only in a beat that closes a packet
   * - ``vidN_tlast``
     - out
     - 1
     - last beat of a packet
   * - ``vidN_tuser``
     - out
     - 1
     - with ``tlast``, the packet was aborted and is incomplete
   * - ``vidN_tdest``
     - out
     - 6
     - tunnel ID
   * - ``vidN_tvalid``
     - out
     - 1
     - beat valid
   * - ``vidN_tready``
     - in
     - 1
     - sink takes the beat

A video port carries the packets of every tunnel routed to it, and tunnels interleave on it only at container boundaries. An aborted packet ends with ``tlast`` and ``tuser``, either on the last beat of its last queued container or in a beat of its own with ``tkeep`` 0. With ``vidN_tready`` high, a container's first payload beat is taken at most 12 ``core_clk`` cycles after the edge that samples its last word on ``pcsN_rx_data``, as long as the block holds no other data container, upstream or downstream (its own credit containers do not count), and no other container was on the same link in the 32 cycles before. An idle timeout or enable clear that aborts another tunnel's packet does not break that condition, and neither does the closing beat that follows it. The bound also holds for a container that first aborts its own tunnel's open packet, whose closing beat then comes ahead of the container.

.. list-table:: Ethernet ports, north edge, AXI4-Stream
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``eth_out_tdata``
     - out
     - 32
     - frame bytes, byte 0 in bits 7:0
   * - ``eth_out_tkeep``
     - out
     - 4
     - valid bytes, contiguous from byte 0
   * - ``eth_out_tlast``
     - out
     - 1
     - last beat of a frame
   * - ``eth_out_tdest``
     - out
     - 6
     - tunnel ID
   * - ``eth_out_tvalid``
     - out
     - 1
     - beat valid
   * - ``eth_out_tready``
     - in
     - 1
     - MAC takes the beat
   * - ``eth_in_tdata``
     - in
     - 32
     - frame bytes from the MAC
   * - ``eth_in_tkeep``
     - in
     - 4
     - valid bytes, all ones except in a frame's last beat, whose ``tkeep`` is contiguous from byte 0 and may be 0
   * - ``eth_in_tlast``
     - in
     - 1
     - last beat of a frame
   * - ``eth_in_tdest``
     - in
     - 6
     - downstream tunnel ID, constant within a frame
   * - ``eth_in_tvalid``
     - in
     - 1
     - beat valid
   * - ``eth_in_tready``
     - out
     - 1
     - block takes the beat (registered, two-entry skid buffer)

.. list-table:: Control-bus ports, north edge, valid/ready
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``cbus_out_data``
     - out
     - 16
     - message bytes, the earlier byte in bits 7:0
   * - ``cbus_out_tunnel``
     - out
     - 6
     - tunnel ID
   * - ``cbus_out_last``
     - out
     - 1
     - last word of a message
   * - ``cbus_out_valid``
     - out
     - 1
     - word valid
   * - ``cbus_out_ready``
     - in
     - 1
     - bridge takes the word
   * - ``cbus_in_data``
     - in
     - 16
     - message bytes from the bridge
   * - ``cbus_in_tunnel``
     - in
     - 6
     - downstream tunnel ID, constant within a message
   * - ``cbus_in_last``
     - in
     - 1
     - last word of a message
   * - ``cbus_in_valid``
     - in
     - 1
     - word valid
   * - ``cbus_in_ready``
     - out
     - 1
     - block takes the word (registered, two-entry skid buffer)

A control message carries at most 256 bytes. On ``cbus_in`` every word carries two bytes.

.. list-table:: Register port, south edge, ``reg_clk``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - access request, held until ``reg_ack``
   * - ``reg_ack``
     - out
     - 1
     - access done, held until ``reg_req`` falls
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - byte address, bits 1:0 zero
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack``
   * - ``reg_err``
     - out
     - 1
     - with ``reg_ack``, the access failed and changed nothing, except that a context write in flight when a core reset starts may have been stored. Read word 0 back after the reset.

Register port protocol
----------------------

An access is a four-phase handshake. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and hold them until ``reg_ack`` rises. The block raises ``reg_ack`` with ``reg_rdata`` and ``reg_err``, and holds them until you lower ``reg_req``. The block then lowers ``reg_ack``, and the next access may start once ``reg_ack`` is low. Only one access is in progress at a time, so register accesses never meet each other.

``reg_ack`` rises at most 8 ``reg_clk`` cycles after the first rising edge of ``reg_clk`` at which ``reg_req`` is high. A ``TUNNEL_STATUS`` read also waits for a core cycle in which the record server sends no record, which can take up to 52 core cycles, and takes at most 24 ``reg_clk`` cycles. After a register-port reset alone, the block accepts a new access once the core side has finished the one in flight, and the first access takes at most 27 ``reg_clk`` cycles.

An access fails with ``reg_err`` and changes nothing when its address is unmapped or not word aligned, when it writes a read-only register, when it is refused by a rule below, or when the core domain is in reset. While the core is in reset, ``reg_ack`` rises at most 4 ``reg_clk`` cycles after the first rising edge of ``reg_clk`` at which ``reg_req`` is high. A context write in flight when a core reset starts is the exception, because it may have been stored although it ends with ``reg_err``. Read word 0 back after the reset.

Registers
---------

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x54415331
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x04001000
     - bits 15:0 ``idle_timeout`` (core cycles, a minimum, 0 disables), bits 31:16 ``refresh`` (core cycles between credit containers when nothing is pending, 0 disables refresh)
   * - 0x008
     - ``STATUS``
     - RO
     - 0x01000000
     - bit 0 ``sum_error``, bit 1 ``reserve_error``, bits 24:16 ``free_slots``
   * - 0x010
     - ``ENABLE0``
     - RW
     - 0
     - enable of tunnels 31 to 0
   * - 0x014
     - ``ENABLE1``
     - RW
     - 0
     - enable of tunnels 63 to 32
   * - 0x018
     - ``POOL``
     - RW
     - 0
     - shared video pool of each link in slots, link ``L`` in bits ``8L+7:8L``
   * - 0x020 + 0x10 L
     - ``CRC_ERRORS``
     - RW1C
     - 0
     - containers of link ``L`` dropped for a bad CRC, framing or length
   * - 0x024 + 0x10 L
     - ``DROPS``
     - RW1C
     - 0
     - other containers of link ``L`` dropped
   * - 0x028 + 0x10 L
     - ``ABORTS``
     - RW1C
     - 0
     - packets of link ``L`` aborted
   * - 0x02C + 0x10 L
     - ``CREDITS``
     - RW1C
     - 0
     - good credit containers received on link ``L``
   * - 0x060
     - ``DS_DROPS``
     - RW1C
     - 0
     - downstream packets dropped for a disabled tunnel or wrong class, or because an enable clear came before their last container was handed to its framer
   * - 0x400 + 16 T + 4 W
     - ``CONTEXT``
     - see below
     - not reset
     - context SRAM word ``W`` of tunnel ``T``
   * - 0x800 + 4 T
     - ``TUNNEL_STATUS``
     - RO
     - 0
     - bits 8:0 occupancy (1 while the tunnel is disabled, holds no slot and the close of its last video packet is still on its way), bit 9 record pending (set when the released count changes or the tunnel is enabled, cleared once a credit container has carried the current counts), bit 10 context loaded, bits 21:12 released count, bits 31:22 expected sequence

Counters are 32 bits and wrap. A write of any value to a RW1C counter clears it. If an event and the clearing write fall in the same cycle, the clear wins and the event is not counted.

``sum_error`` is set while the reserves of the enabled tunnels and of the disabled tunnels that still hold slots, plus the four pools, each at its ``POOL`` size or at the slots that it has in use if those are more, exceed 248 slots, the 256 slots of the buffer less the 8 that the link ports hold ahead of need. ``free_slots`` counts the slots held by no tunnel, the link ports' prefetched slots included, so it reads 256 whenever the block holds no container. ``reserve_error`` is set while an enabled Ethernet tunnel has a reserve below 30 or an enabled control tunnel a reserve below 5. Both are computed continuously and take up to 70 core cycles to follow a change.

Context
-------

.. list-table:: Context word 0
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - ``class``
     - 0 video, 1 Ethernet, 2 control (3 is not a data class; such a tunnel drops everything)
   * - 3:2
     - ``link``
     - the tunnel's link, upstream and downstream
   * - 4
     - ``video_port``
     - ``vid0`` or ``vid1`` for a video tunnel
   * - 8:5
     - ``epoch``
     - the tunnel's epoch
   * - 17:9
     - ``reserve``
     - upstream reserve in slots, 0 to 256
   * - 26:18
     - ``ds_limit``
     - downstream limit in containers, 0 to 256
   * - 31:27
     - reserved
     - stored, no effect

Words 1, 2 and 3 are the tunnel's accepted, dropped and aborted counts (read only). Writing word 0 stores it, loads the tunnel's route, epoch and reserve into the engine, clears the three counts and the tunnel's released, expected, downstream sent and downstream released counts, and marks the context loaded. The write is refused with ``reg_err`` while the tunnel is enabled or its occupancy is not 0, because a release carries no epoch and a slot of the old epoch freed after the new enable would be credited to the new epoch.

Setting an enable bit takes effect only if the tunnel's context is loaded; otherwise the bit stays 0, without an error, and you can read ``ENABLE0`` and ``ENABLE1`` back to see which took. An enable write has taken effect in the core when ``reg_ack`` rises, because the core acknowledges only after the access and its acknowledge reaches ``reg_clk`` through a two-flop synchronizer. Clearing an enable bit also aborts the tunnel's open packet, if it has one. The link port takes the abort at most 23 core cycles after the clear takes effect in the core. When one write clears several tunnels with open packets on the same link, or a clear meets idle timeouts of that link, the port takes their aborts one at a time, each 2 to 5 cycles after the one before, and a data container that arrives on the link meanwhile can add up to 16 cycles. An abort comes later only while the port has more than two commands or statistics events queued, for example behind chain aborts of the same link. A video packet is closed at its port with ``tlast`` and ``tuser``, and the slots of an Ethernet or control packet are freed and credited. The abort is counted in the link's ``ABORTS`` and the tunnel's aborted count. Clearing an enable bit also stops the tunnel's downstream traffic. Every container of the tunnel that the block has not yet handed to its reverse framer is discarded with the rest of its packet, even if you enable the tunnel again before the packet's last beat, and the packet is counted in ``DS_DROPS``. A container that had been handed over is still sent, in the old epoch and on the old link, and it can start on ``pcsN_tx`` up to about 70 core cycles after the clear takes effect in the core, which can be after ``reg_ack`` rises. Clearing an enable bit also clears the loaded flag, so you must write the context, with the previous epoch plus one (modulo 16), before enabling the tunnel again. A core reset clears every enable and loaded flag. To reconfigure a tunnel, clear its enable, wait until its occupancy in ``TUNNEL_STATUS`` is 0, write word 0 with the previous epoch plus one (modulo 16) and set the enable. The occupancy also shows a video packet whose close has not yet reached the slot manager, so after a clear that meets chain aborts on the same link the wait can last a few hundred core cycles.

Where requests meet
-------------------

.. list-table:: Outcomes of simultaneous requests
   :header-rows: 1

   * - Requests
     - Outcome
   * - An enable change and a container header of that tunnel in the same cycle
     - order free; a container accepted at its header is delivered, unless it continues a packet that the clearing of the enable aborts first, in which case it is dropped and counted in ``DROPS`` and the tunnel's dropped count, its slot freed without credit, because the tunnel starts again in a new epoch
   * - An enable clear that comes after a container's lookup and before its decision
     - the container is decided on its lookup, so a packet of one fragment is delivered; a packet that it opens or continues is aborted as with every other open packet of the tunnel (counted in ``ABORTS`` and the aborted count, a video packet closed with ``tlast`` and ``tuser``), and a last fragment that continues a packet is then dropped and counted in ``DROPS`` and the tunnel's dropped count, its slot freed without credit
   * - An enable clear, or a context write after it, while a downstream container of that tunnel is waiting for credit or a framer, or is being assembled
     - the container is discarded with the rest of its packet and counted once in ``DS_DROPS``. It takes no downstream credit, so no record of the new epoch counts it. A container already handed to its framer is sent in the old epoch on the old link (see the enable registers above)
   * - A tunnel moved to another port while the closing beat of its aborted video packet still waits behind the old port's ``tready``
     - the closing beat goes out on the old port, and the tunnel's containers on the new port wait until the old port's adapter has taken the close from the slot manager
   * - A context write while the abort of the tunnel's open video packet waits behind other commands of its link (an enable clear of several open packets)
     - ``TUNNEL_STATUS`` reads an occupancy of 1 and the write is refused with ``reg_err`` until the slot manager has taken the abort, a few tens of core cycles after the clear. The old packet is then closed on its old port by one beat with ``tkeep`` 0, ``tlast`` and ``tuser``, ahead of any container of the new context on that port.
   * - Containers and closes of several tunnels for one video port
     - the order between tunnels is free, and they interleave at container boundaries. Each tunnel's own beats and the close of its aborted packet stay in order, and the close comes ahead of any container of the tunnel's next packet on that port. A close can follow containers of other tunnels that reached the link pins after the timeout, enable clear or fragment that aborted the packet
   * - A ``CONTROL`` write and a running idle timer
     - the timer compares with the new value from the next cycle
   * - A context read and a counter update of the same word
     - the read returns the count before or after the update, order free
   * - A context access and a statistics update on SRAM port 0
     - an update in progress completes first, then the two alternate
   * - A counter clear and a counted event in the same cycle
     - the clear wins
   * - A context write and the last release or a late allocation of its tunnel within one core cycle
     - the write is judged on the tunnel's occupancy one core cycle before it is taken, order free
   * - Slot refills for several link ports in one cycle
     - one slot sent a cycle, round robin
   * - Writes or reads of several requesters to one bank pair
     - one granted a cycle, round robin per bank pair
   * - Releases from several units in one cycle
     - taken one a cycle, round robin; none is lost
   * - Credit and data containers waiting at one framer
     - the kind not sent last goes first; when it is credit's turn, data also waits while the credit container's first records are still on their way to the framer
   * - ``eth_in`` and ``cbus_in`` containers for one framer
     - round robin between the two assemblers
