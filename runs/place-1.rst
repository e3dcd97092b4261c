place-1 and place-2: first placements and the stash depth
=========================================================

The first synthesis of the complete RTL counted 19,274 cells at a stash depth
of 16, far below the planned 48,000. We synthesized the same RTL at depths 8
and 24 to see how far the stash moves it:

.. list-table::
   :header-rows: 1

   * - STASH_DEPTH
     - Cells after synthesis
     - Flops
     - Cell area (um2)
   * - 8
     - 17,224
     - 3,732
     - 2,549
   * - 16
     - 19,274
     - 4,412
     - 2,905
   * - 24
     - 21,286
     - 5,092
     - 3,263

The depth was set to 24, the value nearest the planned size, and the
specification's planned size was corrected to about 21,000 cells after
synthesis. Nothing was added to reach a size.

place-1 ran on the depth-16 netlist and fixed the core at 214.1 by 133.65 um
(1.6:1) from its placed area of 14,330 um2 at 50% utilization, in place of the
plan's estimate of 236 by 148 um. place-2 ran the depth-24 netlist on that
outline, so its utilization rose to 51.8%. The outline is derived again at
RTL freeze.

Placed timing met at SS in both, with scan flops and clock gates in. The worst
paths of place-2 end on the table 1 macro addresses (hash of the issue key to
``u_key1`` and ``u_chain1`` ``addr_in``), with 28.4 ps to spare:

::

  u_chain1.u_macro/addr_in[5] (fakeram_256x64)  865.00  836.58   28.42 (MET)
  u_key1.u_macro/addr_in[0] (fakeram_256x128)   865.00  833.18   31.82 (MET)
  u_core.u_log.live[77]$_SDFFE_PP0P_/D          890.70  833.61   57.08 (MET)
  probe_ready (output)                          535.00  471.09   63.91 (MET)

The scan stitch gave seven chains of 703 or 704 flops on core_clk and one of
162 on fab_clk, and scan_en got a buffer tree of 323 buffers with a fan-out of
at most 54. Hold was not judged here, because the clocks were still ideal.
