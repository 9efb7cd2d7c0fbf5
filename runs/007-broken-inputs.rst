Run 007 to 010: the global placement target on broken inputs
=============================================================

1 Runs
------

CI builds the design through global placement with ``make gpl``, which must
stop on an untimed endpoint, a constraint that names nothing, an illegal macro
placement or an unconnected supply pin. Runs 007 to 010 broke one input each
on commit 2ee2008 (RTL of commit 4888028) and ran ``make gpl`` into a build
folder of their own.

2 Results
---------

Each run stopped with an error at the step listed in the following table.

=====  ==========================================  ================  ===========================================================
Run    Broken input                                Stopped at        Message
=====  ==========================================  ================  ===========================================================
007    output delays of ``vliw_stall`` removed     global placement  ``There is 1 unconstrained endpoint. vliw_stall``
008    false path from ``vliw_wrod[*]`` added      synthesis         ``get_ports: nothing is named vliw_wrod[*]``
009    SRAM channel set to 30 um                   macro placement   ``pair u_ibuf has a channel of 32.42 um``
010    ``VDDARRAY!`` left off the supply nets      power grid        ``u_obuf1.u_macro/VDDARRAY! is not on a supply net``
=====  ==========================================  ================  ===========================================================

The layout steps repeat the macro and supply checks in global placement, and
scan the log for constraints that name nothing, so the same faults also stop
a run that starts from an older floorplan.
