Integration notes
=================

Lahti-BCD is delivered as one flat hard macro of 2388.96 x 1194.48 um with seven SRAM macros inside. It uses Metal1 to Metal5 for signals, carries its supply on TopMetal1 straps and leaves TopMetal2 free for the chip. Its ports, registers and cycle counts are specified in the interface document (*Interface*), and its floorplan, clocking and margins in the specification (*Lahti-BCD specification*). The tools that run each step are listed in the document *Tools* in the ``tools/`` folder.

Views
-----

``make gds`` builds the layout from a clean checkout, and ``make views`` writes every view that integration takes from the routed database into ``build/flow/views/``. A release's views are built from its own commit (see *Releases*), and at the head these targets build release 3.0's layout. The folder is emptied and written again on each call, so all views in it belong to one layout. Timing views are written for the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C for the cells). The kit has no fast view of the SRAMs at -40 C, so the fast views use its SRAM views at 1.32 V, -55 C. Each corner loads the kit's Liberty of that corner for the cells and the SRAMs alike, so no view rests on the SRAMs' typical views.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Made from
   * - layout
     - ``lahti_bcd.gds``
     - the routed DEF with the kit's cell and SRAM layouts in place of their abstracts (a copy of ``build/flow/final.gds``)
   * - placed and routed DEF
     - ``build/flow/final.def``
     - the routed database
   * - abstract
     - ``lahti_bcd.lef``
     - the routed database, with the obstructions cut clear of the pins
   * - timing model, slow corner
     - ``lahti_bcd_slow.lib``
     - slow Liberty of the cells and SRAMs, the slow SPEF, functional constraints without input drivers
   * - timing model, fast corner
     - ``lahti_bcd_fast.lib``
     - fast Liberty of the cells and SRAMs, the fast SPEF, functional constraints without input drivers
   * - netlist with scan chains
     - ``lahti_bcd.v``
     - the routed database, without the fill cells
   * - parasitics
     - ``lahti_bcd_slow.spef``, ``lahti_bcd_fast.spef``
     - extraction of the routed database at maximum RC (slow) and minimum RC (fast)
   * - constraints, functional mode
     - ``lahti_bcd_func.sdc``
     - ``constraints/lahti_bcd_func.sdc`` as the timer holds it on the routed database
   * - constraints, scan shift mode
     - ``lahti_bcd_shift.sdc``
     - ``constraints/lahti_bcd_shift.sdc`` as the timer holds it on the routed database
   * - scan description
     - ``lahti_bcd_scan.json``
     - the netlist view and both constraints views, generated JSON (see *Scan*)

The abstract has the 223 signal pins on their edges and layers (see *Pins*) and VDD and VSS as POWER and GROUND pins whose shapes are the TopMetal1 straps, 47 for each net. Every layer from Metal1 to TopMetal1 is obstructed over the whole block except around the pins, where each pin keeps the least spacing of its layer clear (0.21 um on Metal2 and Metal3, 1.64 um on TopMetal1). Nothing is drawn on TopMetal2. The abstract writer obstructs each layer over the pins as well, so ``make views`` cuts the pins out afterwards, and it stops if a supply pin has the wrong use or layer, or if a signal pin is missing, off the die edge or on the wrong layer against the netlist view.

The parasitics follow the sign-off's RC corners. The routed database is extracted with the kit's pattern rules for the flow and the cut resistances of the technology LEF, and every capacitance is scaled by 1.12 in the slow file and by 0.88 in the fast file. The scale stands in the ``*C_UNIT`` line of each file's header, so a tool that reads the files must apply that unit.

The constraints views need no part of the sign-off installation. Each port budget names as its reference pin (``-reference_pin``) the register whose clock arrival lies nearest the mean at both corners, which keeps the budget counted from the mean clock arrival at either corner. The clocks are propagated, and the driving cells name no library, so each corner drives the ports with its own ``sg13g2_buf_2``. ``make views`` stops if a constraints view is missing, sources the sign-off installation or names a library.

The timing models cover the functional mode with ``scan_mode`` and ``scan_en`` held low, so those two pins carry no arcs, and they leave out the crossing exceptions between ``clk`` and ``cfg_clk``, which bind no path to or from a port. Each model is written in a session that loads only its own corner, because with both corners loaded the fast model takes the slow clock-to-output times and hides hold misses at the chip. The models are written without input drivers, which would otherwise be counted into every arc, so the chip applies its own. The delay arcs hold no derate, and the chip must time the block's instance with the same 5 % early and late derates as the flat block. The reset inputs are bounded by ``set_max_delay -ignore_clock_latency``, which a model cannot hold exactly. The model counts the capture clock's latency into its check, so at the slow corner it reads that bound 0.68 ns looser than the flat block, which keeps more than 6.6 ns of slack on both resets.

``make views-check`` compares the views once with the layout and the flat block: the abstract's pins with the GDS pin shapes and labels, and the models' setup, hold and clock-to-output figures at every port with those of the routed netlist and SPEF under the port budgets, at both corners. Its result on one layout is recorded in ``runs/``.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - Pins
     - Edge
     - Layer
     - Span (um from the south-west corner)
   * - ``clk``, ``rst_n``, ``llr_*``
     - west
     - Metal3
     - y 815.58 to 975.58
   * - ``res_*``
     - east
     - Metal3
     - y 597.24 to 958.20
   * - ``cfg_clk``, ``cfg_rst_n``, ``cfg_*``
     - east
     - Metal3
     - y 236.28 to 597.24
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - x 812.16 to 1576.80
   * - ``VDD``, ``VSS``
     - whole core
     - TopMetal1
     - vertical straps, 2.2 um wide, 50.4 um pitch for each net, the two nets 25.2 um apart

There are 223 signal pins. Every input is modelled as driven by ``sg13g2_buf_2`` and every output as loading 20 fF. The chip's grid connects to the TopMetal1 straps from above, and TopMetal2 is not used inside the block.

Clocks and port timing
----------------------

``cfg_clk`` may stop between accesses, and ``clk`` while no beat, job, register access or result word is under way.

The chip must balance the demodulator's and the mailbox's clocks to the block's insertion delay on ``clk``. On the layout of release 3.1 (run R47, extracted parasitics) the mean insertion delay is 2.383 ns at the slow corner, 1.526 ns typical and 1.024 ns fast, with a maximum of 2.488 ns and a skew of 0.201 ns at the slow corner, against the caps of 2.7 ns and 0.6 ns. Release 3.0 had 2.529 ns mean, 2.691 ns maximum and 0.325 ns skew (R43), and release 2.1 2.277 ns mean, 2.471 ns maximum and 0.345 ns skew (R25, R29). Release 1.0 gave 2.080 ns mean and 2.342 ns maximum at the slow corner (R13). ``cfg_clk`` drives only the front end of the register port, and its tree is short.

The timing models carry the insertion delay of each clock as an early clock tree path (``min_clock_tree_path``) and a late one (``max_clock_tree_path``). At zero transition on the clock pin they are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Release 3.1, early and late (ns)
     - Release 3.0, early and late (ns)
   * - ``clk``
     - slow
     - 1.971, 2.168
     - 2.060, 2.358
   * - ``clk``
     - fast
     - 0.857, 0.991
     - 0.870, 1.032
   * - ``cfg_clk``
     - slow
     - 0.345, 0.353
     - 0.367, 0.377
   * - ``cfg_clk``
     - fast
     - 0.154, 0.162
     - 0.160, 0.170

Both grow with the transition on the clock pin. The figures change with every new layout and are read from the models of that layout, so the chip must balance ``clk`` again for release 3.1. Releases 1.0 and 1.1 gave ``clk`` 1.802 and 2.159 ns and ``cfg_clk`` 0.670 and 0.676 ns at the slow corner. The ``cfg_clk`` tree of release 2.0 is about 0.3 ns shorter, because the front end of the register port now lies at its pins.

The port budgets are the delays allowed outside the block, counted from the mean clock arrival at the block's registers. The chip may take up to 3.3 ns to the ``llr_*`` inputs and 4.1 ns at ``res_*`` in both directions on ``clk``, and 8.0 ns at ``cfg_*`` in both directions on ``cfg_clk``. The scan inputs allow 3.3 ns and the scan outputs 4.1 ns against their chain's clock. The block closes its own paths in the rest of the period, and the specification's section *Port budgets* lists every port.

Scan
----

Every flop except the five synchronizer first stages and the spare flops is on one of eight scan chains, which are stitched after placement and are present in the netlist view. No chain inverts. On the layout of release 3.0 (run R43) the chains are:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - ``scan_in[0]`` to ``scan_in[5]``, ``scan_out[0]`` to ``scan_out[5]``
     - ``clk``
     - 1,187
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 1,184
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 83

The 8,389 flops on the chains include the flop of ``STATUS[24]``, which release 2.1 kept off them. The 64 spare flops (*Lahti-BCD specification*, section *Spare cells*) are on no chain, with ``SCE``, ``SCD`` and ``D`` tied low and ``RESET_B`` tied high. The stitching follows the placement, so the lengths and the order of the flops can change with every layout. ``make views`` therefore traces the chains again from the netlist view and writes the scan description for the tester, ``lahti_bcd_scan.json``. It is a generated JSON file and is not edited by hand. For each chain it gives the scan-in and scan-out ports, the clock port and its active edge, the length, whether the chain inverts, and the flops in shift order from the scan-in port. For each mode it gives the clock periods and the ports held by case analysis, read from the constraints views, and for shift mode the ports that the tester holds.

In shift mode both clocks run at 40 ns and ``scan_mode`` and ``scan_en`` are high. ``scan_en`` opens all 101 clock gates, the engine gates among them, and ``scan_mode`` bypasses the reset synchronizers, so the tester drives ``rst_n`` and ``cfg_rst_n`` directly and holds both high while it shifts. The registers that drive the LLR banks take the core reset only at a ``clk`` edge, so a pattern that needs them at their reset values holds ``rst_n`` low over one ``clk`` edge with ``scan_en`` low. Chain 7 must be shifted with ``cfg_clk``. Capture with ``scan_mode`` high and ``scan_en`` low has no constraints of its own and is not timed. In functional operation ``scan_mode`` and ``scan_en`` must be held low. The SRAMs are not in the chains and their BIST ports are tied inactive inside the block.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low and are asserted asynchronously. Each is released synchronously inside the block through a two-stage synchronizer on its own clock, so the chip may drive them from any reset source and needs no synchronizer of its own. Both paths are bounded by a maximum delay of one ``clk`` period and carry no hold check. A core reset also clears both ends of the register port's crossing. A configuration reset alone clears only the front end's handshake, so an access already sent completes in the core and its acknowledge is ignored, and the next request waits until that acknowledge has returned. The clock of a domain must run while its reset is released. A core reset clears the registers that drive the LLR banks at the first ``clk`` edge after ``rst_n`` falls, and the banks take no access from that edge on, so a bank write that the reset cuts is either done with its own address and data or not done, and every other word keeps its contents. When the pin rises at least 1 ns away from a clock edge, the domain's registers act first at the third rising edge after it. A request on the register port needs both clocks running to complete. Either reset may be applied alone, with the outcome given in the interface's section *Clocks and resets*. In scan mode the synchronizers are bypassed and the pins reach the registers directly.

IR drop
-------

The static IR drop limit is 3 % of the supply on each rail, and it is shared between the chip and the block because their drops add. The block's 3 % is counted from its TopMetal1 supply pins to its cells. The chip's own grid drop, from its supply to those pins, adds to it, and the chip must budget its grid so that the sum stays within its own limit. On the layout of release 3.1 the block's own drop is 0.036 % (0.44 mV) on the workload at 19.5 mW (run R47, static, fed over all TopMetal1 straps), against 0.031 % in release 3.0 (R43), 0.087 % in releases 2.0 and 2.1 (R25, R28) and 0.049 % in release 1.0 (R13), so nearly all of a 3 % chip budget is left to the chip's grid.

Power
-----

The sign-off measures power on the final netlist with its extracted parasitics at the typical corner (1.2 V, 25 C), with the activity of the testbench's workload run simulated on that netlist without cell delays, so glitches are not counted. Both clocks run at their periods. The workload decodes NR and LTE jobs, with beats every fourth cycle, for 1,096 us. The idle figure comes from the project's own script (``make idle-power``): a gate-level run of the routed netlist that resets the block, runs one LTE job and takes its result, then dumps 2,500 cycles of ``clk`` with both clocks running and no beat, job or register access, weighed by the same engine at the same corner with the same parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1 (R47)
     - Release 3.0 (R43)
     - Release 2.1 (R28, R37)
   * - workload
     - 19.45 mW
     - 18.76 mW
     - 30.78 mW
   * - idle, both clocks running
     - 2.05 mW
     - 1.93 mW
     - 12.56 mW

The chip's supply and thermal budgets can take release 3.1's figures. Between searches the block draws the idle figure, because every register group that waits for an event and each decoding engine's whole clock branch stop until the event. In release 3.0 most of what remained idle was the clock trunk (0.9 mW) and the spare flops with their branch (0.4 mW). Release 3.1's split by unit was not measured.

Register port timing
--------------------

From release 2.0 on the front end of the register port lies in a fence at the east edge, level with the ``cfg_*`` pins (*Lahti-BCD specification*, section *Register port at its pins*). The slow timing model of release 3.1's views gives at most 0.98 ns of setup at a ``cfg_*`` input and at most 0.97 ns of clock-to-output at a ``cfg_*`` output, read at the sharpest clock edge, data transitions up to 0.174 ns and a 20 fF load (``make port-model``, run R47). Release 3.0 gave 0.82 and 1.05 ns (R43) and release 2.0 0.82 and 1.01 ns (R25). In releases 1.0 and 1.1 the same model gave ``cfg_req`` 3.40 ns and ``cfg_ack`` 2.98 ns. The 8 ns budgets stay as they were.

Control processor
-----------------

The control processor's driver must follow three rules of the interface that were added after the first full pass. Tags must be unique among the queued jobs, and ``CONTROL.abort`` must carry the tag of the job to be removed in bits 23:16. An LTE slot that receives fewer than ``3K`` bits needs ``fill_end = E``. A transmission whose first beat finds its slot locked is dropped to its ``llr_end``, so the demodulator should not start a transmission into a slot before the slot's previous job has completed, or the processor must expect the drop in ``DISCARDS``.

Releases
--------

Every release keeps the outline, the ports and the pin shapes, layers, positions and order of release 1.0, so each drops into the chip's floorplan in place of the one before. The releases differ in function, in timing and in how far a chip must be checked again.

.. list-table::
   :header-rows: 1
   :widths: 9 11 30 16 34

   * - Release
     - Commit
     - Made as
     - Signed off
     - Built by
   * - 3.1
     - ``0aa4f76``
     - a new layout in release 2.1's footprint with release 3.0's function, mended for a stored -128 and two reset crossings
     - R47, R48
     - ``make gds`` and ``make views``
   * - 3.0
     - ``997bacc``
     - a new layout in release 2.1's footprint with release 2.1's function and a lower power draw
     - R43, R44
     - ``make gds`` and ``make views`` in a checkout of the commit
   * - 2.1
     - ``84d87b1``
     - a metal-only change on release 2.0's spare cells
     - R28, R30, R35
     - ``make release-2.1``, or ``make eco-gds`` and ``make eco-views`` in a checkout of the commit
   * - 2.0
     - ``8c30a1d``
     - a new layout with the function of release 1.1
     - R25, R30, R35
     - ``make release-2.0``, or ``make gds`` and ``make views`` in a checkout of the commit
   * - 1.1
     - ``5f8d237``
     - a functional ECO on release 1.0's routed database
     - R16, R19
     - ``make eco-gds`` and ``make eco-views`` in a checkout of the commit
   * - 1.0
     - ``6bfb631``
     - the first layout
     - R13, R14
     - ``make release-1.0``, or ``make gds`` and ``make views`` in a checkout of the commit

The ``make release-*`` targets extract the release commit into a folder of its own (``build/release_2_1/src`` for release 2.1) and build there, so they need the clone's history. ``make release-2.1`` runs ``make eco-views`` in release 2.1's tree, which builds release 2.0's layout, the metal-only change and its views (in ``build/release_2_1/src/build/eco/flow/views/``). ``make release-2.0`` writes release 2.0's views into ``build/release_2_0/src/build/flow/views/``, and ``make release-1.0`` builds release 1.0's layout alone. ``make signoff`` in a checkout of ``84d87b1`` or ``5f8d237`` signs off that release together with the one it was made on.

Release 3.1
~~~~~~~~~~~

Release 3.1 is a new layout in release 2.1's footprint, which release 3.0 kept, with release 3.0's function at every port, cycle for cycle, ``ID`` included (0x42434433), except where a stored lane that the polar decoder reads holds -128. Such a lane is written only through the bank window. Releases 1.0 to 3.0 took its magnitude as 0 in ``f``, and release 3.1 decodes it as *Interface*, section *NR polar decoding*, defines, with ``f`` saturated. Two reset faults are mended with no change at the ports in ordinary operation. After a core reset the register port takes a held request only once both of its copies of the core reset are released, so the request is carried out once, however the two synchronizers release. The registers that drive the LLR banks take the core reset at the first ``clk`` edge after ``rst_n`` falls, and the banks take no access from that edge on, so a bank write that the reset cuts is done with its own address and data or not at all (*Lahti-BCD specification*, section *Reset of one domain*). In test mode those registers reset only at a ``clk`` edge (see *Scan*).

Release 3.1 drops in for release 3.0 as release 3.0 did for release 2.1: the outline, the ports, the pin shapes, layers, positions and order, the supply pins and the abstract LEF equal release 2.1's, and its power grid is the same. The chip must redo the following with release 3.1's views.

* Timing at both corners. The ``clk`` tree is about 0.15 ns shorter than release 3.0's (see *Clocks and port timing*), so the port arcs, the clock tree paths and the minimum arcs all move.
* Clock balance. The demodulator's and the mailbox's clocks must be balanced again to the new mean insertion delay on ``clk``, 2.383 ns at the slow corner against 2.529 ns.
* Scan. The chains have new lengths and a new order, and one more flop (six chains of 1,187 and one of 1,185 on ``clk``, 83 on ``cfg_clk``). The scan description of the views gives the chains.

The 36 spare-cell groups (972 cells) follow release 2.0's mix and grid, all unused and off the chains. The views were checked once against the flat block (R47): the pins agree with the GDS and every budgeted port agrees within 0.02 ns at both corners, ``llr_valid`` included.

Release 3.0
~~~~~~~~~~~

Release 3.0 is a new layout with release 2.1's function at every port, cycle for cycle, ``ID`` included (0x42434433), in release 2.1's footprint. It draws 18.8 mW on the workload against 30.8 mW and 1.9 mW idle against 12.6 mW (see *Power*). Each engine gate drives its branch through a ``sg13g2_buf_16``, and each synchronizer's first stage is placed on its second stage (R42, R43). Fourteen new clock gates stop the scheduler's, result unit's, ingest's and register port's waiting register groups and each decoding engine's whole clock branch between its jobs, and the LLR banks' byte-mask and data inputs hold a beat write's values while no write is granted (*Lahti-BCD specification*, section *Power*). The plan was reviewed before the RTL changed (P1 to P10 in *Design review*, section *Review of the release 3.0 power plan*).

Release 3.0 drops in for release 2.1: the outline, the ports, the pin shapes, layers, positions and order, the supply pins and the abstract LEF equal release 2.1's, and its power grid is the same. The chip must redo the following with release 3.0's views.

* Timing at both corners. The ``clk`` tree is about 0.2 ns longer (see *Clocks and port timing*), so the port arcs, the clock tree paths and the minimum arcs all move.
* Clock balance. The demodulator's and the mailbox's clocks must be balanced again to the new mean insertion delay on ``clk``, 2.529 ns at the slow corner against 2.277 ns.
* Scan. The chains have new lengths and a new order, and the flop of ``STATUS[24]`` is now on a chain, so ``rdata_hold[24]`` no longer needs masking at capture. The scan description of the views gives the chains.

``ID[3:1]`` still reads the metal revision 1. It is wired from a tie-high and a tie-low cell behind a wrapper, both kept with their nets to the finished layout, so a later metal-only change can step it by moving a wire (``make metal-revision`` checks the cells and the three gates that read them). The 32 spare-cell groups (864 cells) follow release 2.0's mix and grid, all unused and off the chains. The views were checked once against the flat block (R43): the pins agree with the GDS and every budgeted port agrees within 0.02 ns but the hold slack of ``llr_valid`` at the slow corner, 0.034 ns lower in the model, on the safe side, as in every release.

Release 2.1
~~~~~~~~~~~

A beat that takes a slot's write position past 511 without ending its lap, which happens when ``lap_start + lap_length`` is above 512, sets the sticky bit ``STATUS[24]``. ``CONTROL[3]`` (``clear_lap_overrun``) and a core reset clear it, and a configuration reset leaves it. A set and a clear on one edge leave it set. In every release such a lap takes its positions modulo 512 inside its own slot (*Interface*, section *Beats*). ``ID[3:1]`` holds the metal revision, which reads 1, so ``ID`` reads 0x42434433 against 0x42434431 in releases 1.0 to 2.0. Every other register and port behaves as in release 2.0, cycle for cycle. The change follows its review (R1 to R12 in *Design review*, section *Review of the release 2.1 change*).

The change is wired in Metal1 to Metal5 and their vias alone. Every cell is where it was in release 2.0 and of the same type, and the clock tree, the layers up to the contacts, the outline, the pins and the abstract are release 2.0's, so release 2.1 can be carried by a new set of metal masks. A stage of the release commit wires a gate list onto 15 of release 2.0's spare cells, in groups g17, g20, g21, g23 and g24, tears up the 41 nets it touches and reroutes them (R27). The sign-off counted 55 rerouted nets, since the router also moved 14 neighbouring nets (R28). No tie cell was left without a load, and no antenna diode was needed.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Used
     - Left
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 69
   * - ``sg13g2_a21oi_1``
     - 5
     - 65
   * - ``sg13g2_o21ai_1``
     - 0
     - 70
   * - ``sg13g2_a22oi_1``
     - 0
     - 35
   * - ``sg13g2_nand2_1``
     - 1
     - 69
   * - ``sg13g2_nor2_1``
     - 0
     - 70
   * - ``sg13g2_nand3_1``
     - 0
     - 35
   * - ``sg13g2_nor3_1``
     - 1
     - 34
   * - ``sg13g2_inv_1``
     - 7
     - 63
   * - ``sg13g2_xnor2_1``
     - 0
     - 35
   * - ``sg13g2_mux2_1``
     - 0
     - 35
   * - ``sg13g2_buf_2``
     - 0
     - 35
   * - antenna diode
     - 0
     - 70
   * - all
     - 15
     - 685

The gate list taps twelve nets of release 2.0 by their generated names. Release 2.0's layout is rebuilt byte for byte from its scripts at the pinned thread count (R25, R27), and the stage stops if a tapped net's driver differs, but a tool version that renamed nets would need the gate list redone. A later metal change steps the revision by moving the ``A2`` wire of a spare ``a21oi_1`` between its group's tie-low and tie-high nets (*Lahti-BCD specification*, section *Releases*).

The views are the same set as release 2.0's, written from release 2.1's own routed layout. The chip should be timed again with them, although the clock insertion delays and the port timing move by a few picoseconds only (R27). The new paths keep at least 1.17 ns of setup slack at the slow corner and 0.34 ns of hold slack at the fast corner, and the worst paths stay those of release 2.0, setup from bank 1's SRAM output into its capture register and hold into bank 0's data input at the fast corner (R25, R27). The views were checked once against the flat block (R29). The pins agree with the GDS, the fast model lies within 0.02 ns of the flat block at all 219 budgeted ports, and the slow model does too but for the hold slack of ``llr_valid``, which is 0.035 ns lower in the model, on the safe side, as in every release. The abstract equals release 2.0's, supply pins and obstructions included.

The scan chains and their description are those of release 2.0. The flop that holds ``STATUS[24]`` is a spare flop on no chain, because stitching it in metal would change a chain's length and the scan description that integration holds. It is reset by the core reset, and its ``SCE`` and ``SCD`` stay tied low, so it loads its functional input in shift mode. At the chip's scan capture it is not controlled, and ``rdata_hold[24]`` must be masked there. The driver identifies the block by ``ID`` with bits 3:1 masked, and reads the metal revision from them.

In the release commit the RTL, model and bench changes are patches that ``make eco-source`` applies to a copy of the project in ``build/eco/src``, and ``rtl/``, ``model/`` and ``tb/`` hold release 2.0's. The bench of the release commit left out four cases, which commit ``85939b4`` adds (R34), and the clean-checkout sign-off was repeated with them (R35). From release 3.0 on the changes are part of the sources, which equal that copy file for file (R36), and the metal-only stage, its gate list and release 2.1's own sign-off configuration stay in the release commit.

Release 2.0
~~~~~~~~~~~

Release 2.0 is a new layout with the function of release 1.1, cycle for cycle at every port. Its RTL is release 1.0's with release 1.1's patch of the scheduler applied, and no other RTL file differs (R22). It keeps the power grid of release 1.1 as well as its footprint. The pins are placed from a table written from release 1.0's routed layout. The register port's ``cfg_clk`` front end, 285 cells with 86 registers and the 79 pin buffers, lies in a fence of 120.0 x 151.2 um at the east edge, level with the ``cfg_*`` pins. The placement, clock tree and routing stages repair the ``cfg_*`` ports against the timing model's targets with port delays that only the layout uses, while the SDC, the sign-off and the views keep the 8 ns budgets. The 35 spare-cell groups lie on a 300 um grid over the core and a 150 um grid over the scheduler, the register port's core end and the result unit (*Lahti-BCD specification*, section *Spare cells*). They are part of the netlist and the layout views. The rest of the flow is release 1.0's, with the bank clock ECO after routing, which balances the bank clock pins on extracted wires by delaying the bank ports' clock gates and so raises the clock skew.

The timing is new. The ``cfg_clk`` clock tree path of the slow model falls from 0.68 to 0.38 ns and the ``clk`` path grows by about 0.05 ns (see *Clocks and port timing*), the ``cfg_*`` setup and clock-to-output figures are much smaller (see *Register port timing*), and the minimum arcs move with them. The chip must therefore be timed again with the views of release 2.0 at both corners, and its ``clk`` balance checked against the new insertion delay. The scan chains have new lengths and a new order, which the scan description of the views gives. The views check, made on the first routed layout (R22) and again on the final one (R25), gives the result of the earlier releases: every budgeted port within 0.02 ns but the hold slack of ``llr_valid`` at the slow corner, 0.035 ns lower in the model.

The commits after ``8c30a1d`` up to release 2.1 change the documents, the run records and the placement check, which measures synchronizer stages between flops only, and they add release 2.1's patches and stage. ``make gds`` at those commits still builds release 2.0, with the same finished DEF (R27, R30, R35).

Release 1.1
~~~~~~~~~~~

Release 1.1 (tag ``v1.1`` where tags are kept) is the routed database of release 1.0 with a functional ECO (*Lahti-BCD specification*, section *Releases*). It adds 75 cells and removes 14, moves none and reroutes 189 nets. Its ports, pin shapes, pin order, outline and clock tree are those of release 1.0, so a chip built for release 1.0 takes it without a change of floorplan, grid or clock balance. Chain 2 holds its two new registers (1,189 flops). Its RTL, bench and model changes are patches on a copy of the project.

A descriptor push is rejected when ``K`` lies outside 32 to 96 (NR) or 24 to 64 (LTE), or when an NR table starts below word 256 or ends above word 511. It is dropped as a push into a full queue is, sets ``STATUS[7]`` and still updates the staged ``DESC_HI``, and the driver clears the bit with ``CONTROL[2]`` (*Interface*, section *Rejected descriptors*). Releases 2.0 and 2.1 keep this rule. ``ID`` reads the same in releases 1.0 to 2.0, so for those the driver must be built for the release that the chip carries.

Release 1.0
~~~~~~~~~~~

Release 1.0 (tag ``v1.0`` where tags are kept) has the sources and layout scripts of commit ``bbe8369``, on which both of its release runs were made. Its views are the set listed under *Views*. ``make release-1.0`` built it as the start of release 2.0's footprint check.

Status
------

Release 3.1's layout passed the whole sign-off with ``--record`` (R47, commit ``ba79f2e``, the sources of ``0aa4f76``): SIGNOFF PASS, 31 checks, all 56 planted faults caught, with the project's own checks, the placement checks, the comparisons of the supply pins and of the abstract with release 2.1's and the views check passing. In R47 the worst setup slack was +0.295 ns (slow corner), the worst hold slack +0.085 ns (fast corner), the ``clk`` insertion delay 2.488 ns at most with a skew of 0.201 ns at the slow corner, the workload power 19.45 mW, the idle power 2.05 mW and the static IR drop 0.036 %. Release 3.1 (commit ``0aa4f76``) is the latest signed-off release and the one to integrate. ``make signoff`` from a clean checkout of that commit (R48) rebuilt its layout, equal to R47's byte for byte, and release 2.1's finished layout, and ended in SIGNOFF PASS with ``--release``, 32 checks, every goal met, with the project's own checks and both footprint comparisons passing. The kit's extra DRC rules passed on its GDS (R48). The open items are listed in ``tb/pending``.

Release 3.0 (commit ``997bacc``) was signed off by ``make signoff`` from a clean checkout of that commit (R44), which rebuilt release 3.0's layout and views and release 2.1's finished layout, and ended in SIGNOFF PASS for release 3.0 with ``--release``, 32 checks, every goal met, with the project's own checks and the comparisons of the supply pins and the abstract with release 2.1's passing. The layout equals that of the whole sign-off run R43 byte for byte, so the figures are R43's. In R43 the worst setup slack was +0.473 ns (slow corner), the worst hold slack +0.073 ns (fast corner), the ``clk`` insertion delay 2.691 ns at most with a skew of 0.325 ns at the slow corner, and the static IR drop 0.031 % on the workload. Release 3.0 was first signed off at commit ``4478343`` (R41), whose layout CI then found to hold the two stages of ``u_cfg_port.u_req_sync`` 111 um apart, over the specification's 100 um (R42). That layout is not to be integrated. Release 3.0 has the three faults that release 3.1 mends.

Release 2.1 was signed off by ``make signoff`` from a clean checkout (R30), which rebuilt release 2.0's layout, release 1.0's and release 2.1's metal-only change on release 2.0's finished layout, and ran the whole sign-off of each release with ``--release``: SIGNOFF PASS for both, 32 checks each, with nothing on a pending list. Release 2.1's run held the footprint, the placement, the clock tree and the base layers against release 2.0's finished layout, and passed its goals (no cell added, removed, moved or resized, 69,909 placed cells, 55 nets rerouted). The project's own checks, the spare-cell census with the used spares and the register port's timing model among them, the equivalence proof of the routed ECO netlist and the comparisons of the supply pins and of the abstract passed on the same layouts. Release 2.1's figures are those of release 2.0 within a few picoseconds: worst setup slack +0.203 ns (slow corner), worst hold slack +0.068 ns (fast corner), ``clk`` insertion delay 2.471 ns at most with a skew of 0.345 ns, and static IR drop 0.087 % on the workload at 30.78 mW. ``make signoff`` from a clean checkout of commit ``85939b4``, with the four bench parts of R34, ended the same way for both releases, with the same layouts and figures (R35). The kit's extra DRC rules found nothing in release 2.1's GDS (R32), nor in the GDS of release 3.0's first signed-off layout (R41). They were not run on its final layout.

Release 2.0 (commit ``8c30a1d``) was signed off by ``make signoff`` from a clean checkout (R25): the whole sign-off run with ``--release`` ended in SIGNOFF PASS with 32 checks passed, the footprint held against release 1.0's layout and nothing on a pending list, and the project's own checks, the spare-cell census and the register port's timing model among them, passed on the same layout. In that run the worst setup slack was +0.205 ns (slow corner), the worst hold slack +0.068 ns (fast corner), the ``clk`` insertion delay 2.471 ns at most with a skew of 0.345 ns at the slow corner, and the static IR drop 0.087 % (1.04 mV) on the workload at 30.8 mW. R30 and R35 signed it off again with the same layout and figures. The kit's extra DRC rules found nothing in its GDS (R32).

Release 1.1 was signed off by the whole sign-off run of its ECO, R16 (``signoff run signoff/lahti_bcd_eco.toml --record``, commit ``268df71``), which ended in SIGNOFF PASS with nothing on a pending list. The project's own checks passed on the ECO layout (R15), the routed ECO netlist was proved equal to the patched RTL, and its views were checked once (R17). ``make signoff`` from a clean checkout of commit ``5f8d237`` (R19) rebuilt both releases, with layouts and netlists identical to those of R13 and R16, and signed off both: SIGNOFF PASS for each, the project's own checks on both layouts and the equivalence proof of the ECO netlist passed. The kit's extra DRC rules were not run on its layout.

Release 1.0 was signed off by the whole sign-off run R13 with ``--release`` (commit ``bbe8369``), which ended in SIGNOFF PASS with nothing on a pending list, and by ``make signoff`` from a clean checkout of the same commit (R14). The project's own checks (scan shift, unknown values after reset, clock insertion delay and skew, bank clock skew, starting utilization, reach of the configuration reset) passed on the same layout. In that run the worst setup slack was +0.243 ns (slow corner), the worst hold slack +0.063 ns (fast corner), and the static IR drop 0.049 % on the workload. The kit's extra DRC rules ran once on the same GDS (R10).

The sign-off runs of every release ran the kit's main DRC rules. The density rules were not run on any layout, and the SRAM macros are black boxes to DRC and LVS.
