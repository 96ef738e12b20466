Integration notes
=================

The tunnel adapter switch is one flat block, ``tas``, that you place between the PHY's four link PCS ports, two CSI-2 transmit controllers, the Ethernet MAC and the control-bus bridge. It runs on one 75 MHz core clock, with a 25 MHz register port and a 25 MHz scan clock, and it holds ten kit SRAMs. These notes give what you need to place, connect, time and configure it. The ports and registers are defined in the tunnel adapter switch interface, and the behaviour behind them in the tunnel adapter switch specification.

Outline and pins
----------------

The outline is a 3:2 rectangle at 45% utilization, fixed at RTL freeze from the first full pass: the die is 3,817.30 x 2,552.32 um and the core 3,797.30 x 2,532.32 um, inset 10 um. The specification's floorplan section gives the derivation. The LEF abstract delivered with the block is the reference for the final outline and pin positions. Signals use met1 to met4, and no signal crosses a macro.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - link ports ``pcs0`` (north) to ``pcs3`` (south), each lane holding its receive and transmit pins; ``core_clk``, ``scan_clk`` and ``core_rst_n`` at the height of the middle channel
   * - east
     - ``vid0`` and ``vid1``
   * - north
     - ``eth_out``, ``eth_in``, ``cbus_out`` and ``cbus_in``
   * - south
     - register port with ``reg_clk`` and ``reg_rst_n``; ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out``

Place the block so that the PCS sits against the west edge. The link ports leave only 4.6 ns inside the block, so every link word is captured and launched in a register at the pin, and any route you add between the PHY and these pins comes out of the PHY's own budget.

Power grid
----------

Inside the block, met1 rails and vertical met4 straps cover the standard-cell area and stop at each macro's halo. Horizontal met5 straps cross the whole core, macros included, and tie to each SRAM's ring. The block's supply pins are the met5 strap ends on the west and east edges, and you connect your rings to them there. The block's static drop is held to 2% of the supply on each rail from those pins, with each SRAM taken at 6 mW. The drop in your grid up to the pins adds to it, so budget the chip's share of the rail's drop without the block's 2%.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
     - Requirement
   * - ``core_clk``
     - 75 MHz (13.33 ns)
     - everything but the register port
     - derived from the 3 Gb/s link rate, the same clock as the PCS ports
   * - ``reg_clk``
     - 25 MHz
     - register port
     - asynchronous to ``core_clk``
   * - ``scan_clk``
     - 25 MHz
     - every register in shift mode
     - used only with ``scan_mode`` high

The target for the core clock inside the block is at most 3.5 ns of insertion delay and 0.6 ns of skew at every corner, the values that the PHY's timing budget assumes. The block does not meet it yet. On run 31's detailed route (before any ECO, each corner on its own extraction, maximum RC at ss and minimum at ff) the tree gives 5.69 ns of insertion and 1.34 ns of skew at ss, 3.20 ns and 0.77 ns at tt, and 2.08 ns and 0.47 ns at ff, so ss misses both limits, tt misses the skew limit and ff meets both. The specification's stage budget puts the floor for this outline at 4.14 ns at ss. Until the block is signed off, plan the PHY's budget with the slow-corner figure. The block's timing uses 0.4 ns of uncertainty for setup and 50 ps for hold.

Resets
------

Both resets are active low, take effect asynchronously, and are released through a two-flop synchronizer in their own clock domain. Keep each domain's clock running while its reset is released.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``core_rst_n``
     - 160 ns (4 ``reg_clk`` cycles)
     - every core register: enables, counts, queues, free map, open entries, framers, adapters, ``CONTROL`` and counters. The context SRAM keeps its contents, context words 1 to 3 included.
   * - ``reg_rst_n``
     - 160 ns (4 ``reg_clk`` cycles)
     - the register port's handshake only

While the core is in reset, the link ports, ``eth_in`` and ``cbus_in`` take nothing (``eth_in_tready`` and ``cbus_in_ready`` are 0), every ``valid`` output is 0, and the register port answers every access with ``reg_err``. The link ports ignore the words at the first two ``core_clk`` edges after ``core_rst_n`` rises and take every word from the fourth. Whether the third is taken depends on where in the cycle ``core_rst_n`` rises, because a rise close to the first edge reaches the reset synchronizer only at the second. A container whose ``sof`` is ignored is ignored with its later words. A register-port reset alone leaves traffic running with its configuration. After a core reset every tunnel is disabled, so you must configure the tunnels again (see "Software configuration").

Modes and scan
--------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` and ``reg_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` for both trees

Only these two modes are timed. Tie ``scan_mode`` and ``scan_en`` low in operation. In ``scan_mode`` the synchronized resets are held inactive and every SRAM is deselected. There are eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by location, and ``scan_out`` is 0 until scan insertion. The kit has no lockup latch, so no chain shifts from the register-port clock tree into the core tree. In ``func`` the scan inputs are held by case analysis and ``scan_out`` is a false path.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and hold them until ``reg_ack`` rises. The block holds ``reg_ack``, ``reg_rdata`` and ``reg_err`` until you lower ``reg_req``, then lowers ``reg_ack``, and you may start the next access once ``reg_ack`` is low. Only one access is in progress at a time. ``reg_err`` with ``reg_ack`` means that the access changed nothing: an unmapped or unaligned address, a write to a read-only register, a refused context write, or a core in reset. The exception is a context write in flight when a core reset starts, which may have been stored. Read word 0 back after the reset. Because the request crosses into the core domain and back, an access takes several ``reg_clk`` cycles, and the tunnel adapter switch interface gives the longest in its section "Register port protocol". ``reg_clk`` may stop between accesses, but not during a core reset, because the minimum length of a core reset is set so that the register side sees the reset before it ends.

Port timing
-----------

Budgets are the external delay of each port group, counted from the mean clock arrival at the port registers. Every input and output also has a minimum delay of 0 ns, is driven by ``sky130_fd_sc_hd__buf_2`` and loads 20 fF.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - Link
     - ``pcs*``
     - ``core_clk``
     - 8.7 ns
     - 8.7 ns
   * - Video
     - ``vid*``
     - ``core_clk``
     - 5.3 ns
     - 5.3 ns
   * - Ethernet
     - ``eth*``
     - ``core_clk``
     - 6.7 ns
     - 6.7 ns
   * - Control bus
     - ``cbus*``
     - ``core_clk``
     - 6.0 ns
     - 6.0 ns
   * - Register port
     - ``reg*``
     - ``reg_clk``
     - 20 ns
     - 20 ns

In ``shift`` every timed port has 20 ns in and out against ``scan_clk``. The ready input of each master port (``vid0_tready``, ``vid1_tready``, ``eth_out_tready``, ``cbus_out_ready``) is the one input that is not registered at the pin. It drives the load enable of its port's output register directly, so a registered ready would repeat or lose a beat, and it must arrive within the same budget as the other pins of its group. ``core_rst_n`` and ``reg_rst_n`` carry no input delay, because they are asynchronous and judged by their minimum low time.

What the block expects of its neighbours
----------------------------------------

PHY and PCS
~~~~~~~~~~~

- Receive: each container is 16 words of 32 bits, each marked by ``pcsN_rx_valid``, the first also by ``pcsN_rx_sof``. Idle cycles may fall between words. There is no flow control, and the PCS may present a word in every cycle. A ``sof`` before 16 words ends the previous container as a framing error.
- Transmit: each container goes out as 64 bytes on 64 consecutive cycles, bits 7:0 of each word first, with ``pcsN_tx_valid`` high and ``pcsN_tx_sof`` on the first byte. The PCS must take a byte in every cycle in which ``pcsN_tx_valid`` is high.
- The block checks and generates the container CRC itself. The PCS passes word 15 unchanged.
- The credit arithmetic assumes 8 core cycles of PHY and far-end latency in each direction and 4 cycles for the far end's CRC check. A longer loop needs larger pools.

Video sinks
~~~~~~~~~~~

``vid0`` and ``vid1`` are AXI4-Stream masters. The sink may hold ``tready`` low for as long as it likes. No packet is aborted for it, although the far end then stops for want of credit. Tunnels are interleaved at container boundaries and told apart by ``tdest``. A beat with ``tlast`` and ``tuser`` closes an aborted, incomplete packet, and such a beat may carry ``tkeep`` 0.

Ethernet MAC
~~~~~~~~~~~~

On ``eth_out`` frames are never interleaved, and ``tlast`` marks each frame's last beat. On ``eth_in`` the MAC must keep ``eth_in_tdest`` constant for a whole frame, send four bytes in every beat but the last, and give the last beat a ``tkeep`` that is contiguous from byte 0 and may be 0. ``eth_in_tready`` may stay low while the tunnel waits for downstream credit. A frame for a disabled tunnel or a tunnel of another class is taken and dropped, and counted in ``DS_DROPS``.

Control-bus bridge
~~~~~~~~~~~~~~~~~~

A control message carries at most 256 bytes. On ``cbus_in`` every word carries two bytes and ``cbus_in_tunnel`` stays constant for a whole message. On ``cbus_out`` an odd final byte is in bits 7:0 with bits 15:8 at 0.

Far end
~~~~~~~

The far end of each link must keep the credit rules of the specification, section "Credit protocol". In short:

- It uses the same reserve for each tunnel and the same pool for each link as the block. Change them on both ends only while the tunnels concerned are disabled.
- It sends a data container of a tunnel only when the tunnel's outstanding count (sent minus released) is below its reserve, or, for a video tunnel, when the link's pool has room. Ethernet and control tunnels never use the pool.
- It numbers each tunnel's containers with the count of containers sent in the current epoch and stamps the epoch in every header.
- It sends its own credit record for every tunnel at least once per refresh interval, with its cumulative sent count and its downstream released count.
- When a block record shows a new epoch, it adopts it, sets its sent count to the record's released count, and resets its downstream counts to the record's sent count. It should start a new packet then, because the block drops the rest of an old one.
- It discards downstream containers of another epoch.

A far end that keeps these rules never has a container dropped for credit, and it gets back every credit after any loss on either link.

Software configuration
----------------------

After a core reset, configure the block in this order:

1. Write ``CONTROL`` with an ``idle_timeout`` that keeps the rule of the specification, section "Open entries", and ``POOL`` with each link's video pool.
2. For each tunnel that you will use, read its context word 0 and write it back with the class, link, video port, reserve, downstream limit and an epoch one higher than the one read (modulo 16). The context SRAM keeps the old epoch through the reset.
3. Check the reserves. The reserves of the tunnels that you will enable and of every disabled tunnel whose occupancy in ``TUNNEL_STATUS`` is not 0, plus the four pools, must not exceed 248 slots, an Ethernet tunnel needs a reserve of at least 30 and a control tunnel at least 5. Count a link's pool as its ``POOL`` value or, if more, as the slots that its video tunnels hold beyond their reserves (occupancy less reserve, for each tunnel whose occupancy is above its reserve).
4. Set the tunnels' bits in ``ENABLE0`` and ``ENABLE1``, and read them back. A bit whose context was not written stays 0.
5. Read ``STATUS`` at least 70 core cycles after the last enable and check that ``sum_error`` and ``reserve_error`` are 0. The block computes ``sum_error`` over the enabled tunnels and the disabled tunnels that still hold slots, with each pool at its size or at the slots in use in it if those are more, and ``reserve_error`` over the enabled tunnels only.

To reconfigure one tunnel, clear its enable, wait until its occupancy in ``TUNNEL_STATUS`` is 0, write context word 0 with the epoch one higher, and set the enable again. Write ``POOL`` only while the link's video tunnels are disabled. The sustained workload of the testbench uses a reserve of 2 for each video tunnel and a pool of 24 slots a link.

Hand-off views
--------------

The block is delivered as a set of views built from its final database by ``make handoff``. They are written to ``build/handoff`` and are rebuilt from the database every time, never edited. The same command reads every view back and fails if one is missing or does not match the floorplan and the constraints.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Content
   * - ``tas.gds``
     - layout, with the kit's cell and SRAM layouts merged in
   * - ``tas.lef``
     - abstract of the block
   * - ``tas_ss_100C_1v60.lib``, ``tas_tt_025C_1v80.lib``, ``tas_ff_n40C_1v95.lib``
     - timing model of each corner
   * - ``tas.v``, ``tas_pg.v``
     - final netlist without and with supply pins
   * - ``tas_ss_100C_1v60.spef``, ``tas_tt_025C_1v80.spef``, ``tas_ff_n40C_1v95.spef``
     - parasitics of each corner
   * - ``tas_func.sdc``, ``tas_shift.sdc``
     - constraints of each mode
   * - ``logs/approved.log``
     - approved-list report on both netlists

Layout
~~~~~~

``tas.gds`` is the flow's final stream. Its top cell is ``tas``, and it already holds the layouts of every standard cell and of both SRAMs, so you merge it into the chip as it is. Before it is copied, the hand-off checks that every cell that the block places has a layout of its own and that the eight 512x32 and two 256x32 SRAMs are there.

Abstract
~~~~~~~~

Read ``tas.lef`` after the kit's technology LEF (``sky130_fd_sc_hd.tlef``). It is a ``CLASS BLOCK`` macro of the die's size. The signal pins lie on the edges given in "Outline and pins": on met3 on the west and east edges and on met2 on the north and south edges. The supply pins ``VDD`` and ``VSS`` are the met5 strap ends on the west and east edges. Every layer from li1 to met5 is obstructed over the whole block. This covers the SRAMs along with the cells and the block's wires, so you must route around the block on every layer.

Each input pin carries the gate area that its net reaches inside the block (``ANTENNAGATEAREA``), and each output pin the diffusion area of its driver (``ANTENNADIFFAREA``), summed from the kit's cell LEF and the SRAM views. Each pin also carries the block's own wire on its net, layer by layer, as ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALMETALSIDEAREA``. The kit's metal rules are side-area ratios, so your antenna check should read the side areas. The side area counts the two long walls of each wire at the layer's thickness and leaves out its ends, and the vias of the block's wire carry no cut area (``ANTENNAPARTIALCUTAREA``), so leave margin on the cut layers or check antennas on the merged GDS.

Timing models
~~~~~~~~~~~~~

Each Liberty file holds one library, ``tas_`` followed by the corner's name, with the cell ``tas``. Each was written in a session that had only its own corner loaded: the kit's Liberty of that corner, the SRAMs' typical views and the parasitics of that corner. Read the model of each corner into that corner of your analysis alone, because a model read into several corners would time them all with one corner's delays.

The models were made with every clock defined and the scan controls free, so they hold the arcs of both modes. ``core_clk``, ``reg_clk`` and ``scan_clk`` are clock pins, and every arc counts from the clock pin, with the block's clock tree inside it. The model's ``min_clock_tree_path`` and ``max_clock_tree_path`` give that tree's insertion delay. In functional mode you define ``core_clk`` and ``reg_clk`` and tie ``scan_mode`` and ``scan_en`` low. In shift mode you define ``scan_clk`` alone. The model cannot apply case analysis inside the block, so the arcs of every clock stay in the model in both modes, and the clocks that you leave undefined keep the other mode's arcs out of your analysis.

The models do not contain the block's derates, clock uncertainty or port drivers. Apply the chip's own derates (at least the 5% on cells and nets, and 10% on the SRAMs, that the block was signed off with) and uncertainty at the top. The input drivers were left out while the models were made because the tool would otherwise add a clock port's driver delay to every arc.

Netlists
~~~~~~~~

``tas.v`` contains every instance that has a signal pin, tie cells and antenna diodes included, without supply pins. Use it for simulation and for flat timing with the SPEF files. ``tas_pg.v`` contains every instance, fill, tap and decap cells included, with each cell's ``VPWR``, ``VGND``, ``VPB`` and ``VNB`` connected. Use it for LVS. The approved-list script checks both netlists, and its report is kept in ``logs/approved.log``.

Parasitics
~~~~~~~~~~

The SPEF files are extracted from the routed database by OpenRCX with the kit's extraction rules: the maximum rules for ``ss_100C_1v60``, the nominal rules for ``tt_025C_1v80`` and the minimum rules for ``ff_n40C_1v95``. Read each with ``tas.v`` and the kit's Liberty of the same corner. Coupling capacitance under 0.1 fF is grounded. The rules give wire resistance and capacitance only, so each via has the platform's resistance a cut (9.25 ohm for mcon, 4.5 ohm for via, 3.37 ohm for via2) at every corner. The SRAMs' insides are not extracted, because they are timed from their Liberty views.

Constraints
~~~~~~~~~~~

``tas_func.sdc`` and ``tas_shift.sdc`` are the block's constraints of each mode, written out from the final layout in plain SDC. The reason for each exception is given beside it in the block's own ``constraints/tas.sdc``. Read them with ``tas.v`` and the SPEF files when you time the block flat inside the chip. The port budgets count from the mean clock arrival at the port registers, so each input and output delay names a register's clock pin as its reference pin, chosen at the slow corner. These files are the block's view of its boundary. At the top, replace the block's port delays with the real paths to and from the neighbouring blocks, and keep the clocks, case analysis and exceptions.
