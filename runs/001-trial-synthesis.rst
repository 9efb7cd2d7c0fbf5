Run 001 to 003: trial synthesis at three register-file depths
=============================================================

1 Purpose
---------

The register-file depth ``RF_DEPTH`` is set from the first synthesis, within
12 to 20 and nearest the estimate of about 31,000 cells at a depth of 16.
Runs 001 to 003 synthesized the RTL of commit 4888028 at depths 12, 16 and 20,
each on a build-folder copy of ``rtl/`` with only the package constant changed
(``make trial``). The slow Liberty, the technology LEF, the register policy
that keeps every RTL register and the func constraints were those of the
product flow.

2 Results
---------

The counts below leave buffers and tie cells aside, as sign-off's logic count
does. Cell area is that of the standard cells; the six SRAMs add 296,931 um2
at every depth.

=====  ========  =============  =======  ===========  ==============
Run    Depth     Cells          Flops    Clock gates  Cell area um2
=====  ========  =============  =======  ===========  ==============
001    12        14,085         4,094    147          306,627
002    16        15,410         4,734    187          346,017
003    20        17,212         5,374    227          385,253
=====  ========  =============  =======  ===========  ==============

Each entry of all ten register files adds 160 flops, ten clock gates, 330 to
450 cells (more above 16, where the read select no longer fills a power of two)
and about 9,800 um2 before the scan swap. At depth 16 the netlist holds 16,331 cells with buffers
and ties, and synthesis estimated the 7.5 ns clock met with 7 ps to spare.

3 Findings
----------

Every depth of the accepted range stays at about half the estimate of 31,000
cells. Depth 20 comes nearest, at 17,212 cells. The estimate assumed about 330
cells per entry, which the step from 12 to 16 confirms, so the difference lies
in the rest of the design and not in the register files.

The outline follows from the chosen depth. At depth 16 the core is 1222.08 x
941.22 um (run 006). At depth 20 the cell area grows by 39,236 um2 and the core
by about 70,000 um2 at 56%, to about 1259 x 968 um.

4 Not checked
-------------

The trial netlists were neither placed nor proved equal to their RTL copies.
Only the depth-16 netlist went through the layout flow and equivalence.
