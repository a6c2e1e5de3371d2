Runs
====

One row per physical run, newest last. Timing is at SS with placement parasitics and ideal clocks unless the stage is past the clock tree. Area is cells, taps and macros. The records beside this file give the cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 8 10 18 11 12 9 9 6 17

   * - Run
     - Commit
     - Stage reached
     - WNS func (ps)
     - TNS func (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - S0
     - stand-in
     - detailed placement
     - -113
     - -1,097
     - +7.8
     - n/a
     - n/a
     - stand-in top, 280 x 200 um
   * - R1
     - df7d299
     - detailed placement, stopped
     - -1,814
     - -7,535,960
     - n/a
     - n/a
     - n/a
     - 300 x 214 um die
   * - R2
     - 99b8b3d
     - detailed placement
     - -140.7
     - -11,934
     - +7.6
     - n/a
     - n/a
     - 31,125 um2, 49%
   * - R3
     - e559ec0
     - detailed placement
     - +9.6
     - 0
     - +7.5
     - n/a
     - n/a
     - 31,051 um2, 49%
   * - R4
     - 7377991
     - detailed placement
     - +18.5
     - 0
     - +7.5
     - n/a
     - n/a
     - 31,281 um2, 50%
   * - R4C
     - 7377991
     - scan chains, clock tree, setup and hold repair
     - -61.9
     - -564
     - +19.4 (FF)
     - n/a
     - n/a
     - 32,358 um2, 51%
   * - R5
     - 9924c0f to 14873e3
     - GDS, views and the full sign-off run; routed, extracted, sign-off timing
     - -92.1
     - -1,146
     - -8.1 (SS), -0.2 (FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 32,424 um2, 51.4%
   * - R6
     - b0d0461 to 1160b7f
     - final database, partial sign-off run; routed, extracted, sign-off timing
     - -21.8
     - -35.9
     - +19.1 (SS), -9.0 (FF)
     - 0
     - 0 router markers; DRC and LVS not run
     - 31,829 um2, 52.0%
   * - R7
     - 0e4c9c2 to cc931cb
     - final database after three ECO passes, partial sign-off run; routed, extracted, sign-off timing
     - +34.8
     - 0
     - +26.4 (SS), -8.5 (FF)
     - 0
     - 0 router markers, 0 after the ECO route; DRC and LVS in the release run
     - 31,884 um2, 52.1%
   * - R8a
     - abbd035 to 4ba0e17
     - ECO pass on R7's routed database, final database of release 1.0, full sign-off run; routed, extracted, sign-off timing
     - +34.8
     - 0
     - +25.4 (SS), -1.0 (FF)
     - 0
     - 0 markers after the ECO route; DRC and LVS pass
     - 31,893 um2, 52.2%
   * - R8b
     - 78a130d
     - ECO pass stopped in its route (DRT-1231), given up for time
     - n/a
     - n/a
     - n/a
     - 0
     - 313 markers after the second pass
     - n/a
   * - R9a
     - de296f8
     - ECO pass on R7's routed database, stopped in its route (DRT-1231); the retry in its session stayed at 669 markers
     - n/a
     - n/a
     - -1.6 (FF), before the ECO
     - 0
     - 669 markers, stopped
     - n/a
   * - R9b
     - b79b6a4
     - ECO pass on R7's routed database, every net routed again; cut off in its route when the machine was shut down
     - n/a
     - n/a
     - -1.6 (FF), before the ECO
     - 0
     - 24,263 markers after the first pass, result not known
     - n/a
   * - R10
     - b79b6a4
     - synthesis to fill from an empty build folder on a new machine (R7's global-route table and router markers again), then the ECO stage to its end; final stage and sign-off not run
     - met (ECO's own extraction, SS and FF)
     - 0
     - met (ECO's own extraction); -12.8 before the ECO in the route stage's table
     - 0
     - 0 router markers, 0 after the ECO route
     - 31,866 um2, 52.1% before the ECO
   * - R11
     - 3c2394f (ECO), b6d7a40 and 2227994 (release readings)
     - ECO stage on R10's routed database (a far clock sink's buffer beside its old leaf), final stage, GDS, views, release reading
     - +25.6 (sign-off, SS)
     - 0
     - +1.1 (sign-off, FF)
     - 0
     - 0 router markers after the ECO route; ``drc`` 3 of 3
     - 31,922 um2, 52.2%
   * - R12
     - 98bb858 (flow), 9827cd6 (release reading)
     - global placement without synthesis's buffers, repair beside the port buffers; synthesis to GDS, views and sign-off, run twice from an empty build folder (the second on a new machine, figure for figure the first, and release 1.0's reading)
     - +32.5 (sign-off, SS)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0 router markers after the ECO route; ``drc`` 3 of 3
     - 31,850 um2, 52.1%
   * - R13
     - b37b77c (flow)
     - core clock H-tree from a feed buffer to 16 taps, padding on a trial global route, spare cells, hold margins of 10 and 15 ps; global placement to GDS, views and sign-off on R12's synthesis and floorplan
     - +44.0 (sign-off, SS)
     - 0
     - +12.9 (sign-off, FF)
     - 0
     - 0 router markers after the repair stage's route; ``drc`` 3 of 3
     - 32,064 um2, 52.4%
   * - R14
     - 77bfc10 (ECO)
     - release 1.2: register-map revision 1 wired from release 1.1's spare cells (73 gates) on R13's final database, 152 nets rerouted incrementally; GDS, views and sign-off
     - +44.0 (sign-off, SS)
     - 0
     - +12.9 (sign-off, FF)
     - 0
     - 0 router markers; ``drc`` 3 of 3; ``electrical`` failed on the clear net's slew at SS (480.8 ps)
     - 32,064 um2, 52.4% (unchanged)
   * - R15
     - ff64d1f (ECO)
     - R14's change with the clear trunk driven by a cluster buffer and emptied tie nets kept; 152 nets rerouted; GDS, views and sign-off at 92bc09b (29 passed; ``electrical`` failed only on its two stale pending rows, since removed); release 1.2's reading at 1cd15b5: ``SIGNOFF PASS`` in ``make signoff`` and ``--release``
     - +44.0 (sign-off, SS)
     - 0
     - +12.9 (sign-off, FF)
     - 0
     - 0 router markers; ``drc`` 3 of 3; ``electrical`` slew 244.7 ps at SS; ``frozen`` 0 added, removed, resized, moved
     - 32,064 um2, 52.4% (unchanged)
   * - R16
     - 27a7615 (clean clone)
     - release 1.3 (pool, link mends), synthesis to views; sign-off at ec165b0 with ``--record``: 28 passed, ``electrical`` failed on 2 pins of ``writer/ram[4].row[96]`` at SS (324.0, 320.2 ps)
     - +40.8 (sign-off, SS)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0 router markers after both routes; ``drc`` 3 of 3
     - 32,723 um2, 53.5%
   * - R17
     - 44c2090 (clean clone)
     - release 1.3 with the acquisition mend, synthesis to views; the first sign-off run failed ``drc`` and ``lvs`` on patches lost from the GDS (final stage's extraction before its write), mended at 52bd50d; final stage, GDS and views again; release reading at 8002681: ``SIGNOFF FAIL``, 29 passed, failed ``record`` alone (cell area 2.3% over R16's record); record renewed; at 64934c5 (release 1.3) ``SIGNOFF PASS``, 30 passed, in ``--release`` and ``make signoff``
     - +49.5 (sign-off, SS)
     - 0
     - +13.0 (sign-off, FF)
     - 0
     - 0 router markers after both routes; ``drc`` 3 of 3, ``lvs`` 7 of 7
     - 33,037 um2, 54.0%
   * - R18
     - 33ec631 (clean clone)
     - level scaling in the equalizer, resistance-aware tree routes and a 383 ps padding floor; synthesis to GDS and views; own checks in part (core tree 3.7 ps past its listed figure at SS); stopped before sign-off, superseded by R19
     - 0.0 (extracted, after the repair stage)
     - 0
     - 0.0 (extracted, after the repair stage)
     - 0
     - 0 router markers after both routes
     - 33,014 um2, 53.99%
   * - R19
     - 045fd6f (clean clone), repair stage at c035db5
     - level measure before the taps and tap halving in the equalizer, take-back in branch balancing, core tree trim in the repair stage (12 padding buffers out); synthesis to views; sign-off at cb57c0a: ``SIGNOFF PASS``, 30 passed, in ``make signoff`` with ``--release`` (release 1.4); own checks fail ``clock-report`` (listed) and ``floorplan-check-frozen`` (54.07%, past its listed 54.02%)
     - +46.8 (sign-off, SS)
     - 0
     - +13.5 (sign-off, FF)
     - 0
     - 0 router markers after both routes; ``drc`` 3 of 3, ``lvs`` 7 of 7
     - 33,063 um2, 54.07% (routed, frozen check)
   * - CTS1
     - R1 database
     - clock tree trial
     - not timed
     - not timed
     - not timed
     - n/a
     - n/a
     - see cts_trial.rst

Records: ``placement.rst`` (S0, R1, R2, R3, CI1, CI2, R4, R4C), ``cts_trial.rst`` (CTS1), ``route.rst`` (R5, with its sign-off run), ``closure.rst`` (R17, release 1.3's layout with its reading, R16, its first layout and the slew miss, R14 and R15, release 1.2's metal-only change with its reading, R13 with its tree-stage trials, sign-off run and release 1.1's reading, R12 with release 1.0's reading, R11 with the reading of its earlier declaration, R10, R9a and R9b, R8a and R8b, R7 with its ECO passes, and R6, the closure pass on the frozen outline), ``function.rst`` (bench, mutation and coverage runs).
