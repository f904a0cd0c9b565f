R32 the kit's extra DRC rules on releases 2.1 and 2.0
=====================================================

The sign-off runs the kit's main DRC rules at a release of over 10,000 cells and leaves out its extra rules. These runs add them, each on a copy of a release's configuration that differs only in ``extra_rules = true`` (and, for release 2.1, in its name), running the drc check alone on its own output folder.

Release 2.1, ``make eco-drc-extra-rules`` on commit ``a56fc87``, on the GDS that R30 built (the same content hash, ``659646c8fccdfebf``), four cores, beside R30::

    signoff run build/signoff/lahti_bcd-2_1-extra_rules.toml --only drc -j 4 --out build/signoff/eco_drc_extra_rules
    PASS  drc          3 of 3 items passed, 3574 s
      gds/wires  0 shapes of the database are missing from the GDS
      gds/cells  0 cells differ between the GDS and the database
      deck       ran 862 KLayout rules
    SIGNOFF PARTIAL lahti_bcd-2_1-extra_rules (not signed off): 1 passed

against 590 rules in the sign-off's own drc check of R30. The deck ran its extra rules in six parts, each with ``Number of DRC errors for maximum rule set: 0``, the longest in 3,276 s. The first attempt stopped at once, because the configuration reads the patched copy's design description, which the target did not yet write (fixed in ``a56fc87``).

Release 2.0, ``make drc-extra-rules`` on commit ``d8941f4``, on the GDS that R30 built (the same content hash, ``b386d1fa84097d2c``), four cores::

    signoff run build/signoff/lahti_bcd-extra_rules.toml --only drc -j 4 --out build/signoff/drc_extra_rules
    PASS  drc          3 of 3 items passed, 3297 s
      gds/wires  0 shapes of the database are missing from the GDS
      gds/cells  0 cells differ between the GDS and the database
      deck       ran 862 KLayout rules
    SIGNOFF PARTIAL lahti_bcd-extra_rules (not signed off): 1 passed

Its six parts of extra rules each ended with ``Number of DRC errors for maximum rule set: 0``.

In both runs the SRAMs stayed black boxes, and density was not checked.
