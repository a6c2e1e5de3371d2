Clock-tree trial
================

The trial checks whether the core tree can hold every flop and macro clock
pin between 280 ps (at FF) and 350 ps (at SS) of insertion with 80 ps of
skew. It ran on two placed databases:

- the first placement of a stand-in top with the real ports and all 19
  macros (16,200 cells, 1,141 core flops, 1 clock gate);
- the globally placed database of the real RTL (``3_global_place.odb`` of the
  first full run, 100,900 cells, 9,413 core flops, 8 clock gates, 1,024 lane
  flops). It is placed and repaired for slew and load but not yet for setup,
  so the figures will move once the legalized ``3_place.odb`` exists.

Each tree is a stage on a copy of the placed database (``make cts``, and
``make cts-stock`` for the tree builder alone) on four threads. Both measure
with ``make clock-report`` and ``make gray-report``, one corner a session,
with placement parasitics and clock wires estimated on M5.

On the real database the tree stage took 4 min 11 s (the tree builder alone
2 min 42 s), the clock report about 1 min a corner and the Gray report about
2 min a corner. The stage legalizes the whole design, since its input was
globally placed only.

Results
-------

.. list-table:: Core insertion and skew (ps)
   :header-rows: 1
   :widths: 22 14 10 16 16 14 8

   * - Database and tree
     - Corner
     - Sinks
     - Earliest
     - Latest
     - Skew
     - Result
   * - real, tree builder
     - SS
     - 9,431
     - 380.3
     - 562.5
     - 182.2
     - FAIL
   * - real, tree builder
     - FF
     - 9,431
     - 226.3
     - 402.5
     - 176.2
     - FAIL
   * - real, own tree
     - SS
     - 9,432
     - 237.4
     - 374.4
     - 137.0
     - FAIL
   * - real, own tree
     - FF
     - 9,432
     - 161.6
     - 276.6
     - 115.0
     - FAIL
   * - stand-in, tree builder
     - SS
     - 1,160
     - 311.1
     - 484.0
     - 172.9
     - FAIL
   * - stand-in, tree builder
     - FF
     - 1,160
     - 174.3
     - 353.3
     - 179.0
     - FAIL
   * - stand-in, own tree
     - SS
     - 1,160
     - 268.0
     - 339.0
     - 71.0
     - FAIL
   * - stand-in, own tree
     - FF
     - 1,160
     - 185.4
     - 249.3
     - 63.9
     - FAIL

The lane trees are the same in both builds and pass with a wide margin: on
the real database 119.2 to 139.4 ps with at most 16.9 ps of skew at SS, and
70.0 to 83.7 ps with at most 12.2 ps at FF (257 sinks each).

The eight Gray pointer buses pass at both corners on the real database. At
SS the write pointers arrive 182 to 253 ps after their lane edge with a
spread of at most 70.9 ps, and the read pointers 325 to 414 ps after the core
edge with at most 74.4 ps. The stand-in has no elastic buffer, so there the
report finds none of the eight buses and fails, as it must.

Cause
-----

The tree builder gave the core an H-tree six buffers deep and a macro tree of
its own. Our tree reaches every sink through the root, trunk, branch, mid or
clock gate, and leaf stages, so it is faster and tighter, but neither meets
the window. The earliest and latest real paths show why:

.. code-block:: text

   corner SS                              corner FF
   26.7   26.7 ^ core_clk (in)            12.2   12.2 ^ core_clk (in)
   32.2   58.9 ^ core_clk_root/Y          18.0   30.2 ^ core_clk_root/Y
   61.6  120.5 ^ core_clk_trunk/Y         46.9   77.1 ^ core_clk_trunk/Y
   61.0  181.5 ^ core_clk_branch_5/Y      45.3  122.5 ^ core_clk_branch_5/Y
   35.6  217.2 ^ core_clk_mid_28/Y        23.3  145.8 ^ core_clk_mid_28/Y
   29.6  246.7 ^ core_clk_leaf_462/Y      21.4  167.2 ^ core_clk_leaf_462/Y
    0.4  247.2 ^ eq/job_time[7]/CLK        0.5  167.7 ^ eq/job_time[7]/CLK

   61.0  181.5 -> 123.0  243.5 ^ core_clk_branch_6/Y   (SS, latest path)
   78.1  321.6 ^ writer/write_path[2].gate/gate/GCLK
   32.8  354.4 ^ core_clk_leaf_9/Y
   20.0  374.4 ^ writer/write_path[2].samples[113]/CLK

- Every stage loses 7 to 15 ps from SS to FF, and the port's own driver (the
  SDC's BUFx2) loses 14.5 ps. The earliest path loses 79.5 ps in all, more
  than the 70 ps that the window allows with no skew at all. Any tree with a
  root, a distribution level, a mid level and a leaf level loses about 60 ps,
  which leaves under 10 ps for skew.
- Wire is the only delay that FF keeps, but on M5 a net long enough to add
  100 ps drives its load with a slew near the 320 ps Liberty limit, and the
  buffers that it feeds are slower at SS by more than they gain at FF.
- On the stand-in the detour set the latest sink to 339 ps at SS with 72 um of
  extra shared wire, and the skew stayed under 80 ps at both corners, yet the
  earliest sink came to only 185 ps at FF. On the real database the latest sink was 396 ps at SS
  without any extra wire, so the stage removed the detour.
- Skew comes from wire on the long trunk and branch nets. The trunk reaches
  branch buffers 141 to 193 ps after the edge at SS, and the gated paths add
  the clock gate (78 ps at SS for ICGx4 with 8 leaves), which is slower than a
  BUFx24 mid buffer.

Not met and not checked
-----------------------

- ``core_clk`` misses the window at both corners and the skew limit. The
  fast-corner insertion stays a listed miss with 161.6 ps against 280 ps.
- The real figures rest on a globally placed database without setup repair or
  legalization and on estimated parasitics. Leaf nets will route below M5 and
  come out slower. Nothing here has been routed or extracted.
- The tree builder alone left ``estimator/mac_sweep_2[2]`` without a clock in
  the real run. The clock report flags it (``no clock reaches``); our tree
  clocks it.
- Our tree resizes the eight clock gates to ICGx4 SLVT and clones them (33 in
  all), which moves their enables. Enable timing after the move is not checked.
- Clock-pin slew reaches 68 ps at SS on the widest leaves. It was not checked
  at typical against sign-off's 60 ps limit.
- Hold, setup after the tree and the SLVT share were not measured.
