R03 clearing the global-routing overflow
========================================

In R02 global routing finished with its routes over the gcell capacity by 361 tracks, in 180 gcells, and detailed routing was started anyway. The congestion report placed nearly all of it in two narrow passages along the die edge:

* x 0 to 7 um, y 670 to 792 um: the 7.56 um strip between the die edge and the survivor memory, which carried clock and data wires from the ingest band down to the Viterbi band;
* x 1548 to 1591 um and x 2376 to 2389 um beside path memory 2 (and, smaller, path memory 1): the halo and the die-edge strip that the capture outputs of path memory 3 and its clock wires use to leave their channel for the polar core, for example ``u_polar.g_path[3].u_path.cap[17]`` and ``clknet_3_4__f__000581_``.

Both are structural. The fix gives those wires room and leaves the rest of the floorplan as planned: the survivor memory moves 20 um east of the core edge (``survivor_west_channel``), path memories 1 and 2 move 20 um west of it (``path_mem_east_channel``), and the global router keeps more of the upper layers, which carry the long runs past the macros (adjustment 0.15 on Metal4 and Metal5, 0.2 on Metal2 and Metal3, 0.3 on Metal1, against a flat 0.3). ``scripts/check_floorplan.py`` holds the two offsets.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow after the first global route
     - Overflow before detailed routing
     - Congested gcells
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Router violations
   * - R02, flat 0.3, macros flush
     - 361 tracks
     - 499 tracks
     - 180
     - +0.21
     - +0.10
     - 0
   * - channels only
     - 25 tracks
     -
     - 26
     - +0.20
     - +0.10
     - 0
   * - channels, 0.15 on Metal4 and Metal5
     - 12 tracks
     - 28 tracks
     - 17
     - +0.27
     - +0.10
     - 0
   * - channels, 0.2 on Metal2 and Metal3 as well (kept)
     - 2 tracks
     - 7 tracks
     - 6
     - +0.32
     - +0.10
     - 0

The kept run's clock tree reported an insertion delay of 2.243 ns and a skew of 0.485 ns, bank gaps of 0.025 and 0.082 ns, 530 hold buffers and 60.5% utilization, and routing used 4.89 m of wire and 539,879 vias.

What remains is 2 tracks after the first global route and 7 before detailed routing, in six scattered gcells with an excess of one to three tracks each, none of them in the two passages above. Detailed routing cleared them with no violation, so this was not pursued further, but the flow's rule of no overflow before detailed routing is not met exactly.
