Runs of umq_filter
==================

One row a run that reached a stage. Slack is at SS with 5% OCV and the SDC's
uncertainty, from the flow's own timer unless the stage says sign-off. Area is
the utilization of the core (cells, taps and macros). The records that decided
something have their own page.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - place-1
     - working tree before 0faf816 (stash 16)
     - placement
     - +15.1
     - 0
     - +32.5 (ideal clocks)
     - not routed
     - not routed
     - 21,668
     - 50.0%
     - :doc:`place-1`
   * - place-2
     - 0faf816 (stash 24)
     - placement
     - +28.4
     - 0
     - +37.9 (ideal clocks)
     - not routed
     - not routed
     - 24,620
     - 51.8%
     - :doc:`place-1`
   * - flow-1
     - 0faf816
     - clock tree, stopped
     - +6.0
     - 0
     - +10.0
     - not routed
     - not routed
     - 28,828
     - 53.2%
     - :doc:`flow-1`
   * - flow-2
     - b8978f5
     - finish (GDS)
     - +39.3
     - 0
     - +7.4
     - 0
     - 0 router markers
     - 29,941
     - 53.6%
     - :doc:`flow-1`
   * - signoff-1
     - b8978f5, sign-off of flow-2
     - whole sign-off, SIGNOFF FAIL
     - +44.3 (sign-off, SS)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0 (deck), 0 router markers
     - 29,941
     - 53.6%
     - :doc:`signoff-1`
   * - clock-1
     - working tree after 71fbf94 (outline of place-1)
     - sign-off of slack, clocks, electrical
     - +58.4 (sign-off, SS)
     - 0
     - +6.7 (sign-off, FF)
     - 0
     - not run
     - not recorded
     - 53.6%
     - :doc:`clock-1`
   * - freeze-1
     - 7865d38
     - finish (GDS)
     - +38.6
     - 0
     - +7.9
     - 0
     - 0 router markers
     - 27,619
     - 51.1% (49.95% placed)
     - :doc:`freeze-1`
   * - signoff-2
     - 7865d38, sign-off of freeze-1
     - whole sign-off, SIGNOFF FAIL
     - +47.2 (sign-off, SS)
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - not reached
     - 27,619
     - 51.1%
     - :doc:`signoff-3`
   * - signoff-3
     - efb4d5a
     - whole sign-off, SIGNOFF PASS
     - +46.3 (sign-off, SS)
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - 0 (deck), 0 router markers
     - 27,619
     - 51.1%
     - :doc:`signoff-3`
   * - signoff-4
     - db80fb6, fresh clone, make ci then make signoff
     - whole sign-off and project checks, SIGNOFF PASS
     - +46.3 (sign-off, SS)
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - 0 (deck), 0 router markers
     - 27,619
     - 51.1%
     - :doc:`signoff-3`
