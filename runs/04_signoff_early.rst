Early sign-off of the constraints
=================================

``signoff run signoff/srx_chip.toml --early`` on the first placed DEF could not read it:

::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The flow read the kit's technology LEF, whose top via rules are ``viaTop1Array`` and
``viaTop2Array``; sign-off reads the flow platform's LEF, where the same rules are ``viagen56`` and
``viagen67``. The flow and synthesis now read the platform's technology, cell, pad and SRAM LEFs.

With a configuration copy that pointed at a scratch ``design.json``, the early run then passed
both modes:

::

   PASS  sdc          22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   SIGNOFF PARTIAL srx_chip

Open: the early run leaves out slack, port budgets against the tree and the pads' electrical
limits. The output pads' Liberty allows 2.1 pF and 1.2 ns, under the board's 10 pF, so sign-off
needs them under ``[[timing.macro_pin]]``.
