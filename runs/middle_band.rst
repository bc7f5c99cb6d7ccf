Room in the middle band
=======================

The rate revision adds about 8% logic in the same outline, at about 54%
utilization, and its logic will be placed in the middle band beside the SINR
and decision units. About 89,000 um2 of standard cells must find room there
(the specification's 1,201,800 um2 at 54% less 1,112,800 um2 at 50%). This
record measures the placement density and the routing demand of the middle
band on the base layout, so that the rate floorplan starts from measured room.

The layout is the ECO layout of ``make signoff`` in a clean checkout of commit
6d96616 (release build of the base revision). Its DEF, and its clock tree
database, are byte-identical to those of the sign-off of 9993fea
(``runs/signoff_second.rst``), so the figures hold for both.

Measurement
-----------

``flow/report_band.py`` reads the LEF files and the ECO layout's DEF. It takes
the band as the full core width between the highest top of the south macros
(the SINR store, y 790.12 um) and the foot of the working stores (y 1,492.21 um),
1,900.3 x 702.1 um. The strip of about 76 um over the Gram column, between the
top of bank 0 and the top of the SINR store, is left out. All positions are in
die coordinates (core coordinates plus 10.08 um in x and 11.34 um in y).

* Density is cell area over free area in square bins, 50 um and 100 um, from
  the band's southwest corner. The free area is the area of the placement rows,
  so that macros and their halos count as taken. Fill cells are left out.
* The SINR and decision cells are found by their instance names (``sinr.``,
  ``decide.``).
* Routing demand comes from two sources. The routed wires of the DEF are
  counted as wire length per layer over the layer's track capacity (area over
  pitch). The global route is that of the clock tree database
  (``5_2_cts.odb``) with the route stage's settings (``flow/route.tcl``:
  signals on Metal2 to Metal5, the clock trunk on Metal4 and Metal5, capacity
  held back 0.2 on Metal2 and Metal3 and 0.05 above), written as route guides.
  The guides' length along each layer's direction, less half a gcell at each
  end, is taken over the derated tracks. Summed over the die, this gives the
  router's own demand figures within 0.2% on every layer.

The script fails when it cannot read a LEF, the DEF or the guides, or when the
DEF has no rows, no placed cells or no routed wires. It was seen to fail on a
missing DEF, on the unrouted placement DEF and on an empty guide file.

The command was::

    flow/report_band.py --lef TECH SC MACROS --def eco/6_final.def \
        --guides cts.guides --area northeast=1610,1190,1910.4,1492.21 \
        "east strip=1810,790.12,1910.4,1190" northwest=10.08,1290,510,1492.21

Where the SINR and decision logic sits
--------------------------------------

Both units sit wholly in the band, over the SINR store, in the east half:

============  =====  ========  ==================  ========================
unit          cells  area      centre (um)         90% of the cells within
                     (um2)
============  =====  ========  ==================  ========================
``sinr``      430    27,310    1,604.4, 1,032.8    x 1,342 to 1,794,
                                                   y 890 to 1,234
``decide``    470    21,809    1,521.5, 915.7      x 1,112 to 1,765,
                                                   y 800 to 1,249
============  =====  ========  ==================  ========================

The area "around" below reaches 50 um beyond those extents: x 1,143.3 to
1,831.0, y 749.5 to 1,291.7.

Placement density
-----------------

Density by 100 um bin, north row first, columns from x 10.1 um (the top row of
bins is 102 um tall):

.. code-block:: text

   y  1390.1  0.12  0.11  0.11  0.05  0.22  0.73  0.69  0.70  0.75  0.67  0.38  0.68  0.73  0.53  0.58  0.74  0.19  0.12  0.11
   y  1290.1  0.01  0.04  0.02  0.00  0.06  0.59  0.68  0.67  0.56  0.66  0.63  0.68  0.59  0.65  0.54  0.60  0.33  0.01  0.00
   y  1190.1  0.62  0.63  0.48  0.35  0.29  0.52  0.53  0.63  0.69  0.67  0.58  0.65  0.60  0.59  0.63  0.63  0.64  0.17  0.00
   y  1090.1  0.65  0.64  0.63  0.67  0.65  0.65  0.48  0.63  0.66  0.59  0.69  0.69  0.65  0.56  0.67  0.59  0.62  0.59  0.05
   y   990.1  0.64  0.63  0.56  0.48  0.61  0.53  0.45  0.65  0.55  0.57  0.65  0.61  0.47  0.61  0.63  0.53  0.56  0.66  0.21
   y   890.1  0.66  0.65  0.66  0.62  0.62  0.54  0.64  0.56  0.59  0.28  0.42  0.48  0.59  0.62  0.56  0.64  0.65  0.57  0.04
   y   790.1  0.70  0.62  0.63  0.65  0.64  0.57  0.32  0.00  0.38  0.48  0.59  0.41  0.67  0.54  0.30  0.53  0.47  0.46  0.01

=========  ==========  ======  ===============  =======  ============
bins       bins with   median  90th percentile  maximum  over 0.65
           rows
=========  ==========  ======  ===============  =======  ============
50 um      532         0.618   0.683            0.882    169
100 um     133         0.590   0.671            0.748    32
=========  ==========  ======  ===============  =======  ============

Room is counted at the placement's target density of 0.65:

==============================  ===========  ===========  =======  ===========
area (x, y in um)               free (um2)   cells (um2)  density  room at
                                                                   0.65 (um2)
==============================  ===========  ===========  =======  ===========
band                            1,318,676    662,967      0.503    194,172
east half (x from 960.2)        656,335      326,275      0.497    100,343
around SINR and decision        340,611      188,978      0.555    32,419
northeast (1,610 to 1,910,      88,780       15,636       0.176    42,071
1,190 to 1,492)
east strip (1,810 to 1,910,     40,108       3,152        0.079    22,918
790 to 1,190)
northwest (10 to 510,           97,754       7,149        0.073    56,391
1,290 to 1,492)
==============================  ===========  ===========  =======  ===========

The band as a whole is at the design's 50%, but its rows are not evenly filled.
Most bins between the working stores' feet and the columns stand at 0.55 to
0.70, while the corners under and beside the outer ends of the working stores
and the east strip are almost empty (0.00 to 0.33). The cells around the SINR and
decision units stand at 0.555 and leave only 32,000 um2 at 0.65, a third of
what the rate revision needs. Next to them, the northeast corner and the east
strip hold 65,000 um2, so the east half can take the 89,000 um2 at 0.633.

Routing demand
--------------

Use of the tracks per layer, in percent (global route of the derated tracks,
routed wires of the raw tracks):

==================  =======  =======  =======  =======
area                Metal2   Metal3   Metal4   Metal5
==================  =======  =======  =======  =======
band, global route  15.0     21.5     22.1     21.8
band, routed        18.1     24.0     16.5     14.1
east half, global   14.7     22.1     22.2     23.7
around, global      14.3     19.1     20.3     17.6
northeast, global   5.0      7.7      4.9      7.4
worst 100 um bin,   38.0     61.7     59.7     71.7
global
==================  =======  =======  =======  =======

The busiest bins are at the top of the band, at the foot of working store 1
among its wrapper's registers (x 1,210 um, Metal3 and Metal5), and below the
gap between the working stores (x 910 um, Metal2 and Metal4). The band has no
overflow. The route stage's global route of the same
database reports for the whole die:

.. code-block:: text

   Metal2          494601         87305           17.65%             0 /  0 /  0
   Metal3          563126        144303           25.63%             0 /  0 /  0
   Metal4          570080        127736           22.41%             0 /  0 /  0
   Metal5          821664        199670           24.30%             0 /  0 /  0

The tightest area that the stage's log names is at the top of the gap between
the covariance columns (x 892.8 to 921.6 um, y 648.0 to 676.8 um), below the
band, at 113% of what the detailed router can fill. The global route of this
record comes within 0.6 percentage points of the stage's figures on every layer
(Metal5 23.94% against 24.30%), since its timing set-up is simpler than the
stage's.

Result
------

The middle band has room for the rate revision's logic at the placement's
target density, but not in the cells' present neighbourhood alone. The rate
floorplan should let that logic spread from the SINR and decision units into
the northeast corner and the east strip (about 65,000 um2 of room at 0.65
there, with under 8% of any routing layer in use). Routing in the east half is
at 15 to 24% per layer, and the hot spot at the foot of working store 1 lies
outside that neighbourhood.

Not measured: a placement of the rate revision itself (its RTL does not exist
yet), the strip over the Gram column below the SINR store's top, and timing of
the longer paths from the decision unit into the northeast corner.
