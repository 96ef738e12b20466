Design review
=============

The plan was reviewed against the requirements before any design work. Each finding below was shown with a concrete failing case, and the plan was corrected wherever a fix is given. The change to the credit protocol that followed (per-link pools, sent counts in records, epochs in headers) was reviewed in the same way, and its results are in the second table. Faults that the Murphi models found later are in the Murphi models document, section "Results".

In the tables, the specification is the tunnel adapter switch specification and the interface is the tunnel adapter switch interface. Every section named in the second table is in the specification. Bench runs are named by their plusargs in ``design.json``, and model runs by their names in ``model/run.sh``.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An Ethernet tunnel with a limit of 2 slots takes fragments 0 and 1 of a 1,518-byte frame (30 containers). The adapter waits for the last fragment, no slot is freed and no credit returns, so every frame over 104 bytes is lost.
     - serious
     - A store-and-forward tunnel's reserve holds its largest packet (30 slots for a 1,518-byte frame, 5 for a 256-byte control message). A packet is aborted only when its own fragments fill the reserve. Reserves and pools sum to 256 slots or less, and ``STATUS`` flags a breach (specification, "Credit arithmetic" and "Aborts").
     - The ``test=store_forward`` run (64-, 200- and 1,518-byte frames and 256-byte control messages at the workload's reserves, all intact, no abort). The ``test=store_forward`` run (a packet longer than its reserve is aborted, counted and credited). ``messages-ethernet``.
   * - R2
     - A bad CRC, a drop, a lost credit container or a core reset leaves the far end with fewer credits than the block counts. At a BER of 1e-12 a link loses a container every few minutes, so tunnels die within hours.
     - serious
     - Records carry cumulative counts and are resent every refresh interval. A bad-CRC container is credited by the next sequence gap, and epochs separate the counts before and after a reset (specification, "Credit protocol").
     - The ``test=errors`` run (CRC errors on about 1 in 200 containers a link, one corrupted credit container per reverse link, one core reset alone; after a drain every far-end credit equals its limit and ``container_cycles`` is back to 16). ``messages-video``, ``messages-ethernet``.
   * - R3
     - ``vid0_tready`` or ``eth_out_tready`` held low longer than the idle timeout, which AXI4-Stream allows, stops credit returns. The far end stops, and the open packet times out and is aborted.
     - serious
     - The idle timer runs only while the far end holds credit for the tunnel (specification, "Open entries").
     - The ``test=stall`` run (each ready held low for ten times the timeout in mid-packet, no abort; a last fragment lost during a stall is still aborted after release).
   * - R4
     - The unit estimates sum to 36,000 cells at 8 entries, so about 5 entries fit, while the workload interleaves 8 tunnels. The credit loop is about 230 cycles once a reverse data container and the credit container are counted, not 200.
     - serious
     - ``OPEN_ENTRIES`` is defined once in ``tas_pkg`` for the RTL and the testbench, and the workload interleaves exactly that many tunnels. The credit loop is derived with PHY and far-end latency (252 cycles, 16 slots a link) and carried by each link's pool (specification, "Credit arithmetic").
     - The ``test=workload`` run at ``OPEN_ENTRIES`` with every reverse link loaded by downstream data and the PHY latency in the far-end model (``container_cycles`` at most 16). The ``test=entries`` run (one tunnel more is dropped, counted and credited).
   * - R5
     - Contexts live only in an SRAM that no reset clears. A container in the first cycle after reset reads a random enable, route and limit, so X reaches slot allocation and ``vid0_tvalid``.
     - serious
     - 64 enable flops cleared by core reset gate every lookup, and software writes a context before it enables the tunnel. The free map is in flops, all free after reset. "No free slot" has a defined outcome (specification, "Container outcomes"; interface, "Context").
     - The four-state check (``make fourstate``) and the ``test=unconfigured`` run (SRAMs at X, containers on all four links from the first cycle after each reset, no configuration: outputs known, every container dropped and counted, no slot taken).
   * - R6
     - With ``tready`` captured in a pin register, the output register sees the old ready at the transfer edge, so a beat is repeated or lost. A registered ``eth_in_tready`` lets one more beat in after the block stops.
     - serious
     - Each master's ready input drives its output register's load enable directly. Each slave's ready output is registered behind a two-entry skid buffer (interface, "Ports").
     - The ``test=random_ready`` run (protocol assertions and a scoreboard on all six handshake ports, ready toggled at random every cycle).
   * - R7
     - From a west-middle clock pin, sinks at the north-east corner are about 4.3 mm away, and a default tree gives 3.7 to 4.4 ns of insertion delay at ss against the 3.5 ns limit.
     - serious
     - The plan's budget of about 3.15 ns at ss was wrong. A ``clkbuf_16`` stage costs 0.40 to 0.60 ns at ss, and the trees built so far have about ten stages from the pin to a flop (specification, "Clock distribution"). A designed tree with a stage budget replaces the default one, and the target stays 3.5 ns at every corner (see R18).
     - ``scripts/clock_report.sh`` (insertion delay and skew at every corner and mode) on every run. As run, the item is open: 9.161 ns at ss on run 7's routed tree and 6.401 ns at ss, 3.721 ns at tt and 2.582 ns at ff at run 8's tree stage.
   * - R8
     - met1 rails and met4 straps over the whole core would short to the SRAMs, which obstruct met1 to met4 and have met4 pins on both long edges.
     - serious
     - met1 rails and met4 straps stop at each macro's halo. Only met5 crosses the macros, tied by via4 to each ring's vertical met4 bars (integration notes, "Power grid").
     - Sign-off grid, routing, DRC and LVS on the first full pass. The floorplan check in CI holds the grid layers.
   * - R9
     - Seven of the nine ``addr1`` bits and ``csb1`` of the 2 KB macro are at its bottom-right corner and right edge, not beside ``dout1`` on the top edge.
     - minor
     - The read-address registers are placed at each macro's bottom-right corner, and their nets are counted in the write channel's budget.
     - The floorplan check of pin sides and the first global-route congestion map per channel.
   * - R10
     - The four macro rows take 1,666 of the 2,180 um core height, which leaves about 100 um for each gap and no room to widen one.
     - minor
     - Gap widths are set from a count of the nets that pass them, only each macro's own registers go in its channel, and an overflow is cured by moving logic out.
     - The first global route, with overflow reported per channel.
   * - R11
     - ``cells = 68000`` allows 102,000 synthesized cells, because the size check allows 1.5 times the setting.
     - minor
     - None. The setting is twice the estimate on purpose, because synthesis settings alone move the count by half. ``OPEN_ENTRIES`` holds the planned size, and the README reports the count against the estimate.
     - The cell count of each synthesis in ``runs/``.
   * - R12
     - The limit pattern ``reg*`` also matches ``reg_clk`` and ``reg_rst_n``.
     - minor
     - None. A port with no input delay is not held to a budget, so the asynchronous reset is judged by its own bound, and a clock source is not a data port.
     - ``signoff run --early`` with the ``func`` constraints.

Review of the credit protocol
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Held for the plan
     - Fix in the specification
     - Covered by
   * - C1
     - On a busy reverse link a credit container went out ahead of data at every boundary where one was due. With records pending after every release and resent every refresh, downstream data could wait without bound.
     - yes
     - When both wait, the framer sends the kind that it did not send last ("Sending records").
     - The ``test=review`` run (``eth_in`` and ``cbus_in`` saturated while the ``test=workload`` runs: each reverse link carries data in at least every other container, ``container_cycles`` at most 16). ``messages-credit-first``.
   * - C2
     - With credit per tunnel only, a link with one active video tunnel holds 2 slots in flight against a 16-slot loop, so the tunnel runs at an eighth of the link rate.
     - yes
     - Each link has a shared pool for its video tunnels, and reserves plus pools sum to 256 slots or less ("Upstream credit" and "Credit arithmetic").
     - The ``test=review`` run (one video tunnel a link at full rate, ``container_cycles`` at most 16). ``messages-pool``, ``messages-slots-short``.
   * - C3
     - When every outstanding container of a tunnel is corrupted, the far end has no credit and sends no data, so the sequence gap that would credit the lost containers is never seen and the tunnel hangs.
     - yes
     - The far end's record carries its cumulative sent count, and the block credits the gap it shows and aborts the open packet ("Upstream credit").
     - The ``test=review`` run (all outstanding containers of one tunnel corrupted, the tunnel recovers from the far end's record alone). ``messages-no-sent-count``.
   * - C4
     - After a core reset the block restarts its counts and the far end takes them from the new record, but containers sent before that record arrives are still counted, so the far end ends with the wrong credit.
     - yes
     - Every header carries the tunnel's epoch and a container of another epoch is dropped uncounted. Software writes a new epoch before each enable, and the context SRAM keeps the old one through a reset ("Epochs"). The models add that each enable takes the previous epoch plus one.
     - The ``test=errors`` and ``test=resets`` runs (core reset alone with containers in flight on every link, then reconfiguration: stale containers counted in ``DROPS``, full credit after a drain). ``messages-no-header-epoch``, ``messages-epoch-any-other``.
   * - C5
     - An Ethernet tunnel with a complete frame queued behind a stalled ``eth_out`` reaches its reserve with the first fragments of the next frame, and the credit-limit rule aborts that healthy frame.
     - yes
     - A packet is aborted only when a non-last fragment brings its own fragment count to the reserve ("Aborts").
     - The ``test=store_forward`` run with ``eth_out_tready`` held low across a frame boundary. ``messages-occupancy-abort``.
   * - C6
     - A stray container on one link, for a tunnel of another link, was credited to that tunnel, so the owner's far end gained a credit for a container that it never sent.
     - yes
     - A stray is dropped and counted in the receiving link's ``DROPS``, and the owner's released count is unchanged ("Container outcomes").
     - The ``test=review`` run (containers for a tunnel of link 0 sent on link 1: ``DROPS`` of link 1 rises, the tunnel's released count in ``TUNNEL_STATUS`` does not). ``messages-credit-strays``.

Review of the revision after the first full pass
------------------------------------------------

The revision that registers every interface across the buffer field and replaces the clock budget was reviewed against the budgets and at mode changes in the same way. The last column gives each covering run's result on the RTL before the registered interfaces, that is with the open items of the specification still in it. On the RTL with the registered interfaces (commit aed1981) every one of these cases passes. A directed case is named as the testbench prints it, and a run in which a case fails stops there and prints that case's name before ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 23 23 15

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
     - State as run
   * - R13
     - Prefetched slots fall outside the 256-slot rule. Links 0 to 2 carry four video tunnels each (reserve 2, pool 24), four Ethernet tunnels have 30 and eight control tunnels 5, exactly 256. Link 3 is idle and keeps its prefetched slot. With ``eth_out_tready`` low, the 256th container is within credit but finds no free slot and is dropped.
     - serious
     - Enabled reserves plus the four pools sum to at most 256 less the slots that the link ports can hold or have in flight, in the specification, the ``STATUS`` check and the message model. The testbench takes that figure from ``PREFETCH_SLOTS`` in ``tas_tb_pkg`` (4), which must equal the specification's.
     - The ``test=stall`` run, case "R13 slot bound": four video tunnels on each of links 0 to 2, four Ethernet and eight control tunnels, reserves and pools at 252 slots, link 3 idle and all four egress ports held. Every far end spends all its credit (252 containers outstanding), ``DROPS`` stays 0 on every link, ``free_slots`` is at most 4, and every credit is back after the drain. Case "R13 STATUS bound": one slot more sets ``sum_error``. The ``test=stall`` buffer fill runs at the same bound.
     - "R13 slot bound" passes: the far ends spend all 252 credits, ``DROPS`` stays 0 and ``free_slots`` reads 4. "R13 STATUS bound" fails, because ``STATUS`` still flags only a sum over 256 (it reads 0x01000000 at 253 slots). The message model holds no prefetched slot yet.
   * - R14
     - A framer asks for a record two bytes ahead, while request, engine register and answer take at least 3 cycles, 6 with four framers. After a core reset all framers start together, every record arrives late and is replaced by an unused one. If the grant clears the pending flag, the new epoch never reaches the far end and upstream traffic stops.
     - serious
     - The record server fills a small record queue in each framer ahead of need, with the framer's free entries as credit, and a pending flag is cleared only when its record is sent.
     - The ``test=resets`` run, case "R14 epochs after a core reset": a core reset of the minimum length while all four reverse links send, then the tunnels of all four links enabled in one write with the refresh off. Every far end must take every new epoch within 480 cycles of the enable, and traffic resumes and drains with full credit. Case "R14 enable in mid-traffic": one more tunnel on every link enabled in one write while every link carries traffic both ways, with the same bound.
     - Both cases pass. The far ends took the new epochs 91 cycles after the enable following the core reset and 152 cycles after the enable in mid-traffic.
   * - R15
     - ``fb_free`` is a level flag across the field. Ethernet hands a container to framer 0 in cycle k, and the fall of ``fb_free`` reaches the ingress about three cycles later, so a waiting control message overwrites payload words 0 and 1. The CRC covers what is sent, so the far end accepts the corrupted container, and the control container is counted as sent but never goes out.
     - serious
     - No level flag crosses the field. The ingress holds one credit per framer, takes it at the first write and gets it back by a registered pulse.
     - The ``test=review`` run, case "R15 one framer, two assemblers": Ethernet frames and control messages for link 0 at once. Every downstream container arrives intact, and the model's count, the far end's count and the block's record agree for both tunnels.
     - Passes.
   * - R16
     - An enable registered a cycle earlier breaks same-cycle loads. An append of slot Y taken in cycle c must meet a pop of the last slot X that completes at c+1. With the tail update a cycle late the pop empties the queue, Y is never popped, and its slot and credit are lost. Write staging on ``wr_gnt`` and pending flags on a record grant are of the same class.
     - serious
     - Early registration only where the enable is known a cycle ahead from registers. Registers loaded on a decision of the same cycle take a data enable, and the specification records the choice for each gated group.
     - The ``test=random_ready`` run, case "R16 append at completion": single-container packets on one tunnel of each adapter, the starts on each link spaced by every interval from 16 to 40 cycles, with every ready high and then random. Every container arrives once and in order, ``free_slots`` is 256 and every credit is back. The mutants in the queue tables.
     - Passes.
   * - R17
     - The latency becomes 13 cycles once the command is registered at the slot manager, and the latency table has no spare cycle.
     - minor
     - The specification's latency table shows the cycle won back on the same path.
     - The ``test=latency`` run, which fails above 12 cycles and prints ``FIGURE latency_cycles``.
     - Passes at 12 cycles.
   * - R18
     - The designed tree cannot reach 3.5 ns at ss. The farthest registers are 4.4 to 5 mm from a west-edge pin, the floor is about 3.6 ns and a realistic tree 4.0 to 4.3 ns (about 2.4 ns at tt and 1.7 ns at ff). A clock gate that is the last stage drives at most about 45 fF for 150 ps at tt.
     - minor
     - The target stays 3.5 ns at every corner. The derivation states the ss figure and the stage count that the outline needs, with the pin's position part of it, and tt and ff must meet.
     - ``scripts/clock_report.sh`` at every corner and mode on the routed layout, and the sign-off clocks check.
     - Not yet run on a routed layout with the new tree.
   * - R19
     - The register-port clock mux cannot stand at both of its pins, because ``scan_clk`` enters at the west edge and ``reg_clk`` at the south edge, about 4.5 mm away.
     - minor
     - The register tree's scan input is taken from a tap of the core trunk near the register block.
     - The shift-mode part of ``scripts/clock_report.sh`` and the scan shift simulation (``scripts/scan_shift.sh``) on the routed layout.
     - Not yet run on a routed layout with the new tree.

The two faults in the specification's open items have directed cases of their own, built from the traces in the Murphi models document, section "Results". Case "enable cleared with an open video packet" (``test=entries``) clears the enable of a tunnel whose packet has lost fragment 1, with the idle timer off. The packet must be closed at once, and fragment 2, sent in the new epoch with the sequence number that the old packet expects, must be dropped and credited. Case "enable cleared with an open Ethernet frame" (``test=store_forward``) clears the enable with one frame queued behind a held ``eth_out`` and two fragments of the next frame open. The occupancy must fall at once to the queued frame's slot, and the context write must succeed once that frame is sent. Case "downstream sent count counts containers on the link" (``test=registers``) has the far end check that no record counts more downstream containers than have arrived or are still in the PHY. On the RTL before the registered interfaces all three fail, as the open items say. The video packet is not closed within 200 cycles of the enable clear. The Ethernet tunnel's occupancy stays at 3 after the clear instead of falling to 1. A record on link 3 counts 2 downstream containers as sent when 1 has arrived and none is in the PHY.

Review of the specification
---------------------------

Two reviews of the specification after the registered interfaces looked at the slot interfaces (cases S1 to S9) and at the context and credit interfaces (cases C1 to C10). Where both found the same fault, the case carries both names. Each serious case has a directed case of its own, placed last in an existing run so that a failing case stops only its own run. The cases drive ports and registers alone, and each names itself in its error lines. The last column gives the result on the RTL of commit 74bc1f8. With the link port's fix for S1/C3 (commit fd1c4e1) that case passes too. Case C2 failed on commit aed1981 because its stimulus did not reach the case, and it passes with the stimulus of commit 58efa7c.

.. list-table::
   :header-rows: 1
   :widths: 8 34 34 24

   * - Case
     - Failing case
     - Covered by
     - State as run
   * - C2
     - A record read into a framer's queue in the old epoch goes out after software has disabled the tunnel, written the next epoch and enabled it, and clears the new epoch's pending flag, so the new epoch never reaches the far end while the refresh is off.
     - The ``test=review`` run, case "C2 stale record and a new epoch": tunnel 0 is the first of link 0's members and the refresh is off. Downstream data keeps reverse link 0 busy, and the only upstream traffic on the link is one video container a round, so that only enables make records pending. Each round waits for the credit container that the video container's release starts on ``pcs0_tx`` and enables a second member of link 0 during it, so the next fill starts as that container ends and tunnel 0's record waits behind the data container that follows. The round then disables tunnel 0, writes the next epoch and enables it, with the first write requested 11 to 27 cycles after the container's class byte. The far end must take every new epoch within 480 cycles, the tunnel's next record after an old one must be in the new epoch and in the next credit container (at most one data container later), and in at least one of 12 rounds a record of the old epoch must leave the block after the new enable has taken effect (taken as 12 cycles before the write's handshake ends).
     - Passes on commit 58efa7c. Both rounds run reached the case, and the far end took the new epochs 205 and 201 cycles after the enable. A sweep of the request delay reaches the case from 6 to 32 cycles after the class byte. In the traced round the old record was read 10 cycles before the clear took effect and entered the send register 17 cycles after the enable, and the record of the new epoch followed in the next credit container, 128 cycles later. An engine in which any sent record clears the pending flag fails the case, because the far end never receives the new epoch. With full-rate video on link 0 the same engine passes even in rounds that reach the case, since each release starts a fill that carries the new epoch, so the case keeps upstream traffic to one container a round.
   * - S1/C3
     - An enable clear acknowledged after a first fragment's lookup but before its CRC word finds no open entry to mark, so the fragment opens an entry for a disabled tunnel, and with the idle timer off the entry and its slot are held for good.
     - The ``test=store_forward`` run, case "S1/C3 enable clear against a packet's open": one Ethernet tunnel a link, idle timer off, a first fragment on each link released at its own offset from one ``ENABLE0`` write that clears all four, the offsets swept in one-cycle steps from 20 cycles before the write to 7 after it. Each fragment must be dropped or aborted, ``free_slots`` must read 256 after each round, and the first record of the next epoch must show nothing released.
     - Fails. Fragments released 4 to 7 cycles after the write are dropped and those released 20 to 16 cycles before it are aborted, but the three released 15 to 13 cycles before it open entries that hold their slots (``free_slots`` 253, occupancy 1 on tunnel 21). The run stops in that round, so the offsets after it are not reached.
   * - S3/C6
     - Aborts of every open entry of a link in one burst, from one credit container or one enable write, come faster than the port's command queue drains.
     - The ``test=entries`` run, case "S3/C6 abort burst on one link": every entry of link 0 holds an open Ethernet packet of three fragments while video runs at full rate on links 1 to 3. The packets are aborted by one far-end credit container that shows the lost last fragments, then again by one ``ENABLE0`` write. Every chain must be freed and credited and every video container delivered.
     - Passes.
   * - S4
     - On a control tunnel with a reserve of 2, the link of fragment A to B and the abort of the chain from A reach the slot manager back to back, so the walker may read A's next slot before it is written and free an unrelated slot.
     - The ``test=latency`` run, case "S4 walker against a link write": 10 control packets of three fragments on a tunnel with a reserve of 2 while video runs on links 1 to 3. ``STATUS`` is read throughout and ``free_slots`` must never exceed 256, and after the drain it must read 256 with every count matching the model.
     - Passes, with 91 reads of ``STATUS`` during the aborts. Slot numbers are not visible at the ports, so a slot freed twice is seen only through ``free_slots`` and a slot freed in place of another only at the end of the drain or as corrupted data.
   * - S5
     - An abort of a video packet taken in the cycle of the pop of its queued tail, or the cycle after, may lose the close or send it twice.
     - The ``test=random_ready`` run, case "S5 video abort against a pop": six fragments of a video packet wait behind a held ``vid1`` and the first fragment of the next packet aborts it. ``vid1`` is released at offsets from 14 to 4 cycles after that fragment starts, which moves the pop of the tail from after the abort to before it. There must be exactly one close each time, and the sweep must show the close both on the tail's last beat and as an empty beat.
     - Passes. The close is on the tail's last beat at offsets 14 to 7 and an empty beat at offsets 6 to 4.
   * - S2/C4
     - A tunnel disabled with containers queued behind a held ready, rewritten with a new epoch and enabled would credit the old containers to the new epoch.
     - The ``test=registers`` run, case "S2/C4 reconfiguration with containers queued": the interface's rule is followed with eight containers queued behind a held ``vid1``. The enable clear is requested as the seventh container's header arrives, so that it meets that container. The context write is refused while the occupancy is not 0, succeeds once it is 0, and the first record of the new epoch and ``TUNNEL_STATUS`` show nothing released. The new epoch's traffic then drains with full credit.
     - Passes. The rule is in the interface specification, section "Context", and the block enforces it by refusing the context write. An earlier form of the case cleared the enable after polling the occupancy, and with its start moved by 22 to 50 cycles (a trial, not kept) 20 of 51 start offsets failed because the bench's model was wrong, not the block. The block takes an enable write 8 core cycles after ``reg_req`` rises, and there the clear came after the lookup of the packet's seventh container and before its decision. The clear aborted the packet first, so the container was dropped and the packet was closed on the sixth container's last beat, as the interface allows (section "Where requests meet": the order of an enable change and a header is free, and a fragment whose packet the clear aborts first is dropped). The model took the clear only once the write's handshake had ended, 23 cycles after ``reg_req`` rose. A fragment that continues an open video packet and ends while an enable write clearing its tunnel is in progress is now optional in the model, and the scoreboard accepts the close either after it or ahead of it. The case now meets that window at its own timing, the seventh container is dropped and the close comes on the sixth, and the same trial passes at all 51 offsets. Open weaknesses: a first fragment or a store-and-forward fragment that arrives during an enable clear is still predicted from the end of the handshake, the tunnel's counts are not checked between such a clear and the next context write, and no case shows a dropped last fragment of a video packet.
   * - S6
     - A credited drop of a middle fragment does not abort its packet, so a video packet closes with a hole and no ``tuser``.
     - No test. The block does what the container outcomes table states, and a change needs a decision in the specification first.
     - Covered since by the two L4 cases of the ``test=entries`` run (review of the link port's prepared decision), which fail on the RTL at 5b6751d.
   * - S7
     - One pop register can hold up every adapter behind a waiting append while the walker frees a long chain.
     - Gone with the start pop. A tunnel is ready only once its append has been taken, so the pop register never holds the pop of a waiting append.
     - Not run.
   * - S8
     - ``free_slots`` plus the occupancies equals 256 only at rest, and the width of an adder for the sum is not stated.
     - No test of its own. The testbench compares ``free_slots`` with 256 only at rest, and case "S4 walker against a link write" checks that it never exceeds 256 during traffic.
     - Not run.
   * - S9
     - A corrupted header charges its slot to another tunnel for a few cycles.
     - No test. The charge lasts less than one register read, so the ports cannot show it, and the ``test=errors`` run checks every tunnel's credit after CRC errors.
     - Not run.
   * - C1
     - The 337-cycle credit loop holds only for links with 13 members or fewer, and with 26 members the idle-timeout rule can abort a packet that waits for credit after a lost credit container.
     - No test. The case is in the credit arithmetic and the idle-timeout rule, and every bench run sets the idle timeout far above the derived minimum.
     - Not run.
   * - C5
     - A far-end record whose sent count is one below the block's expected count causes a spurious abort.
     - No test. On an in-order link a far end's record never counts fewer containers than the block has taken, so the case needs a far end that breaks the protocol.
     - Not run.
   * - C7
     - A register access can be starved by back-to-back statistics updates.
     - No test of its own. The interface specification has an access and the updates alternate, and the ``test=errors`` run reads accepted counts during full traffic, each access bound by the testbench's time-out of 400 ``reg_clk`` cycles.
     - Not run.
   * - C8
     - The order of two assemblers claiming one framer in one cycle is not stated, nor what a context write does to a taken container in the framer buffer.
     - In part by case "R15 one framer, two assemblers" in the ``test=review`` run. No test of a context write during a framer's container.
     - Not run.
   * - C9
     - The idle-timeout minimum uses a 256-cycle loop where the arithmetic gives 337 cycles.
     - No test. It is a figure in the specification.
     - Not run.
   * - C10
     - Two full-rate links on one video port offer 0.875 beats a cycle against 0.873 sustained.
     - No test of its own. The ``test=workload`` run offers each video port two links' worth of video and holds every link at 16.0 cycles a container.
     - Not run.

Review of the floorplan revision
--------------------------------

Moving the buffer field to the west edge and the link lanes into a band east of it (specification, "Floorplan") was reviewed in the same way before its first full placement. The last column gives the state on runs 16 and 17.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 25 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by, and state
   * - F1
     - The flow buffers every port before global placement, so each PCS input reaches its capture register through a ``buf_1``, and each transmit register drives its port through one. A move that looks for registers on the port's own net finds none, and the buffer, left where the placer put it, can stand in the field, so that a PCS bit crosses the field twice within its 4.2 ns.
     - serious
     - The global-placement hook moves the port buffer and the registers behind it beside the pin, and stops with the names of any PCS port that has not exactly one buffer with only registers behind it.
     - The placement log of every run (``tas: 352 port buffers and registers moved beside the 176 pins pcs*``). The stop was seen on a netlist whose port buffers were delay cells.
   * - F2
     - Scan chains were cut into eight strips by x and each strip ran up one half and down the other, sorted by y alone. The chain that holds the west strip's pin registers also holds about 2,100 of the band's registers, and it alternated between them, which adds about 430 nets of 0.8 to 2.1 mm across the field's channels.
     - serious
     - Each chain runs up and down columns at most 150 um wide, so a link crosses the field only where a column's registers change channel.
     - The scan stitching of runs 16 and 17, and the global-route probe of run 17's legalized placement (no overflow).
   * - F3
     - With the lane boxes split only 10 um apart in the middle of the two read channels, the read data of two rows (128 capture nets and about 80 read-address nets a channel) must cross 428 um of packed lanes to reach the east region.
     - minor
     - The lane boxes stop at the read channels and split at the middle channel, at a lane density of 0.48 to 0.49 instead of 0.42.
     - The global-route probe of run 16's legalized placement, with the lanes packed: 13,401 overflow, most of it in the band's north half. The flow leaves the lanes to the placer (run 17: no overflow), so the boxes are not used.
   * - F4
     - A check that fails only when no register moves lets a single port whose capture register has another load stay unmoved, 1.7 to 2.1 mm from its pin.
     - minor
     - The same stop as for F1, for every PCS port.
     - As for F1.
   * - F5
     - About 20 leaf buffers serve the strip's 352 registers and cells over 2.45 mm of the west edge. If their arm arrives last, padding the other arms adds about 0.4 ns to the insertion at ss.
     - minor
     - None needed. An arm of its own from the clock mux, padded to the others, would serve the strip if it did.
     - ``scripts/clock_report.sh`` after the tree stage, and the mean clock arrival at the PCS registers. On run 19's tree (placement parasitics, ss, func) the 359 registers within 100 um of the west edge have their clock at 4.557 to 5.172 ns, mean 4.919 ns, against a mean of 4.950 ns over all registers, so the strip's arm does not arrive last and sets no padding. Measured with a one-off timing session on the tree database, not with a project script.

Review of the start pop
-----------------------

The change that pops a queue started by an append from the slot manager's start registers, and holds a video abort that meets its tail's answer (specification, "Egress" and "Aborts"), was reviewed from the requirements and the specification against latency, throughput, credit, reset, fairness and the ports. It found no fault in the change. It found one fault that is older than the change and that the start pop can also reach, and it listed the cases that no directed test covers.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 23 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and state
   * - P1
     - An abort token waiting in an empty queue stores no adapter, so it goes to whichever adapter the tunnel's next append names. With ``vid0_tready`` held low, a tunnel's only container is popped and freed (occupancy 0), its enable is cleared (the token waits), its context is rewritten to ``vid1`` and enabled, and its next append starts the queue on ``vid1``. The token is then answered on ``vid1`` as a closing beat that closes nothing, and the aborted packet on ``vid0`` is never closed. With an Ethernet context the token is dropped the same way.
     - minor
     - The token keeps the video port named by the abort command (the port of the packet that it closes). While it waits, the slot manager offers the tunnel to that adapter alone and names no started queue of the tunnel, so the token is answered on ``vid0`` ahead of the container appended for ``vid1``, which waits for the token's pop. The occupancy rule is unchanged (specification, "Reassembly buffer and slots" and "Egress").
     - The ``test=stall`` run, case "P1 close of a packet moved to vid1", and the ``test=registers`` run, case "P1 close of a packet moved to eth_out", each the last case of its run. The tunnel's only container (a first fragment of 24 bytes) leaves its slot for a held ``vid0`` (occupancy 0), five single-container packets of another tunnel fill the port, and the enable is cleared with the idle timer off. The context is then rewritten to ``vid1`` (or to Ethernet) by the interface's rule and enabled, and a packet of one container is sent before ``vid0`` is released. One empty closing beat (``tkeep`` 0, ``tlast`` 1, ``tuser`` 1) is expected on ``vid0``, and only the new packet on its own port. Both failed on the RTL before the fix (on ``vid1`` the closing beat came where the new packet's first beat was expected, and with the Ethernet context ``vid0`` sent no close within 400 cycles of its release), and both pass with it. A block that counts the waiting close in the occupancy makes the rule wait for it, and the case then releases ``vid0`` before the context write.
   * - P2
     - A start pop must not pass a tunnel that the round robin would serve first. The rule that the adapter had no other ready tunnel in the cycle before is not tested: the bench passes with it removed.
     - minor
     - None needed in the RTL.
     - The ``test=order`` run, case "P2 start pop against the round robin", on tunnels 16, 17 and 18 of ``vid0``. Five containers of tunnel 16 fill the held port. Tunnel 17's container is queued either well ahead of tunnel 18's, or 4 cycles ahead of it at the pins of another link, and tunnel 18's starts an empty queue. ``vid0`` is released 8 to 12 cycles after tunnel 18's header, and tunnel 17 must be served first in each of the 10 rounds. Passes. In a copy of the RTL with a display at the rule, the rule decides at offset 10 in both forms, and with the rule removed in that copy the case fails at offset 10 of the first form (tunnel 18 served before tunnels 16 and 17). A lead of one cycle at the pins was tried and does not fix the order of the appends, because containers one cycle apart at the pins of links 0 and 1 were appended in the other order. The appends in consecutive cycles are therefore not reached from the ports. With the abort hold removed, case "S5 video abort against a pop" still fails.
   * - P3
     - No directed test reaches an abort taken exactly two cycles after its tail's pop, a start pop refused by a pending link write of its tunnel (an Ethernet or control chain of two or more slots), or a token that still waits when the context changes. The random runs reach the abort hold only by chance, and the pipeline model has one tunnel for each adapter.
     - minor
     - None needed in the RTL.
     - Three cases, all passing. The ``test=random_ready`` run, case "P3 abort two cycles after the tail's pop": a first fragment waits as its tunnel's only queued container behind a plugged ``vid0``, the first fragment of the tunnel's next packet aborts it, and ``vid0`` is released 4 to 8 cycles after that fragment's header. Each round closes the packet once, by an empty beat up to offset 6 and on the tail's last beat from offset 7, and in the copy of the RTL with displays the abort is held back once, at offset 6. Case "S5 video abort against a pop" also reaches the hold once in its sweep, and it stops the run first when the hold is removed, so this case's result without the hold was not seen. The ``test=store_forward`` run, case "P3 start pop against a link write": six Ethernet frames and six control messages of two fragments to idle ports, all delivered. The start pop was refused by the link write for every frame and for the three messages sent 3 to 5 cycles after their frame, and none was presented for the three sent 0 to 2 cycles after it. The ``test=stall`` run, case "P3 close waiting across a context change": as for P1, with the context rewritten to ``vid0``, and the close comes on ``vid0`` ahead of the new packet. The pipeline model still has one tunnel for each adapter.

Review of the context engine's timing change
--------------------------------------------

The timing change of the context engine, the downstream ingress and the video adapter (a registered lookup answer in the downstream ingress, a video release register that loads only while empty, and in the engine a registered sequence compare with a bypass for the same port's event, registered reserve compares, pool steps from a delayed copy of each allocation and release, a record server whose readiness and exclusions are registered a cycle ahead, a split statistics increment, a registered idle flag for register access, one more state for ``TUNNEL_STATUS``, and registered refresh flags) was reviewed from the requirements and the specification against latency, throughput, credit and pool accounting, resets and register access, and the cases were confirmed in the RTL. No fault was shown, and none was simulated. One statement that the argument rests on is missing from the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 23 25

   * - ID
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by, and state
   * - E1
     - A context write is judged on the idle state of the cycle before. An allocation taken in that cycle or the write's own cycle would be let through with a slot of the old epoch still held. Every such allocation comes from a lookup answer that left before the enable clear, which reaches the occupancy within about 8 cycles, and the status read and the context write that follow the clear each take about 20 core cycles, so the case could not be reached. The specification gives no bound for a late allocation.
     - none shown
     - The bound for a late allocation is to be stated in the specification beside the bound for a credited drop's release.
     - The ``test=resets`` run, case "E1 enable clear against a lookup answer", the run's last. Tunnel 11 on link 3 sends a packet of one container against an ``ENABLE0`` write that clears it, the header one cycle later in each of six rounds, so that the clear meets the lookup answer. ``vid0`` is held and plugged by tunnel 14, so a container that is taken keeps its slot in its queue. Software then reads ``TUNNEL_STATUS`` and writes the next epoch's context at once. A container that is delivered later must have shown in the occupancy read or had the write refused, and after the next enable ``TUNNEL_STATUS`` must show nothing released. Passes on the RTL at 5b6751d. With the header 0 to 3 cycles after the write's request the container was delivered, the occupancy read 1 and the context write was refused, and from 4 cycles on the container was dropped, the occupancy read 0 and the write was taken. A held ``vid0`` alone is not enough, because the video adapter reads a whole container into its prefetch and frees the slot before its beats leave, so the occupancy reads 0 while the data still waits (seen in a first form of the case, not kept). A late allocation that reaches the occupancy only after the status read is not reached: the read comes about 50 cycles after the clear.

Review of the link port's prepared decision
-------------------------------------------

The change that prepares each entry action of a link port a cycle ahead from registers (specification, "Entry actions") was reviewed from the requirements and the specification against the latency bound, the container outcomes and the aborts. Each case below was worked by hand through the RTL and was not simulated. The directed tests that the last column names are still to be written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 23 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and state
   * - L1
     - A container of an enabled tunnel arrives without contention while another open entry on the same link reaches its idle timeout, or is marked by an enable clear, so that its abort is taken in cycle 0 or picked for cycle 1 of the latency table (the CRC word in the pin register in cycle 0). The abort had priority over the decision, and any action made the prepared decision stale, so the container was decided in cycle 2 or 3 and its latency was 13 or 14 cycles against the bound of 12. The bound's definition of contention does not exclude such an abort. Before the decision was prepared a cycle ahead, only an abort in cycle 1 delayed the container, and by one cycle.
     - minor
     - A ready decision goes ahead of a picked timeout, and a decision that frees or refreshes the picked entry cancels the pick. A timeout leaves the prepared decision fresh unless it aborted the entry that the decision matched. The timeout is then taken a cycle later, so the idle timeout is a minimum. A container whose tunnel's enable was cleared after its lookup still waits for a picked timeout, which keeps the abort of its tunnel's packet ahead of it. No timeout is taken while a CRC word is at the pins, because a video abort taken in cycle 0 leaves a token whose pop fills the scheduler's pop register in cycle 4 and stops the container's start pop (specification, "Entry actions" and "Latency"). Since the fix of T1 a token also leaves by its own start pop in cycle 3, so the pop register is empty in cycle 4 without the hold as well.
     - The ``test=latency`` run, case "L1 latency against another tunnel's abort", the run's last: a video container of tunnel 0 with the open entry of tunnel 20 on the same link aborted by its idle timeout at seven offsets around the decision, and by an enable write clearing tunnel 20 at seven offsets. Before the fix the timeout gave 14 cycles at one offset and the enable clear 14 and 13. With that fix every timeout offset gave 12 and the enable clear 13 at one offset (the last word 11 cycles after the write's request), where the clear's abort was taken in cycle 0. With the timeout held while a CRC word is at the pins every offset gives 12, and the case passes since the fix. The case also passes with the fix of T1 alone, without the hold, but only while tunnel 20 is on the other video port. With tunnel 20 on the measured container's port the hold is still needed, because a timeout taken in cycle 0 leaves a token whose pop is still in flight in cycle 4 and holds back the container's start pop.
   * - L2
     - A video tunnel sends C0 (sequence 0, first, not last), which is appended and opens an entry, then C1 (sequence 1, first, not last), which is dropped for its class, its credit or want of a slot, then C2 (sequence 2, not first, last). A dropped first fragment did not abort the open packet, since the abort asked for a prefetched slot, but its drop with credit still advanced the entry's expected number. C2 was then appended to C0's packet, so the port sent C0's beats and C2's beats with ``tlast`` 1 and ``tuser`` 0, and ``ABORTS`` stayed 0. The fault is older than the prepared decision.
     - minor
     - Every good first fragment of a routed tunnel aborts the tunnel's open packet, whether or not it got a slot, and is decided two cycles later as if no packet had been open. The dropped fragment is credited once by its drop, and the aborted packet's slots are freed and credited once by the abort (specification, "Container outcomes" and "Aborts").
     - The ``test=entries`` run, case "L2 dropped first fragment against an open packet" (C1 of the Ethernet class). It failed before the fix (no closing beat, ``ABORTS`` 0) and passes with it. The over-credit variant has no case, because the bench's far ends never overdraw credit.
   * - L3
     - The specification's "Latency" gave about 11 cycles for the delay that a credit container just ahead on the same link adds to the next container, and the prepared decision was expected to make it about 12, because the decision is not fresh after a record's answer. Worked through the RTL, the record answers alone delay the decision by 5 cycles (4 before the decision was prepared a cycle ahead). The drain of the next container's slot words from the write staging, behind the 13 records, delays it by 7, and that sets the figure.
     - minor
     - The specification gives 7 cycles, with the cycles of the records, the staging drain and the decision (specification, "Latency").
     - Directed test pending (a credit container with 13 valid records immediately ahead of a video container on an idle link: latency 19 cycles). The figure is derived by hand and was not simulated.
   * - L4
     - A fragment that is not first and is dropped with credit (for its class, its credit or want of a slot) still advances its open entry's expected sequence number, so the packet goes on without it and is delivered with ``tuser`` 0. This is the same kind of silent loss as L2, for a middle fragment.
     - minor
     - Such a drop aborts the tunnel's open packet exactly as a sequence gap would (a video packet closed with ``tlast`` and ``tuser``, an Ethernet or control packet freed). The fragment is decided again two cycles later as if no packet had been open and is credited once by its drop (specification, "Container outcomes" and "Aborts").
     - The ``test=entries`` run, cases "L4 dropped middle fragment of a video packet" and "L4 dropped middle fragment of an Ethernet frame", the run's last two. Tunnel 6 (video, ``vid0``) and then tunnel 7 (Ethernet) send C0 (first, not last), C1 (not first, the next sequence number) with the wrong class and C2 (not first, last). The expected outcome takes such a drop to abort the packet as a sequence gap would: C0's beats and one empty closing beat on ``vid0``, nothing on ``eth_out``, C2 dropped, ``ABORTS`` of link 0 up by one, both drops counted and every credit back once. Fails on the RTL at 5b6751d: C2's beats follow C0's on ``vid0`` where the closing beat is expected, so the run stops in the video case and the Ethernet case is not reached. Both cases pass on a copy of the RTL with the link port of commit b8c3ee1, which holds the fix. The drops of a later fragment over credit or for want of a slot have no case, because the bench's far ends never overdraw credit and the model does not predict those drops.
   * - L5
     - A last fragment of a tunnel whose enable is cleared in the cycle in which the fragment is decided, or the cycle before, completes its packet, while the interface's table of requests that meet says that a packet whose container is decided after an enable clear is aborted.
     - minor
     - The decision prepared in the cycle in which the port captures a clear takes the clear into account, and a last fragment that continues a packet of a tunnel cleared after its lookup aborts the packet and is then dropped without credit. A decision taken in the cycle of the capture was prepared before the clear and comes first, with its sequence check and credit, and a packet that it opens or continues is then aborted by the clear (specification, "Internal interfaces"). The table of requests that meet is kept.
     - The ``test=registers`` run, case "L5 enable clear at a last fragment's decision", the run's last. Tunnel 44 (link 2, ``vid1``) opens a video packet, and its last fragment is sent against an ``ENABLE1`` write that clears the tunnel, the last word one cycle later in each of eight rounds. Each round must give the packet whole or aborted with one closing beat, never both, the rounds must change from whole to aborted exactly once, and the sweep must reach both. The cycle in which the link port captures the clear is not seen at the ports, and the context engine ignores a sequence check once its own enable is clear, so ``TUNNEL_STATUS`` cannot show on which side of the clear a fragment was decided. The case therefore cannot tell the fault from a port whose change comes one or two cycles earlier, and it passes on the RTL at 5b6751d. On that RTL the packet was whole with the last word up to 9 cycles after the write's request and aborted from 11, and the two rounds at 10 gave one of each, since the clear's crossing into the core moves by a cycle with the phase of ``reg_clk``. The same rounds on a copy with the link port of commit b8c3ee1 gave whole up to 9 and aborted at both rounds at 10, which is the one difference the fault makes here.

Review of the slot manager's timing change
------------------------------------------

The slot manager's timing change (commands decoded against their tunnel's queue beside the round-robin choice, the pop answer's tunnel decoded a cycle ahead, a video abort held while the answer of any queue's tail leaves, ``pop_ready`` as a compare with the tunnel of a pending link write, a freed slot entered in the free map a cycle after its release, the control-bus adapter's ``want`` counting a leaving descriptor a cycle late) and the fix of P1 were reviewed from the requirements and the specification against latency, throughput, credit, reset, fairness and the ports. The cases were worked by hand and confirmed in the RTL, and none was simulated. No fault of the change was found. Two older faults were found, each against a statement of the specification. A later review of the fixes of T1 and T2, also worked from the specification and the RTL without simulation, found T3 to T6. A review of the fixes of T4 and T5 found T7 and showed it in simulation. T8, a gap in the interface, and T9, a stale RTL comment, are fixed with it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 23 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and state
   * - T1
     - A container that first aborts its tunnel's open video packet (a first fragment or a sequence gap while the tunnel has an open packet whose last fragment never came) reaches its video port 17 cycles after its last beat with the block otherwise idle. The abort is the port's only action in the first decision cycle, the append follows a cycle later, the append finds the abort token waiting and raises no start pop, and the container's pop waits for the token's pop to be answered. The latency table names no exception for this case.
     - minor
     - The abort names its token in the start registers, so an idle port pops the token in cycle 4 without the choice. An append of the tunnel for the token's port, taken in the cycle after that pop with the queue empty, is answered together with it from the command's own fields (``pr_close``) and skips the queue. The video adapter marks the FIFO entry of the container's first read, which sends the closing beat ahead of its data. The descriptor reaches the adapter in cycle 6 as on the normal path (specification, "Latency"). A timeout or enable clear of another entry taken in cycle 2 made the join miss until the fix of T6.
     - The ``test=random_ready`` run, case "T1 latency of a first fragment that aborts its packet", the run's last. Tunnel 56 on link 3 sends a first fragment that leaves for ``vid0``, and 40 cycles later the first fragment of the tunnel's next packet, a packet of one container, once with the next sequence number and once after a container lost on the link (a sequence gap). The block holds no other container and the link carried none in the 32 cycles before, which is the specification's meaning of "without contention" (section "Latency"), so the case asserts the bound of 12 cycles. Before the fix the closing beat came 11 cycles after the new container's last word and its first payload beat 17 cycles after it, in both rounds. Passes since the fix: in both rounds the closing beat comes 10 cycles after the new container's last word and its first payload beat 12 cycles after it.
   * - T2
     - An abort that an enable clear queues behind several chain aborts of the same link is taken about 350 cycles after the clear. Software that follows the reconfiguration sequence (occupancy 0, context rewritten to another port, enabled) can append the tunnel's first new container before that abort is taken. If the container is still queued when the abort arrives, the abort flag is set on the new packet's tail, so the new packet is closed in its middle, the old packet is never closed and the new context's aborted count rises by one. With an empty queue the token keeps the old port and the close is only late.
     - minor
     - Each tunnel's queue keeps the link port that appended its tail, and a video abort flags the tail only if its own link appended it. Otherwise it leaves a token for its own video port, and each tunnel has one token flag per video port, so the old packet is closed on its old port and the new packet is left alone. A tail from another link always belongs to a newer packet, because a link's commands are taken in order and a tunnel can move to another link only through a context write at occupancy 0. A pop takes a token only on the token's port, since a pop of the new port chosen before the token was set can still be presented.
     - The ``test=review`` run, case "T2 delayed enable-clear abort against a moved tunnel", the run's last. Link 0 holds three open Ethernet packets of 29 slots and the open video packet of tunnel 36, whose only container has left for ``vid0``, and link 2 one more Ethernet packet of 29 slots, so that the walker is busy longer. One enable write clears all five. Software then reads the occupancy 0, moves the context to link 1 and ``vid1`` and enables the tunnel, and its next packet (two containers) is sent while ``vid1`` is held and its prefetch is filled by another tunnel, so that the packet waits in the tunnel's queue. The new packet starts at the pins 269 cycles after the clear, and ``vid1`` is released 600 cycles after the clear. Before the fix the new packet's last beat on ``vid1`` carried ``tuser`` and ``vid0`` sent no close. Without the plug the adapter takes the new container into its prefetch, the queue is empty when the abort arrives, and the close comes on ``vid0`` 369 cycles after the clear (a first form of the case, not kept). Passes since the fix: the old packet is closed on ``vid0`` by one empty beat 370 cycles after the clear, the new packet arrives whole on ``vid1`` and the new context counts no abort.
   * - T3
     - A tunnel moved to another link but kept on the same video port gets its old packet spliced onto the new one. As in T2, tunnel 36 on link 0 and ``vid0`` has packet P1 open, P1's only container has left on ``vid0`` without ``tlast`` (occupancy 0), and link 0 has three chain aborts queued, so the abort that one enable clear queues for P1 is taken about 370 cycles later. A queued abort holds neither the enable nor the occupancy, so software reads occupancy 0 and its context write with link 1, ``vid0`` and the next epoch is accepted. P2's first container from link 1 is appended to the empty queue and sent on ``vid0`` with no ``tlast`` between P1's beats and its own. The late abort then finds the queue empty or a tail from link 1 and leaves a token, so the sink sees P1 and P2 as one packet ending in P2's ``tlast`` without ``tuser``, followed by an empty errored packet, or P2 cut short with a later fragment arriving headless. An abort of P2 from link 1 that lands while the token waits with the queue empty sets the same token flag again, and one close is lost.
     - serious
     - The context engine keeps a flag for each tunnel, set when the slot manager takes the append that opens a video packet and cleared when it takes the closing append or the ``CMD_ABORT_VIDEO`` (``vp_valid``, ``vp_open``, ``vp_tunnel``). A context write is refused while the flag is set, and ``TUNNEL_STATUS`` reads an occupancy of 1 for a disabled tunnel with no slot and the flag set, so the reconfiguration procedure waits for the close (specification, "Epochs"). The flag also covers an enable clear whose abort is not yet taken by the port because its command queue is full, which a count raised at the port's abort action would miss. An abort of the moved tunnel's new packet then always finds that packet's containers queued behind the old token. The fix adds 72 flops to the engine and 8 to the slot manager, and the synthesized block stays within the spread of synthesis at 99,756 cells without buffers and ties, against 99,660 before.
     - The ``test=latency`` run, case "T3 delayed enable-clear abort against a tunnel moved on vid0", and the ``test=review`` run, case "T3 start pop at the abort's take" (start pop of the new packet placed one cycle before, at and after the cycle in which the old abort is taken). Before the fix the first failed (the new packet's first beat came where the old packet's close was due) and the second failed at offset 0. Both pass since the fix; with it, software's occupancy poll waits for the close, so the second case no longer meets the take and only checks the outcome.
   * - T4
     - Another tunnel's closing beat on the same video port blocks the container's start pop, because that adapter has a pop in flight until the cycle in which the close's descriptor arrives. The container's first beat then comes at edge 14 on the normal path and at about edge 18 on the path of T1.
     - minor
     - A video adapter's start pop is presented in the cycle in which an abort token's descriptor reaches it, so a token popped in cycle 2 no longer holds back the container's start pop in cycle 4. The token takes one descriptor entry and no read, and the start pop's descriptor takes the video adapter's fourth entry (specification, "Egress" and "Latency"). That fix left a token of the same port popped in cycle 3, which needs a video abort from another link taken by the slot manager in cycle 2. The start pop is now also presented while the one pop in flight on its port is a token taken in the cycle before, which the slot manager shows from its pop pipeline's register (``taken_token``), and a video port's tunnels that hold only a token no longer count as ready before the start. A video adapter then has at most two pops in flight, the first a token, and the scheduler tracks both from the take, since the answer comes exactly two cycles later. The start pop's descriptor still finds at most three held. An abort of another link that reaches the slot manager in the cycle of the container's own abort waits behind it (fix of T5).
     - The ``test=latency`` run, case "T4 latency against another tunnel's abort on the same video port" (tunnel 20 on ``vid0``, its timer placed in cycles -3 to 2 of the measured container; since the hold of a timeout while a container's last four words are due, the sweep must reach the take in cycle -4 and fails on any take in cycles -3 to 0, and both checks failed as they should on a copy of the RTL without that hold, which also gave 15 cycles at a take in cycle 0), and the ``test=random_ready`` run, case "T4 first fragment that aborts its packet against a token pop on its port". Before the fix they gave 14 cycles, and 18 to 20. On the RTL at 417f1bc the first passes at 12 cycles, since the case sets up its own measured tunnel (the T3 case before it clears every tunnel, and the calibration round then found the measured tunnel unknown at its far end), and the second still gave 20 and 19 cycles when tunnel 40 on link 2 took its timeout in cycle 1 or 0 of tunnel 56's pipeline. In cycle 1 its abort won the slot manager's round robin against tunnel 56's own abort in cycle 3, and in cycle 0 its token's pop, taken in cycle 3, held back the start pop of tunnel 56's token in cycle 4, so the append missed the join both times. Both cases pass with the second part of the fix and the fix of T5, at 12 cycles for every offset.
   * - T5
     - A command of another link that wins the slot manager's round robin in the cycle of the container's append delays the append, and the container reaches its port 13 to 18 cycles after its last word. Where that command is the abort of an idle timeout, an enable clear or a record, the definition of contention does not exclude it. On the path of T1 the abort can also meet the container's own abort in cycle 3, which moves the token's start pop a cycle later.
     - minor
     - A link port marks every command of a video container's decision, its append and the abort of its own tunnel's open packet, as urgent (``cmd_urgent``, one bit more in the command). The slot manager holds back every command that is not urgent while another link's urgent command is at the head of its receive queue. The hold is formed beside the command decode from the receive queues' registers and adds one term to each link's eligibility ahead of the round robin. A held command waits at most a few cycles, since a link sends at most two urgent commands per container, and a link's own commands stay in order (specification, "Reassembly buffer and slots" and "Latency"). The pipeline model already takes the waiting commands of its two ports in either order, so the hold lies within what it checks.
     - The ``test=random_ready`` run, case "T5 append against another link's abort in the slot manager", the run's last. Tunnel 40 (link 2, ``vid1``) times out while tunnel 56 (link 3, ``vid0``) sends a container, with the timer of tunnel 40 placed from cycle -2 to cycle 6 of the container's pipeline, nine rounds on the normal path and nine on the path of T1. The abort reaches the slot manager two or three cycles after the timer's cycle, so it meets each of the container's commands there. A packet of tunnel 56 goes first in each round, so that link 3 holds the round robin's last grant and link 2 wins a tie. Fails on the RTL at 417f1bc: 13 cycles on the normal path where the abort met the append, and 17 and 15 cycles on the path of T1 where it met the container's own abort and its append. Passes since the fix: 12 cycles at all 18 offsets.
   * - T6
     - A timeout of another entry on the container's own port, taken in cycle 2 of the pipeline of T1 (a container that aborts its own tunnel's packet), makes the container miss the 12-cycle bound. The port sends the container's abort in cycle 1, the timeout's abort in cycle 2 and the container's append in cycle 3 against two command credits, so the append waits for a returned credit, reaches the slot manager in about cycle 8 and misses the join, and the first beat comes at about edge 17. The specification stated the case and that the testbench did not cover it.
     - minor
     - The port holds a picked timeout in the cycle after a container's abort of its own packet, and while the last four words of any container are due, up to its CRC word. The first hold marks every entry as touched for that cycle, so it adds no input to the action choice, and the second is a compare of the word count. The container's append then goes in cycle 3 on the second credit and a waiting timeout in cycle 4, after it. The timeout is a minimum, so the extra cycles change no outcome (specification, "Latency" and "Entry actions"). The hold of the last four words was added after the case below failed with the first hold alone, and it was not reviewed.
     - The ``test=random_ready`` run, case "T6 latency of a first fragment against another entry's timeout": tunnel 57 on link 3 opens a packet 64 cycles before tunnel 56's, and 56's first fragment is placed so that 57's timeout falls in cycles -2 to 4 of its pipeline. Before the fix it gave 15, 17, 17 and 12 cycles. With the hold in the cycle after the abort alone, one round still gave 15 (57's abort taken in cycle -1, its close 8 cycles after the last word), and with the hold of the last four words every round gives 12 and the case passes.
   * - T7
     - Two abort tokens of other links for the same video port hold back the container's start pop. Tunnels 24 (link 1) and 25 (link 2) each have an open packet on ``vid0`` whose one container has left, and tunnel 56 (link 3, ``vid0``) sends a packet of one 52-byte container, with the block otherwise idle, every port ready and the idle timeout off. One ``ENABLE0`` write clears 24 and 25. Where the slot manager takes the two aborts in cycles 1 and 2 of 56's pipeline, the two tokens are popped in cycles 2 and 3. In cycle 4 the first token's descriptor arrives while the second token's pop is in flight, and the scheduler held back the start pop for that pair, so the container was chosen in cycle 6, popped in cycle 7 and its first payload beat taken at edge 15. On the path of T1 the container's own token missed its start pop in the same way, the join was lost and the first payload beat came at edge 19.
     - minor
     - A video port's start pop is held back only by a pop in flight that carries a slot, so it goes out while the pops of two tokens are in flight, and a video adapter can have three pops in flight. The start pop's descriptor can then find the two descriptors that ``want`` allows and both tokens, so each video adapter's descriptor queue has a fifth entry (24 flops behind a clock gate, and one bit more in each of its two pointers). Five entries hold for any run of tokens in consecutive cycles, because ``want`` leaves uncounted only the descriptors of the pops taken in the two cycles before a pop (specification, "Egress" and "Latency"). Holding back the second token's start pop instead would take the start pop from the container's own token on the path of T1 (T4).
     - The ``test=random_ready`` run, case "T7 container against two other links' token pops on its port", the run's last. 56's container is pushed at 9 offsets from the ``reg_clk`` edge ahead of the write on the normal path and at the same 9 on the path of T1. The sweep must reach on each path a round in which the two closes come on ``vid0`` 8 and 9 cycles after 56's last word, which places the token pops in cycles 2 and 3. Fails on the RTL at d3f6f41 in that round: 15 cycles on the normal path and 19 on the path of T1 (closes of 24 and 25 at 8 and 9 cycles after the last word, which came 13 cycles after the write's request), and 12 cycles in every other round. Passes since the fix: 12 cycles at all 18 offsets, the two-token round reached on both paths. Five more rounds on the normal path (pushes 13 to 17) first hold ``vid0`` with a packet of three containers of tunnel 0 in the adapter, two of whose descriptors are still held, and release it 100 cycles after the write's ``reg_clk`` edge. In the round of push 15 the closes and the container leave in that order, and the start pop's descriptor takes the fifth entry. These rounds check only that every beat arrives intact. On a copy of the fixed RTL with four entries the round of push 15 fails (tunnel 0's data differs on ``vid0``, because the start pop's descriptor overwrote a held one), and with five entries all five pass. A monitor inside the design, run once on a copy of the bench before these rounds were added and not kept, saw at most three descriptors held in each of the 12 runs.
   * - T8
     - The interface gave no outcome for containers and closes of several tunnels that meet at one video port, although another tunnel's close can go out after a container that reached the link pins later (T4). It also did not state the 12-cycle latency bound that the requirements fix at the video ports.
     - minor
     - The interface's table of simultaneous requests has a row for one video port: the order between tunnels is free, they interleave at container boundaries, and each tunnel's beats and close stay in order. The section on the video ports states the bound and the condition under which it applies.
     - Read against the specification. The bound is measured by the ``test=latency`` run and by the latency cases of the ``test=random_ready`` run.
   * - T9
     - The comment on the video adapter's descriptor queue said that a start pop can be presented beside a token only in the cycle in which the token's descriptor arrives. Since the second part of the fix of T4 it can also be presented in the cycle after the token's pop.
     - minor
     - The comment now gives the rule of the fix of T7 and the reason for five entries.
     - Read in the RTL.

Review of the Ethernet adapter's want
-------------------------------------

The change that counts a leaving descriptor in the Ethernet adapter's ``want`` a cycle late, as the control-bus adapter already did, was reviewed from the requirements and the specification against throughput, latency, the descriptor queue's depth and the ``eth_out`` port. The cases were worked cycle by cycle against a stand-alone simulation of the adapter with a model of the scheduler's pop register, outside the project's testbench. No descriptor is lost or overflows, and no frame has an idle cycle inside it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 23 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and state
   * - N1
     - When the descriptor waiting behind a full container is a packet's last fragment of one to four bytes, it leaves in the cycle after the full one, ``want`` is low for that cycle, and the next pop is chosen a cycle late, so ``eth_out`` idles one cycle after that fragment's ``tlast``. 48 frames of 105 bytes took 1,343 cycles against 1,296 before the change, and alternating 44-byte and 3-byte packets were 8% slower. Each link still gets at most 14 cycles of the port for a container, against 16.
     - minor
     - ``want`` is set while at most two descriptors are held, one more than before, still counting a leaving descriptor a cycle late. This is safe because the scheduler keeps a pop in flight until the end of the cycle in which its descriptor arrives and chooses no pop of that adapter meanwhile, which the specification now states ("Egress"). The control-bus adapter had the same gap behind short descriptors and takes the same change.
     - The ``test=store_forward`` run, case "N1 frames back to back on eth_out", the run's last. Tunnel 37 (Ethernet, link 1) queues six 105-byte frames behind a held ``eth_out``, then six pairs of 44-byte and 3-byte frames. Once the port is released, a beat is expected in every cycle from the first beat to the last ``tlast``. Fails on the RTL at 5b6751d: 162 beats took 167 cycles, and the 72 beats of the pairs 77 cycles. The case passes on a copy of the RTL with the Ethernet adapter of commit 82b99c2 (162 beats in 162 cycles, 72 in 72).
   * - N2
     - The third entry of the Ethernet and control-bus adapters' descriptor queues is never used. With ``want`` as specified and one pop in flight per adapter, at most two descriptors are held, so the specification's reason for three (one whose pop may be in flight) does not hold, and the RTL comment that the scheduler can pop again in the cycle in which a descriptor arrives is wrong.
     - minor
     - The fix of N1 uses the entry: a pop is now chosen while two descriptors are held, and its descriptor takes the third. The specification gives the depth argument ("Egress") and the RTL comment states the scheduler's rule.
     - No case in the bench. The descriptor count is not seen at the ports, and the sign-off bench may not reach inside the design, so the assertion was not written. In a stand-alone simulation of the adapters with the fix, both queues reach three descriptors under a held port and never take a fourth (200 random runs).
   * - N3
     - The control-bus adapter's FIFO holds two slot words, and a word's entry is reserved from the load of its read until its last beat leaves the FIFO, while the read takes five cycles to reach the pins. A full word gives four beats and keeps the port busy, but a container's last word of six bytes or fewer does not. ``cbus_out`` then idles for as many cycles as that word has beats fewer than four before the next container, so 48 messages of 52 bytes take 1,342 cycles for 1,248 beats. Found while fixing N1. The specification gave no rate for the port, and a 26-beat container already takes longer than a link's 16 cycles.
     - minor
     - None yet. A third FIFO entry (64 flops behind a clock gate) removed the gap after every container in the stand-alone simulation (1,248 cycles for the 52-byte messages). The specification now states the gap ("Egress").
     - No directed test yet (back-to-back 52-byte control messages behind a held ``cbus_out``, then ``cbus_out_valid`` expected high in every cycle). Not run in the bench.
   * - N4
     - The video adapters have the same unused entry. Their descriptor queue has four entries and ``want`` is set while at most two descriptors are held, so at most three are ever held, and their RTL comment still says that the scheduler can pop again in the cycle in which a descriptor arrives. Found while fixing N2. Whether it costs the video ports throughput was not measured.
     - minor
     - The fix of T4 uses the entry. A video adapter's start pop can be presented while an abort token's pop is in flight, and its descriptor then finds at most three held and takes the fourth. Since the fix of T7 the queue has five entries, and the fifth is used behind two tokens. The specification gives the depth argument ("Egress"), and the RTL comments state the rule.
     - The held rounds of the ``test=random_ready`` case of T7 fill the fifth entry (see T7). The fourth alone has no directed test.

Review of the two-stage free-slot search
----------------------------------------

The slot manager's two-stage search of the free map (a register per group of 16 slots and a candidate register, commits c9fef43 and 53cf8db) was reviewed from the requirements and the specification against the 256-slot rule and its bound of 248 held slots, the prefetch refill, throughput, latency and resets, and the cases were confirmed in the RTL and in a cycle-level transcription of the search outside the project's testbench. No fault was shown: a slot is never handed out twice or while in use, ``free_slots`` is unchanged, refill stays within 13 cycles, and the abort hold's new term equals the old one. The review found two gaps in the tests and one stale document.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 23 25

   * - ID
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by, and state
   * - G1
     - The model results document described the RTL's allocation as the lowest free slot.
     - minor
     - The document now says that the candidate need not be the lowest and why the model still holds.
     - Read, no test needed.
   * - G2
     - No check of the testbench looks at a prefetched slot as it is sent, so a slot handed out twice would show only as corrupted data or a free count over 256.
     - minor
     - None needed in the RTL.
     - A monitor (``tb/tas_slot_monitor.sv``, bound into the slot manager) keeps a copy of the free map, set by each slot that the map frees and cleared by each slot sent to a link port, and fails when a slot is sent while not free, sent to two ports at once or freed while free. The sign-off bench may not reach inside the design, so ``tb/run_slot_monitor.sh`` builds the bench with the monitor and runs it (``test=stall`` and ``test=workload`` unless other runs are named), and it fails when the monitor is not bound. On the RTL at 5b6751d the monitor found no fault in ``test=stall`` (1,047 slots sent and 1,039 freed) or ``test=workload`` (7,573 and 7,565), nor in ``test=entries``, ``test=registers``, ``test=store_forward``, ``test=stall`` and ``test=resets`` on a copy with the link port of commit b8c3ee1 and the Ethernet adapter of commit 82b99c2. On a copy of the slot manager whose free map is never cleared by a send, it stopped ``test=stall`` at cycle 22, when slot 0 was sent for the second time. The monitor cannot be bound to a flat netlist, which has no slot manager module, and it is not part of the sign-off bench.
   * - G3
     - The case in which every free slot lies in one group of 16, where the search sends a slot every second cycle and refill takes up to 13 cycles, is never reached at full rate: the workload keeps at least 88 slots free.
     - minor
     - None needed in the RTL.
     - The ``test=stall`` run, case "G3 full rate at the slot bound", the run's last. Four video tunnels on each link take reserves and pools of 248 slots, both video ports are held until the far ends have spent all their credit (``free_slots`` reads 8), and the ports are then released with every tunnel still queued, so that all four links run at full rate within credit while each freed slot is taken again. ``DROPS`` must not rise on any link and every packet must arrive. Refill time is not seen at the ports, and a late refill shows only as a drop. Passes on the RTL at 5b6751d. The slot map monitor counted 1 of the case's 384 sent slots, and 3 of the run's, as sent while every free slot lay in one group, so that state is reached only in passing. Once the ports are released most slots are free again, because at full rate most of each link's credit is in the credit loop and not in the buffer.

Review of the context engine's area change
------------------------------------------

The area change of the context engine (commit 8967ab3: one-hot link membership, a sequence and epoch compare for each port, and one incrementer shared by the downstream sent counts) was reviewed from the requirements and the specification against the old engine. No fault of the change was shown. The review found one older fault, in the downstream ingress, and three cases of the restructure that no directed test reaches. Row F3 is an older fault of the reverse framer, found later by a review of the link port's timeout hold and the reverse framer, and shown in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 23 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and state
   * - D1
     - A downstream container took its credit long after its lookup. Tunnel 5 (Ethernet, link 0, epoch 1) is answered in cycle 24 and waits for framer 0 behind a credit container. The clear of ``ENABLE0`` is acknowledged in cycle 27, ``TUNNEL_STATUS`` reads occupancy 0 in cycle 36, word 0 is written with link 1 and epoch 2 in cycle 46 and the enable is set in cycle 52. Framer 0's credit returns in cycle 58 and the assembler takes. The sent count of epoch 2 becomes 1, ``ds_waiting`` is set for link 1 from the new context, and the container goes out on link 0 with epoch 1 and sequence 0. Link 0's far end, still in epoch 1, delivers a container of a tunnel whose clear had been acknowledged, and ``DS_DROPS`` misses it. The records on link 1 keep saying sent 0, so with a downstream limit of 1 and no other downstream tunnel on link 1, ``lk_rsp_ds_ok`` stays 0 and the tunnel stops for good. With a limit of 2 or more, the next container heals it.
     - serious
     - The ingress captures the enable clears and marks an assembler whose tunnel a clear disables between the packet's first lookup and the handover of its last container. The container that it holds is discarded with the rest of the packet and counted in ``DS_DROPS``, and one being filled frees its framer and the framer's credit in the ingress. The credit is taken at the handover instead of the claim, so a discarded container never counts in a sent count or in ``ds_waiting``. A container handed over before the clear reaches the ingress (at most two cycles after the engine's acknowledge) is sent in the old epoch, as the interface document states. The specification gives the cycles ("Downstream"). In a stand-alone simulation of the ingress with models of the engine and the framers, outside the bench, a clear during the framer wait, during a fill with ``eth_in`` stalled, during a credit poll and between two containers of a packet, and one clear of both assemblers' tunnels, each discarded the packet and counted it once, and 32 handovers with one pair in the same cycle gave 32 takes. The ingress before the fix failed 10 of the checks.
     - The ``test=registers`` run, case "D1 downstream frame behind an enable clear and a move to another link", the run's last. Tunnel 58 (Ethernet, link 0, downstream limit 1) has a one-beat frame waiting for framer 0 behind a credit container while the tunnel is cleared, rewritten to link 1 with the next epoch and enabled; no container of the tunnel may start on ``pcs0_tx`` after the clear's ``reg_ack``, ``DS_DROPS`` counts the frame, and three later frames go out on link 1, each after the previous one's credit came back. Failed before the fix (the container started on ``pcs0_tx`` 170 cycles after the clear's ``reg_ack``) and passes since the fix.
   * - D2
     - The restructure has no directed case for two checks in a row from one port on one tunnel with a gap in the second, for a check and a record of another link that name the same tunnel in one cycle, or for a take in the cycle in which a context write becomes ready.
     - minor
     - None needed in the RTL.
     - The ``test=errors`` run, cases "D2 two sequence checks in a row, the second with a gap" and "D2 record of another link beside a check", and the ``test=registers`` run, case "D2 downstream take in the cycle a context write becomes ready". They pass. Whether a sweep lands a record or a take in exactly the cycle of the check or the write cannot be seen at the ports, and no case has been seen to fail on a design with the compare's bypass removed (that build was not finished). A side-by-side simulation of the old and new engines outside the bench, 8 seeds of 1,000,000 cycles and 8 of 200,000 with core resets, gave no mismatch, and a copy without the compare's bypass mismatched at cycle 617.
   * - D3
     - A container handed over in cycle ``a + 2`` of an enable clear (the last cycle in which a handover goes ahead) can still be in framer ``L``'s buffer when the tunnel is rewritten on the same link. Tunnel 5 (Ethernet, link 0, epoch 1, downstream limit 1): the clear takes effect in cycle 100, the handover is in 102, framer 0 is sending a credit container until 153, and the old container goes out from 154 to 217. The context is written with epoch 2 in about cycle 145, which clears the sent count, and the enable is set in about 165. The record read in about 167 still found ``ds_waiting`` for tunnel 5 on link 0 and gave a sent count of 0 - 1 = 1023 in epoch 2. The far end takes its counts from that record, the block then sees one container outstanding against a limit of 1, and ``eth_in`` stops until a correct record of the tunnel is sent, which never happens with the refresh off and no upstream traffic of the tunnel.
     - serious
     - A context write of the tunnel that ``ds_waiting`` names clears it, so the new epoch's first record counts from 0 (specification, "Credit arithmetic"). No new take can reach the framer before its ``fb_credit``, which clears the flag anyway.
     - The ``test=registers`` run, case "D3 downstream container in the framer across a context write on its link", the run's last: tunnel 62 (Ethernet, link 0, downstream limit 1) is cleared, rewritten on link 0 with the next epoch and enabled at a growing delay after each frame, until a frame starts on ``pcs0_tx`` after the context write (round 4); the first record of the new epoch must carry sent count 0, and a second frame must go out. It passes on the fixed RTL and has not been run on the RTL before the fix, so it has not been seen to fail. The fault was found by reading the specification and the RTL in a review of the fixes of D1, T3 and T6. The fix was not reviewed.
   * - D4
     - The reverse framer kept the tunnel, epoch and sequence number plus one of its last data container until its next data container, and every record with that tunnel and epoch took the count as its sent count. A tunnel's epoch returns after 16 context writes. Tunnel 61 (Ethernet, link 3, downstream limit 4) sends one frame in epoch 0, so framer 3 holds tunnel 61, epoch 0 and count 1. The tunnel is then reconfigured 16 times (enable clear, occupancy 0, context write with the next epoch, enable, far end takes the new epoch) with no downstream data on link 3. Back in epoch 0, the first record on ``pcs3_tx`` counts 1 container sent, though none went out in that epoch. The far end takes it and reports 1 released, the block's outstanding count for the tunnel becomes 0 - 1 = 1023, and the tunnel's next ``eth_in`` frame never leaves. ``eth_in_tready`` then stays low, which stops every ``eth_in`` tunnel. The fault has been present since the framer's correction of the sent count was added.
     - serious
     - The framer drops the correction at the end of the next credit container, or at the data container's own end when its record queue is empty. This adds one term, from the framer's own registers, to the clear of one flag in each framer. The specification shows that every record that needs the correction is sent in that window and that the window closes within about 150 cycles, long before an epoch can return ("Sending records"). A clear on a context write of the tunnel was the other fix considered. It needs the write's tunnel carried across the buffer field to the four framers, and a write between the container's start and the next credit container would take the correction from an old-epoch record read before the engine counted the container, so that record would count one container too few, against the interface's rule for records on ``pcsN_tx`` (interface, "Ports"). A clear at the end of the next credit container alone is not enough, because with the refresh off a link with no member sends no credit container, and the tunnel can return to that link in the same epoch. The case against the clear on a context write was worked from the RTL and not simulated, and the fix was not reviewed.
     - The ``test=registers`` run, case "D4 epoch wrap against framer 3's last data container", the run's last. Part one is the failing case above, with the refresh on. Part two turns the refresh off, clears the other members of link 3 and keeps the tunnel on link 2 for the 15 epochs between, so that link 3 sends no credit container until the tunnel returns. In each part the first record of every new epoch must count 0 containers sent, and a frame pushed after the far end's next credit container must arrive in sequence within 1,000 cycles. The far ends of links 2 and 3 also check that every record counts exactly the containers of its epoch that left the block before it. That check of the far end was one-sided before (no record may count more), and it is now exact wherever a case turns it on, so every case of the run that checks sent counts also fails on a record that counts one too few. With the framer's correction removed, the exact check stops the run in case "downstream sent count counts containers on the link" (a record of tunnel 47 counts 0 containers sent with 1 arrived), a record that the one-sided check cannot flag. Fails on the RTL at 5646a01 in part one: the first record of the returning epoch gave a sent count of 1, and the frame pushed after it was not received within 1,000 cycles, with ``eth_in_tready`` at 0. Passes since the fix: every first record gives 0 in both parts, and each frame arrives 93 cycles after its push. A copy of the framer that drops the correction only at the end of the next credit container passes part one and fails part two in the same way (sent count 1, frame not received, ``eth_in_tready`` 0). The case adds about 9,550 core cycles to the run, which now ends at cycle 41,737.

Review of the timeout hold
--------------------------

The hold that keeps an idle timeout or enable clear out of a container's last four words (fix of T6) was reviewed from the requirements and the specification against the idle timeout, the enable clear and the reconfiguration procedure, and its cases were simulated. The directed cases below were run on the RTL of commit 5646a01, which holds the fixes of T4 and T5, and on the RTL with the fix. Each case waits up to 3,000 cycles for the close. Its bound counts from the cycle in which the far end holds the credit of the open packet's container, because the idle timer has been running since the block sent the tunnel's record, which is earlier. The bound is the timeout of 64 cycles, one cycle for the captured credit flag, 10 cycles to the abort (specification, "Entry actions"), 3 more where records are in flight, and the 9 cycles from the abort to the closing beat (specification, "Latency"). That gives 84 cycles for H1 and 87 for H2, which was 89 while records in flight could delay a timeout by five cycles. Rows H5 and H6 are faults of the room check that paces a credit container's records, shown later in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 23 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and state
   * - H1
     - A link that stops inside a container's last four words holds every timeout and enable clear of its port for good. The hold was taken from the container's word count alone, and the port leaves the container only at its CRC word or the next start of a container. Case H1: tunnel 44 carries video on link 1 and ``vid0`` with a reserve of 4, ``CONTROL`` gives an idle timeout of 64 cycles and no refresh, and a first fragment that is not the packet's last leaves on ``vid0``. Link 1 then carries words 0 to 12 of another container and stops, as it does when the link is lost or the PHY loses lock. No idle timeout or enable clear of that link is then taken. In the review's simulation the video packet stayed open, ``TUNNEL_STATUS`` of the tunnel kept an occupancy of 1 after its enable was cleared, and the context write of a reconfiguration was refused. With the hold of the CRC word alone, the same simulation closed the packet 86 cycles after the cut.
     - serious
     - The hold covers data containers only, and only while words keep coming. The port keeps the class of the arriving container and a count of idle cycles at the pins, and the hold ends in any cycle that follows three idle cycles in a row, so idle cycles between the last four words extend it by at most eight cycles. This adds three flops a port, loaded from the pin registers, and two terms to the choice of a timeout. A container whose last four words have three or more idle cycles in a row between them is outside the latency bound (specification, "Latency" and "Entry actions"). The T6, T4 and L1 cases run at full rate and print the same figures as before the fix, 12 cycles at every offset.
     - The ``test=review`` run, case "H1 link stops after word 12 of a container". Fails on the RTL at 5646a01: no close within 3,000 cycles of the cut, and the far end held the credit 71 cycles after the cut. Passes with the fix: the close comes 63 cycles after the cut, before the far end holds the credit and so within the bound.
   * - H2
     - Credit containers back to back leave no cycle for a timeout. With a credit container's CRC word in cycle 0, its records are passed in cycles 1 to 13 and a timeout waits for them, and the next credit container's words 12 to 15 are at the pins in cycles 13 to 16, under the hold. Case H2: tunnel 45 carries video on link 2 and ``vid0``, set up as in H1, and once the packet is open far end 2 sends credit containers back to back, each with the tunnel's record as its one valid record. No close came within 3,000 cycles, against 96 cycles in the review's simulation with the hold of the CRC word alone. The records alone can do the same. A timeout also waits while a record is in flight, up to five cycles after the record is passed, so credit containers back to back whose last valid record is passed in cycle 11 or later hold every timeout without any hold of the last words. That is the case with ten or more valid records at the front of each container, which was worked from the RTL, or with one valid record in the last place, which the second round below simulates.
     - serious
     - Credit containers are not held (fix of H1). A timeout no longer waits for the records in flight. It is taken in any cycle whose record answer aborts nothing, as long as the aborts of the records still to be answered find room, so records delay it by at most three cycles and it never waits for a credit container's records to end (specification, "Entry actions"). The first fix paused the passing of records for a waiting timeout instead, which H3 showed to drop the data containers behind a credit container. Data containers back to back leave at least nine cycles in sixteen for a timeout (the hold in cycles -3 to 0 and the decision in cycle 1, or in cycles 1 to 3 on the path of T1), so they never hold a timeout for good. A timeout still waits while the command or statistics queue is full, which chain aborts can make last a few hundred cycles (specification, "Open items").
     - The ``test=review`` run, case "H2 credit containers back to back", with the valid record first in each container and then last. Fails on the RTL at 5646a01: no close within 3,000 cycles in either round, with the far end holding the credit 92 and 93 cycles after the stream started. On a copy of the RTL with the class and the idle count in the hold but without the pause of the records, the first round closes 96 cycles after the stream starts and the second still has no close within 3,000 cycles. With the first fix, which paused the records, the closes came 89 and 85 cycles after the stream started. Passes with the fix of H3: the closes come 84 and 85 cycles after the stream starts, each before the far end holds the credit and so within the bound.
   * - H3
     - A timeout that paused a credit container's records made the port drop the data containers right behind it. Case H3: tunnels 40 (video, ``vid0``) and 41 (video, ``vid1``) on link 2 have a reserve of 4 each and pools of 24, ``CONTROL`` gives an idle timeout of 64 cycles and no refresh, and the far end sends no credit containers of its own. A first fragment of tunnel 40 that is not the packet's last opens an entry. Shortly before its timer reaches the timeout, far end 2 sends three containers back to back at full rate: C, a credit container of 13 valid records that carry tunnel 41's current counts, then D and E, two packets of one 52-byte container on tunnel 41. With C's CRC word in cycle 0, its records pass five in every six cycles from cycle 1. Tunnel 40's timeout becomes ready in cycle 10 while records are in flight, so it waits, and the records stop in cycles 10 to 12. D's words fill the write staging meanwhile, which holds eight words in cycle 13, and D's slot word finds it full in cycle 14, so D is dropped as an overrun. E's header in cycle 17 finds both container records busy, because C passes records until cycle 28, so E is ignored. Link 2's ``DROPS`` rises by 2 and ``vid1`` carries none of tunnel 41's 14 beats. A pause of one cycle is enough, because the staging's full flag does not count a pop in the same cycle.
     - serious
     - The records are never paused for a timeout. A timeout is taken in any cycle whose record answer aborts nothing. The commands queued, the records in flight not yet answered, a record passed in the same cycle and the timeout itself must come to at most five, and the same holds for the statistics queue. A record answered after the timeout leaves out the entry that the timeout freed, and a record abort of the picked entry cancels the pick. A check against the records in flight alone, taken in cycles without a record answer, would let a record pass beside the timeout with four in flight, and six aborts could then meet the five places of the command queue. This adds two 4-bit sums and compares and the answer's abort to the choice of a timeout, and takes the timeout's readiness out of ``record_load`` (specification, "Entry actions" and "Open items").
     - The ``test=review`` run, case "H3 timeout among the records of a credit container with data behind it": ten rounds with the three containers sent 35 to 44 cycles before the calibrated close of tunnel 40's timed-out packet, each asserting no drop on link 2 and all 14 beats of tunnel 41. Fails on the RTL at 0069e65. Run one offset at a time there, offsets 36 to 44 raise ``DROPS`` by 2 with none of the 14 beats, offsets 35 and 45 drop D alone, and offsets 20 to 34 and 46 to 62 pass. A full run on that RTL with the rounds at offsets 40 to 49 dropped both containers in rounds 40 to 43 and stopped in round 44, where ``vid1`` carried E's data in place of D's. Passes with the fix: no drop and all 14 beats in every round, and tunnel 40's packet closes 122 to 124 cycles after its header, against 122 in the calibration round. Before the fix the closes in the failing rounds came up to 137 cycles after the header.
   * - H4
     - The abort bound of "Entry actions" (23 cycles after the timer or the captured clear, 25 after an enable clear takes effect in the interface) holds for one entry only. One enable write clears four tunnels of link 2, each with an open entry, and the clear is captured in cycle 2 after the CRC word of a credit container of 13 valid records. A picked timeout is masked in the cycle after a timeout, a record passes in that cycle, and a passed record holds timeouts for five cycles, so the aborts come in cycles 9, 16, 23 and 30, the fourth 28 cycles after the capture. With eight entries the eighth comes about 56 cycles after it. The aborts are late, never lost.
     - minor
     - With the fix of H3 records delay a timeout by at most three cycles. The specification now gives 21 cycles for the first entry and 2 to 5 cycles for each further entry timed out or cleared together, plus the hold and decision of a data container that arrives meanwhile, while at most two commands and two statistics events are queued. The interface gives 23 cycles after the clear takes effect for the first abort, with the same addition for each further one.
     - Reasoned from the RTL, with its steps simulated on the RTL before the fix. No testbench case covers it. On the fixed RTL a simulation of the case outside the testbench swept the write over 31 offsets around the credit container. Where the clear is captured in cycle 2 after the CRC word, the aborts come in cycles 4, 6, 8 and 10. At every offset the first abort comes 2 or 3 cycles after the capture and the fourth 8 to 10 cycles after it.
   * - H5
     - A burst of aborts on one link held back a credit container's records through their room check, and a data container right behind the credit container overran the write staging. A record was passed only while the commands queued plus the records in flight were fewer than five, and the same held for the statistics events, so a single command or event waiting took a record cycle. Without a wait the records pass five in every six cycles, and the staging reaches 7 of its 8 entries in cycles 6, 8, 10 and 12 after the credit container's CRC word, so one lost record cycle is enough. Case H5: tunnels 40, 42, 43 and 44 (video, ``vid0``) and 41 (video, ``vid1``) on link 2 have a reserve of 4 each and pools of 24, the idle timer is off, and the far end sends no credit containers of its own. Each of the four tunnels opens a packet with a first fragment that is not the packet's last and then loses one fragment to a bad CRC. Far end 2 then sends back to back C, a credit container whose records 0 to 3 are its records of the four tunnels, which show the losses, and whose records 4 to 12 carry tunnel 41's current counts, then D and E, two packets of one 52-byte container on tunnel 41. In a simulation with a probe inside the port, the four abort answers came in cycles 6 to 9 after C's CRC word, the events waiting rose to 3 and the commands to 2, and the check held back records in cycles 8, 10 and 11. The staging was full in cycle 11 and D's slot word overran it in cycle 12. C's last record was passed in cycle 21, so E's header in cycle 17 found both container records busy and E was ignored. Link 2's ``DROPS`` rose by 2 and ``vid1`` carried none of tunnel 41's 14 beats.
     - serious
     - The port's command FIFO takes two more entries, seven commands in all with the send register. The checks of a record and of a timeout compare with 7 for the commands and with the statistics queue's real depth of 8 for the events, in place of 5 for both. A decision keeps its checks (fewer than three commands and fewer than five events). The records now pass one a cycle while at most one command and two events are queued, which empties the staging as fast as a data container behind fills it, and five in every six cycles with two commands or three events. The new entries are local to the port, so the slot manager's receive queue and its two credits are unchanged. This adds two 53-bit entries (106 flops a port, behind the same data enable as the others), one bit to each FIFO pointer, which now wraps at 6, and a 6:1 read multiplexer in front of the send register in place of a 4:1 one. The compares keep their widths. Two more entries of the write staging (about 136 flops a port) would also have covered H5 and H6, but would have kept the records at five in six cycles (specification, "Entry actions", "Latency" and the command queue in the internal interfaces).
     - The ``test=review`` run, case "H5 records that abort four packets ahead of two data containers", two rounds with the four tunnels' records in places 0 to 3 and then in places 0, 3, 6 and 9, each asserting no drop on link 2 and all 14 beats of tunnel 41. Run on its own on the RTL at 0ce4443, from a copy of the bench that starts with the case, it fails: both rounds raise ``DROPS`` by 2 with none of the 14 beats, and the run ends with 28 beats of tunnel 41 that never came. Passes with the fix: no drop and all 14 beats in both rounds. In a simulation of the fixed RTL with the same probe, the records of the first round were passed in cycles 1 to 14 with one cycle held (cycle 10, two commands and three events queued), the second round's in cycles 1 to 13, and the staging held at most 7 words in both.
   * - H6
     - An enable clear of several open packets among a credit container's records dropped the data container behind it, through the same room check as H5. Case H6: the tunnels of H5, each of 40, 42, 43 and 44 with an open packet and no lost fragment, and far end 2 sends back to back a credit container C of 13 records that carry tunnel 41's counts and the two packets D and E of H5. One ``ENABLE1`` write clears the four tunnels. Its request comes 10 ``reg_clk`` edges after the edge from which the push of C is counted, and the push is swept from 0 to 24 core cycles. In a simulation with a probe inside the port, with C's CRC word in cycle 0, two clear aborts were taken in cycles 10 and 12. The first statistics event went out at once and the second waited, so in cycle 13 four records in flight and one event came to five and no record was passed. The staging held eight words in cycle 14, D's slot word overran it in cycle 15, and D was dropped. Pushes that put the aborts in cycle 12 or later passed.
     - serious
     - Fix of H5. One event waiting no longer holds a record, since records pass one a cycle while at most two events are queued.
     - The ``test=review`` run, case "H6 enable clear of four open packets among 13 records ahead of two data containers", the run's last: 25 rounds at pushes 0 to 24, each asserting no drop on link 2 and all 14 beats of tunnel 41, and a new epoch of the four tunnels enabled after each round. Run on its own on the RTL at 0ce4443, from a copy of the bench that starts with the case, it fails. Pushes 0 to 9 pass and the run stops in the round of push 10 with "vid1: tunnel 41 data differs", since the reference model does not predict the drop. Passes with the fix: no drop and all 14 beats in every round. With the probe on the fixed RTL, the records were passed in cycles 1 to 13 in 24 rounds and in cycles 1 to 14 with one cycle held at push 20, and the staging held at most 7 words in every round.
   * - H7
     - The command FIFO skips its write when it holds six entries even if an entry leaves in the same cycle, and the statistics queue does the same at eight, so a push in that cycle would be lost and an old entry sent twice. The room checks of records, decisions and timeouts rule that cycle out today, so no case fails. A later change that loosens them would make it a loss.
     - minor
     - None yet. A write enable that also allows the write when an entry leaves in the same cycle would remove the dependence on the room checks.
     - Found by a review of the fix of H5 and H6, worked from the RTL. The review found no fault that it could show: its four cases of records that abort four packets ahead of two data containers (Ethernet chains, control-bus chains, video packets, at the first and the last places of the records) dropped nothing, with at most three commands and three events queued. No case fills the command queue to seven. Not simulated as a failure.
   * - H8
     - With three or more commands or four or more statistics events queued while a credit container's records pass, records pass at about four in six cycles, and the write staging, with one spare entry, can then overrun for the data container right behind. The specification gives the rate only for up to two commands or three events.
     - minor
     - None yet (specification, "Open items").
     - No case reaches it. The review's cases peaked at three commands and three events with one record cycle held and dropped nothing.

Faults found against the specification after the area restructuring
--------------------------------------------------------------------

Five faults were shown against the specification on the RTL after the area restructuring, each with a failing case at the ports. Each has a directed case in the testbench, placed last in an existing run, that fails on the RTL before its fix and passes after it. The far ends also check, in every run, that no data container of a tunnel leaves on a link before a valid record of that tunnel in the same epoch has left on that link, and that every unused record of a credit container is 0.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 23 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and state
   * - F1
     - An Ethernet frame sent right after an enable lost its first container at the far end. Tunnel 44 (Ethernet, link 0, far end in epoch 8) is written with epoch 9 and enabled while another member of link 0 sends credit containers. When a credit container went out last on the link, the framer's alternation sent the frame's first data container ahead of the credit container that carried the record of epoch 9, so the far end discarded it as another epoch and then received a last fragment without its first. The same holds for ``cbus_in``.
     - serious
     - Each tunnel has a flag that its context write clears and that the framer's report of a sent record of the tunnel sets. Downstream credit is answered only with the flag set. A report counts only for a record read after the latest context write, so a record of the old epoch never sets it.
     - The ``test=registers`` run, case "F1 Ethernet frame right after an enable, behind a credit container", and the ``test=resets`` run, case "F1 control message right after an enable, behind a credit container", four rounds each at successive ``reg_clk`` phases. Before the fix at least three of the four rounds failed in every run. While context writes follow each other, reports of records read before the latest write are ignored, so a newly enabled tunnel's first downstream container waits until the writes stop (reasoned, no case).
   * - F2
     - Containers within credit found no free slot while a disabled tunnel's queued containers still held their slots. Tunnel A (video, reserve 220) fills behind a held ``vid0`` and is disabled, tunnel B (video, reserve 48) is enabled, ``STATUS`` reads ``sum_error`` 0, and 16 of B's 48 containers are dropped.
     - serious
     - The sum rule and ``sum_error`` count the reserve of every tunnel that is enabled or still holds slots. The specification's sum rule, the interface's ``STATUS`` and the integration notes' configuration steps 3 and 5 state this rule.
     - The ``test=stall`` run, case "F2 containers within credit while a disabled tunnel's containers hold slots". Before the fix 13 of B's 48 containers were dropped in that run (16 alone) with ``sum_error`` 0. The integration notes ask software to count a disabled tunnel whose ``TUNNEL_STATUS`` occupancy is not 0, which reads 1 for a video packet whose closing beat is still on its way while the block does not count it, so the documented rule is slightly stricter than the block's.
   * - F3
     - A link port ignored a good container whose ``sof`` found both container records busy, and counted it in ``DROPS``. This happened behind a container waiting for its second decision after an abort, behind a credit container passing its records, behind a cut container waiting for its own decision, and behind decisions held by chain aborts (one enable write that clears four tunnels with 29-fragment packets open lost 16 of 30 video containers at full rate).
     - serious
     - A container cut by a ``sof`` hands its record at once to the container that cuts it and is counted in ``CRC_ERRORS``, and the slot manager's walker frees a list of aborted chains instead of holding the port's later commands behind one walk. Only a container that ends with its CRC word keeps a record after its end, and it is decided within the 16 cycles before the next such container ends.
     - The ``test=errors`` run, cases "F3a good container behind a cut container, after a container that aborts its packet" and "F3b good container behind a cut container, after a credit container", and the ``test=entries`` run, case "F3c full-rate video while one enable clear aborts four open 29-fragment frames". All three failed before the fix. A container whose ``sof`` still finds the other record busy, which needs the slot manager or the engine to hold the port's queues for more than 16 cycles, is ignored and counted in ``DROPS`` (a row of "Container outcomes"). No case reaches it, by reasoning from the queues' depths. A chain that joins the walker's list while the walker reads the list's last slot is reached by no bench run.
   * - F4
     - Unused records of a credit container carried 0x00000400 after a data container of tunnel 0 in epoch 0, because the framer's sent-count correction compared the record's tunnel and epoch without its valid bit.
     - minor
     - The correction requires the record's valid bit.
     - The ``test=store_forward`` run, case "F4 unused records after downstream containers of tunnel 0 in epoch 0", and the far ends' check of every unused record. The case failed before the fix.
   * - F5
     - Containers within credit found no free slot after ``POOL`` was written lower while a disabled video tunnel still held pool slots. Tunnel A (video, link 0, reserve 0) fills 99 slots of a pool of 100 behind a held ``vid0``, is disabled, and link 0's ``POOL`` is written to 0. Tunnel B (video, link 1, reserve 200) is enabled, ``STATUS`` reads 0x009D0000 (``sum_error`` 0), and 48 of B's 200 containers are dropped.
     - serious
     - The sum counts each link's pool at its ``POOL`` size or at the slots that it has in use, whichever is larger, so ``sum_error`` is set until A's slots are released. The specification's sum rule, the interface's ``STATUS`` and the integration notes' configuration steps 3 and 5 state this rule.
     - The ``test=stall`` run, case "F5 containers within credit after POOL is written lower while a disabled tunnel holds pool slots". Before the fix 48 of B's 200 containers were dropped with ``sum_error`` 0. After it ``STATUS`` reads 0x009D0001, clears once A holds no slot, and all 200 are delivered.
