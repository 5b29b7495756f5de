The kit's extra DRC rules on the final GDS
==========================================

A release run of a design of this size leaves the kit's extra DRC rules out, and every
whole sign-off run so far ran the main rules and the density rules only. The extra rules
ran once on the final GDS with ``make drc-extra``, which writes a copy of the sign-off
configuration under ``build/drc-extra`` with ``extra_rules = true`` and runs only the drc
check into ``build/signoff-drc-extra``. The GDS was ``build/srx_chip/final/srx_chip.gds``
of the layout built from commit 0187336, which equals the signed-off layout of commit
aa4891a, and the run used sign-off 1.6d on 2026-12-24.

::

   PASS  drc          3 of 3 items passed, 3486 s
           note: not counted: 744 markers inside black boxes, where a bond pad meets its
           I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

   gds/wires  0 shapes of the database are missing from the GDS
   gds/cells  0 cells differ between the GDS and the database
   deck       ran 863 KLayout rules, density

The run took 58 minutes beside other jobs. The six parts of the extra rules ran side by
side, the longest (the fill, latch-up and the other rules of the first part, 194 rules) for
52 minutes, and every rule of every part reported 0 errors, GFil.j among them. That is the
rule whose 18,348 markers were fixed in the layout stream by construction before (the
GatPoly fill is drawn only over Activ fill), and it has now run on the whole GDS.

=====================================  ===========  ===========
Part                                   Rules        Markers
=====================================  ===========  ===========
Main rules (front end, back end)       main tables  0
Wells                                  nwell, nbulay 0
Density                                all tables   0
Extra rules, six parts                 292          0
Bond pad against its I/O cell          Pad.fR       744, inside the kit's pad cells, not counted
=====================================  ===========  ===========

Not covered: the inside of the kit's black boxes (the SRAMs, pads, corner and filler cells
and the bond pad), which sign-off reads as the kit's own layout, and the stricter antenna
deck that the closing notes describe, which was not run.

Layout of commit cdb6fcd
------------------------

The deskew reader's change of commit 50860b6 rebuilt the layout, so the extra rules ran
again, with ``make drc-extra`` on the GDS of the whole sign-off run of commit cdb6fcd
(runs/22_record_run.rst), MD5 ``365a53905888ef33d6cb1f1f1642825e``, final DEF MD5
``3a8968203208094fb171ebed0de69fe7``, with sign-off 1.6d on 2026-12-24. A later clean
build of the same commit's layout files gave the same DEF and netlist MD5.

::

   PASS  drc          3 of 3 items passed, 3191 s
           note: not counted: 744 markers inside black boxes, where a bond pad meets its
           I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

   gds/wires  0 shapes of the database are missing from the GDS
   gds/cells  0 cells differ between the GDS and the database
   deck       ran 863 KLayout rules, density

The run took 53 minutes beside a flow run and two other jobs, and found no marker outside
the kit's pad cells, as on the earlier layout. The same parts as above were not covered.
