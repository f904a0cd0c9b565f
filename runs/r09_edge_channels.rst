R09 routing channels beside the inner macros
============================================

Before detailed routing, the layout of R07 left 9 gcell edges one track over their adjusted capacity, and the repair of the routed layout raised that to 35 before its incremental detailed route. The congestion report of the routing stage placed every overflowing edge in the vertical direction, in three places only: the channel between the survivor memory and the west core edge (x 0 to 21.6 um, y 669.6 to 792.0 um), and the channels between path memories 1 and 2 and the east core edge (x 2361.6 to 2376.0 um, y 972.0 to 1036.8 um and 151.2 to 216.0 um). Each runs the whole height of its macro. None lay at the pin rows themselves, whose 56 west and 148 east pins sit on Metal3 at two tracks' distance between those macros::

    violation type: Vertical congestion
        srcs: ... net:u_llr_port1.capture[18]
        comment: capacity:24 usage:25 congestion:1
        bbox = (14.4000, 669.6000) - (21.6000, 676.8000) on Layer -

The nets in those gcells are the wires that run along the die edge past the inner macros: on the west the LLR data from the ``llr_*`` pins and bank port 0 down to bank port 1 and bank 1, on the east the path-memory data of the polar paths between path memories 2 and 3 and the logic above them. The channels were 20 um wide, the same as the macro halo, so they held no rows and gave about 2.8 gcells of Metal2 and Metal4 tracks, and the demand exceeded that by one track.

The first attempt widened the channels to 40 um without anything else. The global route then overflowed by 114 tracks, and by 315 after repair, because the macro halo cuts rows only 20 um from the macro, so a 20 um strip of rows opened in each channel and the placer filled it with cells. The change kept in ``flow/floorplan.tcl`` therefore widens each channel to 40 um and covers it with a placement blockage, so that it carries wires only. The macros' new corners are in the specification's section *Macros*.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 layout (commit ``629854f``, rebuilt)
     - 40 um channels with blockages (commit ``980f773``)
   * - overflow at the first global route
     - 0
     - 0
   * - overflow before detailed routing
     - 9 gcell edges, 9 tracks
     - 0
   * - overflow after the routed repair
     - 35 tracks
     - 0
   * - detailed routing violations
     - 0
     - 0
   * - worst setup slack, func, slow (sign-off)
     - +0.189 ns
     - +0.165 ns
   * - worst hold slack, fast (sign-off)
     - +0.110 ns
     - +0.062 ns
   * - cells finished, area (um2)
     - 71,726, 1,116,596
     - 68,593, 1,093,388

The slack figures are from ``signoff run --only slack,electrical`` on each layout, the others from the routing stage's log and ``make area-growth``. The worst setup endpoint is still bank 1's read into ``u_llr_port1``, and the worst hold endpoint is a register-port write into bank 0's ``A_DIN``, at the slow and fast corners respectively. The placement-density picture committed with this record (``doc/placement_density.png``, ``make doc/placement_density.png``) shows the three empty channels beside the inner macros. The congestion map of ``make images`` is OpenROAD's own global-route estimate on the clock-tree DEF, not the flow router's, and is left in the build. Its busiest gcells lie in the ingest band and east of the middle column, away from the channels.
