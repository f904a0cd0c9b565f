R01 first synthesis and the ACS array size
==========================================

The whole RTL at commit ``b222c2d`` was synthesized at the slow corner (1.08 V, 125 C) for the 8.138 ns clock with the project's synthesis script, once with 64 add-compare-select units and once with 32. The sizing rule of the plan sets ``ACS_UNITS`` to the value whose cell count, with the estimated 1,300 hold cells at the SRAM inputs added, comes nearest 30,000 cells.

.. list-table::
   :header-rows: 1

   * - ``ACS_UNITS``
     - Cells
     - Logic cells
     - Flops
     - Cell area (um2)
     - With hold cells
     - Estimated slack
     - Unmapped slack
   * - 64
     - 58,748
     - 55,087
     - 8,021
     - 878,123
     - about 60,000
     - +0.27 ns
     - not recorded
   * - 32
     - 55,067
     - 51,232
     - 8,375
     - 854,938
     - about 56,400
     - +0.21 ns
     - -0.84 ns

``ACS_UNITS`` was set to 32 (commit ``6954156``), so the Viterbi decoder takes one trellis step in two cycles and an LTE job at ``K = 64`` takes 758 unstalled cycles.

Both counts are about twice the planned 30,000 cells and stay well under the size limit of 90,000 logic cells. The polar engine alone is 36,302 cells, of which about 10,000 are the four-way copy multiplexers on roughly 870 bits of flops per path (partial sums, small-node LLRs, decided bits, syndrome and pointers) that the architecture asks for. The design was neither padded nor cut to reach the estimate, so the count stays off it, and the standard-cell area (855,000 um2 against the planned 750,000) sets a larger outline.

The synthesis tool's estimate of the layout meets the clock, but the unmapped timing report shows the leaf cycle of the polar decoder at -0.77 ns::

    0.1629     8.4054 ^      1     0.0050     0.1661  _093658_/A1 -> Y (sg13g2_a22oi_1) _047068_
               8.4054   arrival at u_polar.u_list_sort.le_q[14]$_DFFE_PP0P_/D (sg13g2_dfrbpq_1)
               7.6324   required
              -0.7730   slack (violated)

That path runs from a partial-sum flop through the leaf f/g, the metric update and the 28 comparators of the sort. It is the first one to watch at placement.
