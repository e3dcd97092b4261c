flow-1 and flow-2: the first run to GDS
=======================================

flow-1 stopped in the clock tree stage on its own gate:

::

  Warning: There is 1 unconstrained endpoint.
    htrans[0]
  FLOW FAILED: check_setup found unconstrained or unclocked paths

``htrans[0]`` is never read, because the slave supports no bursts and tells
the transfer types apart by ``htrans[1]``. Once the port delays take a
reference pin after the tree, the timer lists the unread port as an endpoint.
The flow's gate now passes over an input with no load and still stops on any
other entry. The sign-off configuration lists the port as an allowed unread
input with that reason.

flow-2 then ran from synthesis to GDS in 75 s on four threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup (ps)
     - Worst hold (ps)
     - Cells
     - Utilization
   * - placement
     - +28.4
     - +37.9 (ideal clocks)
     - 24,620
     - 51.8%
   * - clock tree
     - +6.0
     - +10.0
     - 28,828
     - 53.2%
   * - routing
     - +42.0
     - +10.0
     - 29,941
     - 53.6%
   * - finish
     - +39.3
     - +7.4
     - 29,941
     - 53.6%

Hold repair after the tree added 3,911 buffers, most on the macro inputs,
which the specification's estimate of about 3,900 matches. Global routing had
no overflow and detailed routing left no marker. The flow's own IR-drop
estimate was 1.60%.
