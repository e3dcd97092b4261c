recover-2: estimates from the extraction rules, and hold repair of missed ends
==============================================================================

The first layout of the recovery turns on two grade settings, from the causes
that recover-1 traced: ``estimate_rules`` (estimates priced from the
extraction rules, by the router step in ``tools/router_steps.tcl``) and
``hold_missed_only`` (hold repair pads only the ends under the margin). It
ran from the working tree before 6e1d16a, on a folder of its own
(``make fast-eco FAST_BUILD=build/rec1``), through the eco round, and was
judged on the flow's own reports and a census. No sign-off was run.

.. list-table::
   :header-rows: 1

   * - Hold buffers added
     - fast-4
     - recover-2
   * - Tree stage
     - 2,320
     - 2,068
   * - Routing
     - 741
     - 153
   * - Eco round
     - 1,249
     - 29
   * - Total
     - 4,310
     - 2,250

The eco round now adds tens of cells, not a thousand: the ends that the
extraction fails are seen before detailed routing, and the round pads only
the ends under the margin. The tree stage still found 2,011 ends under the
margin and added 2,068 buffers. The census of the eco stage put 1,956 of the
2,250 on scan inputs between chain neighbours (87%), 143 on ports and 151 at
SRAM pins, with only 77 runs of two and 7 of three left, so merging runs
into hold cells could not be the main lever::

  hold cells: 2250
  by stage: cts 2068, route 153, eco 29
  runs by length: 1:2075, 2:77, 3:7
  scan-in                        1956   1869     71     16   1940   1940      11.1     20.7    -12.8      5.4

Other figures of the flow: 27,477 cells, 51.2% routed utilization, setup
+36.9 ps at SS on the flow's extraction, hold +10.1 ps at FF after the eco
round, no overflow and no router marker. The flow's own IR estimate rose from
1.86% to 2.24% on the same session type; sign-off's IR check of the later
layouts read 0.75% (recover-3 and recover-4), so it was not followed up.

The next step is the chain order (recover-3).
