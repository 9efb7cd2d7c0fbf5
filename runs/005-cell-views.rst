Run 005: early sign-off on the kit's cell views
===============================================

1 Run
-----

The flow first read the technology LEF, cell LEF and cell Liberty from the
kit's ``libs.ref``. Run 005 took commit 4888028 through global placement that
way (slow-corner WNS 0.402 ns, overflow 0.100) and gave the DEF to the early
sign-off run.

2 Failure
---------

Sign-off reads the design with the technology and cell LEF of the flow's
platform, and could not read the DEF at all:

.. code-block:: text

   ERROR placement    0 of 1 items passed
           error run: openroad exited with 1: [WARNING ODB-0167] error: cannot
           file VIA GENERATE rule in technology (viaTop1Array).

The kit's technology LEF names its Metal5 to TopMetal1 via rule
``viaTop1Array``, the platform's names it ``viagen56`` with other enclosures,
and the two also differ in the TopMetal1 pitch and spacing table. The cell
LEF and Liberty of the platform are a revision apart from the kit's (cell
footprints, bus characters).

3 Fix
-----

The Makefile now takes the technology LEF, the cell LEF and the cell Liberty
from the flow's platform, as sign-off does, and the SRAM's LEF and Liberty
from the kit, which the platform lacks. The early run on the DEF of run 006
then read the design and passed the lock, sdc, constrained and exceptions
checks, once the configuration gave the port drivers, loads and shift-mode
budgets (section 4 of run 006).
