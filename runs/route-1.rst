================================================
Run route-1: detailed route of the grt-3 database
================================================

1 Setup
=======

The ORFS ``route`` target on the database of run grt-3 (commit ede7b5a,
132,000 instances), 12 threads, stock detailed-route settings
(up to 64 iterations), signals on M2 to M7 with the reserved M7 tracks
obstructed.

2 Results
=========

The router's violation count after each pass is given in the following
table, with its memory and time.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Elapsed
     - Peak memory
   * - 0
     - 42,181
     - 1 h 03 min
     - 45.9 GB
   * - 1
     - 5,634
     - 59 min
     - 47.2 GB
   * - 2
     - 3,147
     - 37 min
     - 47.2 GB
   * - 3
     - 107
     - 17 min
     - 47.2 GB
   * - 4
     - 0
     - 4 min
     - 47.2 GB

Detailed routing ended clean after five passes, in 3 h 00 min (3 h 07 min
for the stage with fill), with 1,213,350 um of wire and 1,326,502 vias and
nothing on M8 or M9::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length on LAYER M7 = 16993 um.
    Total wire length on LAYER M8 = 0 um.
    Total wire length on LAYER M9 = 0 um.

After the first pass the violations lay mostly on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      448    912      0   2683      0   1102      0    358      0     58      0      2
    Recheck             57   7270      0   4363      0    942      0    247      0     71      0      3
    Short                0   3391    121   1025     40    826     63    400     30    270      4      0
    eolKeepOut           0  10935      0   1279      0   1192      0    246      0     30      0      3

3 Diagnosis
===========

The router needed up to 47.2 GB at 12 threads on a 48 GB machine and ran
partly from swap from the second pass on, which slowed it. Two thirds of the
first pass's violations were end-of-line and spacing conflicts on M2, where
the global router still saw a third of the tracks free (34.65% used at a
0.30 adjustment). The 13,671 hold buffers of the tree stage and the 1,250 of
global route add to the M2 pin density of the band.

For the next run, to shorten it: fewer router threads (8) to stay in memory, a higher M2
adjustment for global routing so that the router's M2 demand is nearer the
real capacity, and fewer hold buffers from a tree with less local skew.

4 Not checked
=============

The router's own count is not the sign-off's routing check, which runs the
checker afresh on the final database.
