Murphi models
=============

Two Murphi models check the block's protocols ahead of the RTL. The message model (``model/messages.m``) follows containers, credit records and epochs between one far end and the block. The pipeline model (``model/pipeline.m``) follows the slot manager cycle by cycle: allocation, the fragment queues and their slot-link SRAM, the pop pipeline, aborts, commit and release. Both are written from the tunnel adapter switch specification, and each check in them has a run that must fail, so you can see that it catches what it claims to.

Running the models
------------------

``make model`` runs ``model/run.sh``. The script installs nothing. It needs ``rumur`` (apt package ``rumur``), a C compiler as ``cc`` and ``timeout``, and it fails at once if one is missing. For every run it writes a copy of the model with that run's constants, generates the checker with ``rumur``, compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it with a time limit. The checkers are built in parallel and then run one at a time on every thread. The script prints each run's state count, time and verdict, then PASS or FAIL for each model, and exits with 1 if any run failed and with 2 if a tool is missing. A run that does not build, crashes or reaches the time limit fails.

.. list-table:: Settings
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``MODEL_TIME_LIMIT``
     - 300
     - seconds allowed for each checker
   * - ``MODEL_THREADS``
     - ``nproc``
     - checker threads (1 gives the shortest traces)
   * - ``MODEL_BUILD``
     - ``build/model``
     - where the models, checkers and logs go

Each run leaves ``NAME.log`` in the build folder. A run that finds an error prints the trace there, state by state, with only the changed variables. With more than one thread the trace is short but not always the shortest.

Message model
-------------

The model holds one far end, the link in each direction, one link port with its sequence and header checks, the buffer's slots, one egress port that stands for the adapters, the reverse framer, the context and credit engine's counts, and software. Every step is one message or one action, in any order.

.. list-table:: What the message model holds
   :header-rows: 1

   * - Part
     - Behaviour
   * - Far end
     - sends data containers within its reserve and the link's pool, fragments with first and last flags, stamps its epoch and sequence, sends its record (sent count) at any time, adopts a new epoch from the block's record
   * - Link, far end to block
     - two containers in flight, in order; any container may arrive with a bad CRC
   * - Link port
     - drops for a disabled tunnel or another epoch without credit, sequence and record gaps (credited, packet aborted), over-credit and no-free-slot drops (both are errors in the model), drops of fragments without an open packet (credited), video commit to the queue, Ethernet chains appended at the last fragment, the abort rule on a packet's own fragments
   * - Buffer and queues
     - slots taken from the free ones, except ``PORT_HELD`` free slots that stand for the prefetched slots of the other, idle link ports; per-tunnel queues, abort flags on the queued tail and abort tokens
   * - Egress port
     - takes a token or the head container of any tunnel, frees the slot and credits it
   * - Reverse framer
     - the engine reads every member's record into the framer's queue when a pending record is not yet queued, or at any time for the refresh; the framer sends the queued records as one credit container, alternating with downstream data as the specification requires, and a sent record clears its tunnel's pending flag only if the counts have not moved since it was read; one credit container in flight, which may be corrupted
   * - Software
     - writes a context and enables a tunnel when its occupancy is 0, clears an enable, resets the core; the context's epoch survives the reset
   * - Stray
     - a container for one of the tunnels that arrives on another link, at any time

The checks:

- Every held slot is queued or chained exactly once by its own tunnel, no free slot is, and each tunnel's occupancy counts its held slots.
- For every tunnel, released plus occupancy equals the expected sequence number (the block's books balance).
- While the far end and the block share an epoch, the far end's sent count minus the block's released count covers the block's occupancy and stays within the reserve and pool. This is what rules out an over-credit drop. An over-credit or no-free-slot drop is also an error where it would happen.
- The link's pool in use never exceeds its size.
- Each tunnel's delivered fragments form whole packets: a first fragment only after the previous packet closed, the next fragment of the same packet after each one (no hole), closed by the last fragment, a flag or a token. No store-and-forward fragment is delivered from an aborted packet, and no complete packet is marked aborted.
- No store-and-forward packet within its reserve is aborted.
- A waiting downstream container is passed over by at most one credit container.
- Liveness: from every reachable state, a state can be reached in which every tunnel is enabled, the far end shares its epoch and has all its credit back, and the block holds no slot. The number of resets and enable clears in one run is bounded, so that software cannot hide a hang by reconfiguring.

Order within a tunnel is checked by the packet rule above and by the queue being first in, first out. The fragment's place in its packet is carried for the checks only.

.. list-table:: Message model runs
   :header-rows: 1

   * - Run
     - Tunnels
     - Reserves, pool, slots
     - Packets
     - Count wrap, epochs, changes
     - States
     - Time
   * - ``messages-video``
     - 1 video
     - 1, 1, 3
     - up to 3 fragments
     - 4, 4, 2
     - 1,438,664
     - 70 s
   * - ``messages-ethernet``
     - 1 Ethernet
     - 2, 0, 3
     - up to 2 fragments
     - 4, 4, 2
     - 306,136
     - 14 s
   * - ``messages-pool``
     - 2 video
     - 1 each, 1, 4
     - 1 fragment
     - 3, 2, 0
     - 178,568
     - 19 s
   * - ``messages-mixed``
     - 1 video, 1 Ethernet
     - 1 and 2, 1, 5
     - 1 and up to 2 fragments
     - 3, 2, 0
     - 827,780
     - 173 s
   * - ``messages-pending-only``
     - 1 video, no refresh, no credit container lost
     - 1, 1, 2
     - up to 3 fragments
     - 4, 4, 2
     - 336,992
     - 16 s

Times are for 3 threads (``MODEL_THREADS=3``), include the liveness proof, which takes most of the time, and vary by about 15% with the machine's load. The slots are a symmetric type, so states that differ only in slot numbering are counted once. The slot that stands for the idle ports' prefetch is always free, and free slots are alike, so it leaves every state count as it was without it.

The framer's record queue (``RECORD_QUEUE``) is on in the single-tunnel runs. It roughly triples their state counts, and with it ``messages-mixed`` grows to 2,228,308 states and 490 s, so the two-tunnel runs read the records as they send them. A record's staleness depends only on its own tunnel's counts, which the single-tunnel runs cover.

``messages-pending-only`` turns off the refresh and the loss of credit containers, so that only the pending flags bring the records to the far end. It shows that the flags alone return every credit, which the refresh would otherwise hide.

The single-tunnel runs carry resets, enable clears and epochs, and the two-tunnel runs carry the collisions between tunnels (the shared pool and slots, records of both tunnels in one credit container, containers of both on one link). The two together would not finish within five minutes, so the two-tunnel runs have no reconfiguration and shorter packets.

The message model leaves out cycle timing, downstream credit and the downstream sent count in records (only the framer's choice between credit and data is kept; the testbench's far end checks the sent count), the idle timer, open-entry shortage, class mismatch, the far end's own reset, bit errors that pass the CRC, and more than 13 members on a link. A stray is an event that leaves the owner's counts alone, rather than traffic from a second far end. Software gives each enable the previous epoch plus one, and a run has at most two reconfigurations with four epochs, so the model assumes that no container outlives 15 enables of its tunnel.

Pipeline model
--------------

The model is one rule per core clock cycle. Every register's next value is computed from the state at the start of the cycle, and the environment's choices for the cycle are the rule's parameters: each link port's next step, each adapter's stall, and which requester wins each arbiter when two compete. Tunnel 0 is video on link 0 and ``vid0``, tunnel 1 is Ethernet on link 1 and ``eth_out``, and there are 3 slots. An Ethernet chain has at most 2 slots.

.. list-table:: Pipeline timing in the model
   :header-rows: 1

   * - Unit
     - Behaviour
   * - Link port
     - requests a slot, owns it while the payload is written, then sends ``CMD_LINK`` or ``CMD_APPEND`` for a good container or a release for a bad one; aborts an open packet with ``CMD_ABORT_VIDEO`` or ``CMD_ABORT_CHAIN``, and also when no slot is free
   * - Allocation
     - one grant a cycle, lowest free slot, failure when none is free; the free map is updated at the clock edge
   * - Command sequencer
     - takes one command a cycle and writes port 0 of the slot-link SRAM one word a cycle: the metadata in the cycle that takes the command, then the link from the previous chain slot, then the queue step, which presents the link from the old tail and updates head, tail and valid at the same edge
   * - Slot-link SRAM
     - a read or write presented at one edge is done at the next; the read data is at the output in the cycle after, two cycles after the pop
   * - Pops
     - one pop a cycle, one in flight per adapter, only into an empty descriptor register; no pop is presented with a write of the head's word; the head moves on from the read data, the bypass register, or an append in the completion cycle; a token pop needs no read
   * - Aborts
     - an abort flag per slot in flops, cleared at allocation, set on the queued tail, read into the descriptor at completion; a video abort waits while the answer of its tunnel's tail leaves; a token when the queue is empty
   * - Walker
     - one walker for a list of aborted chains; it has the read port before pops, reads each link and frees the slot when the link is read; ``CMD_ABORT_CHAIN`` links its chain behind the list's last slot in the cycle after its take, and waits only while the walker frees that slot
   * - Adapters and releases
     - an adapter holds one descriptor, reads the slot and then requests the release; one release is taken a cycle from the link ports and adapters

The link ports' prefetched slots, the registers on both sides of the buffer field and the scheduler's start pop of a queue that an append has just started all sit in front of this pipeline and leave it as it was. The sequencer still takes one command a cycle, now from its receive queue, and a pop is still taken only from a valid queue or a token. The model therefore keeps allocation as a grant from the free map, and the message model carries the slots that the ports hold. The RTL holds a video abort while the answer of any queue's tail leaves, refuses a pop of a tunnel whose link writes are pending and sets a released slot in the free map a cycle after the release is taken. Each of these only adds a stall or a delay to what the model allows, so the model is not changed for them. The RTL's free-slot search hands out a candidate held in a register, which need not be the lowest free slot (after reset it sends 0, 16, 1, 17 and so on). The model frees a slot by undefining its metadata, words and flags, so free slots are alike and any order of allocation is a renaming of the model's.

The checks:

- The free map agrees with the owner of every slot, a slot is allocated only when free and freed only once, and the buffer is written only by the port that owns the slot and read only by the adapter that holds it.
- Every pop takes the head of its queue, so each queued slot is popped exactly once and in order, and the queue flops agree with the queued slots whenever no pop is in flight.
- Every delivery is the next expected item of its tunnel: the container in commit order with the metadata that was written for it, and an abort, by flag or token, exactly where it was issued.
- The slot-link SRAM is never read and written at the same word in one cycle, and no read returns a word or link that was not yet written.
- Drain: from every reachable state, 40 cycles with ports that close their open packets and take nothing new, and with every adapter ready, return every slot and empty every queue, token and expected item.

``pipeline`` has 386,792 states and runs in about 130 s on 3 threads. With 4 slots the run did not finish in five minutes, so the model keeps 3. It leaves out the buffer's bank pairs and crossbars (a slot's payload is one write and one read), the video adapter's prefetch and double grant, the release report to the context engine, the context engine and credit (in the message model), reset, the open entries of more than one tunnel on a link, and chains longer than 2 slots.

Runs that must fail
-------------------

Each of these runs puts back one rule of the plan, or one reading of the specification that the models showed to be unsafe. A run passes when the checker finds the named error.

.. list-table:: Failing runs
   :header-rows: 1

   * - Run
     - Rule put back
     - Error found
   * - ``messages-credit-first``
     - a credit container goes ahead of data whenever one is due
     - downstream container passed over twice
   * - ``messages-slots-short``
     - reserves and pool exceed the buffer by one slot
     - no free slot for a container within credit
   * - ``messages-port-held``
     - reserves and pool fill the buffer while an idle link port holds a prefetched slot
     - no free slot for a container within credit
   * - ``messages-no-sent-count``
     - far-end records carry no sent count
     - liveness: credit never returns in full
   * - ``messages-no-header-epoch``
     - data containers carry no epoch
     - far end's outstanding count below the block's occupancy
   * - ``messages-epoch-any-other``
     - each enable takes any epoch other than the previous one
     - far end's outstanding count below the block's occupancy
   * - ``messages-occupancy-abort``
     - a store-and-forward packet is aborted when the tunnel's occupancy reaches its reserve
     - store-and-forward packet within its reserve aborted
   * - ``messages-credit-strays``
     - a stray is credited to its tunnel
     - released plus held no longer equals expected
   * - ``messages-disable-keeps-video``
     - clearing an enable leaves the open packet open
     - fragment missing inside a packet
   * - ``messages-disable-keeps-ethernet``
     - the same, Ethernet
     - liveness: credit never returns in full
   * - ``messages-count-narrow``
     - counts wrap at 2 with up to 2 containers outstanding
     - far end's outstanding count below the block's occupancy
   * - ``messages-stale-record-clears``
     - a sent record clears its tunnel's pending flag even when the counts moved after it was read (no refresh, no lost credit container)
     - liveness: credit never returns in full
   * - ``pipeline-no-read-stall``
     - a pop may present its read with a write of the same word
     - slot-link word read and written in one cycle
   * - ``pipeline-no-bypass``
     - no bypass register
     - successor read before it was linked
   * - ``pipeline-no-completion-forward``
     - the completing pop ignores an append in the same cycle
     - queue flops disagree with the queued slots
   * - ``pipeline-no-abort-hold``
     - a video abort is taken while the answer of its tunnel's tail leaves
     - container delivered where an abort was due
   * - ``pipeline-no-abort-hold-drain``
     - the same, with the drain check on
     - the drain check fails

Six of the message runs reproduce the findings of the review of the credit protocol (see "The plan's rules" below). The others hold the models' own findings.

Results
-------

Every configuration passes with the rules of the specification and the decisions below. The models found six faults in what the specification allowed.

**Epoch reuse.** The specification asked only for an epoch different from the previous one. In the trace of ``messages-epoch-any-other``, the far end, still in epoch 0, sends container 0. Software enables the tunnel with epoch 1, and the far end takes the record and resets its sent count to 0. Software clears the enable and enables the tunnel again with epoch 0, which differs from 1. The old container now matches, is committed and holds a slot, and the far end takes the epoch-0 record with nothing outstanding, so it holds one credit too many. The fix is that each enable uses the previous epoch plus one, modulo 16. A container in flight would then have to outlive 15 enables of its tunnel, and a reconfiguration takes several register accesses, each far longer than a container's flight.

**Open video packet across an enable clear.** The specification did not say what clearing an enable does to an open packet. In the trace of ``messages-disable-keeps-video``, fragment 0 of a three-fragment packet is committed and sent, fragment 1 arrives with a bad CRC, and software clears the enable and enables the tunnel with a new epoch, which restarts the counts. The far end takes the new epoch and sends fragment 2 as sequence 0. No gap is seen, the open entry is still there, and fragment 2 is appended, so the packet closes with ``tlast`` and without ``tuser`` although fragment 1 is missing. The fix is that clearing an enable aborts the tunnel's open packet.

**Open Ethernet chain across an enable clear.** In the trace of ``messages-disable-keeps-ethernet``, the tunnel's occupancy is at its reserve of 2, one slot queued and one in the open chain, when software clears the enable. The chain is never completed or aborted, because the tunnel takes no more containers and the idle timer is frozen while the occupancy is at the reserve. The occupancy never returns to 0, so the context write that must come before the next enable is refused for good. The same fix applies: the chain is freed when the enable is cleared.

**Append in the cycle in which the queue's only slot completes its pop.** In the trace of ``pipeline-no-completion-forward``, Ethernet slot 2 is the queue's only slot and its pop completes at the same edge at which the queue step of the next frame (slot 1) is presented. The completion sees its slot as the tail and empties the queue, and the queue step, seeing a valid queue, links the new frame to the departing slot. The new frame is queued nowhere. The bypass register does not help, because it is loaded at the same edge. The fix is that the completing pop takes the appended chain's head as the new head when the queue step targets its slot in the same cycle.

**Video abort in the cycle in which the tail's pop completes.** In the trace of ``pipeline-no-abort-hold``, video slot 1 is the queue's only slot, and ``CMD_ABORT_VIDEO`` for its packet is taken in the cycle in which its pop completes. The queue is still valid with slot 1 as tail, so the flag is set on slot 1, but at the same edge as the descriptor takes the old flag. The packet is never closed, and the next packet's first container is delivered where ``tlast`` and ``tuser`` were due. The fix is that the abort is not taken in that cycle. In the next cycle it finds the queue empty and leaves a token. An earlier fix forwarded the abort into the descriptor, which made the answer depend on the command arbitration of the same cycle.

**Prefetched slots against a full buffer.** Each link port holds slots ahead of need, and an idle port keeps them. In the trace of ``messages-port-held`` the buffer has exactly the three slots that the two video tunnels' reserves and the pool need, and one of them stands for a slot held by an idle port. Tunnel 1 takes its reserve and tunnel 0 its reserve, and tunnel 0's next container, within credit on the pool, finds no slot. The fix is the specification's bound, which subtracts the slots that the link ports can hold or have in flight. Every passing configuration therefore has one slot more than its reserves and pool.

**Record read before its credit container is sent.** The records now reach the framer's queue before the credit container starts, so a tunnel's counts can change between the reading of its record and its sending. In the trace of ``messages-stale-record-clears``, which turns off the refresh and the loss of credit containers, the engine reads the tunnel's record into the framer's queue, software then clears the enable and enables the tunnel with the next epoch, which makes its record pending again, and the framer sends the queued record of the old epoch. If that record clears the pending flag, the record of the new epoch is never sent, the far end never adopts the epoch and its containers are dropped as stale for good. The fix is that a sent record clears the pending flag only if the counts have not changed since it was read.

The two remaining pipeline runs confirm rules that the specification already states. Without the read stall, a pop of a one-slot queue is granted in the cycle in which the queue step presents the link from that slot, and the SRAM reads and writes the word in one cycle. Without the bypass register, a pop of the tail presents its read one cycle before the link from the tail is written, and the head moves on to a link that was never written.

The plan's rules
~~~~~~~~~~~~~~~~

.. list-table:: Traces of the plan's rules
   :header-rows: 1

   * - Run
     - Trace
   * - ``messages-credit-first``
     - A downstream container waits. The framer sends a credit container for the refresh and then, with the data still waiting, another one, and nothing bounds the wait.
   * - ``messages-slots-short``
     - Two video tunnels with a reserve of 1 each and a pool of 1 share 2 slots. Tunnel 0 commits two containers (its reserve and the pool), and tunnel 1's first container, within its reserve, finds no free slot.
   * - ``messages-no-sent-count``
     - With both reconfigurations used, the far end's last two containers arrive with bad CRCs. Its outstanding count is at reserve plus pool, so it sends only records, which carry no sent count, and the block never sees the gap.
   * - ``messages-no-header-epoch``
     - The far end, in epoch 0, sends container 0. Software enables the tunnel with epoch 1, the block commits the old container, and the far end takes the epoch-1 record and resets its sent count, leaving nothing outstanding while the block holds a slot.
   * - ``messages-occupancy-abort``
     - An Ethernet tunnel with a reserve of 2 has a one-fragment frame queued. The first fragment of a two-fragment frame brings the occupancy to 2 and the frame is aborted, although it holds one slot of its own.
   * - ``messages-credit-strays``
     - A stray for an enabled tunnel raises the tunnel's released count with nothing taken, which gives its far end a credit that it does not have.

Count width
~~~~~~~~~~~

``messages-count-narrow`` shows why the counts must be wider than the largest number of outstanding containers of one tunnel (reserve plus pool). The model passes with a wrap of 3 for up to 2 outstanding, so the 10-bit counts are ample for 256 slots and need no change.

Decisions
---------

The models rest on these choices, which the specification leaves open or states only in outline:

- Clearing a tunnel's enable aborts its open packet (a video packet is closed with ``tlast`` and ``tuser``, a chain is freed and credited).
- Each enable uses the previous epoch plus one, modulo 16.
- A far end may go on with its packet after it takes a new epoch. The block drops the rest, so the far end should start a new packet, but the block does not rely on it.
- A far end may send before its first record. Such containers are dropped as disabled or stale, and its sent count recovers the credit.
- After a reset the reverse framer counts its last container as a data container, so a waiting credit container goes out first.
- A container dropped over credit or for want of a slot aborts its tunnel's open packet, because the packet now misses a fragment. Neither drop can happen while the far end keeps the credit rules and the sum rule holds, so the models never reach it.
- The slot manager takes one command a cycle, in round robin over the link ports, and writes the slot-link SRAM one word a cycle as given in "Pipeline timing in the model". The queue flops are updated at the edge that presents the link from the old tail.
- Abort flags are a 256-bit map in flops, cleared at allocation and read into the descriptor when the pop completes.
- Records are read into the framer's queue before the credit container is sent. A sent record clears its tunnel's pending flag only if the tunnel's counts have not changed since the record was read, and a pending record that is already queued does not start another read.
- The walker has the read port before pops and frees each slot when its link has been read. A ``CMD_ABORT_CHAIN`` links its chain behind the last slot of the walker's list and waits only while the walker frees that slot; the walker's read waits while that link write is presented, and a chain that joins while the walker reads the last slot gives it the chain's head.
- A token pop uses no SRAM read. A pop is issued only for an adapter whose descriptor register is empty.

Bench tests
-----------

Each counterexample is a directed test of the testbench.

.. list-table:: Tests from the models
   :header-rows: 1

   * - Test
     - Stimulus
     - Expected
   * - Epoch sequence
     - clear and set a tunnel's enable twice within one credit round trip while a far-end container of the first epoch is held in the PHY delay, writing the previous epoch plus one each time
     - the old container is dropped and counted in ``DROPS``; after a drain the far end holds its full credit
   * - Enable clear, video
     - commit fragment 0 of a three-fragment packet, corrupt fragment 1, clear the enable, enable with a new epoch, then send fragment 2 as sequence 0
     - the packet is closed at once by a ``tkeep`` 0 beat with ``tlast`` and ``tuser``; fragment 2 is dropped and credited; nothing is appended to the old packet
   * - Enable clear, Ethernet
     - with ``eth_out_tready`` low, fill an Ethernet tunnel's reserve with one queued frame and one open fragment, and clear the enable with ``idle_timeout`` 0
     - the occupancy in ``TUNNEL_STATUS`` falls at once to the queued frame's slots, and to 0 when ``eth_out_tready`` is raised and the frame is sent; the context write then succeeds
   * - Append at completion
     - one video and one Ethernet tunnel with single-container packets, the gap between containers swept over every cycle from 16 to 40, ``tready`` high and then toggled at random
     - every container delivered once and in order; the final drain leaves ``free_slots`` at 256
   * - Abort at completion
     - a sequence gap placed at every cycle offset from 0 to 12 after the last queued fragment of a video packet is committed
     - ``tlast`` with ``tuser`` exactly once, on that fragment's last beat or as an empty beat, and never on the next packet
   * - Read stall and bypass
     - the append sweep, with the second container committed while the first one's pop is in flight
     - as for the append sweep; no X on the slot-link SRAM in a four-state run
   * - Counter wrap
     - one tunnel run for more than 1,100 containers, with CRC errors
     - credit and sequence correct across the wrap of the 10-bit counts
   * - Framer after reset
     - downstream data waiting at every framer when the core reset ends and the tunnels are enabled
     - the first container on each reverse link after the enables is a credit container
   * - Record read before a reconfiguration
     - ``refresh`` 0; clear a tunnel's enable and enable it with the next epoch while a credit container with its record is waiting behind a downstream container
     - the far end adopts the new epoch and the tunnel's traffic resumes
