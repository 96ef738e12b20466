Tunnel adapter switch specification
===================================

The tunnel adapter switch (``tas``) is the tunnel switch of a quad-link camera deserializer hub. It takes containers from four camera links, reassembles their tunnels in a shared SRAM buffer and sends the packets to two video ports, an Ethernet MAC port and a control-bus port. In the other direction it packs the MAC's and the bridge's traffic, with credit returns, into containers for the four links. It is one flat block in sky130hd at 75 MHz (13.33 ns), with ten kit SRAMs.

The ports and registers are given in the interface specification. This document gives the behaviour behind them, the pipeline, the credit arithmetic, clocks and resets, the internal interfaces and the floorplan.

Data flow
---------

Each link receive port captures 32-bit words from the PHY's PCS at the west edge, checks each container's CRC and sequence number, and writes the payload into a slot of the reassembly buffer while the container arrives. A good container is committed to its tunnel's fragment queue. The egress scheduler picks tunnels with a ready container for each egress adapter, and the adapter reads the slot, sends its payload and frees the slot. The context and credit engine keeps each tunnel's configuration and credit counts, and the four reverse framers send credit records and downstream data containers back to the far ends at 8 bits a cycle.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Function
   * - Link receive port
     - ``tas_link_rx``
     - 4
     - pin capture, header decode, CRC-32 and sequence check, open entries, prefetched slots, payload packing, write staging
   * - Context and credit engine
     - ``tas_ctx_engine``
     - 1
     - context SRAM, tunnel enables, occupancy, credit counts, credit record server, per-tunnel counters
   * - Reassembly buffer
     - ``tas_buffer``
     - 1
     - four bank pairs of two 512x32 SRAMs, write and read crossbars
   * - Slot manager
     - ``tas_slot_mgr``
     - 1
     - free-slot map, slot-link SRAM, fragment queues, commit, pop and release
   * - Egress scheduler
     - ``tas_egress_sched``
     - 1
     - round robin over ready tunnels for each adapter
   * - Video adapter
     - ``tas_egress_vid``
     - 2
     - 64-bit AXI4-Stream master with prefetch FIFO
   * - Ethernet adapter
     - ``tas_egress_eth``
     - 1
     - 32-bit AXI4-Stream master
   * - Control-bus adapter
     - ``tas_egress_cbus``
     - 1
     - 16-bit valid/ready master
   * - Downstream ingress
     - ``tas_ds_ingress``
     - 1
     - ``eth_in`` and ``cbus_in`` slaves, downstream credit check, container assembly
   * - Reverse framer
     - ``tas_rev_framer``
     - 4
     - credit and data containers, CRC-32, 8 bits a cycle to the PCS
   * - Register block
     - ``tas_regs``
     - 1
     - request/acknowledge port on ``reg_clk``, crossing into the core domain, control, status and counters

``OPEN_ENTRIES`` (open-reassembly entries per link) is defined once in ``tas_pkg`` and is used by the RTL and the testbench alike.

Container format
----------------

A container is 16 words of 32 bits (64 bytes). Word 0 is the header, word 1 is reserved, words 2 to 14 carry 52 payload bytes and word 15 carries the CRC-32. On the receive pins a container is 16 words each marked by ``pcsN_rx_valid``, the first also by ``pcsN_rx_sof``. Idle cycles may fall between words. On the transmit pins each word is sent as four bytes, bits 7:0 first, for 64 consecutive cycles with ``pcsN_tx_valid`` high and ``pcsN_tx_sof`` on the first byte.

.. list-table:: Header word 0
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:30
     - class
     - 0 video, 1 Ethernet, 2 control, 3 credit
   * - 29:24
     - tunnel
     - tunnel ID, 0 to 63 (0 in a credit container)
   * - 23
     - first
     - first fragment of a packet (1 in a credit container, ignored on receive)
   * - 22
     - last
     - last fragment of a packet (1 in a credit container, ignored on receive)
   * - 21:16
     - length
     - payload bytes, 0 to 52 (52 in a credit container)
   * - 15:12
     - epoch
     - the tunnel's epoch (0 in a credit container)
   * - 11:10
     - reserved
     - sent as 0, ignored on receive
   * - 9:0
     - sequence
     - the tunnel's count of containers sent in this epoch before this one, modulo 1024 (0 in a credit container)

Word 1 is sent as 0 and ignored on receive, apart from the CRC. Payload byte ``j`` (0 to 51) is bits ``8(j mod 4) + 7 : 8(j mod 4)`` of word ``2 + j/4``. Bytes at and beyond the length are sent as 0 and are not delivered. A length over 52 is treated as a bad CRC.

The CRC is the Ethernet CRC-32: polynomial 0x04C11DB7, reflected, initial value 0xFFFFFFFF, final value inverted. It covers words 0 to 14 in order, each word taken bit 0 first (the byte order of the pins). Word 15 holds the inverted remainder, so that ``tas_pkg::crc32_word`` applied to words 0 to 14 from 0xFFFFFFFF and inverted equals word 15.

Credit protocol
---------------

Upstream containers (far end to block) are sent only on credit. Each tunnel has an upstream reserve (its credit limit, in slots) and each link has a shared pool for its video tunnels. Downstream containers (block to far end) are sent on the far end's credit, a downstream limit for each tunnel.

Credit records
~~~~~~~~~~~~~~

A credit container (class 3) carries 13 records of 32 bits in words 2 to 14. Both ends send them, and a record always carries cumulative counts, never increments, so a lost credit container is repaired by the next one.

.. list-table:: Credit record
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - valid
     - 0 marks an unused record
   * - 30:25
     - tunnel
     - tunnel ID
   * - 24:21
     - epoch
     - the sender's epoch for the tunnel
   * - 20
     - reserved
     - 0
   * - 19:10
     - sent
     - containers that the sender has sent on the tunnel in this epoch, modulo 1024
   * - 9:0
     - released
     - containers of the tunnel that the sender has released (delivered, dropped or counted as lost) in this epoch, modulo 1024

Counts are 10 bits wide, more than twice the largest limit of 256 slots, so differences modulo 1024 are exact. The block's record for a tunnel gives the block's downstream sent count and its upstream released count. The far end's record gives its upstream sent count and its downstream released count.

Upstream credit
~~~~~~~~~~~~~~~

The far end keeps, for each tunnel, ``sent`` and ``released`` (from the block's records). Its outstanding count is ``sent - released``. It may send a video container when the tunnel's outstanding count is below its reserve, or when the link's pool has room, that is when the sum over the link's video tunnels of ``max(0, outstanding - reserve)`` is below the link's pool. It may send an Ethernet or control container when the outstanding count is below the reserve. Ethernet and control tunnels never draw on the pool.

The block keeps, for each tunnel, an occupancy (slots held), a released count and an expected sequence number, and, for each link, the pool in use (the sum of ``max(0, occupancy - reserve)`` over the link's tunnels). A data container is over credit when its tunnel's occupancy has reached the reserve and, for a video tunnel, the link's pool is full. Because the far end's outstanding count never falls below the block's occupancy, a far end that keeps these rules never sends a container that is over credit.

The engine compares each tunnel's occupancy with its reserve in registers. A lookup is therefore answered on the occupancy of the cycle before, which already lags the allocations on their way from the link ports. An allocation or a release changes the occupancy in the cycle after the engine takes it and the pool in use two cycles later, from the comparison of its own cycle, so the pool in use stays exact.

The released count rises by one for each container that the block releases: a slot freed after egress, a slot freed by an aborted packet, and a container dropped for any reason in the drop table marked "credited". It also rises by the size of every sequence gap, since the far end counts those containers as sent:

- When a good data container shows sequence ``s`` and the tunnel expects ``e``, the block adds ``s - e`` (modulo 1024) to the released count and expects ``s + 1`` next. A container with a bad CRC is never counted itself, so it is credited in this way.
- When a good far-end record shows sent count ``n`` and the tunnel expects ``e``, the block adds ``n - e`` and expects ``n``. This recovers a tunnel whose outstanding containers were all corrupted, without waiting for another data container.

Either gap also aborts the tunnel's open packet, because a fragment is missing.

The block takes a far-end record only if the tunnel is enabled, the record arrived on the tunnel's link and its epoch equals the tunnel's. A record's released count replaces the tunnel's downstream released count.

Epochs
~~~~~~

Every context carries a 4-bit epoch chosen by software. Software writes a context with the tunnel's previous epoch plus one, modulo 16, before each enable, including after a core reset (the context SRAM is not cleared by reset, so the previous epoch can be read back). An epoch that merely differs from the previous one is not enough, because a container sent in the epoch before last can still be in flight when that epoch returns, and it would be counted against the far end's new counts. Writing the context clears the tunnel's counts. Enabling the tunnel makes its record pending, so a record with the new epoch goes out at the next credit container. The tunnel's downstream containers wait until a record of the new epoch has gone out on its link (section "Sending records").

A release carries no epoch, so a slot of the old epoch that is freed after the new enable would raise the new epoch's released count. To avoid this, the engine refuses a context write with ``reg_err`` while the tunnel is enabled or its occupancy is not 0, judged on the tunnel's state one cycle before the write is taken. The rule also covers a video packet that is still open in the slot manager (see below). Before you rewrite a tunnel's context with a new epoch, clear its enable and wait until its occupancy in ``TUNNEL_STATUS`` reads 0. A credited drop that holds no slot is not in the occupancy. Its release reaches the engine at most about 35 cycles after its decision (three releases of its port in a row, each waiting for at most eight other sources), and a link port credits no drop of a tunnel once the clear has reached it. The context write and the enable that must follow the clear are two register accesses, each at least about 20 core cycles long, so such a release reaches the engine while the tunnel is still disabled, where it is ignored.

A video packet whose containers have all left for their port holds no slot either, but its close can still be on its way. An enable clear queues the abort of the open packet in the link port, and the slot manager takes it only after the commands queued ahead of it. A context write accepted before then could move the tunnel to another link and keep its video port, and the new packet's first container would follow the old packet's beats at that port with no ``tlast`` between them. The engine therefore keeps a flag for each tunnel. It is set when the slot manager takes the append that opens a video packet (a first fragment that is not also last) and cleared when it takes the packet's closing append (a last fragment that is not also first) or its ``CMD_ABORT_VIDEO``. While the tunnel is disabled, its flag is set and its occupancy is 0, ``TUNNEL_STATUS`` reads an occupancy of 1 and a context write is refused. An enabled tunnel's status shows the occupancy alone, and the reconfiguration procedure is unchanged.

The flag follows the slot manager's take by three cycles (the slot manager's register, the engine's capture register and the flag itself). The opening container's slot stays in the occupancy until the engine takes its release, and that is at least eight cycles after the take, because the slot must first be popped, read and freed by its adapter and the release passes two more registers. The tunnel therefore never reads idle between the two. A link's commands are taken in order, so the opening and closing commands of one tunnel alternate, and a tunnel reaches another link only through a context write, which the flag refuses while a packet is open. One flag is therefore enough, and no count is needed.

When the far end receives a record whose epoch differs from its own for that tunnel, it adopts the record's epoch, sets its upstream sent count to the record's released count (nothing outstanding), and sets its downstream expected and released counts to the record's sent count. It stamps every later container with the new epoch and starts a new packet. The block discards a data container whose epoch differs from the tunnel's, without counting it for credit, so containers sent on old credit before the new record arrived cannot leave the far end with surplus credit. The far end likewise discards downstream containers of another epoch and recovers their credit from the block's sent count.

Sending records
~~~~~~~~~~~~~~~

A tunnel is a member of link ``L`` when it is enabled and its context names link ``L``. Its record becomes pending when its released count changes and when it is enabled.

The context engine reads records ahead of need into a queue of four records in each reverse framer (``RECORD_QUEUE_DEPTH`` in ``tas_pkg``), because the framers sit across the buffer field from the engine and a record asked for two bytes ahead would arrive late. The free entries of a framer's queue are the engine's credit for that framer. The engine sends a record only while it holds a credit, and the framer returns one credit for each record that it takes from its queue.

The engine fills a queue 13 records at a time, one credit container's worth. It starts a new set for link ``L`` when a member's record is pending and not already queued or on its way, or when the link's refresh interval (``CONTROL.refresh``) has passed since it started the last set. A set carries the next 13 members in tunnel order, starting after the last member read for the previous set and stopping once every member has been included. Unused records are 0 and may stand in any of the 13 places. Every enabled tunnel's record is therefore sent at least once per refresh interval while the link has at most 13 members. The framer starts a credit container at a container boundary only when its queue is full. Each record that it takes frees an entry, which the engine fills again within 12 cycles, while the record that the entry will hold is due 16 cycles later, so no record is ever late.

A record clears its tunnel's pending flag only when the framer reports it sent, and only if nothing has set the flag since the tunnel's latest record was read. The engine keeps a fetched flag for each tunnel for this. The fetched flag is set when a record of the tunnel is read, and it is cleared whenever the pending flag is set (a change of the released count, or an enable) and when any tunnel's context is written. A sent record clears the pending flag only while the fetched flag is set. Otherwise the pending flag stays set, and the tunnel's record goes out again in a later credit container.

The framer reports only the tunnel of a sent record (``rs_sent_tunnel``), so the engine ignores the reports of the records read before the latest context write. At each context write it counts, for each link, the records that it has read and that the framer has not yet reported taken, and it ignores that many of the link's next reports, which are theirs because a framer takes its records in the order that they are read. The write also clears every fetched flag, so a tunnel whose report is ignored while its pending flag is set has its record read again. A report that counts is therefore of a record read for the tunnel's present context on its present link, and a record of an earlier epoch, on the old link or the new one, never clears the pending flag.

A tunnel has downstream credit only once a record of its present epoch has gone out on its link, because the far end discards containers of an epoch that it has not adopted. The engine keeps a flag for each tunnel for this, cleared by a context write of the tunnel and set by a report of its record that counts, and the downstream credit check requires it. The report comes while the credit container that carries the record is on the link, so a data container taken after it starts behind that credit container.

The downstream sent count in a record counts a container only once it is on the link, so the far end never counts as lost a container that is still to come. The engine leaves out the container that it has taken for the tunnel but whose payload has not yet left the framer's buffer, until a context write of the tunnel clears the counts. That container was counted in the old epoch, and the new epoch's count starts at 0 without it. A record read shortly before a container of its tunnel starts, or while the container's payload is still in the buffer, can therefore count one too few. The framer corrects it with the sequence number plus one of its last data container, which it puts into the sent field of every valid record of that tunnel and epoch that it sends before the end of the next credit container. If no record is queued when the data container ends, the framer drops the correction at that end instead.

That window holds every record that needs the correction. Counting the data container's first byte as cycle 0, the engine counts the container from cycle 58, because the framer returns the buffer credit in cycle 56 and the engine registers it. A record enters the framer's queue 4 cycles after it is read, so every unsent record read before cycle 58 is queued by cycle 61. A queued record makes the next container a credit container, and that container starts with the four queued records. A record read later counts the container in the engine itself, or carries a newer epoch. The window is also short enough. The next credit container starts within about 12 cycles of the data container's end, since the engine fills the rest of the queue in that time, so the window closes within about 150 cycles of the data container's start. A tunnel's epoch returns only after 16 context writes, each a register access of at least about 20 core cycles, which take at least about 320 cycles. A correction that outlived the window would put the old container's count into the first record of the epoch that returns. The far end would then take a container as sent that never went out in that epoch and report it released, and the block's outstanding count for the tunnel would become 0 - 1 = 1023 (design review, F3).

When a credit container and a data container both wait at a boundary, the framer sends the kind that it did not send last. A data container also waits while the records of a credit container are still arriving and credit has its turn, so that at most one data container starts between the reading of a record and its sending. After a reset the framer counts its last container as a data container, so a waiting credit container goes first. A credit container thus goes out ahead of data at the next boundary, and downstream data still gets at least half of a busy reverse link.

Counts in the context engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tunnel's counts are flops in the context engine, because up to four link ports and the release path update different tunnels in the same cycle. A tunnel keeps its link as a one-hot membership, loaded with the context, and takes the events of its own link's port through it. The expected sequence and the downstream released count load the value of the member port on a hit, and the value of no port (0) on a context write. The occupancy and the released offset step up or down by one through a single carry chain each, so no tunnel has an adder.

The comparisons of a link port's event with the tunnel that it names are made once for each port. The port's decoded tunnel reads that tunnel's expected sequence, epoch and hit flag in the cycle in which the event is in the capture registers, and the sequence comparison is registered beside the tunnels' hits, so a gap or a lost record is flagged in the same cycle as a comparison in the tunnel would flag it. When the port's previous event is being written to the same tunnel, the comparison uses the value being written. A tunnel's link cannot change while it is hit, because a context write needs the tunnel disabled in the cycle before the write and no enable write can come between the two.

The downstream sent counts share one incrementer, which reads the count of the tunnel taken in the cycle through the registered take. At most one take is registered a cycle, and a context write waits for a cycle without a take, so the shared value is either the taken tunnel's count plus one or the 0 of a context write. The status word and the idle flag of a context write read one tunnel, with its open video packet flag, through one select, because the two accesses never overlap and the register block holds the access fields from the request to the acknowledge.

Link receive port
-----------------

Framing
~~~~~~~

Each link port registers ``pcsN_rx_data``, ``pcsN_rx_valid`` and ``pcsN_rx_sof`` at the pins every cycle. A word with ``sof`` starts a container. A word with ``sof`` before 16 words have arrived ends the previous container as a framing error, which is handled as a bad CRC, and starts a new one. Words without ``sof`` outside a container are ignored.

Each container takes one of the port's two container records at its ``sof``. A container that a ``sof`` cuts gives its record to the container that cuts it, in that cycle, and is counted in ``CRC_ERRORS`` then: its staged words are marked for discard, the answer of its lookup in flight is dropped, and a slot that it holds waits in a register of its own until none of its words waits to be written, and is then released uncredited. Until then the port starts no lookup, so no other container can be cut holding a slot. A record therefore outlives its container only when the container ends with its CRC word, and two such containers end at least 16 cycles apart, however many cut containers of one word or more come between. Each is decided within those 16 cycles: a data container one cycle after its CRC word, three when it first aborts its tunnel's open packet, and a credit container with its 13th record, 13 cycles after its CRC word. Beyond that a decision waits only for the records ahead of it and for room in the command, statistics and release queues, which no walk of an aborted chain holds (section "Reassembly buffer and slots"). The other record is thus free at every ``sof`` that cuts nothing, unless the slot manager or the engine hold those queues for longer, and a container that finds it busy then is ignored (first row of the table below).

Header decisions
~~~~~~~~~~~~~~~~

When word 0 of a data container arrives, the port looks up the tunnel's context and makes a tentative decision. Payload words are packed into 64-bit words (slot word ``w`` holds container words ``2 + 2w`` in bits 31:0 and ``3 + 2w`` in bits 63:32, with word 15's place in slot word 6 written as 0) and written into the allocated slot while the container arrives. When the CRC word arrives, the decision is made final. A container whose header fails a check takes no slot and its payload is discarded. The checks, in order, and their outcomes:

.. list-table:: Container outcomes
   :header-rows: 1

   * - Case
     - Outcome
     - Credited
     - Counted in
   * - no free container record at its ``sof`` (decisions held over 16 cycles by the slot manager or the engine)
     - ignored
     - no (recovered by the next sequence gap)
     - link ``DROPS``
   * - bad CRC, framing error or length over 52
     - dropped, slot released
     - no (recovered by the next sequence gap)
     - link ``CRC_ERRORS``
   * - tunnel disabled
     - dropped
     - no
     - link ``DROPS``
   * - tunnel's link is another link
     - dropped, owner's counts unchanged
     - no
     - link ``DROPS``
   * - epoch differs from the tunnel's
     - dropped as stale
     - no
     - link ``DROPS``
   * - class differs from the tunnel's
     - dropped, and the tunnel's open packet, if any, aborted
     - yes (its sequence number was counted)
     - link ``DROPS``, tunnel dropped count
   * - over credit
     - dropped, and the tunnel's open packet, if any, aborted
     - yes
     - link ``DROPS``, tunnel dropped count
   * - no free slot
     - dropped, and the tunnel's open packet, if any, aborted
     - yes
     - link ``DROPS``, tunnel dropped count
   * - first fragment that is not also last, and no free open entry
     - dropped
     - yes
     - link ``DROPS``, tunnel dropped count
   * - not a first fragment and the tunnel has no open entry
     - dropped (its packet's start was lost or aborted)
     - yes
     - link ``DROPS``, tunnel dropped count
   * - otherwise
     - committed
     - when released
     - tunnel accepted count

The sequence check runs for every good container of an enabled tunnel on its own link with its own epoch, whatever the outcome below it. Such a container that is a first fragment also aborts its tunnel's open packet whatever the outcome below it. A later fragment of the open packet that is dropped for its class, its credit or want of a slot aborts the packet in the same way, exactly as a sequence gap would. Either container is then decided two cycles later as if no packet had been open, so it is dropped and credited once by its drop, and the aborted packet's slots are freed and credited with the abort. Without the abort, the fragments that follow would continue the open packet past its lost start or past the lost fragment. A credit container with a good CRC passes its valid records, one a cycle, to the context engine; one with a bad CRC is dropped and counted in ``CRC_ERRORS``.

Open entries
~~~~~~~~~~~~

Each port has ``OPEN_ENTRIES`` open entries. An entry holds an open packet of one tunnel: its tunnel, class, reserve, the number of fragments taken, the first and last slots of its chain (store-and-forward classes), and an idle timer. A first fragment takes a free entry, unless it is also the last. If the tunnel already has an open entry, that packet is aborted and the entry is reused for the new packet. A last fragment frees its entry. An entry is never shared between tunnels, so a link interleaves at most ``OPEN_ENTRIES`` tunnels.

The idle timer counts core cycles since the entry's last fragment, but only while the far end holds credit for the tunnel: the tunnel's occupancy is below its reserve (or, for video, the link's pool has room) and its record is not pending. It also runs while the tunnel is disabled, so a disabled tunnel's open packet times out and frees its entry. A stalled egress port or a wait for credit therefore never aborts a packet. When the timer reaches ``CONTROL.idle_timeout`` the packet is aborted, a few cycles later as "Entry actions" gives, so the timeout is a minimum. A timeout of 0 disables the timer. While the record is pending the timer stops, and it counts on, without starting over, from 3 cycles after the record's first byte on ``pcsN_tx``, which is up to one credit container before the far end holds the credit. On a link of at most 13 members the timeout must be more than twice the refresh interval plus one credit loop (337 cycles, section "Credit arithmetic"), so that a lost credit container is resent, and a freed slot's credit has reached the far end, before the timer can expire. With a refresh interval of 0 the rule asks for more than one credit loop, which covers only the credit containers that arrive. No lost credit container is then resent, because the link sends a credit container only when a member's record becomes pending, and a tunnel whose far end waits for the credit of a lost one can have its open packet aborted by the timer.

Aborts
~~~~~~

A packet is aborted on a sequence gap (from a data container or a far-end record), on an idle timeout, when an enable write clears its tunnel's enable (also when a fragment of the packet was looked up before the clear and is decided after it, its last fragment included), when a first fragment that passes the CRC, enable, link and epoch checks arrives for a tunnel with an open packet (also when the fragment is then dropped for its class, its credit or want of a slot), when a later fragment of the packet that passes those checks is dropped for its class, its credit or want of a slot, and, for Ethernet and control packets, when a non-last fragment brings the packet's own fragment count up to the tunnel's reserve, since such a packet could never complete. That fragment is not committed: it is freed and credited with the rest of its packet and is counted in the aborted count only, not as accepted. A packet that waits only because slots of other packets are held is never aborted. Every abort frees the entry and is counted in the link's ``ABORTS`` and the tunnel's aborted count.

An aborted video packet is closed at its video port with ``tlast`` and ``tuser`` set. If the tunnel still has a queued container of the packet, its final beat carries them. Otherwise the port sends one beat with ``tkeep`` 0, ``tlast`` 1 and ``tuser`` 1. An aborted Ethernet or control packet was never queued. Its slots are freed and credited, and nothing of it is sent.

Entry actions
~~~~~~~~~~~~~

A port takes at most one entry action a cycle: the abort that a record's answer asks for, a timeout (which also covers an enable clear), or the decision of a container. Each action is prepared in the cycle before it, from registers alone. The preparation matches the open entries against the tunnels of both container records and of the record whose answer comes next, compares the expected sequence numbers, reads the matching entry, and forms the outcome that the "Container outcomes" table gives for a good CRC, with its command, statistics event, release and entry updates. In the action cycle only what that cycle can still change is added: the CRC result and framing of the container, its count of words not yet written, room in the command and statistics queues and in the release register, and an enable clear captured in that cycle.

A prepared decision is used only if nothing changed its inputs in its own cycle, that is if the cycle took no decision and no record action, the port kept its deciding container, and that container had finished its lookup. A timeout in that cycle changes the inputs only if it aborted the entry that the decision matched. The timeout of another entry leaves the decision as it would have been if the decision had come first. Otherwise the decision waits a cycle and is prepared again. Two decisions in a row are therefore two cycles apart, and a container that aborts an open packet is decided for its new entry two cycles after the abort. A record's answer arrives at least five cycles after any decision, so only the record before it or a timeout can have changed the entries, and the prepared match of a record leaves out the entries that are no longer valid.

The idle timers are compared with ``CONTROL.idle_timeout`` into a registered flag for each entry, and the first timed-out entry is picked, with its abort command, from those flags a cycle later. A packet is thus aborted at the earliest two cycles after its timer reaches the timeout. A refresh clears the flag together with the timer.

A decision that is ready goes ahead of a picked timeout, so that the abort of another entry does not delay a container's decision. A decision that frees or refreshes the picked entry cancels the pick, and a refreshed entry's timer starts again. A timeout also waits while the last four words of a data container are due, up to and including the cycle in which its CRC word is at the pins, because the container's decision follows and an abort taken just before it takes the command credit that a container which aborts its own packet needs for its append, and in the cycle after a decision that aborted its own tunnel's open packet, because that container is decided again in the next cycle and its append needs the second command credit (section "Latency"). The hold of the last four words lasts only while the words keep coming. It ends in any cycle that follows three cycles without a word in the pin register, so idle cycles between those words extend it by at most two cycles for each gap, eight in all. A credit container is never held, because the hold serves only the decision of a data container. Without these limits a link that stops inside a container's last four words (a lost link or a PHY that loses lock) would hold every timeout and enable clear of the port until its next word, and credit containers back to back would leave no cycle outside the hold and the passing of their records.

A timeout is taken while records are in flight, but never in a cycle whose record answer aborts a packet, because both would push a command. It also needs room for its own abort and for the aborts that can still follow it. The commands queued, the records in flight whose answers come in later cycles, a record passed in the same cycle and the timeout itself must be at most seven, the depth of the command queue. With the statistics events queued in place of the commands they must be at most eight, the depth of the statistics queue. A record answered after the timeout leaves out the entry that the timeout freed, and a record that aborts the picked entry cancels the pick. The records are never paused for a timeout. A data container right behind a credit container fills the write staging by one slot word every two cycles, which is as fast as records passed one a cycle empty it, so a record that waits makes that container overrun the staging, and it is dropped (design review, H3 and H5). With at most two commands and three statistics events queued, the room is short only in cycles without a record answer and for at most one cycle in a row, and with at most one command and two events it is never short. The bounds below still allow three cycles for the records, the figure of the earlier five-place check, and are not tightened.

Because two decisions are at least two cycles apart, the timeout is otherwise taken in the next cycle unless the command or statistics queue has no room. An idle timeout or enable clear therefore aborts its packet two to ten cycles after the timer reaches ``CONTROL.idle_timeout`` or the clear is captured. Records in flight add up to three cycles and idle cycles in a data container's last four words up to eight, so the abort comes at most 21 cycles after the timer or the clear. Entries that time out or are cleared together are aborted one at a time. A picked entry is still masked in the cycle after its timeout, so each further entry is aborted at least two and at most five cycles after the one before, the five covering the records in flight. A data container that arrives on the link meanwhile adds its hold and decision, up to eight cycles and eight more for idle cycles in its last four words, as it can for the first entry. These bounds hold while at most two commands and two statistics events are queued, and an abort comes later only while the queues hold more. The exception is a container whose tunnel's enable was cleared after its lookup. It waits for a picked timeout, so that the abort of its tunnel's open packet still comes before its decision.

Reassembly buffer and slots
---------------------------

The buffer holds 256 slots of seven 64-bit words. Word ``w`` of slot ``s`` is in bank pair ``(s + w) mod 4`` at address ``2s + w/4``, so a container's words rotate over the four bank pairs. Each bank pair is two 512x32 SRAMs, bits 31:0 in ``u_ram_lo`` and bits 63:32 in ``u_ram_hi``, written on port 0 and read on port 1. Each bank pair takes one write and one read a cycle. The write crossbar grants each bank pair to one link port a cycle and the read crossbar grants each bank pair to one adapter a cycle, both in round robin. Each adapter presents at most one read a cycle. Read data reaches the adapter exactly three cycles after its grant (SRAM read with the macro's own input register, capture register at the read pins, crossbar register).

The SRAM wrappers drive the macro pins directly, because the macro registers its inputs itself, and capture the read data in a register at the read pins, so read data appears two cycles after the read is presented. A granted write is registered in the buffer beside the macros before it reaches the write pins. Each link port presents its write from an output entry, held until ``wr_gnt``, with a spare entry behind it. The port moves a word from its staging, or directly from the packing of the arriving words, whenever the spare entry is free: into the output entry if that is free or granted in the same cycle, else into the spare entry. The data of the two entries is held in a pair of registers read through a head pointer. The write grant therefore only moves that pointer and the output entry's bank and address, and counts the written word, and the grant that the buffer computes from all four ports' requests never reaches a port's staging or its outcome logic. The read address is driven by the read crossbar from the adapters' registered requests, which keeps the read pipeline within the latency bound. A second read grant per cycle for a video adapter, which the plan allowed, is not needed: a video port carrying two links of full-rate video sustains 0.873 beats a cycle against 0.875 offered in the unit test of the adapters.

The slot manager keeps a 256-bit free map (every slot free after reset) and keeps every link port supplied with slots ahead of need. It sends a candidate slot to one link port a cycle, in round robin over the ports that hold fewer than ``PREFETCH_DEPTH`` slots, counting those in flight. A data container takes the oldest of its port's prefetched slots when its lookup passes, with no round trip across the buffer field. A port that holds no slot at that moment drops the container as finding no free slot. ``free_slots`` in ``STATUS`` counts the slots held by no tunnel, so it includes the prefetched ones. A released slot is set in the map and counted in ``free_slots`` one cycle after its release is taken, from registers, so that the choice among the release sources and the decode of the map fall in different cycles.

The candidate comes from a search in two registered stages, so that no cycle runs from the free map through a search over 256 slots and back to the map. The map is divided into 16 groups of 16 slots. In every cycle each group registers whether it holds a free slot other than the candidate, and the lowest of them. When the candidate is sent, or while there is none, the candidate register loads in the same cycle the slot registered by the lowest group that holds one. The candidate's own group is passed over in that choice, because the group registers are a cycle old and can still show a candidate loaded in the previous cycle as free. The candidate is therefore free in the map whenever it is sent. It stays in the map and in ``free_slots`` until then, so it is held by no port and does not enter the slot bound of "Credit arithmetic". The candidate need not be the lowest free slot in the map. One slot is sent each cycle while the free slots lie in at least two groups, and one every second cycle while they all lie in one group. A released slot can be sent two cycles after it is set in the map.

``PREFETCH_DEPTH`` is 2, from the rate and the registered round trip. A take is registered in the port and again at the slot manager, where it returns a credit. The port then waits up to three cycles for its turn in the round robin, and the slot is registered in the slot manager and again in the port, so the refill is ready 6 to 9 cycles after the take. While every free slot lies in one group, the port waits up to seven cycles for its turn and the refill takes up to 13 cycles, still less than a container time. One slot would cover one container per 16 cycles, but a lookup that waits for its grant can bring the takes of two containers within a few cycles of each other. The second slot covers that case. A third take within one round trip would need a lookup delayed by more than a container time, since the port keeps only two container records. The slot-link SRAM holds one word a slot: bits 7:0 the next slot of its chain, bits 13:8 the length, bit 14 first, bit 15 last and bits 21:16 the tunnel, which only the walker reads. The next-slot byte and the metadata bytes are written separately with the byte mask.

Each tunnel has a fragment queue (head, tail, valid) in flops, together with the link port that appended its tail. A video container is appended to its tunnel's queue as soon as it is committed. The fragments of an Ethernet or control packet are linked into a chain held by the open entry and the whole chain is appended when the last fragment is committed, so a store-and-forward queue only ever holds complete packets. An aborted chain is freed by a walker in the slot manager. A ``CMD_ABORT_CHAIN`` links the chain from ``cmd_head_slot`` to ``cmd_slot`` behind the last slot of the walker's list with the link write of its take, so it waits only in the cycles in which the walker hands that last slot on, and never holds the port's later commands. The walker follows the list's links, one slot every three cycles while the read port and the release of the slot before are free, and frees each slot with the tunnel in its word. A chain that joins while the walker reads the list's last slot gives the walker its head at once.

A video abort sets an abort flag on the tunnel's queued tail slot if the abort's own link appended that tail. Otherwise, when the queue is empty or its tail came from another link, the abort leaves an abort token for the video port named by the abort command, which is the port of the packet that it closes. Each tunnel has one token flag for each video port. A tail from another link would belong to a newer packet of a tunnel that has moved. A link's commands are taken in order, so its abort comes before any later append of its own, and a context write is refused until the slot manager has taken the close of the tunnel's open video packet (section "Epochs"). An abort that an enable clear queues behind other commands of its link is therefore taken before the tunnel can move, and it finds only containers of its own packet or an empty queue. The appending link stays in the queue as a second guard. A token left by such an abort can still wait behind a held port when the tunnel's next packet starts. The new packet's containers then queue behind the token, so an abort of the new packet finds its own link's tail and flags it, and each packet is closed exactly once.

While a token waits, the tunnel is offered to that port's adapter alone, so the token is answered there even when a reconfiguration has moved the tunnel to another adapter, and the tunnel's later containers wait until the token has been popped. A pop takes the token only when it comes from the token's port. A pop of the new port that the scheduler chose before the token was set is still presented in the next cycle, and it then reads the queue's head as usual.

The slot manager takes one command a cycle, in round robin over the link ports, but an urgent command goes ahead of the other links' commands. A link port marks as urgent every command of a video container's decision, that is its append and the abort of its tunnel's open packet, and never the abort of an idle timeout, an enable clear or a record. A command that is not urgent is therefore held back in every cycle in which another link's urgent command is at the head of its receive queue. Only video containers carry the latency bound, and an abort of another link taken ahead of the container's append or own abort delays it by a cycle (design review, T5). The hold is bounded, because a link sends at most two urgent commands per container, and a link's own commands stay in order. It writes the metadata of ``cmd_slot`` in the cycle that takes the command, and the link from the queue's old tail and the link from ``cmd_prev_slot`` in the following cycles. A pop completes two cycles after its transfer. The new head is then, in order of precedence, the successor captured in the bypass register, the head of a chain appended to that tunnel in the same cycle if the completing slot was the tail, nothing (the queue is empty) if the completing slot was the tail, or the next slot read from the SRAM. A ``CMD_ABORT_VIDEO`` is not taken in a cycle in which the pop of a queue's tail completes, whichever tunnel the queue belongs to. The walker uses the read port only in cycles without a pop.

In every cycle each link's waiting command is decoded against its tunnel's queue while the round robin chooses among the links: the tunnel as a one-hot vector, whether its queue is valid and whether the answer of its tail leaves in this cycle. That last flag is the pop pipeline's own register for a tail answer, which is set only for an answer that carries a slot, so the choice waits on no gate from the answer's valid or token bits. The hold of a command that is not urgent is formed in the same way, from the urgent flags of the other links' waiting commands and the command's own flag, all read from the receive queues' registers. The grant then selects the loads of the queue tables from these decodes. The tunnel of a pop is decoded into a one-hot register in the cycle after the pop, together with the compare of the popped slot with its queue's tail, so that in the answer's cycle the head and valid flag of the tunnel load from registers. Neither step moves an event to another cycle.

The slot manager takes no command while a link write of an earlier command is pending, and the walker does not read a slot that a pending link write targets. A chain is therefore fully linked before a ``CMD_ABORT_CHAIN`` of the same port is taken, and the walker reads each link at least two cycles after it was written. The fragment that brings a store-and-forward packet to its reserve is never linked: it is released directly, and the abort walks only the chain before it.

The abort flags are a 256-bit map in flops, apart from the slot-link SRAM. For a pop of the tail slot taken in cycle ``p`` and answered in ``p + 2``, the flag is read into the pop pipeline in ``p + 1``. An abort taken up to ``p - 1`` has set the flag by then, an abort taken in ``p`` is matched against the flag being set in ``p + 1``, and an abort taken in ``p + 1`` is matched by the answer against the flag being set in ``p + 2``. An abort that would be taken in ``p + 2`` is held back for that cycle, so the answer depends on registers alone and not on the command arbitration of its own cycle. From ``p + 3`` the abort finds the queue empty and leaves a token, and the packet is closed by a beat of its own instead of by the container's final beat. Each way the packet is closed exactly once. The abort waits only in cycles in which the answer of some queue's tail leaves, and it blocks only that port's receive queue. Holding it for any tunnel rather than its own keeps the tunnel compare out of the command choice, and it adds no case above, because a held abort behaves as one that arrives a cycle later.

A word is never read in the cycle in which it is written, because the kit's model leaves that case undefined. In the buffer this follows from the order of events: every write of a slot is presented before the slot is committed, a slot is read only after it has been popped, and a freed slot is written again only after a new allocation. In the slot-link SRAM, a pop of a tunnel is refused while a link write of the tunnel's latest command is pending (one or two cycles after the command is taken), which covers every head word that such a write can reach, and a pop whose tail gets a successor while its read is in flight takes the successor from a bypass register. In the context SRAM, a statistics update holds back another update of the same word until its write is done, a register access waits until no update is in flight, and no lookup is chosen in the cycle in which a context write is.

Egress
------

The egress scheduler keeps one round-robin pointer per adapter over the 64 tunnels. A tunnel is ready when its queue holds a container or an abort token, which the slot manager shows from its queue registers alone. It belongs to the adapter given by its class and video port, or, while an abort token waits, to the adapter that the token keeps. The scheduler chooses at most one pop a cycle into its pop register, which holds the pop until the slot manager takes it, and chooses a pop only for an adapter with no pop in flight, the one in the register included. A pop stays in flight until the end of the cycle in which its descriptor reaches the adapter, two cycles after the pop is taken, so no pop of an adapter is chosen in the cycle in which a descriptor arrives there. A start pop is presented only while its adapter has no pop in flight either, except on a video port whose pops in flight are all abort tokens, taken in the cycle before (``taken_token``) or answered in this cycle (``pr_token``). The start pop is then in flight together with up to two token pops, so a video adapter has at most three pops in flight. A token pop's answer can still carry a slot, when the token's own tunnel has a video append joined to the pop (``pr_close``, below). A token's start pop in cycle ``c``, another link's start pop for the same port in ``c + 1`` (``taken_token`` high) and a join to the first token's pop then leave two pops in flight that carry slots. The count of five descriptor entries and the order of the answers at the port still hold, because neither depends on what the earlier pops carry. The scheduler presents a pop only for a tunnel whose queue is valid or holds a token, and the queue cannot empty before the pop is taken, because only a pop of the tunnel's own adapter can empty it. That adapter has no other pop in flight, or only token pops, whose answers empty no queue, since a container joined to a token's answer never enters the queue. The slot manager takes a pop unless a link write of the tunnel's latest command is pending, which it decides by comparing the pop's tunnel with its own registers. A video append writes no link when it starts a queue, so its start pop is never refused. The start pop of a store-and-forward chain of two or more slots is refused while the chain's last link is written, and the queue is then chosen like any other ready tunnel. An Ethernet or control adapter that has taken a non-last container is given the rest of that packet before any other tunnel. The pop's descriptor (slot, tunnel, length, first, last, abort flag, token or close) reaches the adapter two cycles after the pop.

A queue that an append has just started is popped without the choice. In the cycle after the append the slot manager names the queue from its start registers (``q_start_valid``, ``q_start_tunnel``, ``q_start_adapter``), unless an abort token of the tunnel waits, and the scheduler presents that pop directly, past its pop register, when all of these hold:

- the pop register is empty,
- the adapter wants a container and has no pop in flight, or, on a video port, only pops of tokens,
- the adapter had no ready tunnel in the cycle before, where a video port counts only the tunnels with a container queued (``q_valid``),
- the adapter is not locked to another tunnel's packet.

The choice of that cycle then leaves the adapter out. Because the adapter had nothing else ready, the start pop never passes a tunnel that the round robin would have served first, other than one that holds only an abort token for a video port. Such a token carries no latency bound and goes out after the container, since a start pop held back behind it would cost the container its start pop and the join below (design review, T4). The start pop moves the adapter's pointer like a chosen pop. A started queue that misses its start pop is chosen like any other ready tunnel. A video abort that leaves a token names the token in the start registers in the same way, for the token's port, so an idle port pops the token without the choice too.

A video append that is taken in the cycle after the pop of its tunnel's token, for the token's port and with the queue empty, is answered together with that pop. The answer carries the close (``pr_close``) and the container's slot, length, first and last flags, which the slot manager registers from the command, so the container needs no slot-link read and never enters the queue. The adapter then sends the closing beat of the old packet and the container's beats in that order. An abort taken in the cycle of the answer finds the queue empty and leaves a token, so a packet that the container opens is still closed exactly once.

Each adapter reads the slot's words, sends the payload and frees the slot once it has been granted its last read. An output register at the pins is loaded whenever it is empty or the sink takes its beat, so the ready input drives the load enable directly and no beat is repeated or lost.

In a video adapter, a descriptor with the close flag marks the prefetch FIFO entry of its first beat. That entry sends a closing beat (``tkeep`` 0, ``tlast`` and ``tuser``) as soon as it is at the head, without waiting for its read data, and its own beat after it. A container of length 0 that is not a last fragment has no beat of its own and sends the closing beat alone.

Each adapter keeps its descriptors in a queue, of three entries in the Ethernet and control-bus adapters and of five in a video adapter. ``want`` is a register, loaded in every cycle with whether at most two descriptors are held, counting one that arrives in that cycle and one that leaves in it. The leaving descriptor is counted a cycle late so that neither the read grant nor the decode of a descriptor taken straight from the slot manager reaches ``want``.

Three entries are exactly enough for the Ethernet and control-bus adapters because of the scheduler's rule above. A pop chosen in cycle ``c`` (or a start pop presented in ``c``) sees every earlier descriptor already in the queue, and ``want`` in ``c`` allows at most two of them. No other descriptor arrives before the popped one, which therefore finds at most two held and takes the third entry. If the scheduler could choose a pop in the cycle in which a descriptor arrives, the registered ``want`` would not yet count that descriptor and a fourth could arrive. While the port is held (``eth_out_tready`` or ``cbus_out_ready`` low) and its tunnels have containers queued, the adapter fills all three entries.

A video adapter needs exactly five, because its start pop can be presented while the pops of two tokens are in flight. Let a pop be taken in cycle ``c``, which for a start pop is the cycle in which it is presented. ``want`` in ``c`` was loaded at the end of ``c - 1`` and allows at most two descriptors held, counting every one that arrived by ``c - 1``. The slot manager takes one pop a cycle and answers it exactly two cycles later, so the only descriptors that ``want`` does not count are those of the pops taken in ``c - 2`` and ``c - 1``, which arrive in ``c`` and ``c + 1``. The popped descriptor arrives in ``c + 2`` and finds at most those four, so it takes at most the fifth entry. The count does not depend on what the earlier pops were, so a run of three or more tokens of other links in consecutive cycles needs no further entry. Each token of such a run can be start-popped while the two before it are in flight, and a container's start pop after the run finds only the last two in flight. The start registers name one queue a cycle, so a token's start pop and a container's start pop never fall in the same cycle. A pop in flight that carries a slot holds back every start pop of its port (``start_busy``), so the pops ahead of a start pop can be in flight only if they are tokens. A chosen pop is chosen only while no pop of the adapter is in flight, and while it waits in the pop register no start pop is presented and no other pop of the adapter is chosen, so it finds at most the two descriptors counted by ``want`` and takes at most the third entry. Chosen pops alone fill three entries, as in the other adapters. The fourth is used only behind a token and the fifth only behind two.

At full rate one descriptor is read while the next one waits and the pop of a third is in flight or already answered. When the descriptor being read leaves a full queue in cycle ``p``, ``want`` is low in ``p + 1`` and high in ``p + 2``, the pop is chosen in ``p + 2`` at the earliest and taken a cycle later, and its descriptor arrives in ``p + 5`` at the earliest, while two descriptors are still held. When a full container, a packet's last fragment of one to four bytes and the next container are held, the fragment leaves a cycle after the full container and the next container's first read is loaded as soon as the read register and the FIFO have room, so ``eth_out`` sends every beat back to back. An Ethernet port at full rate sends a full container in 13 back-to-back beats, which is faster than one container per 16 cycles on a link. An idle adapter keeps ``want`` high, so the start pop and the pipeline of section "Latency" are unchanged.

Because an adapter has one pop in flight at a time, chosen pops bring it at most one descriptor every four cycles: a pop chosen in cycle ``c`` enters the pop register, is taken in ``c + 1`` at the earliest, and its descriptor arrives in ``c + 3`` at the earliest, so the next pop can be chosen in ``c + 4``. A run of packets of fewer than four beats each therefore leaves idle cycles at the port whatever ``want`` does. The control-bus adapter's FIFO holds two slot words, which covers a word of four beats but not a shorter one. When a container's last slot word holds six bytes or fewer and another container follows, ``cbus_out`` idles after it for as many cycles as that word has beats fewer than four, two cycles after a 52-byte container (design review, N3).

.. list-table:: Beats per container of length ``n``
   :header-rows: 1

   * - Port
     - Beats
     - Last beat
   * - ``vidN``
     - ``ceil(n/8)``, bytes in ``tdata`` from bit 0, ``tkeep`` marks them
     - ``tlast`` if the container is the packet's last fragment or its packet was aborted, then also ``tuser``
   * - ``eth_out``
     - ``ceil(n/4)``, ``tkeep`` marks the bytes
     - ``tlast`` on the packet's last fragment
   * - ``cbus_out``
     - ``ceil(n/2)``, an odd final byte in bits 7:0 with bits 15:8 at 0
     - ``last`` on the packet's last fragment

A container of length 0 sends nothing unless it closes its packet, in which case it sends one beat with no bytes (``tkeep`` 0, or data 0 on ``cbus_out``). ``tdest`` and ``cbus_out_tunnel`` carry the tunnel. A video port interleaves tunnels at container boundaries only. The Ethernet and control ports never interleave packets.

Downstream
----------

``eth_in`` and ``cbus_in`` each feed an assembler behind a registered ready output with a two-entry skid buffer. The first beat of a packet names its tunnel (``eth_in_tdest``, ``cbus_in_tunnel``), which must stay the same until the last beat. Every ``eth_in`` beat but the last of a packet carries four bytes, and a last beat's ``tkeep`` is contiguous from byte 0 and may be 0. The packet is cut into containers of 52 bytes (13 Ethernet beats or 26 control beats) and a final one with the rest, which is full when the length is a multiple of 52. A last beat with ``tkeep`` 0 closes the packet in the container that holds the beat, which has length 0 when the bytes before it are a multiple of 52.

Before each container the assembler looks up the tunnel. A packet whose tunnel is disabled or of another class (Ethernet for ``eth_in``, control for ``cbus_in``) is accepted and discarded to its last beat and counted in ``DS_DROPS``. Otherwise the assembler waits until the tunnel has downstream credit (a record of its present epoch has gone out on its link, and its downstream sent count minus the far end's released count is below its downstream limit) and the framer of the tunnel's link has a free buffer. It then claims the framer, fills its buffer and hands the container over with ``fw_done``. The credit is taken at the handover. ``ds_take_valid`` pulses with the tunnel in the next cycle, and the engine's sent count rises by one two cycles later. The container's sequence number is the count that its lookup read, which is the count before it, because only the tunnel's own assembler takes that tunnel's credit and its next lookup reads the count at least two cycles after the step. The two assemblers work independently and may fill two framers at once. When both are ready to hand over in the same cycle, the control-bus assembler waits one cycle, so the engine gets one take a cycle.

Each reverse framer holds one data container buffer and builds credit containers from its record queue. The ingress holds one credit for each framer's buffer. It takes the credit when an assembler claims the framer, before the first write, and the framer returns it with a one-cycle pulse once the buffer's last payload word has moved into the send register, 8 cycles before the container ends. With one buffer per framer and the assembly of a container taking 13 to 26 cycles, downstream data alone fills about a third of a reverse link. It computes the CRC a byte at a time and sends word 15 last. It chooses between a waiting credit container and a waiting data container as given in "Sending records".

An enable clear reaches the ingress as it reaches the link ports (``dis_valid``, section "Internal interfaces"). The ingress marks an assembler whose tunnel the clear disables while the assembler holds a packet of that tunnel, from the packet's first lookup to the handover of its last container. The container that the assembler holds is then never handed over. It is discarded with the rest of its packet and counted once in ``DS_DROPS``:

- A marked lookup answer, or a container that waits for a lookup, for credit or for its framer, is discarded before it claims a framer.
- A container that is being filled stops before its next beat. The ingress frees the claimed framer and restores that framer's buffer credit itself, since the framer never saw the container and returns no ``fb_credit`` for it. Nothing was taken, so the tunnel's sent count and the engine's record of a container on its way to the link (``ds_waiting``) are untouched.

The mark is removed only when the assembler is idle between packets, so the rest of a packet is discarded even if the tunnel is enabled again in a new epoch before the rest arrives. The two assemblers can drop in the same cycle, so each drop is held in a flag and ``ev_ds_drop`` pulses for one flag a cycle, the Ethernet one first.

.. list-table:: Enable clear against a downstream container
   :header-rows: 1

   * - Cycle
     - Event
   * - ``a - 1``
     - the engine applies the write of ``ENABLE0`` or ``ENABLE1``
   * - ``a``
     - enable flop clear and ``cx_ack`` high, so a lookup that reads the enable from here on answers "disabled"
   * - ``a + 1``
     - ``dis_valid`` from the register block, and the last answer that read the enable set (read in ``a - 1``) is in the ingress's capture register
   * - ``a + 2``
     - clear captured in the ingress, and a handover in this cycle still goes ahead
   * - ``a + 3``
     - mark set, so the tunnel's packet is discarded from its next step on, whatever the assembler waits for
   * - ``a + 4``
     - take of a handover in ``a + 2`` registered in the engine
   * - about ``a + 20`` or later
     - a context write of the tunnel can be taken, so every take of ``a + 2`` or earlier has been counted in the old context, and the write stops the engine from leaving a container still in the framer's buffer out of the new epoch's count

A container that was handed over by cycle ``a + 2`` is sent on its old link in its old epoch, and it counts in the old epoch's sent count. A container whose answer came in ``a + 1`` cannot have been handed over by ``a + 2``, because filling a buffer takes at least 13 cycles. The framer holds one data container and starts it at its next boundary, behind at most the rest of a credit container, so it is on the link by about ``a + 70``. Without the mark, and with the credit taken at the claim, a container that waited for its framer across a reconfiguration took its credit after the context write had cleared the counts. The new epoch's sent count then held a container that went out in the old epoch on the old link, and ``ds_waiting`` was set for the new link, where no framer would clear it (design review, D1).

Latency
-------

The latency of a container is the number of core cycles from the clock edge that samples its last word at the link pins to the edge at which its first payload beat is taken at a video port, with ``tready`` high. The bound is 12 cycles without contention, that is while the block holds no other data container, upstream or downstream (its own credit containers do not count), and no other container was on the same link in the 32 cycles before. A credit container just ahead on the same link delays the next container by up to 7 cycles, because its 13 records leave the write staging ahead of the next container's payload, at most five of them waiting for the context engine's answer at a time. With at most one command and two statistics events queued the records are passed one a cycle, in cycles 1 to 13 after the credit container's CRC word. The 7 cycles are derived for the slower rate of five records in every six cycles, which holds with two commands or three events queued. The records are then passed in cycles 1 to 15, so the next container's seven slot words leave the staging one a cycle from its own cycle 0 and the last one is written in cycle 7. It is then decided in cycle 8 instead of cycle 1. The record answers alone would allow the decision in cycle 6, since the last answer is taken in cycle 4 and the prepared decision is fresh again two cycles later. A timeout that comes due meanwhile is taken beside the records and never pauses them (section "Entry actions"). This figure is derived from the RTL and is not measured by the testbench. In the table, cycle ``k`` lies between edges ``k`` and ``k + 1``.

.. list-table:: Uncontended pipeline
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - CRC word in the pin register, CRC compared, the decision prepared from the header, the lookup and the open entries
   * - 1
     - CRC result and write count applied to the prepared decision, command loaded into the port's send register
   * - 2
     - command crosses the buffer field into the slot manager's receive register
   * - 3
     - command taken, metadata write presented
   * - 4
     - tunnel queue valid, start registers name the queue, start pop taken, slot-link read presented
   * - 5
     - slot-link read in the SRAM
   * - 6
     - descriptor at the adapter
   * - 7
     - adapter presents the read of slot word 0, crossbar grant
   * - 8
     - buffer SRAM read
   * - 9
     - capture register
   * - 10
     - crossbar register, output register loaded at the end of the cycle
   * - 11
     - first beat valid at the pins, taken at edge 12

The pipeline gives 12 cycles, exactly the bound. The decision is split over cycles 0 and 1 without a cycle of its own: everything that it reads apart from the CRC result and the write count is in registers by cycle 0, since the header, the lookup and the slot are known many words before the CRC word. Without contention no record or other decision is taken in cycle 0. The bound's definition of contention does not exclude an idle timeout or an enable clear of another open entry, so the port keeps such an abort out of cycles 0 and 1 (see "Entry actions"). No timeout is taken in cycles -3 to 0, while the container's last four words are due, and one picked for cycle 1 waits behind the decision. This holds for a container whose last four words come with at most two idle cycles in a row between them. After three idle cycles in a row there the hold ends, so that a link that stops cannot hold the timeouts for good, and an abort of another entry taken then can delay the container past the bound as it did before the hold (section "Entry actions"). A video abort whose command reaches the slot manager in cycle 2 or earlier leaves a token that goes out by its own start pop, so the scheduler's pop register is empty for the container's start pop in cycle 4. A token chosen through the pop register would still hold it in cycle 4, and the container would then be chosen like any other ready tunnel and reach its port after 13 cycles. The command of an abort taken in cycle 2 is taken in cycle 4, after the container's command, and its token comes after the start pop. The command's registers at both ends of the buffer field add cycle 2. The choice over 64 tunnels and the slot-link read address cannot share one cycle after placement, so a chosen pop waits a cycle in the pop register. A choice in cycle 3, from the command waiting in the receive queue, would depend on the queue and the command arbitration in the same cycle, and on run 17 that path missed setup by 1.3 to 2.0 ns after the tree. The start pop avoids both. It is presented in cycle 4 from the start registers, through one multiplexer in front of the read address, so the read leaves in the same cycle as it would from the pop register. Through the choice and the pop register the latency would be 13 cycles. The slot manager decodes the commands against their queues alongside its choice and decodes an answer's tunnel a cycle ahead, and neither moves a row of the table: the command is taken in cycle 3, the queue is valid and named by the start registers in cycle 4, and the start pop is taken in cycle 4 because a video append that starts a queue leaves no link write pending. The latency run of the testbench measures it on the RTL.

A token that another tunnel's video abort leaves for the container's own port can still have its pop in flight in cycle 4. An abort taken by the port in cycle -1 is taken by the slot manager in cycle 1, named by the start registers and popped in cycle 2, and its descriptor reaches the port in cycle 4. The container's start pop is presented in that same cycle, because a token's arriving descriptor does not hold back a start pop on its port (section "Egress"), so the table holds. If it were held back, the container would be chosen in cycle 5, popped in cycle 6 and its first payload beat taken at edge 14. An abort taken by the port in cycle -2 or earlier has its token's descriptor at the port by cycle 3. A token of the same port popped in cycle 3, which needs a video abort from another link taken by the slot manager in cycle 2, is still in flight in cycle 4. It does not hold back the start pop either, because a token in flight leaves a video port free for a start pop and a port's ready tunnels that hold only a token are not counted. Without that, the container would be chosen in cycle 6 at the earliest and its first payload beat taken at edge 15. This case is derived from the RTL, and the testbench covers it only on the path of a container that aborts its own packet (below). Both tokens are in flight in cycle 4 when the slot manager takes video aborts of two other links in cycles 1 and 2, for example after one enable write that clears open packets on both links, so that their tokens are popped in cycles 2 and 3. The start pop still goes out in cycle 4, because every pop in flight on its port is a token. While the second token's pop held back the start pop in the cycle of the first token's descriptor, the container was chosen in cycle 6, popped in cycle 7 and its first payload beat taken at edge 15.

Another link's command can reach the slot manager in the same cycle as the container's append (cycle 3). If it is an abort of an idle timeout, an enable clear or a record, it waits a cycle behind the urgent append (section "Reassembly buffer and slots"), so the table holds. Taken first, it moves the append and its start pop a cycle later, which the testbench measured as 13 cycles before the hold. An urgent command of another link belongs to another container, which is contention.

A container that aborts its own tunnel's open video packet (a first fragment, or a sequence gap, while the packet's last fragment never came) is held to the same bound, and the old packet's closing beat must reach the port before the container's first beat. The port takes the abort as its action in cycle 1 and decides the container two cycles later (section "Entry actions"), so the append reaches the slot manager in cycle 5 instead of cycle 3. The abort's token is named in the start registers and popped in cycle 4, and the append, taken in the cycle after that pop, is answered with it in cycle 6 (section "Egress"). The descriptor thus reaches the adapter in the same cycle as on the normal path, and the closing beat takes the FIFO entry of the first read two cycles ahead of its data.

.. list-table:: Pipeline of a container that aborts its tunnel's open video packet
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - CRC word in the pin register, the abort of the open packet prepared
   * - 1
     - abort applied, ``CMD_ABORT_VIDEO`` loaded into the send register
   * - 2
     - abort crosses the buffer field, the container's decision prepared again against the freed entry, no timeout taken
   * - 3
     - abort taken into an empty queue, token set and named by the start registers, container decided and its append loaded into the send register
   * - 4
     - token's start pop taken, append crosses the buffer field
   * - 5
     - append taken, joins the token's pop in flight, metadata write presented
   * - 6
     - close and container descriptor at the adapter
   * - 7
     - adapter presents the read of slot word 0, crossbar grant, FIFO entry marked for the close
   * - 8
     - buffer SRAM read, closing beat loaded into the output register
   * - 9
     - capture register, closing beat valid at the pins, taken at edge 10
   * - 10
     - crossbar register, output register loaded at the end of the cycle
   * - 11
     - first payload beat valid at the pins, taken at edge 12

Without the token's start pop the token would be chosen in cycle 4 and popped in cycle 5, and the append in cycle 5 would then start a queue behind the token. Its pop would wait for the token's answer in cycle 7, and the first payload beat would be taken at edge 17. The join needs the append exactly one cycle after the token's pop, which the two-cycle spacing of the port's actions gives without contention. The ``test=random_ready`` run measures this case with the next sequence number and after a sequence gap.

The port takes no timeout in cycle 2 (section "Entry actions"). No decision is ready in that cycle, so an idle timeout or enable clear of another entry would otherwise be taken there, and the port would send three commands in three cycles against two command credits. The append would then wait for a returned credit, reach the slot manager in about cycle 8, miss the join and give the first beat at about edge 17. With the hold, the append takes the second credit in cycle 3 and is taken in cycle 5 as in the table. The timeout is taken in cycle 4 at the earliest, and its command waits for the credit that the abort's take returns, so it reaches the slot manager after the append and any token that it leaves goes out after the container's descriptor. The ``test=random_ready`` run covers it (case "T6 latency of a first fragment against another entry's timeout"). Before the hold, a simulation of the case with another video tunnel of the same link and port timing out around the decision took the first payload beat 20 cycles after the last word at the four timer offsets at which the other packet was closed 14 cycles after the last word, and 12 cycles at every other offset.

Another tunnel's token for the same video port does not hold back the start pop of the container's own token in cycle 4, whether its descriptor arrives in cycle 4 (its abort taken by its port in cycle -1) or its pop was taken in cycle 3 (a video abort of another link taken by the slot manager in cycle 2). Both pops are in flight together and the join is kept. Before that, the second case missed the join and gave 19 or 20 cycles. Two tokens of other links popped in cycles 2 and 3 do not hold it back either, and the join is kept with three pops in flight on the port. While they did, the join was lost and the first payload beat was taken at edge 19. An abort of another link that reaches the slot manager in cycle 3 or 5 waits behind the container's own abort or append, which are urgent, and its token goes out after the container. Taken first, it moved the own abort to cycle 4 (17 cycles) or the append to cycle 6, past the join (15 cycles). The ``test=random_ready`` run measures these cases, with the other tunnel on the same port (case "T4 first fragment that aborts its packet against a token pop on its port"), with the other tunnel on ``vid1`` on the normal path and on this one (case "T5 append against another link's abort in the slot manager"), and with two tunnels of other links on the same port, both closed by one enable write, on both paths (case "T7 container against two other links' token pops on its port").

Credit arithmetic
-----------------

The far end's PHY and logic are assumed to add 8 cycles each way and 4 cycles for its CRC check. Because a framer's records are read up to four records ahead (see "Sending records"), a release can just miss a credit container that has not started yet. The worst credit loop for one container at full rate is: the container itself (16 cycles), commit, egress and release (24), the rest of a credit container during which the next one's first records are read (21), a data container that the alternation puts first (64), the credit container that carries the record read before the release (64), another data container (64), the credit container that carries the release (64), the PHY both ways (16) and the far end's check (4), 337 cycles in all. A link at one container per 16 cycles therefore needs ``ceil(337 / 16) = 22`` slots of credit in flight.

Each link's pool carries that credit for its video tunnels, so one tunnel alone runs at full rate. A video tunnel's reserve only guarantees progress when the pool is taken by others. A store-and-forward tunnel needs a reserve of at least its largest packet: 30 slots for a 1,518-byte Ethernet frame and 5 slots for a control message of at most 256 bytes. The reserves of the tunnels that are enabled or still hold slots and the four pools must sum to at most 248 slots, so that a container within credit always finds a free slot. Each pool counts as its ``POOL`` size or as the slots that it has in use, whichever is larger. A disabled tunnel's queued containers keep their slots, so its reserve counts until its occupancy is 0, and the slots that it holds beyond its reserve stay in its link's pool in use, also after ``POOL`` is written lower. The bound is the buffer's 256 slots less the ``PREFETCH_SLOTS`` (four ports of ``PREFETCH_DEPTH`` 2) that the link ports can hold or have in flight, because those slots belong to no tunnel. An idle port keeps its prefetched slots for good, so with a bound of 256 a full buffer can leave a busy port without a slot for a container within credit. ``STATUS`` flags a configuration that breaks either rule.

The sustained workload runs ``OPEN_ENTRIES`` video tunnels on each link with a reserve of 2 and a pool of 24 slots per link, which sums to ``4 * (2 * OPEN_ENTRIES + 24)`` slots.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 13.33 ns
     - everything but the register port
   * - ``reg_clk``
     - 40 ns
     - register port, asynchronous to ``core_clk``
   * - ``scan_clk``
     - 40 ns
     - every register in scan shift, through ``tas_clock_mux``

In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In ``shift`` mode both are 1 and both clock trees run on ``scan_clk``. In ``scan_mode`` the synchronized resets are held inactive and every SRAM is deselected.

``core_rst_n`` and ``reg_rst_n`` assert asynchronously and are released through ``tas_reset_sync`` (two flops) in their own domains.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``core_rst_n``
     - 4 ``reg_clk`` cycles (160 ns)
     - every core register: enables, counts, queues, free map (all slots free), open entries, framers, adapters, core-side registers (``CONTROL`` to its reset value, counters to 0). The context SRAM keeps its contents, context words 1 to 3 included.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (160 ns)
     - the register port's own handshake state only

The core reset is 4 register-port cycles long so that the register side sees the core in reset before it can end. While the core is in reset, the link ports, the downstream slaves and the adapters accept and send nothing (``eth_in_tready`` and ``cbus_in_ready`` are 0, every ``valid`` output is 0), and the register port answers every access with ``reg_err`` instead of waiting for the core. An access in flight when the core reset starts ends with ``reg_err``, unless the core's acknowledge was already on its way to ``reg_clk``, and then it ends normally. The core may still have carried out an access that ends with ``reg_err``. The reset clears every register that such an access can change except the context SRAM, so a context write in flight when a core reset starts may have been stored, with the counts in words 1 to 3 cleared in whole or in part. Read word 0 back after the reset. A register-port reset alone leaves traffic running with its configuration. An access in flight when it starts is abandoned: the core side completes it without raising its acknowledge, and the register side accepts no new access until the core side's acknowledge has returned to 0.

The register side learns of a core reset, and of its end, through a two-flop synchronizer, so an access that starts within 4 ``reg_clk`` cycles after ``core_rst_n`` rises may still be answered with ``reg_err``. A later access completes normally.

Internal interfaces
-------------------

Every internal interface is synchronous to the core clock. ``valid`` with ``ready`` (or ``req`` with ``gnt``) transfers in a cycle in which both are high.

An interface between the link lanes (link ports and framers) and the east region (context engine, slot manager, adapters and downstream ingress) can span about 2 mm, and such a wire takes about a whole cycle at the slow corner. The interfaces were designed while the lanes stood west of the buffer field, and they still serve with the lanes east of it (section "Floorplan"). Every signal of such an interface therefore leaves a register in the sender and is captured in a register in the receiver before it feeds any logic, and no grant or ready depends on the other side's request. Flow control is by credit: the sender counts the free entries of the receiver's buffer and gets each one back from a registered pulse. The sending registers carry the signal's name with ``_q`` and the capture registers with ``_in_q`` (for example ``lk_req_q`` in the link port and ``lk_req_in_q`` in the context engine), and each stays in the unit on its own side so that placement keeps it there.

- Lookup (link ports and downstream ingress to the context engine): ``lk_req`` pulses for one cycle with ``lk_tunnel``, which the requester holds until the answer. A requester has at most one lookup outstanding, so the engine keeps one request register per requester and no grant returns. The engine takes one captured request a cycle in round robin, and three cycles later ``lk_rsp_valid`` rises for the requester, with ``lk_rsp_word`` (context word 0), ``lk_rsp_enabled``, ``lk_rsp_occ_ok`` (occupancy below reserve, or pool room for video), ``lk_rsp_ds_ok`` (downstream credit) and ``lk_rsp_ds_seq`` (downstream sent count). A link port uses the answer from its capture registers, at the earliest 5 cycles after its request pulse. The downstream ingress also captures the answer before it acts on it, because ``lk_rsp_ds_ok`` is formed from the SRAM word in the cycle of the answer. The engine reads the tunnel's downstream counts for the answer a cycle before it. The sent count cannot change then, because only the assembler that waits for the answer takes that tunnel's credit, at the handover of a container, and a released count that rises in that cycle is seen by the next lookup. The context SRAM's pins are driven from registers beside the macro, so every read and write of the SRAM starts a cycle after the engine chooses it.
- Occupancy (link port to context engine): ``occ_inc`` pulses for one cycle when a slot is allocated for a tunnel. The engine captures it and applies one increment a cycle.
- Sequence check: ``fin_valid`` with ``fin_tunnel`` and ``fin_seq``, registered in the link port one cycle after the decision, for each good data container of an enabled tunnel on its own link and epoch, unless an enable clear of the tunnel reached the port after the lookup and before the cycle of the decision. The engine captures the check, registers each tunnel's hit in the next cycle and updates the tunnel's counts in the cycle after. The comparison of the check's sequence (or a record's sent count) with the expected sequence of the tunnel that the port names is made once for the port and registered with the hit (section "Counts in the context engine"). When the same port's previous check or record is written to that tunnel in the cycle of the comparison, the comparison uses the value being written instead, since no other port can change the tunnel's count. No answer returns: the link port compares the sequence of a container that continues an open packet with the entry's own expected number (the number after the packet's last good container), which equals the engine's count for the tunnel while the entry is open, because only this port's containers and records move that count.
- Records: ``rec_valid`` with ``rec_data`` for each valid record of a good credit container. The engine captures the record, registers the tunnel's hit and answers ``rec_abort`` from a register three cycles after ``rec_valid``, high when the record showed lost containers of an enabled tunnel of this link. The port captures the answer a cycle later and then aborts that tunnel's open packet. While a record is in flight the port takes no decision, and a timeout only where the aborts of the records in flight still find room (section "Entry actions"). A record waits while the aborts of the records in flight and its own would not all find room in the command and statistics queues, so with those queues empty the records are passed one a cycle.
- Far-end credit (context engine to link ports): ``holds_credit`` holds one flag per tunnel, registered in the engine and captured in every port. The idle timers use the captured flags a cycle late, which is far below the timer's resolution.
- Statistics: ``st_valid`` pulses with ``st_tunnel`` and ``st_kind`` (0 accepted, 1 dropped, 2 aborted) for each counted event of a tunnel. The engine buffers one event per port and returns ``st_credit`` when it has taken it, and the port sends only while it holds that credit, queueing up to eight events meanwhile. The engine adds one to context word 1, 2 or 3 of the tunnel by a read on SRAM port 1 and a write on port 0 four cycles later, and holds back another event for the same word until that write is done. The low and high halves of the count are added in successive cycles.
- Prefetch (slot manager to link port): ``pf_valid`` pulses with ``pf_slot`` to hand the port a slot, and the port answers every slot that a container takes with a ``pf_take`` pulse. The slot manager counts each port's slots, held or in flight, against ``PREFETCH_DEPTH``. These signals are registered at both ends like every other interface across the field.
- Buffer write: ``wr_req`` with bank, address and data is held until ``wr_gnt``.
- Commands (link port to slot manager): ``cmd_valid`` pulses for one cycle with the command, and ``cmd_urgent`` marks a command of a video container's decision (section "Reassembly buffer and slots"). The slot manager queues ``CROSS_DEPTH`` (2) commands of each port and returns a ``cmd_return`` pulse for every command that it takes. The port keeps a credit count of the free entries and sends only while it is above zero. ``CMD_LINK`` writes the metadata of ``cmd_slot`` and, with ``cmd_prev_valid``, links ``cmd_prev_slot`` to it; ``CMD_APPEND`` does the same and then appends the chain from ``cmd_head_slot`` to ``cmd_slot`` to the tunnel's queue for ``cmd_adapter`` (for a video container the chain is the slot alone); ``CMD_ABORT_VIDEO`` closes the tunnel's packet at its video port; ``CMD_ABORT_CHAIN`` frees the chain from ``cmd_head_slot`` to ``cmd_slot``, each slot credited.
- Command queue (link port): the port queues its commands in a six-entry FIFO behind its send register, seven commands in all, and sends one on each of the ``CROSS_DEPTH`` (2) credits of the slot manager's receive queue. The FIFO is local to the port, so the slot manager's receive queue and its credits are unchanged. Each entry action pushes at most one command and at most one statistics event. A record is passed to the engine only while the commands queued plus the records in flight are fewer than seven and the statistics events queued plus the records in flight fewer than eight. A timeout, an abort after an enable clear and a container decision each go ahead only while fewer than three commands and fewer than five events are queued. A timeout or an abort after an enable clear also needs the commands queued, the records in flight not yet answered, a record passed in the same cycle and itself to come to at most seven, and the same terms with the events queued in place of the commands to come to at most eight. A burst of aborts, from a credit container whose records show losses on every open entry or from an enable write that clears every open packet, is therefore paced by the queue and never overflows it. A ``CMD_ABORT_CHAIN`` is taken like any other command, since it only links its chain to the walker's list.
- Releases (link port to slot manager): ``rel_valid`` pulses with the release, and flow control is by ``rel_return`` credits as for commands. With ``rel_slot_valid`` the slot is freed and the occupancy falls; ``rel_credit`` raises the released count. A drop without a slot has ``rel_slot_valid`` 0 and ``rel_credit`` 1. A bad CRC after allocation has ``rel_slot_valid`` 1 and ``rel_credit`` 0.
- Adapter releases (``arel_valid``/``arel_ready``) free a slot and credit it. A video adapter presents each release from a register that loads only while it is empty, so two of its releases are granted at least two cycles apart. A video port that sends full containers needs one release every seven cycles. The slot manager passes every release to the context engine, one a cycle, as ``rl_valid`` with ``rl_occ`` and ``rl_credit``.
- Started queues (slot manager to scheduler): ``q_start_valid`` is high for one cycle, from a register, in the cycle after an append that found its queue empty or emptying and no abort token waiting, or after a video abort that left a token, with ``q_start_tunnel`` and ``q_start_adapter``.
- Video packets (slot manager to context engine): ``vp_valid`` is high for one cycle, from a register, in the cycle after the slot manager takes a video append that opens or closes a packet, or a ``CMD_ABORT_VIDEO``, with ``vp_open`` (1 for an opening append) and ``vp_tunnel``. The engine captures it and sets or clears the tunnel's open flag a cycle later.
- Pops (scheduler to slot manager): ``pop_valid``/``pop_ready`` with tunnel and adapter, from the scheduler's pop register or, for a start pop, from the start registers; two cycles after the transfer ``pr_valid`` carries the descriptor for ``pr_adapter``. ``taken_token`` is high, from a register, in the cycle after a pop that the slot manager took as an abort token. ``pr_token`` marks a token answered alone, and ``pr_close`` a token answered together with a container.
- Buffer read (adapter to buffer): ``rd_req`` held until ``rd_gnt``; ``rd_valid`` and ``rd_data`` three cycles after the grant, in grant order.
- Framer buffer (downstream ingress to framer ``L``): ``fw_valid`` writes payload word ``fw_index`` (0 to 12), and ``fw_done`` with ``fw_header`` (word 0) hands the container over. The ingress writes only while it holds the framer's one credit, which it takes when an assembler claims the framer. The framer returns the credit with ``fb_credit``, a one-cycle pulse, once the buffer's last payload word has moved into the send register. The same pulse tells the context engine that the container is on the link. A container that the ingress abandons after an enable clear gets no ``fw_done``, and the ingress restores the credit itself.
- Record server (context engine to framer ``L``): ``rs_valid`` pulses for the framer with ``rs_record`` (shared by the four framers). The engine holds four credits per framer after reset and sends a record only on a credit. For each record that it takes from its queue the framer pulses ``rs_free``, which returns the credit, and for a valid record also ``rs_sent`` with ``rs_sent_tunnel``, which clears the tunnel's pending flag. The server grants one framer a cycle in round robin, never the same framer in two cycles running, and never a framer whose next member is being searched in that cycle. Both exclusions are decided a cycle ahead into registers. The search takes the link's members, its last tunnel and the window that the set's walk still allows from registers loaded a cycle ahead, so a member enabled or disabled in that cycle is seen one search later, as it is when the search result waits for its grant. The window is open until the set gives its first member, and then ends at the member given last before the set, so a set gives each member at most once. The search stores whether the member that it finds lies in the window, and the grant uses that flag.
- Register access (register block to context engine): ``cx_req`` is held until ``cx_ack``, which comes with ``cx_rdata`` and ``cx_err``. ``cx_write``, ``cx_addr`` and ``cx_wdata`` are loaded before ``cx_req`` rises and stay unchanged until after ``cx_ack``, and the engine reads them in every cycle of the access.
- Enable clears (register block to link ports and downstream ingress): when the engine acknowledges a write of ``ENABLE0`` or ``ENABLE1``, ``dis_valid`` pulses with ``dis_half`` (the register written) and ``dis_mask`` (the inverted write data), from registers in the register block to registers in every link port and in the downstream ingress (section "Downstream"). A port marks each open entry whose tunnel the write leaves disabled, and the entry is then aborted like a timed-out one, one action a cycle. A packet of a disabled tunnel is therefore never continued after a new enable, and its chain is freed and credited even with the idle timer off.

  A container is decided on the answer of its lookup, which can come before the clear while its decision comes after it. Each port therefore also checks every captured clear against the tunnels of the two containers that it holds, and the decision that it prepares in the cycle of the capture already knows the clear. A decision taken in the cycle in which the port captures the clear was prepared before it and comes first. A container decided after the clear is handled as follows:

  - A packet that it opens starts with its entry marked, so it is aborted like the others. A packet that a decision in the cycle of the capture opens is marked as well.
  - A fragment that continues a packet and is not its last is committed, and the packet is then aborted like the others.
  - A last fragment that continues a packet aborts the packet instead of completing it, as a sequence gap would, and is then dropped with its slot freed.
  - It sends no sequence check (``fin_valid``), and a drop of it is not credited, because the tunnel may be enabled in a new epoch before the check or the release reaches the engine.

  Without this, a first fragment whose lookup answered "enabled" would open an entry after the clear had marked the existing ones, and with the idle timer off its entry and slot would be held until a first fragment of a new epoch aborted it, which credits the new epoch for an old container. The check and credit of a decision taken in the cycle of the capture reach the engine within a few cycles, while the tunnel is still disabled, where they are ignored.

Floorplan
---------

Data flows from west to east. The PCS pins are on the west edge, and each link word is captured, and each transmit byte launched, by a register beside its pin in a 100 um strip between the edge and the buffer field. The eight 512x32 macros form a field of two columns by four rows from 110 um to 1,636 um, row ``b`` holding bank pair ``b`` with bits 31:0 in the west macro. Rows alternate between R0 and MX, so the channel between rows 0 and 1 and the one between rows 2 and 3 hold read capture registers, and the channel between rows 1 and 2 and the top and bottom margins hold write registers. The two columns stand 160 um apart, and that gap carries the read data of the lower rows north. Soft placement blockages keep logic out of the middle of every gap of the field, so that only the registers at the SRAM pins sit there.

The link ports and framers are left to the placer, which puts them between the field and the east region, beside the units that they exchange commands, lookups and records with. On run 17 the median cell of each link port lay between 1,740 and 2,110 um in x, and the framers lay along the north edge under the Ethernet and control-bus pins. The flow can instead pack each link's port and framer into a box of a band east of the field (1,678 um to 2,106 um, ``pcs0`` at the north, setting ``TAS_PACK_LANES``), with the boxes stopping at the two read channels so that the read data of every row passes between them; packed, the lanes overflowed the global route in the band (run 16). East of the lanes, the east region holds the video adapters at the east edge, the Ethernet and control adapters and the downstream ingress under the north pins, and the context and slot-link SRAMs side by side near the south edge, above a channel for their pins, with the context engine, slot manager and scheduler above them. The register port's pins are east of those two SRAMs. The outline, macro places, pin sides and power grid are set by the flow scripts and stated in the integration notes.

The lanes stood west of the field until run 15. There, 1,115 of their nets crossed the field to the context engine, slot manager, downstream ingress and register block, against 177 to their pins. Packed behind their pins, the lanes overflowed the global route of the legalized placement in the field's channels by 23,548, and left to the placer they spread over the die, with setup 13.8 ns short before the tree. With the lanes east of the field only the PCS wires cross it, each between two registers of its lane, so it has a whole cycle. On run 17 the legalized placement routed without overflow, with setup 5.8 ns short before the tree.

The outline is fixed at RTL freeze from the first full pass (run 6). Utilization is the standard-cell area, taps included and fill and decap left out, plus the macro area, over the core area, and the target is 45% on a 3:2 core.

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells at detailed placement (run 6, taps included)
     - 1,667,820 um²
   * - Macros (eight 683.10 x 416.54 um, two 479.78 x 397.50 um)
     - 2,657,733 um²
   * - Core area at 45%
     - 9,612,340 um²
   * - Core, width rounded up to the 0.46 um site and height to the 2.72 um row
     - 3,797.30 x 2,532.32 um (9.616 mm², 45.0%)
   * - Die, with a 10 um margin on every side
     - 3,817.30 x 2,552.32 um

The width is the square root of 1.5 times the core area (3,797.17 um) and the height is the width over 1.5 (2,531.45 um), each rounded up. ``scripts/outline.tcl`` repeats the computation on any placed database.

Clock distribution
------------------

``core_clk`` and ``scan_clk`` enter side by side at the middle of the west edge, and the core tree's clock mux (``u_core_clock_mux``, a ``mux2_8``) stands at those two pins, so one trunk serves both modes. From the mux a placed ``clkbuf_16`` trunk runs to a branch point near the centre of the core, and two levels of eight arms each carry it to 64 taps over the logic. Each arm has its own ``clkbuf_16`` at the branch point, so every tap is the same number of stages from the pin. The trunk is routed on met3 and met4 at twice the minimum width and spacing. The tree builder works only below the taps, and every clock gate is the last stage: the gate, or a copy of it with the same ``CLK``, ``GATE`` and ``SCE`` nets, drives at most 45 fF of its own flops directly. Ungated flops and the SRAMs hang on ``clkbuf_16`` leaves at the same depth. After the tree is built, early trunk arms are padded with ``clkbuf_16`` stages and their drivers weakened until the mean arrival at each tap's sinks meets the latest tap's. The scripts that do this are ``flow/clock_leaves.tcl`` and ``flow/clock_trunk.tcl``, and they find every object by query.

.. list-table:: Stages from the pin to a flop on the longest path
   :header-rows: 1

   * - Stage
     - Cell
     - Drives
   * - 1
     - ``mux2_8``
     - the first trunk buffer, beside it
   * - 2
     - ``clkbuf_16``
     - 2.0 mm of trunk to the first branch point
   * - 3
     - ``clkbuf_16``
     - one arm of the first level, up to 2.2 mm, to eight arm drivers
   * - 4
     - ``clkbuf_16``
     - one arm of the second level, about 0.7 mm, to a tap
   * - 5
     - ``clkbuf_16`` (tree builder)
     - the tap's root, about four clusters over 0.3 mm
   * - 6
     - ``clkbuf_16`` (tree builder)
     - one cluster of up to 20 gates and leaves
   * - 7
     - ``sdlclkp_4`` or ``clkbuf_16`` leaf
     - up to 45 fF of flops (a leaf up to 0.10 pF)

The register port's mux (``u_reg_clock_mux``) stands at the ``reg_clk`` pin on the south edge. Its scan input comes from an arm of its own at the second-level branch point nearest to it, so that in shift mode the register tree is as many trunk stages from ``scan_clk`` as the core tree's taps. The register tree below the mux is built by the tree builder.

Stage budget
~~~~~~~~~~~~

The budget is taken from the kit's Liberty tables by ``scripts/clock_budget.py``. A trunk wire is taken at 0.215 fF and 0.078 ohm a micrometre (met3's capacitance, and half the resistance for double width), each trunk run ends at the eight drivers of the next level, and the path's slew is carried from stage to stage.

.. list-table:: Cost of one stage
   :header-rows: 1

   * - Stage
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clkbuf_16`` repeated every 1 mm, per mm
     - 0.58 ns
     - 0.34 ns
     - 0.24 ns
   * - ``clkbuf_16`` repeated every 2 mm, per mm
     - 0.48 ns
     - 0.28 ns
     - 0.20 ns
   * - ``mux2_8`` at the pin
     - 0.31 ns
     - 0.18 ns
     - 0.13 ns
   * - ``sdlclkp_4`` driving 45 fF
     - 0.49 ns (slew 0.24 ns)
     - 0.25 ns (slew 0.15 ns)
     - 0.16 ns (slew 0.11 ns)

.. list-table:: Insertion delay of the longest path, seven stages
   :header-rows: 1

   * - Pin
     - Trunk runs
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - middle of the west edge (chosen)
     - 2.0, 2.2 and 0.7 mm
     - 4.14 ns
     - 2.41 ns
     - 1.67 ns
   * - middle of the south edge
     - 1.3, 2.2 and 0.7 mm
     - 3.88 ns
     - 2.26 ns
     - 1.56 ns

The farthest registers are 5.1 mm from the middle of the west edge and 4.4 mm from the middle of the south edge. A pin at the south edge saves 0.26 ns at ss, but it moves the clock away from the PHY, which drives it from the west, and it still misses 3.5 ns at ss. The pin therefore stays at the west edge.

Seven stages is the least this tree can have: the mux, three trunk runs to fan out to 64 taps, a root and a cluster level below each tap to reach about 4,500 gates and leaves, and the gate. At 0.4 to 0.5 ns a stage at ss, those seven stages cost 3.4 ns with 2.9 mm of trunk (runs of 1.2, 1.2 and 0.5 mm), so the 3.5 ns limit at ss would need every register within about 3.2 mm of the pin, about a 2.6 x 1.7 mm core. On this outline the realistic figure at ss is 4.1 to 4.3 ns from the tables, plus what the balancing adds to the early taps' side of the skew, and the insertion delay at ss is listed as a known miss. At tt and ff the same tree has 1.1 ns and 1.8 ns of margin against 3.5 ns.

The trunk is balanced once the tree builder has built below the taps. Each arm of a level is timed at twelve settings (none to three clkbuf_16 pad stages in front of a clkbuf_16, clkbuf_8 or clkbuf_4 driver), and each arm then takes the setting whose mean arrival at its gates and leaves comes nearest to the latest arm's at its fastest setting. On run 19's tree this narrowed the spread of the taps' mean arrivals at ss from 0.60 ns to 0.19 ns.

Skew is measured over the clock pins of registers, clock gates and SRAMs. A gate's clock pin is one stage ahead of its flops, so the skew holds at least one gate delay (0.49 ns at ss, 0.25 ns at tt and 0.16 ns at ff), and the trunk and the tree builder's subtrees must agree within the rest of the 0.6 ns.

Clock gates (``tas_clock_gate``, test enable on ``scan_en``) sit on the wide enabled registers: write staging, prefetch FIFOs and credit arrays.

A gate's enable must settle a gate and leaf delay before its flops' clock edge, so a gate is used only where its enable comes from registers, directly or through a small decode. Where the enable is known a cycle ahead, it is registered a cycle earlier. Registers that load on a decision made in their own cycle take a data enable instead, because moving that decision a cycle earlier would add a cycle to the path or lose a load (the queue tables would lose an append taken in the cycle in which the pop of the last queued slot completes). Registers that the receiver reads only with a valid are loaded every cycle.

The tables give the choice for each group.

.. list-table:: Gated groups of the link ports and the slot manager
   :header-rows: 1

   * - Group
     - Load decided by
     - Enable
   * - link port: low half of a slot word
     - the word position, from the pin registers
     - clock gate
   * - link port: write staging entries
     - the arriving word and the write pointer, from the pin registers
     - clock gate
   * - link port: container header, context and slot
     - ``sof`` in the pin register, the lookup response, the prefetch count
     - clock gate
   * - link port: buffer write output entry (bank, address)
     - the write grant of the same cycle, read only with ``wr_req``
     - data enable
   * - link port: buffer write data pair and spare entry
     - the tail pointer and the spare entry's valid flag, loaded in every cycle while free
     - data enable
   * - link port: open entries and their expected sequence
     - the decision of the same cycle, prepared a cycle ahead
     - data enable
   * - link port: prepared entry action
     - none
     - every cycle
   * - link port: command and statistics queue entries
     - the write pointer and the queue count, loaded in every cycle while free
     - data enable
   * - link port: command send register
     - the decision of the same cycle
     - data enable
   * - slot manager: queue head, tail, adapter and appending link of each tunnel
     - the command taken and the pop completing in the same cycle
     - data enable
   * - slot manager: abort token of each tunnel and video port
     - the video abort and the pop taken in the same cycle
     - data enable
   * - slot manager: command and release receive queues
     - the receive register alone (every arrival is stored, and the read pointer steps past an arrival taken at once)
     - data enable

.. list-table:: Load enables of the context engine, framers and downstream ingress, and of the link port's context interfaces
   :header-rows: 1

   * - Unit
     - Registers
     - Load enable
     - Kind
   * - ``tas_ctx_engine``
     - route, class, epoch and reserve of each tunnel
     - ``load_q``, the context write registered a cycle after it is presented
     - gate
   * - ``tas_ctx_engine``
     - expected sequence of each tunnel
     - ``fin_hit_q``, ``record_hit_q`` or ``load_q``, each tunnel's hit decoded from the capture registers and registered a cycle ahead
     - gate
   * - ``tas_ctx_engine``
     - downstream sent count of each tunnel, loaded from the one shared incrementer
     - ``take_select_q`` or ``load_q``, the take decoded and registered a cycle ahead
     - gate
   * - ``tas_ctx_engine``
     - downstream released count of each tunnel
     - ``record_hit_q`` or ``load_q``
     - gate
   * - ``tas_ctx_engine``
     - lookup answer (``lk_rsp_enabled``, ``lk_rsp_occ_ok``, ``lk_rsp_ds_seq``)
     - ``lookup_stage2_valid``
     - gate
   * - ``tas_ctx_engine``
     - record to the framers (``rs_record_q``)
     - ``record_send``, the grant registered
     - gate
   * - ``tas_ctx_engine``
     - context SRAM pin registers, counts read for a record or status word
     - none
     - every cycle
   * - ``tas_ctx_engine``
     - register access result (``cx_rdata``, ``cx_err``)
     - ``access_finish``, decided in the cycle
     - data enable
   * - ``tas_ctx_engine``
     - pending, fetched and epoch-sent flags, occupancy, released offset, counts of the reports to ignore
     - set and cleared by decisions of the cycle
     - data enable
   * - ``tas_ctx_engine``
     - sequence comparison of each port, reserve comparisons of each tunnel, halves of a statistics count
     - none
     - every cycle
   * - ``tas_ctx_engine``
     - status counts held for a ``TUNNEL_STATUS`` read
     - the access state register
     - data enable
   * - ``tas_link_rx``
     - context fields of a container (video port, reserve)
     - the lookup answer, known in its capture cycle
     - data enable
   * - ``tas_link_rx``
     - answer capture registers, ``rec_data_q``
     - none
     - every cycle
   * - ``tas_rev_framer``
     - payload buffer words
     - ``fw_valid_in_q`` with ``fw_index_in_q`` decoded
     - gate
   * - ``tas_rev_framer``
     - header word
     - ``fw_done_in_q``
     - gate
   * - ``tas_rev_framer``
     - record queue entries
     - ``rs_valid_in_q`` with the write pointer decoded
     - gate
   * - ``tas_rev_framer``
     - send register
     - container start or byte lane 3, from the framer's own state registers
     - gate
   * - ``tas_rev_framer``
     - CRC
     - ``active`` and the word index
     - gate
   * - ``tas_rev_framer``
     - interface capture registers
     - none
     - every cycle
   * - ``tas_ds_ingress``
     - skid buffer entries
     - the pin registers' beat and the write pointer
     - gate
   * - ``tas_ds_ingress``
     - framer bus data and header (``fw_data``, ``fw_header``)
     - none, the framer reads them with ``fw_valid`` or ``fw_done``
     - every cycle
   * - ``tas_ds_ingress``
     - lookup answer capture registers
     - none
     - every cycle
   * - ``tas_ds_ingress``
     - enable-clear capture registers (``dis_half_in_q``, ``dis_mask_in_q``)
     - none, read only with ``dis_valid_in_q``
     - every cycle
   * - ``tas_egress_vid``
     - release entries
     - entry 0 while it is empty, entry 1 on a release that finds entry 0 full
     - data enable
   * - ``tas_egress_vid``
     - closing flag of each prefetch FIFO entry
     - the entry's push, and the output register's load of the same cycle
     - data enable

Open items
----------

These items are known in the current RTL and are not yet settled.

- The context engine is about 34,400 cells without buffers and ties on the synthesized netlist, against a plan of 2,500, and the block about 100,600 (synthesized netlist of commit 32947f9) against the size check's 102,000. Each tunnel keeps 77 flops of counts, context and flags, and selects the updates of its own link's port from four ports (section "Counts in the context engine"). Synthesized alone, one tunnel's logic is about 310 cells, of which the selection of the expected sequence and the downstream released count from the member port takes about 64, the two counts that step by one about 70 and the reserve comparisons about 36. On the synthesized netlist with ideal wires and high-fanout nets buffered, the worst path into an engine register ends at 7.34 ns (7.29 ns with a comparison in each tunnel), the per-port sequence comparison at 7.23 ns and the shared sent count at 6.86 ns. Each bit of the shared sent count is one net to 64 tunnels, which placement repair must buffer.
- The link port's entry decision was one cycle deep (the tunnel match against every open entry, the decision and the data enables of the entry's fields), and after run 19's tree stage its paths missed setup at ss by up to 1.065 ns on placement parasitics, with 1,143 failing endpoints over the four ports. The decision is now prepared a cycle ahead (section "Entry actions") and the buffer write has a spare entry. On the synthesized netlist with ideal wires and high-fanout nets buffered, the worst path into a link port register fell from 10.35 ns to 6.73 ns, and the path from another port's write request through the buffer's arbitration fell from 7.49 ns to 6.03 ns, of which about 1.7 ns is left in the port after the grant. No placed run has been made with this RTL yet, and the paths from the write grant still carry the buffer's arbitration and the wire from the field.
- The slot manager searched the free map for its lowest free slot and cleared that slot in the same cycle, and after run 20's placement those paths missed setup at ss by up to 5.43 ns (160 free-map endpoints), with the queue tails 2.16 ns short behind the pop answer's valid flag. The search now runs in two registered stages (section "Reassembly buffer and slots"), and the command choice reads the tail answer's flag from its register. On the synthesized netlist with ideal wires and high-fanout nets buffered, the worst path into the free map fell from 7.21 ns to 4.05 ns, the deepest path of the search ends at 5.13 ns, and the worst path into a queue tail fell from 6.75 ns to 5.99 ns. That tail path now starts at a command receive queue, and about half of it is the fan-out of the grant and of the chosen slot to the 64 tails. No placed run has been made with this RTL yet.
- The hold of a command that is not urgent adds one term, from the receive queues' registers, to each link's eligibility ahead of the slot manager's round robin, whose grant drives the slot-link SRAM's write address and the queue tails. The video start pop's busy term now also reads ``taken_token`` and the scheduler's own record of the last take, all registers, and the video ports' ready flags for the start pop take a second OR over the 64 tunnels into a register. The fifth descriptor entry of each video adapter adds 24 flops behind its own clock gate and one bit to each of the queue's two pointers, which now wrap at 5, and the head descriptor is read through a 5:1 multiplexer instead of a 4:1 one. None of this has been synthesized or placed yet.
- The timeout hold of the link port keeps the class of the arriving container and a count of idle cycles at the pins (three flops a port), both loaded from the pin registers, and adds their terms to the choice of a timeout. A timeout taken beside records in flight adds two 4-bit sums and compares (commands or statistics events queued, records in flight not yet answered and ``record_load``) and the record answer's abort to the choice of a timeout, so ``record_load`` now feeds that choice instead of the reverse. Neither has been synthesized or placed yet.
- The two added entries of each link port's command FIFO (design review, H5) add 106 flops a port, one bit to each FIFO pointer and a 6:1 multiplexer in front of the send register, which loads on the action of the same cycle. This has not been synthesized or placed yet.
- The write staging still has one spare entry behind a credit container only while its records pass at least five in every six cycles. With three or more commands or four or more statistics events queued through the records, they pass more slowly, and a data container right behind can still overrun the staging and be dropped. No testbench case reaches that, and how often it can occur has not been worked out.
- The abort tokens per video port, the appending link of each queue and the join of an append to its token's pop add about 1,800 cells to the slot manager and 60 to each video adapter. The join's slot register hangs on the command slot's fan-out to the 64 queue tails. On the synthesized netlist at ss with ideal wires and no buffering it is reached at 10.91 ns with 1.84 ns of slack, against 1.61 ns for the tails on the same net, and the start register's valid flag is reached at 7.04 ns against 6.81 ns before, through the decode of the commands rather than the choice. The slot-link SRAM's read address is reached at 7.16 ns against 6.57 ns, because the pop's tunnel from the scheduler's pop register now also selects the second token vector and takes one more buffer level. No placed run has been made with this RTL yet.
- The context engine chooses its SRAM read (a register read, five lookup requesters in round robin, or a statistics update) and drives the read-address register at the SRAM pins in one cycle. On the synthesized netlist with ideal wires that path arrives at 6.6 ns at ss, and after run 19's tree stage it missed setup by 0.89 ns. A register between the choice and the pin register adds a cycle to every lookup, and the latency run then measures 13 cycles, because the lookup answer reaches the link port just in time for the container's decision. The cycle has to be won back on the lookup's path before that register can be added.
