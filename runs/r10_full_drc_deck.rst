R10 the kit's extra DRC rules
=============================

Every earlier sign-off run checked the GDS with the kit's main DRC rules only, because the configuration sets ``extra_rules = false``, which the sign-off allows above 10,000 cells and applies at a release. The extra rules were run once here with the sign-off's drc check, from a copy of ``signoff/lahti_bcd.toml`` without the ``[decks]`` entry and with its own output folder, in the background of other work::

    signoff run <copy without extra_rules = false> --only drc --out build/signoff/drc_full

The first run read the GDS of the layout of commit ``7243785``, which is the layout of R07 rebuilt. The check held the GDS to the database and ran 862 KLayout rules, against 590 with the main rules alone, and found no marker::

    PASS  drc          3 of 3 items passed, 3195 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

The run was repeated on the GDS of the release layout (commit ``980f773``, run R09), with the same result::

    PASS  drc          3 of 3 items passed, 3139 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

Each run took about 53 minutes, most of it in one tile of the extra rules on one core, while layout and simulation runs shared the machine.

.. list-table::
   :header-rows: 1

   * - Layout
     - Rules
     - Markers
     - Time
   * - commit ``7243785`` (R07 rebuilt), main rules, R07
     - 590
     - 0
     - about 14 minutes
   * - commit ``7243785``, main and extra rules
     - 862
     - 0
     - 3,195 s
   * - commit ``980f773`` (release layout), main and extra rules
     - 862
     - 0
     - 3,139 s

The SRAM macros are black boxes to the deck, as in every run, and the density rules were not run, because the layout carries no metal fill. The configuration of the project keeps ``extra_rules = false``, so the whole sign-off runs and the release run the main rules only, and this record is the evidence for the extra rules.
