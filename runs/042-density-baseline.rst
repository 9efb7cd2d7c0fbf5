Run 042: density of release 1.8 as built
========================================

The kit's density rules were run on the GDS of release 1.8 as ``make
compact-gds`` builds it (working build of commit ba1272a, GDS equal to the
released one byte for byte), with sign-off's ``drc`` group alone and the
filled level's limits (``[decks] density = true``) in an output folder of
its own. Window figures come from ``scripts/density.py`` on the same GDS.

1 Result
--------

Sign-off's drc check failed on eleven density items and passed the other
three (3 of 14 items passed: the main and extra rules found nothing). The density deck ran for
254 s on one thread and the whole check for 721 s. The following table gives each rule with its figure, over
the die (1,068,609 um2) and in the worst and best of the four 800 x 800 um
windows.

=========  ==========  ========  ==============  ======  ======  ======
Rule       Layer       Limit     Deck's section  Die %   Worst   Best
=========  ==========  ========  ==============  ======  ======  ======
AFil.g     Activ       >= 35     5.6             35.66   36.50   37.97
AFil.g1    Activ       <= 55     5.6             35.66
AFil.g2    Activ       >= 25 w   5.6                     36.50
AFil.g3    Activ       <= 65 w   5.6                             37.97
GFil.g     GatPoly     >= 15     5.9             17.87   17.24   17.97
M1.j, k    Metal1      35 to 60  5.16            34.11   34.92   36.29
M2.j, k    Metal2      35 to 60  5.17            17.50   14.76   17.90
M3.j, k    Metal3      35 to 60  5.17            21.47   19.48   22.70
M4.j, k    Metal4      35 to 60  5.17            18.68   14.18   19.66
M5.j, k    Metal5      35 to 60  5.17            8.73    8.27    9.81
MnFil.h    Metal1 to   >= 25 w   5.18            (worst windows above)
           Metal5
TM1.c, d   TopMetal1   25 to 70  5.22            7.23    7.36    7.36
TM2.c, d   TopMetal2   25 to 70  5.25            0.00    0.00    0.00
=========  ==========  ========  ==============  ======  ======  ======

Failed: M1.j to M5.j, M2Fil.h to M5Fil.h (three windows each), TM1.c and
TM2.c. Activ and GatPoly pass as built, Activ by 0.66 points. The deck's
report lists each failing window with its figure, for example::

    M2Fil.h  window_bbox_um (0.000,107.200) - (800.000,907.200)
             ratio_percent 14.758  limit_percent 25.000 (min)
    M5.j     layer_area_um2 93302.782  ratio_percent 8.731  gap_percent 26.269

2 Notes
-------

- The six SRAMs cover 27.8% of the die and bring their own Metal1 to
  Metal4 at 36 to 47% of their outline, and no Metal5 or top metal. Outside
  them Metal2 is at about 10% and Metal5 at 6.5%.
- ``scripts/density.py`` agrees with each window that the deck flags
  (Metal2 14.758% in both). It also measures the lower-left window, which
  the deck does not check (Metal2 16.4% there).
