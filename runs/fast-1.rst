fast-1: first placement of the 1.2 GHz grade
============================================

The grade was placed with the flow as it stood at release 1.2, with only the
core period and the port budgets changed: the functional constraints took
833 ps, 380 ps and 425 ps from the grade table, synthesis ran on ``rtl/`` at
the grade's period, and every layout setting was the base's (``make
fast-place``, commit fbc7f0e). The outline, pins and macro places came out
the base's, since the floorplan derives them from the same settings.

Synthesis at 833 ps gave 21,396 cells against the base's 21,207 (+0.9%),
with 835 SLVT cells (3.9%) against 620. The placed netlist had 24,480 cells
and filled 50.0% of the core, as the base's does::

  cells                    24480
  slvt_pct                 6.4
  setup_wns_ps             -64.2
  setup_tns_ps             -417.3
  hold_worst_slack_ps      33.9

Worst endpoints by class
------------------------

``make fast-paths PATH_STAGE=place`` (``flow/path_classes.tcl``) read the 30
worst setup endpoints at SS on the placed database: ideal clocks, wires
estimated from the placement, scan flops and clock gates in, 5% OCV (10% on
the SRAMs) and 28 ps of uncertainty. Eight endpoints failed, all in one
class.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints of 30
     - Worst (ps)
     - Example
   * - Displacement check: a chain row's valid bits into the other table's address
     - 9
     - -64.2
     - ``u_chain0.u_macro/rd_out[0]`` to ``u_chain1.u_macro/addr_in[6]``
   * - SRAM address from registers
     - 15
     - +22.6
     - ``u_displace.table_q`` to ``u_key1.u_macro/addr_in[6]``
   * - Wildcard scan
     - 2
     - +67.6
     - ``u_scan.read_row[0]`` to ``u_scan.match_lanes[6]``
   * - Probe key fan-out to the slots and the stash
     - 1
     - +78.5
     - ``u_index.lookup_key[37]`` to ``u_index.decide_hit[3]``
   * - Port paths
     - 3
     - +79.0
     - ``result_ready`` to ``u_results.held_count[1]``

The SRAM read into the 64-bit key compare and slot select, the summary row
into its oldest-stamp tree, the clock-gate enables and the AHB side had no
endpoint among the 30, so each had more than 80 ps at placement.

Displacement check. A kick reads the evicted key's row in the other table,
and in the next cycle the row's two valid bits decide whether the key is
placed there, which selects the write row of that table's address mux. The
worst path runs from ``rd_out[0]`` through the place decision to the select
of chain1's address mux (``_24622_``, an inverter driving 11 loads) and ends
at chain1's address pins::

  _24621_/Y (OR2x2_ASAP7_75t_SL)        52.5   527.9
  _24622_/Y (INVx1_ASAP7_75t_SL)       141.8   669.7   slew 222.3
  _25043_/Y (AO331x2_ASAP7_75t_L)      119.7   789.4
  u_chain1.u_macro/addr_in[6]           29.9   819.2   required 755.0

The select and the address gates sit at x = 31 um, west of u_key0, next to
the ingress registers that give the hash rows, while chain1's pins are at
x = 110 um. Repair before legalization reported +35.8 ps; legalization then
moved cells by up to 60 um and left the inverter with 222 ps of slew. The
placement stage times with ideal clocks and gives the SRAMs no clock
arrival, so this slack was only a first reading.

Fix by class
------------

- Displacement check and SRAM addresses: no change. The clock tree stage
  times the SRAMs with their real clock arrivals and repairs setup and hold
  after the tree, where the driver is sized. Moving chain1 next to the
  address logic would break the column order that the pins and the narrower
  revision keep. Whether the repair closes the class is read at the routed
  layout (fast-2).
- Port paths: none needed at placement. ``result_ready`` drives 160 loads
  (the load enables of the result queue's output register), and the repair
  already built an SLVT inverter tree for it.
- Wildcard scan and probe fan-out: no change, over 65 ps at placement.

The flow's own repair after the tree and at global route is the first fix
to try, since it sizes and swaps Vt within the 35% SLVT cap. RTL changes
and macro moves wait until a routed reading shows a class that the repair
does not close.
